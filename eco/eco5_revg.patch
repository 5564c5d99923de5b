ECO 5: SLICE_COUNT counts the TLAST transfer at the egress port, and each reset port enters the other clock's domain through a falling-edge and a rising-edge flop of that clock (Interface specification, Register map, Clocks and resets and Requests that meet; Specification, Protocol models, Command crossing), on revision G
--- a/rtl/fec_cdc.sv
+++ b/rtl/fec_cdc.sv
@@ -1,7 +1,9 @@
 // Command crossing between the APB clock and the core clock. A request flips a toggle on the pclk side while its
 // payload is held, the clk side sees the synchronized toggle change, pulses the command and waits for the core's
 // answer, then flips the acknowledge toggle with the result held. Either reset clears both ends, and no request
-// is taken until both ends are out of reset, so a reset can neither repeat nor make up a command.
+// is taken until both ends are out of reset, so a reset can neither repeat nor make up a command. A reset port
+// clears the far end at a rising edge of that end's clock, and before the far end's toggle synchronizer can show
+// what the same reset did to the toggle at the near end.
 module fec_cdc (
   input  logic        pclk,
   input  logic        clk,
--- a/rtl/fec_core_regs.sv
+++ b/rtl/fec_core_regs.sv
@@ -37,7 +37,7 @@
   input  logic        engine_idle,
   input  logic        slice_dropped,
   input  logic        slice_late,
-  input  logic        slice_sent
+  input  logic        slice_sent     // the TLAST word of a slice transferred at the egress port
 );
 
   localparam logic [3:0] REG_CONFIG      = 4'd0;
--- a/rtl/fec_reset_sync.sv
+++ b/rtl/fec_reset_sync.sv
@@ -1,5 +1,11 @@
-// Reset synchronizer: asynchronous assertion, deassertion after two edges
-module fec_reset_sync (
+// Reset synchronizer. In the port's own domain the output falls with the port at once and rises after two rising
+// edges of clk. A port that enters the domain of the other clock (OTHER_DOMAIN) passes a falling-edge flop and
+// then a rising-edge flop both when it falls and when it rises, so the output changes only at a rising edge of
+// clk. The falling-edge first stage gives this end of the command crossing half a period in hand, so that it is
+// cleared before the crossing's own two-flop synchronizers can show what the same reset did at the far end.
+module fec_reset_sync #(
+  parameter bit OTHER_DOMAIN = 1'b0
+) (
   input  logic clk,
   input  logic rst_in_n,
   output logic rst_out_n
@@ -8,14 +14,24 @@
   logic meta_n;
   logic sync_n;
 
-  always_ff @(posedge clk or negedge rst_in_n) begin
-    if (!rst_in_n) begin
-      meta_n <= 1'b0;
-      sync_n <= 1'b0;
-    end else begin
-      meta_n <= 1'b1;
+  if (OTHER_DOMAIN) begin : g_other_domain
+    always_ff @(negedge clk) begin
+      meta_n <= rst_in_n;
+    end
+
+    always_ff @(posedge clk) begin
       sync_n <= meta_n;
     end
+  end else begin : g_own_domain
+    always_ff @(posedge clk or negedge rst_in_n) begin
+      if (!rst_in_n) begin
+        meta_n <= 1'b0;
+        sync_n <= 1'b0;
+      end else begin
+        meta_n <= 1'b1;
+        sync_n <= meta_n;
+      end
+    end
   end
 
   assign rst_out_n = sync_n;
--- a/rtl/tonlesap_fec.sv
+++ b/rtl/tonlesap_fec.sv
@@ -54,13 +54,18 @@
     .rst_out_n (apb_rst_n)
   );
 
