source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings place
flow_settings spares

flow_load 4_global_place
set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)
set block [ord::get_db_block]

# Timing-driven global placement can leave a repair inverter whose output drives nothing. Such
# cells are removed, and so are the drivers that they leave without a load.
proc dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set dead_cells {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match $::spares(prefix)* [$inst getName]] || [$master isBlock] || [$master isSequential] || ![dead $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend dead_cells [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    set found 1
  }
}
puts "cells without a load, removed: [llength $dead_cells] $dead_cells"

estimate_parasitics -placement
repair_design -slew_margin $::place(slew_margin) -cap_margin $::place(cap_margin)
detailed_placement
check_placement -verbose
flow_check_supply
estimate_parasitics -placement

flow_hook place
flow_save 5_place
write_def $::flow(build)/place.def
write_verilog $::flow(build)/place.v

# timing at the slow corner
set reports $::flow(build)/reports
report_checks -path_delay max -group_path_count $::place(worst_paths) -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count $::place(worst_paths) -sort_by_slack -digits 3 > $reports/place_hold_paths.rpt
report_checks -path_delay max -format summary -group_path_count 100000 -sort_by_slack \
  -slack_max $::place(unit_slack) > $reports/place_setup_endpoints.rpt
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# endpoints within unit_slack of failing, by the units at both ends of the path
proc unit_of {pin} {
  set best other
  foreach unit $::place(units) {
    if {[string match $unit.* $pin] && [string length $unit] > [string length $best]} {
      set best $unit
    }
  }
  if {$best eq "other"} {
    return [lindex [split $pin ./] 0]
  }
  return $best
}
set input [open $reports/place_setup_endpoints.rpt]
foreach line [split [read $input] \n] {
  if {![regexp {^(\S+) \(\S+\) (\S+) \(\S+\)\s+(-?[\d.]+)} $line -> start end slack]} {
    continue
  }
  set key "[unit_of $start] -> [unit_of $end]"
  if {![info exists paths($key)]} {
    set paths($key) 0
    set worst($key) $slack
    set total($key) 0.0
    set example($key) "$start $end"
  }
  incr paths($key)
  set total($key) [expr {$total($key) + min($slack, 0.0)}]
  if {$slack < $worst($key)} {
    set worst($key) $slack
    set example($key) "$start $end"
  }
}
close $input
set rows {}
foreach key [array names paths] {
  lappend rows [list $key $paths($key) $worst($key) $total($key) $example($key)]
}
set text [format "%-48s %9s %8s %10s  %s\n" "start unit -> end unit" endpoints worst tns "worst path"]
foreach row [lsort -real -index 2 $rows] {
  append text [format "%-48s %9d %8.3f %10.2f  %s\n" {*}$row]
}
flow_report place_setup_units.rpt $text

# cells by class
set input [open $::flow(build)/netlist_instances.txt]
foreach name [split [read -nonewline $input] \n] {
  set synthesized($name) 1
}
close $input
foreach class {logic flops gates ties tree lockup hold repair spares macros} {
  set cells($class) 0
  set area($class) 0.0
}
set core_area [expr {[um [[$block getCoreArea] dx]] * [um [[$block getCoreArea] dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set class macros
  } elseif {[string match $::spares(prefix)* $name]} {
    set class spares
  } elseif {[string match sg13g2_tie* $master_name]} {
    set class ties
  } elseif {[string match scan_lockup* $name]} {
    set class lockup
  } elseif {[string match scan_en_buf* $name] || [string match clkbuf* $name]} {
    set class tree
  } elseif {[string match hold* $name]} {
    set class hold
  } elseif {![info exists synthesized($name)]} {
    set class repair
  } elseif {[string match *gcp* $master_name]} {
    set class gates
  } elseif {[$master isSequential]} {
    set class flops
  } else {
    set class logic
  }
  incr cells($class)
  set area($class) [expr {$area($class) + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed 0
set cell_area 0.0
set text [format "%-8s %8s %12s\n" class cells area_um2]
foreach class {logic flops gates ties tree lockup hold repair} {
  append text [format "%-8s %8d %12.0f\n" $class $cells($class) $area($class)]
  incr placed $cells($class)
  set cell_area [expr {$cell_area + $area($class)}]
}
append text [format "%-8s %8d %12.0f\n" function $placed $cell_area]
append text [format "%-8s %8d %12.0f\n" spares $cells(spares) $area(spares)]
incr placed $cells(spares)
set cell_area [expr {$cell_area + $area(spares)}]
append text [format "%-8s %8d %12.0f\n" placed $placed $cell_area]
append text [format "%-8s %8d %12.0f\n" macros $cells(macros) $area(macros)]
append text "banned cells [llength [flow_banned_cells]]\n"
append text "cells without a load removed [llength $dead_cells] $dead_cells\n"
append text [format "utilization %.2f%% of %.0f um2\n" [expr {100.0 * ($cell_area + $area(macros)) / $core_area}] $core_area]
append text [format "setup wns %.3f ns, tns %.2f ns, target %.2f ns\n" $setup_wns $setup_tns $::place(setup_target)]
append text [format "hold wns %.3f ns, tns %.2f ns\n" $hold_wns $hold_tns]

# Cell area in each channel over the free row area there. A channel lies between the pin-edge
# keep-outs of its pair and runs from the core edge to the far side of the column.
proc channel_box {lower upper} {
  set low [$lower getBBox]
  set high [$upper getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x_min [expr {min([$low xMin], [$high xMin]) == [$core xMin] ? [$core xMin] : min([$low xMin], [$high xMin])}]
  set pin [dbu $::floorplan(halo_pin_edge)]
  return [list $x_min [expr {[$low yMax] + $pin}] [expr {max([$low xMax], [$high xMax])}] [expr {[$high yMin] - $pin}]]
}
set channels {}
foreach {name master lower upper} {
  fold_0 RM_IHPSG13_2P_512x32_c2_bm_bist *u_ch0*u_bank0* *u_ch0*u_bank1*
  fold_1 RM_IHPSG13_2P_512x32_c2_bm_bist *u_ch1*u_bank0* *u_ch1*u_bank1*
  spectrum_a RM_IHPSG13_1P_512x64_c2_bm_bist *u_spec_a0* *u_spec_a1*
  spectrum_b RM_IHPSG13_1P_512x64_c2_bm_bist *u_spec_b0* *u_spec_b1*
} {
  lappend channels $name [channel_box [flow_find_macro $master $lower] [flow_find_macro $master $upper]]
}
foreach {name box} $channels {
  set used($name) 0.0
  set free($name) 0.0
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {name box} $channels {
    lassign $box x0 y0 x1 y1
    set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    if {$dx > 0 && [$row_box yMin] >= $y0 && [$row_box yMax] <= $y1} {
      set free($name) [expr {$free($name) + [um $dx] * [um [$row_box dy]]}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre $inst] x y
  foreach {name box} $channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set master [$inst getMaster]
      set used($name) [expr {$used($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
foreach {name box} $channels {
  append text [format "channel %-10s free %8.0f um2, cells %8.0f um2, density %.1f%%\n" \
    $name $free($name) $used($name) [expr {$free($name) > 0 ? 100.0 * $used($name) / $free($name) : 0}]]
}
puts $text
flow_report place_summary.rpt $text
