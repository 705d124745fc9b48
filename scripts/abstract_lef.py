#!/usr/bin/env python3
# Abstract LEF of the hard macro

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_settings  # noqa: E402

HEADER = """\
# Abstract of {design}
#
# The block routes its signals on M1 to {top}, which are closed over the whole outline. Signals reach it only at
# its pins, on {vertical} at the north and south edges and on {horizontal} at the east and west edges, from outside
# the outline. Within {edge} um of the edges {vertical} and {horizontal} show the block's own shapes, so that the pins
# can be reached.
#
# The supply pins are the {upper} straps, which run the full height of the core, and the {lower} straps over the
# bank row and the statistics memories. The chip's grid connects to the {upper} straps, and may also drop onto the
# {lower} straps between them. {lower} is closed elsewhere, because every {upper} strap stands on a stack of {lower}
# landings, one for each row. The chip may route signals on {upper} over the block between the straps.
"""


def rect_text(rect, units):
    return " ".join(f"{value / units:g}" for value in rect)


def subtract(rect, hole):
    """Return the parts of rect outside hole."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if hy1 > y1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        parts.append((x1, low, hx1, high))
    if hx2 < x2:
        parts.append((hx2, low, x2, high))
    return parts


def clip(rect, window):
    """Return the part of rect inside window, or None."""
    x1, y1 = max(rect[0], window[0]), max(rect[1], window[1])
    x2, y2 = min(rect[2], window[2]), min(rect[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def outline_without(outline, holes):
    """Cover the outline outside the holes with rectangles, one band of y at a time."""
    x1, y1, x2, y2 = outline
    edges = sorted({y1, y2} | {y for hole in holes for y in (hole[1], hole[3]) if y1 < y < y2})
    rects = []
    for low, high in zip(edges, edges[1:]):
        cuts = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        start = x1
        for left, right in cuts:
            if left > start:
                rects.append((start, low, left, high))
            start = max(start, right)
        if start < x2:
            rects.append((start, low, x2, high))
    return rects


def read_abstract(path, units):
    """Split the layout tool's abstract into its signal pin text, its outline and its obstructions by layer."""
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    outline = (0, 0, round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(round(float(value) * units) for value in words[1:5]))
    return outline, pins, obstructions


def read_supply(path, top):
    """Collect the stripes and other shapes of the special nets above the signal layers."""
    stripes = {}
    others = {}
    net = None
    point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*(?:-?\d+\s*)?\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                continue
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+(.*)", line)
            if not match or not re.fullmatch(r"M\d+", match.group(1)) or int(match.group(1)[1:]) <= top:
                continue
            layer, width, shape, rest = match.group(1), int(match.group(2)), match.group(3), match.group(4)
            points = []
            for x, y in point.findall(rest):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if width == 0 or len(points) < 2:
                continue
            half = width // 2
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                if ya == yb:
                    rect = (min(xa, xb), ya - half, max(xa, xb), ya + half)
                else:
                    rect = (xa - half, min(ya, yb), xa + half, max(ya, yb))
                target = stripes if shape == "STRIPE" else others
                target.setdefault(net, {}).setdefault(layer, []).append(rect)
    return stripes, others


