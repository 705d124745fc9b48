#!/usr/bin/env python3
# Wire comparison of two DEF files

import argparse
import collections
import csv
import sys
import time

from drc_windows import add_segment

SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LISTED = 40


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.special_nets = {}
        self.nets = {}


def read_def(path):
    """Read the sections that the comparison needs, keeping each net as its statement text."""
    design = Design()
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    design.die = tuple(int(word) for word in words if word.lstrip("-").isdigit())
                elif words[0] in SECTIONS:
                    section = words[0]
                continue
            if not buffer and text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            buffer.append(text)
            if text.endswith(";"):
                statement = " ".join(buffer)
                buffer = []
                name = statement.split(None, 2)[1]
                if section == "NETS":
                    design.nets[name] = statement
                elif section == "COMPONENTS":
                    design.components[name] = component_place(statement)
                elif section == "SPECIALNETS":
                    design.special_nets[name] = statement
                elif section == "PINS":
                    design.pins[name] = normal_pin(statement)
                else:
                    design.vias[name] = def_via_layers(statement)
    return design


def component_place(statement):
    words = statement.split()
    place = (words[2], "UNPLACED", None, None)
    for index, word in enumerate(words):
        if word in PLACEMENTS and words[index - 1] == "+":
            if word != "UNPLACED":
                place = (words[2], word, (int(words[index + 2]), int(words[index + 3])), words[index + 5])
            break
    return place


def normal_pin(statement):
    """Pin options in a fixed order: the pin's own, then each port's, so that the order of lines does not count."""
    clauses = [clause.split() for clause in statement.rstrip(";").split(" + ")]
    header = []
    ports = []
    for clause in clauses[1:]:
        if clause[0] == "PORT":
            ports.append([])
        elif ports:
            ports[-1].append(" ".join(clause))
        else:
            header.append(" ".join(clause))
    return tuple(sorted(header)), tuple(sorted(tuple(sorted(port)) for port in ports))


def def_via_layers(statement):
    words = statement.split()
    if "LAYERS" in words:
        index = words.index("LAYERS")
        return words[index + 1:index + 4]
    layers = []
    for index, word in enumerate(words[:-1]):
        if word in ("RECT", "POLYGON") and words[index + 1] not in layers:
            layers.append(words[index + 1])
    return layers


def read_lef(paths):
    """Layer types and via layers of the technology LEF."""
    types = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if via:
                    if words[0] == "LAYER":
                        vias[via].append(words[1])
                    elif words[0] == "END" and words[1:2] == [via]:
                        via = None
                elif words[0] == "VIA" and words[-1] != ";":
                    via = words[1]
                    vias[via] = []
                elif words[0] == "LAYER" and words[-1] != ";":
                    layer = words[1]
                elif layer and words[0] == "TYPE":
                    types[layer] = words[1]
                elif layer and words[0] == "END" and words[1:2] == [layer]:
                    layer = None
    return types, vias


class Vias:
    """Cut and routing layers of each via, from the DEF's own vias and the LEF."""

    def __init__(self, layer_types, lef_vias, *designs):
        self.layers = dict(lef_vias)
        for design in designs:
            self.layers.update(design.vias)
        self.types = layer_types

    def cut(self, name):
        layers = self.layers.get(name, [])
        cuts = [layer for layer in layers if self.types.get(layer) == "CUT"]
        if cuts:
            return cuts[0]
        if len(layers) == 3 and not self.types:
            return layers[1]
        return name

    def other_layer(self, name, layer):
        cut = self.cut(name)
        routing = [other for other in self.layers.get(name, []) if other not in (cut, layer)]
        return routing[0] if len(routing) == 1 else layer


def read_point(words, index, last):
    """A point ( x y [ext] ), with * taken from the previous point."""
    end = words.index(")", index)
    values = words[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), end + 1


