#!/usr/bin/env python3
# Splice of routed patch nets into a patched layout

"""Copies the wiring of the listed nets from the router's scratch DEF into the patched DEF, whose other nets keep
the wiring of the base layout. Every listed net that still exists must be routed in the scratch DEF, and its
connections there must equal those of the patched DEF.
"""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(path):
    """Return the text of each entry of the NETS section, by net name."""
    entries = {}
    in_nets = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if name is None:
                match = NET_START.match(line)
                if not match:
                    continue
                name = match.group(1)
                lines = []
            lines.append(line)
            if line.rstrip().endswith(";"):
                entries[name] = lines
                name = None
    return entries


def connections(lines):
    header = []
    for line in lines:
        if line.lstrip().startswith("+ ROUTED"):
            break
        header.append(line)
    return re.findall(r"\( (\S+) (\S+) \)", " ".join(header))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="patched DEF, patch nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the patch nets routed")
    parser.add_argument("--nets", required=True, help="file with one patch net a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        wanted = {line.strip() for line in stream if line.strip()}

    # Read the routed patch nets
    routed = {name: lines for name, lines in net_entries(args.routed).items() if name in wanted}
    print(f"splice: {len(routed)} of {len(wanted)} listed nets found in the routed DEF")

    # Copy the patched DEF, swapping in the routed entries
    failures = []
    spliced = 0
    in_nets = False
    current = None
    with open(args.patched) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and current is None:
                match = NET_START.match(line)
                if match and match.group(1) in wanted:
                    current = match.group(1)
                    patched_lines = []
            if current is None:
                target.write(line)
                continue
            patched_lines.append(line)
            if line.rstrip().endswith(";"):
                if current not in routed:
                    failures.append(f"{current} is not in the routed DEF")
                elif connections(routed[current]) != connections(patched_lines):
                    failures.append(f"{current} has other connections in the routed DEF")
                elif not any("ROUTED" in text for text in routed[current]) and len(connections(patched_lines)) > 1:
                    failures.append(f"{current} is not routed")
                else:
                    target.writelines(routed[current])
                    spliced += 1
                current = None

    for failure in failures:
        print(f"splice: {failure}")
    print(f"splice: {spliced} nets spliced into {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
