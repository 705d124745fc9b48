#!/usr/bin/env python3
# Power by group and by unit

"""Sums sign-off's instance power table (power/instances.tsv of a run) by group and by unit.

Each release is given as NAME=RUN_FOLDER. Macros also carry the fixed power that the limits give each macro
for the IR analysis, which sign-off adds to the workload figure. The output is an RST table for the run records.
"""

import argparse
import collections
import csv
import pathlib
import re
import sys
import tomllib

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clknet|clk_)")
GROUPS = ["macro", "clock", "sequential", "combinational", "leakage"]


def unit_of(name):
    parts = name.split(".")
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        lane = parts[0][len("g_lane["):-1]
        sub = parts[2]
        if sub.startswith("g_slot["):
            sub = "tile slots"
        elif sub.startswith("u_"):
            sub = sub[2:]
        else:
            sub = "control"
        return f"lane {lane} {sub}"
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0][2:]
    return "top and clock tree"


def group_of(name, master):
    if master.startswith("fake"):
        return "macro"
    if master.startswith("ICG") or CLOCK_NAME.match(name.split(".")[-1]):
        return "clock"
    if SEQUENTIAL.match(master):
        return "sequential"
    return "combinational"


def read_run(folder, fixed_mw):
    groups = collections.Counter()
    units = collections.Counter()
    cells = 0
    with (pathlib.Path(folder) / "power" / "instances.tsv").open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            master = row["cell"]
            if PHYSICAL.match(master):
                continue
            name = row["instance"]
            dynamic = (float(row["internal_w"]) + float(row["switching_w"])) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            group = group_of(name, master)
            if group == "macro":
                dynamic += fixed_mw.get(master, 0.0)
                groups["macro"] += dynamic + leakage
            else:
                groups[group] += dynamic
                groups["leakage"] += leakage
                cells += 1
            units[unit_of(name)] += dynamic + leakage
    return groups, units, cells


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run with power/instances.tsv")
    parser.add_argument("--limits", default="signoff/svh_top.limits.toml")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as limits:
        fixed_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})

    names = []
    results = []
    for run in arguments.runs:
        name, _, folder = run.partition("=")
        print(f"power_table: reading {folder}", file=sys.stderr)
        names.append(name)
        results.append(read_run(folder, fixed_mw))

    rows = []
    for group in GROUPS:
        rows.append([group] + [f"{groups[group]:.1f}" for groups, _, _ in results])
    rows.append(["total"] + [f"{sum(groups.values()):.1f}" for groups, _, _ in results])
    print(rst_table(["group (mW)"] + names, rows))
    print()
    unit_names = sorted(set().union(*(units for _, units, _ in results)))
    rows = [[unit] + [f"{units[unit]:.1f}" for _, units, _ in results] for unit in unit_names]
    print(rst_table(["unit (mW)"] + names, rows))


if __name__ == "__main__":
    main()
