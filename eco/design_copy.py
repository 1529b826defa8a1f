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

    target = pathlib.Path(copy) / "design.json"
    target.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
