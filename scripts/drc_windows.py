#!/usr/bin/env python3
# Map of the DRC windows judged by sign-off runs

"""Finds the windows that each sign-off DRC run judged, from the window layouts in its drc folder, and prints a map
of the die with the run that judged each window. A run is given as LABEL=FOLDER, the folder of a sign-off run
(with drc/window*.gds). The die is cut into columns and rows of about 10 um, as sign-off cuts it. A window's place
is the centre of its cell shapes, which sign-off clips to the window and a margin of about 0.6 um, so the centre
falls in the middle of a grid cell. A centre off the middle stops the script.
"""

import argparse
import pathlib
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run, the label one character")
    parser.add_argument("--columns", type=int, default=23)
    parser.add_argument("--rows", type=int, default=15)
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
