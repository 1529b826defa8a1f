# The revision field of ID goes from 0x01 to 0x02. Bit 1 of the read value is ORed with the
# address-0 decode, which synthesis left as a two-input NAND that is low at address 0 only:
#   value' = value | !decode_n = NAND2(INV(value), decode_n)
# Bit 0 loses its address-0 term: the NAND in its read mux that takes decode_n takes the spare
# group's high tie instead. Both nets are named as synthesis left them in the frozen netlist, and
# the equivalence check of sign-off against the patched RTL proves the change. A decode that is
# high at address 0 (decode_low 0, as a build of 1.3 before its last RTL change had it) takes
# INV(NOR2(value, decode)) with the group's nor2, and its cleared input the low tie.
set ::metal(register) {u_regs.read_data[1]}
set ::metal(value_net) _06527_
set ::metal(cleared_register) {u_regs.read_data[0]}
set ::metal(decode_net) _06484_
set ::metal(decode_cell) sg13g2_nand2_*
set ::metal(decode_low) 1
set ::metal(cleared_cell) sg13g2_nand*
set ::metal(inverter) inv2
set ::metal(gate) nand2
set ::metal(tie) high
set ::metal(net_prefix) metal_id_revision
set ::metal(cone_depth) 6

# Antenna violations of the rewired nets are mended by a spare diode of the same group, up to
# this many rounds of routing.
set ::metal(antenna_rounds) 3
