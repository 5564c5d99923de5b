// Trip and LT row generator of RFC 5053, sections 5.4.4.2 and 5.4.4.4
//
// On a parameter start we compute A and B from J with a sequential multiply-add modulo 65521, one
// multiplier bit a cycle. Each row then forms Y the same way, reads the six table words of Rand for
// i = 0, 1 and 2, and reduces the two 32-bit values modulo L'-1 and L' in parallel. The row is then
// stepped through b = (b + a) mod L', emitting one column index a cycle whenever b is below L.
module fec_tuple_lt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  j,
  input  logic [8:0]  l,
  input  logic [8:0]  lp,
  input  logic        coef_start,
  output logic        coef_ready,
  input  logic        row_start,
  input  logic [8:0]  esi,
  output logic        col_valid,
  output logic [8:0]  col,
  output logic        col_last,
  output logic [5:0]  degree,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data
);

  localparam logic [17:0] MODULUS   = 18'd65521;
  localparam logic [15:0] A_FACTOR  = 16'd997;
  localparam logic [15:0] A_OFFSET  = 16'd53591;
  localparam logic [15:0] B_FACTOR  = 16'd10267;
  localparam int          MUL_STEPS = 11;

  typedef enum logic [2:0] {
    IDLE,
    COEF_A,
    COEF_B,
    ROW_Y,
    READ,
    DIVIDE,
    STREAM
  } state_t;

  state_t      state;
  logic [15:0] coef_a;
  logic [15:0] coef_b;
  logic [15:0] y;

  // Multiply-add modulo 65521, eleven doubling steps then one addition
  logic [15:0] acc;
  logic [15:0] multiplicand;
  logic [10:0] multiplier;
  logic [15:0] addend;
  logic [3:0]  mul_count;
  logic        mul_add;
  logic [17:0] mul_sum;
  logic [17:0] mul_minus_q;
  logic [17:0] mul_minus_2q;
  logic [15:0] mul_result;

  always_comb begin
    if (!mul_add) begin
      mul_sum = {1'b0, acc, 1'b0};
      if (multiplier[MUL_STEPS-1]) begin
        mul_sum = mul_sum + {2'b0, multiplicand};
      end
    end else begin
      mul_sum = {2'b0, acc} + {2'b0, addend};
    end
  end

  assign mul_minus_q  = mul_sum - MODULUS;
  assign mul_minus_2q = mul_sum - (MODULUS << 1);

  always_comb begin
    if (!mul_minus_2q[17]) begin
      mul_result = mul_minus_2q[15:0];
    end else if (!mul_minus_q[17]) begin
      mul_result = mul_minus_q[15:0];
    end else begin
      mul_result = mul_sum[15:0];
    end
  end

  // Table reads in flight, three stages to the wrapper's read register
  logic [2:0]  read_index;
  logic [2:0]  tag_valid;
  logic [2:0]  tag_index [3];
  logic [31:0] v0_word;
  logic [31:0] rand_value;
  logic [19:0] v_value;
  logic        capture;

  assign capture    = tag_valid[2];
  assign rand_value = v0_word ^ rd_data[63:32];

  // Rand for i = 1 and i = 2. Both run 32 cycles and the second starts two cycles later, so its
  // done covers both.
  logic       mod_a_start;
  logic       mod_b_start;
  logic       mod_b_done;
  logic [8:0] mod_a_remainder;
  logic [8:0] mod_b_remainder;
  logic [8:0] lp_minus_one;

  assign mod_a_start = capture && (tag_index[2] == 3'd3);
  assign mod_b_start = capture && (tag_index[2] == 3'd5);

  fec_tuple_mod #(
    .DIVIDEND_BITS (32),
    .DIVISOR_BITS  (9)
  ) u_mod_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mod_a_start),
    .dividend  (rand_value),
    .divisor   (lp_minus_one),
    .done      (),
    .remainder (mod_a_remainder)
  );

  fec_tuple_mod #(
    .DIVIDEND_BITS (32),
    .DIVISOR_BITS  (9)
  ) u_mod_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (mod_b_start),
    .dividend  (rand_value),
    .divisor   (lp),
    .done      (mod_b_done),
    .remainder (mod_b_remainder)
  );

  // Deg(v), section 5.4.4.2
  logic [5:0] deg_value;

  always_comb begin
    if (v_value < 20'd10241) begin
      deg_value = 6'd1;
    end else if (v_value < 20'd491582) begin
      deg_value = 6'd2;
    end else if (v_value < 20'd712794) begin
      deg_value = 6'd3;
    end else if (v_value < 20'd831695) begin
      deg_value = 6'd4;
    end else if (v_value < 20'd948446) begin
      deg_value = 6'd10;
    end else if (v_value < 20'd1032189) begin
      deg_value = 6'd11;
    end else begin
      deg_value = 6'd40;
    end
  end

  // Column stepping
  logic [8:0] step_a;
  logic [8:0] column;
  logic [9:0] column_sum;
  logic [9:0] column_wrap;
  logic [8:0] column_next;
  logic [5:0] emitted;

  assign column_sum  = {1'b0, column} + {1'b0, step_a};
  assign column_wrap = column_sum - {1'b0, lp};

  always_comb begin
    if (column_wrap[9]) begin
      column_next = column_sum[8:0];
    end else begin
      column_next = column_wrap[8:0];
    end
  end

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      coef_ready <= 1'b0;
      col_valid  <= 1'b0;
      col_last   <= 1'b0;
      col        <= '0;
      degree     <= '0;
      rd_en      <= 1'b0;
      rd_addr    <= '0;
      read_index <= '0;
      mul_count  <= '0;
      mul_add    <= 1'b0;
      emitted    <= '0;
    end else begin
      col_valid <= 1'b0;
      col_last  <= 1'b0;
      rd_en     <= 1'b0;
      mul_add   <= (mul_count == 4'd1);
      if (coef_start) begin
        coef_ready <= 1'b0;
        mul_count  <= 4'(MUL_STEPS);
        mul_add    <= 1'b0;
        state      <= COEF_A;
      end else if (row_start) begin
        mul_count <= 4'(MUL_STEPS);
        mul_add   <= 1'b0;
        state     <= ROW_Y;
      end else begin
        case (state)
          COEF_A: begin
            mul_count <= mul_count - 1'b1;
            if (mul_add) begin
              mul_count <= 4'(MUL_STEPS);
              state     <= COEF_B;
            end
          end

          COEF_B: begin
            mul_count <= mul_count - 1'b1;
            if (mul_add) begin
              coef_ready <= 1'b1;
              state      <= IDLE;
            end
          end

          ROW_Y: begin
            mul_count <= mul_count - 1'b1;
            if (mul_add) begin
              read_index <= '0;
              state      <= READ;
            end
          end

          // V0 at Y + i and V1 at floor(Y / 256) + i, for i = 0, 1, 2
          READ: begin
            rd_en      <= 1'b1;
            read_index <= read_index + 1'b1;
            if (read_index[0]) begin
              rd_addr <= y[15:8] + 8'(read_index[2:1]);
            end else begin
              rd_addr <= y[7:0] + 8'(read_index[2:1]);
            end
            if (read_index == 3'd5) begin
              state <= DIVIDE;
            end
          end

          DIVIDE: begin
            if (mod_b_done) begin
              emitted <= '0;
              if ({3'b0, deg_value} > l) begin
                degree <= l[5:0];
              end else begin
                degree <= deg_value;
              end
              state <= STREAM;
            end
          end

          STREAM: begin
            if (column < l) begin
              col_valid <= 1'b1;
              col       <= column;
              emitted   <= emitted + 1'b1;
              if (emitted == degree - 1'b1) begin
                col_last <= 1'b1;
                state    <= IDLE;
              end
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (coef_start) begin
      acc          <= '0;
      multiplicand <= A_FACTOR;
      multiplier   <= {1'b0, j};
      addend       <= A_OFFSET;
    end else if (row_start) begin
      acc          <= '0;
      multiplicand <= coef_a;
      multiplier   <= {2'b0, esi};
      addend       <= coef_b;
      lp_minus_one <= lp - 1'b1;
    end else if (state == COEF_A && mul_add) begin
      coef_a       <= mul_result;
      acc          <= '0;
      multiplicand <= B_FACTOR;
      multiplier   <= {1'b0, j} + 1'b1;
      addend       <= '0;
    end else if (state == COEF_B && mul_add) begin
      coef_b <= mul_result;
    end else if (state == ROW_Y && mul_add) begin
      y <= mul_result;
    end else if (state == COEF_A || state == COEF_B || state == ROW_Y) begin
      acc        <= mul_result;
      multiplier <= multiplier << 1;
    end

    if (state == DIVIDE && mod_b_done) begin
      step_a <= mod_a_remainder + 1'b1;
      column <= mod_b_remainder;
    end else if (state == STREAM) begin
      column <= column_next;
    end

    if (capture && !tag_index[2][0]) begin
      v0_word <= rd_data[31:0];
    end
    if (capture && tag_index[2] == 3'd1) begin
      v_value <= rand_value[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_index[stage] <= '0;
      end
    end else begin
      tag_valid    <= {tag_valid[1:0], state == READ && !coef_start && !row_start};
      tag_index[0] <= read_index;
      tag_index[1] <= tag_index[0];
      tag_index[2] <= tag_index[1];
    end
  end

endmodule
