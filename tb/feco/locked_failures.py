#!/usr/bin/env python3
"""Checks that the locked bench fails on the level's RTL at the ID reads and the tag bits alone."""

import argparse
import pathlib
import re
import sys

LOCKED_ID = 0x524E4701
LEVEL_ID = 0x524E4703
TAG_BITS = 0xFFFF << 40
ERROR_CAP = 20

ID_READ = re.compile(r"BENCH FAIL at cycle \d+: read 0000: ([0-9a-f]{8}), expected ([0-9a-f]{8}) under mask ffffffff")
RECORD = re.compile(r"BENCH FAIL at cycle \d+: record ch([01]) word ([0-4]) ([0-9a-f]{14}), "
                    r"expected record ch([01]) word ([0-4]) ([0-9a-f]{14})")
CAPPED = re.compile(rf"BENCH FAIL after {ERROR_CAP} errors")
TOTAL = re.compile(r"BENCH FAIL with (\d+) errors")


def check(log, scripts):
    """Faults of one run's log, and a summary line."""
    run = log.stem
    script = scripts / f"{run}.cmd"
    if not log.is_file() or not script.is_file():
        return [f"{log} or {script} is missing"], ""
    id_reads = sum(1 for line in script.read_text().splitlines() if line.startswith("read 0000 "))
    faults = []
    at_id = 0
    at_tag = 0
    failures = 0
    capped = False
    total = None
    for line in log.read_text().splitlines():
        if "BENCH FAIL" not in line:
            continue
        if match := ID_READ.fullmatch(line):
            failures += 1
            if (int(match[1], 16), int(match[2], 16)) == (LEVEL_ID, LOCKED_ID):
                at_id += 1
            else:
                faults.append(f"ID read of {match[1]} where {match[2]} was expected: {line}")
        elif match := RECORD.fullmatch(line):
            failures += 1
            word, expected = int(match[3], 16), int(match[6], 16)
            same_place = match[1] == match[4] and match[2] == match[5]
            if same_place and int(match[2]) <= 2 and (word ^ expected) & ~TAG_BITS == 0 and expected & TAG_BITS == 0:
                at_tag += 1
            else:
                faults.append(f"record word outside the tag bits: {line}")
        elif CAPPED.fullmatch(line):
            capped = True
        elif match := TOTAL.fullmatch(line):
            total = int(match[1])
        else:
            faults.append(f"unparsed line: {line}")
    if failures == 0:
        faults.append("no failure, so the run did not show the level's ID and tags")
    if at_id != id_reads:
        faults.append(f"{at_id} failures at the {id_reads} ID reads of the script")
    if not capped and total is None:
        faults.append("the log does not end with the bench's count of failures")
    elif not capped and total != failures:
        faults.append(f"{failures} failures, but the bench counted {total}")
    ending = f", stopped by the bench at {ERROR_CAP}" if capped else ""
    summary = f"{run}: {failures} failures, {at_id} at the {id_reads} ID reads and {at_tag} at the tag bits{ending}"
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scripts", type=pathlib.Path, required=True, help="folder of the locked scripts")
    parser.add_argument("logs", type=pathlib.Path, nargs="+", help="one log a run, named RUN.log")
    arguments = parser.parse_args()
    refused = False
    for log in arguments.logs:
        faults, summary = check(log, arguments.scripts)
        if summary:
            print(summary)
        for fault in faults:
            print(f"FAIL {log}: {fault}")
        refused = refused or bool(faults)
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()
