source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings clock

flow_load 5_place 0 $::clock(corners)
set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)
set block [ord::get_db_block]
set reports $::flow(build)/reports

# places for cells: not on a macro or its halo, nor in a keep-out
set obstacles {}
set halo [dbu $::floorplan(halo_other_edges)]
foreach inst [flow_macros] {
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_at {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Buffer places along a path of corner points, about spacing apart. Where the path crosses a macro
# the next buffer waits for the first free place beyond it.
proc path_places {points spacing} {
  set step [dbu 5.0]
  set spacing [dbu $spacing]
  set places {}
  set run 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set done $step} {$done < $length} {incr done $step} {
      incr run $step
      set x [expr {$x0 + ($x1 - $x0) * $done / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $done / $length}]
      if {$run >= $spacing && $length - $done >= $spacing / 3 && [free_at $x $y]} {
        lappend places $x $y
        set run 0
      }
    }
  }
  return $places
}

# x of the leg of a branch that runs north or south from the tap, moved beside any macro that
# stands across it, on the side of the branch's end
proc vertical_leg {x y0 y1 target_x} {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set gap [dbu 20.0]
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $by1 >= $low && $by0 <= $high} {
      set x [expr {$target_x < $x ? $bx0 - $gap : $bx1 + $gap}]
    }
  }
  return $x
}

# a chain of buffers at the given places, from net to the returned net
proc buffer_chain {prefix master net places} {
  set block [ord::get_db_block]
  set index 0
  set cells {}
  set nets {}
  foreach {x y} $places {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm X] connect $net
    lappend cells $buffer
    lappend nets $net
    incr index
  }
  return [list $cells $nets]
}

# SRAM clock pins off the tree, kept with the gated clock that fed them
set sram_loads {}
foreach inst [flow_macros] {
  set pins {}
  set source ""
  foreach name $::clock(sram_pins) {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set source [$iterm getNet]
      $iterm disconnect
      lappend pins $iterm
    }
  }
  if {[llength $pins]} {
    lappend sram_loads [list $inst $source $pins]
  }
}

# trunk
set fold_east 0
set spectrum_west [[$block getDieArea] xMax]
foreach inst [flow_macros] {
  set master [[$inst getMaster] getName]
  if {$master eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set fold_east [expr {max($fold_east, [[$inst getBBox] xMax])}]
  } elseif {$master eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set spectrum_west [expr {min($spectrum_west, [[$inst getBBox] xMin])}]
  }
}
set twiddle [flow_find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *u_twiddle*]
set clock_port [$block findBTerm $::floorplan(clock_pin)]
set clock_net [$clock_port getNet]
lassign [flow_centre $clock_port] pin_x pin_y
set strip_y [expr {[[$block getCoreArea] yMin] + [dbu $::clock(trunk_strip_y)]}]
set trunk_x [expr {($fold_east + $spectrum_west) / 2}]
set tap_y [expr {[[$twiddle getBBox] yMin] - [dbu $::floorplan(halo_pin_edge)] - [dbu $::clock(trunk_end_gap)]}]
set corners [list $pin_x $strip_y $trunk_x $strip_y $trunk_x $tap_y]
set places [concat [list $pin_x $strip_y] [path_places $corners $::clock(trunk_spacing)] [list $trunk_x $tap_y]]

set loads [$clock_net getITerms]
lassign [buffer_chain clk_trunk $::clock(trunk_buffer) $clock_net $places] trunk_cells trunk_nets
set tap_net [lindex $trunk_nets end]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $tap_net
}

# unit gates beside the tap
set offset 0
foreach name $::clock(unit_gates) {
  set gate [$block findInst $name]
  $gate setLocation [expr {$trunk_x + [dbu 10.0] + $offset}] [expr {$tap_y - [dbu $::kit(row_height)]}]
  incr offset [dbu 10.0]
}

# The trunk and the unit gates stay where they are, so that each SRAM branch starts at the tap.
detailed_placement
foreach cell $trunk_cells {
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
}
foreach name $::clock(unit_gates) {
  [$block findInst $name] setPlacementStatus FIRM
}

