source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings route

flow_load 6_clock 1 $::route(corners)
set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)
set block [ord::get_db_block]
set reports $::flow(build)/reports

# global route
foreach {layer adjustment} $::route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
set summary [flow_timing_line "global route" $::route(corners)]

# Hold is repaired again on the routes, because the input ports and SRAM inputs lose some of the
# margin that the placement estimate gave them.
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $::route(hold_margin)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set hold_cells [expr {[llength [$block getInsts]] - $before}]
append summary [flow_timing_line "hold repaired" $::route(corners)]

repair_antennas $::route(diode) -ratio_margin $::route(antenna_margin)
check_placement -verbose

filler_placement $::route(fill_cells)
global_connect
check_placement -verbose

# detailed route
file delete -force $reports/route_drc.rpt
detailed_route -bottom_routing_layer $::route(bottom_layer) -top_routing_layer $::route(top_layer) \
  -output_drc $reports/route_drc.rpt
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]

flow_check_supply
flow_hook route
flow_save 7_route

extract_parasitics -ext_model_file $::kit(rcx_rules)
write_spef $::flow(build)/7_route.spef
foreach corner $::route(corners) {
  read_spef -corner $corner $::flow(build)/7_route.spef
}
append summary [flow_timing_line extracted $::route(corners)]

set violations [flow_router_violations $reports/route_drc.rpt]
set fill 0
set diodes 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::route(fill_cells)} {
    incr fill
  } elseif {$master eq $::route(diode)} {
    incr diodes
  }
}
set input [open $reports/congestion.rpt]
set congested [regexp -all -line {^violation type} [read $input]]
close $input
append summary "gcell edges over the adjusted capacity $congested\n"
append summary "hold cells added on the routes $hold_cells\n"
append summary "router violations $violations\n"
append summary "antenna nets $antenna_nets, diodes $diodes, fill cells $fill\n"
append summary "banned cells [llength [flow_banned_cells]]\n"
puts $summary
flow_report route_summary.rpt $summary

foreach corner $::route(corners) {
  report_checks -path_delay max -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/route_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/route_hold_paths_$corner.rpt
}
report_clock_skew > $reports/route_clock_skew.rpt
report_clock_latency > $reports/route_clock_latency.rpt
