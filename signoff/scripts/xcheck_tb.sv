// Control outputs stay known from reset on, with idle inputs and during an APB read of STATUS
`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [11:0] STATUS = 12'h00C;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_LIMIT = 16;

  // Clocks at speed, pclk offset from clk
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #4.938ns clk = ~clk;
  initial begin
    #3ns;
    forever #10ns pclk = ~pclk;
  end

  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  scan_out;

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
    .m_axis_tready (1'b1),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Unknown control outputs, counted on the falling edge of their clock from the first edge in reset
  logic checking = 1'b0;
  int   core_cycles = 0;
  int   apb_cycles = 0;
  int   misses = 0;

  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        misses++;
        if (misses <= 10)
          $display("%t: clk outputs tready %b tvalid %b tlast %b", $time, s_axis_tready, m_axis_tvalid,
                   m_axis_tlast);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_cycles++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        misses++;
        if (misses <= 10)
          $display("%t: pclk outputs pready %b pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // Both resets for 100 ns, above the 80 ns minimum, then idle and a STATUS read
  initial begin
    int waited;
    logic [31:0] status;
    logic status_error;

    #1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    #100ns;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= STATUS;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READ_LIMIT);
    status = apb_prdata;
    status_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (IDLE_CYCLES / 4) @(posedge clk);
    checking = 1'b0;

    $display("STATUS read: %0d wait states, pslverr %b, prdata %h", waited - 1, status_error, status);
    if (waited >= READ_LIMIT && apb_pready !== 1'b1) begin
      $error("STATUS read got no apb_pready in %0d pclk cycles", READ_LIMIT);
      misses++;
    end
    if ($isunknown(status)) begin
      $error("STATUS read data unknown");
      misses++;
    end
    if (misses == 0)
      $display("XCHECK PASS: control outputs known on %0d clk and %0d pclk cycles", core_cycles, apb_cycles);
    else
      $display("XCHECK FAIL: %0d unknown samples in %0d clk and %0d pclk cycles", misses, core_cycles, apb_cycles);
    $finish;
  end

endmodule
