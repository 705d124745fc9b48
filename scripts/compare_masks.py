#!/usr/bin/env python3
# Mask comparison of two GDS files

import argparse
import collections
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"^M\d+$")
VIA = re.compile(r"^V\d+$")
RANGE = re.compile(r"^([A-Za-z]+)(\d+)\.\.([A-Za-z]*)(\d+)$")
LISTED = 40


def read_layer_names(path):
    """Name and purpose of each GDS layer and datatype, from the kit's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        words = (properties.findtext("name") or "").split()
        if match and len(words) >= 5 and words[1] == "/":
            names[(int(match.group(1)), int(match.group(2)))] = (words[3], " ".join(words[4:]))
    return names


def layer_kind(names, key):
    name, purpose = names.get(key, ("", ""))
    if purpose != "drawing":
        return "other"
    return "metal" if METAL.match(name) else "via" if VIA.match(name) else "other"


def layer_label(names, key):
    name, purpose = names.get(key, ("unnamed", ""))
    return f"{name} {key[0]}/{key[1]}" + (f" ({purpose})" if purpose and purpose != "drawing" else "")


def parse_allowed(text, names):
    """Drawing layers from names (M2), ranges (M2..M7) or numbers (20 or 20/0)."""
    by_name = {name: key for key, (name, purpose) in names.items() if purpose == "drawing"}
    allowed = set()
    for item in text.split(","):
        item = item.strip()
        match = RANGE.match(item)
        if match:
            prefix = match.group(1)
            if match.group(3) and match.group(3) != prefix:
                raise ValueError(f"range {item} changes its layer name")
            items = [f"{prefix}{number}" for number in range(int(match.group(2)), int(match.group(4)) + 1)]
        else:
            items = [item]
        for name in items:
            if name in by_name:
                allowed.add(by_name[name])
            elif re.match(r"^\d+(/\d+)?$", name):
                layer, _, datatype = name.partition("/")
                allowed.add((int(layer), int(datatype or 0)))
            else:
                raise ValueError(f"layer {name} is not in the layer properties")
    return allowed


class Differences:
    """Shapes and instances that only one layout holds, per cell and layer, from KLayout's layout diff."""

    def __init__(self, base, fixed):
        self.layouts = {"base": base, "fixed": fixed}
        self.shapes = collections.defaultdict(list)
        self.texts = collections.defaultdict(list)
        self.instances = collections.defaultdict(list)
        self.cells_only = {"base": [], "fixed": []}
        self.layers_only = {"base": [], "fixed": []}
        self.dbu = None
        self.cell = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cells_only["base"].append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_only["fixed"].append(cell.name)
        diff.on_layer_in_a_only = lambda info: self.layers_only["base"].append((info.layer, info.datatype))
        diff.on_layer_in_b_only = lambda info: self.layers_only["fixed"].append((info.layer, info.datatype))
        diff.on_dbu_differs = self.dbu_differs
        diff.on_instance_in_a_only = lambda array, _: self.instances[self.cell].append(("base", array.dup()))
        diff.on_instance_in_b_only = lambda array, _: self.instances[self.cell].append(("fixed", array.dup()))
        for kind in ("polygon", "path", "box", "edge"):
            getattr(diff, f"on_{kind}_in_a_only").add(lambda shape, _: self.add_shape("base", shape))
            getattr(diff, f"on_{kind}_in_b_only").add(lambda shape, _: self.add_shape("fixed", shape))
        diff.on_text_in_a_only = lambda text, _: self.texts[(self.cell, self.layer)].append(("base", text.dup()))
        diff.on_text_in_b_only = lambda text, _: self.texts[(self.cell, self.layer)].append(("fixed", text.dup()))
        flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons \
            | db.LayoutDiff.NoProperties
        self.same = diff.compare(base, fixed, flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def dbu_differs(self, dbu_a, dbu_b):
        self.dbu = (dbu_a, dbu_b)

    def add_shape(self, side, shape):
        self.shapes[(self.cell, self.layer)].append((side, shape.bbox()))


def cell_layers(layout, cell):
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def placements(layout, top, name):
    """Transformations of every placement of a cell under the top cell."""
    index = layout.cell_by_name(name)
    if index is None:
        return []
    if index == top.cell_index():
        return [db.ICplxTrans()]
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [index]
    return [item.trans() * item.inst_trans() for item in iterator.each() if item.inst_cell().cell_index() == index]


def zone_boxes(layout, top, name, layers, zones):
    """Add the footprint of every placement of a cell, layer by layer, to the zones."""
    cell_index = layout.cell_by_name(name)
    if cell_index is None:
        return
    cell = layout.cell(cell_index)
    transforms = placements(layout, top, name)
    for key in layers:
        index = layout.find_layer(key[0], key[1])
        if index is None or cell.bbox_per_layer(index).empty():
            continue
        box = cell.bbox_per_layer(index)
        zones[key].extend(transform * box for transform in transforms)


def layer_region(layout, top, key, zone):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return db.Region()
    if zone is None:
        return db.Region(top.begin_shapes_rec(index))
    return db.Region(db.RecursiveShapeIterator(layout, top, index, zone, False))


def instance_place(array, dbu):
    transform = array.trans
    place = f"({transform.disp.x * dbu:.3f}, {transform.disp.y * dbu:.3f}) {transform.to_s().split()[0]}"
    if array.is_regular_array():
        place += f" array {array.na}x{array.nb}"
    return place


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer and list the masks that "
                                                 "differ, which must be metal and via layers only")
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--fixed", required=True, help="GDS of the metal fix")
    parser.add_argument("--allowed-layers", help="layers that may change, e.g. M2..M7,V1..V6 or 20/0")
    parser.add_argument("--out", required=True, help="CSV of the layers that differ")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp"),
                        help="KLayout layer properties of the kit, which name the GDS layers")
    arguments = parser.parse_args()

    started = time.time()
    names = read_layer_names(arguments.layer_properties)
    try:
        allowed = parse_allowed(arguments.allowed_layers, names) if arguments.allowed_layers else None
    except ValueError as error:
        print(f"compare_masks: {error}")
        return 2
    if allowed is not None:
        print("compare_masks: allowed layers " + " ".join(layer_label(names, key) for key in sorted(allowed)))

    # Read both layouts
    layouts = {}
    for side, path in (("base", arguments.base), ("fixed", arguments.fixed)):
        layout = db.Layout()
        layout.read(path)
        layouts[side] = layout
        print(f"compare_masks: read {path}: {layout.cells()} cells, top {layout.top_cell().name} "
              f"({time.time() - started:.0f} s)")
    base, fixed = layouts["base"], layouts["fixed"]
    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= LISTED:
            print(f"compare_masks: FAIL {message}")

    if base.top_cell().name != fixed.top_cell().name:
        fail(f"top cell is {fixed.top_cell().name}, was {base.top_cell().name}")
        return 1

    # Cell by cell, instance by instance and shape by shape
    differences = Differences(base, fixed)
    if differences.dbu:
        fail(f"database unit is {differences.dbu[1]} um, was {differences.dbu[0]} um")
        return 1
    dbu = base.dbu
    top_name = base.top_cell().name
    tops = {"base": base.top_cell(), "fixed": fixed.top_cell()}
    print(f"compare_masks: layouts {'are identical' if differences.same else 'differ'} "
          f"({time.time() - started:.0f} s)")
    for side in ("base", "fixed"):
        if differences.cells_only[side]:
            print(f"compare_masks: cells in the {side} layout only: " + " ".join(sorted(differences.cells_only[side])))

    # Cells below the top must keep their own layout
    changed_cells = sorted({cell for cell, _ in differences.shapes if cell != top_name}
                           | {cell for cell, _ in differences.texts if cell != top_name}
                           | {cell for cell in differences.instances if cell != top_name})
    zones = collections.defaultdict(list)
    for name in changed_cells:
        layers = sorted({layer for cell, layer in list(differences.shapes) + list(differences.texts) if cell == name})
        fail(f"cell {name} differs from the base" + (" on " + ", ".join(layer_label(names, key) for key in layers)
                                                      if layers else "")
             + (" in its instances" if name in differences.instances else ""))
        for side in ("base", "fixed"):
            layout = layouts[side]
            index = layout.cell_by_name(name)
            if index is None:
                continue
            footprint = cell_layers(layout, layout.cell(index)) if name in differences.instances else layers
            zone_boxes(layout, tops[side], name, footprint, zones)

    # Placements in the top: wiring cells may change, every other cell must stay where it was
    layers_of = {}
    wiring_cells = {}
    moved = collections.defaultdict(lambda: {"base": [], "fixed": []})
    for side, array in differences.instances.get(top_name, []):
        layout = layouts[side]
        cell = layout.cell(array.cell_index)
        if (side, cell.name) not in layers_of:
            layers_of[(side, cell.name)] = cell_layers(layout, cell)
        layers = layers_of[(side, cell.name)]
        if cell.name not in wiring_cells:
            wiring_cells[cell.name] = bool(layers) and all(layer_kind(names, key) != "other" for key in layers)
        for key in layers:
            index = layout.find_layer(key[0], key[1])
            zones[key].append(array.bbox_per_layer(layout, index))
        if not wiring_cells[cell.name]:
            moved[cell.name][side].append(instance_place(array, dbu))
    for name, sides in sorted(moved.items()):
        if len(sides["base"]) == 1 and len(sides["fixed"]) == 1:
            fail(f"instance of {name} moved from {sides['base'][0]} to {sides['fixed'][0]}")
            continue
        for side in ("base", "fixed"):
            for place in sides[side]:
                fail(f"instance of {name} at {place} is in the {side} layout only")
    wiring_changes = sum(1 for side, array in differences.instances.get(top_name, [])
                         if wiring_cells[layouts[side].cell(array.cell_index).name])
    print(f"compare_masks: {wiring_changes} via and wiring cell placements differ in the top cell")

    # Shapes of the top: wiring on drawing layers, and the pins and labels, which must not change
    for (cell, key), shapes in sorted(differences.shapes.items()):
        if cell != top_name:
            continue
        if names.get(key, ("", ""))[1] == "drawing":
            zones[key].extend(box for _, box in shapes)
        else:
            fail(f"{len(shapes)} shapes of {layer_label(names, key)} differ in the top cell")
    for (cell, key), texts in sorted(differences.texts.items()):
        if cell == top_name:
            strings = sorted({text.string for _, text in texts})
            fail(f"{len(texts)} labels on {layer_label(names, key)} differ in the top cell: "
                 + " ".join(strings[:10]) + (" ..." if len(strings) > 10 else ""))

    # Layers that only one layout holds are compared whole
    whole = set()
    for side in ("base", "fixed"):
        layout = layouts[side]
        for key in differences.layers_only[side]:
            if tops[side].bbox_per_layer(layout.find_layer(key[0], key[1])).empty():
                continue
            if names.get(key, ("", ""))[1] in ("drawing", ""):
                whole.add(key)
            else:
                fail(f"{layer_label(names, key)} holds shapes in the {side} layout only")

    # Exclusive-or of each layer, flattened inside the places where the layouts differ
    rows = []
    for key in sorted(set(zones) | whole):
        if names.get(key, ("", ""))[1] not in ("drawing", ""):
            continue
        zone = None
        if key not in whole:
            zone = db.Region(zones[key])
            zone.merge()
        difference = layer_region(base, tops["base"], key, zone) ^ layer_region(fixed, tops["fixed"], key, zone)
        area = difference.area() * dbu * dbu
        print(f"compare_masks: {layer_label(names, key)} exclusive-or {area:.6f} um2"
              + (f" in {zone.count()} places" if zone is not None else " over the whole layer")
              + f" ({time.time() - started:.0f} s)")
        if area == 0:
            continue
        kind = layer_kind(names, key)
        verdict = "ok"
        if kind == "other":
            fail(f"{layer_label(names, key)} differs by {area:.6f} um2 and is not a metal or via layer")
            verdict = "not metal or via"
        elif allowed is not None and key not in allowed:
            fail(f"{layer_label(names, key)} differs by {area:.6f} um2 and is not an allowed layer")
            verdict = "not allowed"
        rows.append([names.get(key, ("unnamed", ""))[0], key[0], key[1], kind, f"{area:.6f}", verdict])

    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["layer", "gds_layer", "datatype", "kind", "xor_area_um2", "result"])
        writer.writerows(rows)
    print(f"compare_masks: {len(rows)} masks differ" + (": " + " ".join(row[0] for row in rows) if rows else "")
          + f", written to {arguments.out}")
    if len(failures) > LISTED:
        print(f"compare_masks: FAIL {len(failures) - LISTED} more failures not listed")
    print(f"compare_masks: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, {time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
