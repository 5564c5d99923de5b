// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int MAX_LENGTH = 16384;
  localparam time HALF_PERIOD = 25ns;

  // Clocks of mode shift, both at 50 ns, pclk offset so that no edges meet
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;
  initial begin
    #10ns;
    forever #(HALF_PERIOD) pclk = ~pclk;
  end

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  tonlesap_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and polarities from the netlist trace
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + MARGIN];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_miss [CHAINS];
  bit done [CHAINS];
  logic shifting = 1'b0;

  // One Galois LFSR a chain, each from its own seed, so that crossed chains show
  initial begin
    logic [31:0] state;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      state = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int n = 0; n < length[chain] + MARGIN; n++) begin
        pattern[chain][n] = state[0];
        state = state[0] ? ((state >> 1) ^ 32'hA300_0001) : (state >> 1);
      end
      first_miss[chain] = -1;
    end
  end

  // Resets, then mode shift
  initial begin
    repeat (8) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    #5ns;
    scan_en = 1'b1;
    repeat (2) @(negedge clk);
    shifting = 1'b1;
  end

  // Drive and compare on the falling edge of each chain's clock
  // A bit driven at edge n leaves the chain at edge n + length, unknowns count as misses.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire chain_clock = (chain == 7) ? pclk : clk;
    int edge_count = 0;

    always @(negedge chain_clock) begin
      if (shifting && !done[chain]) begin
        if (edge_count >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_count - length[chain]] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0)
              first_miss[chain] = edge_count;
          end
        end
        if (edge_count == length[chain] + MARGIN - 1)
          done[chain] = 1'b1;
        else
          scan_in[chain] <= pattern[chain][edge_count];
        edge_count++;
      end
    end
  end

  // Verdict
  initial begin
    int failed;
    wait (shifting);
    for (int chain = 0; chain < CHAINS; chain++)
      wait (done[chain]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("chain %0d: length %0d, %0d bits compared, no mismatch", chain, length[chain], compared[chain]);
      else
        $display("chain %0d: length %0d, %0d bits compared, %0d mismatches, first at edge %0d",
                 chain, length[chain], compared[chain], mismatches[chain], first_miss[chain]);
      if (mismatches[chain] != 0 || compared[chain] != MARGIN)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    $finish;
  end

  // Time-out, from the longest chain
  initial begin
    int longest;
    #1ns;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = length[chain] > longest ? length[chain] : longest;
    #(2 * HALF_PERIOD * (longest + MARGIN + 64));
    $display("SCAN FAIL: time-out");
    $finish;
  end

endmodule
