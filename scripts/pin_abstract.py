#!/usr/bin/env python3
import argparse
import re
import sys


def pins(text):
    found = []
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        name, body = block.groups()
        use = re.search(r"^\s*USE (\w+) ;", body, re.M)
        if use and use.group(1) != "SIGNAL":
            continue
        direction = re.search(r"^\s*DIRECTION (\w+) ;", body, re.M)
        port = re.search(r"^\s*PORT\n\s*LAYER (\S+) ;\n\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body, re.M)
        if not direction or not port:
            sys.exit(f"pin_abstract: pin {name} has no direction or no port rectangle")
        found.append((name, direction.group(1), port.groups()))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--source", required=True, help="where the abstract came from, for the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    found = pins(text)
    if not size or not found:
        sys.exit(f"pin_abstract: {arguments.lef} has no block size or no signal pin")

    lines = [
        f"# Signal pins of {arguments.source}, written by scripts/pin_abstract.py.",
        "# Both grades place every signal pin here, so that the chip keeps one floorplan.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "MACRO valbonne_rng",
        f"  SIZE {size.group(1)} BY {size.group(2)} ;",
    ]
    for name, direction, (layer, x1, y1, x2, y2) in found:
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {direction} ;",
            "    USE SIGNAL ;",
            "    PORT",
            f"      LAYER {layer} ;",
            f"        RECT {x1} {y1} {x2} {y2} ;",
            "    END",
            f"  END {name}",
        ]
    lines += ["END valbonne_rng", "", "END LIBRARY"]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"pin_abstract: {len(found)} signal pins")


if __name__ == "__main__":
    main()
