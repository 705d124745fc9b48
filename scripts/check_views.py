#!/usr/bin/env python3
# Agreement of the hand-off views

import argparse
import bisect
import csv
import fnmatch
import gzip
import hashlib
import json
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import read_lefs, read_settings  # noqa: E402
from scan_chains import Netlist  # noqa: E402
from spare_table import SPARE, read_spares  # noqa: E402

EDGE_LAYER = {"top": "pin_layer_vertical", "bottom": "pin_layer_vertical",
              "left": "pin_layer_horizontal", "right": "pin_layer_horizontal"}
LEF_DIRECTION = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SPEF_DIRECTION = {"I": "input", "O": "output", "B": "inout"}
MODES = {"func": "", "shift": "shift_", "capture": "capture_"}
# A layer counts as closed when it is obstructed everywhere farther than this from the outline.
CLOSED_MARGIN_UM = 0.5


class Checks:
    def __init__(self):
        self.count = 0
        self.failures = []

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failures.append(message)
            print(f"check_views: FAIL {message}")
        return condition


def bits(name, width):
    if width is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


def base_name(port):
    return port.split("[")[0]


# Netlist

def read_netlist_ports(path, design):
    """Return {bit: direction} and {bus: width} of the design's module header."""
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(design)}\b", text, re.M)
    if not start:
        return {}, {}
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end > 0 else len(text)]
    ports, widths = {}, {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb = match.group(1), match.group(2), match.group(3)
        for name in (word.strip() for word in match.group(4).split(",")):
            width = None if msb is None else abs(int(msb) - int(lsb)) + 1
            widths[name] = width
            for bit in bits(name, width):
                ports[bit] = direction
    return ports, widths


# LEF

def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    pin = None
    layer = None
    in_obs = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            macro["pins"][words[1]] = pin
        elif key == "OBS":
            in_obs = True
            pin = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = LEF_DIRECTION.get(words[1], words[1])
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                macro["obs"].setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["rects"].append((layer, rect))
        elif key == "END" and len(words) > 1 and pin is not None and macro["pins"].get(words[1]) is pin:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    return macro


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def closed_layer(rects, size, step=0.5):
    """Return the first point farther than the margin from the outline that no rectangle covers."""
    ordered = sorted(rects)
    starts = [rect[0] for rect in ordered]
    width, height = size
    y = CLOSED_MARGIN_UM
    while y <= height - CLOSED_MARGIN_UM:
        x = CLOSED_MARGIN_UM
        while x <= width - CLOSED_MARGIN_UM:
            reach = bisect.bisect_right(starts, x)
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in ordered[:reach]):
                return x, y
            x += step
        y += step
    return None


# Liberty

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("/*", "//", "\\"))]
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    if value and position + 1 < len(tokens) and tokens[position + 1] in (":", "("):
                        break
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(values)
        return group

    root = parse_group("root", [])
    return root.groups[0] if root.groups else None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def unit_scale(text, base):
    """Scale of a Liberty unit such as "1ps" or "1ns" against base ("ps" or "ff")."""
    match = re.match(r"\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)", text)
    factor = {"ps": 1.0, "ns": 1000.0, "ff": 1.0, "pf": 1000.0}
    return float(match.group(1)) * factor[match.group(2).lower()] / factor[base]


