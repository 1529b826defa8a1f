# core clock
create_clock -name clk -period 7.69 [get_ports clk]

# axi clock
# The divider gate passes one core pulse in two, so axi_clk rises on every second core rising edge and is
# high for half a core period. The edges say exactly that, where -divide_by 2 would time a 50% duty cycle.
set axi_gate [get_cells -hierarchical u_clocks?u_axi_gate?u_cell]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "lib_pin_name == GCLK"]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# scan_en and test_mode are held low by the chip in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# west edge, demodulator
set demod_inputs [get_ports {dm_sample0* dm_sample1* dm_valid0 dm_valid1 dm_rate0* dm_rate1* dm_epoch}]
set_input_delay {*}$core_edge -max 3.4 $demod_inputs
set_input_delay {*}$core_edge -min 0.0 $demod_inputs

# east edge, result stream
set_output_delay {*}$core_edge -max 4.3 [get_ports {res_data* res_valid axi_phase}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {res_data* res_valid axi_phase}]
set_input_delay {*}$core_edge -max 4.3 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]

# east edge, axi4-lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                            s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_edge -max 8.5 $axi_inputs
set_input_delay {*}$axi_edge -min 0.0 $axi_inputs
set_output_delay {*}$axi_edge -max 8.5 $axi_outputs
set_output_delay {*}$axi_edge -min 0.0 $axi_outputs

# south edge, scan and test
set_input_delay {*}$core_edge -max 2.1 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_edge -max 2.1 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

# asynchronous resets
# rst_n and axi_rst_n only reach the first stages of their synchronizers in this mode. A bound keeps the
# wires from the south and east pins short, and the synchronizers make hold meaningless.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
