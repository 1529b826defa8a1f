source [file dirname [info script]]/setup.tcl
flow_settings route

# scan shift, on the final database and its extraction
flow_read_libs $::route(corners)
read_db $::flow(build)/final.odb
source $::kit(rc_file)
foreach corner $::route(corners) {
  read_spef -corner $corner $::flow(build)/final_$corner.spef
}
set ::clock_tree_built 1
flow_read_sdc $::flow(shift_sdc)
set_propagated_clock [all_clocks]

set summary [flow_timing_line shift $::route(corners)]
puts $summary
flow_report shift_summary.rpt $summary
foreach corner $::route(corners) {
  report_checks -path_delay min -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $::flow(build)/reports/shift_hold_paths_$corner.rpt
}
