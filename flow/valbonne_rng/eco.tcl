source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings clock
flow_settings route
flow_settings eco

set reports $::flow(build)/reports
set frozen_def $::env(FROZEN_DEF)

# only the signed-off frozen database is taken
set input [open $::env(FROZEN_DEF_SHA)]
set expected [lindex [read $input] 0]
close $input
set actual [lindex [exec sha256sum $frozen_def] 0]
if {$actual ne $expected} {
  error "frozen DEF $frozen_def has sha256 $actual, which does not match $expected in $::env(FROZEN_DEF_SHA)"
}

# The installed Liberty and cell LEF still hold the banned cells, so the frozen database can be
# read and timed until they are replaced. The technology LEF and wire values are the updated kit's.
flow_read_libs $::route(corners)
read_lef $::eco(tech_lef)
read_lef $::kit(cell_lef)
foreach macro $::kit(macros) {
  read_lef $::kit(lef,$macro)
}
read_def $frozen_def
source $::eco(rc_file)

# supply connections of new cells, which DEF does not carry
add_global_connection -net $::pdn(power_net) -pin_pattern {^VDD$} -power
add_global_connection -net $::pdn(power_net) -pin_pattern {^VDD!$}
add_global_connection -net $::pdn(power_net) -pin_pattern {^VDDARRAY!$}
add_global_connection -net $::pdn(ground_net) -pin_pattern {^VSS$} -ground
add_global_connection -net $::pdn(ground_net) -pin_pattern {^VSS!$}

set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# dont_touch cells and the nets among them
foreach pattern $::eco(dont_touch) {
  set marked($pattern) 0
}
foreach inst [$block getInsts] {
  foreach pattern $::eco(dont_touch) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr marked($pattern)
      break
    }
  }
}
foreach pattern $::eco(dont_touch) {
  if {$marked($pattern) == 0} {
    error "no cell of the frozen database matches the dont_touch pattern $pattern"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set kept 0
  set free 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      incr kept
    } elseif {![[$inst getMaster] isBlock]} {
      incr free
    }
  }
  if {$kept > 0 && $free == 0} {
    $net setDoNotTouch 1
  }
}

set scale_script [file normalize [file dirname [info script]]/../../scripts/scale_spef.py]
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::eco(rcx_rules)
  write_spef $::flow(build)/$name.spef
  foreach corner $::route(corners) {
    exec python3 $::scale_script $::flow(build)/$name.spef $::flow(build)/${name}_$corner.spef $::route(rc_scale,$corner)
    read_spef -corner $corner $::flow(build)/${name}_$corner.spef
  }
}

proc worst_over_corners {kind} {
  set worst 1e9
  foreach corner $::route(corners) {
    set worst [expr {min($worst, [sta::worst_slack $kind -scene $corner])}]
  }
  return $worst
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
    [sta::max_fanout_violation_count]}]
}

