// Gray codes with exactly H' bits set, in order (RFC 5053, section 5.4.2.3)
//
// The search tests two counter values a cycle. A found code is held until the next start or next
// request, and the search then resumes from the following counter value.
module fec_tuple_gray (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  hp,
  input  logic        start,
  input  logic        next,
  output logic        valid,
  output logic [10:0] code
);

  logic [10:0] count;
  logic        searching;
  logic [10:0] count_odd;
  logic [10:0] code_even;
  logic [10:0] code_odd;
  logic        match_even;
  logic        match_odd;

  assign count_odd = count + 1'b1;
  assign code_even = count ^ (count >> 1);
  assign code_odd  = count_odd ^ (count_odd >> 1);

  function automatic logic [3:0] ones(input logic [10:0] value);
    ones = '0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      ones = ones + 4'(value[bit_index]);
    end
  endfunction

  assign match_even = (ones(code_even) == hp);
  assign match_odd  = (ones(code_odd) == hp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      searching <= 1'b0;
      valid     <= 1'b0;
      code      <= '0;
    end else if (start) begin
      count     <= '0;
      searching <= 1'b1;
      valid     <= 1'b0;
    end else if (next) begin
      count     <= count + 1'b1;
      searching <= 1'b1;
      valid     <= 1'b0;
    end else if (searching) begin
      if (match_even) begin
        code      <= code_even;
        valid     <= 1'b1;
        searching <= 1'b0;
      end else if (match_odd) begin
        code      <= code_odd;
        count     <= count_odd;
        valid     <= 1'b1;
        searching <= 1'b0;
      end else begin
        count <= count + 11'd2;
      end
    end
  end

endmodule
