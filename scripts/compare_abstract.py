#!/usr/bin/env python3
import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE (\S+) BY (\S+) ;", re.M)
PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", re.M | re.S)


class Refused(Exception):
    pass


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Refused(f"{path}: {error.strerror}")
    size = SIZE.search(text)
    if not size:
        raise Refused(f"{path} has no SIZE")
    pins = {}
    for match in PIN.finditer(text):
        direction = re.search(r"^\s*DIRECTION (\S+) ;", match.group(2), re.M)
        use = re.search(r"^\s*USE (\S+) ;", match.group(2), re.M)
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6 or words[5] != ";":
                    raise Refused(f"{path}: pin {match.group(1)} has an unparsed line: {line.strip()}")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise Refused(f"{path}: pin {match.group(1)} has no shape")
        pins[match.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else None,
                                sorted(shapes))
    if not pins:
        raise Refused(f"{path} has no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract's size and pins with the base grade's.")
    parser.add_argument("--base", required=True, help="LEF abstract of the base grade")
    parser.add_argument("--lef", required=True, help="LEF abstract to judge")
    arguments = parser.parse_args()
    try:
        base_size, base_pins = read_abstract(arguments.base)
        size, pins = read_abstract(arguments.lef)
    except Refused as error:
        print(f"compare_abstract: FAIL {error}")
        print("OWN abstract_changes - limit 0 FAIL (did not run)")
        return 1

    changes = []
    if size != base_size:
        changes.append(f"size {size[0]} x {size[1]} um, base {base_size[0]} x {base_size[1]} um")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            changes.append(f"pin {name} is missing")
        elif name not in base_pins:
            changes.append(f"pin {name} is not in the base abstract")
        elif pins[name][:2] != base_pins[name][:2]:
            changes.append(f"pin {name} is {pins[name][0]} {pins[name][1]}, base {base_pins[name][0]} {base_pins[name][1]}")
        elif pins[name][2] != base_pins[name][2]:
            changes.append(f"pin {name} shapes {pins[name][2][:2]}, base {base_pins[name][2][:2]}")
    for change in changes:
        print(f"FAIL abstract {change}")
    print(f"abstract: {len(pins)} pins, base {len(base_pins)}")
    print(f"OWN abstract_changes {len(changes)} limit 0 {'FAIL' if changes else 'PASS'}")
    return 1 if changes else 0


if __name__ == "__main__":
    sys.exit(main())
