source [file dirname [info script]]/handoff.tcl

# The timer's own paths from and to the checked ports, on the full netlist with the corner's
# Liberty and parasitics and the constraints that the model was written from.
set corner $::env(HANDOFF_CORNER)
handoff_load [list $corner]
handoff_read_spef [list $corner]
handoff_read_sdc $::handoff(out)/func_model.sdc

# every port but the clock, unless the ports are named
if {$::env(HANDOFF_PORTS) eq "*"} {
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
} else {
  set ports [lmap name $::env(HANDOFF_PORTS) {get_ports [string map {[ \\[ ] \\]} $name]}]
}

# each port at the constraints' loads
set text ""
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "from" : "to"}]
  foreach edge {rise fall} {
    foreach side {max min} {
      append text "port $name $direction $edge $side nominal constraints\n"
      with_output_to_variable report \
        [list report_checks -${edge}_$option $port -path_delay $side -format full_clock_expanded -digits 4]
      append text $report "\n"
    }
  }
}
flow_report reference_$corner.rpt $text