-  fec_reset_sync u_rst_core_pclk (
+  // Each reset port reaches the other clock's domain only at a rising edge of that clock
+  fec_reset_sync #(
+    .OTHER_DOMAIN (1'b1)
+  ) u_rst_core_pclk (
     .clk       (pclk),
     .rst_in_n  (rst_n),
     .rst_out_n (core_rst_pclk_n)
   );
 
-  fec_reset_sync u_rst_apb_clk (
+  fec_reset_sync #(
+    .OTHER_DOMAIN (1'b1)
+  ) u_rst_apb_clk (
     .clk       (clk),
     .rst_in_n  (presetn),
     .rst_out_n (apb_rst_clk_n)
@@ -153,6 +158,10 @@
   logic        slice_dropped;
   logic        slice_late;
   logic        slice_sent;
+  logic        send_done;
+
+  // A slice counts as sent when its TLAST word is transferred at the egress port
+  assign slice_sent = m_axis_tvalid && m_axis_tready && m_axis_tlast;
 
   fec_core_regs u_regs (
     .clk            (clk),
@@ -421,7 +430,7 @@
     .rd_grant      (egr_rd_grant),
     .rd_data_valid (egr_rd_data_valid),
     .rd_data       (egr_rd_data),
-    .send_done     (slice_sent),
+    .send_done     (send_done),
     .busy          (egr_busy)
   );
 
@@ -470,7 +479,7 @@
     .egr_rd_data_valid (egr_rd_data_valid),
     .egr_rd_data       (egr_rd_data),
     .egr_slot_ready    (egr_slot_ready),
-    .egr_send_done     (slice_sent),
+    .egr_send_done     (send_done),
     .replay_idle       (replay_idle)
   );
 
--- a/tb/eco5_tests.svh
+++ b/tb/eco5_tests.svh
@@ -0,0 +1,111 @@
+  // Revisions A1 and G1, at the end of test=small_blocks: SLICE_COUNT counts a slice when its TLAST word is
+  // transferred at the egress port
+  localparam int SENT_K           = 17;
+  localparam int SENT_HOLD_CYCLES = 200;
+  localparam int SENT_GAP_CYCLES  = 50;
+  localparam int SENT_WAIT_LIMIT  = 20000;
+
+  // One egress transfer. The ready level is changed 1 ns after a clk edge, so the egress driver raises
+  // m_axis_tready for exactly one edge and never samples the level in the time step it changes.
+  task automatic egress_single(input string what);
+    int waiting;
+    waiting = expected_queue.size();
+    if (m_axis_tvalid !== 1'b1) begin
+      abort_run($sformatf("%s: m_axis_tvalid low with %0d repair words still to send", what, waiting));
+    end
+    @(posedge clk);
+    #1;
+    egress_ready_percent = 100;
+    @(posedge clk);
+    #1;
+    egress_ready_percent = 0;
+    @(posedge clk);
+    #1;
+    if (expected_queue.size() != waiting - 1) begin
+      abort_run($sformatf("%s: %0d repair words left the port, 1 expected", what, waiting - expected_queue.size()));
+    end
+  endtask
+
+  // SLICE_COUNT and STATUS with some words of the slice sent, failing on the first wrong value of each
+  task automatic sent_check(input int nr, input int words_sent, input int count, inout int count_wrong,
+                            inout int status_wrong);
+    logic [31:0] data;
+    logic [31:0] status;
+    int          expected;
+    logic [31:0] expected_status;
+    string       what;
+
+    what = $sformatf("NR = %0d, %0d of %0d repair words sent", nr, words_sent, nr);
+    expected = count + (words_sent == nr ? 1 : 0);
+    expected_status = words_sent == nr ? 32'h05 : 32'h0D;
+    reg_read(ADDR_SLICE_COUNT, data, 1'b0, {what, ": SLICE_COUNT"});
+    reg_read(ADDR_STATUS, status, 1'b0, {what, ": STATUS"});
+    if (data[15:0] !== expected[15:0]) begin
+      count_wrong++;
+      if (count_wrong == 1) begin
+        fail($sformatf("%s: SLICE_COUNT %0d, %0d expected, a slice counts once its TLAST word has been transferred",
+                       what, data[15:0], expected));
+      end
+    end
+    if (status[5:0] !== expected_status[5:0]) begin
+      status_wrong++;
+      if (status_wrong == 1) begin
+        fail($sformatf("%s: STATUS %08h, %02h expected under mask 3f, the engine is busy until the last word has left",
+                       what, status, expected_status));
+      end
+    end
+  endtask
+
+  // One slice held at the port, then sent a word at a time
+  task automatic run_slice_count_sent();
+    int nrs[6];
+    int offset;
+    int count;
+    int held;
+    int waited;
+    int count_wrong;
+    int status_wrong;
+
+    nrs = '{1, 4, 8, 9, 16, 64};
+    egress_ready_percent = 0;
+    ingress_valid_percent = 100;
+    offset = find_case(SENT_K);
+    need_case(offset, SENT_K);
+    load_tables(1'b0);
+    configure_case(offset);
+
+    foreach (nrs[index]) begin
+      set_repair(nrs[index]);
+      count = slices_expected;
+      queue_slice(offset, index % case_slices(offset), nrs[index]);
+
+      // Slice taken in, its first words waiting at the port
+      held = 0;
+      waited = 0;
+      while (held < SENT_HOLD_CYCLES && waited < SENT_WAIT_LIMIT) begin
+        @(posedge clk);
+        held = m_axis_tvalid === 1'b1 ? held + 1 : 0;
+        waited++;
+      end
+      if (held < SENT_HOLD_CYCLES) begin
+        abort_run($sformatf("NR = %0d: m_axis_tvalid not held for %0d cycles in %0d cycles", nrs[index],
+                            SENT_HOLD_CYCLES, SENT_WAIT_LIMIT));
+      end
+      if (ingress_queue.size() != 0 || s_axis_tvalid) begin
+        fail($sformatf("NR = %0d: %0d source words still waiting at ingress", nrs[index], ingress_queue.size()));
+      end
+
+      count_wrong = 0;
+      status_wrong = 0;
+      sent_check(nrs[index], 0, count, count_wrong, status_wrong);
+      for (int word = 1; word <= nrs[index]; word++) begin
+        repeat (SENT_GAP_CYCLES) @(posedge clk);
+        egress_single($sformatf("NR = %0d, repair word %0d", nrs[index], word - 1));
+        sent_check(nrs[index], word, count, count_wrong, status_wrong);
+      end
+      $display("slice count at NR = %0d: SLICE_COUNT wrong in %0d of %0d reads, STATUS in %0d", nrs[index],
+               count_wrong, nrs[index] + 1, status_wrong);
+    end
+
+    check_counters("slice count sent");
+  endtask
--- a/tb/tonlesap_fec_tb.sv
+++ b/tb/tonlesap_fec_tb.sv
@@ -1107,8 +1107,8 @@
 
     // Crossing start-up after rst_n
     // rst_n rises 5 ns after a pclk edge, so the clk end is up before the second pclk edge. The pclk end
-    // leaves reset at that edge and needs two more to see the clk end, so an access whose setup phase ends
-    // at the fourth edge must still be refused at once.
+    // leaves reset at the first edge, through a falling and a rising edge, and needs two more to see the clk
+    // end, so an access whose setup phase ends at the third edge must still be refused at once.
     @(posedge pclk);
     #(5.0);
     waits_checked = 1'b0;
@@ -1116,11 +1116,11 @@
     repeat (5) @(posedge pclk);
     #(5.0);
     core_reset_end();
-    repeat (2) @(posedge pclk);
+    repeat (1) @(posedge pclk);
     #(1.0);
     apb_transfer(1'b0, ADDR_STATUS, 32'd0, data, error, completed);
     if (!completed || !error || last_wait_states != 0) begin
-      fail($sformatf("STATUS at the fourth pclk edge after rst_n: completed %b, pslverr %b, %0d wait states",
+      fail($sformatf("STATUS at the third pclk edge after rst_n: completed %b, pslverr %b, %0d wait states",
                      completed, error, last_wait_states));
     end
     if ($realtime - core_reset_release_ns < CROSSING_UP_NS) begin
@@ -1342,8 +1342,9 @@
       join
       first_assert_ns = kind == 0 || apb_first ? apb_reset_assert_ns : core_reset_assert_ns;
 
-      // Completion against the reset; a response already registered may still end its access
-      if (completed && !error && done_ns > first_assert_ns + PCLK_PERIOD_NS && kind != 0) begin
+      // Completion against the reset; an answer taken before the core reset reaches the pclk end, through a
+      // falling and a rising edge, may still end its access, which the master sees one edge later
+      if (completed && !error && done_ns > first_assert_ns + 2.5 * PCLK_PERIOD_NS && kind != 0) begin
         fail($sformatf("iteration %0d: access to %03h completed without pslverr %0.3f ns after the core reset fell",
                        iterations, address, done_ns - first_assert_ns));
       end
@@ -1538,6 +1539,7 @@
   `include "eco2_tests.svh"
   `include "eco3_tests.svh"
   `include "eco4_tests.svh"
+  `include "eco5_tests.svh"
 
   // Main sequence
   initial begin
@@ -1633,6 +1635,11 @@
     end
     -> test_start;
     @(test_done);
+
+    // The runs are all taken, so ECO 5's test follows the small blocks
+    if (test_name == "small_blocks") begin
+      run_slice_count_sent();
+    end
     eco1_checks();
     eco2_checks();
     eco3_checks();
