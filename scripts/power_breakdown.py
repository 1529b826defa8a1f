#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# Registers, macros and instantiated gates keep the names of their units, and the longest
# matching prefix wins. The flow's own cells are named by the step that placed them.
UNITS = [
    ("u_search.u_butterfly.", "butterfly"),
    ("u_search.u_spec_", "spectrum banks"),
    ("u_search.u_twiddle.", "twiddle table"),
    ("u_search.", "search control"),
    ("u_ch0.u_fold.", "ch0 fold lanes and banks"),
    ("u_ch0.u_nco.", "ch0 nco"),
    ("u_ch0.u_tracker.", "ch0 tracker"),
    ("u_ch0.u_loop.", "ch0 code loop"),
    ("u_ch0.", "ch0 input and sequence"),
    ("u_ch1.u_fold.", "ch1 fold lanes and banks"),
    ("u_ch1.u_nco.", "ch1 nco"),
    ("u_ch1.u_tracker.", "ch1 tracker"),
    ("u_ch1.u_loop.", "ch1 code loop"),
    ("u_ch1.", "ch1 input and sequence"),
    ("u_regs.", "register file"),
    ("u_axi.", "axi"),
    ("u_results.", "results"),
    ("u_clocks.", "clocks and unit gates"),
    ("spare_", "spare cells"),
    ("scan_lockup", "scan"),
    ("scan_en_buf", "scan"),
]

# output ports, by the unit that drives them
PORT_UNITS = [
    ("res_", "results"),
    ("s_axi_", "axi"),
    ("axi_phase", "clocks and unit gates"),
    ("scan_out", "scan"),
]

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("macro", "sequential", "clock", "combinational")
FIGURES = ("power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
           "leakage_power_mw", "workload_ns")
PHASES = ("both_folding", "one_folding", "search_busy", "tracking", "idle", "total")
TOLERANCE = 0.001
WAYS = {
    "name": "by name",
    "gate": "inferred gates, by their registers",
    "tree": "clock tree, by root",
    "tracing": "by tracing",
    "split": "of these, split among units",
}


class Refused(Exception):
    pass


def unit_of_name(name, table):
    found = [(len(prefix), unit) for prefix, unit in table if name.startswith(prefix)]
    return max(found)[1] if found else None


