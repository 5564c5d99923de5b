// AXI4-Stream slave for source slices, writing word i of a slice to symbol source_base + i
//
// Accepted words pass through a four-entry queue whose head drives the bank write request, so
// s_axis_tready never waits on the grant. A slice whose TLAST is not on word K-1 is dropped through its
// TLAST. After the last write of a good slice is granted, fill_done is pulsed and tready stays low for
// that cycle, so the next slice is only taken once slot_free refers to the next slot.
module fec_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // Stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Control
  input  logic        sched_valid,
  input  logic        hold,
  input  logic [8:0]  k,
  input  logic [8:0]  source_base,
  input  logic        slot_free,

  // Bank writes
  output logic        wr_valid,
  output logic [8:0]  wr_sym,
  output logic [31:0] wr_data,
  input  logic        wr_grant,

  // Status
  output logic        fill_done,
  output logic        slice_dropped,
  output logic        busy
);

  localparam int DEPTH = 4;

  logic        running;
  logic        dropping;
  logic        closing;
  logic [8:0]  word_index;
  logic [8:0]  last_index;
  logic        accept;
  logic        word_is_last;
  logic        push;
  logic        pop;
  logic [2:0]  target;

  // Write queue, entry 0 is the head
  logic [2:0]  count;
  logic [31:0] queue_data [DEPTH];
  logic [8:0]  queue_sym  [DEPTH];
  logic        queue_last [DEPTH];

  assign s_axis_tready = running && sched_valid && slot_free && !hold && !closing && (count != 3'(DEPTH));
  assign accept        = s_axis_tvalid && s_axis_tready;
  assign last_index    = k - 1'b1;
  assign word_is_last  = (word_index == last_index);

  // Only words before K-1 without TLAST and word K-1 with it are queued, so a dropped slice never
  // writes past the source symbols
  assign push = accept && !dropping && (word_is_last == s_axis_tlast);

  assign wr_valid = (count != '0);
  assign wr_sym   = queue_sym[0];
  assign wr_data  = queue_data[0];
  assign pop      = wr_valid && wr_grant;
  assign target   = pop ? count - 1'b1 : count;

  assign busy = (word_index != '0) || dropping || closing || (count != '0);

  // Slice framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      dropping      <= 1'b0;
      closing       <= 1'b0;
      word_index    <= '0;
      fill_done     <= 1'b0;
      slice_dropped <= 1'b0;
    end else begin
      running       <= 1'b1;
      fill_done     <= 1'b0;
      slice_dropped <= 1'b0;

      if (accept) begin
        if (dropping) begin
          if (s_axis_tlast) begin
            dropping      <= 1'b0;
            slice_dropped <= 1'b1;
          end
        end else if (word_is_last) begin
          word_index <= '0;
          if (s_axis_tlast) begin
            closing <= 1'b1;
          end else begin
            dropping <= 1'b1;
          end
        end else if (s_axis_tlast) begin
          word_index    <= '0;
          slice_dropped <= 1'b1;
        end else begin
          word_index <= word_index + 1'b1;
        end
      end

      if (pop && queue_last[0]) begin
        fill_done <= 1'b1;
      end
      if (fill_done) begin
        closing <= 1'b0;
      end
    end
  end

  // Queue, shifting towards the head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_last[entry] <= 1'b0;
        queue_data[entry] <= '0;
        queue_sym[entry]  <= '0;
      end
    end else begin
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end

      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && (3'(entry) == target)) begin
          queue_last[entry] <= word_is_last;
          queue_data[entry] <= s_axis_tdata;
          queue_sym[entry]  <= source_base + word_index;
        end else if (pop && entry < DEPTH - 1) begin
          queue_last[entry] <= queue_last[entry+1];
          queue_data[entry] <= queue_data[entry+1];
          queue_sym[entry]  <= queue_sym[entry+1];
        end
      end
    end
  end

  // The queue never overflows or underflows
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == '0));

endmodule