def wiring_shapes(words, start, special, vias):
    """Shapes of the wiring from words[start], and the index where the wiring ends.

    Every wire is cut into two-point segments with its ends sorted, so that paths may be split, joined or turned
    around without counting as a change."""
    shapes = []
    statuses = set()
    index = start
    layer = None
    detail = ()
    last = None
    mask = None
    while index < len(words):
        word = words[index]
        if word == "+":
            following = words[index + 1]
            if following in WIRING:
                statuses.add(following)
                index += 1
                word = "NEW"
            elif special and following in ("SHAPE", "STYLE"):
                detail = detail + (following, words[index + 2])
                index += 3
                continue
            elif special and following in ("RECT", "POLYGON", "VIA"):
                index = special_figure(words, index + 1, shapes)
                continue
            else:
                break
        if word == "NEW":
            layer = words[index + 1]
            index += 2
            detail = ()
            if special:
                detail = ("width", words[index])
                index += 1
            last = None
            mask = None
        elif word == "(":
            point, index = read_point(words, index, last or (None, None))
            if last is not None:
                ends = tuple(sorted((last, point), key=lambda item: (item[0], item[1], item[2] or 0)))
                shapes.append(("wire", layer, detail + (("mask", mask) if mask else ()), ends))
            last = point
            mask = None
        elif word == "RECT":
            _, low_x, low_y, high_x, high_y, _ = words[index + 1:index + 7]
            box = (last[0] + int(low_x), last[1] + int(low_y), last[0] + int(high_x), last[1] + int(high_y))
            shapes.append(("rect", layer, (("mask", mask),) if mask else (), box))
            index += 7
            mask = None
        elif word == "VIRTUAL":
            point, index = read_point(words, index + 1, last)
            shapes.append(("virtual", layer, (), tuple(sorted((last, point), key=lambda item: item[:2]))))
            last = point
        elif word == "MASK":
            mask = words[index + 1]
            index += 2
        elif word == "TAPER":
            detail = detail + (word,)
            index += 1
        elif word in ("TAPERRULE", "STYLE"):
            detail = detail + (word, words[index + 1])
            index += 2
        elif word == ";":
            index += 1
            break
        else:
            via = word
            index += 1
            extra = []
            if index < len(words) and words[index] in ORIENTS:
                extra.append(words[index])
                index += 1
            if index < len(words) and words[index] == "DO":
                extra.extend(words[index:index + 7])
                index += 7
            if mask:
                extra.extend(["mask", mask])
            shapes.append(("via", via, tuple(extra), last[:2]))
            layer = vias.other_layer(via, layer)
            mask = None
    return shapes, statuses, index


def special_figure(words, index, shapes):
    """+ RECT, + POLYGON or + VIA of a special net."""
    kind = words[index]
    name = words[index + 1]
    index += 2
    detail = ()
    if words[index] == "+" and words[index + 1] == "MASK":
        detail = ("mask", words[index + 2])
        index += 3
    if kind == "VIA" and words[index] in ORIENTS:
        detail = detail + (words[index],)
        index += 1
    points = []
    last = (None, None)
    while index < len(words) and words[index] == "(":
        point, index = read_point(words, index, last)
        points.append(point[:2])
        last = point
    if kind == "RECT":
        (x1, y1), (x2, y2) = points
        shapes.append(("rect", name, detail, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    elif kind == "POLYGON":
        shapes.append(("polygon", name, detail, tuple(points)))
    else:
        for point in points:
            shapes.append(("via", name, detail, point))
    return index


class Net:
    def __init__(self, statement, special, vias):
        words = statement.split()
        self.connections = []
        self.attributes = []
        self.shapes = collections.Counter()
        self.statuses = set()
        index = 2
        while index < len(words) and words[index] in ("(", "MUSTJOIN"):
            if words[index] == "MUSTJOIN":
                index += 1
            end = words.index(")", index)
            self.connections.append(" ".join(words[index + 1:end]))
            index = end + 1
        attribute = None
        while index < len(words):
            word = words[index]
            if word not in ("+", ";"):
                if attribute is not None:
                    attribute.append(word)
                index += 1
                continue
            if attribute:
                self.attributes.append(" ".join(attribute))
            attribute = None
            following = words[index + 1] if word == "+" else None
            if following in WIRING or special and following in ("RECT", "POLYGON", "VIA"):
                shapes, statuses, index = wiring_shapes(words, index, special, vias)
                self.shapes.update(shapes)
                self.statuses |= statuses
                continue
            if word == "+":
                attribute = []
            index += 1
        self.connections.sort()
        self.attributes.sort()


def shape_layer(shape, vias):
    return vias.cut(shape[1]) if shape[0] == "via" else shape[1]


def wire_length(shape):
    (x1, y1, _), (x2, y2, _) = shape[3]
    return abs(x2 - x1) + abs(y2 - y1)


def lengths_by_layer(shapes, units):
    lengths = collections.Counter()
    for shape, count in shapes.items():
        if shape[0] == "wire":
            lengths[shape[1]] += count * wire_length(shape) / units
    return lengths


def shape_box(shape):
    if shape[0] == "wire" or shape[0] == "virtual":
        (x1, y1, *_), (x2, y2, *_) = shape[3]
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)
    if shape[0] == "via":
        x, y = shape[3]
        return x, y, x, y
    if shape[0] == "rect":
        return shape[3]
    xs = [point[0] for point in shape[3]]
    ys = [point[1] for point in shape[3]]
    return min(xs), min(ys), max(xs), max(ys)


def layer_counts(shapes, vias):
    counts = collections.Counter()
    for shape, count in shapes.items():
        counts[shape_layer(shape, vias)] += count
    return counts


def counts_text(counts):
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) or "none"


