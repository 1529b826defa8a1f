source [file dirname [info script]]/setup.tcl
flow_settings floorplan
flow_settings pdn
flow_settings clock
flow_settings route

flow_load 7_route 1 $::route(corners)
set_routing_layers -signal $::floorplan(signal_layers) -clock $::floorplan(signal_layers)
set block [ord::get_db_block]
set reports $::flow(build)/reports

set scale_script [file normalize [file dirname [info script]]/../../scripts/scale_spef.py]
proc read_extraction {file} {
  foreach corner $::route(corners) {
    set scaled [file rootname $file]_$corner.spef
    exec python3 $::scale_script $file $scaled $::route(rc_scale,$corner)
    read_spef -corner $corner $scaled
  }
}

proc hold_slack {} {
  set worst 1e9
  foreach corner $::route(corners) {
    set worst [expr {min($worst, [sta::worst_slack -min -scene $corner])}]
  }
  return $worst
}

read_extraction $::flow(build)/7_route.spef
set summary [flow_timing_line routed $::route(corners)]

proc logic_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::route(fill_cells)} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# Hold is repaired once more on the extracted wires, where the clock reaches the port registers
# later than the estimates of the routes said. The new cells are routed incrementally.
set before [logic_cells]
set drc_report $reports/route_drc.rpt
if {[hold_slack] < $::route(final_hold_margin)} {
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $::route(final_hold_margin)
  detailed_placement
  global_route -end_incremental
  set drc_report $reports/final_drc.rpt
  file delete -force $drc_report
  detailed_route -bottom_routing_layer $::route(bottom_layer) -top_routing_layer $::route(top_layer) \
    -output_drc $drc_report
  filler_placement $::route(fill_cells)
  global_connect
  check_placement -verbose
}
set hold_cells 0
foreach name [dict keys [logic_cells]] {
  if {![dict exists $before $name]} {
    incr hold_cells
  }
}
set antenna_nets [check_antennas -report_file $reports/final_antenna.rpt]
flow_check_supply

flow_hook final
flow_save final
write_def $::flow(build)/final.def
write_verilog -remove_cells $::route(fill_cells) $::flow(build)/final.v

# views for the GDS stream
set views [open $::flow(build)/gds_inputs.txt w]
puts $views "top $::flow(design)"
puts $views "lyt $::kit(lyt)"
puts $views "map $::kit(layer_map)"
foreach lef [concat [list $::kit(tech_lef) $::kit(cell_lef)] [lmap macro $::kit(macros) {set ::kit(lef,$macro)}]] {
  puts $views "lef $lef"
}
foreach gds [concat [list $::kit(cell_gds)] [lmap macro $::kit(macros) {set ::kit(gds,$macro)}]] {
  puts $views "gds $gds"
}
close $views

# timing on extracted wires
extract_parasitics -ext_model_file $::kit(rcx_rules)
write_spef $::flow(build)/final.spef
read_extraction $::flow(build)/final.spef
append summary [flow_timing_line final $::route(corners)]
set reach [expr {$::floorplan(halo_pin_edge) + $::clock(leaf_gap)}]
append summary [flow_clock_summary [flow_registers $::clock(gate_masters)] [flow_sram_clock_pins $::clock(sram_pins)] \
  $::clock(neighbour_radius) $reach]

set violations [flow_router_violations $drc_report]
set hold_total 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::route(fill_cells)} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_total
    set hold_area [expr {$hold_area + $area}]
  }
}
append summary "hold cells added on the extracted wires $hold_cells\n"
append summary [format "hold cells in all %d, %.0f um2, %.2f%% of %.0f um2 cell area\n" \
  $hold_total $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
append summary "router violations $violations, antenna nets $antenna_nets\n"
append summary "banned cells [llength [flow_banned_cells]]\n"
puts $summary
flow_report final_summary.rpt $summary

foreach corner $::route(corners) {
  report_checks -path_delay max -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/final_setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $::route(worst_paths) -sort_by_slack -digits 3 \
    > $reports/final_hold_paths_$corner.rpt
}
report_clock_skew > $reports/final_clock_skew.rpt
report_clock_latency > $reports/final_clock_latency.rpt
