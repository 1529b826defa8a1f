# The revision field of ID goes from 0x01 to 0x02. Bit 1 of the read value is ORed with the
# address-0 decode. Synthesis left the decode high at address 0 only, as a NOR2B into the B1 input
# of bit 0's AND-OR-invert, so
#   value' = value | decode = INV(NOR2(value, decode))
# with the spare group's nor2 and inverter, and bit 0 loses its address-0 term when that B1 input
# takes the group's low tie (low0, which the nor2 inputs leave). Both nets are named as synthesis left them in the frozen netlist, and
# the equivalence check of sign-off against the patched RTL proves the change. A decode that is
# low at address 0 (decode_low 1, as release 1.5 had it) takes NAND2(INV(value), decode_n) with the
# group's nand2, and its cleared NAND input the high tie.
set ::metal(register) {u_regs.read_data[1]}
set ::metal(value_net) _06387_
set ::metal(cleared_register) {u_regs.read_data[0]}
set ::metal(decode_net) _06351_
set ::metal(decode_cell) sg13g2_nor2b_*
set ::metal(decode_low) 0
set ::metal(cleared_cell) sg13g2_a21oi_*
set ::metal(inverter) inv2
set ::metal(gate) nor2
set ::metal(tie) low0
set ::metal(net_prefix) metal_id_revision
set ::metal(cone_depth) 6

# Antenna violations of the rewired nets are mended by a spare diode of the same group, up to
# this many rounds of routing.
set ::metal(antenna_rounds) 3
