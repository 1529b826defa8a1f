#!/usr/bin/env python3
# python3 tests/cases/outline_bad.py --out tests/cases
import argparse
import copy
import os

UNITS = 1000
DIE = (1800.0, 500.0)
MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_SIZE = (416.64, 118.78)
HALO = 10.0
ROW = 3.78
STRAP_WIDTH = 2.2
STRIPE_WIDTH = 1.2
TOP_VIA = "via5_6_2200_1200_1_2_840_840"
MACRO_VIA = "via4_5_2200_1200_2_5_480_480"
VIAS = {
    TOP_VIA: "+ VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 "
             "+ ENCLOSURE 100 390 470 420 + ROWCOL 1 2",
    MACRO_VIA: "+ VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 "
               "+ ENCLOSURE 110 265 50 265 + ROWCOL 2 5",
}
PIN_BOX = {"Metal2": (0.1, 0.36), "Metal3": (0.36, 0.1)}


def dbu(value):
    return int(round(value * UNITS))


def point(x, y):
    return f"( {dbu(x)} {dbu(y)} )"


def base_layout():
    layout = {"die": DIE, "macro": (700.32, 200.34), "pins": [], "straps": [], "stripes": [], "cuts": []}

    # pins
    layout["pins"].append({"name": "clk", "direction": "INPUT", "layer": "Metal2", "box": PIN_BOX["Metal2"],
                           "at": (40.32, 0.36), "orient": "N"})
    for bit in range(3):
        layout["pins"].append({"name": f"data_in[{bit}]", "direction": "INPUT", "layer": "Metal3",
                               "box": PIN_BOX["Metal3"], "at": (0.36, 60.48 + 7.56 * bit), "orient": "N"})
    for bit in range(3):
        layout["pins"].append({"name": f"res_data[{bit}]", "direction": "OUTPUT", "layer": "Metal3",
                               "box": PIN_BOX["Metal3"], "at": (DIE[0] - 0.36, 60.48 + 7.56 * bit), "orient": "N"})

    # straps, the two nets taking turns every 75 um
    for index in range(23):
        net = "VDD" if index % 2 == 0 else "VSS"
        layout["straps"].append((net, 75.0 * (index + 1)))

    # core stripes below the macro run the whole core, those beside it end at a strap of their net
    for net, y in (("VDD", 30.0), ("VSS", 55.0), ("VDD", 80.0), ("VSS", 105.0), ("VDD", 420.0), ("VSS", 445.0)):
        layout["stripes"].append((net, y, 10.0, DIE[0] - 10.0))
    layout["stripes"] += core_beside_macro(layout["macro"], layout["straps"])
    return layout


def core_beside_macro(macro, straps):
    left = macro[0] - HALO
    right = macro[0] + MACRO_SIZE[0] + HALO
    stripes = []
    for net, y in (("VDD", 250.0), ("VSS", 275.0)):
        own = [x for name, x in straps if name == net]
        stripes.append((net, y, 10.0, max(x for x in own if x + STRAP_WIDTH / 2 < left) + STRAP_WIDTH / 2))
        stripes.append((net, y, min(x for x in own if x - STRAP_WIDTH / 2 > right) - STRAP_WIDTH / 2, DIE[0] - 10.0))
    return stripes


def sram_grid(macro):
    stripes = []
    for index in range(4):
        net = "VDD" if index % 2 == 0 else "VSS"
        stripes.append((net, macro[1] + 5.0 + 25.2 * index, macro[0] + 5.0, macro[0] + MACRO_SIZE[0] - 5.0))
    return stripes


