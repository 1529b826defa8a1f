#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMIT = 0
BUFFER = "sg13g2_buf_"
DIODE = "sg13g2_antennanp"
DELAY = "sg13g2_dlygate"
CLOCK_ROOT = "clk_trunk_0"
SETTINGS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "valbonne_rng", "settings")

CATEGORIES = [
    ("no_net", "port without a net"),
    ("output_driver", "output not driven by exactly one buffer"),
    ("output_logic", "block logic on an output port net"),
    ("scan_pin", "scan input (SCD) on a port net"),
    ("shared_net", "port net shared with another port"),
    ("scan_out", "scan output without its own buffer on the end of its chain"),
    ("input_logic", "input port net drives more than its buffer"),
    ("foreign_buffer", "port buffer not named as the port's own"),
    ("stray_buffer", "port buffer off its port"),
]

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def port_label(name):
    return re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_setting(folder, key):
    """One value of the flow settings, None when no file sets it."""
    group, name = key.split(".")
    pattern = re.compile(rf"^set ::{group}\({name}\) (\{{[^}}]*\}}|\S+)", re.M)
    for file_name in sorted(os.listdir(folder)):
        match = pattern.search(open(os.path.join(folder, file_name)).read())
        if match:
            return match.group(1).strip("{}").strip()
    return None


