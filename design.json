{
  "top": "tonlesap_fec",
  "files": [
    "rtl/fec_reset_sync.sv",
    "rtl/fec_sync2.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_sram_2p_1024x32.sv",
    "rtl/fec_sram_1p_1024x64.sv",
    "rtl/fec_sram_1p_256x64.sv",
    "rtl/fec_sram_1p_1024x32.sv",
    "rtl/fec_sram_1p_64x64.sv",
    "rtl/fec_apb_regs.sv",
    "rtl/fec_cdc.sv",
    "rtl/fec_core_regs.sv",
    "rtl/fec_tuple_mod.sv",
    "rtl/fec_tuple_params.sv",
    "rtl/fec_tuple_lt.sv",
    "rtl/fec_tuple_ldpc.sv",
    "rtl/fec_tuple_gray.sv",
    "rtl/fec_tuple_gen.sv",
    "rtl/fec_solver.sv",
    "rtl/fec_ingress.sv",
    "rtl/fec_egress.sv",
    "rtl/fec_sched_fetch.sv",
    "rtl/fec_issue.sv",
    "rtl/fec_lanes.sv",
    "rtl/fec_replay.sv",
    "rtl/tonlesap_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.876,
      "target_ns": 9.876
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tonlesap_fec_tb",
    "files": [
      "tb/tonlesap_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small_blocks",
      "+test=large_blocks",
      "+test=stream +seed=1",
      "+test=stream +seed=2",
      "+test=config_errors",
      "+test=solve_abort",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_crossing +seed=1",
      "+test=reset_crossing +seed=2",
      "+test=replay_hazards"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rfc5053.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tonlesap_fec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 5053, Raptor Forward Error Correction Scheme for Object Delivery"
    ]
  }
}
