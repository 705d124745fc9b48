#!/usr/bin/env python3
"""Set core_clk's functional period in a level's copy of the constraints

Each mode's constraints set the period once, on a line 'set core_period VALUE', and derive every bound that
follows the period from it. This writes the level's value on that line of each file named, and fails where a file
has no such line or more than one, so that a changed file cannot leave the main line's period in a level's copy.
"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^set core_period [0-9.]+$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period", required=True, help="period in ps, as a decimal number")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()
    if not re.fullmatch(r"[0-9]+(\.[0-9]+)?", args.period) or not 100.0 <= float(args.period) <= 20000.0:
        sys.exit(f"level_period: FAIL period {args.period} ps is out of range")
    for path in args.files:
        text = path.read_text()
        found = len(LINE.findall(text))
        if found != 1:
            sys.exit(f"level_period: FAIL {path} sets core_period on {found} lines, not on one")
        path.write_text(LINE.sub(f"set core_period {args.period}", text))
        print(f"level_period: {path}: core_period {args.period} ps")


if __name__ == "__main__":
    main()
