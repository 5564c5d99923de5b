// Kit SRAM macros reduced to their DOUT registers, for the equivalence proofs

// As in the kit's model DOUT loads only on an edge with MEN and REN high. The wrappers drive REN with
// MEN && !WEN, so a write leaves DOUT as it was. The loaded value is free: the proof harness drives
// a_read_value and b_read_value from miter inputs that both revisions share.

module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [9:0] A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [9:0] A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic B_CLK,
  input  logic B_MEN,
  input  logic B_WEN,
  input  logic B_REN,
  input  logic [9:0] B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic B_BIST_CLK,
  input  logic B_BIST_EN,
  input  logic B_BIST_MEN,
  input  logic B_BIST_WEN,
  input  logic B_BIST_REN,
  input  logic [9:0] B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  logic [31:0] a_read_value;
  logic [31:0] b_read_value;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= a_read_value;
    end
  end
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      B_DOUT <= b_read_value;
    end
  end
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [9:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [9:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  logic [63:0] a_read_value;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= a_read_value;
    end
  end
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [7:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [7:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  logic [63:0] a_read_value;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= a_read_value;
    end
  end
endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [9:0] A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [9:0] A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  logic [31:0] a_read_value;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= a_read_value;
    end
  end
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [5:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [5:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  logic [63:0] a_read_value;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      A_DOUT <= a_read_value;
    end
  end
endmodule
