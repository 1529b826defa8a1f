#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

PORTS = ("A", "B")
STATES = tuple(f"{value:03b}" for value in range(8))
READ = "101"
WRITE = "110"
IDLE = "000"
UNKNOWN = "xxx"
COUNT_LINE = re.compile(r"MACRO (\S+) ([AB]) ([01]{3}|xxx|late) (\d+)")
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE_UNITS = {"1V": 1.0, "1mV": 1e-3}


class Refused(Exception):
    pass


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


# monitor output
def read_counts(path):
    counts = {}
    for line_number, line in enumerate(read_text(path, "monitor output").splitlines(), 1):
        line = line.strip()
        match = COUNT_LINE.fullmatch(line)
        if not match:
            raise Refused(f"{path} line {line_number} is not MACRO <instance> <port> <state> <count>: '{line[:80]}'")
        instance, port, state, count = match[1], match[2], match[3], int(match[4])
        if state == "late":
            raise Refused(f"{path} line {line_number}: {instance} port {port} had {count} clock edges with an "
                          f"unknown enable after a known state")
        states = counts.setdefault(instance, {}).setdefault(port, {})
        if state in states:
            raise Refused(f"{path} line {line_number}: {instance} port {port} state {state} is counted twice")
        states[state] = count
    if not counts:
        raise Refused(f"{path} holds no monitor line")
    return counts


# sign-off run
def read_instances(path):
    lines = read_text(path, "instance table").splitlines()
    if not lines:
        raise Refused(f"{path} is empty")
    header = lines[0].split("\t")
    for column in ("instance", "cell", "total_w"):
        if column not in header:
            raise Refused(f"{path}: missing column {column}")
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Refused(f"{path} line {line_number}: cannot parse '{line[:80]}'")
        row = dict(zip(header, fields))
        rows[row["instance"]] = (row["cell"], number(row["total_w"], f"{path} line {line_number}"))
    return rows


