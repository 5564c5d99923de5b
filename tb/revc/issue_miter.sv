// Issue window of revision B against revision C, same inputs and both reset in the first cycle. The register
// outputs come out as ports (yosys expose -dff). Unpacked arrays are packed with element 0 at the top.
module issue_miter #(
  parameter int N = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  head_valid,
  input  logic [18:0] head_op0,
  input  logic [18:0] head_op1,
  input  logic [7:0]  port_busy,
  input  logic [3:0]  bank_full,
  input  logic [3:0]  bank_half,
  input  logic [1:0]  ra_valid,
  input  logic [17:0] ra_dst,
  input  logic [1:0]  ex_valid,
  input  logic [17:0] ex_dst
);

  // Reset held in the first cycle, free after
  logic started = 1'b0;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  // Ports of each revision: outputs, then the registers
  typedef struct packed {
    logic [1:0]  head_take;
    logic [1:0]  iss_valid;
    logic [1:0]  iss_xor;
    logic [17:0] iss_dst;
    logic [17:0] iss_src;
    logic [31:0] iss_read_sel;
    logic [5:0]  iss_src_port;
    logic [5:0]  iss_dst_port;
    logic [11:0] iss_fwd_src;
    logic [11:0] iss_fwd_dst;
    logic [1:0]  iss_wr_port_b;
    logic        window_empty;
  } outputs_t;

  typedef struct packed {
    logic [N-1:0]   valid_q;
    logic [N-1:0]   xor_q;
    logic [N-1:0]   same_q;
    logic [9*N-1:0] dst_q;
    logic [9*N-1:0] src_q;
    logic [4*N-1:0] need1_q;
    logic [4*N-1:0] need2_q;
    logic [N*N-1:0] dep_q;
    logic [N*N-1:0] share_q;
    logic [2:0]     oldest_passed;
  } window_t;

  outputs_t out_b;
  outputs_t out_c;
  window_t  window_b;
  window_t  window_c;
  logic       at_limit_c;
  logic [3:0] oldest_banks_c;

  fec_issue_b u_b (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_op0      (head_op0),
    .head_op1      (head_op1),
    .head_take     (out_b.head_take),
    .port_busy     (port_busy),
    .bank_full     (bank_full),
    .bank_half     (bank_half),
    .ra_valid      (ra_valid),
    .ra_dst        (ra_dst),
    .ex_valid      (ex_valid),
    .ex_dst        (ex_dst),
    .iss_valid     (out_b.iss_valid),
    .iss_xor       (out_b.iss_xor),
    .iss_dst       (out_b.iss_dst),
    .iss_src       (out_b.iss_src),
    .iss_read_sel  (out_b.iss_read_sel),
    .iss_src_port  (out_b.iss_src_port),
    .iss_dst_port  (out_b.iss_dst_port),
    .iss_fwd_src   (out_b.iss_fwd_src),
    .iss_fwd_dst   (out_b.iss_fwd_dst),
    .iss_wr_port_b (out_b.iss_wr_port_b),
    .window_empty  (out_b.window_empty),
    .valid_q       (window_b.valid_q),
    .xor_q         (window_b.xor_q),
    .same_q        (window_b.same_q),
    .dst_q         (window_b.dst_q),
    .src_q         (window_b.src_q),
    .need1_q       (window_b.need1_q),
    .need2_q       (window_b.need2_q),
    .dep_q         (window_b.dep_q),
    .share_q       (window_b.share_q),
    .oldest_passed (window_b.oldest_passed)
  );

  fec_issue_c u_c (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_op0      (head_op0),
    .head_op1      (head_op1),
    .head_take     (out_c.head_take),
    .port_busy     (port_busy),
    .bank_full     (bank_full),
    .bank_half     (bank_half),
    .ra_valid      (ra_valid),
    .ra_dst        (ra_dst),
    .ex_valid      (ex_valid),
    .ex_dst        (ex_dst),
    .iss_valid     (out_c.iss_valid),
    .iss_xor       (out_c.iss_xor),
    .iss_dst       (out_c.iss_dst),
    .iss_src       (out_c.iss_src),
    .iss_read_sel  (out_c.iss_read_sel),
    .iss_src_port  (out_c.iss_src_port),
    .iss_dst_port  (out_c.iss_dst_port),
    .iss_fwd_src   (out_c.iss_fwd_src),
    .iss_fwd_dst   (out_c.iss_fwd_dst),
    .iss_wr_port_b (out_c.iss_wr_port_b),
    .window_empty  (out_c.window_empty),
    .valid_q       (window_c.valid_q),
    .xor_q         (window_c.xor_q),
    .same_q        (window_c.same_q),
    .dst_q         (window_c.dst_q),
    .src_q         (window_c.src_q),
    .need1_q       (window_c.need1_q),
    .need2_q       (window_c.need2_q),
    .dep_q         (window_c.dep_q),
    .share_q       (window_c.share_q),
    .oldest_passed (window_c.oldest_passed),
    .at_limit      (at_limit_c),
    .oldest_banks  (oldest_banks_c)
  );

  // Revision B's limit flag and oldest bank set, as it computes them from its registers
  logic       at_limit_b;
  logic [3:0] oldest_banks_b;
  logic [8:0] oldest_dst_b;

  always_comb begin
    oldest_dst_b   = window_b.dst_q[9*N-1 -: 9];
    at_limit_b     = window_b.oldest_passed == 3'd4;
    oldest_banks_b = window_b.need1_q[4*N-1 -: 4] | (4'b0001 << oldest_dst_b[1:0]);
  end

  // The claim, outputs equal in every cycle, and the invariants that make it inductive
  always_comb begin
    outputs_equal: assert (out_b == out_c);
    window_equal: assert (window_b == window_c);
    limit_copy: assert (at_limit_c == at_limit_b);
    banks_copy: assert (oldest_banks_c == oldest_banks_b);
  end

endmodule
