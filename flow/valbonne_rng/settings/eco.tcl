# updated kit
set ::eco(kit) [file normalize [expr {[info exists ::env(KIT_UPDATE)] ? $::env(KIT_UPDATE) : "build/kit_update"}]]
set ::eco(tech_lef) $::eco(kit)/sg13g2_tech.lef
set ::eco(cell_lef) $::eco(kit)/sg13g2_stdcell.lef
set ::eco(rc_file) $::eco(kit)/setRC.tcl
set ::eco(rcx_rules) $::eco(kit)/rcx_patterns.rules

# Each banned master becomes the smallest allowed cell of its function, in its own place. A delay
# gate becomes the weakest allowed buffer, and hold repair adds what it then lacks. That moves no
# cell, where taking the gates out removed most of them and needed more hold buffers.
set ::eco(replacements) {
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_dlygate* sg13g2_buf_2
}

# DEF carries no dont_touch, so the frozen flow's marks are set again by name: the clock trunk,
# the SRAM branches, the SRAM ties, the port buffers and the spare cells, and every net among
# them. The spare flops are marked too, since the ECO builds no clock tree.
set ::eco(dont_touch) {clk_trunk_* sram_clk_* tie_sram_* port_buffer* spare_*}

# cells that stay where the frozen layout has them
set ::eco(kept_in_place) {clk_trunk_* sram_clk_* u_clocks.u_gate_* spare_*}

# repairs, on the raised capacitance
set ::eco(hold_margin) $::route(final_hold_margin)
set ::eco(rounds) 3
set ::eco(antenna_rounds) 3

# names of the cells that each repair adds
set ::eco(prefix,electrical) eco_electrical
set ::eco(prefix,setup) eco_setup
set ::eco(prefix,hold) eco_hold
set ::eco(prefix,antenna) eco_antenna
