#!/usr/bin/env python3
# Duplicated registers of a placed design

import argparse
import csv
import pathlib
import sys

REQUIRED = ("register", "clone", "slack_before_ps", "slack_after_ps")


def def_components(path):
    """Return the component names of a DEF, without escapes."""
    names = set()
    in_components = False
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2:
                names.add(words[1].replace("\\", ""))
    return names


def slack(row, column):
    try:
        return float(row.get(column) or "")
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser(description="Check the list of registers copied for fan-out.")
    parser.add_argument("list", type=pathlib.Path, help="duplication.csv of the placement")
    parser.add_argument("placed", type=pathlib.Path, help="placed DEF")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="ps by which a slack after may fall short of the slack before")
    args = parser.parse_args()

    # Read the list
    if not args.list.is_file():
        print(f"check_duplication: FAIL, {args.list} not found")
        sys.exit(1)
    print(f"check_duplication: reading {args.list}")
    with args.list.open(newline="") as handle:
        reader = csv.DictReader(handle)
        columns = reader.fieldnames or []
        rows = list(reader)
    missing = [column for column in REQUIRED if column not in columns]
    if missing:
        print(f"check_duplication: FAIL, columns {', '.join(missing)} missing")
        sys.exit(1)
    if not rows:
        print("check_duplication: FAIL, no register in the list")
        sys.exit(1)

    # Read the placed design
    if not args.placed.is_file():
        print(f"check_duplication: FAIL, {args.placed} not found")
        sys.exit(1)
    print(f"check_duplication: reading {args.placed}")
    components = def_components(args.placed)

    # Check each register and its copy
    failures = 0
    for number, row in enumerate(rows, start=2):
        register = row["register"] or f"row {number}"
        clone = row["clone"]
        before = slack(row, "slack_before_ps")
        after = slack(row, "slack_after_ps")
        faults = []
        if before is None or after is None:
            faults.append("slack before or after missing")
        if not clone:
            faults.append("no copy named")
        elif clone not in components:
            faults.append(f"copy {clone} not in the placed design")
        if register not in components:
            faults.append("register not in the placed design")
        if before is not None and after is not None and after < before - args.tolerance:
            faults.append(f"slack {after:.1f} ps after is worse than {before:.1f} ps before")
        if faults:
            failures += 1
            print(f"check_duplication: FAIL {register}: {'; '.join(faults)}")
        else:
            print(f"check_duplication: pass {register}: slack {before:.1f} to {after:.1f} ps")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"check_duplication: {len(rows)} registers, {failures} failed: {verdict}")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
