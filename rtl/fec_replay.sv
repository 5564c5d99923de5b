// Replay engine: runs the schedule on each 32-bit slice of a block held in the four symbol banks.
// Two slots take turns through fill, replay and send, so while one slot is replayed the other sends
// its slice and is then filled with the next. The slot control, the port grants and the SRAM pin muxes
// run on clk. Fetch, issue window and lanes run on a gated clock that stops while no slot is filled.
module fec_replay #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Schedule memories
  input  logic         sched_valid,
  input  logic         sched_wr_en,
  input  logic [10:0]  sched_wr_addr,
  input  logic [63:0]  sched_wr_data,
  output logic [1:0]   sched_men,
  output logic [1:0]   sched_wen,
  output logic [19:0]  sched_addr,
  output logic [127:0] sched_wdata,
  input  logic [127:0] sched_rdata,

  // Symbol banks, port A of bank b at index 2b and port B at 2b+1
  output logic [7:0]   bank_men,
  output logic [7:0]   bank_wen,
  output logic [79:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata,

  // Ingress writes
  input  logic         ing_wr_valid,
  input  logic [8:0]   ing_wr_sym,
  input  logic [31:0]  ing_wr_data,
  output logic         ing_wr_grant,
  output logic         ing_slot_free,
  input  logic         ing_fill_done,

  // Egress reads
  input  logic         egr_rd_valid,
  input  logic [8:0]   egr_rd_sym,
  output logic         egr_rd_grant,
  output logic         egr_rd_data_valid,
  output logic [31:0]  egr_rd_data,
  output logic         egr_slot_ready,
  input  logic         egr_send_done,

  output logic         replay_idle
);

  localparam logic [1:0] SLOT_FREE   = 2'd0;
  localparam logic [1:0] SLOT_FILLED = 2'd1;
  localparam logic [1:0] SLOT_REPLAY = 2'd2;
  localparam logic [1:0] SLOT_DONE   = 2'd3;

  // Slot control
  logic [1:0] slot_state [2];
  logic       fill_ptr;
  logic       replay_ptr;
  logic       send_ptr;
  logic       replay_start;
  logic       replay_done;
  logic       fetch_drained;
  logic       window_empty;
  logic       lanes_empty;
  logic [1:0] iss_valid;

  assign ing_slot_free  = slot_state[fill_ptr] == SLOT_FREE;
  assign egr_slot_ready = slot_state[send_ptr] == SLOT_DONE;
  assign replay_start   = slot_state[replay_ptr] == SLOT_FILLED;
  assign replay_done    = fetch_drained && window_empty && iss_valid == 2'b00 && lanes_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state[0] <= SLOT_FREE;
      slot_state[1] <= SLOT_FREE;
      fill_ptr      <= 1'b0;
      replay_ptr    <= 1'b0;
      send_ptr      <= 1'b0;
    end else begin
      if (replay_done) begin
        slot_state[replay_ptr] <= SLOT_DONE;
        replay_ptr <= !replay_ptr;
      end else if (replay_start) begin
        slot_state[replay_ptr] <= SLOT_REPLAY;
      end
      if (ing_fill_done && ing_slot_free) begin
        slot_state[fill_ptr] <= SLOT_FILLED;
        fill_ptr <= !fill_ptr;
      end
      if (egr_send_done && egr_slot_ready) begin
        slot_state[send_ptr] <= SLOT_FREE;
        send_ptr <= !send_ptr;
      end
    end
  end

  // Engine clock, running while a slot waits for replay or is replayed
  logic engine_clk_en;
  logic engine_clk;

  always_comb begin
    engine_clk_en = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (slot_state[s] == SLOT_FILLED || slot_state[s] == SLOT_REPLAY) begin
        engine_clk_en = 1'b1;
      end
    end
  end

  fec_clock_gate u_cg_engine (
    .clk         (clk),
    .enable      (engine_clk_en),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Port slots are given out one cycle ahead of the picker. A grant reserves a port at the edge after
  // next, where the write-backs of the ops now in the RA stage land. Their ports and the reserved ones
  // are registered together, so the picker reads the ports taken at its read edge from flops and the
  // ingress and egress requests stay out of the issue loop.
  logic [7:0] wb_ahead;
  logic [1:0] ing_bank;
  logic [1:0] egr_bank;
  logic [7:0] ing_port;
  logic [7:0] egr_port;
  logic       egr_port_b;
  logic [7:0] port_next;
  logic [7:0] port_busy;
  logic [3:0] bank_full;
  logic [3:0] bank_half;

  always_comb begin
    ing_bank     = ing_wr_sym[1:0];
    ing_wr_grant = ing_wr_valid && ing_slot_free
                   && !(wb_ahead[{ing_bank, 1'b0}] && wb_ahead[{ing_bank, 1'b1}]);
    ing_port     = '0;
    if (ing_wr_grant) begin
      ing_port[{ing_bank, wb_ahead[{ing_bank, 1'b0}]}] = 1'b1;
    end
    egr_bank     = egr_rd_sym[1:0];
    egr_port_b   = wb_ahead[{egr_bank, 1'b0}] || ing_port[{egr_bank, 1'b0}];
    egr_rd_grant = egr_rd_valid && egr_slot_ready
                   && !(egr_port_b && (wb_ahead[{egr_bank, 1'b1}] || ing_port[{egr_bank, 1'b1}]));
    egr_port     = '0;
    if (egr_rd_grant) begin
      egr_port[{egr_bank, egr_port_b}] = 1'b1;
    end
  end

  assign port_next = wb_ahead | ing_port | egr_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_busy <= '0;
      bank_full <= '0;
      bank_half <= '0;
    end else begin
      port_busy <= port_next;
      for (int b = 0; b < 4; b++) begin
        bank_full[b] <= port_next[2*b] && port_next[2*b+1];
        bank_half[b] <= port_next[2*b] || port_next[2*b+1];
      end
    end
  end

  // Granted accesses wait one cycle, then drive the bank pins
  logic [7:0]  ing_sel_ahead;
  logic [9:0]  ing_row_ahead;
  logic [31:0] ing_data_ahead;
  logic [7:0]  ing_sel;
  logic [9:0]  ing_row;
  logic [31:0] ing_data;
  logic [7:0]  egr_sel_ahead;
  logic [9:0]  egr_row_ahead;
  logic [7:0]  egr_sel;
  logic [9:0]  egr_row;
  logic [3:0]  egr_pending;
  logic [2:0]  egr_index [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_sel_ahead <= '0;
      ing_row_ahead <= '0;
      ing_sel       <= '0;
      ing_row       <= '0;
      egr_sel_ahead <= '0;
      egr_row_ahead <= '0;
      egr_sel       <= '0;
      egr_row       <= '0;
      egr_pending   <= '0;
      for (int i = 0; i < 4; i++) begin
        egr_index[i] <= '0;
      end
    end else begin
      ing_sel_ahead <= ing_port;
      ing_row_ahead <= {2'b00, fill_ptr, ing_wr_sym[8:2]};
      ing_sel       <= ing_sel_ahead;
      ing_row       <= ing_row_ahead;
      egr_sel_ahead <= egr_port;
      egr_row_ahead <= {2'b00, send_ptr, egr_rd_sym[8:2]};
      egr_sel       <= egr_sel_ahead;
      egr_row       <= egr_row_ahead;
      egr_pending   <= {egr_pending[2:0], egr_rd_grant};
      egr_index[0]  <= {egr_bank, egr_port_b};
      for (int i = 1; i < 4; i++) begin
        egr_index[i] <= egr_index[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ing_data_ahead <= ing_wr_data;
    ing_data       <= ing_data_ahead;
  end

  // Egress data four cycles after the grant, straight from the capture registers
  assign egr_rd_data_valid = egr_pending[3];
  assign egr_rd_data       = bank_rdata[32*egr_index[3] +: 32];

  // Schedule pins: the solver's writes while the schedule is invalid, fetch reads after
  logic        fetch_select;
  logic [1:0]  solver_men;
  logic [9:0]  solver_addr;
  logic [63:0] solver_data;
  logic [1:0]  fetch_men;
  logic [9:0]  fetch_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_select <= 1'b0;
      solver_men   <= '0;
      solver_addr  <= '0;
    end else begin
      fetch_select <= sched_valid;
      solver_men   <= {sched_wr_en && !sched_valid && sched_wr_addr[10],
                       sched_wr_en && !sched_valid && !sched_wr_addr[10]};
      solver_addr  <= sched_wr_addr[9:0];
    end
  end

  always_ff @(posedge clk) begin
    solver_data <= sched_wr_data;
  end

  assign sched_men   = fetch_select ? fetch_men : solver_men;
  assign sched_wen   = fetch_select ? 2'b00 : solver_men;
  assign sched_addr  = fetch_select ? {fetch_addr, fetch_addr} : {solver_addr, solver_addr};
  assign sched_wdata = {solver_data, solver_data};

  // Engine
  logic [1:0]  head_valid;
  logic [18:0] head_op0;
  logic [18:0] head_op1;
  logic [1:0]  head_take;
  logic [1:0]  ra_valid;
  logic [17:0] ra_dst;
  logic [1:0]  ex_valid;
  logic [17:0] ex_dst;
  logic [1:0]  iss_xor;
  logic [17:0] iss_dst;
  logic [17:0] iss_src;
  logic [31:0] iss_read_sel;
  logic [5:0]  iss_src_port;
  logic [5:0]  iss_dst_port;
  logic [11:0] iss_fwd_src;
  logic [11:0] iss_fwd_dst;
  logic [1:0]  iss_wr_port_b;
  logic [15:0] wb_sel;
  logic [19:0] wb_row;
  logic [63:0] wb_data;

  fec_sched_fetch u_fetch (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .start       (replay_start),
    .done        (replay_done),
    .rd_men      (fetch_men),
    .rd_addr     (fetch_addr),
    .sched_rdata (sched_rdata),
    .head_valid  (head_valid),
    .head_op0    (head_op0),
    .head_op1    (head_op1),
    .head_take   (head_take),
    .drained     (fetch_drained)
  );

  fec_issue #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_issue (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_op0      (head_op0),
    .head_op1      (head_op1),
    .head_take     (head_take),
    .port_busy     (port_busy),
    .bank_full     (bank_full),
    .bank_half     (bank_half),
    .ra_valid      (ra_valid),
    .ra_dst        (ra_dst),
    .ex_valid      (ex_valid),
    .ex_dst        (ex_dst),
    .iss_valid     (iss_valid),
    .iss_xor       (iss_xor),
    .iss_dst       (iss_dst),
    .iss_src       (iss_src),
    .iss_read_sel  (iss_read_sel),
    .iss_src_port  (iss_src_port),
    .iss_dst_port  (iss_dst_port),
    .iss_fwd_src   (iss_fwd_src),
    .iss_fwd_dst   (iss_fwd_dst),
    .iss_wr_port_b (iss_wr_port_b),
    .window_empty  (window_empty)
  );

  fec_lanes u_lanes (
    .clk           (engine_clk),
    .rst_n         (rst_n),
    .slot          (replay_ptr),
    .iss_valid     (iss_valid),
    .iss_xor       (iss_xor),
    .iss_dst       (iss_dst),
    .iss_src_port  (iss_src_port),
    .iss_dst_port  (iss_dst_port),
    .iss_fwd_src   (iss_fwd_src),
    .iss_fwd_dst   (iss_fwd_dst),
    .iss_wr_port_b (iss_wr_port_b),
    .bank_rdata    (bank_rdata),
    .ra_valid      (ra_valid),
    .ra_dst        (ra_dst),
    .ex_valid      (ex_valid),
    .ex_dst        (ex_dst),
    .ra_wr_ports   (wb_ahead),
    .wb_sel        (wb_sel),
    .wb_row        (wb_row),
    .wb_data       (wb_data),
    .lanes_empty   (lanes_empty)
  );

  // Bank pins: one AND-OR mux of registered selects for each port
  logic [9:0] read_row [4];
  logic [7:0] port_access [8];

  always_comb begin
    read_row[0] = {2'b00, replay_ptr, iss_src[8:2]};
    read_row[1] = {2'b00, replay_ptr, iss_dst[8:2]};
    read_row[2] = {2'b00, replay_ptr, iss_src[17:11]};
    read_row[3] = {2'b00, replay_ptr, iss_dst[17:11]};
    for (int p = 0; p < 8; p++) begin
      logic [9:0]  addr;
      logic [31:0] data;
      port_access[p] = {iss_read_sel[4*p +: 4], wb_sel[2*p +: 2], ing_sel[p], egr_sel[p]};
      addr = '0;
      for (int i = 0; i < 4; i++) begin
        addr = addr | ({10{iss_read_sel[4*p+i]}} & read_row[i]);
      end
      addr = addr | ({10{wb_sel[2*p]}} & wb_row[9:0]) | ({10{wb_sel[2*p+1]}} & wb_row[19:10]);
      addr = addr | ({10{ing_sel[p]}} & ing_row) | ({10{egr_sel[p]}} & egr_row);
      data = ({32{wb_sel[2*p]}} & wb_data[31:0]) | ({32{wb_sel[2*p+1]}} & wb_data[63:32])
             | ({32{ing_sel[p]}} & ing_data);
      bank_men[p]             = |port_access[p];
      bank_wen[p]             = wb_sel[2*p] || wb_sel[2*p+1] || ing_sel[p];
      bank_addr[10*p +: 10]   = addr;
      bank_wdata[32*p +: 32]  = data;
    end
  end

  assign replay_idle = slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE
                       && ing_sel_ahead == '0 && ing_sel == '0 && egr_pending == '0;

  // Every port serves at most one access an edge, and no bank more than two
  logic [2:0] bank_accesses [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_accesses[b] = '0;
      for (int i = 0; i < 8; i++) begin
        bank_accesses[b] = bank_accesses[b] + 3'(port_access[2*b][i]) + 3'(port_access[2*b+1][i]);
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port_check
    a_one_access: assert property (@(posedge clk) disable iff (!rst_n)
      (port_access[p] & (port_access[p] - 8'd1)) == 8'd0);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank_check
    a_two_accesses: assert property (@(posedge clk) disable iff (!rst_n) bank_accesses[b] <= 3'd2);
  end

endmodule
