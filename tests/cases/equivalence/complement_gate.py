#!/usr/bin/env python3
# Netlist with one gate's output complemented

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z]\w*)\s+(?P<name>\\\S+|\w+)\s*\((?P<body>[^;]*)\)\s*;", re.M)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+\s|[^(){},\s]+)\s*\)")
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavor>R|L|SL)$")

# Cells with the same pins and the complement function
COMPLEMENTS = {
    "NOR2x1": "OR2x2",
    "OR2x2": "NOR2x1",
    "NAND2x1": "AND2x2",
    "AND2x2": "NAND2x1",
    "XOR2x2": "XNOR2x2",
    "XNOR2x2": "XOR2x2",
    "INVx1": "BUFx2",
    "BUFx2": "INVx1",
}


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the gate nearest to a register's D pin, "
                                                 "among those with a complement cell, turned into that cell")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_out_merge.out_tdata[0]", help="register name without its suffix")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Index the instances and the driver of each net
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        if match.group("master") == "module":
            continue
        name = match.group("name").lstrip("\\")
        pins = {pin.group("pin"): pin.group("net").strip() for pin in PIN.finditer(match.group("body"))}
        instances[name] = (match, pins)
        for output in ("Y", "QN", "Q"):
            if output in pins:
                drivers[pins[output]] = name

    # Find the register by name, with or without the suffix that synthesis adds
    registers = [name for name in instances if name == args.register or name.startswith(args.register + "$")]
    if len(registers) != 1:
        sys.exit(f"complement_gate: FAIL {len(registers)} registers named {args.register}")
    register = registers[0]

    # Walk back from the D pin to the nearest gate that has a complement
    queue = collections.deque([instances[register][1]["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        match, pins = instances[name]
        cell = CELL.match(match.group("master"))
        if cell and cell.group("base") in COMPLEMENTS:
            break
        if not cell or "D" in pins:
            continue
        queue.extend(net for pin, net in pins.items() if pin not in ("Y", "QN", "Q"))
    else:
        sys.exit(f"complement_gate: FAIL no gate with a complement cell before {register}")

    # Swap the cell and keep every pin
    new_master = f"{COMPLEMENTS[cell.group('base')]}_ASAP7_75t_{cell.group('flavor')}"
    start, end = match.span("master")
    with open(args.output, "w") as file:
        file.write(text[:start] + new_master + text[end:])
    print(f"complement_gate: {name} before {register} is {new_master} in place of {match.group('master')}, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
