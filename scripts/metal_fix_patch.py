#!/usr/bin/env python3
# Patch of a metal-only fix for a new read-only register

"""Derives the smallest logic that makes the base layout read a new constant register, and maps it onto one group
of free spare cells. The base netlist already decodes the word address in its read multiplexer, so the decode is
taken from its existing nets: each net that the address registers alone drive is given its truth table over the
eight address bits, and the fewest nets whose product is the new address are chosen, the ones with the most setup
slack first. The select joins each bit that the constant sets in front of the gate that drives the read value,
at that gate's input with the most setup slack: an OR gate takes it through an OR2, and an AND gate behind an
inverter takes the inverted select through an AND2. The patch table lists each spare cell with its inputs and
output, and each gate input that moves to a new net.
"""

import argparse
import csv
import gzip
import itertools
import math
import re
import sys

ADDRESS_BITS = 8
FULL = (1 << (1 << ADDRESS_BITS)) - 1
KINDS_FOR_AND = ("and2", "mux2")


# Kit library: pin directions and output functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else None]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Base layout: components and connections
def read_def(path):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
                if line.startswith("END NETS"):
                    break
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                                  int(match.group(4)) / units, match.group(5))
            elif section == "nets":
                if current is None:
                    match = re.match(r"\s*- (\S+)", line)
                    if not match:
                        continue
                    current = match.group(1)
                    nets[current] = []
                header = line.split("+ ROUTED")[0] if "+ ROUTED" in line else line
                if not line.lstrip().startswith(("+ ROUTED", "NEW")):
                    nets[current].extend(re.findall(r"\( (\S+) (\S+) \)", header))
                if line.rstrip().endswith(";"):
                    current = None
    return components, nets


def python_expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ")


