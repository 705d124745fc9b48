#!/usr/bin/env python3
# GDS copies with a cell moved or an active shape changed

import argparse
import sys

import klayout.db as db

ACTIVE = (11, 0)
SITE_WIDTH_UM = 0.054


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS with one fault in its base layers: the first logic cell "
                                                 "of the top moved by one site (cell), or the first active shape of "
                                                 "that cell's master moved by one site (active)")
    parser.add_argument("base")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["cell", "active"], required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.top_cell()
    active = layout.find_layer(*ACTIVE)
    step = round(SITE_WIDTH_UM / layout.dbu)

    # Find the first placed cell with active shapes that is not a filler or tap cell
    chosen = None
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith(("FILLER", "TAPCELL")) and not cell.bbox_per_layer(active).empty():
            chosen = instance
            break
    if chosen is None:
        print("gds_faults: no logic cell in the top cell", file=sys.stderr)
        return 1
    name = chosen.cell.name

    # Apply the fault
    if arguments.fault == "cell":
        before = chosen.trans.disp
        chosen.transform(db.Trans(step, 0))
        print(f"gds_faults: moved the {name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
              f"by {SITE_WIDTH_UM} um")
    else:
        shape = next(iter(chosen.cell.shapes(active).each()))
        shape.transform(db.Trans(step, 0))
        print(f"gds_faults: moved an active shape of {name} by {SITE_WIDTH_UM} um")
    layout.write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
