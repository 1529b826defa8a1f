# Valbonne-RNG: limits of the specification for the compact derivative, the block valbonne_rng
# built at 117.5 MHz in a smaller outline (flat, one level), on the later kit release
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000 placed cells, as in the base grade

[limits]
ir_drop_pct = 3                    # static drop on each supply net

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.26]

# clock, scan shift mode
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# west edge: samples, rate words and epoch strobe from the demodulator
[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# east edge: result stream to the CPU subsystem
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# east edge: phase of the divided AXI clock, on clk
[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# east edge: AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 10

# south edge: scan and test ports in functional mode, a quarter of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.1]
output_ns = [0.0, 2.1]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift, a quarter of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: one sample per three cycles on each channel, both channels fed
[[goal]]
figure = "bench_cycles_per_sample"
max = 3.0

# each component search within 16,000 cycles
[[goal]]
figure = "bench_search_cycles"
max = 16000

# area recovery: a core 1.6 times as wide as tall in at most 85% of the base grade's die area
# (2,372.64 x 1,493.10 um, 3,542,589 um2), about 2,187 x 1,377 um; it takes the place of the
# base grade's 52% starting utilization for this level
[[goal]]
figure = "die_area_um2"
max = 3011000

# power on the bench workload, the whole run in functional mode at the typical corner, as in the
# base grade
[[goal]]
figure = "power_mw"
max = 44.0

[power]
mode = "func"
workload = "test=workload"