class Failures:
    def __init__(self):
        self.count = collections.Counter()

    def add(self, kind, message):
        self.count[kind] += 1
        if self.count[kind] <= LISTED:
            print(f"compare_wiring: FAIL {message}")

    def close(self):
        for kind, count in sorted(self.count.items()):
            if count > LISTED:
                print(f"compare_wiring: FAIL {count - LISTED} more {kind} not listed")
        return sum(self.count.values())


def point_text(point, units):
    return "unplaced" if point is None else f"({point[0] / units:.3f}, {point[1] / units:.3f})"


def compare_components(base, fixed, failures):
    status_changes = 0
    for name, (master, status, place, orient) in base.components.items():
        other = fixed.components.get(name)
        if other is None:
            failures.add("components", f"component {name} ({master}) is removed")
            continue
        if other[0] != master:
            failures.add("components", f"component {name} is {other[0]}, was {master}")
        if other[2] != place or other[3] != orient:
            failures.add("components", f"component {name} ({master}) is at {point_text(other[2], base.units)} "
                                       f"{other[3]}, was {point_text(place, base.units)} {orient}")
        if other[1] != status and "UNPLACED" not in (status, other[1]):
            status_changes += 1
    for name, (master, _, place, orient) in fixed.components.items():
        if name not in base.components:
            failures.add("components", f"component {name} ({master}) at {point_text(place, base.units)} {orient} "
                                       "is added")
    return status_changes


def compare_pins(base, fixed, failures):
    for name in sorted(set(base.pins) | set(fixed.pins)):
        if name not in fixed.pins:
            failures.add("pins", f"pin {name} is removed")
        elif name not in base.pins:
            failures.add("pins", f"pin {name} is added")
        elif base.pins[name] != fixed.pins[name]:
            before = set(base.pins[name][0]) | {" / ".join(port) for port in base.pins[name][1]}
            after = set(fixed.pins[name][0]) | {" / ".join(port) for port in fixed.pins[name][1]}
            change = "; ".join([f"was {item}" for item in sorted(before - after)] +
                               [f"now {item}" for item in sorted(after - before)])
            failures.add("pins", f"pin {name} differs: {change}")


def compare_special_nets(base, fixed, vias, failures):
    for name in sorted(set(base.special_nets) | set(fixed.special_nets)):
        if name not in fixed.special_nets:
            failures.add("special nets", f"special net {name} is removed")
        elif name not in base.special_nets:
            failures.add("special nets", f"special net {name} is added")
        elif base.special_nets[name] != fixed.special_nets[name]:
            before = Net(base.special_nets[name], True, vias)
            after = Net(fixed.special_nets[name], True, vias)
            if before.shapes != after.shapes or before.connections != after.connections \
                    or before.attributes != after.attributes:
                removed = layer_counts(before.shapes - after.shapes, vias)
                added = layer_counts(after.shapes - before.shapes, vias)
                failures.add("special nets", f"special net {name} differs: shapes added {counts_text(added)}; "
                                             f"removed {counts_text(removed)}")


