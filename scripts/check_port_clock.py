#!/usr/bin/env python3
# Clock skew among the port registers

import argparse
import collections
import csv
import pathlib
import re
import statistics
import sys


def settings_value(path, name):
    match = re.search(r"^\s*set\s+" + re.escape(name) + r"\s+(\S+)", path.read_text(), re.M)
    if not match:
        sys.exit(f"check_port_clock: FAIL, no {name} in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Clock arrival and skew at the registers of each port interface.")
    parser.add_argument("table", type=pathlib.Path, help="CSV of interface, side, clock, register and arrival")
    parser.add_argument("--settings", type=pathlib.Path, required=True, help="flow settings with clock_max_skew")
    parser.add_argument("--interface", action="append", required=True, help="port prefix that must have registers")
    parser.add_argument("--max-skew", type=float, help="skew limit in ps in place of the flow's clock_max_skew")
    parser.add_argument("--pending", type=pathlib.Path, help="pending list; a skew miss listed there does not fail")
    parser.add_argument("--pending-key", default="port_register_skew", help="key of the skew miss in the pending list")
    args = parser.parse_args()

    limit = args.max_skew if args.max_skew is not None else settings_value(args.settings, "clock_max_skew")
    source = "given" if args.max_skew is not None else f"clock_max_skew of {args.settings}"
    if not args.table.is_file():
        print(f"check_port_clock: FAIL, {args.table} not found")
        sys.exit(1)
    print(f"check_port_clock: reading {args.table}, skew limit {limit:g} ps ({source})")

    # Gather one arrival for each register, by interface and clock
    # A register that both captures and launches on one interface counts once.
    arrivals = collections.defaultdict(dict)
    sides = collections.defaultdict(collections.Counter)
    with args.table.open() as file:
        for row in csv.DictReader(file):
            arrivals[row["interface"], row["clock"]][row["register"]] = float(row["arrival_ps"])
            sides[row["interface"], row["clock"]][row["side"]] += 1

    # Report each group
    failures = 0
    skew_failures = 0
    print(f"{'interface':10s} {'clock':10s} {'capture':>8s} {'launch':>7s} {'min ps':>8s} {'max ps':>8s} "
          f"{'mean ps':>8s} {'skew ps':>8s}  verdict")
    for interface, clock in sorted(arrivals):
        values = list(arrivals[interface, clock].values())
        skew = max(values) - min(values)
        verdict = "PASS" if skew <= limit else "FAIL"
        failures += verdict == "FAIL"
        skew_failures += verdict == "FAIL"
        print(f"{interface:10s} {clock:10s} {sides[interface, clock]['capture']:8d} "
              f"{sides[interface, clock]['launch']:7d} {min(values):8.1f} {max(values):8.1f} "
              f"{statistics.mean(values):8.1f} {skew:8.1f}  {verdict}")

    # Fail an interface whose registers were not found
    found = {interface for interface, clock in arrivals}
    for interface in args.interface:
        if interface not in found:
            print(f"check_port_clock: FAIL, no registers found for {interface}")
            failures += 1

    print(f"check_port_clock: {failures} failed")

    # Let a skew miss pass only while the pending list names it
    if failures and failures == skew_failures and args.pending and args.pending.is_file():
        keys = [line.split()[0] for line in args.pending.read_text().splitlines() if line.strip() and not line.startswith("#")]
        if args.pending_key in keys:
            print(f"check_port_clock: the skew misses are listed as pending under {args.pending_key}")
            sys.exit(0)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
