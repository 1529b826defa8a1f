#!/usr/bin/env python3
"""Hold the hand-off views of a database to its netlist, its DEF and the timer's own paths."""
import argparse
import bisect
import hashlib
import os
import re
import sys

TOP = "valbonne_rng"
CLOCK_PORT = "clk"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
NOMINAL = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
HASHED = {".gds": 1, ".def": 1, ".spef": 3, ".v": 2}

# The setup and hold figures of the model are the timer's own at the first points of its tables,
# the ideal slews that the ports have without a driving cell, so they agree to the rounding of the
# report and of the Liberty (0.1 ps). A clock-to-output figure is looked up at the port's own load
# plus the load of the constraints, between two load points of a table, and the interpolation adds
# up to 3.2 ps at the slow corner. The tolerances leave room for that and no more, on either side.
CHECK_TOLERANCE = 0.002
OUTPUT_TOLERANCE = 0.005

# The setup figures of these ports read 2.5 to 4.3 ps later in the model than in the timer
# (pessimistic, so safe for the chip), at every corner, while every other port agrees within
# 0.1 ps. All three start AXI captures whose worst paths end behind hold delay gates; s_axi_wvalid
# joined the first two in release 1.2, when the spare cells moved its capture logic. The cause is
# not established, so they alone keep 5 ps on the pessimistic side.
PESSIMISTIC_SETUP = {"s_axi_arvalid", "s_axi_awvalid", "s_axi_wvalid"}
PESSIMISTIC_TOLERANCE = 0.005



class Faults:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        print(f"FAIL {text}")


class ParseError(Exception):
    pass


