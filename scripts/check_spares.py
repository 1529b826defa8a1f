#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

import check_ports
from check_ports import natural, plain, port_label

SETTINGS = check_ports.SETTINGS
FILL = ("sg13g2_fill_", "sg13g2_decap_")
TIES = ("sg13g2_tiehi", "sg13g2_tielo")
# cells that a signal passes through: master prefix, input pin, output pin
SCAN_THROUGH = [("sg13g2_buf_", "A", "X"), ("sg13g2_dlygate", "A", "X"), ("sg13g2_inv_", "A", "Y")]
CLOCK_THROUGH = [("sg13g2_buf_", "A", "X")]
SCAN_IN, SCAN_ENABLE, SCAN_OUT = "SCD", "SCE", "Q"
# names of the kind classes whose kinds share a master family, where the short name is unclear
CLASS_NAMES = {"inv": "inverter", "buf": "buffer"}
SHOWN = 10

CATEGORIES = [
    ("group", "group mix: kinds, masters, ties, placement, stray spare names"),
    ("tie", "spare inputs on their tie, ties serving their own pins only and no more than the fanout"),
    ("output", "spare outputs left open"),
    ("clock", "spare flops clocked by the clock"),
    ("scan", "spare flops on the scan chain, the scan enable, and Q on the scan path only"),
]


