#!/usr/bin/env python3
# Clock gating of the registers on a workload

import argparse
import collections
import csv
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z]\w*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<pins>.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+|[^\s(){},]+)?\s*\)")
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(?P<names>[^;]+);", re.M)
ACTIVITY = re.compile(r'^set\s+"::so::activity\((?P<key>.*)\)"\s+\{(?P<rate>\S+)\s+(?P<probability>\S+)\}')
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")
BINS = 10


def plain(name):
    """Instance or net name without the Verilog escape."""
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = path.read_text()
    ports = set()
    for match in INPUT.finditer(text):
        ports.update(name.strip() for name in match.group("names").split(","))
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group("cell") in KEYWORDS:
            continue
        pins = {pin.group("pin"): plain(pin.group("net")) for pin in PIN.finditer(match.group("pins"))
                if pin.group("net")}
        instances.append((match.group("cell"), plain(match.group("name")), pins))
    return ports, instances


def read_activity(path):
    activity = {}
    with path.open() as lines:
        for line in lines:
            match = ACTIVITY.match(line)
            if match:
                key = match.group("key").replace("\\", "")
                activity[key] = float(match.group("rate"))
    return activity


def read_power(path):
    """Dynamic and total power of each instance, in W."""
    power = {}
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]) + float(row["switching_w"]), float(row["total_w"]))
    return power


