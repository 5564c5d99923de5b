// AXI4-Stream master for repair slices, reading symbols 320 .. 320+NR-1 of each replayed slot
//
// Reads are issued only while the queue and the reads in flight leave room, so returning data always
// finds an entry. The queue shifts towards entry 0, which drives the stream pins. send_done is pulsed once the last word of a slice is back from the bank, which frees
// the slot while its words may still be waiting in the queue.
module fec_egress (
  input  logic        clk,
  input  logic        rst_n,

  // Stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Control
  input  logic [6:0]  nr,
  input  logic        slot_ready,

  // Bank reads
  output logic        rd_valid,
  output logic [8:0]  rd_sym,
  input  logic        rd_grant,
  input  logic        rd_data_valid,
  input  logic [31:0] rd_data,

  // Status
  output logic        send_done,
  output logic        busy
);

  localparam int          DEPTH       = 8;
  localparam int          READ_CYCLES = 4;
  localparam logic [8:0]  REPAIR_BASE = 9'd320;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    DONE
  } state_t;

  state_t     state;
  logic [6:0] remaining;
  logic [3:0] reserved;
  logic       issue;

  // Reads in flight, in grant order
  logic [READ_CYCLES-1:0] flight_valid;
  logic [READ_CYCLES-1:0] flight_last;

  // Queue, entry 0 drives the stream
  logic [31:0] queue_data [DEPTH];
  logic        queue_last [DEPTH];
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic [3:0]  target;
  logic        push;
  logic        pop;

  assign rd_valid = (state == READ) && (reserved != 4'(DEPTH));
  assign issue    = rd_valid && rd_grant;
  assign push     = rd_data_valid;
  assign pop      = m_axis_tvalid && m_axis_tready;
  assign target   = pop ? count - 1'b1 : count;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  assign m_axis_tdata = queue_data[0];
  assign m_axis_tlast = queue_last[0];

  assign busy = (state != IDLE) || m_axis_tvalid;

  // Slice control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      remaining <= '0;
      rd_sym    <= '0;
      send_done <= 1'b0;
    end else begin
      send_done <= 1'b0;
      case (state)
        IDLE: begin
          if (slot_ready) begin
            remaining <= nr;
            rd_sym    <= REPAIR_BASE;
            state     <= READ;
          end
        end

        READ: begin
          if (remaining == '0) begin
            state <= DRAIN;
          end else if (issue) begin
            remaining <= remaining - 1'b1;
            rd_sym    <= rd_sym + 1'b1;
            if (remaining == 7'd1) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (flight_valid == '0) begin
            send_done <= 1'b1;
            state     <= DONE;
          end
        end

        // One idle cycle lets slot_ready follow send_done
        DONE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Queue entries plus reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved     <= '0;
      flight_valid <= '0;
      flight_last  <= '0;
    end else begin
      if (issue && !pop) begin
        reserved <= reserved + 1'b1;
      end else if (pop && !issue) begin
        reserved <= reserved - 1'b1;
      end
      flight_valid <= {flight_valid[READ_CYCLES-2:0], issue};
      flight_last  <= {flight_last[READ_CYCLES-2:0], issue && (remaining == 7'd1)};
    end
  end

  // Queue occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      m_axis_tvalid <= 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_last[entry] <= 1'b0;
        queue_data[entry] <= '0;
      end
    end else begin
      count         <= count_next;
      m_axis_tvalid <= (count_next != '0);
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && (4'(entry) == target)) begin
          queue_last[entry] <= flight_last[READ_CYCLES-1];
          queue_data[entry] <= rd_data;
        end else if (pop && entry < DEPTH - 1) begin
          queue_last[entry] <= queue_last[entry+1];
          queue_data[entry] <= queue_data[entry+1];
        end
      end
    end
  end

  // Read data returns exactly four cycles after its grant, and never finds the queue full
  assert property (@(posedge clk) disable iff (!rst_n) rd_data_valid == flight_valid[READ_CYCLES-1]);
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 4'(DEPTH)));

endmodule
