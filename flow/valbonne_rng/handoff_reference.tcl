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

# The model times each arc with the other outputs loaded, to their largest table load for late
# paths and unloaded for early ones, where the constraints put 10 fF on every output. A path over
# a net that also drives another output then depends on that load. Each port is therefore timed
# with the constraints' loads, with every other output at 1.2 pF (the limit of the port buffers,
# where their tables end) and with every other output unloaded.
set own {}
foreach port [all_outputs] {
  dict set own [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
set text ""
foreach {bracket load sides} {nominal constraints {max min} heavy 1.2 max light 0 min} {
  if {$load ne "constraints"} {
    set_load $load [all_outputs]
  }
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "from" : "to"}]
    if {$direction eq "output" && $load ne "constraints"} {
      set_load [dict get $own $name] $port
    }
    foreach edge {rise fall} {
      foreach side $sides {
        append text "port $name $direction $edge $side $bracket $load\n"
        with_output_to_variable report \
          [list report_checks -${edge}_$option $port -path_delay $side -format full_clock_expanded -digits 4]
        append text $report "\n"
      }
    }
    if {$direction eq "output" && $load ne "constraints"} {
      set_load $load $port
    }
  }
}
flow_report reference_$corner.rpt $text
