import argparse
import collections
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# macro sizes come from the LEFs that the DEF names as components
LEF_FOLDER = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")


def macro_boxes(path):
    """Box in microns of every SRAM instance of a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(RM_IHPSG13_\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        lef = open(os.path.join(LEF_FOLDER, f"{master}.lef")).read()
        width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((master, float(x) / units, float(y) / units, width, height))
    return boxes


def place(item):
    """Centre of a marker, in the coordinates of its cell."""
    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", item.findtext("values/value", ""))]
    if len(numbers) < 2:
        return None
    return sum(numbers[0::2]) / len(numbers[0::2]), sum(numbers[1::2]) / len(numbers[1::2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    parser.add_argument("--def", dest="layout", help="DEF of the layout, to tell markers inside SRAMs")
    parser.add_argument("--top", default="valbonne_rng")
    parser.add_argument("--locations", action="store_true", help="list each marker in the block's own layout")
    arguments = parser.parse_args()
    if os.path.isfile(arguments.run_dir):
        reports = [arguments.run_dir]
    else:
        reports = sorted(glob.glob(os.path.join(arguments.run_dir, "**", "*.lyrdb"), recursive=True))
    if not reports:
        sys.exit(f"no DRC report in {arguments.run_dir}")
    boxes = macro_boxes(arguments.layout) if arguments.layout else []
    counts = collections.Counter()
    where = collections.Counter()
    own = []
    for report in reports:
        root = ElementTree.parse(report).getroot()
        for item in root.iter("item"):
            rule = item.findtext("category", "").strip("'")
            counts[rule] += 1
            if not arguments.layout:
                continue
            cell = item.findtext("cell", "")
            if cell != arguments.top:
                where[(rule, f"in the layout of {cell}")] += 1
                continue
            centre = place(item)
            inside = [master for master, x, y, width, height in boxes
                      if centre and x <= centre[0] <= x + width and y <= centre[1] <= y + height]
            where[(rule, f"inside an instance of {inside[0]}" if inside else "in the block's own layout")] += 1
            if not inside:
                own.append((rule, centre))
    for rule, count in sorted(counts.items()):
        print(f"{rule:30s} {count}")
    for (rule, place_text), count in sorted(where.items()):
        print(f"  {rule:28s} {count:6d} {place_text}")
    if arguments.locations:
        for rule, centre in sorted(own, key=lambda marker: (marker[0], marker[1] or (0, 0))):
            print(f"  {rule:28s} at ({centre[0]:.3f}, {centre[1]:.3f})" if centre else f"  {rule:28s} without a place")
    print(f"DRC markers {sum(counts.values())} in {len(reports)} reports")
    sys.exit(1 if counts else 0)


if __name__ == "__main__":
    main()
