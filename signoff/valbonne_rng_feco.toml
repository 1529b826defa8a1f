include = "signoff/valbonne_rng.limits.toml"
name = "valbonne_rng_feco"
design = "build/feco/src/design.json"
patience = 4

[vars]
layout = "build/feco"
kit = "build/kit_update"

# synthesized from the RTL with the level's defines on the later kit without the banned cells, by make feco-synth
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

# The ECO adds the time-tag logic to the metal revision's routed database. Ports, pins, their order,
# the outline and TopMetal1 stay, and so do the present cells' places and the clock tree, but for the
# new logic and the present cells that legalization shifted to make room for it, which the ECO record
# lists (runs/feco_changes.txt).
[frozen]
start = "build/metal/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
except = ["feco_*", "u_regs.time_*", "u_ch0.u_tracker.record_time*", "u_ch1.u_tracker.record_time*"]
reason = "a functional ECO adds a time count, two registers and a time tag latch a channel, with their clock, reset, scan and repair cells"

# hand-off views, rebuilt by make handoff HANDOFF_NAME=feco
[[rebuilt]]
committed = "views/feco/*.lef"
built = "build/handoff/feco/*.lef"

[[rebuilt]]
committed = "views/feco/*.lib"
built = "build/handoff/feco/*.lib"

[[rebuilt]]
committed = "views/feco/valbonne_rng_*.sdc"
built = "build/handoff/feco/valbonne_rng_*.sdc"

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
