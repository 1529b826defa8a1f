#!/usr/bin/env python3
"""Cells of a flat synthesized netlist as tab-separated lines for the ECO stage: one line a port
(port NAME DIRECTION) and one a cell (cell NAME MASTER PIN=NET ...), with names unescaped. Each
register takes the name that the level's reference netlist gives the same register."""
import argparse
import re
import sys


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--reference", required=True, help="the level's reference netlist")
    arguments = parser.parse_args()
    source, target = arguments.source, arguments.target
    reference = {}
    for name in re.findall(r"^\s*sg13g2_\w+\s+\\(\S+\$_\w+)\s*\(", open(arguments.reference).read(), re.M):
        reference[name.split("$")[0]] = name
    text = re.sub(r"/\*.*?\*/", "", open(source).read(), flags=re.S)
    lines = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    lines.append(f"port\t{name}[{bit}]\t{direction}")
            else:
                lines.append(f"port\t{name}\t{direction}")
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"patch_cells: {source} holds an assign, which the ECO does not take")
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not cells:
        sys.exit(f"patch_cells: no cells in {source}")
    for master, name, body in cells:
        name = unescape(name)
        if "$_" in name:
            base = name.split("$")[0]
            if base not in reference:
                sys.exit(f"patch_cells: register {base} is not in {arguments.reference}")
            name = reference[base]
        pins = []
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if not net:
                continue
            if re.fullmatch(r"\d+'[bh][01xz]+", net):
                sys.exit(f"patch_cells: {name} pin {pin} is tied to a constant, which the ECO does not take")
            pins.append(f"{pin}={unescape(net)}")
        lines.append("\t".join(["cell", name, master] + pins))
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"patch_cells: {sum(1 for line in lines if line.startswith('cell'))} cells, "
          f"{sum(1 for line in lines if line.startswith('port'))} port bits")


if __name__ == "__main__":
    main()
