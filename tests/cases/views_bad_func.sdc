current_design valbonne_rng
create_clock -name clk -period 8.5100 [get_ports {clk}]
set_clock_uncertainty -setup 0.2600 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_load -pin_load 0.0100 [get_ports {res_valid}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
