# later kit release
# Derived from the installed kit by the kit update: raised Metal2 to Metal5 capacitance, and no
# delay gate, drive-1 buffer or drive-1 inverter in the cell views. The SRAM views do not change.
set kit_update [file normalize $::env(KIT_UPDATE)]
set ::kit(tech_lef) $kit_update/sg13g2_tech.lef
set ::kit(cell_lef) $kit_update/sg13g2_stdcell.lef
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  set ::kit(cell_lib,$corner) $kit_update/sg13g2_stdcell_$name.lib
}
set ::kit(rc_file) $kit_update/setRC.tcl
set ::kit(rcx_rules) $kit_update/rcx_patterns.rules
