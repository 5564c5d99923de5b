// Revision F's bench with revision E1's design beside it, both driven from the bench's ports
`timescale 1ns/1ps

module revf_gate_harness;

  tonlesap_fec_tb bench ();

  tonlesap_fec_e1 reference (
    .clk           (bench.dut.clk),
    .rst_n         (bench.dut.rst_n),
    .pclk          (bench.dut.pclk),
    .presetn       (bench.dut.presetn),
    .s_axis_tdata  (bench.dut.s_axis_tdata),
    .s_axis_tvalid (bench.dut.s_axis_tvalid),
    .s_axis_tlast  (bench.dut.s_axis_tlast),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (bench.dut.m_axis_tready),
    .apb_paddr     (bench.dut.apb_paddr),
    .apb_psel      (bench.dut.apb_psel),
    .apb_penable   (bench.dut.apb_penable),
    .apb_pwrite    (bench.dut.apb_pwrite),
    .apb_pwdata    (bench.dut.apb_pwdata),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (bench.dut.scan_en),
    .scan_in       (bench.dut.scan_in),
    .scan_out      ()
  );

  revf_gate_checker gate_checker ();

endmodule
