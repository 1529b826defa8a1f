# tree cells; the kit's fanout limit of 8 binds the leaves
set ::clock(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock(root_buffer) sg13g2_buf_16
set ::clock(gate_root_buffer) sg13g2_buf_4
set ::clock(cluster_size) 8
set ::clock(max_skew) 0.3
set ::clock(worst_paths) 40

# trunk from the south-west pin, east along the south strip and north up the middle
set ::clock(trunk_buffer) sg13g2_buf_16
set ::clock(trunk_spacing) 350.0
set ::clock(trunk_strip_y) 20.0
set ::clock(trunk_end_gap) 20.0
set ::clock(trunk_rule) clock_trunk
set ::clock(trunk_width) *2
set ::clock(trunk_spacing_rule) *2
set ::clock(unit_gates) {
  u_clocks.u_gate_ch0.u_cell
  u_clocks.u_gate_ch1.u_cell
  u_clocks.u_gate_search.u_cell
}
set ::clock(gate_masters) sg13g2_slgcp_*
set ::clock(gate_output) GCLK

# SRAM branches, clocked ahead of the registers around each macro
set ::clock(sram_pins) {A_CLK B_CLK}
set ::clock(branch_root) sg13g2_buf_8
set ::clock(branch_buffer) sg13g2_buf_16
set ::clock(branch_spacing) 400.0
set ::clock(leaf_gap) 6.0
set ::clock(delay_buffer) sg13g2_buf_2
set ::clock(delay_limit) 12
# Routed and extracted at the slow corner, the leads come out about 0.1 ns above their placement
# estimates, so the target is set low, to keep the routed leads near 0.15 ns and the earliest SRAM
# pin within the skew limit once OCV is counted on the branches.
set ::clock(sram_lead) 0.05
set ::clock(sram_lead_tolerance) 0.05
set ::clock(neighbour_radius) 150.0

# repair behind the tree, at both corners
set ::clock(corners) {slow fast}
set ::clock(hold_margin) 0.1
set ::clock(hold_area_limit) 0.08
