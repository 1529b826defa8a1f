source [file dirname [info script]]/setup.tcl
flow_settings pdn

flow_load 2_scan

set power $::pdn(power_net)
set ground $::pdn(ground_net)
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net $power -pin_pattern {^VDD!$}
add_global_connection -net $power -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
add_global_connection -net $ground -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $::pdn(vertical_layer)
add_pdn_stripe -grid core -layer $::pdn(rail_layer) -width $::pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $::pdn(horizontal_layer) -width $::pdn(horizontal_width) \
  -pitch $::pdn(horizontal_pitch) -offset $::pdn(horizontal_offset) -spacing $::pdn(horizontal_spacing)
add_pdn_stripe -grid core -layer $::pdn(vertical_layer) -width $::pdn(vertical_width) \
  -pitch $::pdn(vertical_pitch) -offset $::pdn(vertical_offset)
add_pdn_connect -grid core -layers [list $::pdn(rail_layer) $::pdn(vertical_layer)]
add_pdn_connect -grid core -layers [list $::pdn(horizontal_layer) $::pdn(vertical_layer)]

# SRAM grids
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer $::pdn(macro_layer) -width $::pdn(macro_width) \
  -pitch $::pdn(macro_pitch) -offset $::pdn(macro_offset)
add_pdn_connect -grid sram -layers [list Metal4 $::pdn(macro_layer)]
add_pdn_connect -grid sram -layers [list $::pdn(macro_layer) $::pdn(vertical_layer)]

pdngen -failed_via_report $::flow(build)/reports/pdn_failed_vias.rpt
flow_check_supply global

flow_hook pdn
flow_save 3_pdn