class Library:
    def __init__(self, path, cell_name=None):
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        if cell_name:
            # Cut the text to the one cell needed, so a large kit library is parsed quickly
            start = re.search(rf"\n\s*cell\s*\(\s*\"?{re.escape(cell_name)}\"?\s*\)", text)
            header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
            body = ""
            if start:
                following = re.search(r"\n\s*cell\s*\(", text[start.end():])
                body = text[start.start():start.end() + following.start() if following else len(text)]
            text = header + body + "\n}\n"
        self.root = parse_liberty(text)
        self.time_scale = unit_scale(self.root.get("time_unit", "1ns"), "ps")
        load = self.root.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
        self.load_scale = unit_scale(f"{load[0]}{load[1]}", "ff")
        self.templates = {group.args[0]: group for group in self.root.children("lu_table_template")}
        self.types = {group.args[0]: group for group in self.root.children("type")}

    def cell(self, name):
        for group in self.root.children("cell"):
            if group.args and group.args[0] == name:
                return group
        return None

    def lookup(self, table, variables):
        """Interpolate a table at {variable: value}, extrapolating linearly beyond its range."""
        template = self.templates.get(table.args[0]) if table.args else None
        axes = []
        for index in (1, 2):
            variable = template.get(f"variable_{index}") if template else None
            points = table.complex.get(f"index_{index}")
            if points is None and template:
                points = template.complex.get(f"index_{index}")
            if variable is None or points is None:
                break
            axes.append((variable, numbers(points[0][0])))
        rows = [numbers(row) for row in table.complex["values"][0]]
        if len(axes) == 1:
            return interpolate(axes[0][1], [value for row in rows for value in row], variables[axes[0][0]])
        first, second = axes
        column = [interpolate(second[1], row, variables[second[0]]) for row in rows]
        return interpolate(first[1], column, variables[first[0]])


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = max(1, min(len(points) - 1, bisect.bisect_left(points, at)))
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def model_pins(library, cell):
    """Return {bit: pin group}, {bit: direction} and {bus: width} of a timing model."""
    pins, directions, widths = {}, {}, {}
    for pin in cell.children("pin"):
        pins[pin.args[0]] = pin
        directions[pin.args[0]] = pin.get("direction")
    for bus in cell.children("bus"):
        name = bus.args[0]
        bus_type = library.types.get(bus.get("bus_type"))
        widths[name] = len(bus.children("pin"))
        if bus_type and int(bus_type.get("bit_width")) != widths[name]:
            widths[name] = f"{widths[name]} of {bus_type.get('bit_width')}"
        for pin in bus.children("pin"):
            pins[pin.args[0]] = pin
            directions[pin.args[0]] = pin.get("direction") or bus.get("direction")
    return pins, directions, widths


# Constraints and sign-off configuration