def main():
    parser = argparse.ArgumentParser(
        description="Write the hand-off abstract from the layout tool's abstract and the final DEF.")
    parser.add_argument("--abstract", required=True, type=pathlib.Path, help="the layout tool's abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--settings", required=True, type=pathlib.Path, action="append",
                        help="flow settings, and a level's settings over them, in order")
    parser.add_argument("--edge", required=True, type=float, help="depth of the open edge of the pin layers, um")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    units = 1000

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    top = int(settings["max_routing_layer"][1:])
    signal_layers = [f"M{number}" for number in range(1, top + 1)]
    pin_layers = [settings["pin_layer_horizontal"], settings["pin_layer_vertical"]]

    # Read the tool's abstract
    print(f"abstract: reading {args.abstract}")
    outline, pins, obstructions = read_abstract(args.abstract, units)
    design = re.search(r"^MACRO (\S+)", args.abstract.read_text(), re.M).group(1)
    signal_pins = [(name, body) for name, body in pins if "USE SIGNAL" in body]
    pin_rects = {}
    for name, body in signal_pins:
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pin_rects.setdefault(layer, []).append(tuple(round(float(value) * units) for value in words[1:5]))
    print(f"abstract: {len(signal_pins)} signal pins, obstructions on {' '.join(obstructions)}")

    # Read the supply straps above the signal layers
    print(f"abstract: reading {args.def_file}")
    stripes, others = read_supply(args.def_file, top)
    if sorted(stripes) != ["VDD", "VSS"]:
        print(f"abstract: FAIL supply stripes found on nets {sorted(stripes)}, not VDD and VSS")
        sys.exit(1)
    used_layers = sorted({layer for layers in stripes.values() for layer in layers}, key=lambda name: int(name[1:]))
    lower, upper = used_layers[0], used_layers[-1]
    for net, layers in stripes.items():
        counts = ", ".join(f"{len(layers.get(layer, []))} on {layer}" for layer in used_layers)
        print(f"abstract: {net} straps {counts}")

    # Close the signal layers, and keep the block's own shapes near the edges of the pin layers
    # The shapes are cut back from every pin, so that no obstruction covers a pin on its own layer.
    width, height = outline[2], outline[3]
    edge = round(args.edge * units)
    interior = (edge, edge, width - edge, height - edge)
    bands = [(0, 0, width, edge), (0, height - edge, width, height), (0, edge, edge, height - edge),
             (width - edge, edge, width, height - edge)]
    closed = {}
    for layer in signal_layers:
        if layer in pin_layers:
            rects = [interior] + [part for rect in obstructions.get(layer, []) for band in bands
                                  if (part := clip(rect, band))]
            for pin in pin_rects.get(layer, []):
                rects = [part for rect in rects for part in subtract(rect, pin)]
            closed[layer] = rects
        else:
            closed[layer] = [outline]

    # Close the lower supply layer outside its straps, and keep the other shapes of the upper one
    straps = {layer: [rect for layers in stripes.values() for rect in layers.get(layer, [])] for layer in used_layers}
    closed[lower] = outline_without(outline, straps[lower])
    loose = []
    for layers in others.values():
        for rect in layers.get(upper, []):
            inside = any(strap[0] <= rect[0] and strap[1] <= rect[1] and strap[2] >= rect[2] and strap[3] >= rect[3]
                         for strap in straps[upper])
            if not inside:
                loose.append(rect)
    if loose:
        closed[upper] = loose

    # Write the abstract
    lines = [HEADER.format(design=design, top=signal_layers[-1], vertical=settings["pin_layer_vertical"],
                           horizontal=settings["pin_layer_horizontal"], edge=args.edge, upper=upper, lower=lower)]
    lines += ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", f"  DATABASE MICRONS {units} ;",
              "END UNITS", "", f"MACRO {design}", "  CLASS BLOCK ;", f"  FOREIGN {design} 0 0 ;", "  ORIGIN 0 0 ;",
              f"  SIZE {outline[2] / units:g} BY {outline[3] / units:g} ;"]
    for name, body in signal_pins:
        lines.append(f"  PIN {name}")
        lines += body.rstrip("\n").splitlines()
        lines.append(f"  END {name}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in reversed(used_layers):
            lines.append(f"      LAYER {layer} ;")
            lines += [f"        RECT {rect_text(rect, units)} ;" for rect in stripes[net].get(layer, [])]
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in sorted(closed, key=lambda name: int(name[1:])):
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {rect_text(rect, units)} ;" for rect in closed[layer]]
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    args.out.write_text("\n".join(lines))
    counts = ", ".join(f"{layer} {len(closed[layer])}" for layer in sorted(closed, key=lambda name: int(name[1:])))
    print(f"abstract: wrote {args.out}, obstruction shapes by layer: {counts}")


if __name__ == "__main__":
    main()
