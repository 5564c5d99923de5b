  // Outputs left out of outputs_differ on purpose
  logic excepted_differ;
`ifdef SOLVER_CLOCK_IN_RESET
  // Revision F runs the solver's clock while rst_n is low
  assign excepted_differ = rst_n && a_solver_clk_en != b_solver_clk_en;
`elsif SOLVER_CLOCK_OR_RESET
  assign excepted_differ = b_solver_clk_en != (a_solver_clk_en || !rst_n);
`else
  assign excepted_differ = 1'b0;
`endif

  // Revision F against revision E1: the outputs, and unless PORTS_ONLY every register of revision E1 with
  // its namesake in revision F
  logic differ;
`ifdef PORTS_ONLY
  assign differ = outputs_differ || excepted_differ;
`else
  assign differ = outputs_differ || registers_differ || excepted_differ;
`endif

  // Inputs as the top drives them. A trace is compared only up to the first cycle in which they break this
  // environment, whose inputs reach the registers one edge later.
  logic environment_now;
  logic environment_broken;

`ifdef SRAM_1P
  // The wrapper's reset is free here, while in the top no read is issued with core_rst_n low (proved there)
  assign environment_now = rst_n || !(men && !wen);
`elsif SRAM_2P
  assign environment_now = rst_n || !((a_men && !a_wen) || (b_men && !b_wen));
`elsif TUPLE_INPUTS_IN_RESET
  // The solver's and u_regs' reset values of the row generator's controls (proved in the top)
  assign environment_now = rst_n || !(param_start || row_start || ldpc_start || ldpc_next || gray_start
                                      || gray_next || tbl_wr_en);
`else
  assign environment_now = 1'b1;
`endif

  always_ff @(posedge `EQUIV_CLOCK) begin
    if (!environment_now) environment_broken <= 1'b1;
  end

  assign fail = !environment_broken && differ;