def read_constraints(path):
    """Return the clock ports and periods, the port clocks, the held ports and the global derates of a written SDC."""
    text = path.read_text()
    periods = {port: float(period) for period, port in
               re.findall(r"create_clock\s.*?-period\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    related = {}
    for line in text.splitlines():
        match = re.match(r"set_(?:input|output)_delay\s.*-clock\s+\[get_clocks\s+\{?(\w+)\}?\]"
                         r".*\[get_ports\s+\{([^}]+)\}\]", line)
        if match:
            for port in match.group(2).split():
                related.setdefault(port, set()).add(match.group(1))
    held = {name: int(value) for value, name in
            re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    derates = {side: float(value) for side, value in
               re.findall(r"^set_timing_derate\s+-(early|late)\s+(\S+)\s*$", text, re.M)}
    return {"sources": set(periods), "periods": periods, "related": related, "held": held,
            "derates": (derates.get("early", 1.0), derates.get("late", 1.0))}


def read_config(path):
    """Read a sign-off configuration and its included limits, limits first."""
    config = tomllib.loads(path.read_text())
    entries = {"port": [], "clock": []}
    allowed = set()
    routing = dict(config.get("routing", {}))
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        inner = read_config(pathlib.Path(included))
        for key in entries:
            entries[key] += inner[key]
        allowed |= inner["allowed"]
        routing.update(inner["routing"])
    for key in entries:
        entries[key] += config.get("timing", {}).get(key, [])
    # Unread inputs and constant outputs have no timing arc in a model
    for entry in config.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            allowed |= set(entry.get("names", []))
    return {"port": entries["port"], "clock": entries["clock"], "allowed": allowed, "routing": routing}


def first_entry(entries, name, mode, key):
    """Return the value of key in the first entry that matches the name and mode."""
    for entry in entries:
        if key not in entry:
            continue
        patterns = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return entry[key]
    return None


def driver_edges(library, cell_name, load_ff):
    """Transition (ps) of the driver's rising and falling output at a load, from a sharp input edge, and the
    delay that the load adds to its delay without load."""
    cell = library.cell(cell_name)
    for pin in cell.children("pin"):
        for timing in pin.children("timing"):
            tables = {group.kind: group for group in timing.groups}
            if "rise_transition" in tables and "cell_rise" in tables:
                loaded = {"input_net_transition": 0.0, "total_output_net_capacitance": load_ff / library.load_scale}
                unloaded = dict(loaded, total_output_net_capacitance=0.0)
                edges = {}
                scale = library.time_scale
                for edge in ("rise", "fall"):
                    delay = tables[f"cell_{edge}"]
                    edges[f"{edge}_delay"] = (library.lookup(delay, loaded) - library.lookup(delay, unloaded)) * scale
                    edges[f"{edge}_transition"] = library.lookup(tables[f"{edge}_transition"], loaded) * scale
                return edges
    return None


# Budgets
#
# The port budgets count from the mean clock arrival L at the block's registers, and the model from the block's
# clock pin. The model's figures are nominal, so the check applies the early and late derates of the mode's
# constraints as a timer would: to the model's delays, to L, and to the block's own clock latency inside the
# setup and hold figures, taken as L. With period P, uncertainties Us and Uh, a port's budget [min, max] (the
# outside's share of the period) and the delay d that the pin's load adds to the budgets' driver:
#   input setup          late L + max + late d + setup + (1 - early) L <= P - Us
#   input hold           early L + min + early d - hold - (late - 1) L >= Uh
#   clock-to-output      late delay - early L <= P - Us - max, with the latest edge
#   output hold          early delay - late L >= Uh - min, with the earliest edge
# Tables are read at a sharp clock edge, where L was measured, at the driver's slew and at the budgets' load.

def port_margins(library, pin, clock, budget, uncertainty, period, latency, driver, load_ff, derates):
    """Return [(kind, margin ps)] of one port against one clock."""
    margins = []
    scale = library.time_scale
    early, late = derates
    if budget is None:
        return margins
    for timing in pin.children("timing"):
        if timing.get("related_pin") != clock:
            continue
        kind = timing.get("timing_type", "combinational")
        tables = {group.kind: group for group in timing.groups}
        if kind in ("setup_rising", "hold_rising"):
            values = []
            for table_kind, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                if table_kind in tables:
                    variables = {"related_pin_transition": 0.0,
                                 "constrained_pin_transition": driver[f"{edge}_transition"] / scale}
                    values.append(library.lookup(tables[table_kind], variables) * scale)
            if not values:
                continue
            if kind == "setup_rising":
                arrival = late * latency + budget[1] + late * max(driver["rise_delay"], driver["fall_delay"])
                margins.append(("setup", period - uncertainty[1] - arrival - max(values) - (1 - early) * latency))
            else:
                arrival = early * latency + budget[0] + early * min(driver["rise_delay"], driver["fall_delay"])
                margins.append(("hold", arrival - max(values) - (late - 1) * latency - uncertainty[0]))
        elif kind == "rising_edge":
            variables = {"input_net_transition": 0.0, "total_output_net_capacitance": load_ff / library.load_scale}
            values = [library.lookup(tables[name], variables) * scale
                      for name in ("cell_rise", "cell_fall") if name in tables]
            if values:
                margins.append(("output", period - uncertainty[1] - budget[1] - late * max(values) + early * latency))
                margins.append(("output_hold", early * min(values) - late * latency - (uncertainty[0] - budget[0])))
    return margins


def related_clocks(pin):
    return {timing.get("related_pin") for timing in pin.children("timing")
            if timing.get("timing_type") not in ("min_pulse_width", "minimum_period",
                                                   "min_clock_tree_path", "max_clock_tree_path")}


def check_manifest(checks, views):
    """Every file of the folder is listed with its digest, and the commit is named."""
    path = views / "manifest.txt"
    print(f"check_views: reading {path}")
    listed = {}
    commit = None
    if not checks.expect(path.exists(), "no manifest"):
        return
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["commit"]:
            commit = words[1]
        elif len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            listed[words[1]] = words[0]
    checks.expect(commit is not None and re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit),
                  f"manifest names no commit ({commit})")
    for name, digest in sorted(listed.items()):
        file = views / name
        if checks.expect(file.exists(), f"manifest lists {name}, which is missing"):
            sha = hashlib.sha256()
            with open(file, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 24), b""):
                    sha.update(block)
            checks.expect(sha.hexdigest() == digest, f"{name} differs from its manifest entry")
    present = {file.name for file in views.iterdir() if file.is_file() and file.name != path.name}
    for name in sorted(present - set(listed)):
        checks.expect(False, f"{name} is not in the manifest")
    print(f"check_views: manifest of commit {commit}, {len(listed)} files")


def check_abstract(checks, path, design, ports, widths, settings, routing):
    """Pins on their planned edge and layer, signal layers closed, supply straps as pins."""
    print(f"check_views: reading {path}")
    lef = read_lef(path)
    checks.expect(lef["name"] == design, f"the abstract is of {lef['name']}, not {design}")
    edges = dict(zip(settings["pin_edges"][0::2], settings["pin_edges"][1::2]))
    width, height = lef["size"]
    touches = {"top": lambda r: abs(r[3] - height) < 1e-3, "bottom": lambda r: abs(r[1]) < 1e-3,
               "left": lambda r: abs(r[0]) < 1e-3, "right": lambda r: abs(r[2] - width) < 1e-3}
    placed = 0
    for port, direction in sorted(ports.items()):
        pin = lef["pins"].get(port)
        if not checks.expect(pin is not None, f"{port} is not in the abstract"):
            continue
        checks.expect(pin["direction"] == direction,
                      f"{port} is {direction} in the netlist, {pin['direction']} in the abstract")
        prefix = next((prefix for prefix in edges if port.startswith(prefix)), None)
        if not checks.expect(prefix is not None, f"{port} has no planned edge"):
            continue
        edge = edges[prefix]
        layer = settings[EDGE_LAYER[edge]]
        sides = [side for side, test in touches.items() if any(test(rect) for _, rect in pin["rects"])]
        layers = sorted({rect_layer for rect_layer, _ in pin["rects"]})
        if checks.expect(edge in sides and layers == [layer],
                         f"{port} is on the {'/'.join(sides) or 'no'} edge on {'/'.join(layers)} in the abstract, "
                         f"planned on the {edge} edge on {layer}"):
            placed += 1
        for rect_layer, rect in pin["rects"]:
            blocked = any(overlaps(obstruction, rect) for obstruction in lef["obs"].get(rect_layer, []))
            checks.expect(not blocked, f"{port} is covered by an obstruction on {rect_layer}")
    extra = sorted(name for name, pin in lef["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in ports)
    checks.expect(not extra, f"abstract pins not in the netlist: {' '.join(extra[:5])}")
    lef_widths = {}
    for name in lef["pins"]:
        if "[" in name:
            lef_widths[base_name(name)] = lef_widths.get(base_name(name), 0) + 1
    for name, bus in widths.items():
        if bus is not None:
            checks.expect(lef_widths.get(name) == bus,
                          f"{name} is {bus} bits in the netlist, {lef_widths.get(name)} in the abstract")
    print(f"check_views: abstract {width:g} x {height:g} um, "
          f"{placed} of {len(ports)} pins on their planned edge and layer")

    # Signal layers closed, supply straps on the top layer
    top_layer = routing.get("top_layer", settings["max_routing_layer"])
    for number in range(1, int(top_layer[1:]) + 1):
        gap = closed_layer(lef["obs"].get(f"M{number}", []), lef["size"])
        checks.expect(gap is None, f"M{number} is open at ({gap[0]:g}, {gap[1]:g})" if gap else "")
    supply_layer = routing.get("top_supply_layer")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(net)
        if checks.expect(pin is not None and pin["use"] == use, f"no {use.lower()} pin {net} in the abstract"):
            straps = [rect for layer, rect in pin["rects"] if layer == supply_layer]
            checks.expect(straps, f"{net} has no strap on {supply_layer}")
            print(f"check_views: {net} straps: {len(straps)} on {supply_layer}, "
                  f"{len(pin['rects']) - len(straps)} on lower layers")
    if "VDD" in lef["pins"] and "VSS" in lef["pins"]:
        ground = lef["pins"]["VSS"]["rects"]
        shorts = [layer for layer, rect in lef["pins"]["VDD"]["rects"]
                  if any(other_layer == layer and overlaps(rect, other) for other_layer, other in ground)]
        checks.expect(not shorts, f"VDD and VSS straps overlap on {shorts[0]}" if shorts else "")


def check_model(checks, path, design, ports, widths, constraints, latency, config, mode, corner, driver, summary,
                scan):
    """Ports, directions, bus widths, related clocks and port budgets of one timing model."""
    print(f"check_views: reading {path}")
    library = Library(path)
    cell = library.cell(design)
    if not checks.expect(cell is not None, f"{path.name} has no cell {design}"):
        return
    pins, directions, bus_widths = model_pins(library, cell)
    driver_library, driver_cell = driver
    load_ff = first_entry(config["port"], "*", mode, "load_ff")
    sources, related = constraints["sources"], constraints["related"]
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if not checks.expect(pin is not None, f"{port} is not in {path.name}"):
            continue
        checks.expect(directions[port] == direction,
                      f"{port} is {direction} in the netlist, {directions[port]} in {path.name}")
        if port in sources:
            checks.expect(pin.get("clock") == "true", f"{port} is no clock in {path.name}")
            continue
        expected = related.get(port, set())
        found = related_clocks(pin)
        if port in config["allowed"] and not found:
            continue
        if expected:
            checks.expect(found == expected, f"{port} is timed against {' '.join(sorted(found)) or 'no clock'} "
                          f"in {path.name}, against {' '.join(sorted(expected))} in the {mode} constraints")
        else:
            checks.expect(found <= sources, f"{port} is timed against {' '.join(sorted(found))} in {path.name}")

        # Port budgets against the clock of the constraints
        for clock in sorted(found & expected):
            budget = first_entry(config["port"], port, mode, "input_ns" if direction == "input" else "output_ns")
            uncertainty = first_entry(config["clock"], clock, mode, "uncertainty_ns")
            period = first_entry(config["clock"], clock, mode, "period_ns")
            if budget is None:
                continue
            if not checks.expect(uncertainty is not None and period is not None and clock in latency,
                                 f"{port} has a budget in {mode} but no clock figures for {clock}"):
                continue
            edges = None
            if direction == "input":
                if driver_library is None:
                    continue
                capacitance = float(pin.get("capacitance", "0")) * library.load_scale
                edges = driver_edges(driver_library, driver_cell, capacitance)
            worst = {}
            for kind, margin in port_margins(library, pin, clock, [value * 1000 for value in budget],
                                             [value * 1000 for value in uncertainty], period * 1000, latency[clock],
                                             edges, load_ff, constraints["derates"]):
                worst[kind] = min(margin, worst.get(kind, margin))
            interface = base_name(port).split("_")[0] + "_"
            for kind, margin in worst.items():
                key = (mode, corner, interface, kind)
                if key not in summary or margin < summary[key][0]:
                    summary[key] = (margin, port)
                checks.expect(margin >= 0,
                              f"{port} misses its {mode} budget at {corner}: {kind} margin {margin:.1f} ps")
    for bus, bus_width in widths.items():
        if bus_width is not None:
            checks.expect(bus_widths.get(bus) == bus_width,
                          f"{bus} is {bus_width} bits in the netlist, {bus_widths.get(bus)} in {path.name}")
    extra = sorted(set(pins) - set(ports))
    checks.expect(not extra, f"{path.name} has ports that the netlist lacks: {' '.join(extra[:5])}")

    # Scan chains against the shift model
    if scan and mode == "shift":
        for chain in scan["chains"]:
            for port in (chain["scan_in"], chain["scan_out"]):
                if port in pins:
                    found = related_clocks(pins[port])
                    checks.expect(found == {chain["clock"]},
                                  f"chain {chain['chain']} is in {chain['clock']}, but {port} is timed against "
                                  f"{' '.join(sorted(found)) or 'no clock'} in {path.name}")


def print_summary(summary):
    print("check_views: worst margin against the port budgets, ps")
    kinds = ("setup", "hold", "output", "output_hold")
    print(f"check_views:   {'mode':6} {'corner':6} {'ports':6}" + "".join(f"{kind:>13}" for kind in kinds))
    for mode, corner, interface in sorted({key[:3] for key in summary}):
        cells = [summary.get((mode, corner, interface, kind)) for kind in kinds]
        print(f"check_views:   {mode:6} {corner:6} {interface:6}"
              + "".join(f"{cell[0]:13.1f}" if cell else f"{'':>13}" for cell in cells))


def check_scan(checks, scan, ports, constraints, mode="shift"):
    """Chains use every scan port once; a scan mode's clocks and held controls match its constraints."""
    if mode == "shift":
        print(f"check_views: scan description of {len(scan['chains'])} chains, {scan.get('scan_flops')} flops")
        ends = [port for chain in scan["chains"] for port in (chain["scan_in"], chain["scan_out"])]
        scan_ports = sorted(port for port in ports if port.startswith(("scan_in[", "scan_out[")))
        checks.expect(sorted(ends) == scan_ports,
                      "the scan chains do not use every scan_in and scan_out bit exactly once")
        checks.expect(all(chain["length"] > 0 for chain in scan["chains"]), "a scan chain is empty")
    if not checks.expect(mode in scan, f"the scan description has no {mode} mode"):
        return
    if constraints:
        held, periods = constraints["held"], constraints["periods"]
        checks.expect(scan[mode]["ports"] == held,
                      f"the scan description holds {scan[mode]['ports']} in {mode}, the {mode} constraints {held}")
        for clock, entry in scan[mode]["clocks"].items():
            checks.expect(clock in periods and abs(entry["period_ns"] * 1000 - periods[clock]) < 1e-3,
                          f"the scan description runs {clock} at {entry['period_ns']} ns in {mode}, "
                          f"the {mode} constraints at {periods.get(clock)} ps")


def check_parasitics(checks, path, design, ports):
    """The parasitics name the design and every port with its direction."""
    print(f"check_views: reading {path}")
    names, spef_ports, spef_design = {}, {}, None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
                if section == "*DESIGN":
                    spef_design = words[1].strip('"')
                elif section in ("*D_NET", "*R_NET"):
                    break
                continue
            if section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                spef_ports[names.get(words[0], words[0]).replace("\\", "")] = SPEF_DIRECTION.get(words[1])
    checks.expect(spef_design == design, f"the parasitics are of {spef_design}")
    missing = sorted(port for port in ports if spef_ports.get(port) != ports[port])
    checks.expect(not missing, f"{len(missing)} ports missing or turned in the parasitics, first {missing[:1]}")
    print(f"check_views: parasitics of {spef_design}, {len(spef_ports)} ports")


def check_duplication(checks, path, netlist_path):
    """Every copied register of the list is in the netlist."""
    text = netlist_path.read_text()
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        clone = row["clone"]
        checks.expect(f"\\{clone} " in text or re.search(rf"\s{re.escape(clone)}\s*\(", text),
                      f"duplicated register {clone} is not in the netlist")
    print(f"check_views: {len(rows)} duplicated registers listed, all in the netlist" if rows else
          "check_views: no duplicated registers listed")


def check_spares(checks, path, netlist_path, def_path, settings, masters):
    """Every spare of the netlist is in the table at its layout place. A spare that the table lists as used has the
    listed nets and its other inputs on tie cells. Any other spare has every input on a tie cell and its output open.
    The groups hold the settings' mix."""
    print(f"check_views: reading {path}")
    if not checks.expect(path.exists(), f"no spare table {path.name}"):
        return
    with open(path) as handle:
        table = {row["instance"]: row for row in csv.DictReader(handle)}
    netlist = Netlist(netlist_path.read_text())
    spares = {name: master for name, master in netlist.masters.items() if SPARE.match(name)}
    flavour = settings["spare_flavour"]
    tie_cell = f"{settings['spare_tie_cell']}_ASAP7_75t_{flavour}"
    tie_nets = {net for name, master in spares.items() if master == tie_cell for net in netlist.pins[name].values()}
    places = {}
    if checks.expect(def_path is not None and def_path.exists(), f"no layout {def_path} to check the spare places"):
        places, _ = read_spares(def_path)

    # Cells, places and ties against the netlist and layout
    used_count = 0
    for name, master in sorted(spares.items()):
        row = table.get(name)
        if not checks.expect(row is not None, f"spare {name} is missing from {path.name}"):
            continue
        checks.expect(row["cell"] == master, f"spare {name} is {row['cell']} in {path.name}, {master} in the netlist")
        if places:
            place = places.get(name)
            listed = (row["cell"], float(row["x_um"]), float(row["y_um"]), row["orientation"])
            checks.expect(place is not None and place[0] == listed[0] and abs(place[1] - listed[1]) < 5e-4
                          and abs(place[2] - listed[2]) < 5e-4 and place[3] == listed[3],
                          f"spare {name} is at {listed[1:]} in {path.name}, {place[1:] if place else 'nowhere'} "
                          "in the layout")
        if master == tie_cell:
            continue
        ties = dict(entry.split(":", 1) for entry in row["ties"].split())
        pins = masters.get(master, {}).get("pins", {})
        checks.expect(pins, f"spare {name} is a {master}, which no kit LEF holds")

        # Listed connections of a used spare
        used = row.get("use") == "used"
        listed = dict(entry.split(":", 1) for entry in (row.get("nets") or "").split()) if used else {}
        if used:
            used_count += 1
            kind, _, output = (row.get("function") or "").partition(" -> ")
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            checks.expect(kind == re.match(r"spare_g\d+_(\w+?)_\d+$", name).group(1),
                          f"spare {name} is used as {kind or 'nothing'} in {path.name}, not as its own kind")
            checks.expect(output and any(listed.get(pin) == output for pin in outputs),
                          f"spare {name} drives {output or 'nothing'} by its function in {path.name}, "
                          f"but its nets list {' '.join(listed.get(pin, '-') for pin in outputs)}")
            unknown = sorted(set(listed) - set(pins))
            checks.expect(not unknown, f"spare {name} has no pin {' '.join(unknown)} of {path.name}")
        for pin, direction in sorted(pins.items()):
            net = netlist.pins[name].get(pin)
            if pin in listed:
                checks.expect(net == listed[pin], f"spare {name} {direction.lower()} {pin} is on {net or 'no net'} "
                              f"in the netlist, on {listed[pin]} in {path.name}")
            elif direction == "INPUT":
                checks.expect(net in tie_nets, f"spare {name} input {pin} is on {net or 'no net'}, not a tie cell")
                checks.expect(ties.get(pin) == net,
                              f"spare {name} input {pin} is tied to {ties.get(pin) or 'nothing'} in {path.name}, "
                              f"to {net} in the netlist")
            elif direction == "OUTPUT":
                checks.expect(net is None, f"spare {name} output {pin} drives {net}, "
                              f"but {path.name} lists it as {'used without that output' if used else 'free'}")
    extra = sorted(set(table) - set(spares))
    checks.expect(not extra, f"{path.name} lists {len(extra)} spares that the netlist lacks, first {extra[:1]}")

    # Group count and content
    mix = settings["spare_mix"]
    expected = sorted(f"{mix[index]} {mix[index + 1]}_ASAP7_75t_{flavour}" for index in range(0, len(mix), 3)
                      for copy in range(int(mix[index + 2])))
    inputs = sum(int(mix[index + 2]) * list(masters.get(f"{mix[index + 1]}_ASAP7_75t_{flavour}", {})
                                            .get("pins", {}).values()).count("INPUT") for index in range(0, len(mix), 3))
    expected_ties = -(-inputs // int(settings["spare_tie_fanout"]))
    groups, ties = {}, {}
    for name, master in spares.items():
        if master == tie_cell:
            group = SPARE.match(name).group(1)
            ties[group] = ties.get(group, 0) + 1
        else:
            group, kind = re.match(r"spare_g(\d+)_(\w+?)_\d+$", name).groups()
            groups.setdefault(group, []).append(f"{kind} {master}")
    checks.expect(len(groups) == int(settings["spare_groups"]),
                  f"{len(groups)} spare groups in the netlist, {settings['spare_groups']} in the settings")
    for group, content in sorted(groups.items()):
        checks.expect(sorted(content) == expected, f"spare group {group} holds other cells than the settings' mix")
        checks.expect(ties.get(group, 0) == expected_ties,
                      f"spare group {group} has {ties.get(group, 0)} tie cells, {expected_ties} by the settings")
    print(f"check_views: {len(spares)} spare cells in {len(groups)} groups, {len(table)} in the table, "
          f"{used_count} used")


def main():
    parser = argparse.ArgumentParser(
        description="Check that the hand-off views agree with each other and with the port budgets.")
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--settings", required=True, type=pathlib.Path, action="append",
                        help="flow settings, and a level's settings over them, in order")
    parser.add_argument("--config", required=True, type=pathlib.Path,
                        help="sign-off configuration with the port budgets")
    parser.add_argument("--driver-lib", action="append", default=[], metavar="CORNER=LIB",
                        help="kit library that holds the budgets' driver cell at a corner")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, help="final layout, for the spare places")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path, help="kit LEF, for pin directions")
    args = parser.parse_args()
    checks = Checks()
    views, design = args.views, args.design
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    config = read_config(args.config)
    check_manifest(checks, views)

    # Netlist ports and mode constraints
    netlist_path = views / f"{design}.v"
    print(f"check_views: reading {netlist_path}")
    ports, widths = read_netlist_ports(netlist_path, design)
    if not checks.expect(ports, f"no module {design} in {netlist_path.name}"):
        sys.exit(1)
    print(f"check_views: {len(widths)} ports, {len(ports)} bits in the netlist")
    constraints = {}
    for mode in MODES:
        path = views / f"{design}_{mode}.sdc"
        if checks.expect(path.exists(), f"no constraints {path.name}"):
            constraints[mode] = read_constraints(path)

    check_abstract(checks, views / f"{design}.lef", design, ports, widths, settings, config["routing"])

    # Timing models of each corner and mode
    scan_path = views / f"{design}_scan.json"
    scan = json.loads(scan_path.read_text()) if scan_path.exists() else None
    checks.expect(scan is not None, f"no scan description {scan_path.name}")
    drivers = dict(entry.split("=", 1) for entry in args.driver_lib)
    driver_cell = first_entry(config["port"], "*", "func", "driver")
    summary = {}
    for corner in args.corners:
        driver_library = Library(drivers[corner], driver_cell) if corner in drivers else None
        if not checks.expect(driver_library is not None and driver_library.cell(driver_cell) is not None,
                             f"no library with the driver {driver_cell} at {corner}"):
            driver_library = None
        for mode, infix in MODES.items():
            name = f"{design}_{infix}{corner}"
            path = views / f"{name}.lib"
            clocks_path = views / f"{name}_clocks.csv"
            present = checks.expect(path.exists(), f"no timing model {path.name}")
            present = checks.expect(clocks_path.exists(), f"no clock arrivals {clocks_path.name}") and present
            if not present or mode not in constraints:
                continue
            with open(clocks_path) as handle:
                latency = {row["clock"]: float(row["mean_arrival_ps"]) for row in csv.DictReader(handle)}
            check_model(checks, path, design, ports, widths, constraints[mode], latency, config, mode, corner,
                        (driver_library, driver_cell), summary, scan)
    if summary:
        print_summary(summary)

    if scan:
        check_scan(checks, scan, ports, constraints.get("shift"))
        check_scan(checks, scan, ports, constraints.get("capture"), "capture")
    spef_path = views / f"{design}.spef"
    if checks.expect(spef_path.exists(), f"no parasitics {spef_path.name}"):
        check_parasitics(checks, spef_path, design, ports)
    duplication_path = views / "duplication.csv"
    if checks.expect(duplication_path.exists(), "no duplication list"):
        check_duplication(checks, duplication_path, netlist_path)
    check_spares(checks, views / f"{design}_spares.csv", netlist_path, args.def_path, settings, read_lefs(args.lef))

    if checks.failures:
        print(f"check_views: FAIL, {len(checks.failures)} of {checks.count} checks failed")
        sys.exit(1)
    print(f"check_views: PASS, {checks.count} checks")


if __name__ == "__main__":
    main()