class Change:
    def __init__(self, name, before, after, units, vias):
        self.name = name
        self.before = before.shapes if before else collections.Counter()
        self.after = after.shapes if after else collections.Counter()
        self.added = self.after - self.before
        self.removed = self.before - self.after
        self.length_before = lengths_by_layer(self.before, units)
        self.length_after = lengths_by_layer(self.after, units)
        self.added_counts = layer_counts(self.added, vias)
        self.removed_counts = layer_counts(self.removed, vias)
        self.layers = sorted(set(layer_counts(self.before, vias)) | set(layer_counts(self.after, vias)))
        self.wiring = self.before != self.after
        self.connections = (before.connections if before else [], after.connections if after else [])
        self.attributes = (before.attributes if before else [], after.attributes if after else [])
        self.statuses_only = not self.wiring and before and after and before.statuses != after.statuses \
            and self.connections[0] == self.connections[1] and self.attributes[0] == self.attributes[1]

    def differs(self):
        return self.wiring or self.connections[0] != self.connections[1] or self.attributes[0] != self.attributes[1]

    def describe(self):
        parts = []
        if self.wiring:
            parts.append(f"shapes added {counts_text(self.added_counts)}; removed {counts_text(self.removed_counts)}")
        before, after = self.connections
        if before != after:
            gone = sorted(set(before) - set(after))
            new = sorted(set(after) - set(before))
            parts.append("connections " + ", ".join([f"-({item})" for item in gone] + [f"+({item})" for item in new]))
        if self.attributes[0] != self.attributes[1]:
            parts.append(f"options {' + '.join(self.attributes[0])} -> {' + '.join(self.attributes[1])}")
        return "; ".join(parts)


def compare_nets(base, fixed, allowed, vias, failures):
    changes = []
    status_only = 0
    for name in list(base.nets) + [name for name in fixed.nets if name not in base.nets]:
        text_before = base.nets.get(name)
        text_after = fixed.nets.get(name)
        if text_before == text_after:
            continue
        before = Net(text_before, False, vias) if text_before else None
        after = Net(text_after, False, vias) if text_after else None
        change = Change(name, before, after, base.units, vias)
        if not change.differs():
            status_only += bool(change.statuses_only)
            continue
        changes.append(change)
        if name in allowed:
            continue
        if before is None:
            failures.add("nets", f"net {name} is added and not in the allow list")
        elif after is None:
            failures.add("nets", f"net {name} is removed and not in the allow list")
        else:
            failures.add("nets", f"net {name} is not in the allow list and differs: {change.describe()}")
    return changes, status_only


def microns(value, units):
    return f"{value / units:.3f}"


def changed_box(change):
    boxes = [shape_box(shape) for shape in list(change.added) + list(change.removed)]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def write_report(path, changes, units):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["net", "layers", "length_before_um", "length_after_um", "changed_x1_um", "changed_y1_um",
                         "changed_x2_um", "changed_y2_um"])
        for change in changes:
            box = changed_box(change)
            writer.writerow([change.name, " ".join(change.layers), f"{sum(change.length_before.values()):.3f}",
                             f"{sum(change.length_after.values()):.3f}"]
                            + ([microns(value, units) for value in box] if box else ["", "", "", ""]))


def write_windows(path, changes, design, columns, rows):
    """Changed wire length in each DRC window, on the grid of the sign-off DRC windows."""
    die = (design.die[2] - design.die[0], design.die[3] - design.die[1])
    width = die[0] / columns
    height = die[1] / rows
    lengths = {"added": {}, "removed": {}}
    nets = collections.defaultdict(set)
    for change in changes:
        for kind, shapes in (("added", change.added), ("removed", change.removed)):
            for shape, count in shapes.items():
                if shape[0] == "wire":
                    (x1, y1, _), (x2, y2, _) = shape[3]
                    for _ in range(count):
                        add_segment(lengths[kind], (x1, y1), (x2, y2), die, columns, rows, design.units)
                low_x, low_y, high_x, high_y = shape_box(shape)
                for column in range(min(columns - 1, int(low_x / width)), min(columns - 1, int(high_x / width)) + 1):
                    for row in range(min(rows - 1, int(low_y / height)), min(rows - 1, int(high_y / height)) + 1):
                        nets[(column, row)].add(change.name)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["column", "row", "added_um", "removed_um", "nets"])
        for window in sorted(nets):
            writer.writerow([window[0], window[1], f"{lengths['added'].get(window, 0.0):.3f}",
                             f"{lengths['removed'].get(window, 0.0):.3f}", " ".join(sorted(nets[window]))])
    return len(nets)


