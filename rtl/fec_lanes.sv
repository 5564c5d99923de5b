// Two XOR lanes of the replay engine: operand crossbar from the eight bank ports, forwarding from
// the three result registers, and the write-back registers that drive the bank ports. Lane 0 carries
// the older op of an issued pair. Port and forward selects arrive with the op from the issue stage,
// so the EX stage is a one-hot mux, an XOR and the result register.
module fec_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot,

  // Issue registers
  input  logic [1:0]   iss_valid,
  input  logic [1:0]   iss_xor,
  input  logic [17:0]  iss_dst,
  input  logic [5:0]   iss_src_port,
  input  logic [5:0]   iss_dst_port,
  input  logic [11:0]  iss_fwd_src,
  input  logic [11:0]  iss_fwd_dst,
  input  logic [1:0]   iss_wr_port_b,

  // Read data captured at the bank pins
  input  logic [255:0] bank_rdata,

  // In-flight writers for the forward selects
  output logic [1:0]   ra_valid,
  output logic [17:0]  ra_dst,
  output logic [1:0]   ex_valid,
  output logic [17:0]  ex_dst,

  // Ports written two edges ahead, by the ops now in the RA stage
  output logic [7:0]   ra_wr_ports,

  // Write-back to the bank ports
  output logic [15:0]  wb_sel,
  output logic [19:0]  wb_row,
  output logic [63:0]  wb_data,

  output logic         lanes_empty
);

  // RA stage: the ops wait while the banks read
  logic [1:0]  ra_xor;
  logic [5:0]  ra_src_port;
  logic [5:0]  ra_dst_port;
  logic [11:0] ra_fwd_src;
  logic [11:0] ra_fwd_dst;
  logic [1:0]  ra_wr_port_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ra_valid     <= '0;
      ra_xor       <= '0;
      ra_dst       <= '0;
      ra_src_port  <= '0;
      ra_dst_port  <= '0;
      ra_fwd_src   <= '0;
      ra_fwd_dst   <= '0;
      ra_wr_port_b <= '0;
    end else begin
      ra_valid     <= iss_valid;
      ra_xor       <= iss_xor;
      ra_dst       <= iss_dst;
      ra_src_port  <= iss_src_port;
      ra_dst_port  <= iss_dst_port;
      ra_fwd_src   <= iss_fwd_src;
      ra_fwd_dst   <= iss_fwd_dst;
      ra_wr_port_b <= iss_wr_port_b;
    end
  end

  // Write ports of the RA stage
  logic [7:0]  ra_wr_sel  [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 8; p++) begin
        ra_wr_sel[l][p] = ra_valid[l] && {ra_dst[9*l +: 2], ra_wr_port_b[l]} == p[2:0];
      end
    end
  end

  assign ra_wr_ports = ra_wr_sel[0] | ra_wr_sel[1];

  // EX stage registers, with the port selects decoded one-hot
  logic [1:0]  ex_xor;
  logic [7:0]  ex_src_sel [2];
  logic [7:0]  ex_dst_sel [2];
  logic [5:0]  ex_fwd_src [2];
  logic [5:0]  ex_fwd_dst [2];
  logic [7:0]  ex_wr_sel  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_valid <= '0;
      ex_xor   <= '0;
      ex_dst   <= '0;
      for (int l = 0; l < 2; l++) begin
        ex_src_sel[l] <= '0;
        ex_dst_sel[l] <= '0;
        ex_fwd_src[l] <= '0;
        ex_fwd_dst[l] <= '0;
        ex_wr_sel[l]  <= '0;
      end
    end else begin
      ex_valid <= ra_valid;
      ex_xor   <= ra_xor;
      ex_dst   <= ra_dst;
      for (int l = 0; l < 2; l++) begin
        ex_fwd_src[l] <= ra_fwd_src[6*l +: 6];
        ex_fwd_dst[l] <= ra_fwd_dst[6*l +: 6];
        ex_wr_sel[l]  <= ra_wr_sel[l];
        for (int p = 0; p < 8; p++) begin
          ex_src_sel[l][p] <= ra_valid[l] && ra_fwd_src[6*l +: 6] == '0 && ra_src_port[3*l +: 3] == p[2:0];
          ex_dst_sel[l][p] <= ra_valid[l] && ra_xor[l] && ra_fwd_dst[6*l +: 6] == '0
                              && ra_dst_port[3*l +: 3] == p[2:0];
        end
      end
    end
  end

  // Crossbar, forwarding and XOR
  logic [31:0] result_ex  [2];
  logic [31:0] result_wb  [2];
  logic [31:0] result_wb1 [2];
  logic [31:0] operand_src [2];
  logic [31:0] operand_dst [2];
  logic [31:0] result [2];

  function automatic logic [31:0] pick_word(input logic [7:0] port_sel, input logic [255:0] rdata,
                                            input logic [5:0] fwd_sel,
                                            input logic [31:0] ex0, input logic [31:0] ex1,
                                            input logic [31:0] wb0, input logic [31:0] wb1,
                                            input logic [31:0] late0, input logic [31:0] late1);
    logic [31:0] word;
    word = '0;
    for (int p = 0; p < 8; p++) begin
      word = word | ({32{port_sel[p]}} & rdata[32*p +: 32]);
    end
    word = word | ({32{fwd_sel[0]}} & ex0) | ({32{fwd_sel[1]}} & ex1);
    word = word | ({32{fwd_sel[2]}} & wb0) | ({32{fwd_sel[3]}} & wb1);
    word = word | ({32{fwd_sel[4]}} & late0) | ({32{fwd_sel[5]}} & late1);
    return word;
  endfunction

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      operand_src[l] = pick_word(ex_src_sel[l], bank_rdata, ex_fwd_src[l], result_ex[0], result_ex[1],
                                 result_wb[0], result_wb[1], result_wb1[0], result_wb1[1]);
      operand_dst[l] = pick_word(ex_dst_sel[l], bank_rdata, ex_fwd_dst[l], result_ex[0], result_ex[1],
                                 result_wb[0], result_wb[1], result_wb1[0], result_wb1[1]);
      result[l] = ex_xor[l] ? (operand_dst[l] ^ operand_src[l]) : operand_src[l];
    end
  end

  // Result registers, shifted every cycle for forwarding
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      result_ex[l]  <= result[l];
      result_wb[l]  <= result_ex[l];
      result_wb1[l] <= result_wb[l];
    end
  end

  // Write-back selects and rows
  logic [1:0] wb_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= '0;
      wb_sel   <= '0;
      wb_row   <= '0;
    end else begin
      wb_valid <= ex_valid;
      for (int p = 0; p < 8; p++) begin
        wb_sel[2*p]   <= ex_wr_sel[0][p];
        wb_sel[2*p+1] <= ex_wr_sel[1][p];
      end
      wb_row <= {2'b00, slot, ex_dst[17:11], 2'b00, slot, ex_dst[8:2]};
    end
  end

  assign wb_data = {result_ex[1], result_ex[0]};

  assign lanes_empty = !(|ra_valid) && !(|ex_valid) && !(|wb_valid);

endmodule
