// Schedule fetch of the replay engine: reads words 0 upward, unpacks three ops a word into a queue and
// offers its two oldest ops to the issue window. A word is requested only when the queue has room for
// three ops from it and from every word still in flight. END stops the fetch; words already requested
// behind it are dropped.
module fec_sched_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         done,

  // Schedule read, one word a request
  output logic [1:0]   rd_men,
  output logic [9:0]   rd_addr,
  input  logic [127:0] sched_rdata,

  // Queue head for the window: {xor, dst[8:0], src[8:0]}
  output logic [1:0]   head_valid,
  output logic [18:0]  head_op0,
  output logic [18:0]  head_op1,
  input  logic [1:0]   head_take,

  output logic         drained
);

  localparam int DEPTH = 12;

  localparam logic [2:0] OP_XOR  = 3'd1;
  localparam logic [2:0] OP_COPY = 3'd2;
  localparam logic [2:0] OP_END  = 3'd3;

  logic        active;
  logic [10:0] word_addr;
  logic        req_done;
  logic        end_seen;
  logic [2:0]  rd_pending;
  logic [2:0]  rd_high;
  logic [2:0]  rd_last;
  logic [18:0] queue [DEPTH];
  logic [4:0]  count;

  // Unpack the arriving word
  logic [63:0] word;
  logic [20:0] field [3];
  logic [2:0]  push_op;
  logic        end_now;
  logic        arriving;

  always_comb begin
    arriving = rd_pending[2] && !end_seen;
    word = rd_high[2] ? sched_rdata[127:64] : sched_rdata[63:0];
    for (int i = 0; i < 3; i++) begin
      field[i] = word[21*i +: 21];
    end
    push_op[0] = arriving && (field[0][20:18] == OP_XOR || field[0][20:18] == OP_COPY);
    push_op[1] = arriving && field[0][20:18] != OP_END
                 && (field[1][20:18] == OP_XOR || field[1][20:18] == OP_COPY);
    push_op[2] = arriving && field[0][20:18] != OP_END && field[1][20:18] != OP_END
                 && (field[2][20:18] == OP_XOR || field[2][20:18] == OP_COPY);
    end_now = arriving && (field[0][20:18] == OP_END || field[1][20:18] == OP_END
                           || field[2][20:18] == OP_END || rd_last[2]);
  end

  // Pushed ops, closed up
  logic [18:0] unpacked [3];
  logic [18:0] pushed [3];
  logic [1:0]  push_count;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      unpacked[i] = {field[i][20:18] == OP_XOR, field[i][17:0]};
    end
    push_count = 2'(push_op[0]) + 2'(push_op[1]) + 2'(push_op[2]);
    pushed[0]  = push_op[0] ? unpacked[0] : (push_op[1] ? unpacked[1] : unpacked[2]);
    pushed[1]  = (push_op[0] && push_op[1]) ? unpacked[1] : unpacked[2];
    pushed[2]  = unpacked[2];
  end

  // Queue update for each possible take, the take itself arriving late from the window
  logic [18:0] queue_next [3][DEPTH];
  logic [4:0]  count_next [3];

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < DEPTH; k++) begin
        int rel;
        rel = k + t - int'(count);
        if (rel < 0) begin
          queue_next[t][k] = (k + t < DEPTH) ? queue[k+t] : '0;
        end else if (rel == 0) begin
          queue_next[t][k] = pushed[0];
        end else if (rel == 1) begin
          queue_next[t][k] = pushed[1];
        end else if (rel == 2) begin
          queue_next[t][k] = pushed[2];
        end else begin
          queue_next[t][k] = '0;
        end
      end
      count_next[t] = count - 5'(t) + 5'(push_count);
    end
  end

  // Request rule
  logic [3:0] in_flight;
  logic       request;

  always_comb begin
    in_flight = 4'(rd_pending[0]) + 4'(rd_pending[1]) + 4'(rd_pending[2]);
    request = active && !req_done && !end_seen && !end_now
              && 6'(count) + 6'd3 * (6'(in_flight) + 6'd1) <= 6'(DEPTH);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      word_addr  <= '0;
      req_done   <= 1'b0;
      end_seen   <= 1'b0;
      rd_pending <= '0;
      rd_high    <= '0;
      rd_last    <= '0;
      rd_men     <= '0;
      rd_addr    <= '0;
      count      <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        queue[k] <= '0;
      end
    end else begin
      rd_pending <= {rd_pending[1:0], request};
      rd_high    <= {rd_high[1:0], word_addr[10]};
      rd_last    <= {rd_last[1:0], word_addr == 11'h7FF};
      rd_men     <= {request && word_addr[10], request && !word_addr[10]};
      if (request) begin
        rd_addr   <= word_addr[9:0];
        word_addr <= word_addr + 11'd1;
        req_done  <= word_addr == 11'h7FF;
      end
      if (end_now) begin
        end_seen <= 1'b1;
      end
      case (head_take)
        2'b01: begin
          queue <= queue_next[1];
          count <= count_next[1];
        end
        2'b11: begin
          queue <= queue_next[2];
          count <= count_next[2];
        end
        default: begin
          queue <= queue_next[0];
          count <= count_next[0];
        end
      endcase
      if (done) begin
        active <= 1'b0;
      end else if (start) begin
        active    <= 1'b1;
        word_addr <= '0;
        req_done  <= 1'b0;
        end_seen  <= 1'b0;
      end
    end
  end

  assign head_valid = {count >= 5'd2, count != 5'd0};
  assign head_op0   = queue[0];
  assign head_op1   = queue[1];
  assign drained    = active && end_seen && count == 5'd0 && rd_pending == '0;

endmodule
