set flow_root [file dirname [file dirname [file normalize [info script]]]]
source $flow_root/lib/common.tcl

set ::flow(design) valbonne_rng
set ::flow(build) $::env(FLOW_BUILD)
set ::flow(netlist) [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
set ::flow(sdc) [expr {[info exists ::env(SDC)] ? $::env(SDC) : ""}]
set ::flow(shift_sdc) [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : ""}]
file mkdir $::flow(build)/reports

# settings by stage
# A level other than the base grade keeps only what it changes in a folder of its own, which is
# read after the base grade's file of the same stage.
set ::flow(settings) [file dirname [file normalize [info script]]]/settings
set ::flow(level_settings) ""
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  set ::flow(level_settings) [file normalize $::env(LEVEL_SETTINGS)]
}
proc flow_settings {name} {
  uplevel #0 [list source $::flow(settings)/$name.tcl]
  set own $::flow(level_settings)/$name.tcl
  if {$::flow(level_settings) ne "" && [file exists $own]} {
    uplevel #0 [list source $own]
  }
}

# kit views
# The open flow's platform copies of the LEFs and Liberty are the ones that sign-off reads, and
# they differ from the kit's own (TopMetal1 pitch, top via rules, an older revision of the cell and
# SRAM timing). They are taken wherever the platform has one.
set platform $::env(PLATFORM_DIR)
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
proc kit_file {platform_file kit_file} {
  return [expr {[file exists $platform_file] ? $platform_file : $kit_file}]
}
set ::kit(tech_lef) [kit_file $platform/lef/sg13g2_tech.lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef]
set ::kit(cell_lef) [kit_file $platform/lef/sg13g2_stdcell.lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  set ::kit(cell_lib,$corner) [kit_file $platform/lib/sg13g2_stdcell_$name.lib $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$name.lib]
}
set ::kit(macros) {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
foreach macro $::kit(macros) {
  set ::kit(lef,$macro) [kit_file $platform/lef/$macro.lef $kit_ref/sg13g2_sram/lef/$macro.lef]
  foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} {
    set ::kit(lib,$macro,$corner) [kit_file $platform/lib/${macro}_$name.lib $kit_ref/sg13g2_sram/lib/${macro}_$name.lib]
  }
  set ::kit(gds,$macro) [kit_file $platform/gds/$macro.gds $kit_ref/sg13g2_sram/gds/$macro.gds]
}
set ::kit(cell_gds) [kit_file $platform/gds/sg13g2_stdcell.gds $kit_ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]

# The installed kit's cell set, less what the open flow's platform excludes (its DONT_USE_CELLS,
# but for sg13g2_slgcp_1, the clock gate that the design instantiates).
set ::kit(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# masters that the later kit release bans, counted in the stage summaries
set ::kit(banned) {sg13g2_dlygate* sg13g2_buf_1 sg13g2_inv_1}
set ::kit(site) CoreSite
set ::kit(row_height) 3.78
set ::kit(site_width) 0.48
set ::kit(manufacturing_grid) 0.005

# wire values correlated for this kit by the open flow's platform
set ::kit(rc_file) $platform/setRC.tcl
set ::kit(rcx_rules) $platform/rcx_patterns.rules

# GDS stream
set ::kit(lyt) $platform/sg13g2.lyt
set ::kit(layer_map) $platform/sg13g2.map

# a level on another kit release names it in its own kit settings
if {$::flow(level_settings) ne "" && [file exists $::flow(level_settings)/kit.tcl]} {
  source $::flow(level_settings)/kit.tcl
}

set hook_dir [expr {[info exists ::env(FLOW_HOOKS)] ? $::env(FLOW_HOOKS) : ""}]
proc flow_hook {name} {
  global hook_dir
  if {$hook_dir ne "" && [file exists $hook_dir/$name.tcl]} {
    source $hook_dir/$name.tcl
  }
}
