// The kit's clock gate as a black box, the same cell in both revisions
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);
endmodule
