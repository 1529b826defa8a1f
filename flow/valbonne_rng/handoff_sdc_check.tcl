source [file dirname [info script]]/handoff.tcl

# A fresh session reads the written constraints alone, with neither the sign-off helper nor the
# tree flag, and must match every object and give the timing of the mode's own constraints.
set mode $::env(HANDOFF_MODE)
handoff_load $::handoff(corners)
handoff_read_spef $::handoff(corners)
set misses [flow_read_sdc $::handoff(out)/valbonne_rng_$mode.sdc]

set shorts [lmap corner $::handoff(corners) {handoff_short $corner}]
set timing [flow_timing_line $mode $shorts]
set input [open $::flow(build)/reports/sdc_timing_$mode.rpt]
set expected [read $input]
close $input

set text "constraints valbonne_rng_$mode.sdc\n"
append text "objects that match nothing [llength $misses]\n"
foreach miss $misses {
  append text "  $miss\n"
}
append text "timing of the mode's constraints\n$expected"
append text "timing of the written constraints\n$timing"
set verdict [expr {[llength $misses] == 0 && $timing eq $expected ? "PASS" : "FAIL"}]
append text "verdict $verdict\n"
flow_report sdc_check_$mode.rpt $text
puts $text
if {$verdict ne "PASS"} {
  exit 1
}
