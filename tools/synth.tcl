set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set_thread_count $threads

# libraries, slow corner
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)

# the installed kit's cells, less the open flow platform's DONT_USE_CELLS but for the instantiated
# clock gate, and less any cells in SYNTH_EXCLUDED_CELLS
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {[info exists ::env(SYNTH_EXCLUDED_CELLS)]} {
    lappend dont_use {*}$::env(SYNTH_EXCLUDED_CELLS)
}
set_dont_use $dont_use

# defines of a level, NAME=VALUE each
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend defines -define $define
    }
}

# design rules
read_rtl -top valbonne_rng {*}$defines $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# constraints
set sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis takes inputs under set_max_delay for asynchronous and ignores case analysis, so the test_mode
# bypass would carry rst_n and axi_rst_n to every clear pin and no enable would get a clock gate. Here
# they are timed as plain inputs. Layout and sign-off keep the bound from the constraints.
unset_path_exceptions -from [get_ports {rst_n axi_rst_n}]
set_input_delay -clock clk 0 [get_ports {rst_n axi_rst_n}]

# The divider and unit gates are instantiated and must survive even where an enable is constant.
set_dont_touch [get_cells -hierarchical *u_cell -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# reports
report_results > $out_dir/results.rpt
report_checks -path_count 5 -digits 3 > $out_dir/worst_paths.rpt
report_estimate -path_count 5 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt

# netlist and reference
write_netlist -flat $out_dir/valbonne_rng.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