# The tap net is left free, because the tree below it is built on it.
create_ndr -name $::clock(trunk_rule) -width $::clock(trunk_width) -spacing $::clock(trunk_spacing_rule)
foreach net [concat [list $clock_net] [lrange $trunk_nets 0 end-1]] {
  assign_ndr -ndr $::clock(trunk_rule) -net [$net getName]
  $net setDoNotTouch 1
}

# The tree is built below the tap, since the trunk is dont_touch. Built from the whole clock rather
# than from a list of nets, it balances the branches behind the clock gates against the rest.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::clock(buffers) -root_buf $::clock(root_buffer) \
  -sink_clustering_size $::clock(cluster_size) -max_skew $::clock(max_skew) -apply_ndr none
set_propagated_clock [all_clocks]

# Behind each inferred gate the tree builder puts a single root buffer of the root master ahead of
# at most eight registers, and the gate switches it in every open cycle. Such a buffer takes the
# master of a leaf buffer of the same load elsewhere in the tree.
set gate_roots {}
foreach inst [$block getInsts] {
  if {![string match $::clock(gate_masters) [[$inst getMaster] getName]] || [$inst getName] in $::clock(unit_gates)} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm $::clock(gate_output)] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {[[$buffer getMaster] getName] ne $::clock(root_buffer)} {
    continue
  }
  set leaf 1
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isSequential]} {
      set leaf 0
    }
  }
  if {$leaf} {
    $buffer swapMaster [[ord::get_db] findMaster $::clock(gate_root_buffer)]
    lappend gate_roots [$buffer getName]
  }
}
puts "root buffers behind inferred gates resized to $::clock(gate_root_buffer): [llength $gate_roots]"

set registers [flow_registers $::clock(gate_masters)]
set reach [expr {$::floorplan(halo_pin_edge) + $::clock(leaf_gap)}]

# One branch per SRAM, from its gated clock to a leaf buffer beyond the keep-out of its pin edge.
# The branches of a gate share one small buffer at its output, ahead of the tree, because the gate
# is weak and strong loads there would make every register behind it late.
set branches {}
set branch_cells {}
set branch_nets {}
set roots {}
set number 0
foreach load $sram_loads {
  lassign $load inst source pins
  if {![dict exists $roots $source]} {
    foreach iterm [$source getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lassign [flow_centre [$iterm getInst]] start_x start_y
      }
    }
    lassign [buffer_chain sram_clk_root_[dict size $roots] $::clock(branch_root) $source [list $start_x $start_y]] cells nets
    dict set roots $source [list [lindex $nets 0] $start_x $start_y]
    lappend branch_cells {*}$cells
    lappend branch_nets {*}$nets
  }
  lassign [dict get $roots $source] root start_x start_y
  lassign [flow_sram_front $inst $pins $reach] pin_x leaf_y
  set leg_x [vertical_leg $start_x $start_y $leaf_y $pin_x]
  set points [list $start_x $start_y $leg_x $start_y $leg_x $leaf_y $pin_x $leaf_y]
  set places [concat [list $start_x $start_y] [path_places $points $::clock(branch_spacing)] [list $pin_x $leaf_y]]
  lassign [buffer_chain sram_clk_$number $::clock(branch_buffer) $root $places] cells nets
  foreach iterm $pins {
    $iterm connect [lindex $nets end]
  }

  set neighbours [flow_neighbours $registers $pin_x $leaf_y $::clock(neighbour_radius)]
  lappend branches [list $inst $pins [lindex $cells 0] $neighbours $number]
  lappend branch_cells {*}$cells
  lappend branch_nets {*}$nets
  incr number
}
detailed_placement
estimate_parasitics -placement

# Each branch is delayed at its start until the SRAM leads both its neighbours and the mean of all
# registers by no more than the lead wanted. Registers around the spectrum banks run early, and a
# lead on them alone left those SRAMs the earliest sinks by 0.1 ns. The branches are delayed again
# after setup repair, which moves the registers around them.
set most [expr {$::clock(sram_lead) + $::clock(sram_lead_tolerance)}]
set branch_first {}
foreach branch $branches {
  dict set branch_first [lindex $branch 4] [lindex $branch 2]
}

