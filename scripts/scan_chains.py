#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z]\w*)\s+(?P<name>\\\S+|\w+)\s*\((?P<body>[^;]*)\)\s*;", re.M)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+\s|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(?P<left>\\\S+\s|[^=\s]+)\s*=\s*(?P<right>\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(?P<direction>input|output)\s+(?:\[(?P<msb>\d+):(?P<lsb>\d+)\]\s+)?(?P<name>\w+)\s*;", re.M)

SCAN_FLOP = re.compile(r"^SDF[HL]")
INVERTER = re.compile(r"^INV")
BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUTS = {"Y", "QN", "GCLK"}


class Netlist:
    def __init__(self, text):
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.inputs = set()
        for match in PORT.finditer(text):
            bits = [match.group("name")]
            if match.group("msb") is not None:
                high, low = int(match.group("msb")), int(match.group("lsb"))
                bits = [f"{match.group('name')}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            if match.group("direction") == "input":
                self.inputs.update(bits)
        for match in INSTANCE.finditer(text):
            if match.group("master") in ("module", "input", "output", "wire"):
                continue
            name = match.group("name").strip()
            pins = {pin.group("pin"): pin.group("net").strip() for pin in PIN.finditer(match.group("body"))}
            self.masters[name] = match.group("master")
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
        for match in ASSIGN.finditer(text):
            self.driver[match.group("left").strip()] = ("assign", match.group("right").strip())

    # Classify the driver of a net and name the net behind it
    def step_back(self, net):
        if net in self.inputs:
            return "port", None, None
        if net not in self.driver:
            return "undriven", None, None
        name, pin = self.driver[net]
        if name == "assign":
            return "buffer", None, pin
        master = self.masters[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            return "flop", name, self.pins[name].get("SI")
        if INVERTER.match(master):
            return "inverter", name, self.pins[name].get("A")
        if BUFFER.match(master):
            return "buffer", name, self.pins[name].get("A")
        if CLOCK_GATE.match(master):
            return "gate", name, self.pins[name].get("CLK")
        return "logic", name, None

    def clock_root(self, flop):
        net = self.pins[flop].get("CLK")
        for _ in range(1000):
            kind, name, source = self.step_back(net)
            if kind == "port":
                return net
            if kind not in ("buffer", "inverter", "gate") or source is None:
                return f"unknown ({kind} {name or net})"
            net = source
        return "unknown (loop)"


# Follow one chain back from its scan output to its scan input
def trace(netlist, port):
    net = f"scan_out[{port}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        kind, name, source = netlist.step_back(net)
        if kind == "port":
            return flops[::-1], inversions % 2, net, None
        if kind in ("undriven", "logic") or source is None or net in seen:
            where = f"{netlist.masters.get(name, '')} {name}".strip() if name else "nothing"
            return flops[::-1], inversions % 2, None, f"net {net} is driven by {where} ({kind})"
        seen.add(net)
        if kind == "flop":
            flops.append(name)
            inversions += 1
        elif kind == "inverter":
            inversions += 1
        elif kind == "gate":
            return flops[::-1], inversions % 2, None, f"net {net} is driven by clock gate {name}"
        net = source


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_out to scan_in.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--table", required=True, type=pathlib.Path, help="chain, length and inversion per line")
    args = parser.parse_args()

    print(f"scan_chains: reading {args.netlist}")
    netlist = Netlist(args.netlist.read_text())
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    print(f"scan_chains: {len(netlist.masters)} instances, {len(scan_flops)} scan flops")

    # Trace every chain
    faults = []
    rows = []
    chained = collections.Counter()
    for port in range(args.chains):
        flops, inverted, start, fault = trace(netlist, port)
        chained.update(flops)
        if fault:
            faults.append(f"chain {port}: broken after {len(flops)} flops from scan_out, {fault}")
            continue
        if start != f"scan_in[{port}]":
            faults.append(f"chain {port}: starts at {start}")
        falling = [flop for flop in flops if netlist.masters[flop].startswith("SDFL")]
        if falling:
            faults.append(f"chain {port}: {len(falling)} falling-edge flops, whose shift timing is not modelled")
        clocks = collections.Counter(netlist.clock_root(flop) for flop in flops)
        if len(clocks) > 1:
            faults.append(f"chain {port}: flops in several clocks {dict(clocks)}")
        clock = ", ".join(sorted(clocks))
        print(f"scan_chains: chain {port} from {start}, {len(flops)} flops in {clock}, "
              f"{'inverted' if inverted else 'not inverted'} at scan_out")
        rows.append(f"{port} {len(flops)} {inverted}")

    # Every scan flop must sit in exactly one chain
    repeated = [flop for flop, count in chained.items() if count > 1]
    if repeated:
        faults.append(f"{len(repeated)} flops in more than one chain, first {repeated[0]}")
    if not faults:
        left_out = sorted(scan_flops - set(chained))
        if left_out:
            faults.append(f"{len(left_out)} scan flops in no chain, first {left_out[0]}")

    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        sys.exit(1)
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(rows) + "\n")
    print(f"scan_chains: {len(chained)} flops in {args.chains} chains, table written to {args.table}")


if __name__ == "__main__":
    main()