def section(text, keyword, path):
    match = re.search(rf"^{keyword} (\d+) ;(.*?)^END {keyword}", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no {keyword} section")
    entries = [entry for entry in re.split(r"^\s*-\s+", match.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ValueError(f"{path}: {keyword} declares {match.group(1)} entries, {len(entries)} read")
    return entries


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*([NSEWF]{1,2})\b)?")


def read_layout(path):
    """Masters, ports and net connections of a DEF, with names unescaped, and the placement
    (status, x, y, orientation, in database units) of every placed component."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)

    components = {}
    placements = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if len(words) < 2:
            raise ValueError(f"{path}: unreadable component '{entry.strip()[:60]}'")
        name = plain(words[0])
        components[name] = words[1]
        place = PLACEMENT.search(entry)
        if place:
            if place.group(2) is None:
                raise ValueError(f"{path}: unreadable placement of component {name}")
            placements[name] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))

    ports = {}
    for entry in section(text, "PINS", path):
        name = plain(entry.split()[0])
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        ports[name] = {
            "net": plain(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "special": bool(re.search(r"\+\s+SPECIAL\b", entry)),
        }

    nets = {}
    for entry in section(text, "NETS", path):
        head = re.split(r"[+;]", entry, maxsplit=1)[0]
        name, _, rest = head.strip().partition(" ")
        if CONNECTION.sub("", rest).strip():
            raise ValueError(f"{path}: unreadable connections of net {name}")
        nets[plain(name)] = [(plain(inst), plain(pin)) for inst, pin in CONNECTION.findall(rest)]
    return {"components": components, "ports": ports, "nets": nets, "placements": placements,
            "units": int(units.group(1)) if units else None}


def lef_folders():
    folders = []
    if os.environ.get("PLATFORM_DIR"):
        folders.append(os.path.join(os.environ["PLATFORM_DIR"], "lef"))
    if os.environ.get("PDK_ROOT"):
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        folders += [os.path.join(kit, "sg13g2_stdcell", "lef"), os.path.join(kit, "sg13g2_sram", "lef")]
    return folders


def read_directions(masters):
    """Direction of every pin of the given masters, from the cell and SRAM LEFs."""
    files = {"sg13g2_stdcell.lef" if master.startswith("sg13g2_") else f"{master}.lef" for master in masters}
    directions = {}
    for file_name in sorted(files):
        found = [os.path.join(folder, file_name) for folder in lef_folders()
                 if os.path.exists(os.path.join(folder, file_name))]
        if not found:
            raise ValueError(f"no {file_name} under {' or '.join(lef_folders()) or 'PLATFORM_DIR or PDK_ROOT'}")
        master = pin = None
        for line in open(found[0]):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
                directions[master][pin] = None
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    missing = sorted(set(masters) - set(directions))
    if missing:
        raise ValueError(f"no LEF macro for {', '.join(missing[:5])}")
    return directions


def read_chains(path):
    """Last element of every chain, by its scan output port."""
    ends = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5 and words[4].isdigit():
            chain = {"out": words[3], "flops": int(words[4]), "counted": 0, "last": None}
            ends[words[3]] = chain
        elif words[0] in ("flop", "lockup") and len(words) == 3 and chain:
            chain["last"] = words[1]
            chain["counted"] += words[0] == "flop"
        else:
            raise ValueError(f"{path}:{number}: unreadable line '{line.strip()}'")
    for out, chain in ends.items():
        if chain["counted"] != chain["flops"] or chain["last"] is None:
            raise ValueError(f"{path}: chain to {out} lists {chain['counted']} flops, not {chain['flops']}")
    if not ends:
        raise ValueError(f"{path} lists no chain")
    return {out: chain["last"] for out, chain in ends.items()}


def signal_ports(layout):
    return {name: port for name, port in layout["ports"].items()
            if not port["special"] and port["use"] not in ("POWER", "GROUND")}


def check_ports(layout, directions, prefix, clock_port, scan_outputs, chain_ends=None, clock_tree=True):
    """Violations of port isolation, as (category, port, detail), and notes on ports not judged."""
    components = layout["components"]
    nets = layout["nets"]
    violations = []
    notes = []

    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    def master(inst):
        return components.get(inst, "?")

    def direction(term):
        return directions.get(master(term[0]), {}).get(term[1])

    def describe(terms):
        return ", ".join(f"{inst}/{pin} ({master(inst)})" for inst, pin in terms)

    def is_buffer(inst):
        return master(inst).startswith(BUFFER)

    ports = signal_ports(layout)
    if not ports:
        raise ValueError("the DEF holds no signal port")
    for name in sorted(ports, key=natural):
        port = ports[name]
        net = net_of.get(("PIN", name))
        if net is None:
            violations.append(("no_net", name, f"no net connects the pin (PINS names {port['net']})"))
            continue
        if name == clock_port and not clock_tree:
            notes.append(f"{name} not judged, the clock tree is not built yet")
            continue
        terms = [term for term in nets[net] if term != ("PIN", name)]
        others = [term[1] for term in terms if term[0] == "PIN"]
        cells = [term for term in terms if term[0] != "PIN"]
        unknown = [term for term in cells if direction(term) is None]
        if unknown:
            raise ValueError(f"no pin direction for {describe(unknown)} on port {name}")
        scan = [term for term in cells if term[1] == "SCD"]
        own = CLOCK_ROOT if name == clock_port else prefix + port_label(name)

        if others:
            violations.append(("shared_net", name, f"net {net} also holds port {', '.join(others)}"))
        if scan:
            violations.append(("scan_pin", name, describe(scan)))

        if port["direction"] == "OUTPUT":
            drivers = [term for term in cells if direction(term) in ("OUTPUT", "INOUT")]
            loads = [term for term in cells if term not in drivers and term not in scan]
            buffer = drivers[0][0] if len(drivers) == 1 and is_buffer(drivers[0][0]) else None
            if not buffer:
                violations.append(("output_driver", name, f"driven by {describe(drivers) or 'nothing'}"))
            elif buffer != own:
                violations.append(("foreign_buffer", name, f"{buffer} ({master(buffer)}) in place of {own}"))
            if loads:
                violations.append(("output_logic", name, describe(loads)))
            if name in scan_outputs:
                faults = []
                if not buffer:
                    faults.append("no buffer")
                elif buffer != own:
                    faults.append(f"buffer {buffer} is not {own}")
                if others or loads or scan:
                    faults.append(f"net {net} carries more than the port and its buffer")
                if chain_ends is not None and name not in chain_ends:
                    faults.append("no chain ends here")
                elif chain_ends is not None and buffer:
                    # Hold and repair buffers may stand between the last flop and the port buffer.
                    feed = net_of.get((buffer, "A"))
                    passed = []
                    while True:
                        sources = [term for term in nets.get(feed, []) if term[0] != "PIN"
                                   and direction(term) in ("OUTPUT", "INOUT")]
                        if len(sources) == 1 and sources[0][1] == "X" and sources[0][0] not in passed and \
                                (is_buffer(sources[0][0]) or master(sources[0][0]).startswith(DELAY)):
                            passed.append(sources[0][0])
                            feed = net_of.get((sources[0][0], "A"))
                            continue
                        break
                    if sources != [(chain_ends[name], "Q")]:
                        through = f" through {', '.join(passed)}" if passed else ""
                        faults.append(f"{buffer}/A is driven{through} by {describe(sources) or 'nothing'}, "
                                      f"the chain ends at {chain_ends[name]}/Q")
                if faults:
                    violations.append(("scan_out", name, "; ".join(faults)))

        elif port["direction"] == "INPUT":
            rest = [term for term in cells if master(term[0]) != DIODE and term not in scan]
            if not rest and not scan:
                notes.append(f"{name} is read by nothing and needs no buffer")
                continue
            buffer = rest[0][0] if len(rest) == 1 and rest[0][1] == "A" and is_buffer(rest[0][0]) else None
            if not buffer:
                violations.append(("input_logic", name, describe(rest) or "no buffer"))
            elif buffer != own:
                violations.append(("foreign_buffer", name, f"{buffer} ({master(buffer)}) in place of {own}"))

        else:
            raise ValueError(f"port {name} has direction {port['direction']}, neither INPUT nor OUTPUT")

    # cells named as port buffers
    labels = {port_label(name): name for name in ports}
    for inst in sorted(components, key=natural):
        if not inst.startswith(prefix):
            continue
        name = labels.get(inst[len(prefix):])
        if name is None:
            violations.append(("stray_buffer", inst, "names no port"))
            continue
        outer, inner = ("X", "A") if ports[name]["direction"] == "OUTPUT" else ("A", "X")
        if not is_buffer(inst):
            violations.append(("stray_buffer", name, f"{inst} is a {master(inst)}"))
        elif ("PIN", name) not in nets.get(net_of.get((inst, outer)), []):
            violations.append(("stray_buffer", name, f"{inst}/{outer} is not on the port's net"))
        elif any(term[0] == "PIN" for term in nets.get(net_of.get((inst, inner)), [])):
            violations.append(("stray_buffer", name, f"{inst}/{inner} is on a port net"))
    return violations, notes


def report(violations, notes, port_count):
    lines = []
    for key, title in CATEGORIES:
        found = [(port, detail) for category, port, detail in violations if category == key]
        lines.append(f"PORTS {key} {len(found)}: {title}")
        lines += [f"  {port}: {detail}" for port, detail in found]
    lines += [f"NOTE {note}" for note in notes]
    failing = len({port for _, port, _ in violations})
    lines.append(f"PORTS total {len(violations)} violations on {failing} of {port_count} ports")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--chains", help="scan chain list, whose last elements must feed the scan output buffers")
    parser.add_argument("--settings", default=SETTINGS, help="folder of the flow settings")
    parser.add_argument("--before-clock-tree", action="store_true", help="placed design: the clock port is not judged")
    arguments = parser.parse_args()

    try:
        prefix = read_setting(arguments.settings, "place.port_buffer_prefix")
        clock_port = read_setting(arguments.settings, "floorplan.clock_pin")
        scan_port = read_setting(arguments.settings, "scan.out_port")
        if not prefix or not clock_port or not scan_port:
            raise ValueError(f"{arguments.settings} sets no port buffer prefix, clock pin or scan output")
        layout = read_layout(arguments.layout)
        directions = read_directions(set(layout["components"].values()))
        chain_ends = read_chains(arguments.chains) if arguments.chains else None
        scan_outputs = {name for name in layout["ports"] if re.fullmatch(rf"{scan_port}\[\d+\]", name)}
        scan_outputs |= set(chain_ends or {})
        violations, notes = check_ports(layout, directions, prefix, clock_port, scan_outputs, chain_ends,
                                        not arguments.before_clock_tree)
    except (OSError, ValueError) as error:
        print(f"ports: {error}")
        print(f"OWN port_violations - limit {LIMIT} FAIL ({error})")
        sys.exit(1)

    if chain_ends is None:
        notes.append("no scan chain list, so the scan output buffers are not traced to their chains")
    print("\n".join(report(violations, notes, len(signal_ports(layout)))))
    verdict = "PASS" if len(violations) <= LIMIT else "FAIL"
    print(f"OWN port_violations {len(violations)} limit {LIMIT} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
