// LDPC rows of one source column, stepped incrementally (RFC 5053, section 5.4.2.3)
module fec_tuple_ldpc (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] s,
  input  logic       start,
  input  logic       next,
  output logic [5:0] row0,
  output logic [5:0] row1,
  output logic [5:0] row2
);

  logic [5:0] step;
  logic [5:0] s_minus_one;
  logic [5:0] step_next;
  logic [6:0] step_double;
  logic [6:0] step_double_wrap;

  assign s_minus_one = s - 1'b1;

  // a cycles through 1 .. S-1 as floor(i / S) advances
  always_comb begin
    if (step == s_minus_one) begin
      step_next = 6'd1;
    end else begin
      step_next = step + 1'b1;
    end
  end

  assign step_double      = {step_next, 1'b0};
  assign step_double_wrap = step_double - {1'b0, s};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      row0 <= '0;
      row1 <= '0;
      row2 <= '0;
    end else if (start) begin
      step <= 6'd1;
      row0 <= 6'd0;
      row1 <= 6'd1;
      row2 <= 6'd2;
    end else if (next) begin
      if (row0 == s_minus_one) begin
        step <= step_next;
        row0 <= 6'd0;
        row1 <= step_next;
        if (step_double_wrap[6]) begin
          row2 <= step_double[5:0];
        end else begin
          row2 <= step_double_wrap[5:0];
        end
      end else begin
        row0 <= row0 + 1'b1;
        if (row1 == s_minus_one) begin
          row1 <= 6'd0;
        end else begin
          row1 <= row1 + 1'b1;
        end
        if (row2 == s_minus_one) begin
          row2 <= 6'd0;
        end else begin
          row2 <= row2 + 1'b1;
        end
      end
    end
  end

endmodule
