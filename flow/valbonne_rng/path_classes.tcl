source [file dirname [info script]]/setup.tcl
flow_settings route

# worst setup path of each class at the slow corner, on a stage's database
set stage $::env(PATH_STAGE)
if {$stage eq "final"} {
  flow_read_libs slow
  read_db $::flow(build)/final.odb
  source $::kit(rc_file)
  read_spef $::flow(build)/final_slow.spef
  set ::clock_tree_built 1
  flow_read_sdc $::flow(sdc)
  set_propagated_clock [all_clocks]
} else {
  flow_load $stage [expr {$stage ne "5_place"}]
  if {$stage eq "5_place"} {
    estimate_parasitics -placement
  }
}

set srams [get_cells -hierarchical *u_sram]
set enables [get_pins -of_objects $srams -filter "direction == input" -quiet]
set enable_pins {}
set data_pins {}
foreach pin $enables {
  if {[regexp {/[AB]_(MEN|WEN|REN)$} [get_full_name $pin]]} {
    lappend enable_pins $pin
  } elseif {[regexp {/[AB]_(ADDR|DIN|BM)} [get_full_name $pin]]} {
    lappend data_pins $pin
  }
}
set axi_ports [get_ports s_axi_*]
set core_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk rst_n axi_rst_n} && ![string match s_axi_* $name]} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {![string match s_axi_* [get_full_name $port]]} {
    lappend core_outputs $port
  }
}

set classes [list \
  "SRAM read captures" [list -from $srams] \
  "SRAM enables" [list -to $enable_pins] \
  "SRAM address and data" [list -to $data_pins] \
  "rate words to NCO counters" [list -to [get_cells {u_ch0.u_nco.counter* u_ch1.u_nco.counter*}]] \
  "butterfly" [list -to [get_cells u_search.u_butterfly.*]] \
  "fold update loop" [list -to [get_cells {u_ch0.u_fold.u_lane*.sum* u_ch1.u_fold.u_lane*.sum*}]] \
  "input ports on clk" [list -from $core_inputs] \
  "output ports on clk" [list -to $core_outputs] \
  "AXI ports" [list -from $axi_ports] \
  "AXI ports, outputs" [list -to $axi_ports] \
  "axi_clk registers" [list -to [get_clocks axi_clk]] \
  "all" {}]

set text [format "%-28s %8s  %s\n" class "slack" "worst path"]
foreach {class options} $classes {
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "class $class has no timed path"
  }
  set path [lindex $paths 0]
  append text [format "%-28s %8.3f  %s -> %s\n" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts -nonewline $text
flow_report path_classes_$stage.rpt $text
