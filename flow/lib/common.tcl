proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# round a coordinate in microns down to a multiple of pitch
proc snap {microns pitch} {
  return [expr {floor($microns / $pitch + 1e-9) * $pitch}]
}

# One corner is read plainly. With several, each is defined and read under its name, and the
# first corner is the one that reports and repairs default to.
proc flow_read_libs {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $::kit(cell_lib,$corner)
    foreach macro $::kit(macros) {
      read_liberty {*}$option $::kit(lib,$macro,$corner)
    }
  }
  set_dont_use $::kit(dont_use)
}

# instances of cells that the later kit release bans
proc flow_banned_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::kit(banned) {
      if {[string match $pattern $master]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

proc flow_read_kit {} {
  read_lef $::kit(tech_lef)
  read_lef $::kit(cell_lef)
  foreach macro $::kit(macros) {
    read_lef $::kit(lef,$macro)
  }
  flow_read_libs
}

# Every object query in the constraints is counted, so that a constraint that matches
# nothing stops the run instead of passing as a warning.
proc flow_read_sdc {file} {
  set ::sdc_misses {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command _flow_$command
    proc $command {args} [string map [list @CMD@ $command] {
      set found [_flow_@CMD@ {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "@CMD@ $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename _flow_$command $command
  }
  if {$status} {
    error $message
  }
  return $::sdc_misses
}

# Behind the tree the constraints take the clock latency at the ports from the tree itself. The
# wires are estimated first, so that the register they count from is picked with its real latency.
proc flow_load {stage {tree_built 0} {corners slow}} {
  flow_read_libs $corners
  read_db $::flow(build)/$stage.odb
  source $::kit(rc_file)
  set ::clock_tree_built $tree_built
  if {$tree_built} {
    estimate_parasitics -placement
  }
  flow_read_sdc $::flow(sdc)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc flow_save {stage} {
  write_db $::flow(build)/$stage.odb
}

proc flow_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# one macro instance of a given master whose name matches pattern
proc flow_find_macro {master_name pattern} {
  set found {}
  foreach inst [flow_macros] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc flow_port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc flow_report {name text} {
  set out [open $::flow(build)/reports/$name w]
  puts -nonewline $out $text
  close $out
}

# placed, inside the core, on the manufacturing grid, R0 or MX, with a halo, and apart
proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu $::kit(manufacturing_grid)]
  set faults {}
  set macros [flow_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$inst getHalo] eq "NULL" || [$inst getHalo] eq ""} {
      lappend faults "$name has no halo"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second || [$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
}

# every supply pin on its net, and each supply net joined up; before legal placement only the
# grid itself can be checked
proc flow_check_supply {{stage placed}} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] unconnected supply pins, first [lrange $faults 0 9]"
  }
  foreach net [list $::pdn(power_net) $::pdn(ground_net)] {
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    check_power_grid -net $net {*}$options -error_file $::flow(build)/reports/power_grid_$net.rpt
  }
}

# constraints that matched nothing, and endpoints that no constraint reaches
proc flow_check_constraints {} {
  set faults {}
  foreach miss $::sdc_misses {
    lappend faults "matches nothing: $miss"
  }
  set file $::flow(build)/reports/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
  set input [open $file]
  set text [read $input]
  close $input
  # An endpoint bounded only by set_max_delay from an unclocked port is listed too; it has a
  # timed path, so only endpoints without one count.
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [llength [find_timing_paths -to $pin]] == 0} {
      incr count
    }
  }
  if {$count > 0} {
    lappend faults "$count unconstrained endpoints, listed in $file"
  }
  if {[llength $faults]} {
    error "constraint faults:\n[join $faults \n]"
  }
}

proc flow_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flow_pin_name {iterm} {
  return [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A pin that no clock reaches has no arrival, and the timer gives it as infinite. Any lead or
# spread taken from it would be meaningless, so the run stops.
proc flow_late_arrival {iterm} {
  set arrival [get_property [get_pins [flow_pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival != $arrival || abs($arrival) > 1e6} {
    error "[flow_pin_name $iterm] has no finite clock arrival ($arrival)"
  }
  return $arrival
}

# Clock pins of the registers that a clock reaches, with their places. A register whose clock pin
# is tied or open is not a sink of the tree and is left out. Clock gates are not registers here.
proc flow_registers {gate_masters} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match $gate_masters [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    if {[llength [get_property [get_pins [flow_pin_name $clock_pin]] clocks]] == 0} {
      continue
    }
    lappend registers [list $clock_pin {*}[flow_centre $inst]]
  }
  return $registers
}

# connected clock pins of each SRAM
proc flow_sram_clock_pins {names} {
  set found {}
  foreach inst [flow_macros] {
    set pins {}
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
    if {[llength $pins]} {
      lappend found [list $inst $pins]
    }
  }
  return $found
}

# the point in front of an SRAM's clock pins, reach beyond its pin edge
proc flow_sram_front {inst pins reach} {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [flow_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set box [$inst getBBox]
  set reach [dbu $reach]
  return [list $x [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $reach : [$box yMax] + $reach}]]
}

proc flow_neighbours {registers x y radius} {
  set radius [dbu $radius]
  set found {}
  foreach register $registers {
    lassign $register clock_pin register_x register_y
    if {hypot($register_x - $x, $register_y - $y) <= $radius} {
      lappend found $clock_pin
    }
  }
  return $found
}

# lead of an SRAM's clock over the mean of the registers around it, late arrivals
proc flow_sram_lead {pins neighbours} {
  set sum 0.0
  foreach clock_pin $neighbours {
    set sum [expr {$sum + [flow_late_arrival $clock_pin]}]
  }
  set around [expr {$sum / max(1, [llength $neighbours])}]
  set sram 0.0
  foreach iterm $pins {
    set sram [expr {max($sram, [flow_late_arrival $iterm])}]
  }
  return [list [expr {$around - $sram}] $sram $around]
}

# insertion delay and spread of the tree at the slow corner, and the lead of every SRAM
proc flow_clock_summary {registers srams radius reach} {
  set register_arrivals {}
  foreach register $registers {
    lappend register_arrivals [flow_late_arrival [lindex $register 0]]
  }
  set sram_arrivals {}
  set lines ""
  foreach sram $srams {
    lassign $sram inst pins
    foreach iterm $pins {
      lappend sram_arrivals [flow_late_arrival $iterm]
    }
    set neighbours [flow_neighbours $registers {*}[flow_sram_front $inst $pins $reach] $radius]
    lassign [flow_sram_lead $pins $neighbours] lead sram_arrival around
    append lines [format "  %-36s sram %.3f ns, %3d registers around it at %.3f ns, lead %.3f ns\n" \
      [$inst getName] $sram_arrival [llength $neighbours] $around $lead]
  }
  set low [tcl::mathfunc::min {*}$register_arrivals]
  set high [tcl::mathfunc::max {*}$register_arrivals]
  set text [format "register clock arrival %.3f to %.3f ns, spread %.3f ns, %d registers\n" \
    $low $high [expr {$high - $low}] [llength $register_arrivals]]
  append text [format "sram clock arrival %.3f to %.3f ns\n" \
    [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  append text [format "insertion delay %.3f ns\n" [tcl::mathfunc::max $high {*}$sram_arrivals]]
  append text $lines
  return $text
}

# setup and hold WNS and TNS at each corner, one line a corner
proc flow_timing_line {label corners} {
  set text ""
  foreach corner $corners {
    append text [format "%-14s %-5s setup wns %7.3f ns, tns %8.2f ns, hold wns %7.3f ns, tns %8.2f ns\n" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  return $text
}

# Markers that a detailed_route run wrote to its -output_drc report. The router writes the file
# even when it finds nothing, so a missing report means that the run did not happen or failed.
proc flow_router_violations {report} {
  if {![file exists $report]} {
    error "router report $report is missing"
  }
  set input [open $report]
  set count [regexp -all -line {^\s*violation type} [read $input]]
  close $input
  return $count
}
