#!/usr/bin/env python3
"""Design description of a change made as an ECO, for its sign-off configuration

Sign-off runs from the project's root, so the description that it reads for the ECO names the patched copy's files:
every path of the copy's design.json but the flow's gets the copy's folder in front, and every bench run gets
+cases= with the copy's test cases (the bench's first data folder), which the bench reads in place of tests/cases.
A level with a period of its own (--copy-constraints) names the copy's constraints too, where the period is written.
"""

import argparse
import json
import sys
from pathlib import Path


def under(root, path):
    return str(Path(root) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--copy", required=True, help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--design", default="design.json",
                        help="description inside the copy to take (default: design.json)")
    parser.add_argument("--copy-constraints", action="store_true",
                        help="name the copy's constraints in flow.sdc, for a level that writes its period there")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = Path(args.copy)
    design = json.loads((copy / args.design).read_text())
    design["files"] = [under(copy, name) for name in design["files"]]
    design["inc"] = [under(copy, name) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [under(copy, name) for name in bench[key]]
    # The bench reads its cases from the first data folder, tests/cases or a level's folder of its own
    cases = bench["data"][0] if bench["data"] else under(copy, "tests/cases")
    if not Path(cases).is_dir():
        sys.exit("eco_design: FAIL the copy has no %s" % cases)
    bench["plusargs"] = ["%s +cases=%s" % (run, cases) for run in bench["plusargs"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = under(copy, design[key])
    for macro in design.get("macros") or []:
        macro["model"] = [under(copy, name) for name in macro["model"]]
    # The flow entries stay the checkout's: the fix stage runs the main line's flow scripts with its constraints,
    # which the sign-off configuration's modes name too. A level with its own period runs the same scripts on the
    # copy's constraints, whose period is the design's.
    if args.copy_constraints:
        design["flow"]["sdc"] = [under(copy, name) for name in design["flow"]["sdc"]]
    missing = [name for name in design["files"] + bench["files"] + design["flow"]["sdc"] if not Path(name).is_file()]
    if missing:
        sys.exit("eco_design: FAIL missing %s" % ", ".join(missing))
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print("eco_design: wrote %s, %d RTL files and %d bench runs from %s" % (args.out, len(design["files"]),
                                                                           len(bench["plusargs"]), copy))


if __name__ == "__main__":
    main()
