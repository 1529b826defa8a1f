include = "signoff/valbonne_rng_fast.limits.toml"
name = "valbonne_rng_fast"
design = "build/fast/src/design.json"
patience = 4

[vars]
layout = "build/fast"
kit = "build/kit_update"

# synthesized from the RTL on the later kit release, by make fast-synth
[files]
synth = "$layout/synth/valbonne_rng.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the later kit release, derived from the installed one by scripts/derive_kit.py: Metal2 to Metal5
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
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# hand-off views, rebuilt by make handoff HANDOFF_NAME=fast
[[rebuilt]]
committed = "views/fast/*.lef"
built = "build/handoff/fast/*.lef"

[[rebuilt]]
committed = "views/fast/*.lib"
built = "build/handoff/fast/*.lib"

[[rebuilt]]
committed = "views/fast/valbonne_rng_*.sdc"
built = "build/handoff/fast/valbonne_rng_*.sdc"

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