def read_figure(path, name):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Refused(f"{path}: cannot parse ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    value = figures.get(name) if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or not value > 0:
        raise Refused(f"report.json has no figure {name} ({path})")
    return float(value)


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\s*\n|[(){}:;,]|(?:[^\s(){}:;,"\\\[]|\[[^\]]*\])+',
                           re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = read_text(path, "Liberty")
    tokens = []
    line = 1
    last = 0
    for match in LIBERTY_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        if not match.group().startswith(("/*", "//", "\\")):
            tokens.append((match.group(), line))

    position = 0

    def fail(message):
        where = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise Refused(f"{path} line {where}: {message}")

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position][0]
        if expected is not None and token != expected:
            fail(f"'{expected}' expected, found '{token}'")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while True:
            if position >= len(tokens):
                fail("unclosed '('")
            if tokens[position][0] == ")":
                break
            token = take()
            if token != ",":
                values.append(unquote(token))
        take(")")
        return values

    def body(group):
        nonlocal position
        take("{")
        while True:
            if position >= len(tokens):
                fail(f"group {group.kind} is not closed")
            token, line = tokens[position]
            if token == "}":
                position += 1
                return
            if token == ";":
                position += 1
                continue
            name = take()
            following = tokens[position][0] if position < len(tokens) else None
            if following == ":":
                take(":")
                # a missing semicolon at the end of the line is tolerated, as the timers do
                words = []
                while position < len(tokens) and tokens[position][0] not in (";", "}") \
                        and tokens[position][1] == line:
                    words.append(unquote(take()))
                group.attributes[name] = " ".join(words)
            elif following == "(":
                values = arguments()
                if position < len(tokens) and tokens[position][0] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = values
            else:
                fail(f"cannot parse '{name}'")

    root = Group("file", [])
    while position < len(tokens):
        name = take()
        child = Group(name, arguments())
        body(child)
        root.groups.append(child)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Refused(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def energy_unit_pj(library, path):
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit")
    if not isinstance(capacitance, list) or len(capacitance) != 2 or capacitance[1].lower() not in CAPACITANCE_UNITS:
        raise Refused(f"{path} has no capacitive_load_unit that this script knows")
    if voltage not in VOLTAGE_UNITS:
        raise Refused(f"{path} has no voltage_unit that this script knows")
    farads = number(capacitance[0], f"{path} capacitive_load_unit") * CAPACITANCE_UNITS[capacitance[1].lower()]
    return farads * VOLTAGE_UNITS[voltage] ** 2 / 1e-12


# when expressions: ! and ' negate, & * and a space are and, ^ is xor, | + are or
WHEN_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*^|+()])")


def evaluate_when(expression, values, where):
    tokens = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match:
            raise Refused(f"{where}: cannot parse when '{expression}'")
        tokens.append(match[1])
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        token = peek()
        if token is None:
            raise Refused(f"{where}: when '{expression}' ends early")
        index += 1
        return token

    def factor():
        token = take()
        if token == "!":
            value = not factor()
        elif token == "(":
            value = disjunction()
            if take() != ")":
                raise Refused(f"{where}: unbalanced when '{expression}'")
        elif token in ("0", "1"):
            value = token == "1"
        elif token[0].isalpha() or token[0] == "_":
            if token not in values:
                raise Refused(f"{where}: when '{expression}' names {token}, which the monitor does not count")
            value = values[token]
        else:
            raise Refused(f"{where}: cannot parse when '{expression}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = factor()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            value = factor() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if index != len(tokens):
        raise Refused(f"{where}: cannot parse when '{expression}'")
    return result


def scalar(group, kind, where):
    tables = group.find(kind)
    if len(tables) != 1:
        raise Refused(f"{where} has {len(tables)} {kind} tables, not one")
    values = tables[0].attributes.get("values")
    if not isinstance(values, list) or len(values) != 1 or "," in values[0]:
        raise Refused(f"{where}: {kind} is not a single value")
    return number(values[0], where)


# energy of one rising clock edge in pJ, for each state of each port of the cell
def read_cell_energies(path):
    library = parse_liberty(path)
    unit = energy_unit_pj(library, path)
    cells = {}
    for cell in library.find("cell"):
        name = cell.arguments[0]
        energies = {}
        for port in PORTS:
            pins = cell.find("pin", f"{port}_CLK")
            if not pins:
                continue
            groups = [group for group in pins[0].find("internal_power") if "when" in group.attributes]
            energies[port] = {}
            for state in STATES:
                values = {f"{port}_{pin}": bit == "1" for pin, bit in zip(("MEN", "WEN", "REN"), state)}
                where = f"{path} cell {name} pin {port}_CLK"
                matches = [group for group in groups if evaluate_when(group.attributes["when"], values, where)]
                if len(matches) > 1:
                    raise Refused(f"{where}: state {state} matches {len(matches)} when groups")
                if not matches:
                    energies[port][state] = None
                    continue
                when = matches[0].attributes["when"]
                if scalar(matches[0], "fall_power", f"{where} when '{when}'") != 0:
                    raise Refused(f"{where} when '{when}' has falling-edge energy, which the count leaves out")
                energies[port][state] = unit * scalar(matches[0], "rise_power", f"{where} when '{when}'")
        if energies:
            cells[name] = energies
    if not cells:
        raise Refused(f"{path} has no cell with a clock pin A_CLK or B_CLK")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True, help="MACRO lines of the monitor")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical-corner Liberty of the macros")
    parser.add_argument("--run", required=True, help="sign-off output folder")
    parser.add_argument("--limit-mw", type=float, help="limit of the level's power with the SRAMs counted")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            if not os.path.isfile(path):
                raise Refused(f"Liberty {path} is missing")
            cells.update(read_cell_energies(path))
        counts = read_counts(arguments.counts)
        instances = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
        report = os.path.join(arguments.run, "report.json")
        workload_ns = read_figure(report, "workload_ns")
        power_mw = read_figure(report, "power_mw") if arguments.limit_mw is not None else None

        # every macro of the table must be counted, and every counted macro must be in the table
        for name in sorted(counts):
            if name not in instances:
                raise Refused(f"{name} is not in the power table of {arguments.run}")
        for name, (cell, _) in sorted(instances.items()):
            if cell in cells and name not in counts:
                raise Refused(f"macro {name} of the power table has no monitor line")

        rows = []
        for name in sorted(counts):
            cell = instances[name][0]
            if cell not in cells:
                raise Refused(f"cell {cell} of {name} has no Liberty among {' '.join(arguments.liberty)}")
            for port in counts[name]:
                if port not in cells[cell]:
                    raise Refused(f"{name} port {port} is counted, but cell {cell} has no pin {port}_CLK")
            reads = writes = idle = other = unknown = 0
            energy_pj = 0.0
            for port in sorted(cells[cell]):
                if port not in counts[name]:
                    raise Refused(f"{name} port {port} has no monitor line")
                unknown += counts[name][port].get(UNKNOWN, 0)
                for state in STATES:
                    if state not in counts[name][port]:
                        raise Refused(f"{name} port {port} has no count for state {state}")
                    count = counts[name][port][state]
                    if count == 0:
                        continue
                    energy = cells[cell][port][state]
                    if energy is None:
                        raise Refused(f"{name} port {port} state {state} matches no when group of pin "
                                      f"{port}_CLK in cell {cell}")
                    energy_pj += count * energy
                    if state == READ:
                        reads += count
                    elif state == WRITE:
                        writes += count
                    elif state == IDLE:
                        idle += count
                    else:
                        other += count
            energy_nj = energy_pj / 1e3
            rows.append((name, reads, writes, idle, other, unknown, energy_nj, 1e3 * energy_nj / workload_ns,
                         1e3 * instances[name][1]))
    except Refused as error:
        print(f"macro_energy: FAIL {error}", file=sys.stderr)
        return 1

    width = max(len(row[0]) for row in rows) + 2
    print("macro clock energy from counted accesses, typical corner")
    print(f"counts {arguments.counts}, run {arguments.run}, workload {workload_ns:.0f} ns")
    print("states are MEN, WEN, REN at each rising edge of a port's clock, so a two-port macro counts both ports")
    print("unknown edges have an unknown enable ahead of the first reset, and carry no energy")
    print("sign-off is the run's total_w of the instance, with switching and leakage")
    print()
    heading = ("reads", "writes", "idle", "other", "unknown", "energy nJ", "count mW", "sign-off mW")
    print(f"{'instance':<{width}}" + "".join(f"{title:>12}" for title in heading))
    totals = ["total"] + [sum(row[column] for row in rows) for column in range(1, 9)]
    for row in rows + [totals]:
        print(f"{row[0]:<{width}}" + "".join(f"{value:>12}" for value in row[1:6])
              + f"{row[6]:>12.1f}{row[7]:>12.3f}{row[8]:>12.3f}")
    if arguments.limit_mw is None:
        return 0

    # level total with the SRAMs counted
    counted_mw = power_mw - totals[8] + totals[7]
    verdict = "PASS" if counted_mw <= arguments.limit_mw else "FAIL"
    limit = f"{arguments.limit_mw:g}" + ("" if "." in f"{arguments.limit_mw:g}" else ".0")
    print()
    print(f"level power {power_mw:.3f} mW by sign-off, less its {totals[8]:.3f} mW of SRAMs, plus {totals[7]:.3f} mW "
          f"counted: {counted_mw:.3f} mW")
    print(f"OWN counted_power_mw {counted_mw:.3f} limit {limit} {verdict} "
          f"sign-off {power_mw:.3f} mW, SRAMs {totals[8]:.3f} mW by sign-off and {totals[7]:.3f} mW counted")
    if verdict == "FAIL":
        print(f"macro_energy: FAIL counted total {counted_mw:.3f} mW is above the limit {limit} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
