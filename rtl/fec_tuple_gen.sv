// Tuple and row generator: code parameters, LT rows, LDPC rows and half-row Gray codes
//
// The parameter search and the LT row generator run sequentially on the solver's clock. LDPC rows and
// Gray codes are stepped by the solver one source column at a time. The random-number table is written
// from the core registers and read by the LT row generator, never both at once.
module fec_tuple_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  k,
  input  logic [9:0]  j,

  // Parameters
  input  logic        param_start,
  output logic        param_done,
  output logic [5:0]  s,
  output logic [3:0]  h,
  output logic [3:0]  hp,
  output logic [8:0]  l,
  output logic [8:0]  lp,

  // LT rows
  input  logic        row_start,
  input  logic [8:0]  esi,
  output logic        col_valid,
  output logic [8:0]  col,
  output logic        col_last,
  output logic [5:0]  degree,

  // LDPC rows
  input  logic        ldpc_start,
  input  logic        ldpc_next,
  output logic [5:0]  ldpc_row0,
  output logic [5:0]  ldpc_row1,
  output logic [5:0]  ldpc_row2,

  // Half-row codes
  input  logic        gray_start,
  input  logic        gray_next,
  output logic        gray_valid,
  output logic [10:0] gray_code,

  // Random-number table
  input  logic        tbl_wr_en,
  input  logic [7:0]  tbl_wr_addr,
  input  logic [63:0] tbl_wr_data,
  output logic        rng_men,
  output logic        rng_wen,
  output logic [7:0]  rng_addr,
  output logic [63:0] rng_wdata,
  input  logic [63:0] rng_rdata
);

  logic       coef_ready;
  logic       rd_en;
  logic [7:0] rd_addr;

  fec_tuple_params u_params (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (param_start),
    .k          (k),
    .coef_ready (coef_ready),
    .done       (param_done),
    .s          (s),
    .h          (h),
    .hp         (hp),
    .l          (l),
    .lp         (lp)
  );

  fec_tuple_lt u_lt (
    .clk        (clk),
    .rst_n      (rst_n),
    .j          (j),
    .l          (l),
    .lp         (lp),
    .coef_start (param_start),
    .coef_ready (coef_ready),
    .row_start  (row_start),
    .esi        (esi),
    .col_valid  (col_valid),
    .col        (col),
    .col_last   (col_last),
    .degree     (degree),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rng_rdata)
  );

  fec_tuple_ldpc u_ldpc (
    .clk   (clk),
    .rst_n (rst_n),
    .s     (s),
    .start (ldpc_start),
    .next  (ldpc_next),
    .row0  (ldpc_row0),
    .row1  (ldpc_row1),
    .row2  (ldpc_row2)
  );

  fec_tuple_gray u_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .hp    (hp),
    .start (gray_start),
    .next  (gray_next),
    .valid (gray_valid),
    .code  (gray_code)
  );

  // Table pins. The write strobe comes straight from the core registers because this clock may stop
  // right after a table write, which would leave a registered copy of it asserted.
  assign rng_men   = tbl_wr_en || rd_en;
  assign rng_wen   = tbl_wr_en;
  assign rng_addr  = tbl_wr_en ? tbl_wr_addr : rd_addr;
  assign rng_wdata = tbl_wr_data;

  // Writes and reads of the table never meet
  // Checked at the clock edge, because the inputs are unknown before the first one.
  table_port_free: assert property (@(posedge clk) disable iff (!rst_n) !(tbl_wr_en && rd_en));

endmodule
