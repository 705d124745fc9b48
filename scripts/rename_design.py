#!/usr/bin/env python3
"""Write a DEF under another design name

A level that takes another level's layout as the start of sign-off's frozen check compares its own cell with that
layout. The check reads the start under the configuration's top, so the start is written here with its DESIGN
statement renamed and every other line as it was. It fails unless the DEF names exactly the expected design once.
"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = re.compile(r"^DESIGN (\S+) ;$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--source-design", required=True, help="design that the source DEF must name")
    parser.add_argument("--design", required=True, help="design name of the written DEF")
    args = parser.parse_args()

    print(f"rename_design: reading {args.source}")
    text = args.source.read_text()
    names = DESIGN.findall(text)
    if names != [args.source_design]:
        sys.exit(f"rename_design: FAIL {args.source} names the designs {names}, not {args.source_design} once")
    args.target.write_text(DESIGN.sub(f"DESIGN {args.design} ;", text))
    print(f"rename_design: wrote {args.target}, design {args.source_design} as {args.design}")


if __name__ == "__main__":
    main()
