source [file dirname [info script]]/handoff.tcl
flow_settings pdn

handoff_load {}
set block [ord::get_db_block]
set out $::handoff(out)

# abstract
set lef $out/valbonne_rng.lef
write_abstract_lef -bloat_occupied_layers $lef
handoff_strip $lef {{^# generated-by:}}

# supply pins on the top grid layer
set top_layer $::pdn(vertical_layer)
set supply_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $top_layer} {
        lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "supply pin [$bterm getName] has no shape on $top_layer"
  }
}

proc micron_text {dbu} {
  return [string trimright [string trimright [format %.3f [um $dbu]] 0] .]
}

# The abstract writer blocks the whole top grid layer, over the supply pins too. The chip reaches
# those pins from TopMetal2, so the layer is blocked everywhere except on the pins and a spacing
# around them.
set spacing [[[ord::get_db_tech] findLayer $top_layer] getSpacing]
set die [$block getDieArea]
set holes [lmap box $supply_boxes {
  lassign $box x0 y0 x1 y1
  list [expr {max($x0 - $spacing, [$die xMin])}] [expr {max($y0 - $spacing, [$die yMin])}] \
    [expr {min($x1 + $spacing, [$die xMax])}] [expr {min($y1 + $spacing, [$die yMax])}]
}]
set edges [list [$die xMin] [$die xMax]]
foreach hole $holes {
  lappend edges [lindex $hole 0] [lindex $hole 2]
}
set edges [lsort -integer -unique $edges]
set blocked {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set spans {}
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} {
      lappend spans [list $y0 $y1]
    }
  }
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 > $bottom} {
      lappend blocked [list $left $bottom $right $y0]
    }
    set bottom [expr {max($bottom, $y1)}]
  }
  if {$bottom < [$die yMax]} {
    lappend blocked [list $left $bottom $right [$die yMax]]
  }
}

# the writer's obstruction of that layer, replaced
set input [open $lef]
set lines [split [read -nonewline $input] \n]
close $input
set result {}
set section ""
set layer ""
set replaced 0
foreach line $lines {
  set words [string map {; ""} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section OBS
  } elseif {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer eq $top_layer} {
      lappend result $line
      foreach box $blocked {
        lappend result "     RECT  [join [lmap value $box {micron_text $value}] { }] ;"
      }
      incr replaced
      continue
    }
  } elseif {$section eq "OBS" && [lindex $words 0] eq "END"} {
    set section ""
    set layer ""
  }
  if {$section eq "OBS" && $layer eq $top_layer && [lindex $words 0] eq "RECT"} {
    continue
  }
  lappend result $line
}
if {$replaced != 1} {
  error "abstract has $replaced obstructions on $top_layer, expected one"
}
set output [open $lef w]
puts $output [join $result \n]
close $output
puts "abstract: [llength $supply_boxes] supply pin shapes on $top_layer, [llength $blocked] obstructions around them"

# netlists, with and without the cells that have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/valbonne_rng.v
write_verilog $out/valbonne_rng_physical.v
puts "netlist: left out [join $physical { }]"

# parasitics, nominal at the typical corner and scaled for the others as sign-off scales them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::handoff(rcx_rules)
set nominal $out/valbonne_rng_typ_1p20V_25C.spef
write_spef $nominal
set scale_script [file normalize [file dirname [info script]]/../../scripts/scale_spef.py]
foreach corner $::handoff(corners) {
  if {$::handoff(rc_scale,$corner) != 1.0} {
    exec python3 $scale_script $nominal $out/valbonne_rng_$corner.spef $::handoff(rc_scale,$corner)
  }
}