proc register_mean {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [flow_late_arrival [lindex $register 0]]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc delay_branches {branches registers most} {
  set mean [register_mean $registers]
  foreach branch $branches {
    lassign $branch inst pins - neighbours number
    set first [dict get $::branch_first $number]
    for {set added 0} {$added < $::clock(delay_limit)} {incr added} {
      lassign [flow_sram_lead $pins $neighbours] lead sram_arrival
      if {$lead <= $most && $mean - $sram_arrival <= $most} {
        break
      }
      set load_pin [$first findITerm A]
      set above [$load_pin getNet]
      set kept [list [$above isDoNotTouch] [$first isDoNotTouch]]
      $above setDoNotTouch 0
      $first setDoNotTouch 0
      lassign [flow_centre $first] x y
      insert_buffer -buffer_cell $::clock(delay_buffer) -load_pins [list [flow_pin_name $load_pin]] \
        -location [list [um $x] [um $y]] -buffer_name sram_clk_${number}_delay -net_name sram_clk_${number}_delay
      $above setDoNotTouch [lindex $kept 0]
      $first setDoNotTouch [lindex $kept 1]
      foreach iterm [[$load_pin getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set first [$iterm getInst]
        }
      }
      $first setDoNotTouch 1
      [[$first findITerm X] getNet] setDoNotTouch 1
      lappend ::branch_cells $first
      lappend ::branch_nets [[$first findITerm X] getNet]
      estimate_parasitics -placement
    }
    dict set ::branch_first $number $first
    lassign [flow_sram_lead $pins $neighbours] lead sram_arrival
    puts [format "sram branch %d, %s: %d delays added, lead %.3f ns on its neighbours and %.3f ns on the register mean of %.3f ns" \
      $number [$inst getName] $added $lead [expr {$mean - $sram_arrival}] $mean]
  }
}

delay_branches $branches $registers $most
detailed_placement
foreach cell $branch_cells {
  $cell setDoNotTouch 1
}
foreach net $branch_nets {
  $net setDoNotTouch 1
}
global_connect

# The constraints are read again behind the tree, where the port budgets take their clock
# arrival from it.
set ::clock_tree_built 1
flow_read_sdc $::flow(sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set summary [flow_timing_line tree $::clock(corners)]

# repair behind the tree, hold cells counted by name
repair_timing -setup
delay_branches $branches $registers $most
detailed_placement
estimate_parasitics -placement
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::clock(hold_margin)
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
detailed_placement
check_placement -verbose
global_connect
flow_check_supply
estimate_parasitics -placement
append summary [flow_timing_line repaired $::clock(corners)]

flow_hook clock
flow_save 6_clock
write_def $::flow(build)/clock.def

# tree figures at the slow corner, late arrivals
append summary [flow_clock_summary $registers [flow_sram_clock_pins $::clock(sram_pins)] $::clock(neighbour_radius) $reach]
append summary [format "trunk buffers %d, sram branch buffers %d\n" [llength $trunk_cells] [llength $branch_cells]]
append summary [format "root buffers behind inferred gates resized to %s: %d\n" $::clock(gate_root_buffer) [llength $gate_roots]]
append summary [format "hold cells %d, %.0f um2, %.2f%% of %.0f um2 cell area (limit %.0f%%)\n" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area [expr {100 * $::clock(hold_area_limit)}]]
append summary "banned cells [llength [flow_banned_cells]]\n"
puts $summary
flow_report clock_summary.rpt $summary

report_clock_skew > $reports/clock_skew.rpt
report_clock_skew -hold >> $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
foreach corner $::clock(corners) {
  report_checks -path_delay max -scenes $corner -group_path_count $::clock(worst_paths) -sort_by_slack -digits 3 \
    > $reports/clock_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $::clock(worst_paths) -sort_by_slack -digits 3 \
    > $reports/clock_hold_paths_$corner.rpt
}
