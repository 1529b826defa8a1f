#!/usr/bin/env python3
# python3 tests/cases/spares_bad.py --out tests/cases/spares_bad.def
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_spares  # noqa: E402

UNITS = 1000
ROW = 3.78
SITE = 0.48
ROWS = 8
WIDTH = 1000.32
GROUPS = 6


def dbu(value):
    return int(round(value * UNITS))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", default=check_spares.SETTINGS)
    arguments = parser.parse_args()
    plan = check_spares.read_plan(arguments.settings)
    sizes = check_spares.read_sizes()
    prefix = plan["prefix"]

    components = []  # name, master, x, y, orient, status
    nets = {}

    def connect(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    for group in range(GROUPS):
        x0 = 40.32 + 120.0 * group
        lower, upper = x0, x0
        for kind, (master, _) in plan["kinds"].items():
            if group == 1 and kind == "xor2":
                continue  # fault: a group without its xor2
            flop = kind.startswith("flop")
            x = lower if flop else upper
            components.append((f"{prefix}{group}_{kind}", master, x, 2 * ROW if flop else 3 * ROW,
                               "N" if flop else "FS", "FIXED"))
            if flop:
                lower += sizes[master][0]
            else:
                upper += sizes[master][0]
        for tie, (master, pin) in plan["ties"].items():
            components.append((f"{prefix}{group}_tie_{tie}", master, upper, 3 * ROW, "FS", "FIXED"))
            upper += sizes[master][0]
            connect(f"{prefix}{group}_{tie}", f"{prefix}{group}_tie_{tie}", pin)
        for kind, (master, tied) in plan["kinds"].items():
            inst = f"{prefix}{group}_{kind}"
            if group == 1 and kind == "xor2":
                continue
            for pin, tie in tied.items():
                if group == 2 and kind == "nand2" and pin == "B":
                    continue  # fault: a spare input left open
                connect(f"{prefix}{group}_{tie}", inst, pin)

    # scan chain through all spare flops, scan enable and clock from their ports
    flops = [f"{prefix}{group}_{kind}" for group in range(GROUPS) for kind in plan["kinds"] if kind.startswith("flop")]
    components += [
        ("port_buffer_scan_in_0", "sg13g2_buf_4", 10.08, 0.0, "N", "PLACED"),
        ("port_buffer_scan_en", "sg13g2_buf_4", 20.16, 0.0, "N", "PLACED"),
        ("port_buffer_scan_out_0", "sg13g2_buf_4", 30.24, 0.0, "N", "PLACED"),
        ("_100_", "sg13g2_inv_1", 410.4, 0.0, "N", "PLACED"),
        ("_101_", "sg13g2_nand2_1", 650.4, 0.0, "N", "PLACED"),
        ("tie_clk_bad", "sg13g2_tielo", 530.4, 0.0, "N", "PLACED"),
        ("_102_", "sg13g2_buf_1", 980.16, 5 * ROW, "FS", "PLACED"),
    ]
    in_port, out_port, enable = f"{plan['in_port']}[0]", f"{plan['out_port']}[0]", plan["enable_port"]
    connect(in_port, "PIN", in_port)
    connect(in_port, "port_buffer_scan_in_0", "A")
    previous = "port_net_scan_in_0"
    connect(previous, "port_buffer_scan_in_0", "X")
    for flop in flops:
        connect(previous, flop, "SCD")
        previous = f"{flop}_Q"
        connect(previous, flop, "Q")
    connect(previous, "port_buffer_scan_out_0", "A")
    connect(out_port, "port_buffer_scan_out_0", "X")
    connect(out_port, "PIN", out_port)
    connect(enable, "PIN", enable)
    connect(enable, "port_buffer_scan_en", "A")
    connect("port_net_scan_en", "port_buffer_scan_en", "X")
    connect(plan["clock_port"], "PIN", plan["clock_port"])
    for flop in flops:
        connect("port_net_scan_en", flop, "SCE")
        if flop == f"{prefix}4_flop0":
            connect("tie_clk_bad_L_LO", flop, plan["clock_pin"])  # fault: a spare flop's clock tied
        else:
            connect(plan["clock_port"], flop, plan["clock_pin"])
    connect("tie_clk_bad_L_LO", "tie_clk_bad", "L_LO")
    connect("_100_A", f"{prefix}3_nor2", "Y")  # fault: a spare output driving logic
    connect("_100_A", "_100_", "A")
    # fault: the high tie of group 5 serves one pin more than the fanout, logic taking the rest
    planned = sum(pin_tie == "high" for _, tied in plan["kinds"].values() for pin_tie in tied.values())
    borrowers = ["_101_"] + [f"_11{index}_" for index in range(plan["fanout"] - planned)]
    for index, name in enumerate(borrowers[1:]):
        components.append((name, "sg13g2_nand2_1", 655.68 + 5.28 * index, 0.0, "N", "PLACED"))
    for name in borrowers:
        connect(f"{prefix}5_high", name, "A")
    connect("_101_B", "_101_", "B")
    connect("_101_B", "_100_", "Y")
    connect("_102_A", "_102_", "A")
    connect("_102_A", "_101_", "Y")

    assert len(nets[f"{prefix}5_high"]) == plan["fanout"] + 2, "the tie of group 5 must serve fanout + 1 pins"
    ports = [(plan["clock_port"], "INPUT", 30.24), (in_port, "INPUT", 60.48), (enable, "INPUT", 90.72),
             (out_port, "OUTPUT", 120.96)]
    lines = [
        f"# generated by tests/cases/spares_bad.py: {GROUPS} spare groups, group 0 right, group 1 without its xor2,",
        f"# {prefix}2_nand2 B open, {prefix}3_nor2 Y driving _100_, {prefix}4_flop0 CLK tied, {prefix}5_high serving",
        "# nine pins, and _102_ more than the distance rule from every spare",
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spares_bad ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(WIDTH)} {dbu(ROWS * ROW)} ) ;",
    ]
    for row in range(ROWS):
        lines.append(f"ROW ROW_{row} CoreSite 0 {dbu(row * ROW)} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {int(round(WIDTH / SITE))} BY 1 STEP {dbu(SITE)} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient, status in components:
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(ports)} ;")
    for name, direction, x in ports:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  "        + LAYER Metal2 ( -100 -360 ) ( 100 360 )", f"        + FIXED ( {dbu(x)} 360 ) N ;"]
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for net, terms in nets.items():
        lines.append(f"    - {net} {' '.join(f'( {inst} {pin} )' for inst, pin in terms)} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