def main():
    parser = argparse.ArgumentParser(description="Registers behind clock gates, and how often each gate is enabled.")
    parser.add_argument("netlist", type=pathlib.Path, help="synthesized netlist")
    parser.add_argument("activity", type=pathlib.Path, help="activity file of the workload")
    parser.add_argument("--power", type=pathlib.Path, help="power of each instance on the workload (TSV)")
    parser.add_argument("--csv", type=pathlib.Path, help="table of every gate to write")
    parser.add_argument("--always", type=float, default=0.9, help="duty above which a gate counts as always enabled")
    parser.add_argument("--top", type=int, default=12, help="rows of each list")
    args = parser.parse_args()

    for path in (args.netlist, args.activity):
        if not path.is_file():
            print(f"clock_gate_report: {path} not found")
            return 1
    print(f"clock_gate_report: reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    print(f"clock_gate_report: reading {args.activity}")
    activity = read_activity(args.activity)

    # Find the driver of each clock net: a gate, a buffer or a port
    drivers = {}
    for cell, name, pins in instances:
        if GATE.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name, pins.get("CLK"))
        elif BUFFER.match(cell) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("buffer", name, pins["A"])

    # Trace a clock net up to its nearest gate and its root port
    def trace(net):
        gate = None
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            kind, name, source = drivers[net]
            if kind == "gate" and gate is None:
                gate = name
            net = source
        return gate, net if net in ports else None

    registers = []
    macro_pins = []
    for cell, name, pins in instances:
        if REGISTER.match(cell):
            clock = pins.get("CLK")
            registers.append((name, *trace(clock)))
        elif not GATE.match(cell) and not BUFFER.match(cell) and "_ASAP7_" not in cell:
            for pin, net in pins.items():
                if "clk" in pin.lower():
                    macro_pins.append((f"{name}/{pin}", *trace(net)))
    print(f"clock_gate_report: {len(instances)} instances, {len(registers)} registers")
    if not registers:
        print("clock_gate_report: no registers found")
        return 1

    # Duty of each gate: its gated clock's toggle rate over its root clock's
    gates = {}
    missing = 0
    for name, gate, root in registers:
        if gate is None:
            continue
        if gate not in gates:
            gated = activity.get(f"{gate}.GCLK")
            clock = activity.get(root) if root else None
            duty = gated / clock if gated is not None and clock else None
            missing += duty is None
            gates[gate] = {"root": root, "duty": duty, "registers": []}
        gates[gate]["registers"].append(name)
    gated_registers = sum(len(entry["registers"]) for entry in gates.values())
    ungated = [(name, root) for name, gate, root in registers if gate is None]

    print()
    print("Registers")
    print(f"  registers in all          {len(registers):7d}")
    print(f"  behind a clock gate       {gated_registers:7d}  {100.0 * gated_registers / len(registers):5.1f} %")
    print(f"  on a free clock           {len(ungated):7d}  {100.0 * len(ungated) / len(registers):5.1f} %")
    print(f"  clock gates with loads    {len(gates):7d}")
    if missing:
        print(f"  gates without activity    {missing:7d}  (left out of the duty figures)")
    for root, count in sorted(collections.Counter(root for name, root in ungated).items(), key=str):
        print(f"  free registers on {root or 'no port'}: {count}")

    # Histogram of duty, by gates and by registers
    bins = [[0, 0] for _ in range(BINS)]
    weighted = 0.0
    for entry in gates.values():
        if entry["duty"] is None:
            continue
        index = min(int(entry["duty"] * BINS), BINS - 1)
        bins[index][0] += 1
        bins[index][1] += len(entry["registers"])
        weighted += entry["duty"] * len(entry["registers"])
    timed = sum(count for gates_in_bin, count in bins)
    print()
    print("Enabled duty of the gates (gated clock toggles over root clock toggles)")
    print("  duty        gates  registers")
    for index, (gate_count, register_count) in enumerate(bins):
        bar = "#" * round(50 * register_count / max(1, timed))
        print(f"  {10 * index:3d}-{10 * index + 10:3d} %  {gate_count:6d}  {register_count:9d}  {bar}")
    if timed:
        clocked = (weighted + len(ungated)) / len(registers)
        print(f"  mean duty of the gated registers {100.0 * weighted / timed:.1f} %, of all registers "
              f"{100.0 * clocked:.1f} %")

    # Gates that are enabled in most cycles
    always = sorted(((gate, entry) for gate, entry in gates.items()
                     if entry["duty"] is not None and entry["duty"] > args.always),
                    key=lambda item: (-len(item[1]["registers"]), item[0]))
    always_registers = sum(len(entry["registers"]) for gate, entry in always)
    print()
    print(f"Gates enabled in more than {100 * args.always:.0f} % of cycles: {len(always)} gates, "
          f"{always_registers} registers")
    for gate, entry in always[:args.top]:
        first = entry["registers"][0]
        loads = first if len(entry["registers"]) == 1 else f"{first} and others"
        print(f"  {100.0 * entry['duty']:5.1f} %  {len(entry['registers']):5d}  {gate}  ({loads})")

    # Free registers by the hierarchy that holds them
    groups = collections.Counter(name.rsplit(".", 1)[0] if "." in name else "(top)" for name, root in ungated)
    print()
    print(f"Registers on a free clock by hierarchy ({len(groups)} groups)")
    for group, count in groups.most_common(args.top):
        print(f"  {count:6d}  {group}")

    # Clock pins of the macros
    if macro_pins:
        behind = sum(1 for pin, gate, root in macro_pins if gate)
        print()
        print(f"Macro clock pins: {len(macro_pins)}, {behind} behind a clock gate")
        duties = [activity.get(f"{gate}.GCLK", 0.0) / activity[root] for pin, gate, root in macro_pins
                  if gate and root in activity]
        if duties:
            print(f"  duty of their gates {100.0 * min(duties):.1f} % to {100.0 * max(duties):.1f} %, "
                  f"mean {100.0 * sum(duties) / len(duties):.1f} %")

    # Power of the registers on the workload, by how they are clocked
    if args.power:
        print(f"\nclock_gate_report: reading {args.power}")
        power = read_power(args.power)
        always_set = {gate for gate, entry in always}
        shares = collections.Counter()
        counts = collections.Counter()
        for name, gate, root in registers:
            kind = "free" if gate is None else ("always" if gate in always_set else "other")
            shares[f"registers, {kind}"] += power.get(name, (0.0, 0.0))[0]
            counts[f"registers, {kind}"] += 1
        for gate in gates:
            kind = "always" if gate in always_set else "other"
            shares[f"gates, {kind}"] += power.get(gate, (0.0, 0.0))[0]
            counts[f"gates, {kind}"] += 1
        print("Dynamic power on the workload")
        labels = {"registers, free": "registers on a free clock", "registers, always": "registers, gates always on",
                  "registers, other": "registers, other gates", "gates, always": "gates always on",
                  "gates, other": "other gates"}
        for key, label in labels.items():
            print(f"  {label:28s} {counts[key]:6d}  {1e3 * shares[key]:8.2f} mW")
        print(f"  every instance of the table, leakage included {1e3 * sum(t for d, t in power.values()):8.2f} mW")

    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with args.csv.open("w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["gate", "root", "registers", "duty"])
            for gate, entry in sorted(gates.items()):
                duty = "" if entry["duty"] is None else f"{entry['duty']:.6f}"
                writer.writerow([gate, entry["root"], len(entry["registers"]), duty])
        print(f"\nclock_gate_report: wrote {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
