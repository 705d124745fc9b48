#!/usr/bin/env python3
"""Floorplan and scan check of svh_top."""

import argparse
import re
import sys

DEF_ORIENT_ALLOWED = {"N": "R0", "FN": "MY"}
LAYER_NUMBER = re.compile(r"^M(\d+)$")


def read_settings(path):
    """Read the plain `set name value` lines of the flow settings."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        elif value == '""':
            settings[name] = ""
        elif not value.startswith(("[", "$")):
            settings[name] = value
    return settings


def read_lefs(paths):
    """Return size and pin directions of each LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def statements(lines):
    """Join DEF statements that run over several lines."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    """Read die, rows, components, pins and nets of a DEF."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                body = []
                for inner in lines:
                    if inner.startswith("END " + section):
                        break
                    body.append(inner)
                for statement in statements(body):
                    read_statement(design, section, statement)
    return design


def read_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        entry = {"master": words[2], "location": None, "orient": None}
        if placed:
            entry["location"] = (int(placed.group(2)), int(placed.group(3)))
            entry["orient"] = placed.group(4)
        design["components"][name] = entry
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "special": special,
        }
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = [(instance.replace("\\", ""), pin) for instance, pin in connections]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass: " if passed else "FAIL: ") + text)
        if not passed:
            self.failures += 1


