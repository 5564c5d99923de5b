// Code parameters S, H, H', L and L' of RFC 5053, section 5.4.2.3
//
// A start runs a sequential search. X is stepped until X(X-1) >= 2K, then S and L' are found by
// stepping a candidate upwards and testing it by trial division with the shared remainder unit, and H
// by a table of central binomial coefficients. Outputs are held from done until the next start.
module fec_tuple_params (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [8:0] k,
  input  logic       coef_ready,
  output logic       done,
  output logic [5:0] s,
  output logic [3:0] h,
  output logic [3:0] hp,
  output logic [8:0] l,
  output logic [8:0] lp
);

  typedef enum logic [2:0] {
    IDLE,
    FIND_X,
    PRIME_TEST,
    PRIME_WAIT,
    FIND_H,
    FINISH
  } state_t;

  state_t      state;
  logic [8:0]  k_value;
  logic [4:0]  x;
  logic [10:0] x_product;
  logic [8:0]  candidate;
  logic        finding_lp;
  logic [4:0]  trial_divisor;
  logic [8:0]  trial_square;
  logic        mod_start;
  logic        mod_done;
  logic [4:0]  mod_remainder;
  logic [9:0]  h_target;
  logic [9:0]  h_binomial;
  logic [1:0]  k_hundreds;

  // ceil(K / 100) for K up to 256
  always_comb begin
    if (k_value > 9'd200) begin
      k_hundreds = 2'd3;
    end else if (k_value > 9'd100) begin
      k_hundreds = 2'd2;
    end else begin
      k_hundreds = 2'd1;
    end
  end

  // choose(H, ceil(H/2)), saturated past H = 12
  always_comb begin
    case (h)
      4'd0:    h_binomial = 10'd1;
      4'd1:    h_binomial = 10'd1;
      4'd2:    h_binomial = 10'd2;
      4'd3:    h_binomial = 10'd3;
      4'd4:    h_binomial = 10'd6;
      4'd5:    h_binomial = 10'd10;
      4'd6:    h_binomial = 10'd20;
      4'd7:    h_binomial = 10'd35;
      4'd8:    h_binomial = 10'd70;
      4'd9:    h_binomial = 10'd126;
      4'd10:   h_binomial = 10'd252;
      4'd11:   h_binomial = 10'd462;
      default: h_binomial = 10'd924;
    endcase
  end

  assign h_target = {1'b0, k_value} + {4'b0, s};

  fec_tuple_mod #(
    .DIVIDEND_BITS (9),
    .DIVISOR_BITS  (5)
  ) u_trial (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mod_start),
    .dividend  (candidate),
    .divisor   (trial_divisor),
    .done      (mod_done),
    .remainder (mod_remainder)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      done          <= 1'b0;
      mod_start     <= 1'b0;
      k_value       <= '0;
      x             <= '0;
      x_product     <= '0;
      candidate     <= '0;
      finding_lp    <= 1'b0;
      trial_divisor <= '0;
      trial_square  <= '0;
      s             <= '0;
      h             <= '0;
      hp            <= '0;
      l             <= '0;
      lp            <= '0;
    end else begin
      done      <= 1'b0;
      mod_start <= 1'b0;
      if (start) begin
        k_value   <= k;
        x         <= 5'd1;
        x_product <= '0;
        state     <= FIND_X;
      end else begin
        case (state)
          // X(X-1) >= 2K, then the first candidate for S
          FIND_X: begin
            if (x_product >= {1'b0, k_value, 1'b0}) begin
              candidate     <= 9'(x) + 9'(k_hundreds);
              finding_lp    <= 1'b0;
              trial_divisor <= 5'd2;
              trial_square  <= 9'd4;
              state         <= PRIME_TEST;
            end else begin
              x_product <= x_product + {5'b0, x, 1'b0};
              x         <= x + 1'b1;
            end
          end

          // Trial division up to the square root of the candidate
          PRIME_TEST: begin
            if (trial_square > candidate) begin
              if (finding_lp) begin
                lp    <= candidate;
                state <= FINISH;
              end else begin
                s     <= candidate[5:0];
                h     <= 4'd1;
                state <= FIND_H;
              end
            end else begin
              mod_start <= 1'b1;
              state     <= PRIME_WAIT;
            end
          end

          PRIME_WAIT: begin
            if (mod_done) begin
              if (mod_remainder == '0) begin
                candidate     <= candidate + 1'b1;
                trial_divisor <= 5'd2;
                trial_square  <= 9'd4;
              end else begin
                trial_divisor <= trial_divisor + 1'b1;
                trial_square  <= trial_square + {3'b0, trial_divisor, 1'b0} + 1'b1;
              end
              state <= PRIME_TEST;
            end
          end

          // Smallest H with enough half-row codes, then L and the search for L'
          FIND_H: begin
            if (h_binomial >= h_target) begin
              hp            <= (h + 1'b1) >> 1;
              l             <= k_value + 9'(s) + 9'(h);
              candidate     <= k_value + 9'(s) + 9'(h);
              finding_lp    <= 1'b1;
              trial_divisor <= 5'd2;
              trial_square  <= 9'd4;
              state         <= PRIME_TEST;
            end else begin
              h <= h + 1'b1;
            end
          end

          FINISH: begin
            if (coef_ready) begin
              done  <= 1'b1;
              state <= IDLE;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

endmodule
