// Core registers and the acceptance of commands. A command is registered on arrival and decided in the next
// cycle, with ingress held for that cycle so that the idle check sees every slice that has started. Accepted
// writes to CONFIG and TABLE_V1 start a solve or a table write one cycle after the solver clock is enabled.
module fec_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [3:0]  cmd_reg,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,
  output logic        cmd_error,

  output logic        solve_start,
  output logic [8:0]  k,
  output logic [9:0]  j,
  input  logic        solve_busy,
  input  logic        solve_done,
  input  logic [1:0]  solve_result,
  input  logic [12:0] solve_ops,
  input  logic [6:0]  solve_inactive,
  output logic        solver_clk_en,

  output logic        tbl_wr_en,
  output logic [7:0]  tbl_wr_addr,
  output logic [63:0] tbl_wr_data,

  output logic        sched_valid,
  output logic        ingress_hold,
  output logic [6:0]  nr,
  input  logic        engine_idle,
  input  logic        slice_dropped,
  input  logic        slice_sent
);

  localparam logic [3:0] REG_CONFIG      = 4'd0;
  localparam logic [3:0] REG_REPAIR      = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_SOLVE_INFO  = 4'd3;
  localparam logic [3:0] REG_DROP_COUNT  = 4'd4;
  localparam logic [3:0] REG_SLICE_COUNT = 4'd5;
  localparam logic [3:0] REG_TABLE_INDEX = 4'd6;
  localparam logic [3:0] REG_TABLE_V1    = 4'd7;

  logic        pending;
  logic        done_q;
  logic [31:0] rdata_q;
  logic        error_q;

  logic [8:0]  k_q;
  logic [9:0]  j_q;
  logic [6:0]  nr_q;
  logic [7:0]  table_index;
  logic        tables_loaded;
  logic        sched_valid_q;
  logic [1:0]  last_result;
  logic [12:0] last_ops;
  logic [6:0]  last_inactive;
  logic [15:0] drop_count;
  logic [15:0] slice_count;

  logic        solve_prep;
  logic        solve_start_q;
  logic        table_prep;
  logic        tbl_wr_en_q;

  // Idle check. The solver counts as busy from the accepted CONFIG write through the cycle of solve_done.
  logic solving;
  logic idle;

  assign solving = solve_busy || solve_done || solve_prep || solve_start_q;
  assign idle    = engine_idle && !solving;

  // Decision, in the cycle after arrival
  logic [8:0]  new_k;
  logic [6:0]  new_nr;
  logic        write_ok;
  logic        read_ok;
  logic [31:0] read_data;

  assign new_k  = cmd_wdata[8:0];
  assign new_nr = cmd_wdata[6:0];

  always_comb begin
    write_ok = 1'b0;
    case (cmd_reg)
      REG_CONFIG:      write_ok = idle && tables_loaded && (new_k >= 9'd4) && (new_k <= 9'd256);
      REG_REPAIR:      write_ok = idle && (new_nr >= 7'd1) && (new_nr <= 7'd64);
      REG_TABLE_INDEX: write_ok = idle;
      REG_TABLE_V1:    write_ok = idle;
      default:         write_ok = 1'b0;
    endcase
  end

  always_comb begin
    read_ok   = 1'b1;
    read_data = 32'd0;
    case (cmd_reg)
      REG_CONFIG:      read_data = {6'd0, j_q, 7'd0, k_q};
      REG_REPAIR:      read_data = {25'd0, nr_q};
      REG_STATUS:      read_data = {26'd0, last_result, !engine_idle, tables_loaded, solving, sched_valid_q};
      REG_SOLVE_INFO:  read_data = {9'd0, last_inactive, 3'd0, last_ops};
      REG_DROP_COUNT:  read_data = {16'd0, drop_count};
      REG_SLICE_COUNT: read_data = {16'd0, slice_count};
      REG_TABLE_INDEX: read_data = {24'd0, table_index};
      default:         read_ok   = 1'b0;
    endcase
  end

  logic accept;
  logic accept_config;
  logic accept_repair;
  logic accept_index;
  logic accept_table;

  assign accept        = pending && cmd_write && write_ok;
  assign accept_config = accept && (cmd_reg == REG_CONFIG);
  assign accept_repair = accept && (cmd_reg == REG_REPAIR);
  assign accept_index  = accept && (cmd_reg == REG_TABLE_INDEX);
  assign accept_table  = accept && (cmd_reg == REG_TABLE_V1);

  // Command handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      done_q  <= 1'b0;
      rdata_q <= 32'd0;
      error_q <= 1'b0;
    end else begin
      pending <= cmd_valid;
      done_q  <= pending;
      if (pending) begin
        if (cmd_write) begin
          rdata_q <= 32'd0;
          error_q <= !write_ok;
        end else begin
          rdata_q <= read_data;
          error_q <= !read_ok;
        end
      end
    end
  end

  // A command never arrives while the last one is being decided. After an APB reset alone the crossing takes
  // several pclk periods to come back up, far longer than the two cycles of a decision.
  command_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(cmd_valid && (pending || done_q)));

  assign cmd_done     = done_q;
  assign cmd_rdata    = rdata_q;
  assign cmd_error    = error_q;
  assign ingress_hold = pending;

  // Configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_q  <= 9'd0;
      j_q  <= 10'd0;
      nr_q <= 7'd64;
    end else begin
      if (accept_config) begin
        k_q <= new_k;
        j_q <= cmd_wdata[25:16];
      end
      if (accept_repair) begin
        nr_q <= new_nr;
      end
    end
  end

  assign k  = k_q;
  assign j  = j_q;
  assign nr = nr_q;

  // Table index and loaded flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index   <= 8'd0;
      tables_loaded <= 1'b0;
    end else begin
      if (accept_index) begin
        table_index   <= cmd_wdata[7:0];
        tables_loaded <= 1'b0;
      end else if (accept_table) begin
        table_index <= table_index + 8'd1;
        if (table_index == 8'd255) begin
          tables_loaded <= 1'b1;
        end
      end
    end
  end

  // Table word: V1 in the upper half of the memory word, V0 in the lower
  always_ff @(posedge clk) begin
    if (accept_table) begin
      tbl_wr_addr <= table_index;
      tbl_wr_data <= {cmd_wdata[31:0], cmd_wdata[63:32]};
    end
  end

  // Schedule state and the last solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_valid_q <= 1'b0;
      last_result   <= 2'd0;
      last_ops      <= 13'd0;
      last_inactive <= 7'd0;
    end else begin
      if (accept_config || accept_table) begin
        sched_valid_q <= 1'b0;
      end else if (solve_done) begin
        sched_valid_q <= (solve_result == 2'd0);
      end
      if (solve_done) begin
        last_result   <= solve_result;
        last_ops      <= solve_ops;
        last_inactive <= solve_inactive;
      end
    end
  end

  assign sched_valid = sched_valid_q;

  // Solver clock and start pulses. The enable rises one cycle ahead of each pulse, and stays on in the cycle
  // of solve_done because the solver needs one more edge to drop that pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_prep    <= 1'b0;
      solve_start_q <= 1'b0;
      table_prep    <= 1'b0;
      tbl_wr_en_q   <= 1'b0;
    end else begin
      solve_prep    <= accept_config;
      solve_start_q <= solve_prep;
      table_prep    <= accept_table;
      tbl_wr_en_q   <= table_prep;
    end
  end

  assign solve_start   = solve_start_q;
  assign tbl_wr_en     = tbl_wr_en_q;
  assign solver_clk_en = solve_prep || solve_start_q || solve_busy || solve_done || table_prep || tbl_wr_en_q;

  // Slice counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count  <= 16'd0;
      slice_count <= 16'd0;
    end else begin
      if (slice_dropped && (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (slice_sent) begin
        slice_count <= slice_count + 16'd1;
      end
    end
  end

endmodule
