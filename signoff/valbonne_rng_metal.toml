include = "signoff/valbonne_rng.limits.toml"
name = "valbonne_rng_metal"
design = "build/metal/src/design.json"
patience = 4

[vars]
layout = "build/metal"
kit = "build/kit_update"

# synthesized from the patched copy without the banned cells, by make metal-synth
[files]
synth = "$layout/synth/valbonne_rng.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the updated kit, as for the ECO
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

# The revision rewires spare cells of the ECO database on the signal layers, so the netlist and its
# logic differ from the start. Every cell, the clock tree, the pins and the outline stay, and the
# grid's upper layer is untouched.
[frozen]
start = "build/eco/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the ID revision field is raised by rewiring spare cells, so only metal and via layers change"

# hand-off views, rebuilt by make handoff HANDOFF_NAME=metal
[[rebuilt]]
committed = "views/metal/*.lef"
built = "build/handoff/metal/*.lef"

[[rebuilt]]
committed = "views/metal/*.lib"
built = "build/handoff/metal/*.lib"

[[rebuilt]]
committed = "views/metal/valbonne_rng_*.sdc"
built = "build/handoff/metal/valbonne_rng_*.sdc"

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
