#!/usr/bin/env python3
# Netlist copy without some output ports

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top turned into wires")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove, repeatable")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Find the header of the top module
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    if not header:
        sys.exit(f"remove_ports: FAIL no module {args.top} in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"remove_ports: FAIL {', '.join(missing)} not among the ports of {args.top}")
    kept = [name for name in ports if name not in args.port]
    new_header = f"module {args.top} ({', '.join(kept)});"
    body_start = header.end()
    body_end = text.find("endmodule", body_start)

    # Turn each removed output declaration into a wire
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: FAIL found {count} output declarations of {port}")

    with open(args.output, "w") as file:
        file.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"remove_ports: {', '.join(args.port)} removed from {args.top}, written to {args.output}")


if __name__ == "__main__":
    main()
