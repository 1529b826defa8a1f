include = "signoff/valbonne_rng.limits.toml"
name = "valbonne_rng_eco"
design = "design.json"
patience = 4

[vars]
layout = "build/eco"
frozen = "build/flow"
kit = "build/kit_update"

# the synthesized netlist with its banned cells replaced, see below
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the updated kit, derived from the installed one by scripts/derive_kit.py: Metal2 to Metal5
# capacitance raised by 10%, and no delay gate, drive-1 buffer or drive-1 inverter
[platform]
lef = ["$kit/sg13g2_tech.lef", "$kit/sg13g2_stdcell.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$kit/IHP_rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The ECO changes sizes and buffers only. The clock tree, pins and outline are those of the
# signed-off frozen layout, and TopMetal1, the grid's upper layer, is unchanged. The start is the
# frozen DEF with each banned master renamed to the cell that replaces it (scripts/eco_reference.py),
# because the updated kit's LEF, which this configuration reads, has no banned cell. Placement is
# not kept here, because a cell resized from drive 1 is wider and moves to the nearest free sites;
# own checks against the frozen DEF itself show that the macros and every cell that kept its master
# stay in place, and that the whole grid, Metal5 straps included, is unchanged.
[frozen]
start = "$layout/frozen_mapped.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the kit update is taken by sizes and buffers on the frozen layout"

# hand-off views, rebuilt by make handoff HANDOFF_NAME=eco
[[rebuilt]]
committed = "views/eco/*.lef"
built = "build/handoff/eco/*.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/handoff/eco/*.lib"

[[rebuilt]]
committed = "views/eco/valbonne_rng_*.sdc"
built = "build/handoff/eco/valbonne_rng_*.sdc"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and axi_clk registers"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word aligned, so the byte address bits are ignored, and AxPROT is ignored as the interface specifies"

[decks]
extra_rules = false

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside resets, asserted and released through two-flop synchronizers on clk"
