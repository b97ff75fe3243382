{
  "top": "savory_edc",
  "files": [
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sram_512x32.sv",
    "build/eco3/src/rtl/sram_256x48.sv",
    "build/eco3/src/rtl/sram_512x64.sv",
    "build/eco3/src/rtl/sram_256x16.sv",
    "build/eco3/src/rtl/pixel_frontend.sv",
    "build/eco3/src/rtl/edge_extractor.sv",
    "build/eco3/src/rtl/edge_buffer.sv",
    "build/eco3/src/rtl/bin_lookup.sv",
    "build/eco3/src/rtl/distance_lane.sv",
    "build/eco3/src/rtl/lane_merge.sv",
    "build/eco3/src/rtl/tolerance_check.sv",
    "build/eco3/src/rtl/cad_loader.sv",
    "build/eco3/src/rtl/reg_bridge.sv",
    "build/eco3/src/rtl/control_regs.sv",
    "build/eco3/src/rtl/mbist.sv",
    "build/eco3/src/rtl/savory_edc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "savory_edc_tb",
    "files": [
      "build/eco3/src/tb/sram_bench_pkg.sv",
      "build/eco3/src/tb/savory_edc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=workload",
      "+test=regs",
      "+test=bist",
      "+test=capacity",
      "+test=geometry",
      "+test=burst",
      "+test=backpressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=modes",
      "+test=frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
