// The bench under a watch of the RTL's scan outputs, which are constant 0 until the chains are stitched (interface
// specification, Ports): sampled at both edges of both clocks and at every change, in and out of reset. The bench
// itself can't hold scan_out at 0, since it also runs on the stitched netlist, whose scan outputs carry the last
// flop of each chain.
`timescale 1ns/1ps

module scan_out_harness;

  localparam int SHOWN = 10;

  tonlesap_fec_tb bench ();

  longint clk_edges = 0;
  longint pclk_edges = 0;
  longint changes = 0;
  longint nonzero = 0;

  task automatic sample(input string at);
    if (bench.dut.scan_out !== 8'h00) begin
      nonzero++;
      if (nonzero <= SHOWN)
        $display("SCAN_OUT FAIL %0.3f ns at %s: scan_out %b, rst_n %b, presetn %b, scan_en %b", $realtime, at,
                 bench.dut.scan_out, bench.dut.rst_n, bench.dut.presetn, bench.dut.scan_en);
    end
  endtask

  // Both edges of each clock, and every change of the port
  always @(bench.dut.clk) begin
    clk_edges++;
    sample("clk edge");
  end

  always @(bench.dut.pclk) begin
    pclk_edges++;
    sample("pclk edge");
  end

  always @(bench.dut.scan_out) begin
    changes++;
    sample("change");
  end

  final
    $display("SCAN_OUT CHECK clk_edges %0d pclk_edges %0d changes %0d nonzero %0d", clk_edges, pclk_edges,
             changes, nonzero);

endmodule
