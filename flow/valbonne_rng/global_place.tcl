source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings scan
flow_settings place
flow_settings spares

flow_load 3_pdn
set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)

if {$::place(timing_driven)} {
  global_placement -timing_driven -density $::place(density)
} else {
  global_placement -density $::place(density)
}

source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/stitch.tcl
source [file dirname [info script]]/ports.tcl
global_connect

flow_check_constraints
flow_check_macros
flow_check_supply global

flow_hook global_place
flow_save 4_global_place
write_def $::flow(build)/ci_place.def
write_verilog $::flow(build)/ci_place.v
