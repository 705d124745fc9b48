#!/usr/bin/env python3
# Scan description of the hand-off netlist

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import SCAN_FLOP, Netlist, trace  # noqa: E402


def read_mode(path):
    """Return the clock periods (ps) and the held port values of a mode's constraints."""
    text = path.read_text()
    # A period may be given by a variable set to a number in the same file, as core_period is
    values = dict(re.findall(r"^set\s+(\w+)\s+([0-9.]+)\s*$", text, re.M))
    text = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), text)
    periods = {name: float(period) for period, name in
               re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    held = {name: int(value) for value, name in
            re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    return periods, held


def main():
    parser = argparse.ArgumentParser(description="Describe the scan chains of a netlist and the scan modes.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--shift-sdc", required=True, type=pathlib.Path)
    parser.add_argument("--capture-sdc", required=True, type=pathlib.Path)
    parser.add_argument("--func-sdc", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    print(f"scan_description: reading {args.netlist}")
    netlist = Netlist(args.netlist.read_text())
    count = sum(1 for name in netlist.inputs if name.startswith("scan_in["))

    # Trace every chain from its scan output
    chains = []
    for port in range(count):
        flops, inverted, start, fault = trace(netlist, port)
        if fault or start != f"scan_in[{port}]":
            print(f"scan_description: FAIL chain {port}: {fault or f'starts at {start}'}")
            sys.exit(1)
        clocks = sorted({netlist.clock_root(flop) for flop in flops})
        if len(clocks) != 1:
            print(f"scan_description: FAIL chain {port} is clocked by {', '.join(clocks)}")
            sys.exit(1)
        chains.append({"chain": port, "scan_in": start, "scan_out": f"scan_out[{port}]", "clock": clocks[0],
                       "length": len(flops), "inverted": bool(inverted),
                       "first": flops[0].lstrip("\\"), "last": flops[-1].lstrip("\\")})
        print(f"scan_description: chain {port}, {clocks[0]}, {len(flops)} flops")
    scan_flops = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    chained = sum(chain["length"] for chain in chains)
    if chained != scan_flops:
        print(f"scan_description: FAIL {chained} flops in chains, {scan_flops} scan flops in the netlist")
        sys.exit(1)

    # Take the shift clocks and the held controls from the mode constraints
    periods, shift_held = read_mode(args.shift_sdc)
    capture_periods, capture_held = read_mode(args.capture_sdc)
    _, func_held = read_mode(args.func_sdc)
    shift_clocks = {clock: {"period_ns": periods[clock] / 1000, "frequency_mhz": round(1e6 / periods[clock], 3)}
                    for clock in sorted({chain["clock"] for chain in chains})}
    capture_clocks = {clock: {"period_ns": capture_periods[clock] / 1000,
                              "frequency_mhz": round(1e6 / capture_periods[clock], 3)} for clock in shift_clocks}

    description = {
        "design": args.design,
        "chains": chains,
        "scan_flops": scan_flops,
        "shift": {"clocks": shift_clocks, "ports": shift_held},
        "capture": {"clocks": capture_clocks, "ports": capture_held, "clocks_pulsed_per_cycle": 1},
        "function": {"ports": func_held},
    }
    args.out.write_text(json.dumps(description, indent=2) + "\n")
    print(f"scan_description: {len(chains)} chains, {scan_flops} flops, shift at "
          + ", ".join(f"{clock} {entry['frequency_mhz']:g} MHz" for clock, entry in shift_clocks.items())
          + f", {' '.join(f'{port}={value}' for port, value in shift_held.items())}; wrote {args.out}")


if __name__ == "__main__":
    main()
