#!/usr/bin/env python3
# Map of the DRC windows judged by sign-off runs

"""Finds the windows that each sign-off DRC run judged, from the window layouts in its drc folder, and prints a map
of the die with the run that judged each window. A run is given as LABEL=FOLDER, the folder of a sign-off run
(with drc/window*.gds). The die is cut into columns and rows of about 10 um, as sign-off cuts it. A window's place
is the centre of its cell shapes, which sign-off clips to the window and a margin of about 0.6 um, so the centre
falls in the middle of a grid cell. A centre off the middle stops the script. Given the routed DEF, it also gives
the share of the die's signal wire length that the judged windows hold, and the wire length of each window that no
run judged. Given the windows with changed wiring that the wire comparison of a metal fix writes, it tells which of
them the runs judged, and lists the others as open with their changed wire length.
"""

import argparse
import csv
import pathlib
import re
import sys

# Layers clipped to the window: the cells' diffusion, gate and first metal shapes
CLIPPED_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0)]


def window_centre(path):
    # Import KLayout here only, because the wire comparison takes the grid from this file on plain Python
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    box = db.DBox()
    for layer, datatype in CLIPPED_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox().to_dtype(layout.dbu)
    if box.empty():
        return None, top.dbbox()
    return box.center(), top.dbbox()


SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)")


def wire_lengths(def_path, columns, rows):
    """Sum the signal wire length of a routed DEF in each window, in microns."""
    units = 1000.0
    die = None
    lengths = {}
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = SEGMENT.search(line)
                if not match:
                    continue
                x1, y1 = int(match.group(2)), int(match.group(3))
                x2 = x1 if match.group(4) == "*" else int(match.group(4))
                y2 = y1 if match.group(5) == "*" else int(match.group(5))
                add_segment(lengths, (x1, y1), (x2, y2), die, columns, rows, units)
    return lengths


def add_segment(lengths, start, end, die, columns, rows, units):
    """Split a straight wire at the window edges and add each piece to its window."""
    width = die[0] / columns
    height = die[1] / rows
    (x1, y1), (x2, y2) = sorted([start, end])
    if y1 == y2:
        low, high, step, fixed = x1, x2, width, min(rows - 1, int(y1 / height))
    else:
        low, high, step, fixed = y1, y2, height, min(columns - 1, int(x1 / width))
    position = low
    while position < high:
        index = int(position / step)
        edge = min(high, (index + 1) * step)
        window = (min(columns - 1, index), fixed) if y1 == y2 else (fixed, min(rows - 1, index))
        lengths[window] = lengths.get(window, 0.0) + (edge - position) / units
        position = edge


def changed_windows(path, judged, columns, rows):
    """Tell which windows with changed wiring the runs judged, and list the others as open with their wire length."""
    with open(path) as stream:
        windows = list(csv.DictReader(stream))
    for window in windows:
        if int(window["column"]) >= columns or int(window["row"]) >= rows:
            print(f"drc_windows: window ({window['column']},{window['row']}) of {path} is off a grid of {columns} "
                  f"columns and {rows} rows", file=sys.stderr)
            return 1
    added = sum(float(window["added_um"]) for window in windows)
    removed = sum(float(window["removed_um"]) for window in windows)
    print(f"changed wiring: {len(windows)} windows, {added:.1f} um added and {removed:.1f} um removed")
    print("window    added um  removed um  judged by  nets")
    open_windows = []
    for window in windows:
        place = (int(window["column"]), int(window["row"]))
        labels = judged.get(place, [])
        if not labels:
            open_windows.append(window)
        print(f"({place[0]:2d},{place[1]:2d})  {float(window['added_um']):9.3f}  {float(window['removed_um']):10.3f}  "
              f"{' '.join(labels) or 'open':9s}  {window['nets']}")
    print()
    print(f"{len(windows) - len(open_windows)} of {len(windows)} windows with changed wiring judged, "
          f"{len(open_windows)} open")
    for window in sorted(open_windows, key=lambda window: -float(window["added_um"])):
        print(f"open ({int(window['column'])},{int(window['row'])}): {float(window['added_um']):.3f} um added, "
              f"{float(window['removed_um']):.3f} um removed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="LABEL=FOLDER of a sign-off run, the label one character")
    parser.add_argument("--columns", type=int, default=23)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--def", dest="def_file", help="routed DEF, to weigh each window by its signal wire length")
    parser.add_argument("--changed", help="windows with changed wiring, as the wire comparison writes them")
    arguments = parser.parse_args()
    if not arguments.runs and not arguments.changed:
        parser.error("give a run, or the windows with changed wiring")

    judged = {}
    for run in arguments.runs:
        label, _, folder = run.partition("=")
        windows = sorted((pathlib.Path(folder) / "drc").glob("window*.gds"))
        if not windows:
            print(f"drc_windows: no window layouts in {folder}", file=sys.stderr)
            return 1
        for path in windows:
            centre, die = window_centre(path)
            if centre is None:
                print(f"drc_windows: {path} has no clipped shapes", file=sys.stderr)
                return 1
            place_x = centre.x / (die.width() / arguments.columns)
            place_y = centre.y / (die.height() / arguments.rows)
            if abs(place_x % 1 - 0.5) > 0.25 or abs(place_y % 1 - 0.5) > 0.25:
                print(f"drc_windows: {path} is centred at ({centre.x:.2f}, {centre.y:.2f}), off the grid",
                      file=sys.stderr)
                return 1
            column = min(arguments.columns - 1, int(place_x))
            row = min(arguments.rows - 1, int(place_y))
            judged.setdefault((column, row), []).append(label)
        print(f"drc_windows: {label} judged {len(windows)} windows ({folder})", file=sys.stderr)

    if arguments.changed:
        status = changed_windows(arguments.changed, judged, arguments.columns, arguments.rows)
        if status or not arguments.runs:
            return status
        print()

    total = arguments.columns * arguments.rows
    print(f"{len(judged)} of {total} windows judged, {total - len(judged)} not judged")
    print()
    header = "".join(str(column % 10) for column in range(arguments.columns))
    print(f"         col {header}")
    for row in reversed(range(arguments.rows)):
        line = ""
        for column in range(arguments.columns):
            labels = judged.get((column, row), [])
            line += "." if not labels else (labels[0] if len(labels) == 1 else "*")
        print(f"    row {row:2d}   {line}")
    missing = [(column, row) for row in range(arguments.rows) for column in range(arguments.columns)
               if (column, row) not in judged]
    if missing:
        print()
        print("not judged (column, row): " + " ".join(f"({column},{row})" for column, row in missing))
    if arguments.def_file:
        lengths = wire_lengths(arguments.def_file, arguments.columns, arguments.rows)
        total_length = sum(lengths.values())
        judged_length = sum(length for window, length in lengths.items() if window in judged)
        print()
        print(f"signal wire: {total_length:.0f} um in the die, {judged_length:.0f} um "
              f"({100 * judged_length / total_length:.1f}%) in judged windows")
        if missing:
            print()
            print("window    wire um  share")
            for window in sorted(missing, key=lambda window: -lengths.get(window, 0.0)):
                length = lengths.get(window, 0.0)
                print(f"({window[0]:2d},{window[1]:2d})  {length:8.0f}  {100 * length / total_length:5.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