proc electrical_line {label} {
  return [format "%-14s slew violations %d, capacitance violations %d, fanout violations %d\n" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc banned_line {label} {
  set counts {}
  foreach name [flow_banned_cells] {
    dict incr counts [[[[ord::get_db_block] findInst $name] getMaster] getName]
  }
  set text [format "%-14s banned cells %d" $label [::tcl::mathop::+ 0 {*}[dict values $counts]]]
  foreach master [lsort [dict keys $counts]] {
    append text ", $master [dict get $counts $master]"
  }
  return "$text\n"
}

# frozen database on the raised capacitance
read_extraction frozen
set ::clock_tree_built 1
flow_read_sdc $::flow(sdc)
set_propagated_clock [all_clocks]
set summary "frozen DEF $frozen_def, sha256 $actual\n"
append summary [flow_timing_line frozen $::route(corners)]
append summary [electrical_line frozen]
set frozen_electrical [electrical_violations]
append summary [banned_line frozen]
set reach [expr {$::floorplan(halo_pin_edge) + $::clock(leaf_gap)}]
set frozen_clock [flow_clock_summary [flow_registers $::clock(gate_masters)] [flow_sram_clock_pins $::clock(sram_pins)] \
  $::clock(neighbour_radius) $reach]
foreach line [lrange [split $frozen_clock \n] 0 2] {
  append summary [format "%-14s %s\n" frozen $line]
}

# nets of the clock network, from the clock port through buffers, inverters and clock gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $::floorplan(clock_pin)] getNet]]
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set gate [expr {[string match $::clock(gate_masters) $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {[$iterm getIoType] ne "INPUT" || !($gate || [regexp {^sg13g2_(buf|inv)_} $master])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# length and segment count of each clock net's wire, to tell which ones the router moved
proc clock_wires {} {
  set wires {}
  dict for {name net} [clock_nets] {
    set wire [$net getWire]
    dict set wires $name [expr {$wire eq "NULL" ? "none" : "[$wire getLength] [$wire count]"}]
  }
  return $wires
}
set frozen_clock_wires [clock_wires]

set_dont_use [concat $::kit(banned) $::kit(dont_use)]

# master and place of every cell but fill
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::route(fill_cells)} {
      dict set state [$inst getName] [list $master {*}[$inst getLocation]]
    }
  }
  return $state
}
set frozen_cells [cell_state]

# Every cell that a step adds, removes or resizes is listed with the step's reason, and added cells
# are named after that reason.
set changes {}
set touched {}
proc note_changes {before reason} {
  set block [ord::get_db_block]
  set after [cell_state]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      set new_name $::eco(prefix,$reason)[incr ::added($::eco(prefix,$reason))]
      [$block findInst $name] rename $new_name
      lappend ::changes [list $new_name added - [lindex $state 0] $reason]
      lappend ::touched $new_name
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      lappend ::changes [list $name resized [lindex [dict get $before $name] 0] [lindex $state 0] $reason]
      lappend ::touched $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend ::changes [list $name removed [lindex $state 0] - $reason [lrange $state 1 2]]
    }
  }
}

# Unchanged cells are LOCKED while the changed ones are legalized, so that only those move.
proc legalize_changed {} {
  set block [ord::get_db_block]
  set changed {}
  foreach name $::touched {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
}

proc lock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The router keeps the wires of untouched nets and routes the nets on changed or moved pins anew.
proc clear_wires {} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $::touched {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# The router mends antennas of the nets it routes by jumpers and diodes, and its diodes are listed.
proc route_changed_nets {} {
  file delete -force $::reports/eco_drc.rpt
  set before [cell_state]
  detailed_route -bottom_routing_layer $::route(bottom_layer) -top_routing_layer $::route(top_layer) \
    -output_drc $::reports/eco_drc.rpt
  note_changes $before antenna
}

proc replace_banned {} {
  set block [ord::get_db_block]
  foreach name [flow_banned_cells] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach {pattern replacement} $::eco(replacements) {
      if {[string match $pattern $master]} {
        break
      }
    }
    if {![string match $pattern $master]} {
      error "no replacement for the banned master $master of $name"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $replacement]} {
      error "$name could not be made a $replacement"
    }
    $inst setDoNotTouch $kept
  }
}

# One round: repairs on the latest extraction, legalization of what changed, incremental routing,
# antenna repair and fill. The first round also replaces the banned cells.
proc eco_round {round} {
  set ::touched {}
  remove_fillers
  lock_cells
  global_route -start_incremental

  if {$round == 1} {
    set before [cell_state]
    replace_banned
    note_changes $before "banned cell"
  }

  set before [cell_state]
  repair_design
  note_changes $before electrical

  set before [cell_state]
  repair_timing -setup
  note_changes $before setup

  set before [cell_state]
  repair_timing -hold -hold_margin $::eco(hold_margin)
  note_changes $before hold

  unlock_cells
  legalize_changed
  set nets [clear_wires]
  global_route -end_incremental
  route_changed_nets

  # Rerouted nets can break antenna rules again, so repair and route are repeated.
  for {set pass 0} {$pass < $::eco(antenna_rounds)} {incr pass} {
    if {[check_antennas -report_file $::reports/eco_antenna.rpt] == 0} {
      break
    }
    set ::touched {}
    set before [cell_state]
    repair_antennas $::route(diode) -ratio_margin $::route(antenna_margin)
    note_changes $before antenna
    legalize_changed
    clear_wires
    route_changed_nets
  }

  filler_placement $::route(fill_cells)
  global_connect
  check_placement -verbose
  return $nets
}

# Rounds go on while timing misses or the ECO has added electrical violations. The layout tool
# reads a capacitance limit of zero on the outputs of the 1P SRAMs, where the Liberty gives 0.064 pF,
# and counts them in the frozen database as well, so only a count above the frozen one is new.
set rounds 0
for {set round 1} {$round <= $::eco(rounds)} {incr round} {
  set nets [eco_round $round]
  read_extraction final
  incr rounds
  append summary [flow_timing_line "round $round" $::route(corners)]
  append summary [format "%-14s nets rerouted %d\n" "round $round" $nets]
  if {[worst_over_corners -min] >= $::eco(hold_margin) && [worst_over_corners -max] >= 0 &&
      [electrical_violations] <= $frozen_electrical} {
    break
  }
}
append summary [electrical_line final]

# the clock structure and the macros stay where they were frozen
set moved_kept {}
set moved {}
dict for {name state} $frozen_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] eq [lrange $state 1 2]} {
    continue
  }
  lappend moved $name
  set kept [[$inst getMaster] isBlock]
  foreach pattern $::eco(kept_in_place) {
    set kept [expr {$kept || [string match $pattern $name]}]
  }
  if {$kept} {
    lappend moved_kept $name
  }
}
if {[llength $moved_kept]} {
  error "[llength $moved_kept] cells of the clock structure or macros moved: [lrange $moved_kept 0 9]"
}
if {[llength [flow_banned_cells]]} {
  error "[llength [flow_banned_cells]] banned cells are left: [lrange [flow_banned_cells] 0 9]"
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]
flow_check_supply

