#!/usr/bin/env python3
# Floorplan picture of svh_top and its derivative

import argparse
import collections
import os
import pathlib
import re

import klayout.db as db
import klayout.lay as lay

# Units by top-level instance
UNITS = [
    ("lane 0", "#4e79a7", ["g_lane[0]"]),
    ("lane 1", "#f28e2b", ["g_lane[1]"]),
    ("gain solver", "#59a14f", ["u_solver"]),
    ("statistics", "#e15759", ["u_stats"]),
    ("command and fill input", "#b07aa1", ["u_cmd_in", "u_fill_in"]),
    ("output merge", "#edc948", ["u_out_merge"]),
    ("ring node, registers, resets", "#76b7b2", ["u_ring", "u_regs", "u_core_reset", "u_ring_reset"]),
    ("spare cells", "#ff00ff", []),
    ("clock tree buffers", "#404040", []),
]
UNASSIGNED = ("shared buffer trees", "#c8c8c8")

# Pins by interface
PIN_GROUPS = [
    ("cmd_", "#1b5e20", re.compile(r"^cmd_")),
    ("fill_", "#8e24aa", re.compile(r"^fill_")),
    ("out_", "#c62828", re.compile(r"^out_")),
    ("ring_", "#00838f", re.compile(r"^ring_")),
    ("core_clk, core_rst_n", "#000000", re.compile(r"^core_")),
    ("scan_", "#6d4c41", re.compile(r"^scan_")),
]

MACRO_FILL = "#e6e6e6"
MACRO_FRAME = "#303030"
STRAP_COLOUR = "#9fb3c8"
OUTLINE_COLOUR = "#000000"
TEXT_COLOUR = "#000000"
DIE_COLOUR = "#808080"
BACKGROUND = "#ffffff"

# Nets with more sinks than this are trees (clock, reset, scan enable) and carry no unit
TREE_NET_SIZE = 64
# Pins that tie a cell to the scan chain or the clock rather than to its unit's logic
NEUTRAL_PINS = {"SI", "SE", "CLK"}


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = []
        self.rows = []
        self.name = ""
        section = None
        net_text = None
        pin_name = None
        with open(path) as lines:
            for line in lines:
                if section is None:
                    if line.startswith("DESIGN "):
                        self.name = line.split()[1]
                    elif line.startswith("UNITS DISTANCE MICRONS"):
                        self.dbu = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                        self.die = [value / self.dbu for value in numbers]
                    elif line.startswith("ROW "):
                        words = line.split()
                        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                        self.rows.append((x, y, x + count * step))
                    elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                        section = line.split()[0]
                    continue
                if line.startswith("END " + section):
                    section = None
                    continue

                # Components: name, master and origin
                if section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if match:
                        name, master, x, y, orient = match.groups()
                        self.components[unescape(name)] = (master, float(x) / self.dbu, float(y) / self.dbu, orient)

                # Pins: layer, shapes and position
                elif section == "PINS":
                    match = re.match(r"\s*- (\S+) ", line)
                    if match:
                        pin_name = match.group(1)
                        self.pins[pin_name] = {"layer": None, "rects": [], "at": None}
                        continue
                    match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        self.pins[pin_name]["layer"] = match.group(1)
                        corners = [float(value) / self.dbu for value in match.groups()[1:]]
                        self.pins[pin_name]["rects"].append(corners)
                    match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if match:
                        self.pins[pin_name]["at"] = (float(match.group(1)) / self.dbu, float(match.group(2)) / self.dbu)

                # Nets: connections only, up to the first property
                elif section == "NETS":
                    if line.startswith("    - "):
                        net_text = ""
                    if net_text is None:
                        continue
                    end = line.find(" + ")
                    net_text += line if end < 0 else line[:end]
                    if end >= 0 or ";" in line:
                        connections = re.findall(r"\( (\S+) (\S+) \)", net_text)
                        self.nets.append([(unescape(inst), pin) for inst, pin in connections if inst != "PIN"])
                        net_text = None

        # Core box from the rows, which the macros cut into pieces
        heights = sorted({row[1] for row in self.rows})
        row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
        self.core = [
            min(row[0] for row in self.rows) / self.dbu,
            min(row[1] for row in self.rows) / self.dbu,
            max(row[2] for row in self.rows) / self.dbu,
            (max(row[1] for row in self.rows) + row_height) / self.dbu,
        ]


