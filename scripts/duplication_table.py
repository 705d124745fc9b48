#!/usr/bin/env python3
# Table of the duplicated registers for the duplication list

"""Writes the list-table of doc/duplication.rst from the duplication.csv that the placement step writes."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="build/svh_top/reports/duplication.csv of the build")
    arguments = parser.parse_args()

    with open(arguments.csv) as table:
        rows = list(csv.DictReader(table))
    print(f"duplication_table: {len(rows)} registers", file=sys.stderr)
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 52 8 12 14 14")
    print()
    for heading in ["register", "reason", "fan-out", "slack at ``QN``", "slack at ``D`` and ``QN``"]:
        print(f"   {'*' if heading == 'register' else ' '} - {heading}")
    for row in rows:
        print(f"   * - ``{row['register']}``")
        print(f"     - {row['reason']}")
        print(f"     - {row['fanout_before']} to {row['fanout_register']} + {row['fanout_clone']}")
        print(f"     - {float(row['output_slack_before_ps']):.1f} to {float(row['output_slack_after_ps']):.1f}")
        print(f"     - {float(row['slack_before_ps']):.1f} to {float(row['slack_after_ps']):.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
