source [file dirname [info script]]/setup.tcl
flow_settings floorplan

flow_read_kit
read_verilog $::flow(netlist)
link_design $::flow(design)
flow_read_sdc $::flow(sdc)
set block [ord::get_db_block]

# starting utilization of this netlist in the frozen outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin_x $::floorplan(die_margin_x)
set margin_y $::floorplan(die_margin_y)
set core_width $::floorplan(core_width)
set core_height $::floorplan(core_height)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
if {abs($die_width - $::floorplan(die_width)) > 0.001 || abs($die_height - $::floorplan(die_height)) > 0.001} {
  error "core and margins give a die of $die_width x $die_height, not the frozen outline"
}
initialize_floorplan -site $::kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

foreach layer $::floorplan(track_layers) {
  make_tracks $layer -x_pitch $::floorplan(track_pitch_x) -y_pitch $::floorplan(track_pitch_y) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macros sit on the row and site grid, which is also on the manufacturing grid. The database keeps
# a halo as a box with its low side first, so a halo cannot be wider on the pin edge of both an R0
# and an MX macro. Each macro gets the narrow halo all round, and a placement blockage widens it
# on the pin edge (the bottom of every SRAM, so the top under MX).
proc place_sram {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {[um [$core xMin]] + [snap $x $::kit(site_width)]}]
  set y [expr {[um [$core yMin]] + [snap $y $::kit(row_height)]}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set other [dbu $::floorplan(halo_other_edges)]
  set pin [dbu $::floorplan(halo_pin_edge)]
  odb::dbBox_create $inst $other $other $other $other
  set box [$inst getBBox]
  if {$orient eq "MX"} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $other}] [$box yMax] [expr {[$box xMax] + $other}] [expr {[$box yMax] + $pin}]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $other}] [expr {[$box yMin] - $pin}] [expr {[$box xMax] + $other}] [$box yMin]
  }
  return [um [$box yMax]]
}

# A column holds two pairs stacked above the south strip. In each pair the lower macro is MX and
# the upper R0, so both pin edges face the logic channel between them. What height is left
# after the macros and their outer halos is split evenly between the two channels.
proc place_column {insts x} {
  set height [um [[[lindex $insts 0] getMaster] getHeight]]
  set halo $::floorplan(halo_other_edges)
  set free [expr {$::core_height - $::floorplan(south_strip) - 4 * $halo - 4 * $height}]
  set channel [expr {$free / 2.0}]
  set y [expr {$::floorplan(south_strip) + $halo}]
  set spans {}
  foreach {lower upper} $insts {
    set lower_top [place_sram $lower $x $y MX]
    set y [expr {$y + $height + $channel}]
    place_sram $upper $x $y R0
    lappend spans [list $lower_top [um [[$upper getBBox] yMin]]]
    set y [expr {$y + $height + 2 * $halo}]
  }
  return $spans
}

# west column, fold banks
set fold RM_IHPSG13_2P_512x32_c2_bm_bist
set fold_banks {}
foreach channel {0 1} {
  foreach bank {0 1} {
    lappend fold_banks [flow_find_macro $fold *u_ch${channel}*u_bank${bank}*]
  }
}
set fold_spans [place_column $fold_banks 0.0]

# east column, spectrum buffers, A below B
set spectrum RM_IHPSG13_1P_512x64_c2_bm_bist
set spectrum_banks {}
foreach buffer {a b} {
  foreach bank {0 1} {
    lappend spectrum_banks [flow_find_macro $spectrum *u_spec_${buffer}${bank}*]
  }
}
set spectrum_width [um [[[lindex $spectrum_banks 0] getMaster] getWidth]]
set east_x [expr {$core_width - $::floorplan(east_strip) - $spectrum_width}]
set spectrum_spans [place_column $spectrum_banks $east_x]

# twiddle table, centred in the middle at the height between the spectrum channels
set twiddle [flow_find_macro RM_IHPSG13_1P_256x32_c2_bm_bist *u_twiddle*]
set twiddle_width [um [[$twiddle getMaster] getWidth]]
set twiddle_height [um [[$twiddle getMaster] getHeight]]
set west_edge [expr {[um [[[lindex $fold_banks 0] getBBox] xMax]] - $core_x}]
set middle_x [expr {($west_edge + $east_x - $twiddle_width) / 2.0}]
set middle_y [expr {([lindex $spectrum_spans 0 1] + [lindex $spectrum_spans 1 0]) / 2.0 - $core_y}]
place_sram $twiddle $middle_x [expr {$middle_y - $twiddle_height / 2.0}] R0

cut_rows

# pins
set_io_pin_constraint -pin_names [flow_port_names $::floorplan(west_pins_0)] \
  -region left:[lindex $fold_spans 0 0]-[lindex $fold_spans 0 1]
