rtl/rng_pkg.sv
rtl/rng_sram_fold.sv
rtl/rng_fold_lane.sv
tests/unit/fold_lane/tb_fold_lane.sv
