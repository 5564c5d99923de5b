// Revision F's symbol bank wrapper beside revision G's, on the same clock, reset, scan_en and port traffic
`timescale 1ns/1ps

module revg_wrapper_bench;

  localparam int ROWS = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic [9:0]  a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic        b_men = 1'b0;
  logic        b_wen = 1'b0;
  logic [9:0]  b_addr = '0;
  logic [31:0] b_wdata = '0;
  logic [31:0] revf_a_rdata, revf_b_rdata, revg_a_rdata, revg_b_rdata;

  always #5 clk = !clk;

  fec_sram_2p_1024x32 u_revf (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_men   (a_men),
    .a_wen   (a_wen),
    .a_addr  (a_addr),
    .a_wdata (a_wdata),
    .a_rdata (revf_a_rdata),
    .b_men   (b_men),
    .b_wen   (b_wen),
    .b_addr  (b_addr),
    .b_wdata (b_wdata),
    .b_rdata (revf_b_rdata)
  );

  fec_sram_2p_1024x32_revg u_revg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .a_men   (a_men),
    .a_wen   (a_wen),
    .a_addr  (a_addr),
    .a_wdata (a_wdata),
    .a_rdata (revg_a_rdata),
    .b_men   (b_men),
    .b_wen   (b_wen),
    .b_addr  (b_addr),
    .b_wdata (b_wdata),
    .b_rdata (revg_b_rdata)
  );

  // Random numbers of our own, so that a seed gives the same traffic on every simulator
  longint unsigned state;

  function automatic int unsigned draw(int unsigned range);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return int'(state % longint'(range));
  endfunction

  // Reference contents and the rows written so far
  logic [31:0] contents [ROWS];
  bit          written [ROWS];
  int          recent [16];
  int          recent_count;

  // Each port's read data: the row of the last captured read and its expected word
  typedef struct {
    bit          pending;
    bit          pending_known;
    logic [31:0] pending_word;
    bit          valid;
    bit          known;
    logic [31:0] word;
    int          row;
  } port_t;

  port_t port [2];

  longint cycles, reads, written_reads, writes, both_ports, collisions, compared, unwritten, mismatches;

  function automatic int pick_row();
    if (recent_count > 0 && draw(2) == 0) begin
      return recent[draw(recent_count < 16 ? recent_count : 16)];
    end
    return draw(ROWS);
  endfunction

  // One cycle's traffic: each port idle, reading or writing, and one cycle in eight a read and a write of the same
  // row on the two ports. Two writes of one row in one cycle are never issued, because the macro leaves the row
  // undefined.
  task automatic next_access();
    bit a_on, b_on, a_write, b_write;
    int a_row, b_row;
    a_on = draw(4) != 0;
    b_on = draw(4) != 0;
    a_write = draw(2) == 0;
    b_write = draw(2) == 0;
    a_row = pick_row();
    b_row = pick_row();
    if (draw(8) == 0) begin
      a_on = 1'b1;
      b_on = 1'b1;
      b_row = a_row;
      b_write = !a_write;
    end
    if (a_on && b_on && a_write && b_write && a_row == b_row) begin
      b_write = 1'b0;
    end
    a_men <= a_on;
    a_wen <= a_on && a_write;
    a_addr <= {2'b00, 8'(a_row)};
    a_wdata <= (draw(65536) << 16) | draw(65536);
    b_men <= b_on;
    b_wen <= b_on && b_write;
    b_addr <= {2'b00, 8'(b_row)};
    b_wdata <= (draw(65536) << 16) | draw(65536);
  endtask

  // Bookkeeping at the edge, from the values driven before it
  task automatic take_edge();
    logic [31:0] old [2];
    bit          men [2], wen [2];
    int          row [2];
    logic [31:0] data [2];
    men = '{a_men, b_men};
    wen = '{a_wen, b_wen};
    row = '{int'(a_addr[7:0]), int'(b_addr[7:0])};
    data = '{a_wdata, b_wdata};
    cycles++;
    if (men[0] && men[1]) both_ports++;
    if (men[0] && men[1] && row[0] == row[1] && wen[0] != wen[1]) collisions++;

    // A read captured at the previous edge reaches rdata at this one
    for (int p = 0; p < 2; p++) begin
      if (port[p].pending) begin
        port[p].valid = 1'b1;
        port[p].known = port[p].pending_known;
        port[p].word = port[p].pending_word;
      end
      port[p].pending = 1'b0;
    end

    // A read sees the row as it was before this edge's write on the other port
    for (int p = 0; p < 2; p++) begin
      if (men[p] && !wen[p]) begin
        reads++;
        if (written[row[p]]) written_reads++;
        port[p].pending = 1'b1;
        port[p].pending_known = written[row[p]];
        port[p].pending_word = contents[row[p]];
        port[p].row = row[p];
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (men[p] && wen[p]) begin
        writes++;
        contents[row[p]] = data[p];
        written[row[p]] = 1'b1;
        recent[recent_count % 16] = row[p];
        recent_count++;
      end
    end
  endtask

  // Read data of both revisions, compared on every cycle once the port has captured a read of a written row.
  // The simulator gives unwritten rows and unset registers random values, so both revisions are compared only
  // where a word was written.
  task automatic compare(int p, logic [31:0] revf_word, logic [31:0] revg_word);
    if (!port[p].valid) return;
    if (!port[p].known) begin
      unwritten++;
      return;
    end
    compared++;
    if (revf_word !== revg_word || revf_word !== port[p].word) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("MISMATCH %0t ns port %s row %0d: revision F %h, revision G %h, written %h", $time,
                 p == 0 ? "a" : "b", port[p].row, revf_word, revg_word, port[p].word);
      end
    end
  endtask

  int unsigned seed;
  int          total;
  bit          high_row;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", total)) total = 20000;
    high_row = $test$plusargs("high_row");
    state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    for (int row = 0; row < ROWS; row++) written[row] = 1'b0;
    for (int p = 0; p < 2; p++) port[p] = '{default: 0};
    {cycles, reads, written_reads, writes, both_ports, collisions, compared, unwritten, mismatches} = '0;
    recent_count = 0;

    // Reset for four cycles with the ports idle
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    repeat (total) begin
      @(negedge clk);
      compare(0, revf_a_rdata, revg_a_rdata);
      compare(1, revf_b_rdata, revg_b_rdata);
      next_access();
      if (high_row && cycles == 100) begin
        a_men <= 1'b1;
        a_wen <= 1'b0;
        a_addr <= 10'd256;
      end
      @(posedge clk);
      take_edge();
    end
    @(negedge clk);
    compare(0, revf_a_rdata, revg_a_rdata);
    compare(1, revf_b_rdata, revg_b_rdata);

    $write("WRAPPER seed %0d: %0d cycles, %0d writes, %0d reads (%0d of written rows), ", seed, cycles, writes, reads,
           written_reads);
    $write("%0d cycles with both ports, %0d with a read and a write of one row, ", both_ports, collisions);
    $display("%0d port-cycles compared, %0d port-cycles skipped after a read of an unwritten row, %0d mismatches",
             compared, unwritten, mismatches);
    if (mismatches != 0 || compared == 0 || collisions == 0) begin
      $display("WRAPPER FAIL seed %0d", seed);
      $fatal(1, "revision G's wrapper differs from revision F's");
    end
    $display("WRAPPER PASS seed %0d", seed);
    $finish;
  end

endmodule
