#!/usr/bin/env python3
import argparse
import re
import sys

KINDS = ("macro", "sequential", "clock", "combinational")
ROW = re.compile(r"^(?P<unit>\S.*?)\s+(?P<cells>\d+)\s+(?P<macro>\S+)\s+(?P<sequential>\S+)\s+(?P<clock>\S+)"
                 r"\s+(?P<combinational>\S+)\s+(?P<total>\S+)\s+(?P<share>\S+%)\s+(?P<leakage>\S+)$")


def value(text, where):
    if text == "-":
        return 0.0
    if text.startswith("<"):
        return 0.0
    try:
        return float(text)
    except ValueError:
        sys.exit(f"power_table: FAIL {where}: '{text}' is not a figure")


def read(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        sys.exit(f"power_table: FAIL {path}: {error.strerror}")
    units = {}
    total = None
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("unit ") and "combinational" in line:
            header = number
            continue
        if header is None or not line.strip():
            if header is not None and units:
                break
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"power_table: FAIL {path} line {number} is not a unit row: {line}")
        where = f"{path} line {number}"
        figures = {kind: value(match.group(kind), where) for kind in KINDS + ("total",)}
        if match.group("unit") == "total":
            total = figures
            break
        units[match.group("unit")] = figures
    if header is None or total is None or not units:
        sys.exit(f"power_table: FAIL {path} has no unit table with a total row")
    return units, total


def main():
    parser = argparse.ArgumentParser(description="power by unit of several breakdowns side by side, as a table")
    parser.add_argument("--title", required=True)
    parser.add_argument("--min-mw", type=float, default=0.2,
                        help="units under this in every breakdown are summed as 'other units'")
    parser.add_argument("breakdowns", nargs="+", help="LABEL=FILE")
    args = parser.parse_args()

    labels = []
    tables = []
    for item in args.breakdowns:
        if "=" not in item:
            sys.exit(f"power_table: FAIL '{item}' is not LABEL=FILE")
        label, path = item.split("=", 1)
        labels.append(label)
        tables.append(read(path))

    order = []
    for units, _ in tables:
        for unit in units:
            if unit not in order:
                order.append(unit)
    shown = [unit for unit in order
             if any(units.get(unit, {}).get("total", 0.0) >= args.min_mw for units, _ in tables)]
    rest = [unit for unit in order if unit not in shown]

    rows = []
    for unit in shown:
        rows.append([unit] + [f"{units[unit]['total']:.3f}" if unit in units else "-" for units, _ in tables])
    if rest:
        rows.append(["other units"] + [f"{sum(units.get(unit, {}).get('total', 0.0) for unit in rest):.3f}"
                                       for units, _ in tables])
    for kind in KINDS:
        rows.append([f"all units, {kind}"] + [f"{total[kind]:.3f}" for _, total in tables])
    rows.append(["total"] + [f"{total['total']:.3f}" for _, total in tables])

    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1")
    print()
    print("   * - Unit, mW")
    for label in labels:
        print(f"     - {label}")
    for row in rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