set_io_pin_constraint -pin_names [flow_port_names $::floorplan(west_pins_1)] \
  -region left:[lindex $fold_spans 1 0]-[lindex $fold_spans 1 1]
set pair_gap_low [expr {[lindex $fold_spans 0 1] + [um [[[lindex $fold_banks 1] getMaster] getHeight]]}]
set pair_gap_high [expr {[lindex $fold_spans 1 0] - [um [[[lindex $fold_banks 2] getMaster] getHeight]]}]
set_io_pin_constraint -pin_names [flow_port_names $::floorplan(west_pins_shared)] \
  -region left:$pair_gap_low-$pair_gap_high
set_io_pin_constraint -pin_names [flow_port_names $::floorplan(east_pins)] \
  -region right:[expr {$core_y + $::floorplan(south_strip)}]-[expr {$core_y + $core_height}]
set_io_pin_constraint -pin_names [flow_port_names $::floorplan(south_pins)] \
  -region bottom:[expr {$core_x + 2 * $::floorplan(clock_pin_offset)}]-[expr {$core_x + $core_width}]
place_pin -pin_name $::floorplan(clock_pin) -layer $::floorplan(pin_layer_vertical) \
  -location [list [expr {$core_x + $::floorplan(clock_pin_offset)}] 0] -force_to_die_boundary
place_pins -hor_layers $::floorplan(pin_layer_horizontal) -ver_layers $::floorplan(pin_layer_vertical) \
  -min_distance $::floorplan(pin_spacing)

# A level that must fit another's footprint takes every signal pin's layer and shape from that
# level's abstract, scan pins included, in place of the placer's choice.
if {[info exists ::floorplan(pin_abstract)]} {
  set input [open $::floorplan(pin_abstract)]
  set pin ""
  set taken 0
  foreach line [split [read $input] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
      set use SIGNAL
      set layer ""
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*USE (\w+)} $line -> name]} {
      set use $name
    } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && $use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x1 y1 x2 y2]} {
      if {[$block findBTerm $pin] eq "NULL"} {
        error "pin $pin of $::floorplan(pin_abstract) is not a port"
      }
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
      incr taken
    }
  }
  close $input
  set ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$taken != $ports} {
    error "$::floorplan(pin_abstract) gives $taken signal pins for $ports signal ports"
  }
  puts "pins taken from $::floorplan(pin_abstract): $taken"
}

# Synthesis leaves one tie cell for each constant, and about two thousand of its loads are SRAM
# pins. Every run of tie_fanout neighbouring SRAM pins gets a tie of its own, kept from later
# repair, which would otherwise give each pin its own tie. Cell inputs stay on the old tie.
set ties 0
foreach inst [$block getInsts] {
  if {![string match $::floorplan(tie_masters) [[$inst getMaster] getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend loads [list $iterm [[$iterm getInst] getName] [[$iterm getBBox] xMin]]
    }
  }
  set loads [lsort -integer -index 2 $loads]
  set loads [lsort -index 1 $loads]
  set fanout $::floorplan(tie_fanout)
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set tie [odb::dbInst_create $block [$inst getMaster] tie_sram_$ties]
    set net [odb::dbNet_create $block tie_sram_net_$ties]
    [$tie findITerm [[$output getMTerm] getName]] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    set box [[lindex $group 0 0] getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
  }
  if {[llength [[$output getNet] getITerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}
puts "tie cells for SRAM pins: $ties"

# floorplan report
set die [$block getDieArea]
set report [format "core %.2f x %.2f um, %.0f um2\n" $core_width $core_height [expr {$core_width * $core_height}]]
append report [format "die %.2f x %.2f um, %.0f um2\n" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
append report [format "cells %.0f um2, macros %.0f um2, utilization %.2f%%\n" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach span $fold_spans channel {0 1} {
  set height [expr {[lindex $span 1] - [lindex $span 0]}]
  set free [expr {$height - 2 * $::floorplan(halo_pin_edge)}]
  set width [um [[[lindex $fold_banks 0] getMaster] getWidth]]
  append report [format "fold channel %d: %.2f um between pin edges, %.2f um free, %.0f um2 free beside the banks\n" \
    $channel $height $free [expr {$free * $width}]]
}
foreach span $spectrum_spans buffer {a b} {
  append report [format "spectrum channel %s: %.2f um between pin edges\n" $buffer [expr {[lindex $span 1] - [lindex $span 0]}]]
}
foreach inst [flow_macros] {
  set box [$inst getBBox]
  append report [format "%-36s %-32s %s %9.2f %9.2f %9.2f %9.2f\n" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts $report
flow_report floorplan.rpt $report
flow_check_macros

set names [open $::flow(build)/netlist_instances.txt w]
foreach inst [$block getInsts] {
  puts $names [$inst getName]
}
close $names

flow_hook floorplan
flow_save 1_floorplan
write_def $::flow(build)/floorplan.def