# settings, read as Tcl words and lists, braces nested
def tcl_word(text, index):
    """The Tcl word at index (braces removed) and the index after it."""
    if text[index] == "{":
        depth = 0
        for end in range(index, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    return text[index + 1:end], end + 1
        raise ValueError(f"unbalanced braces in '{text[index:index + 40]}'")
    match = re.compile(r"[^\s;]+").match(text, index)
    if not match:
        raise ValueError(f"no value at '{text[index:index + 40]}'")
    return match.group(0), match.end()


def tcl_list(text):
    items = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            return items
        item, index = tcl_word(text, index)
        items.append(item)


def read_tcl(folders, key):
    """One value of the flow settings, braces nested, None when no file sets it. A later folder,
    a level's own, overrides the base settings."""
    group, name = key.split(".")
    pattern = re.compile(rf"^set ::{group}\({name}\)[ \t]+", re.M)
    for folder in reversed([folders] if isinstance(folders, str) else folders):
        for file_name in sorted(os.listdir(folder)):
            text = open(os.path.join(folder, file_name)).read()
            match = pattern.search(text)
            if match:
                return tcl_word(text, match.end())[0].strip()
    return None


def read_plan(folder):
    """Kinds, masters and tie plan of the spare groups, and the names that the checks need."""
    def value(key):
        found = read_tcl(folder, key)
        if found is None or not found:
            raise ValueError(f"{folder} sets no {key.replace('.', '(')})")
        return found

    plan = {
        "prefix": value("spares.prefix"),
        "distance": float(value("spares.distance")),
        "clock_pin": value("spares.clock_pin"),
        "fanout": int(value("floorplan.tie_fanout")),
        "clock_port": value("floorplan.clock_pin"),
        "enable_port": value("scan.enable_port"),
        "in_port": value("scan.in_port"),
        "out_port": value("scan.out_port"),
        "lockup": value("scan.lockup_master"),
        "port_prefix": value("place.port_buffer_prefix"),
    }
    ties = tcl_list(value("spares.ties"))
    if len(ties) % 3:
        raise ValueError("spares(ties) is not a list of tie, master and output pin")
    plan["ties"] = {ties[i]: (ties[i + 1], ties[i + 2]) for i in range(0, len(ties), 3)}
    cells = tcl_list(value("spares.cells"))
    if len(cells) % 3:
        raise ValueError("spares(cells) is not a list of kind, master and pins")
    plan["kinds"] = {}
    for i in range(0, len(cells), 3):
        kind, master, pins = cells[i:i + 3]
        pins = tcl_list(pins)
        if len(pins) % 2:
            raise ValueError(f"spares(cells): the pins of {kind} are not pairs of pin and tie")
        tied = dict(zip(pins[0::2], pins[1::2]))
        unknown = sorted(set(tied.values()) - set(plan["ties"]))
        if unknown:
            raise ValueError(f"spares(cells): {kind} names tie {', '.join(unknown)}, not in spares(ties)")
        plan["kinds"][kind] = (master, tied)
    if not plan["kinds"]:
        raise ValueError("spares(cells) lists no kind")
    # kinds of one master family form one class for the distance rule
    families = {}
    for kind, (master, _) in plan["kinds"].items():
        families.setdefault(re.sub(r"_\d+$", "", master), []).append(kind)
    plan["classes"] = {}
    for kinds in families.values():
        name = kinds[0] if len(kinds) == 1 else re.sub(r"\d+$", "", os.path.commonprefix(kinds)) or "/".join(kinds)
        plan["classes"][CLASS_NAMES.get(name, name)] = kinds
    return plan


def read_sizes():
    """Size and class of every cell of the standard cell LEF."""
    found = [os.path.join(folder, "sg13g2_stdcell.lef") for folder in check_ports.lef_folders()
             if os.path.exists(os.path.join(folder, "sg13g2_stdcell.lef"))]
    if not found:
        raise ValueError("no sg13g2_stdcell.lef under PLATFORM_DIR or PDK_ROOT")
    sizes = {}
    master = None
    for line in open(found[0]):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            sizes[master] = [None, None, ""]
        elif master and words[0] == "CLASS" and not sizes[master][2]:
            sizes[master][2] = " ".join(words[1:])
        elif master and words[0] == "SIZE" and len(words) >= 4:
            sizes[master][0:2] = [float(words[1]), float(words[3])]
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None
    return {name: tuple(size) for name, size in sizes.items() if size[0] is not None}


def read_used(path):
    used = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 1:
            raise ValueError(f"{path}:{number}: unreadable line '{line.strip()}', one instance name a line")
        used.append(plain(words[0]))
    return used


def spare_names(components, plan):
    """Groups by number, each with its cells by kind and ties by tie, and stray spare names."""
    pattern = re.compile(rf"^{re.escape(plan['prefix'])}(0|[1-9]\d*)_(.+)$")
    groups = {}
    stray = []
    for inst in components:
        if not inst.startswith(plan["prefix"]):
            continue
        match = pattern.match(inst)
        if match and match.group(2) in plan["kinds"]:
            groups.setdefault(int(match.group(1)), {"cells": {}, "ties": {}})["cells"][match.group(2)] = inst
        elif match and match.group(2).startswith("tie_") and match.group(2)[4:] in plan["ties"]:
            groups.setdefault(int(match.group(1)), {"cells": {}, "ties": {}})["ties"][match.group(2)[4:]] = inst
        else:
            stray.append(inst)
    return groups, sorted(stray, key=natural)


def centre(placement, master, sizes, units):
    status, x, y, orient = placement
    width, height = sizes[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


class Netlist:
    """Connections of a layout, by net and by instance pin."""

    def __init__(self, layout, directions):
        self.layout = layout
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.directions = directions
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of[term] = net

    def master(self, inst):
        return self.components.get(inst, "?")

    def drives(self, term):
        inst, pin = term
        if inst == "PIN":
            return (self.layout["ports"].get(pin) or {}).get("direction") == "INPUT"
        return self.directions.get(self.master(inst), {}).get(pin) in ("OUTPUT", "INOUT")

    def describe(self, term):
        inst, pin = term
        return f"port {pin}" if inst == "PIN" else f"{inst}/{pin} ({self.master(inst)})"

    def source(self, net, through):
        """The driver of a net found behind the cells passed through, with the cells passed."""
        passed = []
        while True:
            drivers = [term for term in self.nets.get(net, []) if self.drives(term)]
            if len(drivers) != 1:
                return None, passed, f"net {net} has {len(drivers)} drivers" + \
                    (f": {', '.join(self.describe(term) for term in drivers)}" if drivers else "")
            inst, pin = drivers[0]
            step = [(inp, out) for prefix, inp, out in through
                    if inst != "PIN" and self.master(inst).startswith(prefix) and pin == out]
            behind = self.net_of.get((inst, step[0][0])) if step else None
            if not step or behind is None or inst in passed:
                return drivers[0], passed, None
            passed.append(inst)
            net = behind


def check_groups(netlist, plan, groups, stray, placements):
    faults = []
    for number in sorted(groups):
        group = groups[number]
        name = f"{plan['prefix']}{number}"
        for kind, (master, _) in plan["kinds"].items():
            inst = group["cells"].get(kind)
            if inst is None:
                faults.append(("group", name, f"no {kind} ({name}_{kind}, {master})"))
            elif netlist.master(inst) != master:
                faults.append(("group", inst, f"is a {netlist.master(inst)}, not a {master}"))
        for tie, (master, _) in plan["ties"].items():
            inst = group["ties"].get(tie)
            if inst is None:
                faults.append(("group", name, f"no tie {tie} ({name}_tie_{tie}, {master})"))
            elif netlist.master(inst) != master:
                faults.append(("group", inst, f"is a {netlist.master(inst)}, not a {master}"))
        for inst in sorted(list(group["cells"].values()) + list(group["ties"].values()), key=natural):
            if inst not in placements:
                faults.append(("group", inst, "is not placed"))
    for inst in stray:
        faults.append(("group", inst, f"({netlist.master(inst)}) is no cell or tie of a spare group of the settings"))
    return faults


def check_ties(netlist, plan, groups, used):
    faults = []
    for number in sorted(groups):
        group = groups[number]
        tie_nets = {}
        planned = {}
        for kind, (master, tied) in plan["kinds"].items():
            inst = group["cells"].get(kind)
            if inst is None or inst in used:
                continue
            for pin, tie in tied.items():
                planned.setdefault(tie, set()).add((inst, pin))
        for tie, (master, output) in plan["ties"].items():
            inst = group["ties"].get(tie)
            if inst is None:
                continue
            net = netlist.net_of.get((inst, output))
            tie_nets[tie] = net
            if inst in used:
                continue
            wanted = f"{plan['prefix']}{number}_{tie}"
            if net is None:
                faults.append(("tie", inst, f"{output} is open, it drives no net {wanted}"))
                continue
            if net != wanted:
                faults.append(("tie", inst, f"drives net {net}, not {wanted}"))
            terms = netlist.nets[net]
            others = [term for term in terms if term != (inst, output) and netlist.drives(term)]
            if others:
                faults.append(("tie", net, f"is driven by {', '.join(map(netlist.describe, others))} as well as {inst}"))
            loads = [term for term in terms if not netlist.drives(term)]
            if len(loads) > plan["fanout"]:
                faults.append(("tie", inst, f"serves {len(loads)} pins, more than {plan['fanout']}"))
            for term in loads:
                if term not in planned.get(tie, set()) and term[0] not in used:
                    faults.append(("tie", net, f"feeds {netlist.describe(term)}, which the settings do not tie to {inst}"))
        for kind, (master, tied) in plan["kinds"].items():
            inst = group["cells"].get(kind)
            if inst is None or inst in used:
                continue
            for pin, tie in tied.items():
                # a missing tie or one with an open output is a fault of its own
                want = tie_nets.get(tie)
                net = netlist.net_of.get((inst, pin))
                if want is None:
                    continue
                if net is None:
                    faults.append(("tie", f"{inst}/{pin}", f"is open, not on {want} of tie {tie}"))
                elif net != want:
                    faults.append(("tie", f"{inst}/{pin}", f"is on net {net}, not on {want} of tie {tie}"))
            special = {plan["clock_pin"], SCAN_IN, SCAN_ENABLE} if is_flop(netlist, plan, kind) else set()
            for pin, direction in sorted(netlist.directions.get(netlist.master(inst), {}).items()):
                if direction == "INPUT" and pin not in tied and pin not in special:
                    faults.append(("tie", f"{inst}/{pin}", f"is an input that the settings tie to nothing "
                                   f"(net {netlist.net_of.get((inst, pin)) or 'none'})"))
    return faults


def is_flop(netlist, plan, kind):
    return plan["clock_pin"] in netlist.directions.get(plan["kinds"][kind][0], {})


def check_outputs(netlist, plan, groups, used):
    faults = []
    for number in sorted(groups):
        for kind, inst in sorted(groups[number]["cells"].items()):
            if inst in used:
                continue
            flop = is_flop(netlist, plan, kind)
            for pin, direction in sorted(netlist.directions.get(netlist.master(inst), {}).items()):
                if direction != "OUTPUT" or (flop and pin == SCAN_OUT):
                    continue
                net = netlist.net_of.get((inst, pin))
                loads = [term for term in netlist.nets.get(net, []) if term != (inst, pin)]
                if loads:
                    faults.append(("output", f"{inst}/{pin}", f"drives {', '.join(map(netlist.describe, loads))} "
                                   f"on net {net}, not left open"))
    return faults


def scan_out_buffer(plan):
    return re.compile(rf"^{re.escape(plan['port_prefix'] + port_label(plan['out_port']))}_\d+$")


def check_flops(netlist, plan, groups, used):
    faults = []
    clock_net = netlist.net_of.get(("PIN", plan["clock_port"]))
    # the tree is built once the clock port drives a buffer, its root
    tree = clock_net is not None and any(
        term[0] != "PIN" and term[1] == "A" and netlist.master(term[0]).startswith(CLOCK_THROUGH[0][0])
        for term in netlist.nets[clock_net])
    out_buffer = scan_out_buffer(plan)
    in_port = re.compile(rf"^{re.escape(plan['in_port'])}(\[\d+\])?$")

    def is_scan_flop(inst):
        return SCAN_IN in netlist.directions.get(netlist.master(inst), {})

    for number in sorted(groups):
        for kind, inst in sorted(groups[number]["cells"].items()):
            if not is_flop(netlist, plan, kind):
                continue
            # clock
            pin = f"{inst}/{plan['clock_pin']}"
            net = netlist.net_of.get((inst, plan["clock_pin"]))
            drivers = [term for term in netlist.nets.get(net, []) if netlist.drives(term)]
            ties = [term for term in drivers if netlist.master(term[0]).startswith(TIES)]
            if clock_net is None:
                faults.append(("clock", pin, f"cannot be on the clock: port {plan['clock_port']} has no net"))
            elif net is None:
                faults.append(("clock", pin, "is open, not on the clock"))
            elif ties:
                faults.append(("clock", pin, f"is tied to {', '.join(map(netlist.describe, ties))} on net {net}"))
            elif not tree and net != clock_net:
                faults.append(("clock", pin, f"is on net {net}, not on {clock_net} of port {plan['clock_port']} "
                               f"(driven by {', '.join(map(netlist.describe, drivers)) or 'nothing'})"))
            elif tree and net == clock_net:
                faults.append(("clock", pin, f"is on the clock port's net {net}, not on a net of the clock tree"))
            elif tree:
                root, passed, problem = netlist.source(net, CLOCK_THROUGH)
                if root != ("PIN", plan["clock_port"]) or not passed:
                    where = problem or f"reaches {netlist.describe(root)}"
                    through = f" through {', '.join(passed)}" if passed else ""
                    faults.append(("clock", pin, f"is on net {net}, which{through} {where}, "
                                   f"not port {plan['clock_port']} through clock buffers only"))
            # scan input from the chain
            net = netlist.net_of.get((inst, SCAN_IN))
            if net is None:
                faults.append(("scan", f"{inst}/{SCAN_IN}", "is open, not on the scan chain"))
            else:
                source, passed, problem = netlist.source(net, SCAN_THROUGH)
                good = source is not None and (
                    (source[0] == "PIN" and in_port.match(source[1])) or
                    (source[0] != "PIN" and source[1] == SCAN_OUT and
                     (is_scan_flop(source[0]) or netlist.master(source[0]) == plan["lockup"])))
                if not good:
                    faults.append(("scan", f"{inst}/{SCAN_IN}", f"on net {net} comes from "
                                   f"{problem or netlist.describe(source)}, not from the scan chain"))
            # scan enable from its tree
            net = netlist.net_of.get((inst, SCAN_ENABLE))
            if net is None:
                faults.append(("scan", f"{inst}/{SCAN_ENABLE}", "is open, not on the scan enable"))
            else:
                source, passed, problem = netlist.source(net, SCAN_THROUGH)
                inverted = sum(netlist.master(cell).startswith("sg13g2_inv_") for cell in passed) % 2
                if source != ("PIN", plan["enable_port"]):
                    faults.append(("scan", f"{inst}/{SCAN_ENABLE}", f"on net {net} comes from "
                                   f"{problem or netlist.describe(source)}, not from port {plan['enable_port']}"))
                elif inverted:
                    faults.append(("scan", f"{inst}/{SCAN_ENABLE}", f"on net {net} comes from port "
                                   f"{plan['enable_port']} through an odd number of inverters"))
            # Q on the scan path only
            if inst in used:
                continue
            net = netlist.net_of.get((inst, SCAN_OUT))
            # loads of Q, followed through hold and delay buffers, each with the cells passed
            ends, off, seen = [], [], set()
            reached = [(net, (inst, SCAN_OUT), [])] if net else []
            while reached:
                net, driver, passed = reached.pop()
                if net in seen:
                    continue
                seen.add(net)
                for term in netlist.nets[net]:
                    if term == driver:
                        continue
                    cell, pin = term
                    master = netlist.master(cell)
                    step = [out for prefix, inp, out in SCAN_THROUGH
                            if cell != "PIN" and master.startswith(prefix) and pin == inp]
                    if cell == "PIN":
                        off.append((term, passed))
                    elif (pin == SCAN_IN and is_scan_flop(cell)) or (pin == "D" and master == plan["lockup"]) or \
                            (pin == "A" and out_buffer.match(cell)):
                        ends.append(term)
                    elif step and not netlist.drives(term):
                        behind = netlist.net_of.get((cell, step[0]))
                        if behind is None:
                            off.append((term, passed))
                        else:
                            reached.append((behind, (cell, step[0]), passed + [cell]))
                    else:
                        off.append((term, passed))
            if off:
                loads = [netlist.describe(term) + (f" through {', '.join(passed)}" if passed else "")
                         for term, passed in off]
                faults.append(("scan", f"{inst}/{SCAN_OUT}", f"drives {', '.join(loads)}, off the scan path"))
            elif not ends:
                faults.append(("scan", f"{inst}/{SCAN_OUT}", "drives no scan input, not on the scan chain"))
    return faults


def measure_distance(layout, plan, groups, sizes, away=()):
    """Worst distance from a standard cell to the nearest spare of each class, and the cells
    beyond the limit. Cells whose centre lies in one of the boxes in away are left out and
    counted."""
    units = layout["units"]
    if not units:
        raise ValueError("the DEF gives no UNITS DISTANCE MICRONS")
    placements = layout["placements"]
    components = layout["components"]
    names = []
    points = []
    left_out = 0
    for inst, master in components.items():
        if inst.startswith(plan["prefix"]) or master.startswith(FILL) or inst not in placements:
            continue
        if master not in sizes:
            if master.startswith("sg13g2_"):
                raise ValueError(f"no size of {master} in the standard cell LEF")
            continue  # a macro
        if not sizes[master][2].startswith("CORE"):
            continue
        point = centre(placements[inst], master, sizes, units)
        if any(x0 < point[0] < x1 and y0 < point[1] < y1 for x0, y0, x1, y1 in away):
            left_out += 1
            continue
        names.append(inst)
        points.append(point)
    if not names:
        raise ValueError("no placed standard cell to measure the spares' reach over")
    cells = numpy.array(points)
    worst = None
    over = []
    missing = []
    for name, kinds in plan["classes"].items():
        spares = [(inst, centre(placements[inst], components[inst], sizes, units))
                  for group in groups.values() for kind, inst in group["cells"].items()
                  if kind in kinds and inst in placements and components[inst] in sizes]
        if not spares:
            missing.append(name)
            continue
        where = numpy.array([point for _, point in spares])
        nearest = numpy.full(len(cells), numpy.inf)
        which = numpy.zeros(len(cells), dtype=int)
        for index, (x, y) in enumerate(where):
            distance = numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y)
            closer = distance < nearest
            nearest[closer] = distance[closer]
            which[closer] = index
        cell = int(numpy.argmax(nearest))
        if worst is None or nearest[cell] > worst[0]:
            worst = (float(nearest[cell]), names[cell], name, spares[which[cell]][0])
        for cell in numpy.nonzero(nearest > plan["distance"])[0]:
            over.append((float(nearest[cell]), names[cell], name, spares[which[cell]][0]))
    over.sort(key=lambda item: -item[0])
    return {"worst": worst, "over": over, "missing": missing, "cells": len(names), "left_out": left_out}


def spare_terms(layout, prefix):
    """Master, placement and pin-to-net connections of every spare-named cell of a layout."""
    units = layout["units"] or 1
    spares = {}
    for inst, master in layout["components"].items():
        if inst.startswith(prefix):
            place = layout["placements"].get(inst)
            where = (round(place[1] * 1000 / units), round(place[2] * 1000 / units), place[3]) if place else None
            spares[inst] = {"master": master, "place": where, "pins": {}}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst in spares:
                spares[inst]["pins"][pin] = net
    return spares


# The scan pins of a spare flop belong to its chain. Hold repair of a later stage may put a buffer
# on a chain link, which renames the net on SCD, SCE or Q; check_flops holds those pins to the scan
# path in the final layout, so the comparison leaves them out and counts them apart.
SCAN_PINS = ("SCD", "SCE", "Q")


def compare(start, final, prefix, used):
    """Spares of the start that are not in the final as they were, spares added, and the scan pins
    of spare flops whose chain link was repaired."""
    before = spare_terms(start, prefix)
    after = spare_terms(final, prefix)
    changes = []
    relinked = []

    def place(where):
        return f"({where[0] / 1000:.3f} {where[1] / 1000:.3f}) {where[2]}" if where else "unplaced"

    for inst in sorted(set(before) | set(after), key=natural):
        if inst in used:
            continue
        if inst not in after:
            changes.append((inst, f"removed (was a {before[inst]['master']} at {place(before[inst]['place'])})"))
            continue
        if inst not in before:
            changes.append((inst, f"added ({after[inst]['master']} at {place(after[inst]['place'])})"))
            continue
        old, new = before[inst], after[inst]
        found = []
        if old["master"] != new["master"]:
            found.append(f"master {old['master']} -> {new['master']}")
        if old["place"] != new["place"]:
            found.append(f"placement {place(old['place'])} -> {place(new['place'])}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if old["pins"].get(pin) != new["pins"].get(pin):
                text = f"{pin} {old['pins'].get(pin) or 'open'} -> {new['pins'].get(pin) or 'open'}"
                if pin in SCAN_PINS and new["master"].startswith("sg13g2_sdf") and new["pins"].get(pin):
                    relinked.append((inst, text))
                else:
                    found.append(text)
        if found:
            changes.append((inst, "; ".join(found)))
    return changes, len(before), relinked


def check(layout, directions, sizes, plan, used=(), start=None, away=()):
    """Everything the check finds in a layout, or ValueError when it cannot judge it."""
    netlist = Netlist(layout, directions)
    groups, stray = spare_names(layout["components"], plan)
    if not groups:
        raise ValueError(f"no spare group ({plan['prefix']}<n>_<kind>) in the DEF" +
                         (f", only {len(stray)} stray {plan['prefix']}* names" if stray else ""))
    spares = {inst for group in groups.values() for inst in list(group["cells"].values()) + list(group["ties"].values())}
    unknown = [inst for inst in used if inst not in spares]
    if unknown:
        raise ValueError(f"used spare {', '.join(unknown[:5])} is no spare cell or tie of the DEF")
    used = set(used)
    placements = layout["placements"]
    faults = check_groups(netlist, plan, groups, stray, placements)
    faults += check_ties(netlist, plan, groups, used)
    faults += check_outputs(netlist, plan, groups, used)
    faults += check_flops(netlist, plan, groups, used)
    distance = measure_distance(layout, plan, groups, sizes, away)
    result = {"groups": groups, "stray": stray, "faults": faults, "distance": distance, "used": sorted(used, key=natural),
              "cells": sum(len(group["cells"]) for group in groups.values()),
              "ties": sum(len(group["ties"]) for group in groups.values())}
    if start is not None:
        result["changes"], result["start_spares"], result["relinked"] = compare(start, layout, plan["prefix"], used)
    return result


def distance_faults(result, plan):
    """The distance figure's faults, as lines, the worst first."""
    distance = result["distance"]
    lines = [f"distance: no {name} spare at all" for name in distance["missing"]]
    for value, cell, name, spare in distance["over"][:SHOWN]:
        lines.append(f"distance: {cell} is {value:.2f} um from the nearest {name} ({spare}), "
                     f"more than {plan['distance']:g}")
    if len(distance["over"]) > SHOWN:
        lines.append(f"distance: {len(distance['over']) - SHOWN} more cell and class pairs beyond {plan['distance']:g} um")
    return lines


def report(result, plan):
    lines = []
    groups = result["groups"]
    numbers = sorted(groups)
    lines.append(f"SPARES groups {len(groups)} ({plan['prefix']}{numbers[0]} to {plan['prefix']}{numbers[-1]}), "
                 f"{result['cells']} cells, {result['ties']} ties; the settings give {len(plan['kinds'])} cells "
                 f"and {len(plan['ties'])} ties a group")
    if result["used"]:
        lines.append(f"SPARES used {len(result['used'])}, exempt from the tie, open output and change rules: "
                     f"{' '.join(result['used'])}")
    for key, title in CATEGORIES:
        found = [(where, detail) for category, where, detail in result["faults"] if category == key]
        lines.append(f"SPARES {key} {len(found)}: {title}")
        lines += [f"FAIL spare {key}: {where} {detail}" for where, detail in found]
    distance = result["distance"]
    if distance["worst"]:
        value, cell, name, spare = distance["worst"]
        lines.append(f"SPARES distance over {distance['cells']} cells: worst {value:.2f} um, {cell} to the nearest "
                     f"{name} ({spare}); {len(distance['over'])} cell and class pairs beyond {plan['distance']:g} um")
    lines += [f"FAIL spare {line}" for line in distance_faults(result, plan)]
    if "changes" in result:
        lines.append(f"SPARES changes {len(result['changes'])} of {result['start_spares']} spares of the start")
        lines.append(f"SPARES scan pins of spare flops on a repaired chain link {len(result['relinked'])}")
        lines += [f"  {inst} {detail}" for inst, detail in result["relinked"]]
        if not result["start_spares"]:
            lines.append("NOTE the start holds no spare, so every spare counts as added")
        lines += [f"FAIL spare change: {inst} {detail}" for inst, detail in result["changes"]]
    return lines


def figures(result, plan):
    """Own-check lines of the figures, and whether all pass."""
    lines = []
    distance = result["distance"]
    limit = f"{plan['distance']:g}"
    if distance["missing"] or distance["worst"] is None:
        lines.append(f"OWN spare_distance_um - limit {limit} FAIL (no {', '.join(distance['missing'])} spare)")
    else:
        value, cell, name, spare = distance["worst"]
        verdict = "PASS" if value <= plan["distance"] else "FAIL"
        lines.append(f"OWN spare_distance_um {value:.2f} limit {limit} {verdict} {cell} to {name} {spare}")
    count = len(result["faults"])
    lines.append(f"OWN spare_faults {count} limit 0 {'PASS' if count == 0 else 'FAIL'} "
                 f"{len(result['groups'])} groups, {result['cells']} cells, {result['ties']} ties")
    if "changes" in result:
        count = len(result["changes"])
        lines.append(f"OWN spare_changes {count} limit 0 {'PASS' if count == 0 else 'FAIL'} "
                     f"{result['start_spares']} spares in the start")
    return lines, all(" PASS" in line for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the flow settings.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start", help="DEF of the database that this one was derived from: no spare may change")
    parser.add_argument("--used", help="spare instances that a metal-only revision put to use, one a line")
    parser.add_argument("--settings", default=SETTINGS, help="folder of the flow settings")
    arguments = parser.parse_args()

    names = ["spare_distance_um", "spare_faults"] + (["spare_changes"] if arguments.start else [])
    plan = None
    try:
        plan = read_plan(arguments.settings)
        used = read_used(arguments.used) if arguments.used else []
        layout = check_ports.read_layout(arguments.layout)
        start = check_ports.read_layout(arguments.start) if arguments.start else None
        directions = check_ports.read_directions(set(layout["components"].values()) |
                                                 {master for master, _ in plan["kinds"].values()} |
                                                 {master for master, _ in plan["ties"].values()})
        result = check(layout, directions, read_sizes(), plan, used, start)
    except (OSError, ValueError) as error:
        print(f"spares: {error}")
        for name in names:
            limit = (f"{plan['distance']:g}" if plan else "-") if name == "spare_distance_um" else "0"
            print(f"OWN {name} - limit {limit} FAIL ({error})")
        sys.exit(1)

    print("\n".join(report(result, plan)))
    lines, passed = figures(result, plan)
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
