// Ingress grants to one bank in a row, for any stream and any refusal of the bank ports
module ingress_run #(
  parameter int RUN_LIMIT = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        sched_valid,
  input  logic        hold,
  input  logic [8:0]  k,
  input  logic [8:0]  source_base,
  input  logic        slot_free,
  input  logic        wr_grant
);

  logic        s_axis_tready;
  logic        wr_valid;
  logic [8:0]  wr_sym;
  logic [31:0] wr_data;
  logic        fill_done;
  logic        slice_dropped;
  logic        busy;

  fec_ingress u_ingress (.*);

  // Reset in the first cycle. K and the source base come from registers that are written only while the
  // engine is idle, so they are held here from reset on.
  logic       started = 1'b0;
  logic [8:0] k_held;
  logic [8:0] base_held;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    k_held    <= k;
    base_held <= source_base;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (k == k_held);
      assume (source_base == base_held);
    end
  end

  // Run of grants to the bank of the last grant, saturating at 15
  logic       granted;
  logic [1:0] run_bank;
  logic [3:0] run;

  assign granted = wr_valid && wr_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || !granted) begin
      run <= '0;
    end else begin
      run_bank <= wr_sym[1:0];
      if (run == '0 || wr_sym[1:0] != run_bank) begin
        run <= 4'd1;
      end else if (run != 4'd15) begin
        run <= run + 4'd1;
      end
    end
  end

  always_comb begin
    if (started && rst_n) begin
      run_limit: assert (run <= 4'(RUN_LIMIT));
      run_at_limit: cover (run == 4'(RUN_LIMIT));
    end
  end

endmodule
