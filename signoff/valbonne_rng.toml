include = "signoff/valbonne_rng.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/flow"

[files]
synth = "build/synth/valbonne_rng.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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

# hand-off views, rebuilt by make handoff HANDOFF_NAME=frozen
[[rebuilt]]
committed = "views/frozen/*.lef"
built = "build/handoff/frozen/*.lef"

[[rebuilt]]
committed = "views/frozen/*.lib"
built = "build/handoff/frozen/*.lib"

[[rebuilt]]
committed = "views/frozen/valbonne_rng_*.sdc"
built = "build/handoff/frozen/valbonne_rng_*.sdc"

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
