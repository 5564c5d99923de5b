// Sequential remainder, one dividend bit a cycle, MSB first
module fec_tuple_mod #(
  parameter int DIVIDEND_BITS = 32,
  parameter int DIVISOR_BITS  = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     done,
  output logic [DIVISOR_BITS-1:0]  remainder
);

  localparam int COUNT_BITS = 6;

  logic [DIVIDEND_BITS-1:0] shift;
  logic [COUNT_BITS-1:0]    count;
  logic                     running;
  logic [DIVISOR_BITS:0]    trial;
  logic [DIVISOR_BITS:0]    reduced;

  // The divisor must stay stable while running, and remainder < divisor keeps trial below 2 * divisor
  assign trial   = {remainder, shift[DIVIDEND_BITS-1]};
  assign reduced = trial - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count   <= COUNT_BITS'(DIVIDEND_BITS - 1);
      end else if (running) begin
        count <= count - 1'b1;
        if (count == '0) begin
          running <= 1'b0;
          done    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift     <= dividend;
      remainder <= '0;
    end else if (running) begin
      shift <= shift << 1;
      if (reduced[DIVISOR_BITS]) begin
        remainder <= trial[DIVISOR_BITS-1:0];
      end else begin
        remainder <= reduced[DIVISOR_BITS-1:0];
      end
    end
  end

endmodule
