source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings clock
flow_settings route
flow_settings eco
flow_settings spares
flow_settings metal

set reports $::flow(build)/reports
set start_def $::env(START_DEF)

# only the signed-off ECO database is taken
set input [open $::env(START_DEF_SHA)]
set expected [lindex [read $input] 0]
close $input
set actual [lindex [exec sha256sum $start_def] 0]
if {$actual ne $expected} {
  error "start DEF $start_def has sha256 $actual, which does not match $expected in $::env(START_DEF_SHA)"
}

# the updated kit throughout
set ::kit(tech_lef) $::eco(tech_lef)
set ::kit(cell_lef) $::eco(cell_lef)
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set ::kit(cell_lib,$corner) $::eco(kit)/sg13g2_stdcell_$name.lib
}
set ::kit(rcx_rules) $::eco(rcx_rules)
read_lef $::kit(tech_lef)
read_lef $::kit(cell_lef)
foreach macro $::kit(macros) {
  read_lef $::kit(lef,$macro)
}
flow_read_libs $::route(corners)
read_def $start_def
source $::eco(rc_file)
set block [ord::get_db_block]
add_global_connection -net $::pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $::pdn(ground_net) -pin_pattern {^VSS$} -ground
set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# master, place and orientation of every cell, fill included
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set start_cells [cell_state]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc register_of {net_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL" && [string map {\\ {}} [[$q getNet] getName]] eq $net_name} {
      return $inst
    }
  }
  error "no register drives $net_name"
}

# cells of the fan-in of a register's D pin, depth levels deep, registers excluded
proc fan_in {register depth} {
  set cells {}
  set nets [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "OUTPUT" || [[$inst getMaster] isSequential] || [dict exists $cells [$inst getName]]} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# The register's D pin is fed by an inverter and the AND-OR-invert of its load enable, whose other
# data input must be the read value named in the settings.
set register [register_of $::metal(register)]
set value_net [find_net $::metal(value_net)]
set decode_net [find_net $::metal(decode_net)]
set inverter [[driver_of [[$register findITerm D] getNet]] getInst]
set enable_mux [[driver_of [[$inverter findITerm A] getNet]] getInst]
set value_pin ""
foreach iterm [$enable_mux getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq $value_net} {
    set value_pin $iterm
  }
}
if {$value_pin eq ""} {
  error "$::metal(value_net) does not feed the load enable of [$register getName]"
}
set decode_master [[[[driver_of $decode_net] getInst] getMaster] getName]
if {![string match $::metal(decode_cell) $decode_master]} {
  error "$::metal(decode_net) is driven by $decode_master, not $::metal(decode_cell)"
}

# the one NAND input in the cleared register's read mux that takes the decode
set cleared_cone [fan_in [register_of $::metal(cleared_register)] $::metal(cone_depth)]
set cleared_pin ""
foreach iterm [$decode_net getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [dict exists $cleared_cone [[$iterm getInst] getName]]} {
    if {$cleared_pin ne ""} {
      error "$::metal(decode_net) enters the read mux of $::metal(cleared_register) more than once"
    }
    set cleared_pin $iterm
  }
}
if {$cleared_pin eq "" || ![string match $::metal(cleared_cell) [[[$cleared_pin getInst] getMaster] getName]]} {
  error "$::metal(decode_net) does not enter the read mux of $::metal(cleared_register) at $::metal(cleared_cell)"
}

# spares: the group nearest to the load enable that still has both kinds free
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT" && $net ne "NULL" && ![string match $::spares(prefix)*_* [$net getName]]} {
      return 0
    }
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}
lassign [flow_centre $enable_mux] target_x target_y
set best ""
foreach inst [$block getInsts] {
  if {![regexp "^$::spares(prefix)(\\d+)_$::metal(inverter)\$" [$inst getName] -> group]} {
    continue
  }
  set gate [$block findInst $::spares(prefix)${group}_$::metal(gate)]
  if {$gate eq "NULL" || ![spare_free $inst] || ![spare_free $gate]} {
    continue
  }
  lassign [flow_centre $inst] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $group $inst $gate]
  }
}
if {$best eq ""} {
  error "no spare group has a free $::metal(inverter) and $::metal(gate)"
}
lassign $best distance group spare_inverter spare_gate
set used [list [$spare_inverter getName] [$spare_gate getName]]

# nets whose pins change
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

global_route -start_incremental