def assign_units(design, sizes, wrapper=""):
    prefixes = {}
    for index, (_, _, tops) in enumerate(UNITS):
        for top in tops:
            prefixes[top] = index
    clock_unit = len(UNITS) - 1
    spare_unit = len(UNITS) - 2

    # Take the unit of every cell that keeps its hierarchical name
    unit = {}
    for name, (master, _, _, _) in design.components.items():
        if master.startswith(("FILLER", "TAPCELL")) or sizes.get(master) is None:
            continue
        parts = name.split(".")
        if wrapper and parts[0] == wrapper and len(parts) > 1:
            parts = parts[1:]
        top = parts[0]
        if top in prefixes:
            unit[name] = prefixes[top]
        elif name.startswith("clkbuf_"):
            unit[name] = clock_unit
        elif name.startswith("spare_"):
            unit[name] = spare_unit

    # Give the flattened cells the unit that most of their neighbours have, nearest neighbours first
    neighbours = collections.defaultdict(list)
    for connections in design.nets:
        members = {inst for inst, pin in connections if pin not in NEUTRAL_PINS}
        if len(members) < 2 or len(members) > TREE_NET_SIZE:
            continue
        for inst in members:
            neighbours[inst].append(members)
    pending = {name for name, (master, _, _, _) in design.components.items()
               if name not in unit and name in neighbours}
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter()
            for members in neighbours[name]:
                for other in members:
                    if other in unit and unit[other] != clock_unit:
                        votes[unit[other]] += 1
            if votes:
                found[name] = max(votes, key=lambda index: (votes[index], -index))
        if not found:
            break
        unit.update(found)
        pending -= found.keys()
        print("floorplan_picture: %d cells assigned by their nets, %d left" % (len(found), len(pending)))
    return unit


