# outline
# Frozen at RTL freeze. It was derived from the netlist of commit 294f5d2: cells and macros over
# 52% gave the core area, 1.6 to 1 its sides, rounded to whole rows (3.78 um) and sites (0.48 um).
# Later netlists keep it, and the floorplan reports their starting utilization against 52%.
set ::floorplan(utilization) 0.52
set ::floorplan(aspect_ratio) 1.6
set ::floorplan(core_width) 2352.48
set ::floorplan(core_height) 1470.42
set ::floorplan(die_margin_x) 10.08
set ::floorplan(die_margin_y) 11.34
set ::floorplan(die_width) 2372.64
set ::floorplan(die_height) 1493.10

# macro columns
set ::floorplan(south_strip) 40.0
set ::floorplan(east_strip) 150.0
set ::floorplan(halo_pin_edge) 40.0
set ::floorplan(halo_other_edges) 10.0

# tracks on Metal1 to Metal5 follow the cell pin grid, not the layer pitches
set ::floorplan(track_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set ::floorplan(track_pitch_x) 0.48
set ::floorplan(track_pitch_y) 0.42

# pins
set ::floorplan(pin_layer_horizontal) Metal3
set ::floorplan(pin_layer_vertical) Metal2
set ::floorplan(pin_spacing) 2.0
set ::floorplan(clock_pin_offset) 20.0
set ::floorplan(west_pins_0) {dm_sample0* dm_valid0 dm_rate0*}
set ::floorplan(west_pins_1) {dm_sample1* dm_valid1 dm_rate1*}
set ::floorplan(west_pins_shared) {dm_epoch}
set ::floorplan(east_pins) {res_* axi_phase axi_rst_n s_axi_*}
set ::floorplan(south_pins) {rst_n scan_en test_mode scan_in* scan_out*}
set ::floorplan(clock_pin) clk
# The pin placer and the scan stitch follow the netlist, so a new netlist would move pins that the
# chip's floorplan holds. Every signal pin therefore stands where the hand-off abstract of release
# 1.5 has it, in both grades.
set ::floorplan(pin_abstract) flow/valbonne_rng/pins.lef

# constants
set ::floorplan(tie_masters) sg13g2_tie*
set ::floorplan(tie_fanout) 8

# routing
set ::floorplan(signal_layers) Metal2-Metal5
set ::floorplan(pin_layers) {Metal2 Metal3 Metal4 Metal5}
