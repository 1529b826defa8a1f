# The revision field of ID goes from 0x01 to 0x02. Bit 1 of the read value is ORed with the
# address-0 decode, which synthesis left as a two-input NAND that is low at address 0 only:
#   value' = value | !decode_n = NAND2(INV(value), decode_n)
# Bit 0 loses its address-0 term: the NAND in its read mux that takes decode_n takes the spare
# group's high tie instead. Both nets are named as synthesis left them in the frozen netlist, and
# the equivalence check of sign-off against the patched RTL proves the change.
set ::metal(register) {u_regs.read_data[1]}
set ::metal(value_net) _06163_
set ::metal(cleared_register) {u_regs.read_data[0]}
set ::metal(decode_net) _06127_
set ::metal(inverter) inv2
set ::metal(nand) nand2
set ::metal(tie) high
set ::metal(net_prefix) metal_id_revision
set ::metal(cone_depth) 6

# Antenna violations of the rewired nets are mended by a spare diode of the same group, up to
# this many rounds of routing.
set ::metal(antenna_rounds) 3
