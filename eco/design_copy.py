#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the repository")
    parser.add_argument("copy", help="folder of the patched copy, from the repository root")
    parser.add_argument("--keep-rtl", action="store_true", help="name the repository's RTL, not the copy's")
    parser.add_argument("--period", type=float, help="period and target of the first clock, in ns")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE", help="RTL define, repeatable")
    parser.add_argument("--sdc", help="the level's functional constraints, in place of the flow's")
    arguments = parser.parse_args()
    design = json.loads(pathlib.Path(arguments.source).read_text())
    copy = pathlib.PurePosixPath(arguments.copy)
    bench = design["bench"]

    # Sign-off reads the paths of a design.json from the repository root, wherever the file stands,
    # so the copy's sources, bench data and model are named through the copy's folder. The
    # specification and the flow settings stay those of the repository, and so does the RTL of a
    # level that differs from it by defines alone (--keep-rtl).
    def moved(path):
        if not (pathlib.Path(copy) / path).exists():
            sys.exit(f"design_copy: {path} is not in {copy}")
        return str(copy / path)

    if not arguments.keep_rtl:
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # The bench reads tests/cases/bench unless +vectors names another folder. The copy's bench takes
    # the copy's folder as its default instead of a plusarg, so that its runs keep the names of the
    # repository's runs, which the limits name (the power workload is the run test=workload).
    if len(bench["data"]) != 1 or len(bench["files"]) != 1 or any("+vectors=" in entry for entry in bench["plusargs"]):
        sys.exit("design_copy: the bench must be one file reading one data folder, and no run may name its own")
    default = 'folder = "tests/cases/bench";'
    bench_file = pathlib.Path(bench["files"][0])
    text = bench_file.read_text()
    if text.count(default) != 1:
        sys.exit(f"design_copy: {bench_file} does not hold its default folder exactly once as {default}")
    bench_file.write_text(text.replace(default, f'folder = "{bench["data"][0]}";'))

    # level settings
    if arguments.period is not None:
        design["clocks"][0]["period_ns"] = arguments.period
        design["clocks"][0]["target_ns"] = arguments.period
    if arguments.sdc:
        if not pathlib.Path(arguments.sdc).is_file():
            sys.exit(f"design_copy: {arguments.sdc} is missing")
        design["flow"]["sdc"] = [arguments.sdc]
    if arguments.define:
        for define in arguments.define:
            if not re.fullmatch(r"[A-Za-z_]\w*=\d+", define):
                sys.exit(f"design_copy: define {define} is not NAME=VALUE with a decimal value")
        design["defines"] = arguments.define

    target = pathlib.Path(copy) / "design.json"
    target.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
