#!/usr/bin/env python3
"""Local utilization of the parts of a placed floorplan

Splits the core at the x positions given (um from the core's west edge) and prints, for each part, the area of
its standard cells (by cell centre, taps and fillers left out) against the part's area less its macros and their
keep-outs.
"""

import argparse
import sys

from check_floorplan import component_box, core_box, read_def, read_lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--split", action="append", type=float, default=[],
                        help="boundary between two parts, um from the core's west edge")
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out beside each macro, um")
    parser.add_argument("--names", default="", help="comma-separated names of the parts, west to east")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    left, bottom, right, top = core_box(design)
    edges = [left] + [left + value for value in sorted(args.split)] + [right]
    names = args.names.split(",") if args.names else ["part %d" % index for index in range(len(edges) - 1)]
    if len(names) != len(edges) - 1:
        sys.exit("part_utilization: FAIL %d names for %d parts" % (len(names), len(edges) - 1))

    cells = [0.0] * len(names)
    blocked = [0.0] * len(names)
    for name, entry in design["components"].items():
        if entry["location"] is None:
            continue
        master = masters[entry["master"]]
        box = component_box(design, masters, name)
        if master["class"] == "BLOCK":
            box = (box[0] - args.halo, box[1], box[2] + args.halo, box[3])
            for index in range(len(names)):
                overlap = max(0.0, min(box[2], edges[index + 1]) - max(box[0], edges[index]))
                blocked[index] += overlap * (min(box[3], top) - max(box[1], bottom))
            continue
        if entry["master"].startswith(("TAPCELL", "FILLER")):
            continue
        centre = (box[0] + box[2]) / 2
        index = max(0, min(len(names) - 1, sum(1 for edge in edges[1:-1] if centre >= edge)))
        cells[index] += (box[2] - box[0]) * (box[3] - box[1])

    for index, name in enumerate(names):
        area = (edges[index + 1] - edges[index]) * (top - bottom)
        free = area - blocked[index]
        print("part_utilization: %-6s x %7.3f to %7.3f um, cells %8.1f um2 on %8.1f um2 free, %5.1f%%"
              % (name, edges[index] - left, edges[index + 1] - left, cells[index], free, 100 * cells[index] / free))
    total_free = (right - left) * (top - bottom) - sum(blocked)
    print("part_utilization: core, cells %.1f um2 on %.1f um2 free, %.1f%%"
          % (sum(cells), total_free, 100 * sum(cells) / total_free))


if __name__ == "__main__":
    main()
