#!/usr/bin/env python3
"""Derive the updated kit's views from the installed kit."""
import argparse
import fnmatch
import os
import re
import sys
from decimal import Decimal

RAISE = Decimal("1.1")
RAISED_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
BANNED = ("sg13g2_dlygate*", "sg13g2_buf_1", "sg13g2_inv_1")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
RULES_TITLE = "Extraction Rules for OpenRCX"
RULES_KINDS = ("RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
NUMBER = re.compile(r"([+-]?)(\d+(?:\.\d*)?|\.\d+)(?:([eE])([+-]?)(\d+))?")


class Refusal(Exception):
    def __init__(self, path, line, message):
        where = f"{path}:{line}" if line else path
        super().__init__(f"{where}: {message}")


def is_number(text):
    return NUMBER.fullmatch(text) is not None


def raised(text, path, line):
    match = NUMBER.fullmatch(text)
    if not match:
        raise Refusal(path, line, f"'{text}' is not a number")
    if Decimal(text) == 0:
        return text
    sign, mantissa, letter, exponent_sign, exponent_digits = match.groups()
    if sign == "-":
        raise Refusal(path, line, f"negative capacitance {text}")
    value = Decimal(mantissa) * RAISE
    if letter is None:
        return plain(value)

    # keep the mantissa below 10 and the exponent's own style
    exponent = int(exponent_sign + exponent_digits)
    while value >= 10:
        value = value.scaleb(-1)
        exponent += 1
    exponent_sign = "-" if exponent < 0 else exponent_sign.replace("-", "")
    return f"{plain(value)}{letter}{exponent_sign}{str(abs(exponent)).zfill(len(exponent_digits))}"


def plain(value):
    text = format(value, "f")
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


def replace_span(line, start, end, text):
    return line[:start] + text + line[end:]


def read_lines(path):
    try:
        with open(path, newline="") as source:
            return source.read().splitlines(keepends=True)
    except OSError as error:
        raise Refusal(path, 0, f"cannot read ({error.strerror})")


# technology LEF

def derive_tech_lef(path):
    lines = read_lines(path)
    routing = []
    found = {}
    edits = {}
    layer = None
    layer_type = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer, layer_type = words[1], None
                if layer in found:
                    raise Refusal(path, number, f"layer {layer} defined twice")
                found[layer] = {}
            continue
        if words == ["END", layer]:
            if layer_type == "ROUTING":
                routing.append(layer)
            layer = None
            continue
        if words[0] == "TYPE" and len(words) >= 2:
            layer_type = words[1]
        if layer not in RAISED_LAYERS or not any("CAPACITANCE" in word for word in words):
            continue

        match = re.fullmatch(r"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;\s*", line)
        if not match or not is_number(match.group(2)):
            raise Refusal(path, number, f"{layer} has a capacitance statement of another form: {line.strip()}")
        key = "CPERSQDIST" if match.group(1).startswith("CAPACITANCE") else "EDGECAPACITANCE"
        if key in found[layer]:
            raise Refusal(path, number, f"{layer} has a second {key} statement")
        value = match.group(2)
        found[layer][key] = (value, raised(value, path, number))
        edits[number - 1] = replace_span(line, match.start(2), match.end(2), found[layer][key][1])

    if layer is not None:
        raise Refusal(path, 0, f"layer {layer} has no END statement")
    for name in RAISED_LAYERS:
        if name not in found:
            raise Refusal(path, 0, f"layer {name} is missing")
        if name not in routing:
            raise Refusal(path, 0, f"layer {name} is not a routing layer")
        for key, statement in (("CPERSQDIST", "CAPACITANCE CPERSQDIST"), ("EDGECAPACITANCE", "EDGECAPACITANCE")):
            if key not in found[name]:
                raise Refusal(path, 0, f"{name} has no {statement} statement")
    text = "".join(edits.get(index, line) for index, line in enumerate(lines))
    return text, {name: found[name] for name in RAISED_LAYERS}, routing


# layer RC of the layout tool

def options_of(words, path, number):
    options = {}
    flags = []
    index = 1
    while index < len(words):
        word = words[index]
        if not word.startswith("-"):
            raise Refusal(path, number, f"unexpected word '{word}'")
        if word in ("-signal", "-clock"):
            flags.append(word[1:])
            index += 1
            continue
        if index + 1 >= len(words) or word in options:
            raise Refusal(path, number, f"option {word} without a single value")
        options[word] = (index + 1, words[index + 1])
        index += 2
    return options, flags


def derive_rc_file(path, layers):
    lines = read_lines(path)
    layer_values = {}
    wire_values = {}
    edits = {}
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.endswith("\\") or ";" in stripped or "[" in stripped or "$" in stripped:
            raise Refusal(path, number, f"a statement of another form: {stripped}")
        spans = [match.span() for match in re.finditer(r"\S+", line)]
        words = [line[start:end] for start, end in spans]
        options, flags = options_of(words, path, number)

        if words[0] == "set_layer_rc":
            if "-via" in options:
                continue
            if "-layer" not in options or flags:
                raise Refusal(path, number, f"a set_layer_rc statement of another form: {stripped}")
            layer = options["-layer"][1]
            if layer not in layers:
                raise Refusal(path, number, f"unknown routing layer {layer}")
            if layer not in RAISED_LAYERS:
                continue
            if layer in layer_values:
                raise Refusal(path, number, f"{layer} has a second set_layer_rc statement")
            if "-capacitance" not in options:
                raise Refusal(path, number, f"{layer} has no -capacitance")
            index, value = options["-capacitance"]
            layer_values[layer] = (value, raised(value, path, number))
            edits[number - 1] = replace_span(line, spans[index][0], spans[index][1], layer_values[layer][1])
            continue

        # A wire RC that names a layer takes that layer's raised values. One given as values is the
        # open flow's average over routed designs, whose signals and clocks run on Metal2 to Metal5,
        # so it rises by the same factor.
        if words[0] == "set_wire_rc":
            if len(flags) != 1:
                raise Refusal(path, number, f"a set_wire_rc statement of another form: {stripped}")
            if "-layer" in options:
                if options["-layer"][1] not in layers or "-capacitance" in options:
                    raise Refusal(path, number, f"a set_wire_rc statement of another form: {stripped}")
                wire_values[flags[0]] = ("layer " + options["-layer"][1], "unchanged")
                continue
            if "-capacitance" not in options:
                raise Refusal(path, number, f"set_wire_rc -{flags[0]} has no -capacitance")
            index, value = options["-capacitance"]
            wire_values[flags[0]] = (value, raised(value, path, number))
            edits[number - 1] = replace_span(line, spans[index][0], spans[index][1], wire_values[flags[0]][1])
            continue

        raise Refusal(path, number, f"a statement of another form: {stripped}")

    for layer in RAISED_LAYERS:
        if layer not in layer_values:
            raise Refusal(path, 0, f"layer {layer} has no set_layer_rc statement")
    text = "".join(edits.get(index, line) for index, line in enumerate(lines))
    return text, layer_values, wire_values


# OpenRCX pattern rules

class RulesReader:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.index = 0

    def next_words(self):
        while self.index < len(self.lines):
            line = self.lines[self.index]
            self.index += 1
            if line.strip():
                return self.index, line.split()
        return self.index, None

    def refuse(self, number, message):
        raise Refusal(self.path, number, message)


def table_layers(words):
    if len(words) == 4:
        return words[2], [words[3]]
    if len(words) == 6 and words[2] == "OVER" and words[4] == "UNDER":
        return "OVERUNDER", [words[3], words[5]]
    return None, []


def derive_rules(path, routing, cross_layer):
    reader = RulesReader(path)
    raised_numbers = {str(routing.index(layer) + 1) for layer in RAISED_LAYERS}
    edits = {}
    tables = {layer: 0 for layer in RAISED_LAYERS}
    entries = {}

    number, words = reader.next_words()
    if words is None or " ".join(words) != RULES_TITLE:
        reader.refuse(number, f"not an OpenRCX rules file (first line is not '{RULES_TITLE}')")

    # header
    layer_count = None
    models = 0
    while True:
        number, words = reader.next_words()
        if words is None:
            break
        if words[0] == "DIAGMODEL" and len(words) == 2:
            continue
        if words[0] == "LayerCount" and len(words) == 2 and words[1].isdigit():
            layer_count = int(words[1])
            if layer_count != len(routing):
                reader.refuse(number, f"LayerCount {layer_count} against {len(routing)} routing layers in the "
                                      "technology")
            continue
        if words[0] == "DensityRate" and len(words) >= 2 and words[1].isdigit():
            if len(words) != 2 + int(words[1]):
                reader.refuse(number, "DensityRate of another shape")
            continue
        if words[0] != "DensityModel" or len(words) != 2:
            reader.refuse(number, f"a line of another form: {' '.join(words)}")
        if layer_count is None:
            reader.refuse(number, "DensityModel before LayerCount")
        model = words[1]
        models += 1

        # one density model, section by section
        section = None
        widths = []
        while True:
            number, words = reader.next_words()
            if words is None:
                reader.refuse(number, f"DensityModel {model} has no END")
            if words == ["END", "DensityModel", model]:
                break
            if words[0] != "Metal" or len(words) < 3 or not words[1].isdigit():
                reader.refuse(number, f"a line of another form: {' '.join(words)}")
            metal = words[1]
            if not 1 <= int(metal) <= layer_count:
                reader.refuse(number, f"metal {metal} beyond LayerCount")
            if len(words) == 3:
                if words[2] not in RULES_KINDS:
                    reader.refuse(number, f"unknown table kind {words[2]}")
                section = (metal, words[2])
                number, words = reader.next_words()
                if words is None or len(words) < 4 or words[:2] != ["WIDTH", "Table"] or not words[2].isdigit() \
                        or words[3] != "entries:":
                    reader.refuse(number, "a section without its WIDTH Table line")
                widths = words[4:]
                if len(widths) != int(words[2]) or not all(is_number(width) for width in widths):
                    reader.refuse(number, "a WIDTH Table of another shape")
                continue

            kind, others = table_layers(words)
            if section is None or kind != section[1] or metal != section[0]:
                reader.refuse(number, f"table '{' '.join(words)}' outside its section")
            if not all(other.isdigit() and int(other) <= layer_count for other in others):
                reader.refuse(number, f"table '{' '.join(words)}' names an unknown layer")
            name = " ".join(words)
            raise_table = kind != "RESOVER" and (
                metal in raised_numbers or (cross_layer and any(other in raised_numbers for other in others)))
            rows = sum(read_dist(reader, name, width, raise_table, edits, entries) for width in widths)
            if raise_table and rows and metal in raised_numbers:
                tables[routing[int(metal) - 1]] += 1

    if models == 0:
        reader.refuse(0, "no DensityModel")
    for layer, count in tables.items():
        if count == 0:
            reader.refuse(0, f"no capacitance table for {layer}")
    text = "".join(edits.get(index, line) for index, line in enumerate(reader.lines))
    return text, tables, entries


def read_dist(reader, name, width, raise_table, edits, entries):
    number, words = reader.next_words()
    if words is None or len(words) != 5 or words[:2] != ["DIST", "count"] or words[3] != "width" \
            or not words[2].isdigit():
        reader.refuse(number, f"{name}: a DIST line of another shape")
    if Decimal(words[4]) != Decimal(width):
        reader.refuse(number, f"{name}: DIST width {words[4]} is not the section's {width}")
    row_count = int(words[2])
    for row in range(row_count):
        number, words = reader.next_words()
        if words == ["END", "DIST"]:
            reader.refuse(number, f"{name}: fewer rows than the DIST count")
        if words is None or len(words) != 4 or not all(is_number(word) for word in words):
            reader.refuse(number, f"{name}: row {row + 1} is not four numbers (separation, coupling, fringe, "
                                  "resistance)")
        if not raise_table:
            continue
        line = reader.lines[number - 1]
        spans = [match.span() for match in re.finditer(r"\S+", line)]
        values = [raised(line[start:end], reader.path, number) for start, end in spans[1:3]]
        for (start, end), value in reversed(list(zip(spans[1:3], values))):
            line = replace_span(line, start, end, value)
        edits[number - 1] = line
        if row == 0:
            entries[name] = (words[0], words[1], words[2], values[0], values[1])
    number, words = reader.next_words()
    if words != ["END", "DIST"]:
        reader.refuse(number, f"{name}: more rows than the DIST count")
    return row_count


# banned cells

def banned(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_patterns(path, names, patterns):
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in names):
            raise Refusal(path, 0, f"banned cell {pattern} not found")


def derive_cell_lef(path, patterns):
    lines = read_lines(path)
    keep = []
    removed = []
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "MACRO" and banned(words[1], patterns):
            end = index + 1
            while end < len(lines) and lines[end].split() != ["END", words[1]]:
                end += 1
            if end == len(lines):
                raise Refusal(path, index + 1, f"MACRO {words[1]} has no END")
            if words[1] in removed:
                raise Refusal(path, index + 1, f"MACRO {words[1]} defined twice")
            removed.append(words[1])
            index = end + 1
            if index < len(lines) and not lines[index].strip():
                index += 1
            continue
        keep.append(lines[index])
        index += 1
    check_patterns(path, removed, patterns)
    return "".join(keep), removed


def group_end(text, start, path):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == '"':
            index += 1
            while index < len(text) and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
        elif text.startswith("/*", index):
            index = text.find("*/", index + 2)
            if index < 0:
                break
            index += 1
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise Refusal(path, text.count("\n", 0, start) + 1, "a group without its closing brace")


def derive_liberty(path, patterns):
    try:
        with open(path, newline="") as source:
            text = source.read()
    except OSError as error:
        raise Refusal(path, 0, f"cannot read ({error.strerror})")
    if not re.match(r"\s*(/\*.*?\*/\s*)*library\s*\(", text, re.S):
        raise Refusal(path, 1, "not a Liberty library")
    pieces = []
    removed = []
    position = 0
    for match in re.finditer(r'^[ \t]*cell[ \t]*\([ \t]*"?([\w]+)"?[ \t]*\)[ \t]*\{', text, re.M):
        if match.start() < position or not banned(match.group(1), patterns):
            continue
        end = group_end(text, match.end() - 1, path)
        tail = text.find("\n", end)
        tail = len(text) if tail < 0 else tail + 1
        if text[end + 1:tail].strip():
            raise Refusal(path, text.count("\n", 0, end) + 1, f"cell {match.group(1)} ends inside a line")
        if match.group(1) in removed:
            raise Refusal(path, text.count("\n", 0, match.start()) + 1, f"cell {match.group(1)} defined twice")
        pieces.append(text[position:match.start()])
        removed.append(match.group(1))
        position = tail
    pieces.append(text[position:])
    check_patterns(path, removed, patterns)
    return "".join(pieces), removed


def revision(path):
    with open(path, errors="replace") as source:
        match = re.search(r'revision\s*:\s*"?\$?(?:Revision:)?\s*([^"$;]+)', source.read(200000))
    return match.group(1).strip() if match else "unknown"


def same_content(first, second):
    with open(first, "rb") as one, open(second, "rb") as other:
        return one.read() == other.read()


# output

def write(folder, name, header, text):
    path = os.path.join(folder, name)
    if os.path.lexists(path):
        os.remove(path)
    with open(path, "w", newline="") as target:
        target.write(header + "\n" + text)


def main():
    parser = argparse.ArgumentParser(description="Derive the updated kit from the installed one.")
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "ihp-sg13g2"))
    parser.add_argument("--kit-libs", default=os.path.join(
        pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib"))
    parser.add_argument("--signoff-rules", default=os.path.join(
        pdk_root, "ihp-sg13g2", "libs.tech", "librelane", "openrcx", "IHP_rcx_patterns.rules"))
    parser.add_argument("--tech-lef")
    parser.add_argument("--cell-lef")
    parser.add_argument("--rc-file")
    parser.add_argument("--flow-rules")
    parser.add_argument("--cross-layer", action="store_true",
                        help="also raise the tables of Metal1 and TopMetal wires against Metal2 to Metal5")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech_lef = args.tech_lef or os.path.join(args.platform, "lef", "sg13g2_tech.lef")
    cell_lef = args.cell_lef or os.path.join(args.platform, "lef", "sg13g2_stdcell.lef")
    rc_file = args.rc_file or os.path.join(args.platform, "setRC.tcl")
    flow_rules = args.flow_rules or os.path.join(args.platform, "rcx_patterns.rules")
    libraries = {corner: os.path.join(args.platform, "lib", f"sg13g2_stdcell_{corner}.lib") for corner in CORNERS}

    # read and derive everything before writing anything
    try:
        tech_text, tech_values, routing = derive_tech_lef(tech_lef)
        rc_text, rc_values, wire_values = derive_rc_file(rc_file, routing)
        signoff_rules = derive_rules(args.signoff_rules, routing, args.cross_layer)
        rules = {"IHP_rcx_patterns.rules": (args.signoff_rules, signoff_rules)}
        if not same_content(args.signoff_rules, flow_rules):
            rules["rcx_patterns.rules"] = (flow_rules, derive_rules(flow_rules, routing, args.cross_layer))
        cell_text, cell_removed = derive_cell_lef(cell_lef, BANNED)
        liberty = {corner: derive_liberty(path, BANNED) for corner, path in libraries.items()}
        for corner, (text, removed) in liberty.items():
            if sorted(removed) != sorted(cell_removed):
                raise Refusal(libraries[corner], 0, f"banned cells {sorted(removed)} differ from the cell LEF's "
                                                    f"{sorted(cell_removed)}")
    except (Refusal, OSError) as error:
        print(f"derive_kit: refused: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    changes = os.path.join(args.out, "changes.txt")
    if os.path.exists(changes):
        os.remove(changes)
    origin = "generated by scripts/derive_kit.py from"
    write(args.out, "sg13g2_tech.lef", f"# {origin} {tech_lef}", tech_text)
    write(args.out, "setRC.tcl", f"# {origin} {rc_file}", rc_text)
    for name, (source, (text, _, _)) in rules.items():
        write(args.out, name, f"# {origin} {source}", text)

    # one set of rules under both names, as the platform has them
    flow_link = os.path.join(args.out, "rcx_patterns.rules")
    if "rcx_patterns.rules" not in rules:
        if os.path.lexists(flow_link):
            os.remove(flow_link)
        os.symlink("IHP_rcx_patterns.rules", flow_link)
    write(args.out, "sg13g2_stdcell.lef", f"# {origin} {cell_lef}", cell_text)
    for corner, (text, _) in liberty.items():
        write(args.out, f"sg13g2_stdcell_{corner}.lib", f"/* {origin} {libraries[corner]} */", text)

    # list of changes, written last so that it marks a complete kit
    report = [f"{origin} the installed kit", f"capacitance factor {RAISE} on {', '.join(RAISED_LAYERS)}", ""]
    report.append(f"technology LEF {tech_lef}")
    report.append(f"  {'layer':12} {'CPERSQDIST installed':>22} {'derived':>12} {'EDGECAPACITANCE installed':>27} "
                  f"{'derived':>12}")
    for layer, values in tech_values.items():
        area, edge = values["CPERSQDIST"], values["EDGECAPACITANCE"]
        report.append(f"  {layer:12} {area[0]:>22} {area[1]:>12} {edge[0]:>27} {edge[1]:>12}")
    report += ["", f"layer RC {rc_file}", f"  {'layer':12} {'capacitance installed':>22} {'derived':>14}"]
    for layer, (before, after) in rc_values.items():
        report.append(f"  {layer:12} {before:>22} {after:>14}")
    for kind, (before, after) in wire_values.items():
        report.append(f"  {kind + ' wires':12} {before:>22} {after:>14}")
    for name, (source, (_, tables, entries)) in rules.items():
        report += ["", f"extraction rules {name} from {source}",
                   "  first row of the table of a wire over the layer below",
                   f"  {'layer':12} {'tables raised':>13} {'table':>14} {'distance':>9} {'coupling installed':>19} "
                   f"{'derived':>13} {'fringe installed':>17} {'derived':>13}"]
        for layer in RAISED_LAYERS:
            table = f"Metal {routing.index(layer) + 1} OVER {routing.index(layer)}"
            if table in entries:
                distance, coupling, fringe, coupling_after, fringe_after = entries[table]
                report.append(f"  {layer:12} {tables[layer]:>13} {table:>14} {distance:>9} {coupling:>19} "
                              f"{coupling_after:>13} {fringe:>17} {fringe_after:>13}")
            else:
                report.append(f"  {layer:12} {tables[layer]:>13} {table:>14} (no such table)")
        scope = "wires on Metal2 to Metal5, and Metal1 and TopMetal wires against them" if args.cross_layer \
            else "wires on Metal2 to Metal5 only (resistance, separation and RESOVER tables unchanged)"
        report.append(f"  raised: coupling and fringe of {scope}")
    if "rcx_patterns.rules" not in rules:
        report.append(f"  {flow_rules} has the same content, so rcx_patterns.rules is a link to this file")
    report += ["", "cells removed"]
    report.append(f"  {cell_lef}: {' '.join(cell_removed)}")
    for corner, (_, removed) in liberty.items():
        report.append(f"  {libraries[corner]}: {' '.join(removed)}")
    report += ["", "Liberty against the kit's library folder"]
    for corner, path in libraries.items():
        kit_copy = os.path.join(args.kit_libs, os.path.basename(path))
        if not os.path.exists(kit_copy):
            report.append(f"  {corner}: no copy in {args.kit_libs}")
        elif same_content(path, kit_copy):
            report.append(f"  {corner}: identical")
        else:
            report.append(f"  {corner}: differs, revision {revision(path)} derived here, {revision(kit_copy)} in "
                          f"{args.kit_libs}")
    with open(changes, "w") as target:
        target.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
