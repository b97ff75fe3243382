{
  "top": "savory_edc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/pixel_frontend.sv",
    "rtl/edge_extractor.sv",
    "rtl/edge_buffer.sv",
    "rtl/bin_lookup.sv",
    "rtl/distance_lane.sv",
    "rtl/lane_merge.sv",
    "rtl/tolerance_check.sv",
    "rtl/cad_loader.sv",
    "rtl/reg_bridge.sv",
    "rtl/control_regs.sv",
    "rtl/mbist.sv",
    "rtl/savory_edc.sv"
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
      "tb/sram_bench_pkg.sv",
      "tb/savory_edc_tb.sv"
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
  "model": "model/block.py",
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
