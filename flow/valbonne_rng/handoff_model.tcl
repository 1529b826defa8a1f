source [file dirname [info script]]/handoff.tcl

# Each corner is written in a session of its own, with only that corner's Liberty, because with
# several corners loaded the model takes the first corner's clock-to-output at every corner.
set corner $::env(HANDOFF_CORNER)
handoff_load [list $corner]
handoff_read_spef [list $corner]
handoff_read_sdc $::handoff(out)/func_model.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set liberty $::handoff(out)/valbonne_rng_$corner.lib
write_timing_model -library_name valbonne_rng_$corner -cell_name valbonne_rng $liberty
handoff_strip $liberty {{^/\* generated-by:}}
