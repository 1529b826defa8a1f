#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# netlist and layout that each stage is judged on
STAGES = {
    "final": {"netlist": "final.v", "layout": "final.def"},
    "placed": {"netlist": "place.v", "layout": "clock.def"},
}


def checks(stage, build, bad, arguments):
    flow = os.path.join(ROOT, arguments.layout)
    netlist = os.path.join(flow, STAGES[stage]["netlist"])
    layout = os.path.join(flow, STAGES[stage]["layout"])
    floorplan = os.path.join(ROOT, arguments.floorplan or os.path.join(arguments.layout, "floorplan.def"))
    signoff_spef = os.path.join(ROOT, "build", "signoff", arguments.name, "parasitics", "slow_1p08V_125C.spef")
    python = [sys.executable]

    chains = os.path.join(ROOT, arguments.chains or os.path.join(arguments.layout, "scan_chains.txt"))
    scan = python + ["scripts/scan_shift/run_scan_shift.py", "--netlist", netlist,
                     "--chains", chains, "--build", os.path.join(build, "scan_shift")]
    xcheck = python + ["scripts/xcheck/run_xcheck.py", "--build", os.path.join(build, "xcheck")]
    clock = shlex.split(os.environ.get("PNR", "")) + ["scripts/clock_report.tcl"]
    clock_env = {"OWN_BUILD": os.path.join(build, "clock"), "CLOCK_DEF": layout,
                 "CLOCK_SDC": os.path.join(ROOT, arguments.sdc)}
    if os.path.exists(signoff_spef) and os.path.exists(layout) and os.path.getmtime(signoff_spef) > os.path.getmtime(layout):
        clock_env["CLOCK_SPEF"] = signoff_spef
    hold_layout = layout
    utilization_figures = ["utilization_start_pct", "utilization_end_pct"]
    banned_layout = layout
    grid_layout = layout
    placement_layout = layout
    ports_layout = layout
    ports_chains = chains
    spares_layout = layout
    outline_base = os.path.join(ROOT, arguments.base) if arguments.base else None
    outline_layout = layout

    if bad:
        scan += ["--case", os.path.join(CASES, "scan_cut_chain.txt")]
        xcheck += ["--patch", os.path.join(CASES, "xcheck_bvalid_no_reset.patch")]
        clock_env["CLOCK_CASE"] = os.path.join(CASES, "clock_loaded_leaf.tcl")
        hold_layout = os.path.join(CASES, "hold_heavy.def")
        floorplan = os.path.join(CASES, "util_small_outline.def")
        utilization_figures = ["utilization_start_pct"]
        banned_layout = os.path.join(CASES, "banned_cell.def")
        grid_layout = os.path.join(CASES, "grid_moved.def")
        placement_layout = os.path.join(CASES, "placement_moved.def")
        ports_layout = os.path.join(CASES, "ports_bad.def")
        ports_chains = os.path.join(CASES, "ports_bad_chains.txt")
        spares_layout = os.path.join(CASES, "spares_bad.def")
        outline_base = outline_base and os.path.join(CASES, "outline_base.def")
        outline_layout = os.path.join(CASES, "outline_bad.def")

    # The spares of an ECO database are held to those of the frozen one, and the bad case's to the
    # frozen ones too, which it does not hold. The spares put to use are known for a real database only.
    spares = python + ["scripts/check_spares.py", "--def", spares_layout]
    spare_figures = ["spare_distance_um", "spare_faults"]
    if arguments.frozen:
        spares += ["--start", os.path.join(ROOT, arguments.frozen, "final.def")]
        spare_figures.append("spare_changes")
    if arguments.used and not bad:
        spares += ["--used", os.path.join(ROOT, arguments.used)]
    hold = python + ["scripts/hold_area.py", "--def", hold_layout]
    utilization = python + ["scripts/utilization.py", "--floorplan", floorplan, "--final", layout]
    found = [
        ("scan_shift", scan, {}, ["scan_failing_chains"]),
        ("xcheck", xcheck, {}, ["xcheck_unknown_outputs"]),
        ("clock", clock, clock_env, ["clock_insertion_ns", "clock_skew_ns"]),
        ("hold_area", hold, {}, ["hold_area_pct"]),
        ("utilization", utilization, {}, utilization_figures),
        ("ports", python + ["scripts/check_ports.py", "--def", ports_layout, "--chains", ports_chains], {},
         ["port_violations"]),
        ("spares", spares, {}, spare_figures),
    ]
    # An ECO database holds no banned master, and keeps the frozen power grid, macros and the
    # places of the cells that it did not resize. A level built on the later kit release holds no
    # banned master either.
    if arguments.frozen or arguments.banned:
        banned = python + ["scripts/cell_census.py", "--def", banned_layout, "--limit-banned", "0"]
        found.append(("banned", banned, {}, ["banned_instances"]))
    if arguments.frozen:
        frozen = os.path.join(ROOT, arguments.frozen, "final.def")
        start = os.path.join(CASES, "grid_start.def") if bad else frozen
        placed_start = os.path.join(CASES, "hold_heavy.def") if bad else frozen
        found += [
            ("grid", python + ["scripts/compare_grid.py", "--start", start, "--final", grid_layout], {},
             ["grid_changes"]),
            ("placement", python + ["scripts/compare_placement.py", "--start", placed_start, "--final", placement_layout],
             {}, ["placement_moved"]),
        ]

    # another grade of the block keeps the base grade's outline, pins and straps
    if outline_base:
        outline = python + ["scripts/compare_outline.py", "--base", outline_base, "--def", outline_layout]
        found.append(("outline", outline, {}, ["outline_die_changes", "outline_pin_changes", "outline_strap_changes",
                                                "outline_core_metal5_changes"]))
    return found


