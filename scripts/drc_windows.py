#!/usr/bin/env python3
# Map of the DRC windows judged by sign-off runs

"""Finds the windows that each sign-off DRC run judged, from the window layouts in its drc folder, and prints a map
of the die with the run that judged each window. A run is given as LABEL=FOLDER, the folder of a sign-off run
(with drc/window*.gds). The die is cut into columns and rows of about 10 um, as sign-off cuts it. A window's place
is the centre of its cell shapes, which sign-off clips to the window and a margin of about 0.6 um, so the centre
falls in the middle of a grid cell. A centre off the middle stops the script. Given the routed DEF, it also gives
the share of the die's signal wire length that the judged windows hold, and the wire length of each window that no
run judged.
"""

import argparse
import pathlib
import re
import sys

import klayout.db as db

# Layers clipped to the window: the cells' diffusion, gate and first metal shapes
CLIPPED_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0)]


def window_centre(path):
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run, the label one character")
    parser.add_argument("--columns", type=int, default=23)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--def", dest="def_file", help="routed DEF, to weigh each window by its signal wire length")
    arguments = parser.parse_args()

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
