set insertion_limit 2.7
set skew_limit 0.6

set ::env(FLOW_BUILD) $::env(OWN_BUILD)
source [file dirname [file normalize [info script]]]/../flow/valbonne_rng/setup.tcl

# layout and constraints, slow corner
flow_read_kit
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
flow_read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::kit(rc_file)

# parasitics
# Sign-off's slow-corner extraction is taken when it is given, because sign-off extracts that
# corner with maximum wire values and the flow's rules give nominal ones.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {$routed} {
  extract_parasitics -ext_model_file $::kit(rcx_rules)
  write_spef $::env(OWN_BUILD)/clock.spef
  read_spef $::env(OWN_BUILD)/clock.spef
} else {
  estimate_parasitics -placement
}
puts "CLOCK [file tail $::env(CLOCK_DEF)], [expr {$routed ? "routed" : "placed"}]"

# an injected fault, for the check's own test
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "CLOCK case [file tail $::env(CLOCK_CASE)]"
  source $::env(CLOCK_CASE)
}

# Sinks are measured at the clock edge that acts there: the rise for flops and SRAMs, the fall for
# the lockup latches, which are open while the clock is low.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend sinks [list $pin rise 0]
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  lappend sinks [list $pin fall 1]
}

proc fail {reason} {
  puts "OWN clock_insertion_ns - limit $::insertion_limit FAIL ($reason)"
  puts "OWN clock_skew_ns - limit $::skew_limit FAIL ($reason)"
  exit 1
}

proc finite {pin value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "[get_full_name $pin] has no finite arrival, $value"
  }
  return $value
}

# clock network above each sink, as the driver pins of its nets up to the clock port
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1} {
    return [lindex $drivers 0]
  }
  if {![llength $drivers] && [llength [get_ports -quiet -of_objects $net -filter "direction == input"]] == 1} {
    return ""
  }
  fail "net [get_full_name $net] of the clock has [llength $drivers] drivers"
}

proc clock_input {driver} {
  set inputs {}
  foreach pin [get_pins -of_objects [$driver instance] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    fail "[get_full_name $driver] is reached by the clock on [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

# early and late arrival of each edge at a tree pin, from the clock edge
proc node {driver} {
  set name [get_full_name $driver]
  if {[dict exists $::nodes $name]} {
    return $name
  }
  set above [driver_of [clock_input $driver]]
  set parent [expr {$above eq "" ? "" : [node $above]}]
  set figures {}
  foreach edge {rise fall} {
    lappend figures [finite $driver [get_property $driver arrival_min_$edge]] \
      [finite $driver [get_property $driver arrival_max_$edge]]
  }
  dict set ::nodes $name [list $parent {*}$figures]
  return $name
}

set nodes {}
set arrivals {}
set unclocked 0
foreach sink $sinks {
  lassign $sink pin edge index
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    incr unclocked
    continue
  }
  set clock [lindex $clocks 0]
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] $index]]
  set early [expr {[finite $pin [get_property $pin arrival_min_$edge]] - $edge_time}]
  set late [expr {[finite $pin [get_property $pin arrival_max_$edge]] - $edge_time}]
  set driver [driver_of $pin]
  set parent [expr {$driver eq "" ? "" : [node $driver]}]
  set macro [[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]
  dict lappend arrivals [get_property $clock full_name] [list [get_full_name $pin] $edge $early $late $parent $macro]
}

puts "CLOCK $unclocked clock pins reached by no clock or by more than one, left out"
if {![dict size $arrivals]} {
  fail "no clocked sink"
}

# The skew of two sinks is the late arrival at one less the early arrival at the other, less the
# pessimism of their common path: the late less the early arrival at the last pin they share, of
# the edge that each sink takes there, or the smaller of the two where they take different edges.
proc credit {parent edge_late edge_early} {
  if {$parent eq ""} {
    return 0.0
  }
  lassign [dict get $::nodes $parent] above rise_early rise_late fall_early fall_late
  set rise [expr {$rise_late - $rise_early}]
  set fall [expr {$fall_late - $fall_early}]
  if {$edge_late ne $edge_early} {
    return [expr {min($rise, $fall)}]
  }
  return [expr {$edge_late eq "rise" ? $rise : $fall}]
}

# Each branch below a tree pin carries its latest late and earliest early arrival of each edge,
# and the worst pair of sinks meets at the pin where their branches part.
proc depth {name} {
  if {$name eq ""} {
    return 0
  }
  if {![dict exists $::depths $name]} {
    dict set ::depths $name [expr {[depth [lindex [dict get $::nodes $name] 0]] + 1}]
  }
  return [dict get $::depths $name]
}

