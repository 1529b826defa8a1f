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

# Arrival at a sink is taken midway between its early and late arrival, as the port budgets take
# it, from the clock edge that acts there: the rise for flops and SRAMs, the fall for the lockup
# latches, which are open while the clock is low.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend sinks [list $pin rise 0]
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  lappend sinks [list $pin fall 1]
}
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
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach arrival [list $early $late] {
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "OWN clock_insertion_ns - limit $insertion_limit FAIL ([get_full_name $pin] has no finite arrival, $arrival)"
      puts "OWN clock_skew_ns - limit $skew_limit FAIL ([get_full_name $pin] has no finite arrival, $arrival)"
      exit 1
    }
  }
  set macro [[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]
  dict lappend arrivals [get_property $clock full_name] [list [expr {($early + $late) / 2 - $edge_time}] [get_full_name $pin] $macro]
}

puts "CLOCK $unclocked clock pins reached by no clock or by more than one, left out"
if {![dict size $arrivals]} {
  puts "OWN clock_insertion_ns - limit $insertion_limit FAIL (no clocked sink)"
  puts "OWN clock_skew_ns - limit $skew_limit FAIL (no clocked sink)"
  exit 1
}

set worst_insertion 0
set worst_skew 0
dict for {clock entries} $arrivals {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set registers {}
  set macros {}
  foreach entry $entries {
    if {[lindex $entry 2]} {
      lappend macros [lindex $entry 0]
    } else {
      lappend registers [lindex $entry 0]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "CLOCK %s sinks %d (%d SRAM pins), earliest %.3f ns at %s, latest %.3f ns at %s, register mean %.3f ns" \
    $clock [llength $entries] [llength $macros] $earliest $earliest_pin $latest $latest_pin $register_mean]
  if {[llength $macros]} {
    set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
    puts [format "CLOCK %s SRAM clock pins %.3f ns ahead of the register mean" $clock [expr {$register_mean - $macro_mean}]]
  }
  set worst_insertion [expr {max($worst_insertion, $latest)}]
  set worst_skew [expr {max($worst_skew, $latest - $earliest)}]
}

proc verdict {value limit} {
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}
puts [format "OWN clock_insertion_ns %.3f limit %s %s" $worst_insertion $insertion_limit [verdict $worst_insertion $insertion_limit]]
puts [format "OWN clock_skew_ns %.3f limit %s %s" $worst_skew $skew_limit [verdict $worst_skew $skew_limit]]