def read_allowed(path):
    allowed = set()
    with open(path) as stream:
        for line in stream:
            name = line.split("#", 1)[0].strip()
            if name:
                allowed.add(name)
    return allowed


def main():
    parser = argparse.ArgumentParser(description="Compare the placement, pins, supply grid and wiring of a fixed DEF "
                                                 "with its base, allowing changes only on the listed nets")
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--fixed", required=True, help="DEF of the metal fix")
    parser.add_argument("--allow", required=True, help="nets that may change, one a line")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the cut layer of each via")
    parser.add_argument("--report", help="CSV with one row per changed net")
    parser.add_argument("--windows-out", help="CSV of the DRC windows that hold changed wiring")
    parser.add_argument("--columns", type=int, default=23, help="DRC window columns")
    parser.add_argument("--rows", type=int, default=15, help="DRC window rows")
    arguments = parser.parse_args()

    started = time.time()
    allowed = read_allowed(arguments.allow)
    layer_types, lef_vias = read_lef(arguments.lef)
    base = read_def(arguments.base)
    print(f"compare_wiring: read {arguments.base}: {len(base.components)} components, {len(base.nets)} nets "
          f"({time.time() - started:.0f} s)")
    fixed = read_def(arguments.fixed)
    print(f"compare_wiring: read {arguments.fixed}: {len(fixed.components)} components, {len(fixed.nets)} nets "
          f"({time.time() - started:.0f} s)")
    vias = Vias(layer_types, lef_vias, base, fixed)
    failures = Failures()

    # Outline and units
    if base.units != fixed.units:
        failures.add("header", f"units are {fixed.units} per micron, were {base.units}")
    if base.die != fixed.die:
        failures.add("header", f"die area is {fixed.die}, was {base.die}")

    # Placement, pins and supply grid
    status_changes = compare_components(base, fixed, failures)
    compare_pins(base, fixed, failures)
    compare_special_nets(base, fixed, vias, failures)

    # Signal nets
    changes, status_only = compare_nets(base, fixed, allowed, vias, failures)
    print(f"compare_wiring: {len(base.components)} components, {len(base.pins)} pins, {len(base.special_nets)} special "
          f"nets and {len(set(base.nets) | set(fixed.nets))} nets compared ({time.time() - started:.0f} s)")
    if status_changes:
        print(f"compare_wiring: note {status_changes} components changed only their placement status")
    if status_only:
        print(f"compare_wiring: note {status_only} nets changed only their wiring status")
    print(f"compare_wiring: {len(changes)} nets changed"
          + (": " + " ".join(change.name for change in changes[:LISTED]) if changes else "")
          + (f" and {len(changes) - LISTED} more" if len(changes) > LISTED else ""))
    unchanged = sorted(allowed - {change.name for change in changes})
    if unchanged:
        print(f"compare_wiring: note {len(unchanged)} allowed nets did not change")

    # Totals by layer over the changed nets
    if changes:
        added = sum((change.added_counts for change in changes), collections.Counter())
        removed = sum((change.removed_counts for change in changes), collections.Counter())
        before = sum((change.length_before for change in changes), collections.Counter())
        after = sum((change.length_after for change in changes), collections.Counter())
        print("compare_wiring: layer  shapes added  removed  length before um  after um  change um")
        for layer in sorted(set(added) | set(removed) | set(before) | set(after)):
            change = round(after[layer] - before[layer], 6) + 0.0
            print(f"compare_wiring: {layer:6s} {added[layer]:12d} {removed[layer]:8d} {before[layer]:16.3f} "
                  f"{after[layer]:9.3f} {change:+10.3f}")

    if arguments.report:
        write_report(arguments.report, changes, base.units)
        print(f"compare_wiring: {len(changes)} changed nets written to {arguments.report}")
    if arguments.windows_out:
        count = write_windows(arguments.windows_out, changes, fixed, arguments.columns, arguments.rows)
        print(f"compare_wiring: {count} DRC windows with changed wiring written to {arguments.windows_out}")

    failed = failures.close()
    print(f"compare_wiring: {'FAIL' if failed else 'PASS'} ({failed} failures, {time.time() - started:.0f} s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
