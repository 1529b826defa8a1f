{
  "top": "valbonne_rng",
  "files": [
    "rtl/rng_pkg.sv",
    "rtl/rng_sync.sv",
    "rtl/rng_clock_gate.sv",
    "rtl/rng_clocks.sv",
    "rtl/rng_axi.sv",
    "rtl/rng_regs.sv",
    "rtl/rng_results.sv",
    "rtl/rng_sram_fold.sv",
    "rtl/rng_fold_lane.sv",
    "rtl/rng_fold.sv",
    "rtl/rng_nco.sv",
    "rtl/rng_tracker.sv",
    "rtl/rng_code_loop.sv",
    "rtl/rng_channel.sv",
    "rtl/rng_sram_spectrum.sv",
    "rtl/rng_sram_twiddle.sv",
    "rtl/rng_twiddle.sv",
    "rtl/rng_search_compress.sv",
    "rtl/rng_butterfly.sv",
    "rtl/rng_search.sv",
    "rtl/valbonne_rng.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "valbonne_rng_tb",
    "files": [
      "tb/valbonne_rng_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=resets",
      "+test=fold",
      "+test=handover",
      "+test=tracking",
      "+test=loop",
      "+test=pullin"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/valbonne_model/__init__.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