def write(layout, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN outline_case ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA {point(0, 0)} {point(*layout['die'])} ;"]
    for index in range(2):
        lines.append(f"ROW ROW_{index} CoreSite {dbu(10.08)} {dbu(10.08 + ROW * index)} "
                     f"{'N' if index % 2 == 0 else 'FS'} DO 3700 BY 1 STEP 480 0 ;")

    lines.append(f"VIAS {len(VIAS)} ;")
    lines += [f"    - {name} {definition} ;" for name, definition in VIAS.items()]
    lines.append("END VIAS")

    lines += ["COMPONENTS 2 ;",
              f"    - u_table.u_sram {MACRO} + FIXED {point(*layout['macro'])} N "
              f"+ HALO {dbu(HALO)} {dbu(HALO)} {dbu(HALO)} {dbu(HALO)} ;",
              f"    - u_ctrl.state_reg sg13g2_dfrbpq_1 + PLACED {point(40.32, 20.16)} N ;",
              "END COMPONENTS"]

    lines.append(f"PINS {len(layout['pins']) + 2} ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        xs = [x for name, x in layout["straps"] if name == net]
        centre = (xs[0], layout["die"][1] / 2)
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}")
        lines.append("      + PORT")
        for x in xs:
            lines.append(f"        + LAYER TopMetal1 {point(x - centre[0] - STRAP_WIDTH / 2, -centre[1] + 10.0)} "
                         f"{point(x - centre[0] + STRAP_WIDTH / 2, centre[1] - 10.0)}")
        lines.append(f"        + FIXED {point(*centre)} N ;")
    for pin in layout["pins"]:
        half_x, half_y = pin["box"]
        lines.append(f"    - {pin['name']} + NET {pin['name']} + DIRECTION {pin['direction']} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append(f"        + LAYER {pin['layer']} {point(-half_x, -half_y)} {point(half_x, half_y)}")
        lines.append(f"        + PLACED {point(*pin['at'])} {pin['orient']} ;")
    lines.append("END PINS")

    lines.append("SPECIALNETS 2 ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        wires = []
        for name, x in layout["straps"]:
            if name == net:
                top = layout["die"][1] - 10.0
                wires.append(f"TopMetal1 {dbu(STRAP_WIDTH)} + SHAPE STRIPE {point(x, 10.0)} {point(x, top)}")
        stripes = layout["stripes"] + sram_grid(layout["macro"])
        for name, y, start, stop in stripes:
            if name == net:
                wires.append(f"Metal5 {dbu(STRIPE_WIDTH)} + SHAPE STRIPE {point(start, y)} {point(stop, y)}")
        for name, y, start, stop in stripes:
            if name != net:
                continue
            for strap, x in layout["straps"]:
                if strap == net and start < x < stop:
                    wires.append(f"Metal5 0 + SHAPE STRIPE {point(x, y)} {TOP_VIA}")
        for name, y, start, stop in sram_grid(layout["macro"]):
            if name == net:
                wires.append(f"Metal4 0 + SHAPE STRIPE {point(start + 20.0, y)} {MACRO_VIA}")
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append(f"      + ROUTED {wires[0]}")
        lines += [f"      NEW {wire}" for wire in wires[1:-1]]
        lines.append(f"      NEW {wires[-1]} ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the cases")
    arguments = parser.parse_args()
    base = base_layout()
    write(base, os.path.join(arguments.out, "outline_base.def"))

    # faults, one of each kind the check must refuse
    bad = copy.deepcopy(base)
    bad["die"] = (DIE[0] + 10.08, DIE[1])
    pins = {pin["name"]: pin for pin in bad["pins"]}
    pins["res_data[1]"]["at"] = (DIE[0] - 0.36, pins["res_data[1]"]["at"][1] + 5.04)
    pins["data_in[2]"]["layer"] = "Metal4"
    first, second = bad["pins"].index(pins["data_in[0]"]), bad["pins"].index(pins["data_in[1]"])
    bad["pins"][first], bad["pins"][second] = bad["pins"][second], bad["pins"][first]
    bad["straps"] = [(net, x + 2.0 if (net, x) == ("VSS", 450.0) else x) for net, x in bad["straps"]]
    bad["stripes"] = [(net, y + 2.52 if (net, y) == ("VDD", 80.0) else y, start, stop)
                      for net, y, start, stop in bad["stripes"]]
    write(bad, os.path.join(arguments.out, "outline_bad.def"))

    # The macro moves with its own grid, and the core stripes beside it end at other straps. The
    # check must pass it.
    moved = copy.deepcopy(base)
    moved["macro"] = (base["macro"][0] - 50.4, base["macro"][1] - 7.56)
    moved["stripes"] = [stripe for stripe in moved["stripes"] if stripe[1] not in (250.0, 275.0)]
    moved["stripes"] += core_beside_macro(moved["macro"], moved["straps"])
    write(moved, os.path.join(arguments.out, "outline_macro_moved.def"))


if __name__ == "__main__":
    main()
