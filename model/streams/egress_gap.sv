// Edges between egress grants to one bank, for any sink, any NR and any refusal of the bank ports
module egress_gap #(
  parameter int GAP = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m_axis_tready,
  input  logic [6:0]  nr,
  input  logic        slot_ready,
  input  logic        rd_grant,
  input  logic        rd_data_valid,
  input  logic [31:0] rd_data
);

  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        rd_valid;
  logic [8:0]  rd_sym;
  logic        send_done;
  logic        busy;

  fec_egress u_egress (.*);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Edges since the last grant to each bank, saturating at 15
  logic       granted;
  logic [3:0] since [4];

  assign granted = rd_valid && rd_grant;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        since[bank] <= 4'd15;
      end else if (granted && rd_sym[1:0] == 2'(bank)) begin
        since[bank] <= 4'd1;
      end else if (since[bank] != 4'd15) begin
        since[bank] <= since[bank] + 4'd1;
      end
    end
  end

  always_comb begin
    if (started && rst_n && granted) begin
      bank_gap: assert (since[rd_sym[1:0]] >= 4'(GAP));
      gap_at_limit: cover (since[rd_sym[1:0]] == 4'(GAP));
    end
  end

endmodule
