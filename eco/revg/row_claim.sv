// Revision F's top with the claim that no enabled bank port addresses a row above 255
module row_claim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        m_axis_tready,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [7:0]  scan_in,
  output logic        fail
);

  // Both resets are asserted until clk's first edge, as at power-on; after that they are free
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  tonlesap_fec u_top (
    .clk           (clk),
    .rst_n         (rst_n && started),
    .pclk          (pclk),
    .presetn       (presetn && started),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // Upper row bits of each port while it is enabled
  logic [7:0] high_row;

  assign high_row[0] = u_top.u_bank0.a_men && u_top.u_bank0.a_addr[9:8] != 2'b00;
  assign high_row[1] = u_top.u_bank0.b_men && u_top.u_bank0.b_addr[9:8] != 2'b00;
  assign high_row[2] = u_top.u_bank1.a_men && u_top.u_bank1.a_addr[9:8] != 2'b00;
  assign high_row[3] = u_top.u_bank1.b_men && u_top.u_bank1.b_addr[9:8] != 2'b00;
  assign high_row[4] = u_top.u_bank2.a_men && u_top.u_bank2.a_addr[9:8] != 2'b00;
  assign high_row[5] = u_top.u_bank2.b_men && u_top.u_bank2.b_addr[9:8] != 2'b00;
  assign high_row[6] = u_top.u_bank3.a_men && u_top.u_bank3.a_addr[9:8] != 2'b00;
  assign high_row[7] = u_top.u_bank3.b_men && u_top.u_bank3.b_addr[9:8] != 2'b00;

`ifdef NEGATIVE
  // Enabled bank ports are reachable, so this claim must fail
  assign fail = |high_row || u_top.u_bank0.a_men;
`else
  assign fail = |high_row;
`endif

endmodule
