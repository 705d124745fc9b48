#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", re.M)
FLAVOR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def def_masters(path):
    in_components = False
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif in_components and words[0] == "-" and len(words) > 2:
                yield words[2]


def netlist_masters(path):
    for match in INSTANCE.finditer(path.read_text()):
        if match.group("master") not in ("module", "input", "output", "wire"):
            yield match.group("master")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", type=pathlib.Path, help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    if not args.design.is_file():
        print(f"check_vt_share: FAIL, {args.design} not found")
        sys.exit(1)
    print(f"check_vt_share: reading {args.design}")
    masters = def_masters(args.design) if args.design.suffix == ".def" else netlist_masters(args.design)

    # Count logic cells by flavor
    # Tap, fill and decap cells carry no logic and would dilute the share, so they are left out.
    flavors = collections.Counter()
    physical = 0
    other = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavors[match.group("flavor")] += 1

    total = sum(flavors.values())
    if total == 0:
        print("check_vt_share: FAIL, no standard cells found")
        sys.exit(1)
    for flavor in ("L", "R", "SL"):
        print(f"check_vt_share: {FLAVOR_NAMES[flavor]:4s} {flavors[flavor]:7d} cells, "
              f"{100.0 * flavors[flavor] / total:5.1f} %")
    print(f"check_vt_share: {physical} tap, fill and decap cells and {other} macros or other cells not counted")

    share = 100.0 * flavors["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_vt_share: SLVT share {share:.1f} % of {total} standard cells, limit {args.limit:g} %: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
