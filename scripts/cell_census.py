#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

from utilization import MACROS, read_def, read_sizes

# masters that the later kit release bans
BANNED = ("sg13g2_dlygate*", "sg13g2_buf_1", "sg13g2_inv_1")

# Each step of the flow names the cells it adds, so the name tells where a cell came from. The
# first pattern that matches wins, and a cell that matches none is taken from the netlist.
ORIGINS = [
    ("fill and decap", None, re.compile(r"^(sg13g2_fill_|sg13g2_decap_)")),
    ("spare cells", re.compile(r"^spare_"), None),
    ("diodes", re.compile(r"^ANTENNA"), re.compile(r"^sg13g2_antenna")),
    ("ties", re.compile(r"^tie_"), re.compile(r"^sg13g2_tie")),
    ("port buffers", re.compile(r"^port_buffer"), None),
    ("scan-enable tree", re.compile(r"^scan_en_buf_"), None),
    ("scan lockup latches", re.compile(r"^scan_lockup_"), None),
    ("clock tree", re.compile(r"^(clkbuf_|clk_trunk|sram_clk_|clkload)"), None),
    ("hold repair", re.compile(r"(^|_)hold\d+$"), None),
    ("timing repair", re.compile(r"^(rebuffer|split|remap|clone|gate_clone|sizeup|eco_setup)\d*"), None),
    ("electrical repair", re.compile(r"^(fanout|wire|max_length|load_slew|max_cap|eco_electrical)\d*"), None),
]

# cells of the netlist, by what they are
NETLIST_KINDS = [
    ("flops", re.compile(r"^sg13g2_s?df")),
    ("latches", re.compile(r"^sg13g2_dl[lh]")),
    ("clock gates", re.compile(r"^sg13g2_s?lgcp")),
    ("logic", re.compile(r"^sg13g2_")),
]


def origin(name, master):
    for label, name_pattern, master_pattern in ORIGINS:
        if name_pattern and name_pattern.search(name):
            return label
        if master_pattern and master_pattern.match(master):
            return label
    for label, pattern in NETLIST_KINDS:
        if pattern.match(master):
            return f"synthesis: {label}"
    return "unknown"


def banned(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in BANNED)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", help="report file, besides standard output")
    parser.add_argument("--limit-banned", type=int, help="judge the count of banned instances against this")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.layout):
        print(f"census: {arguments.layout} is missing")
        if arguments.limit_banned is not None:
            print(f"OWN banned_instances - limit {arguments.limit_banned} FAIL ({arguments.layout} is missing)")
        sys.exit(1)

    sizes = read_sizes()
    _, components = read_def(arguments.layout)
    table = {}
    unsized = []
    for name, master in components.items():
        if master in MACROS:
            continue
        if master not in sizes:
            unsized.append(master)
            continue
        label = origin(name.replace("\\", ""), master)
        area = sizes[master][0] * sizes[master][1]
        row = table.setdefault(label, {"cells": 0, "area": 0.0, "banned": {}})
        row["cells"] += 1
        row["area"] += area
        if banned(master):
            count, total = row["banned"].get(master, (0, 0.0))
            row["banned"][master] = (count + 1, total + area)
    if unsized:
        print(f"census: no size for {sorted(set(unsized))[:5]}")
        sys.exit(1)
    if "unknown" in table:
        print("census: cells of unknown origin")
        sys.exit(1)

    lines = [f"census of {arguments.layout}", "",
             f"{'origin':28} {'cells':>8} {'area_um2':>12} {'banned':>7} {'banned_um2':>11}"]
    placed = placed_area = banned_cells = banned_area = 0
    for label in sorted(table, key=lambda key: -table[key]["cells"]):
        row = table[label]
        count = sum(value[0] for value in row["banned"].values())
        area = sum(value[1] for value in row["banned"].values())
        lines.append(f"{label:28} {row['cells']:8d} {row['area']:12.1f} {count:7d} {area:11.1f}")
        if label != "fill and decap":
            placed += row["cells"]
            placed_area += row["area"]
        banned_cells += count
        banned_area += area
    spares = table.get("spare cells", {"cells": 0, "area": 0.0})
    lines.append(f"{'function cells':28} {placed - spares['cells']:8d} {placed_area - spares['area']:12.1f}")
    lines.append(f"{'spare cells':28} {spares['cells']:8d} {spares['area']:12.1f}")
    lines.append(f"{'placed cells':28} {placed:8d} {placed_area:12.1f}")
    lines.append(f"{'banned instances':28} {banned_cells:8d} {banned_area:12.1f}")
    lines += ["", "banned masters by origin"]
    for label in sorted(table):
        for master, (count, area) in sorted(table[label]["banned"].items()):
            lines.append(f"  {label:26} {master:22} {count:6d} {area:10.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    if arguments.limit_banned is not None:
        verdict = "PASS" if banned_cells <= arguments.limit_banned else "FAIL"
        print(f"OWN banned_instances {banned_cells} limit {arguments.limit_banned} {verdict}")
        sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
