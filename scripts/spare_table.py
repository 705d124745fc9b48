#!/usr/bin/env python3
# Spare cell table of a layout

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_lefs  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
FIELDS = ["group", "instance", "cell", "x_um", "y_um", "orientation", "ties"]


def read_spares(path):
    """Return the spare components {name: (cell, x, y, orientation)} and their pins {(name, pin): net} of a DEF."""
    units = 1000
    components, pins = {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section and (statement or words[0] == "-"):
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = COMPONENT.match(text)
                    if match and SPARE.match(match.group(1)):
                        name, cell, x, y, orientation = match.groups()
                        components[name] = (cell, int(x) / units, int(y) / units, orientation)
                elif "( spare_" in text:
                    net = text.split()[1]
                    for instance, pin in NET_PIN.findall(text.split(" + ")[0]):
                        if SPARE.match(instance):
                            pins[(instance, pin)] = net
    return components, pins


def build_table(components, pins, masters):
    rows = []
    for name in sorted(components, key=lambda name: (int(SPARE.match(name).group(1)), name)):
        cell, x, y, orientation = components[name]
        inputs = [pin for pin, direction in masters.get(cell, {}).get("pins", {}).items() if direction == "INPUT"]
        ties = " ".join(f"{pin}:{pins.get((name, pin), '')}" for pin in sorted(inputs))
        rows.append({"group": SPARE.match(name).group(1), "instance": name, "cell": cell, "x_um": f"{x:.3f}",
                     "y_um": f"{y:.3f}", "orientation": orientation, "ties": ties})
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a DEF with their places and tie nets.")
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    print(f"spare_table: reading {args.def_path}")
    components, pins = read_spares(args.def_path)
    rows = build_table(components, pins, read_lefs(args.lef))
    if not rows:
        print("spare_table: no spare cells in the layout")
        sys.exit(1)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    groups = len({row["group"] for row in rows})
    print(f"spare_table: wrote {len(rows)} spare cells in {groups} groups to {args.out}")


if __name__ == "__main__":
    main()
