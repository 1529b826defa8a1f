source [file dirname [info script]]/handoff.tcl

# The reference register of each port budget is picked with every corner loaded, so that one
# register serves all three.
set mode $::env(HANDOFF_MODE)
handoff_load $::handoff(corners)
handoff_read_spef $::handoff(corners)
handoff_read_sdc $::env(HANDOFF_SDC)

set sdc $::handoff(out)/valbonne_rng_$mode.sdc
write_sdc -digits 4 $sdc
handoff_strip $sdc {{^# generated-by:} {^# libraries:}}

# The writer names the first corner's library in every driving cell, which a session of another
# corner does not have. The cell alone is what the mode's constraints give.
set input [open $sdc]
set text [read $input]
close $input
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set output [open $sdc w]
puts -nonewline $output $text
close $output

# the timing that the written constraints must give again
set shorts [lmap corner $::handoff(corners) {handoff_short $corner}]
flow_report sdc_timing_$mode.rpt [flow_timing_line $mode $shorts]
