{
  "top": "shr",
  "files": [
    "rtl/shr_clock_gate.sv",
    "rtl/shr_sync.sv",
    "rtl/shr_reset_sync.sv",
    "rtl/shr_isolation.sv",
    "rtl/shr_sram_512x32.sv",
    "rtl/shr_sram_512x64.sv",
    "rtl/shr_sram_256x48.sv",
    "rtl/shr_input.sv",
    "rtl/shr_pedestal.sv",
    "rtl/shr_common_mode.sv",
    "rtl/shr_ct_write.sv",
    "rtl/shr_ct_read.sv",
    "rtl/shr_ct_qualify.sv",
    "rtl/shr_zero_suppress.sv",
    "rtl/shr_hit_queue.sv",
    "rtl/shr_fit_lane.sv",
    "rtl/shr_fit_result.sv",
    "rtl/shr_cluster.sv",
    "rtl/shr_output.sv",
    "rtl/shr_apb.sv",
    "rtl/shr_regs.sv",
    "rtl/shr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.4,
      "target_ns": 7.4
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shr_tb",
    "files": [
      "tb/shr_model.sv",
      "tb/shr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=framing",
      "+test=backpressure",
      "+test=common_mode",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=candidates"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/shr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_135.sdc",
      "constraints/shr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
