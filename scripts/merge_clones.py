#!/usr/bin/env python3
# Netlist copy with the registers that placement duplicated merged back

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
CLONE = re.compile(r"^(.*)_dup\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
SCAN_PINS = {"SE", "SI"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def family(master):
    """Cell function without drive strength and threshold voltage, such as SDFH for SDFHx2_ASAP7_75t_L."""
    return re.sub(r"x\d+.*$", "", master)


def source(net, drivers):
    """Follow a net back through buffers and inverter pairs to the net that feeds them."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return net
        master, pins = driver
        if master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            before = drivers.get(pins["A"])
            if before is None or not before[0].startswith("INV"):
                return net
            net = before[1]["A"]
        else:
            return net
    return net


def main():
    parser = argparse.ArgumentParser(description="Merge each duplicated register back into its original.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Read every instance with its pin connections and find the net drivers
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (master, pins)

    # Check that each copy computes what its original does, scan pins aside
    # The scan pins differ by design: scan_en is held low in the proof, and each copy has its own place in a chain.
    merges = []
    failed = 0
    for name, (master, pins, span) in instances.items():
        match = CLONE.match(name)
        if not match:
            continue
        original = instances.get(match.group(1))
        if original is None:
            print(f"merge_clones: FAIL {name} has no original {match.group(1)}")
            failed += 1
            continue
        original_master, original_pins, _ = original
        faults = []
        if family(master) != family(original_master):
            faults.append(f"cell {master} against {original_master}")
        for pin in sorted(set(pins) | set(original_pins)):
            if pin in OUTPUT_PINS or pin in SCAN_PINS:
                continue
            mine = source(pins.get(pin, ""), drivers)
            theirs = source(original_pins.get(pin, ""), drivers)
            if mine != theirs:
                faults.append(f"{pin} from {mine} against {theirs}")
        output = next((pin for pin in pins if pin in OUTPUT_PINS), None)
        if output is None or output not in original_pins:
            faults.append("no output pin shared with the original")
        if faults:
            print(f"merge_clones: FAIL {name}: {'; '.join(faults)}")
            failed += 1
            continue
        merges.append((span, pins[output], original_pins[output]))
        print(f"merge_clones: {name} computes what {match.group(1)} does; its loads move to {original_pins[output]}")

    if failed:
        print(f"merge_clones: FAIL {failed} copies differ from their originals")
        return 1

    # Drop the copies and give their loads to the originals
    pieces = []
    last = 0
    for (start, end), _, _ in sorted(merges):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    merged = "".join(pieces)
    for _, clone_net, original_net in merges:
        merged = re.sub(r"^\s*wire\s+" + re.escape(clone_net) + r"\s*;\n", "", merged, flags=re.M)
        merged = re.sub(r"(?<![\w\\])" + re.escape(clone_net) + r"(?![\w\[])", original_net, merged)

    with open(args.output, "w") as file:
        file.write(merged)
    print(f"merge_clones: {len(merges)} copies merged, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
