#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys

import check_ports
import check_spares

UTILIZATION_TOLERANCE = 1.0
COLUMN_TOLERANCE = 5.0
CLOCK_CORNER_REACH = 50.0
ROW_HEIGHT = 3.78
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal5", "TopMetal1"]
FOLD = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SPECTRUM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TWIDDLE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SCAN_FLOPS = ("sg13g2_sdfrbp", "sg13g2_sdfrbpq")
LEFS = [
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"sg13g2_sram/lef/{FOLD}.lef",
    f"sg13g2_sram/lef/{SPECTRUM}.lef",
    f"sg13g2_sram/lef/{TWIDDLE}.lef",
]


def read_settings(folders):
    # a later folder, a level's own, overrides what the base settings give
    values = {}
    for folder in folders:
        for name in sorted(os.listdir(folder)):
            text = open(os.path.join(folder, name)).read()
            for match in re.finditer(r"^set ::(\w+)\((\w+)\) (\{[^}]*\}|\S+)", text, re.M):
                values[f"{match.group(1)}.{match.group(2)}"] = match.group(3).strip("{}").split()
    return values


def read_sizes():
    sizes = {}
    root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    for lef in LEFS:
        text = open(os.path.join(root, lef)).read()
        for match in re.finditer(r"^MACRO (\S+).*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", entry)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", entry)
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name and place:
            pins[name.group(1).replace("\\", "")] = {
                "x": float(place.group(1)) / units,
                "y": float(place.group(2)) / units,
                "layer": layer.group(1) if layer else None,
            }
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    # via stacks are written as wires of width 0 on their lower layer
    special_layers = {layer for layer, width in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)", special.group(1))
                      if int(width) > 0} if special else set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    net_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \(", nets.group(1))) if nets else set()
    connections = {}
    for entry in (nets.group(1).split(";\n") if nets else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            terms = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            connections[name.group(1)] = [(a.replace("\\", ""), b) for a, b in terms]
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    blockages = [[float(v) / units for v in box] for box in re.findall(
        r"- PLACEMENT\s+RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(1))] if section else []
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "special_layers": special_layers, "net_layers": net_layers, "nets": connections}


def ends_behind(layout, net, by_term, components):
    """Terminals reached from a net through buffers."""
    found = []
    reached = [net]
    while reached:
        for inst, pin in layout["nets"][reached.pop()]:
            found.append((inst, pin))
            master = components.get(inst, {}).get("master", "")
            if pin == "A" and master.startswith("sg13g2_buf"):
                output = by_term.get((inst, "X"))
                if output:
                    reached.append(output)
    return found


def trace_chains(layout, count, in_port, out_port):
    """Follow each chain from its scan input through SCD and Q, and lockup latches, to its output."""
    components = {name.replace("\\", ""): c for name, c in layout["components"].items()}
    by_term = {}
    for net, terms in layout["nets"].items():
        for term in terms:
            by_term[term] = net
    chains = []
    for chain in range(count):
        net = by_term.get(("PIN", f"{in_port}[{chain}]"))
        flops = []
        while net is not None:
            terms = layout["nets"][net]
            if ("PIN", f"{out_port}[{chain}]") in terms or ("PIN", f"{out_port}[{chain}]") in ends_behind(layout, net, by_term, components):
                break
            following = []
            reached = [net]
            while reached:
                for inst, pin in layout["nets"][reached.pop()]:
                    master = components.get(inst, {}).get("master", "")
                    if pin == "SCD" or (pin == "D" and master.startswith("sg13g2_dllrq")):
                        following.append((inst, pin))
                    elif pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_inv")):
                        output = by_term.get((inst, "X")) or by_term.get((inst, "Y"))
                        if output:
                            reached.append(output)
            if len(following) != 1:
                flops = None
                break
            inst, pin = following[0]
            if pin == "SCD":
                flops.append(inst)
                if len(flops) > 100000:
                    flops = None
                    break
            net = by_term.get((inst, "Q"))
        chains.append(flops if net is not None else None)
    return chains


def core_box(layout):
    xs = [r[0] for r in layout["rows"]] + [r[0] + r[2] * r[3] for r in layout["rows"]]
    ys = [r[1] for r in layout["rows"]]
    return min(xs), min(ys), max(xs), max(ys) + ROW_HEIGHT


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def pin_edge(pin, die):
    if abs(pin["x"] - die[0]) < 1:
        return "west"
    if abs(pin["x"] - die[2]) < 1:
        return "east"
    if abs(pin["y"] - die[1]) < 1:
        return "south"
    if abs(pin["y"] - die[3]) < 1:
        return "north"
    return "inside"


def check(arguments):
    faults = []
    settings = read_settings(arguments.settings)
    sizes = read_sizes()
    start = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    # starting utilization
    target = 100.0 * float(settings["floorplan.utilization"][0])
    if abs(target - 52.0) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization setting {target:.1f}% is not 52%")
    x0, y0, x1, y1 = core_box(start)
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in start["components"].values() if c["master"] in sizes)
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    if abs(utilization - 52.0) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE}% of 52%")

    # macros: orientation, halo, column
    x0, y0, x1, y1 = core_box(placed)
    macros = {n: c for n, c in placed["components"].items() if c["master"] in (FOLD, SPECTRUM, TWIDDLE)}
    if len(macros) != 9:
        faults.append(f"{len(macros)} SRAMs found, 9 expected")
    for name, macro in sorted(macros.items()):
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is not fixed")
            continue
        if macro["orient"] not in ("N", "FS"):
            faults.append(f"{name} has orientation {macro['orient']}, only R0 and MX are allowed")
        if not macro["halo"] or min(macro["halo"]) <= 0:
            faults.append(f"{name} has no halo on every side")
        box = placed_box(macro, sizes)
        pin_edge_y = box[3] if macro["orient"] == "FS" else box[1]
        depth = float(settings["floorplan.halo_pin_edge"][0])
        if not any(b[0] <= box[0] and b[2] >= box[2] and min(b[1], b[3]) <= pin_edge_y <= max(b[1], b[3])
                   and b[3] - b[1] >= depth - 0.01 for b in placed["blockages"]):
            faults.append(f"{name} has no {depth:.0f} um keep-out on its pin edge")
        if macro["master"] == FOLD and abs(box[0] - x0) > COLUMN_TOLERANCE:
            faults.append(f"{name} is not in the west column")
        if macro["master"] == SPECTRUM:
            east = float(settings["floorplan.east_strip"][0])
            if abs((x1 - box[2]) - east) > COLUMN_TOLERANCE:
                faults.append(f"{name} is {x1 - box[2]:.1f} um from the east edge, not {east:.0f} um")
    pairs = {}
    for master in (FOLD, SPECTRUM):
        column = sorted((c["y"], n, c) for n, c in macros.items() if c["master"] == master and c["y"] is not None)
        for index, (y, name, macro) in enumerate(column):
            wanted = "FS" if index % 2 == 0 else "N"
            if macro["orient"] != wanted:
                faults.append(f"{name} is {macro['orient']} but is the {'lower' if wanted == 'FS' else 'upper'} bank of a pair")
        pairs[master] = [(placed_box(column[i][2], sizes), placed_box(column[i + 1][2], sizes))
                         for i in range(0, len(column) - 1, 2)]

    for name, component in placed["components"].items() if arguments.legal else []:
        if component["master"] in sizes and component["master"] not in (FOLD, SPECTRUM, TWIDDLE) and component["x"] is not None:
            width, height = sizes[component["master"]]
            x, y = component["x"] + width / 2, component["y"] + height / 2
            if any(b[0] < x < b[2] and b[1] < y < b[3] for b in placed["blockages"]):
                faults.append(f"cell {name} lies in a keep-out")

    # pins by edge
    die = placed["die"]
    edges = {
        "west": ["dm_*"], "east": ["res_*", "axi_phase", "axi_rst_n", "s_axi_*"],
        "south": ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"],
    }
    supply = [settings["pdn.power_net"][0], settings["pdn.ground_net"][0]]
    for name, pin in sorted(placed["pins"].items()):
        if name in supply:
            if pin["layer"] not in settings["pdn.supply_layers"]:
                faults.append(f"supply pin {name} is on {pin['layer']}")
            continue
        wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatch(name, p) for p in patterns)]
        edge = pin_edge(pin, die)
        if wanted and edge != wanted[0]:
            faults.append(f"pin {name} is on the {edge} edge, not the {wanted[0]}")
        if pin["layer"] not in PIN_LAYERS or pin["layer"] not in settings["floorplan.pin_layers"]:
            faults.append(f"pin {name} is on {pin['layer']}")
    clock = placed["pins"].get("clk")
    if clock and clock["x"] - die[0] > CLOCK_CORNER_REACH:
        faults.append(f"clk is {clock['x'] - die[0]:.0f} um from the south-west corner")
    fold_pairs = pairs.get(FOLD, [])
    for channel, (lower, upper) in enumerate(fold_pairs):
        for name, pin in placed["pins"].items():
            if re.match(rf"dm_(sample|valid|rate){channel}\b", name) and not lower[3] <= pin["y"] <= upper[1]:
                faults.append(f"pin {name} is outside the logic channel of channel {channel}")
    if len(fold_pairs) == 2 and "dm_epoch" in placed["pins"]:
        if not fold_pairs[0][1][3] <= placed["pins"]["dm_epoch"]["y"] <= fold_pairs[1][0][1]:
            faults.append("dm_epoch is not between the two fold pairs")

    # routing layers
    low, high = settings["floorplan.signal_layers"][0].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        faults.append(f"signal layers {low}-{high} leave Metal1 to Metal5")
    for layer in settings["floorplan.pin_layers"]:
        if layer not in PIN_LAYERS:
            faults.append(f"pin layer setting {layer} leaves Metal2 to Metal5")
    for key in ("pdn.vertical_layer", "pdn.horizontal_layer", "pdn.macro_layer"):
        if settings[key][0] not in SUPPLY_LAYERS:
            faults.append(f"{key} is {settings[key][0]}")
    for layer in settings["pdn.supply_layers"]:
        if layer not in SUPPLY_LAYERS:
            faults.append(f"supply pins on {layer}")
    for layer in placed["special_layers"] - set(SUPPLY_LAYERS + [settings["pdn.rail_layer"][0]]):
        faults.append(f"supply wires on {layer}")
    for layer in placed["net_layers"] - set(SIGNAL_LAYERS):
        faults.append(f"signal wires on {layer}")

    # scan chains, traced through the placed netlist
    wanted = int(settings["scan.chains"][0])
    chains = trace_chains(placed, wanted, settings["scan.in_port"][0], settings["scan.out_port"][0])
    lengths = [len(chain) if chain is not None else 0 for chain in chains]
    for chain, flops in enumerate(chains):
        if flops is None:
            faults.append(f"scan chain {chain} does not run from its scan input to its scan output")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"scan chains are not balanced within one flop: {lengths}")
    components = {name.replace("\\", ""): c for name, c in placed["components"].items()}
    for flops in chains:
        for name in flops or []:
            if not components[name]["master"].startswith(SCAN_FLOPS):
                faults.append(f"chain element {name} is not a scan flop")

    # port isolation
    # The clock port is not judged here, because its buffer is the trunk root that the tree stage adds.
    out_port = settings["scan.out_port"][0]
    ends = {f"{out_port}[{chain}]": flops[-1] for chain, flops in enumerate(chains) if flops}
    prefix = settings.get("place.port_buffer_prefix", [None])[0]
    port_violations = []
    notes = []
    ports = None
    try:
        if not prefix:
            raise ValueError("the place settings name no port buffer prefix")
        ports = check_ports.read_layout(arguments.placed)
        directions = check_ports.read_directions(set(ports["components"].values()))
        scan_outputs = {f"{out_port}[{chain}]" for chain in range(wanted)}
        port_violations, notes = check_ports.check_ports(ports, directions, prefix, settings["floorplan.clock_pin"][0],
                                                         scan_outputs, ends, clock_tree=False)
    except (OSError, ValueError) as error:
        faults.append(f"port isolation not checked: {error}")
    titles = dict(check_ports.CATEGORIES)
    for category, port, detail in port_violations:
        faults.append(f"port {port}: {titles[category]}: {detail}")
    for note in notes:
        print(f"NOTE {note}")

    # Spare cells, on the same netlist. Global placement leaves cells on the macros and in the
    # keep-outs, where no cell will stay, so before legalization the reach is judged over the
    # cells outside them.
    spares = "spares not checked"
    away = []
    if not arguments.legal:
        for macro in macros.values():
            if macro["x"] is not None:
                x0, y0, x1, y1 = placed_box(macro, sizes)
                halo = float(settings["floorplan.halo_other_edges"][0])
                away.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
        away += [tuple(box) for box in placed["blockages"]]
    try:
        plan = check_spares.read_plan(arguments.settings)
        layout = ports if ports is not None else check_ports.read_layout(arguments.placed)
        directions = check_ports.read_directions(set(layout["components"].values()) |
                                                 {master for master, _ in plan["kinds"].values()} |
                                                 {master for master, _ in plan["ties"].values()})
        result = check_spares.check(layout, directions, check_spares.read_sizes(), plan, away=away)
    except (OSError, ValueError) as error:
        faults.append(f"spares not checked: {error}")
    else:
        faults += [f"spare {category}: {where} {detail}" for category, where, detail in result["faults"]]
        faults += [f"spare {line}" for line in check_spares.distance_faults(result, plan)]
        if result["distance"]["left_out"]:
            print(f"NOTE spare reach not measured for {result['distance']['left_out']} cells that global "
                  "placement left on a macro or in a keep-out")
        worst = result["distance"]["worst"]
        spares = f"{len(result['groups'])} spare groups with {len(result['faults'])} faults" + \
            (f", the farthest spare {worst[0]:.1f} um from {worst[1]} ({worst[2]})" if worst else "")

    print(f"starting utilization {utilization:.2f}%, {len(macros)} macros, {len(placed['pins'])} pins, "
          f"chains {lengths}, {len(port_violations)} port isolation faults, {spares}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="base settings, then a level's own")
    parser.add_argument("--legal", action="store_true", help="placement is legalized: no cell in a keep-out")
    faults = check(parser.parse_args())
    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check passed" if not faults else f"floorplan check failed: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
