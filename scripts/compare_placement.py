#!/usr/bin/env python3
import argparse
import re
import sys

from utilization import MACROS, PHYSICAL_ONLY


def places(path):
    """Master, place and orientation of every component."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    found = {}
    # fill is placed afresh after any change, so it is left out
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section.group(1), re.M):
        if not master.startswith(PHYSICAL_ONLY):
            found[name] = (master, int(x), int(y), orient)
    if not found:
        raise ValueError(f"{path} has no placed component")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    arguments = parser.parse_args()
    try:
        start = places(arguments.start)
        final = places(arguments.final)
    except (OSError, ValueError) as error:
        print(f"OWN placement_moved - limit 0 FAIL ({error})")
        sys.exit(1)

    # A cell that kept its master must keep its place, a macro above all. A resized cell may move
    # to the nearest free sites.
    moved = []
    resized = removed = 0
    for name, (master, x, y, orient) in start.items():
        if name not in final:
            removed += 1
            if master in MACROS:
                moved.append((True, name))
            continue
        if final[name][0] != master:
            resized += 1
            continue
        if final[name][1:] != (x, y, orient):
            moved.append((master in MACROS, name))
    added = len(final.keys() - start.keys())
    for is_macro, name in sorted(moved, reverse=True)[:10]:
        print(f"PLACEMENT moved {'macro ' if is_macro else ''}{name}: {start[name][1:]} to {final.get(name, ('gone',))[1:]}")
    macros = sum(1 for name, place in start.items() if place[0] in MACROS)
    print(f"PLACEMENT {len(start)} start cells ({macros} macros): {resized} resized, {removed} removed, "
          f"{added} added, {len(moved)} kept their master and moved")
    verdict = "PASS" if not moved else "FAIL"
    print(f"OWN placement_moved {len(moved)} limit 0 {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
