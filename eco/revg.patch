Revision G on top of revision F: the symbol bank wrapper on the kit's 256x32 two-port macro, addressed by the row's lower 8 bits with an assertion that the upper two are 0 on an enabled port, and the ID register reads 0x5246_0500 (Register map, ID; Derivative with smaller symbol banks, revision G)
--- a/rtl/fec_apb_regs.sv
+++ b/rtl/fec_apb_regs.sv
@@ -26,7 +26,7 @@
   input  logic        core_up
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5246_0400;
+  localparam logic [31:0] ID_VALUE = 32'h5246_0500;
 
   typedef enum logic [1:0] {
     IDLE,
--- a/rtl/fec_sram_2p_1024x32.sv
+++ b/rtl/fec_sram_2p_1024x32.sv
@@ -1,4 +1,7 @@
-// Two-port 1024x32 symbol bank; each port has its read data captured at the pin edge
+// Two-port symbol bank of revision G on the kit's 256x32 macro; each port has its read data captured at the pin
+// edge. The module keeps revision F's name and 10-bit row ports, so that its callers stay revision F's text: every
+// row they drive is {2'b00, slot, symbol[8:2]}, so the macro takes the row's lower 8 bits, and an assertion
+// fails a run in which either upper bit is 1 on an enabled port.
 module fec_sram_2p_1024x32 (
   input  logic        clk,
   input  logic        rst_n,
@@ -19,12 +22,12 @@
   logic [31:0] b_dout;
 
   // DLY must be tied high and BIST is unused
-  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (a_men),
     .A_WEN       (a_wen),
     .A_REN       (a_men && !a_wen),
-    .A_ADDR      (a_addr),
+    .A_ADDR      (a_addr[7:0]),
     .A_DIN       (a_wdata),
     .A_DLY       (1'b1),
     .A_DOUT      (a_dout),
@@ -34,14 +37,14 @@
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (10'd0),
+    .A_BIST_ADDR (8'd0),
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
     .B_CLK       (clk),
     .B_MEN       (b_men),
     .B_WEN       (b_wen),
     .B_REN       (b_men && !b_wen),
-    .B_ADDR      (b_addr),
+    .B_ADDR      (b_addr[7:0]),
     .B_DIN       (b_wdata),
     .B_DLY       (1'b1),
     .B_DOUT      (b_dout),
@@ -51,11 +54,15 @@
     .B_BIST_MEN  (1'b0),
     .B_BIST_WEN  (1'b0),
     .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (10'd0),
+    .B_BIST_ADDR (8'd0),
     .B_BIST_DIN  (32'd0),
     .B_BIST_BM   (32'd0)
   );
 
+  // Rows 256 to 1,023 do not exist in this macro: an enabled port never addresses them
+  assert property (@(posedge clk) a_men |-> a_addr[9:8] == 2'b00);
+  assert property (@(posedge clk) b_men |-> b_addr[9:8] == 2'b00);
+
   // The macro's clock-to-DOUT leaves no room for logic, so DOUT goes straight into these registers.
   logic a_read_q;
   logic a_capture_clk_en;
--- a/tb/eco3_tests.svh
+++ b/tb/eco3_tests.svh
@@ -1,5 +1,5 @@
   // Revision D1: a write of any value clears DROP_COUNT
-  localparam logic [31:0] REVD1_ID        = 32'h5246_0400;
+  localparam logic [31:0] REVD1_ID        = 32'h5246_0500;
   localparam int          DROP_SATURATED  = 65535;
   localparam int          CLEAR_RETRIES   = 20;
 
--- a/tb/eco4_tests.svh
+++ b/tb/eco4_tests.svh
@@ -1,6 +1,6 @@
   // Revision E1: the cause of a dropped slice in STATUS, bit 7 for a TLAST before word K-1 and bit 8 for word
   // K-1 without TLAST
-  localparam logic [31:0] REVE1_ID     = 32'h5246_0400;
+  localparam logic [31:0] REVE1_ID     = 32'h5246_0500;
   localparam int          STATUS_EARLY = 7;
   localparam int          STATUS_LATE  = 8;
   localparam logic [31:0] EARLY_BIT    = 32'h080;
--- a/tb/tonlesap_fec_tb.sv
+++ b/tb/tonlesap_fec_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ADDR_TABLE_INDEX = 12'h020;
   localparam logic [11:0] ADDR_TABLE_V0    = 12'h024;
   localparam logic [11:0] ADDR_TABLE_V1    = 12'h028;
-  localparam logic [31:0] ID_VALUE         = 32'h5246_0400;
+  localparam logic [31:0] ID_VALUE         = 32'h5246_0500;
 
   // STATUS fields
   localparam int STATUS_VALID  = 0;