def component_box(design, masters, name):
    entry = design["components"][name]
    width, height = masters[entry["master"]]["size"]
    units = design["units"]
    x, y = entry["location"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def core_box(design):
    """Return the core as the box of the rows."""
    units = design["units"]
    heights = sorted({y for _, _, y, _, _ in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    return (min(x for _, x, _, _, _ in design["rows"]) / units,
            heights[0] / units,
            max(x + count * step for _, x, _, count, step in design["rows"]) / units,
            (heights[-1] + row_height) / units)


def scan_twin(master):
    match = re.match(r"^DFF([HL])QN(x\d+)(_ASAP7_75t_\w+)$", master)
    if match:
        return "SDF" + match.group(1) + match.group(2) + match.group(3)
    return None


def check_utilization(report, design, masters, settings):
    target = float(settings["core_utilization"])
    left, bottom, right, top = core_box(design)
    core_area = (right - left) * (top - bottom)
    cells = 0.0
    macros = 0.0
    for entry in design["components"].values():
        master = entry["master"]
        if master.startswith("TAPCELL"):
            continue
        twin = scan_twin(master)
        width, height = masters[twin if twin in masters else master]["size"]
        if masters[master]["class"] == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    utilization = (cells + macros) / core_area
    report.check(abs(utilization - target) <= 0.01,
                 f"utilization at the floorplan {100 * utilization:.1f}% (cells {cells:.0f} um2 as scan flops, "
                 f"macros {macros:.0f} um2, core {core_area:.0f} um2), target {100 * target:.0f}%")


def check_macros(report, design, masters, settings):
    halo_x = float(settings["bank_pin_halo"])
    halo_y = float(settings["tap_row_halo"])
    macros = [name for name, entry in design["components"].items()
              if masters[entry["master"]]["class"] == "BLOCK"]
    orientations = {name: design["components"][name]["orient"] for name in macros}
    wrong = [f"{name} {orient}" for name, orient in orientations.items() if orient not in DEF_ORIENT_ALLOWED]
    report.check(not wrong, f"{len(macros)} macros, each R0 or MY" + (f", but not {wrong[:4]}" if wrong else ""))
    counts = {}
    for name in macros:
        counts[design["components"][name]["master"]] = counts.get(design["components"][name]["master"], 0) + 1
    banks = 8 * int(settings.get("lanes", 2))
    report.check(counts.get("fakeregfile_128x64") == banks and counts.get("fakeram_256x128") == 2,
                 f"macro count {counts}, {banks} tile banks and 2 statistics memories expected")

    keepouts = []
    for name in macros:
        left, bottom, right, top = component_box(design, masters, name)
        keepouts.append((left - halo_x, bottom - halo_y, right + halo_x, top + halo_y))
    intruders = []
    for name, entry in design["components"].items():
        if entry["location"] is None or masters[entry["master"]]["class"] == "BLOCK":
            continue
        left, bottom, right, top = component_box(design, masters, name)
        for box in keepouts:
            if left < box[2] - 1e-6 and right > box[0] + 1e-6 and bottom < box[3] - 1e-6 and top > box[1] + 1e-6:
                intruders.append(name)
                break
    report.check(not intruders, f"no cell in a macro keep-out ({halo_x} um beside, {halo_y} um above and below)"
                 + (f", but {len(intruders)} are, such as {intruders[:3]}" if intruders else ""))


def check_macro_plan(report, design, masters, settings):
    """Hold the banks to one row under the north edge east of the row's offset, by lane, and the statistics
    memories to the south edge on either side of their centre."""
    banks = {}
    memories = []
    for name, entry in design["components"].items():
        match = re.search(r"g_lane\[(\d+)\]\.u_lane\.g_slot\[(\d+)\]\.u_slot\.g_bank\[(\d+)\]", name)
        if entry["master"] == "fakeregfile_128x64" and match:
            banks[tuple(int(value) for value in match.groups())] = component_box(design, masters, name)
        elif entry["master"] == "fakeram_256x128":
            memories.append(component_box(design, masters, name))
    if not banks or len(memories) != 2:
        report.check(False, "tile banks and statistics memories found by name")
        return
    left, bottom, right, top = core_box(design) if design["rows"] else (0, 0, 0, 0)
    row_left = left + float(settings.get("bank_row_west", 0.0))
    middle = (row_left + right) / 2
    rows = {box[1] for box in banks.values()}
    report.check(len(rows) == 1 and top - max(box[3] for box in banks.values()) < 10.0
                 and min(box[0] for box in banks.values()) >= row_left - 1e-6,
                 f"tile banks in one row under the north edge, east of {row_left:.3f} um")
    lanes = int(settings.get("lanes", 2))
    share = (right - row_left) / lanes
    inside = all(row_left + lane * share - 1e-6 <= box[0] and box[2] <= row_left + (lane + 1) * share + 1e-6
                 for (lane, _, _), box in banks.items())
    report.check(inside and {lane for lane, _, _ in banks} == set(range(lanes)),
                 f"the banks of each of {lanes} lanes in the lane's own {share:.3f} um of the row, west to east")
    memories.sort()
    if settings.get("statistics_centre", ""):
        middle = left + float(settings["statistics_centre"])
    lift = float(settings.get("statistics_lift", 0.0))
    report.check(all(abs(box[1] - bottom - lift) < 1e-3 for box in memories)
                 and memories[0][2] <= middle <= memories[1][0],
                 f"statistics memories at the south edge, one on each side of x {middle:.3f} um")


def check_pins(report, design, masters, settings):
    units = design["units"]
    die_left, die_bottom, die_right, die_top = (value / units for value in design["die"])
    edges = dict(zip(settings["pin_edges"][0::2], settings["pin_edges"][1::2]))
    banks = [component_box(design, masters, name) for name, entry in design["components"].items()
             if entry["master"] == "fakeregfile_128x64"]
    bank_left = min(box[0] for box in banks) if banks else die_left
    bank_right = max(box[2] for box in banks) if banks else die_right
    wrong = []
    checked = 0
    for name, pin in design["pins"].items():
        if pin["special"] or pin["location"] is None:
            continue
        prefix = next((prefix for prefix in edges if name.startswith(prefix)), None)
        if prefix is None:
            wrong.append(f"{name} has no edge")
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        tolerance = 0.1
        side = ("left" if x - die_left < tolerance else "right" if die_right - x < tolerance
                else "bottom" if y - die_bottom < tolerance else "top" if die_top - y < tolerance else "inside")
        checked += 1
        if side != edges[prefix]:
            wrong.append(f"{name} on {side}, not {edges[prefix]}")
        elif side == "top" and not bank_left <= x <= bank_right:
            wrong.append(f"{name} at x {x:.2f}, not above the banks")
    report.check(checked > 0 and not wrong, f"{checked} signal pins on the edges of their prefix"
                 + (f", but {len(wrong)} are not: {wrong[:4]}" if wrong else ""))


def check_layers(report, design, settings):
    lowest = int(LAYER_NUMBER.match(settings["min_routing_layer"]).group(1))
    highest = int(LAYER_NUMBER.match(settings["max_routing_layer"]).group(1))
    report.check(1 <= lowest <= highest <= 7,
                 f"signal routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']}, "
                 f"within M1 to M7")
    high = [name for name, pin in design["pins"].items()
            if not pin["special"] and pin["layer"] and LAYER_NUMBER.match(pin["layer"])
            and int(LAYER_NUMBER.match(pin["layer"]).group(1)) > 7]
    report.check(not high, "no signal pin above M7" + (f", but {high[:4]}" if high else ""))


def trace_chains(design, masters):
    """Follow each scan input through SI and QN pins, and through buffers and inverters, to a scan output."""
    netlist = Netlist(design, masters)
    chains = {}
    for port in sorted(name for name in design["pins"] if name.startswith("scan_in[")):
        index = port[len("scan_in["):-1]
        net = netlist.pin_net.get(("PIN", port))
        flops = []
        seen = set()
        ending = None
        while net is not None:
            loads, ports = netlist.reached(net, "SI")
            if len(loads) == 1 and loads[0] not in seen:
                flop = loads[0]
                seen.add(flop)
                flops.append(flop)
                net = netlist.pin_net.get((flop, "QN"))
                continue
            scan_outputs = [name for name in ports if name.startswith("scan_out[")]
            ending = scan_outputs[0] if len(scan_outputs) == 1 and not loads else None
            break
        chains[index] = (flops, ending)
    return chains


class Netlist:
    """Drivers and single-input cells of a placed DEF, for tracing clocks and data."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if pin in design["pins"] and not pin.startswith(("scan_out", "out_", "ring_out")):
                        self.driver.setdefault(net, ("PIN", pin))
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def direction(self, instance, pin):
        return self.masters[self.master(instance)]["pins"].get(pin)

    def single_input(self, instance):
        inputs = [pin for pin, direction in self.masters[self.master(instance)]["pins"].items()
                  if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def reached(self, net, pin_name):
        """Instances whose pin_name a net reaches through buffers and inverters, and ports it reaches."""
        loads = []
        ports = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.design["nets"][current]:
                if instance == "PIN":
                    ports.append(pin)
                elif pin == pin_name:
                    loads.append(instance)
                elif self.direction(instance, pin) == "INPUT" and self.single_input(instance) == pin:
                    outputs = [name for name, direction in self.masters[self.master(instance)]["pins"].items()
                               if direction == "OUTPUT"]
                    for output in outputs:
                        if (instance, output) in self.pin_net:
                            pending.append(self.pin_net[(instance, output)])
        return loads, ports

    def clock_root(self, flop):
        net = self.pin_net.get((flop, "CLK"))
        while net is not None:
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return None
            if instance == "PIN":
                return pin
            if self.master(instance).startswith("ICG"):
                net = self.pin_net.get((instance, "CLK"))
            else:
                single = self.single_input(instance)
                net = self.pin_net.get((instance, single)) if single else None
        return None

    def data_source(self, flop):
        net = self.pin_net.get((flop, "D"))
        while net is not None:
            instance, pin = self.driver.get(net, (None, None))
            if instance is None or instance == "PIN":
                return instance
            if re.match(r"^(SDF|DFF)", self.master(instance)):
                return instance
            single = self.single_input(instance)
            net = self.pin_net.get((instance, single)) if single else None
        return None


def check_scan(report, design, masters, settings):
    chains = trace_chains(design, masters)
    netlist = Netlist(design, masters)
    plan = dict(zip(settings["scan_chains"][0::2], (int(value) for value in settings["scan_chains"][1::2])))
    expected = sum(plan.values())
    complete = {index: flops for index, (flops, ending) in chains.items()
                if flops and ending == f"scan_out[{index}]"}
    report.check(len(complete) == expected,
                 f"{len(complete)} scan chains run from scan_in[i] to scan_out[i], {expected} planned")

    scan_flops = [name for name, entry in design["components"].items() if entry["master"].startswith("SDF")]
    chained = sum(len(flops) for flops in complete.values())
    report.check(chained == len(scan_flops), f"{chained} of {len(scan_flops)} scan flops on a chain")

    counts = {}
    mixed = []
    for index, flops in complete.items():
        clocks = {netlist.clock_root(flop) for flop in flops}
        if len(clocks) != 1:
            mixed.append(index)
            continue
        clock = clocks.pop()
        counts[clock] = counts.get(clock, 0) + 1
    report.check(not mixed and counts == plan, f"chains by clock {counts}, planned {plan}"
                 + (f", chains {mixed} mix clocks" if mixed else ""))

    last_stages = []
    for flops in complete.values():
        last = flops[-1]
        source = netlist.data_source(last)
        if source and source != "PIN" and netlist.clock_root(source) != netlist.clock_root(last):
            last_stages.append(last)
    report.check(not last_stages, "no chain ends on a synchronizer's first stage"
                 + (f", but {last_stages}" if last_stages else ""))
    lengths = sorted(len(flops) for flops in complete.values())
    if lengths:
        print(f"note: chain lengths {lengths[0]} to {lengths[-1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append",
                        help="flow settings, and a level's settings over them, in order")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    settings = {}
    for path in arguments.settings:
        settings.update(read_settings(path))
    masters = read_lefs(arguments.lef)
    report = Report()

    print(f"check_floorplan: reading {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan)
    check_utilization(report, floorplan, masters, settings)

    print(f"check_floorplan: reading {arguments.placed}")
    placed = read_def(arguments.placed)
    check_macros(report, placed, masters, settings)
    check_macro_plan(report, placed, masters, settings)
    check_pins(report, placed, masters, settings)
    check_layers(report, placed, settings)
    check_scan(report, placed, masters, settings)

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