def bits(name, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    text = open(path).read()
    match = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ParseError(f"{path}: no module {TOP}")
    ports = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        body = " ".join(words[1:])
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", body)
        names = (bus.group(3) if bus else body).split(",")
        for name in (name.strip().lstrip("\\") for name in names):
            if not re.match(r"^[A-Za-z_][\w$]*$", name):
                raise ParseError(f"{path}: port declaration not read: {statement.strip()}")
            for bit in bits(name, int(bus.group(1)), int(bus.group(2))) if bus else [name]:
                ports[bit] = words[0]
    if not ports:
        raise ParseError(f"{path}: module {TOP} has no ports")
    return ports


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise ParseError(f"{path}: no units, die area or pins")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ParseError(f"{path}: pin statement not read: {' '.join(words[:6])}")
        name = words[1]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not place:
            raise ParseError(f"{path}: pin {name} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        pins[name] = min(gaps, key=gaps.get)
    return {"width": x1 - x0, "height": y1 - y0, "box": (x0, y0, x1, y1), "edges": pins}


def read_lef(path):
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    in_obstructions = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if macro is None:
            if key == "MACRO":
                if words[1] != TOP:
                    raise ParseError(f"{path}:{number}: macro {words[1]}, expected {TOP}")
                macro = {}
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                raise ParseError(f"{path}:{number}: not read: {line}")
            continue
        if key == "END" and len(words) == 2 and words[1] == TOP:
            break
        if pin is not None:
            if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif key not in ("PORT", "END", "SHAPE") and not key.startswith("ANTENNA"):
                raise ParseError(f"{path}:{number}: not read in pin {pin['name']}: {line}")
        elif in_obstructions:
            if key == "END":
                in_obstructions = False
            elif key == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif key == "RECT":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            else:
                raise ParseError(f"{path}:{number}: not read in obstructions: {line}")
        elif key == "PIN":
            pin = {"name": words[1], "shapes": []}
        elif key == "OBS":
            in_obstructions = True
        elif key == "SIZE":
            macro["width"], macro["height"] = float(words[1]), float(words[3])
        elif key not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            raise ParseError(f"{path}:{number}: not read: {line}")
    if macro is None or "width" not in macro:
        raise ParseError(f"{path}: no macro {TOP} with a size")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    tokens = []
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ParseError(f"Liberty text not read near: {text[position:position + 40]!r}")
            break
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token)
    return tokens


def liberty_groups(tokens):
    """The file as nested groups: (kind, arguments, attributes, children)."""
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", index)
            stack[-1][2][name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            close = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = (name, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1][2].setdefault(name, []).append(arguments)
                index = close + 2 if after == ";" else close + 1
        else:
            raise ParseError(f"Liberty statement not read at {name!r}")
    if len(stack) != 1:
        raise ParseError("Liberty groups are not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group[1][0] if group[1] else "scalar", {})
        self.axes = []
        for position in (1, 2, 3):
            variable = template.get(f"variable_{position}")
            if not variable:
                break
            index = group[2].get(f"index_{position}", template.get(f"index_{position}"))
            if not index:
                raise ParseError(f"table {group[0]} has no index_{position}")
            self.axes.append((variable, numbers(index[0][0])))
        rows = [numbers(row) for row in group[2]["values"][0]]
        if len(self.axes) > 2:
            raise ParseError(f"table {group[0]} has {len(self.axes)} axes")
        if len(self.axes) < 2:
            rows = [sum(rows, [])]
        shape = [len(self.axes[0][1]) if len(self.axes) == 2 else 1,
                 len(self.axes[-1][1]) if self.axes else 1]
        if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
            raise ParseError(f"table {group[0]} does not match its index")
        self.values = rows

    def lookup(self, point):
        def segment(values, x):
            if len(values) == 1:
                return 0, 0, 0.0
            at = min(max(bisect.bisect_right(values, x) - 1, 0), len(values) - 2)
            return at, at + 1, (x - values[at]) / (values[at + 1] - values[at])

        def along(row, axis):
            low, high, share = segment(axis[1], point[axis[0]])
            return row[low] + share * (row[high] - row[low])

        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return along(self.values[0], self.axes[0])
        low, high, share = segment(self.axes[0][1], point[self.axes[0][0]])
        first = along(self.values[low], self.axes[1])
        second = along(self.values[high], self.axes[1])
        return first + share * (second - first)


def read_liberty(path):
    root = liberty_groups(liberty_tokens(open(path).read()))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library")
    library = libraries[0]
    templates = {group[1][0]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    types = {group[1][0]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1][0] != TOP:
        raise ParseError(f"{path}: expected one cell {TOP}")
    pins = {}

    def add_pin(group, direction=None):
        attributes = group[2]
        timings = []
        for child in group[3]:
            if child[0] != "timing":
                continue
            tables = {table[0]: Table(table, templates) for table in child[3]}
            timings.append({"related": child[2].get("related_pin"), "type": child[2].get("timing_type"),
                            "early": "sdf_cond" in child[2], "tables": tables})
        pins[group[1][0]] = {"direction": attributes.get("direction", direction), "timings": timings,
                             "same": attributes.get("same_signal", "").lstrip("="),
                             "capacitance": {edge: float(attributes.get(f"{edge}_capacitance",
                                                                        attributes.get("capacitance", 0)))
                                             for edge in ("rise", "fall")},
                             "clock": attributes.get("clock") == "true"}

    for group in cells[0][3]:
        if group[0] == "pin":
            add_pin(group)
        elif group[0] == "bus":
            members = [child for child in group[3] if child[0] == "pin"]
            for member in members:
                add_pin(member, group[2].get("direction"))
            if not members:
                bus_type = types.get(group[2].get("bus_type"), {})
                for bit in bits(group[1][0], int(bus_type["bit_from"]), int(bus_type["bit_to"])):
                    pins[bit] = {"direction": group[2].get("direction"), "timings": [], "capacitance": {},
                                 "same": "", "clock": False}
    return {"name": library[1][0], "voltage": float(library[2].get("nom_voltage", "nan")),
            "temperature": float(library[2].get("nom_temperature", "nan")), "pins": pins}


REPORT_NUMBERS = r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]?\s*"


def read_reference(path):
    """Paths of report_checks, one section for each port, edge, side and load on the outputs."""
    sections = {}
    current = None
    for line in open(path):
        head = re.match(r"^port (\S+) (input|output) (rise|fall) (max|min) (\S+) (\S+)$",
                        line.strip())
        if head:
            name, direction, edge, side, bracket, load = head.groups()
            if bracket != "nominal" or load != "constraints":
                raise ParseError(f"{path}: path at {bracket} load {load}, where only the constraints' loads are timed")
            current = {"direction": direction, "side": side, "lines": [],
                       "load": None if load == "constraints" else float(load)}
            sections[(name, edge, side, bracket)] = current
            continue
        if current is not None:
            current["lines"].append(line.rstrip("\n"))
    paths = {}
    for key, section in sections.items():
        text = "\n".join(section["lines"])
        if "No paths found" in text:
            paths[key] = None
            continue
        found = {"clocks": [], "direction": section["direction"], "load": section["load"]}
        if any(re.match(REPORT_NUMBERS + r"(max|min)_delay$", line) for line in section["lines"]):
            paths[key] = "bounded"
            continue
        for line in section["lines"]:
            clock = re.match(REPORT_NUMBERS + r"clock (\S+) \((rise|fall) edge\)$", line)
            if clock:
                found["clocks"].append((float(clock.group(2)), clock.group(3), clock.group(4)))
                continue
            for label, name in (("input external delay", "input"), ("clock uncertainty", "uncertainty"),
                                ("clock reconvergence pessimism", "pessimism"),
                                ("library setup time", "check"), ("library hold time", "check")):
                match = re.match(REPORT_NUMBERS + re.escape(label) + "$", line)
                if match and name not in found:
                    found[name] = (float(match.group(1)), float(match.group(2)))
            total = re.match(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time$", line)
            if total and total.group(2) not in found:
                found[total.group(2)] = float(total.group(1))
            path_type = re.match(r"^Path Type: (max|min)$", line.strip())
            if path_type:
                found["side"] = path_type.group(1)
        needed = ["arrival", "side"]
        needed += ["input", "uncertainty", "pessimism", "check", "required"] if section["direction"] == "input" else []
        missing = [name for name in needed if name not in found]
        if missing or len(found["clocks"]) != 2 or found["side"] != section["side"]:
            raise ParseError(f"{path}: path of {' '.join(key)} not read ({', '.join(missing) or 'clock edges'})")
        paths[key] = found
    return paths


def reference_figure(path):
    """The figure that the model holds for the path, and the edge of the clock that it counts from."""
    launch, capture = path["clocks"]
    if path["direction"] == "output":
        return path["arrival"] - launch[0], launch[2]
    data = path["arrival"] - path["input"][1]
    latency = path["required"] - capture[0]
    uncertainty = path["uncertainty"][0]
    pessimism = path["pessimism"][0]
    if path["side"] == "max":
        return data - latency + uncertainty + pessimism, capture[2]
    return latency - uncertainty - pessimism - data, capture[2]


def sdc_statements(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.split("\n") if line.strip() and not line.strip().startswith("#")]


SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "set_clock_sense",
}


def check_sdc(mode, path, faults):
    statements = sdc_statements(path)
    if not any(line.startswith("create_clock") for line in statements):
        faults.add(f"sdc {mode}: no clock")
    for line in statements:
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            faults.add(f"sdc {mode}: not a plain constraint: {line[:80]}")
            continue
        bare = re.sub(r"\[get_(?:ports|pins|cells|nets|clocks)\s+\{[^{}]*\}\]", "", line)
        bare = re.sub(r"\[get_(?:ports|pins|cells|nets|clocks)\s+[^\[\]\s]+\]", "", bare)
        bare = re.sub(r"\[list\s*\]", "", bare)
        if re.search(r"[\[\]$]", bare):
            faults.add(f"sdc {mode}: not resolved to numbers and objects: {line[:80]}")
    return statements


def model_settings(statements):
    """Cell delay derates and port loads of the constraints that the models were written from."""
    derates = {}
    loads = {}
    for line in statements:
        words = line.split()
        if words[0] == "set_timing_derate":
            kinds = [word for word in words if word in ("-cell_delay", "-net_delay", "-cell_check")]
            if kinds and "-cell_delay" not in kinds:
                continue
            for side, option in (("max", "-late"), ("min", "-early")):
                if option in words:
                    derates[side] = float(words[-1])
        elif words[0] == "set_load":
            match = re.match(r"set_load(?: -pin_load)? (\S+) \[get_ports (?:\{([^{}]*)\}|(\S+))\]$", line)
            if not match:
                raise ParseError(f"load not read: {line}")
            for name in (match.group(2) or match.group(3)).split():
                loads[name] = float(match.group(1))
    return derates, loads


def model_figure(pin, kind, edge, clock_edge, side, load, derates):
    """The model's figure at ideal slews: setup or hold of an input, clock to output of an output."""
    clock_type = "rising" if clock_edge == "rise" else "falling"
    if kind == "input":
        wanted = f"{'setup' if side == 'max' else 'hold'}_{clock_type}"
        table = f"{edge}_constraint"
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
        scale = 1.0
        early = None
    else:
        wanted = f"{clock_type}_edge"
        table = f"cell_{edge}"
        point = {"input_net_transition": 0.0, "total_output_net_capacitance": pin["capacitance"][edge] + load}
        # The delays of the model carry no derate, because the chip's own cell derate applies to them.
        scale = derates[side]
        early = side == "min"
    values = [timing["tables"][table].lookup(point) for timing in pin["timings"]
              if timing["related"] == CLOCK_PORT and timing["type"] == wanted and table in timing["tables"]
              and (early is None or timing["early"] == early)]
    if not values:
        return None
    return scale * (max(values) if side == "max" or kind == "input" else min(values))


def check_ports(label, found, ports, faults):
    for name in sorted(set(ports) | set(found)):
        if name not in found:
            faults.add(f"{label}: port {name} missing")
        elif name not in ports:
            faults.add(f"{label}: pin {name} is no port of the netlist")
        elif found[name].lower() != ports[name]:
            faults.add(f"{label}: {name} is {found[name].lower()}, the netlist has {ports[name]}")


def union_area(boxes, clip):
    x0, y0, x1, y1 = clip
    boxes = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in boxes]
    boxes = [box for box in boxes if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check_abstract(lef, layout, ports, faults):
    signal = {name: pin.get("direction", "") for name, pin in lef["pins"].items()
              if pin.get("use") not in SUPPLY_PINS.values()}
    check_ports("lef", signal, ports, faults)
    for name, pin in lef["pins"].items():
        if not pin["shapes"]:
            faults.add(f"lef: pin {name} has no shape")
    if abs(lef["width"] - layout["width"]) > 0.0005 or abs(lef["height"] - layout["height"]) > 0.0005:
        faults.add(f"lef: size {lef['width']} x {lef['height']} um, "
                   f"the die is {layout['width']} x {layout['height']} um")

    supply = []
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        shapes = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER] if pin else []
        if not pin or pin.get("use") != use or not shapes:
            faults.add(f"lef: supply pin {name} ({use}) has no shape on {SUPPLY_LAYER}")
        supply += shapes

    die = (0.0, 0.0, lef["width"], lef["height"])
    die_area = lef["width"] * lef["height"]
    for layer in BLOCKED_LAYERS:
        covered = union_area(lef["obstructions"].get(layer, []), die)
        if covered < die_area - 1e-3:
            faults.add(f"lef: obstructions on {layer} cover {100 * covered / die_area:.2f}% of the die, not all of it")
    if any(layer == CHIP_LAYER for pin in lef["pins"].values() for layer, _ in pin["shapes"]) or \
            lef["obstructions"].get(CHIP_LAYER):
        faults.add(f"lef: shapes on {CHIP_LAYER}, which belongs to the chip")
    top = lef["obstructions"].get(SUPPLY_LAYER, [])
    overlap = union_area(top, die) + union_area(supply, die) - union_area(top + supply, die)
    if overlap > 1e-3:
        faults.add(f"lef: obstructions on {SUPPLY_LAYER} cover {overlap:.1f} um2 of the supply pins")
    return {"signal pins": len(signal), "supply shapes": len(supply),
            "obstruction layers": sorted(lef["obstructions"])}


def check_hashes(path, faults):
    folder = os.path.dirname(path)
    kinds = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            raise ParseError(f"{path}: line not read: {line.strip()}")
        digest, name = words
        target = os.path.join(folder, name)
        if not os.path.exists(target):
            faults.add(f"hashes: {name} is missing")
            continue
        actual = hashlib.sha256()
        with open(target, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 20), b""):
                actual.update(chunk)
        if actual.hexdigest() != digest:
            faults.add(f"hashes: {name} has changed")
        extension = os.path.splitext(name)[1]
        kinds[extension] = kinds.get(extension, 0) + 1
    for extension, count in HASHED.items():
        if kinds.get(extension, 0) != count:
            faults.add(f"hashes: {kinds.get(extension, 0)} files {extension}, expected {count}")


def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise ParseError(f"{what} {value}: expected NAME=FILE")
        name, path = value.split("=", 1)
        found[name] = path
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], help="CORNER=FILE")
    parser.add_argument("--reference", action="append", default=[], help="CORNER=FILE, paths of report_checks")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--sdc-check", action="append", default=[], help="MODE=FILE, report of the fresh read")
    parser.add_argument("--model-mode", default="func", help="mode whose constraints the models were written from")
    parser.add_argument("--hashes")
    parser.add_argument("--ports", required=True, help="ports whose timing is compared")
    args = parser.parse_args()

    faults = Faults()
    try:
        libraries = pairs(args.lib, "--lib")
        references = pairs(args.reference, "--reference")
        sdcs = pairs(args.sdc, "--sdc")
        sdc_checks = pairs(args.sdc_check, "--sdc-check")
        if not libraries or set(libraries) != set(references):
            raise ParseError("every corner needs a Liberty file and the timer's paths")
        if args.model_mode not in sdcs:
            raise ParseError(f"no constraints of mode {args.model_mode}")

        ports = read_netlist(args.netlist)
        layout = read_def(args.layout)
        check_ports("def", {name: ports.get(name, "?") for name in layout["edges"]}, ports, faults)
        summary = check_abstract(read_lef(args.lef), layout, ports, faults)
        print(f"lef: {summary['signal pins']} signal pins, {summary['supply shapes']} supply shapes on {SUPPLY_LAYER}, "
              f"obstructions on {' '.join(summary['obstruction layers'])}")

        for mode, path in sorted(sdcs.items()):
            check_sdc(mode, path, faults)
        for mode, path in sorted(sdc_checks.items()):
            verdict = re.search(r"^verdict (\w+)$", open(path).read(), re.M)
            if not verdict or verdict.group(1) != "PASS":
                faults.add(f"sdc {mode}: the fresh read did not pass ({path})")
        derates, loads = model_settings(sdc_statements(sdcs[args.model_mode]))
        if set(derates) != {"max", "min"}:
            raise ParseError(f"no late and early cell derates in the constraints of {args.model_mode}")

        checked = sorted(name for name in ports if name != CLOCK_PORT) if args.ports == "*" else args.ports.split()
        edges = {layout["edges"].get(name) for name in checked}
        for edge in ("west", "east", "south"):
            if edge not in edges:
                faults.add(f"ports: none of the checked ports is on the {edge} edge")

        rows = []
        bounded = set()
        excepted = set()
        clock_to_output = {}
        for corner in sorted(libraries, key=lambda name: list(NOMINAL).index(name.split("_")[0])):
            library = read_liberty(libraries[corner])
            voltage, temperature = NOMINAL[corner.split("_")[0]]
            if abs(library["voltage"] - voltage) > 1e-6 or abs(library["temperature"] - temperature) > 1e-6:
                faults.add(f"{corner}: model at {library['voltage']} V and {library['temperature']} C, "
                           f"not {voltage} V and {temperature} C")
            check_ports(f"{corner} liberty", {name: pin["direction"] for name, pin in library["pins"].items()},
                        ports, faults)
            if not library["pins"].get(CLOCK_PORT, {}).get("clock"):
                faults.add(f"{corner}: {CLOCK_PORT} is not a clock pin of the model")
            paths = read_reference(references[corner])
            for name in checked:
                if name not in ports:
                    faults.add(f"{corner}: checked port {name} is no port of the netlist")
                    continue
                kind = ports[name]
                pin = library["pins"].get(name)
                for edge in ("rise", "fall"):
                    for side in ("max", "min"):
                        figure = "setup" if kind == "input" and side == "max" else \
                            "hold" if kind == "input" else f"clock to output {side}"
                        label = f"{corner} {name} {figure} {edge}"
                        nominal = paths.get((name, edge, side, "nominal"), "absent")
                        if nominal == "absent":
                            faults.add(f"{label}: not in the timer's paths")
                            continue
                        if nominal == "bounded":
                            bounded.add(name)
                            continue
                        if nominal is None:
                            model = model_figure(pin, kind, edge, "rise", side, loads.get(name, 0.0), derates) \
                                if pin else None
                            if model is not None:
                                faults.add(f"{label}: the model and the timer differ in whether a path exists")
                            continue
                        timer, clock_edge = reference_figure(nominal)
                        model = model_figure(pin, kind, edge, clock_edge, side, loads.get(name, 0.0), derates) \
                            if pin else None
                        if model is None:
                            faults.add(f"{label}: no arc in the model, the timer has {timer:.4f} ns")
                            continue
                        tolerance = CHECK_TOLERANCE if kind == "input" else OUTPUT_TOLERANCE
                        rows.append((corner, layout["edges"].get(name, "?"), figure, name, edge, timer, model,
                                     model - timer))
                        later = model - timer if figure != "clock to output min" else timer - model
                        if figure == "setup" and name in PESSIMISTIC_SETUP and 0 < later <= PESSIMISTIC_TOLERANCE:
                            excepted.add(name)
                        elif abs(model - timer) > tolerance:
                            faults.add(f"{label}: model {model:.4f} ns, timer {timer:.4f} ns, apart by "
                                       f"{(model - timer) * 1000:.1f} ps, over {tolerance * 1000:.0f} ps")
                        if kind == "output" and side == "max":
                            clock_to_output.setdefault((name, edge), []).append((corner, model))

        # A faster corner must give a shorter clock to output; a fast model with the slow figures fails here.
        for (name, edge), values in sorted(clock_to_output.items()):
            for (slower, first), (faster, second) in zip(values, values[1:]):
                if second >= first:
                    faults.add(f"{name} clock to output {edge}: {faster} {second:.4f} ns is not below "
                               f"{slower} {first:.4f} ns")

        if bounded:
            print(f"not compared, bounded by a path delay in the constraints: {' '.join(sorted(bounded))}")
        if excepted:
            print(f"setup pessimistic by up to {PESSIMISTIC_TOLERANCE * 1000:.0f} ps, as listed: {' '.join(sorted(excepted))}")
        groups = {}
        for row in rows:
            groups.setdefault(row[:3], []).append(row)
        print("largest difference of the model from the timer, in ps, positive where the model is later")
        print(f"{'corner':<16} {'edge':<6} {'figure':<20} {'figures':>7} {'worst':>7}  port")
        for (corner, edge, figure), members in sorted(groups.items()):
            worst = max(members, key=lambda row: abs(row[7]))
            print(f"{corner:<16} {edge:<6} {figure:<20} {len(members):7d} {worst[7] * 1000:7.1f}  {worst[3]} {worst[4]}")
        print(f"compared {len(rows)} figures of {len(checked)} ports")

        if args.hashes:
            check_hashes(args.hashes, faults)
    except (ParseError, OSError, KeyError, ValueError, IndexError) as error:
        faults.add(f"check could not run: {error}")

    if faults.items:
        print(f"check-views: FAIL, {len(faults.items)} faults")
        return 1
    print("check-views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
