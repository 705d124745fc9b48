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
FIELDS = ["group", "instance", "cell", "x_um", "y_um", "orientation", "ties", "use", "function", "nets"]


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


def read_patch(path):
    """Return {spare: {"kind": kind, "output": (pin, net), "inputs": {pin: net}}} of a patch table."""
    used = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["action"] not in ("input", "output"):
                continue
            entry = used.setdefault(row["instance"], {"kind": None, "output": None, "inputs": {}})
            if row["action"] == "output":
                entry["kind"] = row["detail"]
                entry["output"] = (row["pin"], row["net"])
            else:
                entry["inputs"][row["pin"]] = row["net"]
    return used


def build_table(components, pins, masters, patch=None):
    rows = []
    errors = []
    patch = patch or {}
    for name in sorted(components, key=lambda name: (int(SPARE.match(name).group(1)), name)):
        cell, x, y, orientation = components[name]
        group = SPARE.match(name).group(1)
        directions = masters.get(cell, {}).get("pins", {})
        inputs = sorted(pin for pin, direction in directions.items() if direction == "INPUT")
        row = {"group": group, "instance": name, "cell": cell, "x_um": f"{x:.3f}", "y_um": f"{y:.3f}",
               "orientation": orientation, "use": "free" if inputs else "tie", "function": "", "nets": ""}
        if name not in patch:
            row["ties"] = " ".join(f"{pin}:{pins.get((name, pin), '')}" for pin in inputs)
            rows.append(row)
            continue

        # Used spare: remaining ties apart, new connections as the layout has them
        entry = patch[name]
        tie_prefix = f"spare_g{group}_low_"
        expected = dict(entry["inputs"])
        if entry["output"]:
            expected[entry["output"][0]] = entry["output"][1]
        connected = {pin: pins.get((name, pin)) for pin in directions}
        ties = [pin for pin in inputs if (connected[pin] or "").startswith(tie_prefix)]
        nets = [pin for pin in inputs if pin not in ties] + \
            [pin for pin in sorted(directions) if directions[pin] == "OUTPUT" and connected[pin]]
        for pin in sorted(set(expected) | set(nets)):
            if connected.get(pin) != expected.get(pin):
                errors.append(f"{name} {pin} is on {connected.get(pin) or 'no net'} in the layout, "
                              f"on {expected.get(pin) or 'no net'} in the patch")
        row.update({"ties": " ".join(f"{pin}:{connected[pin]}" for pin in ties), "use": "used",
                    "function": f"{entry['kind']} -> {entry['output'][1] if entry['output'] else ''}",
                    "nets": " ".join(f"{pin}:{connected[pin]}" for pin in nets)})
        rows.append(row)
    errors += [f"{name} of the patch is no spare of the layout" for name in sorted(set(patch) - set(components))]
    return rows, errors


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a DEF with their places, tie nets and use.")
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path, help="patch table of a metal-only fix")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    print(f"spare_table: reading {args.def_path}")
    components, pins = read_spares(args.def_path)
    patch = {}
    if args.patch:
        print(f"spare_table: reading {args.patch}")
        patch = read_patch(args.patch)
    rows, errors = build_table(components, pins, read_lefs(args.lef), patch)
    if not rows:
        print("spare_table: no spare cells in the layout")
        sys.exit(1)
    for error in errors:
        print(f"spare_table: FAIL {error}")
    if errors:
        sys.exit(1)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    groups = len({row["group"] for row in rows})
    print(f"spare_table: wrote {len(rows)} spare cells in {groups} groups to {args.out}")

    # Report what the fix leaves in the groups it used
    for group in sorted({row["group"] for row in rows if row["use"] == "used"}, key=int):
        members = [row for row in rows if row["group"] == group]
        used = [row["instance"] for row in members if row["use"] == "used"]
        free = [row for row in members if row["use"] == "free"]
        print(f"spare_table: group {group} has {len(used)} spares used and {len(free)} free")
    free_total = sum(row["use"] == "free" for row in rows)
    used_total = sum(row["use"] == "used" for row in rows)
    print(f"spare_table: {used_total} spares used, {free_total} free in all")


if __name__ == "__main__":
    main()