flow_hook eco
flow_save final
write_def $::flow(build)/final.def
write_verilog -remove_cells $::route(fill_cells) $::flow(build)/final.v

# views for the GDS stream, with the updated kit's LEFs
set views [open $::flow(build)/gds_inputs.txt w]
puts $views "top $::flow(design)"
puts $views "lyt $::kit(lyt)"
puts $views "map $::kit(layer_map)"
foreach lef [concat [list $::eco(tech_lef) $::eco(cell_lef)] [lmap macro $::kit(macros) {set ::kit(lef,$macro)}]] {
  puts $views "lef $lef"
}
foreach gds [concat [list $::kit(cell_gds)] [lmap macro $::kit(macros) {set ::kit(gds,$macro)}]] {
  puts $views "gds $gds"
}
close $views

# changes, one line per step and cell
set output [open $::flow(build)/eco_changes.tsv w]
puts $output [join {instance change master_before master_after x_um y_um reason} \t]
foreach change $changes {
  lassign $change name kind from to reason place
  if {$kind ne "removed"} {
    set place [[$block findInst $name] getLocation]
  }
  lassign $place x y
  puts $output [join [list $name $kind $from $to [format %.3f [um $x]] [format %.3f [um $y]] $reason] \t]
}
close $output

set counts {}
set changed {}
foreach change $changes {
  dict incr counts [list [lindex $change 4] [lindex $change 1]]
  dict set changed [lindex $change 0] 1
}
set moved_unchanged {}
foreach name $moved {
  if {![dict exists $changed $name]} {
    lappend moved_unchanged $name
  }
}

# figures of the ECO database
append summary [flow_clock_summary [flow_registers $::clock(gate_masters)] [flow_sram_clock_pins $::clock(sram_pins)] \
  $::clock(neighbour_radius) $reach]
set hold_total 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::route(fill_cells)} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|_)hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    incr hold_total
    set hold_area [expr {$hold_area + $area}]
  }
}
append summary [format "hold cells in all %d, %.0f um2, %.2f%% of %.0f um2 cell area\n" \
  $hold_total $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
foreach key [lsort [dict keys $counts]] {
  append summary "cells [lindex $key 1] for [lindex $key 0] [dict get $counts $key]\n"
}
append summary "frozen cells moved [llength $moved], of them unchanged [llength $moved_unchanged]\n"

# The router may move the wires of untouched nets to make way, the clock's among them.
set rerouted {}
set kept_rerouted {}
dict for {name wire} [clock_wires] {
  if {![dict exists $frozen_clock_wires $name] || [dict get $frozen_clock_wires $name] ne $wire} {
    lappend rerouted $name
    if {[[$block findNet $name] isDoNotTouch]} {
      lappend kept_rerouted $name
    }
  }
}
append summary [format "clock nets rerouted %d of %d, trunk and branch nets rerouted %d %s\n" [llength $rerouted] \
  [dict size $frozen_clock_wires] [llength $kept_rerouted] $kept_rerouted]
set violations [flow_router_violations $reports/eco_drc.rpt]
append summary "rounds $rounds, router violations $violations, antenna nets $antenna_nets\n"
append summary [banned_line final]
puts $summary
flow_report eco_summary.rpt $summary

foreach corner $::route(corners) {
  report_checks -path_delay max -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/eco_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/eco_hold_paths_$corner.rpt
}
report_clock_skew > $reports/eco_clock_skew.rpt
report_clock_latency > $reports/eco_clock_latency.rpt