def cube_literals(table):
    """Return the literals {bit: value} of a truth table that is one product term, else None."""
    onset = [word for word in range(1 << ADDRESS_BITS) if table >> word & 1]
    if not onset:
        return None
    literals = {}
    for bit in range(ADDRESS_BITS):
        values = {word >> bit & 1 for word in onset}
        if len(values) == 1:
            literals[bit] = values.pop()
    return literals if len(onset) == 1 << (ADDRESS_BITS - len(literals)) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slack", required=True, help="pin, net, setup and hold slack of the base, in ps")
    parser.add_argument("--address", type=lambda text: int(text, 0), required=True, help="word address")
    parser.add_argument("--value", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--address-register", default=r"u_regs.access_address\[{bit}\]$_DFFE_PP_")
    parser.add_argument("--read-register", default=r"u_regs.ack_data\[{bit}\]$_DFFE_PP_")
    parser.add_argument("--channels", type=int, default=3)
    parser.add_argument("--width", type=int, default=32)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    sizes = read_lef_sizes(args.lef)
    components, nets = read_def(args.def_path)
    print(f"metal_fix_patch: {len(components)} components, {len(nets)} nets, {len(library)} library cells")

    def is_output(inst, pin):
        master = components[inst][0]
        return library.get(master, {}).get(pin, ("input", None))[0] == "output"

    def centre(inst):
        master, x, y, orientation = components[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    driver = {}
    pins_of = {}
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN" or inst not in components:
                continue
            net_of[(inst, pin)] = net
            pins_of.setdefault(inst, {})[pin] = net
            if is_output(inst, pin):
                driver[net] = (inst, pin)

    slack = {}
    with open(args.slack) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name = row["pin"].replace("[", r"\[").replace("]", r"\]")
            inst, pin = name.rsplit("/", 1)
            slack[(inst, pin)] = float(row["setup_ps"])
            slack.setdefault(("net", row["net"]), float(row["setup_ps"]))
            slack[("net", row["net"])] = min(slack[("net", row["net"])], float(row["setup_ps"]))

    # Truth tables of the nets that the address registers alone drive
    tables = {}
    for bit in range(ADDRESS_BITS):
        register = args.address_register.format(bit=bit)
        if register not in components:
            print(f"metal_fix_patch: no address register {register}")
            return 1
        output = pins_of[register].get("QN")
        if output is None:
            print(f"metal_fix_patch: {register} has no inverted output")
            return 1
        tables[output] = sum(1 << word for word in range(1 << ADDRESS_BITS) if not word >> bit & 1)
    loads = {}
    for (inst, pin), net in net_of.items():
        if not is_output(inst, pin):
            loads.setdefault(net, []).append(inst)
    pending = list(tables)
    while pending:
        net = pending.pop()
        for inst in loads.get(net, []):
            master = components[inst][0]
            for pin, (direction, function) in library.get(master, {}).items():
                output = pins_of[inst].get(pin)
                if direction != "output" or function is None or output is None or output in tables:
                    continue
                if "IQ" in function or "CLK" in master or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
                    continue
                names = set(re.findall(r"[A-Za-z_]\w*", function))
                inputs = {name: pins_of[inst].get(name) for name in names}
                if any(value not in tables for value in inputs.values()):
                    continue
                environment = {name: tables[value] for name, value in inputs.items()}
                tables[output] = eval(python_expression(function), {}, environment) & FULL
                pending.append(output)
    print(f"metal_fix_patch: {len(tables)} nets carry functions of the address alone")

    # Cover the new address with the fewest existing product terms, the most slack first
    target = {bit: args.address >> bit & 1 for bit in range(ADDRESS_BITS)}
    terms = []
    for net, table in tables.items():
        literals = cube_literals(table)
        if literals and all(target[bit] == value for bit, value in literals.items()):
            terms.append((net, literals, slack.get(("net", net), -math.inf)))
    best = None
    for count in range(1, 5):
        for combination in itertools.combinations(terms, count):
            covered = set()
            for _, literals, _ in combination:
                covered |= set(literals)
            if len(covered) < ADDRESS_BITS:
                continue
            worst = min(term[2] for term in combination)
            if best is None or worst > best[0]:
                best = (worst, combination)
        if best:
            break
    if best is None:
        print("metal_fix_patch: the address can't be covered by four existing nets")
        return 1
    decode_nets = [term[0] for term in sorted(best[1], key=lambda term: -term[2])]
    for net, literals, net_slack in sorted(best[1], key=lambda term: -term[2]):
        text = " & ".join(("a%d" if value else "!a%d") % bit for bit, value in sorted(literals.items(), reverse=True))
        print(f"metal_fix_patch: decode term {net:>14} = {text}, setup slack {net_slack:.1f} ps")

    # Gates of the decode
    cells = []
    if len(decode_nets) == 4:
        cells += [("nand2", "revision_decode_a_n", {"A": decode_nets[0], "B": decode_nets[1]}),
                  ("nand2", "revision_decode_b_n", {"A": decode_nets[2], "B": decode_nets[3]}),
                  ("nor2", "revision_select", {"A": "revision_decode_a_n", "B": "revision_decode_b_n"})]
    elif len(decode_nets) == 3:
        cells += [("nand2", "revision_decode_a_n", {"A": decode_nets[0], "B": decode_nets[1]}),
                  ("inv", "revision_decode_b_n", {"A": decode_nets[2]}),
                  ("nor2", "revision_select", {"A": "revision_decode_a_n", "B": "revision_decode_b_n"})]
    elif len(decode_nets) == 2:
        cells += [("nand2", "revision_select_n", {"A": decode_nets[0], "B": decode_nets[1]}),
                  ("inv", "revision_select", {"A": "revision_select_n"})]
    else:
        cells += [("inv", "revision_select_n", {"A": decode_nets[0]})]
        decode_nets_select = decode_nets[0]
    select = "revision_select" if len(decode_nets) > 1 else decode_nets_select

    # Merge the select into the gate that drives each set bit of the read value
    moves = []
    needs_inverse = False
    bits = [bit for bit in range(args.width) if args.value >> bit & 1]
    for bit in bits:
        registers = [args.read_register.format(bit=args.width * channel + bit) for channel in range(args.channels)]
        data_nets = {pins_of[register]["D"] for register in registers}
        if len(data_nets) != 1:
            print(f"metal_fix_patch: the channels load bit {bit} from different nets")
            return 1
        data_net = data_nets.pop()
        gate, _ = driver[data_net]
        master = components[gate][0]
        merge_kind = None
        if master.startswith("OR"):
            merge_kind = "or2"
            merge_source = select
        elif master.startswith("INV"):
            gate = driver[pins_of[gate]["A"]][0]
            master = components[gate][0]
            if master.startswith("AND"):
                merge_kind = "and"
                merge_source = "revision_select_n"
                needs_inverse = True
        if merge_kind is None:
            print(f"metal_fix_patch: bit {bit} is driven by {master}, which this patch does not merge into")
            return 1
        inputs = [pin for pin, (direction, _) in library[master].items() if direction == "input"]
        pin = max(inputs, key=lambda name: slack.get((gate, name), -math.inf))
        moves.append((bit, gate, pin, pins_of[gate][pin], merge_kind, merge_source, slack.get((gate, pin))))
        print(f"metal_fix_patch: bit {bit:2d} joins {gate} ({master}) at {pin}, setup slack "
              f"{slack.get((gate, pin), float('nan')):.1f} ps, through {merge_kind}")
    if needs_inverse and not any(cell[1] == "revision_select_n" for cell in cells):
        cells.append(("inv", "revision_select_n", {"A": select}))
    and_kinds = iter(KINDS_FOR_AND)
    for bit, gate, pin, old_net, merge_kind, merge_source, _ in moves:
        kind = next(and_kinds) if merge_kind == "and" else merge_kind
        inputs = {"A": old_net, "B": merge_source} if kind != "mux2" else {"A1": old_net, "A2": merge_source}
        cells.append((kind, f"revision_read_{bit}", inputs))

    # Choose the nearest group that holds every cell of the patch
    groups = {}
    for name, (master, _, _, _) in components.items():
        match = re.fullmatch(r"spare_g(\d+)_([a-z0-9]+)_(\d+)", name)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        connections = pins_of.get(name, {})
        free = all(net.startswith(f"spare_g{group}_low_") for pin, net in connections.items()
                   if not is_output(name, pin)) and not any(is_output(name, pin) for pin in connections)
        entry = groups.setdefault(group, {"members": [], "free": {}})
        entry["members"].append(name)
        if free and kind != "tielo":
            entry["free"].setdefault(kind, []).append(name)
    needed = {}
    for kind, _, _ in cells:
        needed[kind] = needed.get(kind, 0) + 1
    anchors = [centre(driver[net][0]) for net in decode_nets] + [centre(move[1]) for move in moves]
    anchor = (sum(point[0] for point in anchors) / len(anchors), sum(point[1] for point in anchors) / len(anchors))
    choices = []
    for group, entry in groups.items():
        if all(len(entry["free"].get(kind, [])) >= count for kind, count in needed.items()):
            points = [centre(member) for member in entry["members"]]
            place = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
            choices.append((math.dist(place, anchor), group, place))
    if not choices:
        print(f"metal_fix_patch: no spare group holds {needed}")
        return 1
    distance, group, place = min(choices)
    print(f"metal_fix_patch: group {group} at ({place[0]:.1f}, {place[1]:.1f}) um, {distance:.1f} um from the "
          f"patch's gates at ({anchor[0]:.1f}, {anchor[1]:.1f}) um")

    # Write the patch table
    free = {kind: sorted(names) for kind, names in groups[group]["free"].items()}
    rows = []
    spare_of = {}
    for kind, output, inputs in cells:
        spare = free[kind].pop(0)
        spare_of[output] = spare
        rows.append({"spare": spare, "kind": kind, "output": output,
                     "inputs": " ".join(f"{pin}={net}" for pin, net in inputs.items())})
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["action", "instance", "pin", "net", "detail"])
        for row in rows:
            for assignment in row["inputs"].split():
                pin, net = assignment.split("=")
                writer.writerow(["input", row["spare"], pin, net, ""])
            writer.writerow(["output", row["spare"], "Y", row["output"], row["kind"]])
        for bit, gate, pin, old_net, _, _, _ in moves:
            writer.writerow(["move", gate, pin, f"revision_read_{bit}", old_net])

    # List the spares with the farthest pin that each reaches
    print(f"metal_fix_patch: {'spare':22} {'cell':20} {'output':18} {'inputs':44} reach_um")
    for row, (kind, output, inputs) in zip(rows, cells):
        here = centre(row["spare"])
        others = []
        for net in list(inputs.values()):
            if net in driver:
                others.append(driver[net][0])
        others += [spare_of[net] for net in inputs.values() if net in spare_of]
        others += [cell_row["spare"] for cell_row, cell in zip(rows, cells) if output in cell[2].values()]
        others += [move[1] for move in moves if f"revision_read_{move[0]}" == output]
        reach = max((math.dist(here, centre(other)) for other in others), default=0.0)
        print(f"metal_fix_patch: {row['spare']:22} {components[row['spare']][0]:20} {output:18} "
              f"{row['inputs']:44} {reach:8.1f}")
    print(f"metal_fix_patch: {len(rows)} spare cells and {len(moves)} moved gate inputs written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