def cell_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a build's final DEF.")
    parser.add_argument("build", type=pathlib.Path, help="build folder that holds final.def")
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("doc/floorplan.png"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="DEF to draw in place of the final one")
    parser.add_argument("--wrapper", default="", help="instance of the block inside a level's wrapper")
    args = parser.parse_args()

    # Read the cell sizes and the layout
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
    lefs += [os.path.join(lef_dir, name) for name in ("fakeregfile_128x64.lef", "fakeram_256x128.lef")]
    sizes = read_lef_sizes(lefs)
    def_file = args.def_file or args.build / "final.def"
    print("floorplan_picture: reading %s" % def_file)
    design = Def(def_file)
    print("floorplan_picture: %d components, %d pins, %d nets" %
          (len(design.components), len(design.pins), len(design.nets)))
    unit = assign_units(design, sizes, args.wrapper)

    # Start a layout in microns with one layer per colour
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(colour, filled=True, width=1, level=0):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((level, index, colour, filled, width))
        return index

    # Sort the standard cells by unit
    unit_layers = [layer(colour) for _, colour, _ in UNITS]
    other_layer = layer(UNASSIGNED[1])
    counts = collections.Counter()
    macros = []
    for name, (master, x, y, orient) in design.components.items():
        size = sizes.get(master)
        if size is None or master.startswith(("FILLER", "TAPCELL")):
            continue
        box = cell_box(x, y, orient, size)
        if master.startswith("fake"):
            macros.append((name, box))
            continue
        index = unit.get(name)
        top.shapes(other_layer if index is None else unit_layers[index]).insert(box)
        counts[UNASSIGNED[0] if index is None else UNITS[index][0]] += 1
    for label, count in sorted(counts.items(), key=lambda item: -item[1]):
        print("floorplan_picture: %6d cells  %s" % (count, label))

    # Draw the macros with their names
    # Texts are drawn in one colour, while each text's origin mark takes its layer's colour. The text layers
    # therefore take the colour of what lies beneath them, so that the marks vanish.
    macro_layer = layer(MACRO_FILL)
    macro_frame = layer(MACRO_FRAME, filled=False, width=1)
    macro_text = layer(MACRO_FILL, level=2)
    legend_text = layer(BACKGROUND, level=2)

    def write(text, x, y, height, text_layer=legend_text, rotate=False, centre=False):
        rotation = db.DTrans.R90 if rotate else db.DTrans.R0
        label = db.DText(text, db.DTrans(rotation, db.DVector(x, y)))
        label.size = height
        if centre:
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        top.shapes(macro_frame).insert(box)
        bank = re.match(r"g_lane\[(\d)\]\.u_lane\.g_slot\[(\d)\]\.u_slot\.g_bank\[(\d)\]", name)
        memory = re.match(r"u_stats\.u_ram_(\d)", name)
        if bank:
            write("L%s S%s B%s" % bank.groups(), box.center().x, box.center().y, 3.0, macro_text, True, True)
        elif memory:
            write("statistics memory %s" % memory.group(1), box.center().x, box.center().y, 4.0, macro_text, True, True)
    print("floorplan_picture: %d macros, core %.3f %.3f %.3f %.3f um" % (len(macros), *design.core))

    # Draw the supply straps faintly, and the core and die outlines
    # The straps are the supply pins of the DEF, so no routing is read.
    strap_layer = layer(STRAP_COLOUR, filled=False, width=1, level=1)
    for net in ("VDD", "VSS"):
        pin = design.pins.get(net)
        if not pin or not pin["at"]:
            continue
        origin_x, origin_y = pin["at"]
        for left, bottom, right, upper in pin["rects"]:
            strap = db.DBox(origin_x + left, origin_y + bottom, origin_x + right, origin_y + upper)
            top.shapes(strap_layer).insert(strap)
    outline_layer = layer(OUTLINE_COLOUR, filled=False, width=2)
    die = db.DBox(*design.die)
    top.shapes(outline_layer).insert(db.DBox(*design.core))
    die_layer = layer(DIE_COLOUR, filled=False, width=1)
    top.shapes(die_layer).insert(die)

    # Mark the signal pins outside the die edge, by interface
    pin_layers = [layer(colour) for _, colour, _ in PIN_GROUPS]
    depth, half = 3.0, 0.3
    edges = collections.defaultdict(set)
    for name, pin in design.pins.items():
        if pin["at"] is None or name in ("VDD", "VSS"):
            continue
        group = next((index for index, (_, _, pattern) in enumerate(PIN_GROUPS) if pattern.match(name)), None)
        if group is None:
            continue
        x, y = pin["at"]
        if y >= die.top - 0.5:
            marker, edge = db.DBox(x - half, die.top + 0.6, x + half, die.top + 0.6 + depth), "north"
        elif y <= die.bottom + 0.5:
            marker, edge = db.DBox(x - half, die.bottom - 0.6 - depth, x + half, die.bottom - 0.6), "south"
        elif x >= die.right - 0.5:
            marker, edge = db.DBox(die.right + 0.6, y - half, die.right + 0.6 + depth, y + half), "east"
        else:
            marker, edge = db.DBox(die.left - 0.6 - depth, y - half, die.left - 0.6, y + half), "west"
        top.shapes(pin_layers[group]).insert(marker)
        edges[group].add((edge, pin["layer"]))

    # Write the legend to the right of the die
    text_height = 3.2
    step = 5.0
    legend_x = die.right + 10.0
    entries = [("%s, %.3f x %.3f um" % (design.name, die.width(), die.height()), None), ("", None)]
    entries.append(("standard cells by unit", None))
    entries += [(label, unit_layers[index]) for index, (label, _, _) in enumerate(UNITS) if counts[label]]
    if counts[UNASSIGNED[0]]:
        entries.append((UNASSIGNED[0], other_layer))
    entries.append(("SRAM (L lane, S slot, B bank)", macro_layer))
    entries += [("", None), ("signal pins by interface", None)]
    for index, (label, _, _) in enumerate(PIN_GROUPS):
        places = ", ".join("%s %s" % place for place in sorted(edges[index]))
        entries.append(("%s (%s)" % (label, places), pin_layers[index]))
    entries += [("", None), ("M9 supply straps", strap_layer), ("core outline", outline_layer)]
    y = die.top - text_height
    for label, swatch_layer in entries:
        if swatch_layer is None:
            write(label, legend_x, y, text_height)
        else:
            swatch = db.DBox(legend_x, y - 0.2, legend_x + 6.0, y + text_height)
            top.shapes(swatch_layer).insert(swatch)
            if swatch_layer == macro_layer:
                top.shapes(macro_frame).insert(swatch)
            write(label, legend_x + 8.0, y, text_height)
        y -= step if label else step / 2
    text_right = max(legend_x + 8.0 + len(label) * 0.9 * text_height for label, _ in entries)
    text_bottom = y + step - 2.0

    # Render the picture at the requested width
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-color", TEXT_COLOUR)
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = top.name
    for _, layer_index, colour, filled, width in sorted(styles, key=lambda style: style[0]):
        info = layout.get_info(layer_index)
        properties = lay.LayerProperties()
        properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = db.DBox(die.left - 6.0, min(die.bottom, text_bottom) - 6.0, text_right, die.top + 6.0)
    height = int(round(args.width * frame.height() / frame.width()))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(args.out), args.width, height, 0, 2, 0, frame, False)
    print("floorplan_picture: wrote %s, %d x %d pixels, %d bytes" %
          (args.out, args.width, height, args.out.stat().st_size))


if __name__ == "__main__":
    main()
