{
  "groups": [
    {"name": "egress", "unit": "u_egress", "select": ["u_egress.*"], "layout_flops": 300},
    {"name": "replay_ungated", "unit": "u_replay", "select": ["u_replay.*"], "clock": "clk", "layout_flops": 248},
    {"name": "core_regs", "unit": "u_regs", "select": ["u_regs.*"], "layout_flops": 202},
    {"name": "ingress", "unit": "u_ingress", "select": ["u_ingress.*"], "layout_flops": 185},
    {"name": "bank_capture", "unit": "u_bank0..3", "select": ["u_bank0.a_rdata", "u_bank0.b_rdata", "u_bank1.a_rdata", "u_bank1.b_rdata", "u_bank2.a_rdata", "u_bank2.b_rdata", "u_bank3.a_rdata", "u_bank3.b_rdata"], "split": "register", "layout_flops": 256},
    {"name": "table_capture", "unit": "u_sched0/1, u_rng, u_peel, u_dense", "select": ["u_sched0.rdata", "u_sched1.rdata", "u_rng.rdata", "u_peel.rdata", "u_dense.rdata"], "split": "register", "layout_flops": 286},
    {"name": "tuple", "unit": "u_tuple", "select": ["u_tuple.*"], "split": "instance", "layout_flops": 494}
  ],
  "solver": {
    "unit": "u_solver",
    "state": "u_solver.state",
    "fetch_return": "u_solver.fetch_return",
    "fetch_states": ["S_FETCH_INDEX", "S_FETCH_STREAM", "S_FETCH", "S_FETCH_WORD", "S_FETCH_LOW", "S_FETCH_HIGH"],
    "phases": {
      "rowgen": ["S_PARAM", "S_CLEAR_COLUMN", "S_STORE_ROW", "S_STORE_STREAM"],
      "peeling": ["S_SWEEP", "S_HEADER", "S_ISSUE", "S_WORD", "S_DRAIN", "S_DECIDE", "S_PIVOT_HEADER", "S_PIVOT_LOG", "S_NEXT_ROW", "S_STALL", "S_STALL_WORD", "S_STALL_NEXT", "S_STALL_CHECK", "S_FINAL_READ", "S_FINAL_CHECK", "S_SCAN_READ", "S_SCAN_CHECK"],
      "elimination": ["S_PASS_LOG", "S_PASS_ESI", "S_PASS_COLUMN", "S_PASS_USE", "S_PASS_WRITE_LOW", "S_PASS_WRITE_HIGH", "S_ROW_STREAM", "S_TAIL_DENSE", "S_CODE_FIRST", "S_CODE_NEXT", "S_LDPC_ROW", "S_LDPC_DENSE", "S_PREFIX", "S_HALF_TOGGLE", "S_HALF_DENSE", "S_COLUMN_NEXT", "S_HALF_TAIL", "S_HALF_TAIL_ROW", "S_HALF_TAIL_DENSE", "S_LT_ID", "S_LT_START", "S_LT_COLUMN", "S_LT_USE", "S_LT_STORE", "S_ELIM_SCAN", "S_ELIM_SCAN_CHECK", "S_ELIM_PIVOT_ID", "S_ELIM_ROW", "S_ELIM_ROW_CHECK", "S_ELIM_ROW_ID", "S_REPAIR_ROW", "S_REPAIR_COLUMN", "S_REPAIR_USE", "S_REPAIR_STORE", "S_SPREAD_ID", "S_SPREAD_PIVOT", "S_SPREAD_ROW", "S_SPREAD_CHECK", "S_END", "S_FLUSH"]
    },
    "four_phases": {
      "rowgen": ["S_PARAM", "S_CLEAR_COLUMN", "S_STORE_ROW", "S_STORE_STREAM"],
      "peeling": ["S_SWEEP", "S_HEADER", "S_ISSUE", "S_WORD", "S_DRAIN", "S_DECIDE", "S_PIVOT_HEADER", "S_PIVOT_LOG", "S_NEXT_ROW"],
      "inactivation": ["S_STALL", "S_STALL_WORD", "S_STALL_NEXT", "S_STALL_CHECK", "S_FINAL_READ", "S_FINAL_CHECK", "S_SCAN_READ", "S_SCAN_CHECK"],
      "elimination": ["S_PASS_LOG", "S_PASS_ESI", "S_PASS_COLUMN", "S_PASS_USE", "S_PASS_WRITE_LOW", "S_PASS_WRITE_HIGH", "S_ROW_STREAM", "S_TAIL_DENSE", "S_CODE_FIRST", "S_CODE_NEXT", "S_LDPC_ROW", "S_LDPC_DENSE", "S_PREFIX", "S_HALF_TOGGLE", "S_HALF_DENSE", "S_COLUMN_NEXT", "S_HALF_TAIL", "S_HALF_TAIL_ROW", "S_HALF_TAIL_DENSE", "S_LT_ID", "S_LT_START", "S_LT_COLUMN", "S_LT_USE", "S_LT_STORE", "S_ELIM_SCAN", "S_ELIM_SCAN_CHECK", "S_ELIM_PIVOT_ID", "S_ELIM_ROW", "S_ELIM_ROW_CHECK", "S_ELIM_ROW_ID", "S_REPAIR_ROW", "S_REPAIR_COLUMN", "S_REPAIR_USE", "S_REPAIR_STORE", "S_SPREAD_ID", "S_SPREAD_PIVOT", "S_SPREAD_ROW", "S_SPREAD_CHECK", "S_END", "S_FLUSH"]
    }
  }
}
