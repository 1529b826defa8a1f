set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set_thread_count $threads

read_liberty $::env(SLOW_LIB)
read_lef $::env(TECH_LEF)
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2} $::env(SYNTH_EXCLUDED_CELLS)]

# the patch alone, its registers kept and named as in the level's RTL
read_rtl -top feco_patch -define RNG_TIME_TAG=1 $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared
read_sdc $::env(PATCH_SDC)

synthesize
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 5 -digits 3 > $out_dir/worst_paths.rpt
write_netlist -flat $out_dir/feco_patch.v
