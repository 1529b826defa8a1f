# Spare groups on a staggered grid: rows of groups pitch apart, each row offset by half the spacing
# within a row, so that every point of the core lies within pitch (Manhattan) of a grid point.
# The reach left between pitch and the distance rule covers a group moved out of a keep-out and
# the group's own extent.
set ::spares(prefix) spare_
set ::spares(distance) 200.0
set ::spares(pitch) 166.0
set ::spares(site_search) 120.0

# Kinds of a group, in placing order: name, master, how each input pin is tied. Every master is
# allowed by the later kit, and each input goes to the group's high or low tie.
set ::spares(cells) {
  flop0  sg13g2_sdfrbp_1  {D low1 RESET_B high}
  flop1  sg13g2_sdfrbp_1  {D low1 RESET_B high}
  nand2  sg13g2_nand2_2   {A high B high}
  nor2   sg13g2_nor2_2    {A low0 B low0}
  inv2   sg13g2_inv_2     {A high}
  buf2   sg13g2_buf_2     {A high}
  mux2   sg13g2_mux2_1    {A0 low0 A1 low0 S low0}
  xor2   sg13g2_xor2_1    {A low0 B low0}
  aoi21  sg13g2_a21oi_1   {A1 low0 A2 low1 B1 low1}
  diode0 sg13g2_antennanp {A low1}
  diode1 sg13g2_antennanp {A low1}
}

# tie cells of a group, each serving at most floorplan(tie_fanout) pins
set ::spares(ties) {
  high sg13g2_tiehi L_HI
  low0 sg13g2_tielo L_LO
  low1 sg13g2_tielo L_LO
}

# the flops' clock, a sink of the tree from clock tree synthesis on
set ::spares(clock_pin) CLK

# placing
set ::spares(group_gap) 10.0
set ::spares(sample_step) 10.0
