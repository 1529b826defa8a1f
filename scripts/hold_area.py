#!/usr/bin/env python3
import argparse
import os
import re
import sys

from utilization import MACROS, PHYSICAL_ONLY, read_def, read_sizes

LIMIT = 8.0

# Hold repair names its buffers holdN (an ECO eco_holdN), and a delay gate is a hold cell under any
# name, so both are counted.
HOLD_NAME = re.compile(r"(^|_)hold\d+$")
DELAY_MASTERS = ("sg13g2_dlygate",)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF after hold repair")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.layout):
        print(f"OWN hold_area_pct - limit {LIMIT:g} FAIL ({arguments.layout} is missing)")
        sys.exit(1)

    sizes = read_sizes()
    _, components = read_def(arguments.layout)
    cell_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    for name, master in components.items():
        if master in MACROS or master.startswith(PHYSICAL_ONLY):
            continue
        width, height = sizes[master]
        cell_area += width * height
        if HOLD_NAME.search(name.replace("\\", "")) or master.startswith(DELAY_MASTERS):
            hold_area += width * height
            hold_cells += 1

    share = 100.0 * hold_area / cell_area
    print(f"HOLD {hold_cells} hold cells, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area "
          f"in {arguments.layout}")
    verdict = "PASS" if share < LIMIT else "FAIL"
    print(f"OWN hold_area_pct {share:.2f} limit {LIMIT:g} {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