# rewiring: the spares leave their ties, the load enable of bit 1 takes the new value, and the
# read mux of bit 0 takes the tie in place of the decode
foreach spare [list $spare_inverter $spare_gate] {
  foreach iterm [$spare getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}
# value | decode is NAND2(INV(value), decode_n) for a decode that is low at address 0, and
# INV(NOR2(value, decode)) for one that is high there
set inverted_net [odb::dbNet_create $block $::metal(net_prefix)_value_n]
set revised_net [odb::dbNet_create $block $::metal(net_prefix)_value]
if {$::metal(decode_low)} {
  [$spare_inverter findITerm A] connect $value_net
  [$spare_inverter findITerm Y] connect $inverted_net
  [$spare_gate findITerm A] connect $inverted_net
  [$spare_gate findITerm B] connect $decode_net
  [$spare_gate findITerm Y] connect $revised_net
  set revision_output $spare_gate
} else {
  [$spare_gate findITerm A] connect $value_net
  [$spare_gate findITerm B] connect $decode_net
  [$spare_gate findITerm Y] connect $inverted_net
  [$spare_inverter findITerm A] connect $inverted_net
  [$spare_inverter findITerm Y] connect $revised_net
  set revision_output $spare_inverter
}
$value_pin disconnect
$value_pin connect $revised_net
set tie_net [$block findNet $::spares(prefix)${group}_$::metal(tie)]
$cleared_pin disconnect
$cleared_pin connect $tie_net
lappend used [[[driver_of $tie_net] getInst] getName]
foreach net [list $value_net $decode_net $inverted_net $revised_net $tie_net] {
  touch $net
}

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
file delete -force $reports/metal_drc.rpt
detailed_route -bottom_routing_layer $::route(bottom_layer) -top_routing_layer $::route(top_layer) \
  -output_drc $reports/metal_drc.rpt

# An antenna violation on a rewired net takes a spare diode of the group, nearest first.
set diodes {}
for {set round 0} {$round < $::metal(antenna_rounds)} {incr round} {
  set violations [check_antennas -report_file $reports/metal_antenna.rpt]
  if {$violations == 0} {
    break
  }
  set input [open $reports/metal_antenna.rpt]
  set text [read $input]
  close $input
  set mended 0
  dict for {name net} $touched {
    if {![regexp "Net: [string map {[ \\[ ] \\] . \\.} $name]\\s" $text]} {
      continue
    }
    set diode ""
    foreach kind {diode0 diode1} {
      set candidate [$block findInst $::spares(prefix)${group}_$kind]
      if {$candidate ne "NULL" && [spare_free $candidate]} {
        set diode $candidate
        break
      }
    }
    if {$diode eq ""} {
      error "net $name breaks the antenna rule and group $group has no free diode"
    }
    set pin [$diode findITerm A]
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    lappend used [$diode getName]
    lappend diodes [$diode getName] $name
    incr mended
  }
  if {$mended == 0} {
    error "$violations antenna violations on nets that the revision did not touch"
  }
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  file delete -force $reports/metal_drc.rpt
  detailed_route -bottom_routing_layer $::route(bottom_layer) -top_routing_layer $::route(top_layer) \
    -output_drc $reports/metal_drc.rpt
}
set antenna_nets [check_antennas -report_file $reports/metal_antenna.rpt]
global_connect

# base layers: every cell with its master, place and orientation as the start has it
set changed {}
set end_cells [cell_state]
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    lappend changed $name
  }
}
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "[llength $changed] cells changed in the base layers: [lrange $changed 0 9]"
}
flow_check_supply

flow_hook metal
flow_save final
write_def $::flow(build)/final.def
write_verilog -remove_cells $::route(fill_cells) $::flow(build)/final.v

# views for the GDS stream, with the updated kit's LEFs
set views [open $::flow(build)/gds_inputs.txt w]
puts $views "top $::flow(design)"
puts $views "lyt $::kit(lyt)"
puts $views "map $::kit(layer_map)"
foreach lef [concat [list $::kit(tech_lef) $::kit(cell_lef)] [lmap macro $::kit(macros) {set ::kit(lef,$macro)}]] {
  puts $views "lef $lef"
}
foreach gds [concat [list $::kit(cell_gds)] [lmap macro $::kit(macros) {set ::kit(gds,$macro)}]] {
  puts $views "gds $gds"
}
close $views

# the change, one line a spare and one a rewired net
set output [open $::flow(build)/metal_changes.tsv w]
puts $output [join {kind name master x_um y_um connections} \t]
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend connections "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $output [join [list spare $name [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] \
    [join $connections " "]] \t]
}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  puts $output [join [list net $name - - - [join $pins " "]] \t]
}
close $output
set list [open $::flow(build)/spares_used.txt w]
puts $list [join $used \n]
close $list

# timing on extracted wires of the updated kit
set scale_script [file normalize [file dirname [info script]]/../../scripts/scale_spef.py]
extract_parasitics -ext_model_file $::kit(rcx_rules)
write_spef $::flow(build)/final.spef
foreach corner $::route(corners) {
  exec python3 $scale_script $::flow(build)/final.spef $::flow(build)/final_$corner.spef $::route(rc_scale,$corner)
  read_spef -corner $corner $::flow(build)/final_$corner.spef
}
set ::clock_tree_built 1
flow_read_sdc $::flow(sdc)
set_propagated_clock [all_clocks]

set summary "start DEF $start_def, sha256 $actual\n"
append summary [format "spares used %s, group %d, %.1f um from the load enable\n" $used $group [um $distance]]
append summary "nets rewired [dict size $touched]: [lsort [dict keys $touched]]\n"
append summary "antenna diodes connected [expr {[llength $diodes] / 2}] $diodes, antenna nets $antenna_nets\n"
append summary [flow_timing_line metal $::route(corners)]
set revised_path [find_timing_paths -through [get_pins [flow_pin_name [$revision_output findITerm Y]]] -path_delay max]
append summary [format "worst path through the revision, slow corner: slack %.3f ns\n" \
  [get_property [lindex $revised_path 0] slack]]
set violations [flow_router_violations $reports/metal_drc.rpt]
append summary "router violations $violations\n"
append summary [flow_clock_summary [flow_registers $::clock(gate_masters)] [flow_sram_clock_pins $::clock(sram_pins)] \
  $::clock(neighbour_radius) [expr {$::floorplan(halo_pin_edge) + $::clock(leaf_gap)}]]
puts $summary
flow_report metal_summary.rpt $summary

foreach corner $::route(corners) {
  report_checks -path_delay max -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/metal_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/metal_hold_paths_$corner.rpt
}
report_checks -through [get_pins [flow_pin_name [$revision_output findITerm Y]]] -path_delay max -digits 3 \
  > $reports/metal_revision_path.rpt
