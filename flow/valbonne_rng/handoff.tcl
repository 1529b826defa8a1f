source [file dirname [info script]]/setup.tcl
flow_settings route

# The hand-off folder holds a copy of the database's DEF, and every session starts from it.
set ::handoff(out) $::flow(build)
set ::handoff(def) $::handoff(out)/valbonne_rng.def
set ::handoff(kit) [expr {[info exists ::env(HANDOFF_KIT)] ? $::env(HANDOFF_KIT) : ""}]

# corners of the views
set ::handoff(corners) {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set ::handoff(rc_scale,slow_1p08V_125C) $::route(rc_scale,slow)
set ::handoff(rc_scale,typ_1p20V_25C) 1.0
set ::handoff(rc_scale,fast_1p32V_m40C) $::route(rc_scale,fast)

proc handoff_short {corner} {
  return [lindex [split $corner _] 0]
}

# extraction rules of sign-off
set ::handoff(rcx_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The updated kit replaces the technology and cell LEFs, the cell Liberty and the extraction
# rules. The SRAM views are not part of the update.
proc handoff_kit_file {pattern} {
  set found [glob -nocomplain -directory $::handoff(kit) $pattern]
  if {[llength $found] != 1} {
    error "expected one file $pattern in $::handoff(kit), found [llength $found]"
  }
  return [lindex $found 0]
}

if {$::handoff(kit) ne ""} {
  set ::kit(tech_lef) [handoff_kit_file sg13g2_tech.lef]
  set ::kit(cell_lef) [handoff_kit_file sg13g2_stdcell.lef]
  foreach corner $::handoff(corners) {
    set ::kit(cell_lib,[handoff_short $corner]) [handoff_kit_file *stdcell*_$corner.lib]
  }
  set ::handoff(rcx_rules) [handoff_kit_file IHP_rcx_patterns.rules]
}

# the kit's LEFs, the Liberty of the given corners and the hand-off DEF
proc handoff_load {corners} {
  read_lef $::kit(tech_lef)
  read_lef $::kit(cell_lef)
  foreach macro $::kit(macros) {
    read_lef $::kit(lef,$macro)
  }
  if {[llength $corners]} {
    flow_read_libs [lmap corner $corners {handoff_short $corner}]
  }
  read_def $::handoff(def)
}

proc handoff_read_spef {corners} {
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner [handoff_short $corner]] : {}}]
    read_spef {*}$option $::handoff(out)/valbonne_rng_$corner.spef
  }
}

# Behind the tree the constraints take the port budgets from the clock arrival at the registers.
proc handoff_read_sdc {file} {
  set ::clock_tree_built 1
  set misses [flow_read_sdc $file]
  if {[llength $misses]} {
    error "constraints that match nothing:\n[join $misses \n]"
  }
  set_propagated_clock [all_clocks]
}

# The writers stamp each file with the layout tool's name and build. The stamp is taken out of
# the committed views, so that they name no tool and do not change when the tool does.
proc handoff_strip {file patterns} {
  set input [open $file]
  set lines [split [read -nonewline $input] \n]
  close $input
  set kept {}
  foreach line $lines {
    set drop 0
    foreach pattern $patterns {
      if {[regexp $pattern $line]} {
        set drop 1
        break
      }
    }
    if {!$drop} {
      lappend kept $line
    }
  }
  set output [open $file w]
  puts $output [join $kept \n]
  close $output
}
