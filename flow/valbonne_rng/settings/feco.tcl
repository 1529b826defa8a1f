# The metal revision's change is taken back: its two spare gates return to the ties they had, and
# the read muxes of ID bits 0 and 1 take their released nets again. The patch then gives ID bits 0
# and 1. Each entry: cell, pin, net the metal revision gave it, net it goes back to.
set ::feco(revert) {
  _29051_ A1 metal_id_revision_value _06387_
  _29015_ B1 spare_34_low0 _06351_
}
# freed spares, each with the tie that its inputs go back to
set ::feco(freed) {spare_34_inv2 spare_34_high spare_34_nor2 spare_34_low0}
set ::feco(metal_spares) {spare_34_inv2 spare_34_nor2 spare_34_tie_low0}

# patch inputs on register outputs, as patch port and register
set ::feco(register_ports) {
  read_request u_axi.read_request
  write_request u_axi.write_request
  sending[0] u_ch0.u_tracker.sending
  sending[1] u_ch1.u_tracker.sending
}
foreach {bus register width} {
  read_address u_axi.read_address 14
  write_address u_axi.write_address 14
  write_data u_axi.write_data 32
  write_strobe u_axi.write_strobe 4
  word_index0 u_ch0.u_tracker.word_index 3
  word_index1 u_ch1.u_tracker.word_index 3
  record_words_due u_results.record_words_due 3
} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ::feco(register_ports) "$bus\[$bit\]" "$register\[$bit\]"
  }
}
set ::feco(phase_register) u_clocks.axi_phase

# reset of the new registers, and the register file's reset of its requests
set ::feco(core_reset_register) {u_regs.read_data[0]}
set ::feco(axi_reset_register) u_clocks.axi_phase

# where the patch's outputs go in: the read data register's input, and the FIFO store's
set ::feco(read_register) u_regs.read_data
set ::feco(store_register) u_results.store
set ::feco(store_slots) 31
set ::feco(store_low_bit) 40

# strobe of each channel, at the input of the first stage of its record pipeline
set ::feco(strobe_register,0) {u_ch0.u_tracker.close[0]}
set ::feco(strobe_register,1) {u_ch1.u_tracker.close[0]}

# register groups of the patch, each with its clock: the core tree, or a gate with its enable on
# the core tree, or a channel's unit clock, where the tag latch loads through its input mux
set ::feco(groups) {
  count u_regs.time_count clk {} clk
  read u_regs.time_read_high clk_read read_timel clk
  write u_regs.time_write_high clk_write write_timeh clk
  tag0 u_ch0.u_tracker.record_time clk_tag0 {} u_clocks.u_gate_ch0.u_cell
  tag1 u_ch1.u_tracker.record_time clk_tag1 {} u_clocks.u_gate_ch1.u_cell
}

# clock cells: a buf_4 leaf as the tree's own, behind a gate for a gated group. The new registers
# land in free sites spread wider than a present leaf's, so a leaf takes at most 4 of them.
set ::feco(leaf_master) sg13g2_buf_4
set ::feco(gate_master) sg13g2_slgcp_1
set ::feco(leaf_size) 4
set ::feco(max_fanout) 8
set ::feco(or_master) sg13g2_or2_2

# tree nets that each new branch tries, nearest first
set ::feco(candidates) 10

# plain flops of the patch and their scan twins
set ::feco(scan_swap) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

# names of the cells and nets the ECO adds
set ::feco(prefix) feco
set ::feco(hold_margin) $::route(final_hold_margin)
set ::feco(rounds) 2
set ::feco(antenna_rounds) 3
set ::feco(placement_passes) 30

# present registers that each new group is placed beside, and the pull of that place against the
# group's own nets, counted in pins
set ::feco(anchors) {
  u_regs.time_count u_regs.read_data*
  u_regs.time_read_high u_regs.read_data*
  u_regs.time_write_high u_regs.read_data*
  u_ch0.u_tracker.record_time u_ch0.u_tracker.record_counter*
  u_ch1.u_tracker.record_time u_ch1.u_tracker.record_counter*
}
set ::feco(anchor_weight) 6
set ::feco(density) 0.8
