# The revision field of ID goes from 0x01 to 0x02. Bit 1 of the read value is ORed with the
# address-0 decode, which synthesis left as a two-input NOR that is high at address 0 only:
#   value' = value | decode = INV(NOR2(value, decode))
# Bit 0 loses its address-0 term: the AND-OR-invert in its read mux that takes the decode as its
# OR input takes the spare group's low tie instead. Both nets are named as synthesis left them in
# the frozen netlist, and the equivalence check of sign-off against the patched RTL proves the
# change. Release 1.2's netlist had the decode as a NAND that is low at address 0, with
# value' = NAND2(INV(value), decode_n), and a NAND4 input in the read mux of bit 0 tied high.
set ::metal(register) {u_regs.read_data[1]}
set ::metal(value_net) _06736_
set ::metal(cleared_register) {u_regs.read_data[0]}
set ::metal(decode_net) _06702_
set ::metal(decode_cell) sg13g2_nor2_*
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
