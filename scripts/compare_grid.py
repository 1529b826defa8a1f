#!/usr/bin/env python3
import argparse
import os
import re
import sys


def grid(path):
    """Every special wire and via of the supply nets, as (net, segment) pairs."""
    text = open(path).read()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no SPECIALNETS section")
    shapes = set()
    for net in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = net.split()[0]
        body = " ".join(net.split())
        for segment in re.split(r"\s(?:\+ ROUTED|\+ FIXED|NEW)\s", body)[1:]:
            shapes.add((name, segment.rstrip(" ;")))
    if not shapes:
        raise ValueError(f"{path} has no special wires")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    arguments = parser.parse_args()
    try:
        start = grid(arguments.start)
        final = grid(arguments.final)
    except (OSError, ValueError) as error:
        print(f"OWN grid_changes - limit 0 FAIL ({error})")
        sys.exit(1)

    removed = sorted(start - final)
    added = sorted(final - start)
    for net, segment in removed[:10]:
        print(f"GRID removed {net} {segment}")
    for net, segment in added[:10]:
        print(f"GRID added {net} {segment}")
    print(f"GRID {len(start)} supply shapes in {arguments.start}, {len(final)} in {arguments.final}")
    changes = len(removed) + len(added)
    verdict = "PASS" if changes == 0 else "FAIL"
    print(f"OWN grid_changes {changes} limit 0 {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
