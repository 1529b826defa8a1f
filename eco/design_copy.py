#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the repository")
    parser.add_argument("copy", help="folder of the patched copy, from the repository root")
    arguments = parser.parse_args()
    design = json.loads(pathlib.Path(arguments.source).read_text())
    copy = pathlib.PurePosixPath(arguments.copy)
    bench = design["bench"]

    # Sign-off reads the paths of a design.json from the repository root, wherever the file stands,
    # so the copy's sources, bench data and model are named through the copy's folder. The
    # specification and the flow settings stay those of the repository.
    def moved(path):
        if not (pathlib.Path(copy) / path).exists():
            sys.exit(f"design_copy: {path} is not in {copy}")
        return str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["model"] = moved(design["model"])
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # the bench reads tests/cases/bench unless +vectors names another folder
    if len(bench["data"]) != 1 or any("+vectors=" in entry for entry in bench["plusargs"]):
        sys.exit("design_copy: the bench must read one data folder, and no run may name its own")
    bench["plusargs"] = [f"{entry} +vectors={bench['data'][0]}" for entry in bench["plusargs"]]

    target = pathlib.Path(copy) / "design.json"
    target.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