proc merge {summaries} {
  set merged {}
  foreach summary $summaries {
    dict for {edge figures} $summary {
      lassign $figures late late_pin early early_pin
      if {![dict exists $merged $edge]} {
        dict set merged $edge $figures
        continue
      }
      lassign [dict get $merged $edge] kept_late kept_late_pin kept_early kept_early_pin
      if {$late > $kept_late} {
        set kept_late $late
        set kept_late_pin $late_pin
      }
      if {$early < $kept_early} {
        set kept_early $early
        set kept_early_pin $early_pin
      }
      dict set merged $edge [list $kept_late $kept_late_pin $kept_early $kept_early_pin]
    }
  }
  return $merged
}

proc worst_at {parent summaries} {
  set worst [list -1e9]
  foreach late_edge {rise fall} {
    foreach early_edge {rise fall} {
      set lates {}
      set earlies {}
      set index 0
      foreach summary $summaries {
        if {[dict exists $summary $late_edge]} {
          lassign [dict get $summary $late_edge] late late_pin
          lappend lates [list $late $late_pin $index]
        }
        if {[dict exists $summary $early_edge]} {
          lassign [dict get $summary $early_edge] - - early early_pin
          lappend earlies [list $early $early_pin $index]
        }
        incr index
      }
      set lates [lrange [lsort -real -decreasing -index 0 $lates] 0 1]
      set earlies [lrange [lsort -real -increasing -index 0 $earlies] 0 1]
      set pessimism [credit $parent $late_edge $early_edge]
      foreach late_entry $lates {
        foreach early_entry $earlies {
          lassign $late_entry late late_pin late_index
          lassign $early_entry early early_pin early_index
          if {$late_index == $early_index} {
            continue
          }
          set skew [expr {$late - $early - $pessimism}]
          if {$skew > [lindex $worst 0]} {
            set worst [list $skew $late_pin $late $early_pin $early $pessimism $parent]
          }
        }
      }
    }
  }
  return $worst
}

set depths {}
set worst_insertion 0
set worst_skew 0
dict for {clock entries} $arrivals {
  set children {}
  set latest [list -1e9]
  set registers {}
  set macros {}
  foreach entry $entries {
    lassign $entry name edge early late parent macro
    dict lappend children $parent [dict create $edge [list $late $name $early $name]]
    if {$late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$macro} {
      lappend macros [expr {($early + $late) / 2}]
    } else {
      lappend registers [expr {($early + $late) / 2}]
    }
  }

  # tree pins of this clock, deepest first
  set pins {}
  foreach name [dict keys $nodes] {
    lappend pins [list $name [depth $name]]
  }
  set clock_skew [list -1e9]
  foreach item [lsort -integer -decreasing -index 1 $pins] {
    set name [lindex $item 0]
    if {![dict exists $children $name]} {
      continue
    }
    set summaries [dict get $children $name]
    if {[llength $summaries] > 1} {
      set found [worst_at $name $summaries]
      if {[lindex $found 0] > [lindex $clock_skew 0]} {
        set clock_skew $found
      }
    }
    dict lappend children [lindex [dict get $nodes $name] 0] [merge $summaries]
  }
  if {[dict exists $children ""] && [llength [dict get $children ""]] > 1} {
    set found [worst_at "" [dict get $children ""]]
    if {[lindex $found 0] > [lindex $clock_skew 0]} {
      set clock_skew $found
    }
  }

  puts [format "CLOCK %s sinks %d (%d SRAM pins), latest late arrival %.3f ns at %s" \
    $clock [llength $entries] [llength $macros] {*}$latest]
  if {[llength $clock_skew] > 1} {
    lassign $clock_skew skew late_pin late early_pin early pessimism common
    puts [format "CLOCK %s skew %.3f ns: late %.3f ns at %s, early %.3f ns at %s, common path pessimism %.3f ns at %s" \
      $clock $skew $late $late_pin $early $early_pin $pessimism [expr {$common eq "" ? "the clock port" : $common}]]
    set worst_skew [expr {max($worst_skew, $skew)}]
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "CLOCK %s register mean %.3f ns, midway between early and late" $clock $register_mean]
  if {[llength $macros]} {
    set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
    puts [format "CLOCK %s SRAM clock pins %.3f ns ahead of the register mean" $clock [expr {$register_mean - $macro_mean}]]
  }
  set worst_insertion [expr {max($worst_insertion, [lindex $latest 0])}]
}

proc verdict {value limit} {
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}
puts [format "OWN clock_insertion_ns %.3f limit %s %s" $worst_insertion $insertion_limit [verdict $worst_insertion $insertion_limit]]
puts [format "OWN clock_skew_ns %.3f limit %s %s" $worst_skew $skew_limit [verdict $worst_skew $skew_limit]]