def read_text(path, what):
    if not os.path.isfile(path):
        raise Refused(f"{what} {path} is missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Refused(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Refused(f"{where}: '{text}' is not a finite number")
    return value


# per-instance power
def read_instances(path):
    lines = read_text(path, "instance table").splitlines()
    if not lines:
        raise Refused(f"{path} is empty")
    header = lines[0].split("\t")
    for column in COLUMNS:
        if column not in header:
            raise Refused(f"{path}: missing column {column} (header: {' '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[index["instance"]] or not fields[index["cell"]]:
            raise Refused(f"{path} line {line_number}: cannot parse '{line[:80]}'")
        where = f"{path} line {line_number}"
        values = {column: number(fields[index[column]], where) for column in COLUMNS[2:]}
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(parts - values["total_w"]) > 1e-6 * max(abs(parts), abs(values["total_w"])) + 1e-15:
            raise Refused(f"{where}: total_w is not the sum of internal, switching and leakage power")
        name = fields[index["instance"]]
        if name in rows:
            raise Refused(f"{where}: instance {name} is listed twice")
        rows[name] = (fields[index["cell"]], values)
    if not rows:
        raise Refused(f"{path} lists no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Refused(f"{path}: cannot parse ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Refused(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Refused(f"{path} has no figure {name}; the power check did not finish")
    if figures["power_mw"] <= 0:
        raise Refused(f"{path}: power_mw is {figures['power_mw']}")
    return report, figures


# The report's kinds come from the timer's own lists in the power folder: registers, and
# instances whose output carries a clock. A later clock entry overrides a register entry.
def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    for line_number, line in enumerate(read_text(path, "clock and register list").splitlines(), 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("sequential", "clock"):
            groups[fields[2]] = fields[1]
        elif len(fields) == 4 and fields[0] == "CLOCK" and fields[3].isdigit():
            clocks[fields[1]] = (number(fields[2], f"{path} line {line_number}") * 1e9, int(fields[3]))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            raise Refused(f"{path} line {line_number}: cannot parse '{line[:80]}'")
    if not finished:
        raise Refused(f"{path} has no end line; the timer did not finish")
    if not groups:
        raise Refused(f"{path} lists no register")
    if not clocks:
        raise Refused(f"{path} lists no clock")
    return groups, clocks


# Liberty, for pin directions and cell kinds only
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[(){}:;,]|\\\s*\n|[^\s(){}:;,"\\]+', re.S)


def read_liberty(path, macro):
    text = read_text(path, "Liberty file")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    cells = {}
    stack = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if not stack:
                raise Refused(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            arguments = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            after = tokens[end + 1] if end + 1 < count else ""
            if after == "{":
                stack.append((token, arguments))
                depth = [kind for kind, _ in stack]
                if token == "cell" and arguments:
                    cells[arguments[0]] = {"pins": {}, "sequential": False, "gate": False, "macro": macro}
                elif "cell" in depth:
                    cell = cells[stack[depth.index("cell")][1][0]]
                    if token in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                        cell["sequential"] = True
                    elif token == "memory":
                        cell["macro"] = True
                position = end + 2
            else:
                position = end + 1
            continue
        if following == ":":
            value = tokens[position + 2].strip('"') if position + 2 < count else ""
            depth = [kind for kind, _ in stack]
            if "cell" in depth:
                cell = cells[stack[depth.index("cell")][1][0]]
                if token == "clock_gating_integrated_cell":
                    cell["gate"] = True
                    cell["sequential"] = True
                elif token == "direction" and len(stack) == depth.index("cell") + 2 \
                        and stack[-1][0] in ("pin", "bus", "bundle"):
                    for pin in stack[-1][1]:
                        cell["pins"][pin] = value
            position += 3
            continue
        position += 1
    if stack:
        raise Refused(f"{path}: unbalanced braces")
    if not cells:
        raise Refused(f"{path} holds no cell")
    return cells


# structural Verilog
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                           r"|\d+|[()\[\]{}.,;:=#]|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "netlist")
        self.tokens = [(match.group(), match.start()) for match in VERILOG_TOKEN.finditer(self.text)
                       if not match.group().startswith(("//", "/*"))]
        self.position = 0
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.module = None
        self.parse()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def refuse(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise Refused(f"{self.path} line {self.line(offset)}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.refuse("unexpected end of file")
        token = self.tokens[self.position][0]
        if expected is not None and token != expected:
            self.refuse(f"cannot parse: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.refuse(f"cannot parse: expected a name, found '{token}'")
        return token

    def parse(self):
        if self.peek() != "module":
            self.refuse("cannot parse: no module")
        self.take("module")
        self.module = self.name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token == "assign":
                self.assign()
            elif token:
                self.instance()
            else:
                self.refuse("no endmodule")
        if self.position != len(self.tokens):
            self.refuse("cannot parse: a second module; the breakdown reads a flat netlist")

    def bounds(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self):
        kind = self.take()
        width = self.bounds() if self.peek() == "[" else None
        while True:
            net = self.name()
            if width:
                self.ranges[net] = width
            bits = self.bits(net)
            if kind in ("input", "inout"):
                self.inputs.update(bits)
            if kind in ("output", "inout"):
                self.outputs.update(bits)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def bits(self, net):
        if net not in self.ranges:
            return [net]
        high, low = self.ranges[net]
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return nets
        if re.match(r"\d*'", token) or token.isdigit():
            self.take()
            return []
        net = self.name()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{net}[{high}]"]
        return self.bits(net)

    def assign(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.refuse("cannot parse: an assign of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        cell = self.name()
        if self.peek() == "#":
            self.refuse(f"cannot parse: parameters on {cell}")
        name = self.name()
        if name in self.instances:
            self.refuse(f"instance {name} is declared twice")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def canonical(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


class Design:
    def __init__(self, netlist, cells, groups, clock_sources):
        self.netlist = netlist
        self.cells = cells
        self.groups = groups
        self.clock_sources = clock_sources
        self.drivers = {}
        self.loads = {}
        self.output_ports = {netlist.canonical(net) for net in netlist.outputs}
        self.input_ports = {netlist.canonical(net) for net in netlist.inputs}
        self.outputs_of = {}
        self.inputs_of = {}
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                raise Refused(f"no Liberty for cell {cell} (instance {name})")
            self.outputs_of[name] = []
            self.inputs_of[name] = []
            for pin, nets in pins.items():
                direction = library["pins"].get(pin)
                if direction is None:
                    raise Refused(f"cell {cell} has no pin {pin} (instance {name})")
                for net in (netlist.canonical(net) for net in nets):
                    if direction in ("output", "inout"):
                        self.drivers.setdefault(net, []).append(name)
                        self.outputs_of[name].append(net)
                    if direction in ("input", "inout"):
                        self.loads.setdefault(net, []).append(name)
                        self.inputs_of[name].append(net)
        self.traced = {}
        self.gate_units = {}
        self.roots = {}

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def kind(self, name, cell):
        if cell["macro"]:
            return "macro"
        return self.groups.get(name, "combinational")

    # rule that assigns an instance
    def role(self, name):
        cell = self.cell(name)
        named = unit_of_name(name, UNITS)
        if named:
            return "named", named
        if cell["gate"]:
            return "gate", None
        if cell["sequential"] or cell["macro"]:
            raise Refused(f"register or macro {name} ({self.netlist.instances[name][0]}) matches no unit of the table")
        if self.groups.get(name) == "clock":
            return "tree", None
        if not self.outputs_of[name]:
            return "fill", None
        return "traced", None

    def port_unit(self, net):
        port = re.sub(r"\[\d+\]$", "", net)
        unit = unit_of_name(port, PORT_UNITS)
        if unit is None:
            raise Refused(f"output port {net} matches no unit of the port table")
        return unit

    # units of the registers below a clock gate
    def gate_unit(self, gate):
        if gate in self.gate_units:
            return self.gate_units[gate]
        units = set()
        pending = list(self.outputs_of[gate])
        seen = set(pending)
        while pending:
            net = pending.pop()
            if net in self.output_ports:
                units.add(self.port_unit(net))
            for load in self.loads.get(net, []):
                role, named = self.role(load)
                if role == "named":
                    units.add(named)
                elif role == "gate":
                    units.update(self.gate_unit(load))
                elif role in ("tree", "traced"):
                    for output in self.outputs_of[load]:
                        if output not in seen:
                            seen.add(output)
                            pending.append(output)
        if not units:
            raise Refused(f"clock gate {gate} clocks no register, macro or port")
        self.gate_units[gate] = frozenset(units)
        return self.gate_units[gate]

    # units that a cell output reaches
    def trace(self, start):
        if start in self.traced:
            return self.traced[start]
        visiting = {start}
        stack = [(start, iter(self.fanout(start)), set())]
        while stack:
            name, loads, units = stack[-1]
            advanced = False
            for kind, item in loads:
                if kind == "unit":
                    units.update(item)
                    continue
                if item in self.traced:
                    units.update(self.traced[item])
                    continue
                if item in visiting:
                    raise Refused(f"combinational loop through {item} and {name}: cell {start} cannot be traced")
                visiting.add(item)
                stack.append((item, iter(self.fanout(item)), set()))
                advanced = True
                break
            if advanced:
                continue
            stack.pop()
            visiting.discard(name)
            if not units:
                floating = [net for net in self.outputs_of[name] if not self.loads.get(net) and net not in self.output_ports]
                reason = f"its output {floating[0]} drives nothing" if floating else "it reaches only cells without a unit"
                raise Refused(f"cell {name} reaches no register, macro or port: {reason}")
            self.traced[name] = frozenset(units)
            if stack:
                stack[-1][2].update(units)
        return self.traced[start]

    def fanout(self, name):
        for net in self.outputs_of[name]:
            if net in self.output_ports:
                yield "unit", {self.port_unit(net)}
            for load in self.loads.get(net, []):
                role, named = self.role(load)
                if role == "named":
                    yield "unit", {named}
                elif role == "gate":
                    yield "unit", self.gate_unit(load)
                elif role == "tree":
                    yield "unit", {self.tree_label(load)[0]}
                elif role == "traced":
                    yield "cell", load

    # The root of a clock-tree cell is the port or instantiated gate above it. Inferred gates
    # are passed through, and the cell is marked as hanging below one.
    def tree_label(self, name, visiting=None):
        if name in self.roots:
            return self.roots[name]
        visiting = visiting or set()
        if name in visiting:
            raise Refused(f"clock-tree loop through {name}")
        visiting.add(name)
        drivers = []
        for net in self.inputs_of[name]:
            if net in self.input_ports and net in self.clock_sources:
                drivers.append(("port", net))
            for driver in self.drivers.get(net, []):
                if self.groups.get(driver) == "clock" or self.cell(driver)["gate"]:
                    drivers.append(("cell", driver))
        if not drivers:
            raise Refused(f"clock-tree cell {name} hangs below no clock port or gate")
        kind, driver = drivers[0]
        if kind == "port":
            self.roots[name] = (f"clock tree, port {driver}", False)
        elif self.role(driver)[0] == "named":
            self.roots[name] = (f"clock tree, {re.sub(r'[.]u_cell$', '', driver)}", False)
        elif self.role(driver)[0] == "gate":
            self.roots[name] = (self.tree_label(driver, visiting)[0], True)
        else:
            self.roots[name] = self.tree_label(driver, visiting)
        return self.roots[name]


def read_phases(path):
    phases = {}
    for line_number, line in enumerate(read_text(path, "phase list").splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] != "PHASE" or not fields[2].isdigit():
            raise Refused(f"{path} line {line_number}: cannot parse '{line[:80]}'")
        phases[fields[1]] = int(fields[2])
    for name in PHASES:
        if name not in phases:
            raise Refused(f"{path} has no phase {name}")
    if phases["total"] <= 0:
        raise Refused(f"{path}: the workload ran no cycle")
    return phases


# A figure below the last digit is shown as such, so that no row reads as zero.
def shown(value, digits=3):
    if value >= 0.5 * 10 ** -digits:
        return f"{value:.{digits}f}"
    return f"<{10 ** -digits:.{digits}f}"


def milliwatts(value):
    return shown(value * 1e3)


def figure(value, digits=3):
    return shown(value, digits) if value else "-"


def percent(value, total):
    return shown(100 * value / total, 1) + "%"


class Breakdown:
    def __init__(self, instances, design):
        self.units = {}
        self.trees = {}
        self.kinds = {kind: 0.0 for kind in KINDS}
        self.ways = {way: 0.0 for way in WAYS}
        self.fill = 0
        self.fill_power = 0.0
        self.cells = 0
        self.total = sum(values["total_w"] for _, values in instances.values())
        self.leakage = sum(values["leakage_w"] for _, values in instances.values())
        for name, (cell_name, values) in instances.items():
            self.add(design, name, cell_name, values)

    def add(self, design, name, cell_name, values):
        power = values["total_w"]
        if name not in design.netlist.instances:
            self.kinds["combinational"] += power
            self.fill += 1
            self.fill_power += power
            return
        kind = design.kind(name, design.cells[cell_name])
        self.kinds[kind] += power
        role, named = design.role(name)
        if role == "fill":
            self.fill += 1
            self.fill_power += power
            return
        self.cells += 1
        if role == "named":
            units = {named}
            self.ways["name"] += power
        elif role == "gate":
            units = design.gate_unit(name)
            self.ways["gate"] += power
        elif role == "tree":
            label, below_gate = design.tree_label(name)
            units = {label}
            self.ways["tree"] += power
            tree = self.trees.setdefault(label, [0, 0.0, 0, 0.0])
            tree[0] += 1
            tree[1] += power
            if below_gate:
                tree[2] += 1
                tree[3] += power
        else:
            units = design.trace(name)
            self.ways["tracing"] += power
        if len(units) > 1:
            self.ways["split"] += power
        for unit in units:
            row = self.units.setdefault(unit, {"cells": 0.0, "leakage": 0.0, **{kind: None for kind in KINDS}})
            row["cells"] += 1 / len(units)
            row[kind] = (row[kind] or 0.0) + power / len(units)
            row["leakage"] += values["leakage_w"] / len(units)

    def check(self, figures):
        if self.total <= 0:
            raise Refused("the instances draw no power")
        reported = figures["power_mw"] / 1e3
        if abs(self.total - reported) > TOLERANCE * reported:
            raise Refused(f"the instances add up to {self.total * 1e3:.4f} mW, the report gives {reported * 1e3:.4f} mW")
        for kind in KINDS:
            figure = figures[f"{kind}_power_mw"] / 1e3
            if abs(self.kinds[kind] - figure) > TOLERANCE * reported:
                raise Refused(f"{kind} power adds up to {self.kinds[kind] * 1e3:.4f} mW, the report gives {figure * 1e3:.4f} mW")
        if abs(self.leakage - figures["leakage_power_mw"] / 1e3) > TOLERANCE * reported:
            raise Refused(f"leakage adds up to {self.leakage * 1e3:.4f} mW, the report gives {figures['leakage_power_mw']:.4f} mW")
        assigned = sum(row_total(row) for row in self.units.values())
        if abs(assigned + self.fill_power - self.total) > 1e-9 * self.total:
            raise Refused(f"{(self.total - assigned - self.fill_power) * 1e3:.4f} mW was left out of the units")


def row_total(row):
    return sum(row[kind] or 0.0 for kind in KINDS)


def write(breakdown, figures, phases, clocks, width):
    total = breakdown.total
    print(f"{'unit':<{width}}{'cells':>8}{'macro':>9}{'sequential':>12}{'clock':>9}{'combinational':>15}"
          f"{'total':>9}{'share':>8}{'leakage':>10}")
    for unit, row in sorted(breakdown.units.items(), key=lambda item: -row_total(item[1])):
        kinds = [milliwatts(row[kind]) if row[kind] is not None else "-" for kind in KINDS]
        print(f"{unit:<{width}}{row['cells']:>8.0f}{kinds[0]:>9}{kinds[1]:>12}{kinds[2]:>9}{kinds[3]:>15}"
              f"{milliwatts(row_total(row)):>9}{percent(row_total(row), total):>8}{shown(row['leakage'] * 1e3, 4):>10}")
    sums = [figure(breakdown.kinds[kind] * 1e3) for kind in KINDS]
    print(f"{'total':<{width}}{breakdown.cells:>8}{sums[0]:>9}{sums[1]:>12}{sums[2]:>9}{sums[3]:>15}"
          f"{milliwatts(total):>9}{'100.0%':>8}{figure(breakdown.leakage * 1e3, 4):>10}")
    reported = [figure(figures[f"{kind}_power_mw"]) for kind in KINDS]
    print(f"{'sign-off report':<{width}}{'':>8}{reported[0]:>9}{reported[1]:>12}{reported[2]:>9}"
          f"{reported[3]:>15}{figure(figures['power_mw']):>9}{'':>8}{figure(figures['leakage_power_mw'], 4):>10}")
    difference = 100 * (total * 1e3 - figures["power_mw"]) / figures["power_mw"]
    print(f"difference {difference:+.4f}% (limit {100 * TOLERANCE:.1f}%)")
    print()

    # how the power was assigned
    print(f"{'assigned':<{width}}{'':>8}{'total':>9}{'share':>8}")
    for way, text in WAYS.items():
        power = breakdown.ways[way]
        print(f"{text:<{width}}{'':>8}{milliwatts(power):>9}{percent(power, total):>8}")
    if breakdown.fill_power > 0:
        print(f"{'unassigned':<{width}}{breakdown.fill:>8}{milliwatts(breakdown.fill_power):>9}"
              f"{percent(breakdown.fill_power, total):>8}  (cells without outputs)")
    else:
        print(f"{'unassigned':<{width}}none: every cell with power has a unit, and the {breakdown.fill} fill cells draw none")
    print()

    # clock tree by root
    print(f"{'clock tree by root':<{width}}{'cells':>8}{'total':>9}{'below inferred gates':>24}")
    for label, (count, power, below_count, below_power) in sorted(breakdown.trees.items(), key=lambda item: -item[1][1]):
        below = f"{below_count} cells {milliwatts(below_power)}" if below_count else "-"
        print(f"{label:<{width}}{count:>8}{milliwatts(power):>9}{below:>24}")

    # phases of the workload
    if phases:
        print()
        print(f"{'workload phases':<{width}}{'cycles':>10}{'share':>8}  (phases overlap, idle is in none)")
        for name in PHASES:
            print(f"{name:<{width}}{phases[name]:>10}{100 * phases[name] / phases['total']:>7.1f}%")
        # the clock with the most registers
        name, (period, _) = max(clocks.items(), key=lambda item: item[1][1])
        cycles = figures["workload_ns"] / period
        print(f"{'power run':<{width}}{cycles:>10.0f}{'':>8}  (the report's workload_ns in periods of {name}, {period:.3f} ns)")
        if abs(cycles - phases["total"]) > 0.01 * cycles:
            print("note: the phase run and the power run differ by more than 1% in length")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of one level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty, for pin directions")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of the macros")
    parser.add_argument("--level", default="")
    parser.add_argument("--phases", help="PHASE lines of the workload run")
    arguments = parser.parse_args()

    try:
        instances = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
        report, figures = read_report(os.path.join(arguments.run, "report.json"))
        groups, clocks = read_groups(os.path.join(arguments.run, "power", "clocks.log"))
        phases = read_phases(arguments.phases) if arguments.phases else None
        cells = {}
        for path in arguments.liberty:
            cells.update(read_liberty(path, False))
        for path in arguments.macro_liberty:
            cells.update(read_liberty(path, True))
        netlist = Netlist(arguments.netlist)
        if report.get("top") and report["top"] != netlist.module:
            raise Refused(f"the netlist holds {netlist.module}, the report {report['top']}")
        design = Design(netlist, cells, groups, set(clocks))

        # the two lists must hold the same cells, but for fill, which only the layout has
        missing = sorted(set(netlist.instances) - set(instances))
        if missing:
            raise Refused(f"{len(missing)} netlist instances have no power, for example {missing[0]}")
        extra = sorted(name for name in set(instances) - set(netlist.instances)
                       if instances[name][0] not in cells or "output" in cells[instances[name][0]]["pins"].values())
        if extra:
            raise Refused(f"{len(extra)} instances of the power table are not in the netlist, for example {extra[0]}")

        breakdown = Breakdown(instances, design)
        breakdown.check(figures)
    except Refused as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1

    title = report.get("name") or netlist.module
    print(f"power by unit and kind in mW, {title}{' ' + arguments.level if arguments.level else ''}")
    print(f"run {arguments.run}, netlist {arguments.netlist}, workload {figures['workload_ns'] / 1e3:.1f} us")
    print("a numbered cell is split equally among the units that its output reaches")
    print("each kind includes its leakage, which is also shown alone, and '-' marks a unit without cells of that kind")
    print()
    width = max(len(unit) for unit in breakdown.units) + 2
    write(breakdown, figures, phases, clocks, width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
