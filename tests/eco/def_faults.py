#!/usr/bin/env python3
# DEF copies with a wire or a cell moved

import argparse
import re
import sys

HORIZONTAL_M2 = re.compile(r"^(\s*NEW M2 \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \))(.*)$")
M2_PITCH = 36
SITE_WIDTH = 54


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with one fault: a horizontal M2 wire moved by "
                                                 "one track in the second net that has one, beside the same change "
                                                 "in the first net, which goes to the allow list (wire), or the first "
                                                 "logic cell moved by one site (cell)")
    parser.add_argument("base")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["wire", "cell"], required=True)
    parser.add_argument("--allow", required=True, help="allow list to write")
    arguments = parser.parse_args()

    section = None
    net = None
    moved_nets = []
    moved_cell = None
    with open(arguments.base) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "END"):
                section = words[0] if words[0] != "END" else None
            elif section == "NETS" and words[:1] == ["-"]:
                net = words[1]

            # Move one M2 wire in each of the first two nets that have one
            if arguments.fault == "wire" and section == "NETS" and len(moved_nets) < 2 and net not in moved_nets:
                match = HORIZONTAL_M2.match(line)
                if match:
                    line = f"{match.group(1)}{int(match.group(2)) + M2_PITCH}{match.group(3)}{match.group(4)}\n"
                    moved_nets.append(net)

            # Move the first cell that is not a filler or tap cell
            if arguments.fault == "cell" and section == "COMPONENTS" and moved_cell is None and words[:1] == ["-"] \
                    and not words[2].startswith(("FILLER", "TAPCELL")) and "PLACED" in words:
                index = words.index("PLACED")
                words[index + 2] = str(int(words[index + 2]) + SITE_WIDTH)
                line = "    " + " ".join(words) + "\n"
                moved_cell = words[1]
            target.write(line)

    with open(arguments.allow, "w") as allow:
        if moved_nets:
            allow.write(moved_nets[0] + "\n")
    if arguments.fault == "wire" and len(moved_nets) < 2 or arguments.fault == "cell" and not moved_cell:
        print("def_faults: no place found for the fault", file=sys.stderr)
        return 1
    if moved_nets:
        print(f"def_faults: moved an M2 wire of {moved_nets[0]} (allowed) and of {moved_nets[1]} (not allowed) "
              f"by {M2_PITCH} units")
    else:
        print(f"def_faults: moved {moved_cell} by {SITE_WIDTH} units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
