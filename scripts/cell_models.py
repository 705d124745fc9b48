#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import pathlib
import re
import sys

FLAVOR = re.compile(r"^(?P<base>\w+_ASAP7_75t_)(?P<flavor>R|L|SL)$")
INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z]\w*)\s+(?P<name>\\\S+|\w+)\s*\((?P<body>[^;]*)", re.M)
BLOCK = re.compile(r"^\s*(?P<kind>module|primitive)\s+(?P<name>\w+)\b.*?^\s*end(?P=kind)\b", re.M | re.S)
SEQUENTIAL = re.compile(r"\baltos_(dff|latch)\w*\b")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf\s*\(")


def netlist_masters(path):
    masters = {}
    for match in INSTANCE.finditer(path.read_text()):
        if match.group("master") in ("module", "input", "output", "wire", "assign"):
            continue
        ports = masters.setdefault(match.group("master"), set())
        ports.add(bool(match.group("body").strip(" \n)")))
    return masters


def kit_blocks(kit):
    modules = {}
    primitives = {}
    for path in sorted(kit.glob("asap7sc7p5t_*.v")):
        for match in BLOCK.finditer(path.read_text()):
            target = modules if match.group("kind") == "module" else primitives
            target.setdefault(match.group("name"), match.group(0).strip())
    return modules, primitives


def renamed(text, old, new, clock_to_output):
    text = re.sub(rf"\bmodule\s+{old}\b", f"module {new}", text, count=1)

    # Delay the register outputs by 10 ps
    # The models have no delays once specify blocks are off, and a gated clock reaches its flops some delta
    # cycles after the ungated one. The delay keeps a shift from racing through two flops at one edge in any
    # simulator.
    if clock_to_output and SEQUENTIAL.search(text):
        text = "\n".join(OUTPUT_BUFFER.sub(rf"\1buf #({clock_to_output}) (", line) for line in text.splitlines())
    return text


def main():
    parser = argparse.ArgumentParser(description="Write the standard cell models that a netlist uses.")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="folder of the kit's RVT cell models")
    parser.add_argument("--own", action="append", default=[], help="master modelled elsewhere")
    parser.add_argument("--clock-to-output", default="0.01", help="register output delay in ns")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    masters = netlist_masters(args.netlist)
    modules, primitives = kit_blocks(args.kit)
    print(f"cell_models: {len(masters)} masters in {args.netlist.name}, {len(modules)} kit models")

    # Take each master from its RVT model, renamed for the other flavors
    parts = []
    missing = []
    stubs = []
    counts = {"R": 0, "L": 0, "SL": 0}
    for master in sorted(masters):
        if master in args.own:
            continue
        match = FLAVOR.match(master)
        source = match.group("base") + "R" if match else master
        if source in modules:
            parts.append(renamed(modules[source], source, master, args.clock_to_output))
            if match:
                counts[match.group("flavor")] += 1
        elif masters[master] == {False}:
            stubs.append(master)
            parts.append(f"module {master};\nendmodule")
        else:
            missing.append(master)

    if missing:
        for master in missing:
            print(f"cell_models: no model for {master}")
        sys.exit(1)

    used = set()
    for text in parts:
        used.update(re.findall(r"\b(altos_\w+)\s*\(", text))
    header = ["`timescale 1ns/10ps", ""]
    body = [primitives[name] for name in sorted(used)] + ["`celldefine"] + parts + ["`endcelldefine"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(header) + "\n\n".join(body) + "\n")
    print(f"cell_models: {counts['R']} RVT, {counts['L']} LVT and {counts['SL']} SLVT masters, "
          f"{len(stubs)} without pins ({', '.join(stubs) or 'none'}), written to {args.out}")


if __name__ == "__main__":
    main()