def run(name, command, extra_env, figures, build):
    env = dict(os.environ, **extra_env)
    env.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))
    log_path = os.path.join(build, f"{name}.log")
    with open(log_path, "w") as log:
        try:
            subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            log.write(f"{' '.join(command)}: {error}\n")
    found = {}
    for line in open(log_path):
        words = line.split()
        if len(words) >= 6 and words[0] == "OWN" and words[3] == "limit":
            found[words[1]] = {"check": name, "value": words[2], "limit": words[4], "verdict": words[5],
                               "note": " ".join(words[6:])}
    missing = {"check": name, "value": "-", "limit": "-", "verdict": "FAIL",
               "note": f"(did not run, see {os.path.relpath(log_path, ROOT)})"}
    return {figure: found.get(figure, missing) for figure in figures}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=sorted(STAGES), default="final")
    parser.add_argument("--bad", action="store_true", help="run each check on its bad case, which must fail")
    parser.add_argument("--layout", default=os.path.join("build", "flow"), help="folder of the database")
    parser.add_argument("--name", default="valbonne_rng", help="sign-off configuration whose parasitics are read")
    parser.add_argument("--floorplan", help="floorplan DEF, if not in the database's folder")
    parser.add_argument("--chains", help="scan chain list, if not in the database's folder")
    parser.add_argument("--frozen", help="folder of the frozen database, for the checks of an ECO")
    parser.add_argument("--used", help="spare instances that a metal-only revision put to use, one a line "
                        "(not read with --bad, whose case has spares of its own)")
    parser.add_argument("--sdc", default=os.path.join("constraints", "func.sdc"), help="constraints of the clock check")
    parser.add_argument("--base", help="frozen DEF of the base grade, whose outline, pins and straps the layout keeps")
    parser.add_argument("--banned", action="store_true", help="count the masters that the later kit release bans, "
                        "as --frozen does")
    arguments = parser.parse_args()

    label = arguments.name + ("_bad" if arguments.bad else "" if arguments.stage == "final" else "_" + arguments.stage)
    build = os.path.join(ROOT, "build", "own", label)
    os.makedirs(build, exist_ok=True)
    results = {}
    for name, command, extra_env, figures in checks(arguments.stage, build, arguments.bad, arguments):
        results.update(run(name, command, extra_env, figures, build))

    failed = []
    for figure, result in results.items():
        if arguments.bad:
            # a bad case must be measured and refused, not merely fail to run
            caught = result["verdict"] == "FAIL" and result["value"] != "-"
            print(f"OWN bad {figure} {result['value']} limit {result['limit']} "
                  f"{'refused' if caught else 'NOT REFUSED'} {result['note']}".rstrip())
            if not caught:
                failed.append(figure)
        else:
            print(f"OWN {figure} {result['value']} limit {result['limit']} {result['verdict']} {result['note']}".rstrip())
            if result["verdict"] == "FAIL":
                failed.append(figure)

    report = f"{label}.json"
    inputs = {kind: os.path.join(arguments.layout, name) for kind, name in STAGES[arguments.stage].items()}
    summary = {"stage": arguments.stage, "inputs": inputs, "bad_cases": arguments.bad, "figures": results,
               "verdict": "FAIL" if failed else "PASS"}
    with open(os.path.join(ROOT, "build", "own", report), "w") as output:
        json.dump(summary, output, indent=2)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
