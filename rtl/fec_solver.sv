// Symbolic solver: turns the constraint matrix of K into the replay schedule
//
// We peel the LT rows in repeated sweeps, inactivating columns of the sparsest row whenever a
// sweep makes no progress, and emit each pivot row's XORs as it is peeled. The LDPC, half and
// unpivoted LT rows then form the dense core in u_dense, which is solved by Gauss-Jordan
// elimination, and each repair row is summed from peeled symbols and solved inactive symbols.
// Every access is sequential through one port of u_peel or u_dense, and the op order matches
// the model exactly.
module fec_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        solve_start,
  input  logic [8:0]  k,
  output logic        solve_busy,
  output logic        solve_done,
  output logic [1:0]  solve_result,
  output logic [12:0] solve_ops,
  output logic [6:0]  solve_inactive,
  output logic [8:0]  source_base,
  output logic        param_start,
  input  logic        param_done,
  input  logic [5:0]  prm_s,
  input  logic [3:0]  prm_h,
  input  logic [3:0]  prm_hp,
  input  logic [8:0]  prm_l,
  input  logic [8:0]  prm_lp,
  output logic        row_start,
  output logic [8:0]  row_esi,
  input  logic        col_valid,
  input  logic [8:0]  col_index,
  input  logic        col_last,
  input  logic [5:0]  row_degree,
  output logic        ldpc_start,
  output logic        ldpc_next,
  input  logic [5:0]  ldpc_row0,
  input  logic [5:0]  ldpc_row1,
  input  logic [5:0]  ldpc_row2,
  output logic        gray_start,
  output logic        gray_next,
  input  logic        gray_valid,
  input  logic [10:0] gray_code,
  output logic        peel_men,
  output logic        peel_wen,
  output logic [9:0]  peel_addr,
  output logic [31:0] peel_wdata,
  input  logic [31:0] peel_rdata,
  output logic        dense_men,
  output logic        dense_wen,
  output logic [5:0]  dense_addr,
  output logic [63:0] dense_wdata,
  input  logic [63:0] dense_rdata,
  output logic        sched_wr_en,
  output logic [10:0] sched_wr_addr,
  output logic [63:0] sched_wr_data
);

  // u_peel memory map
  localparam logic [9:0] PATTERN_BASE  = 10'd0;
  localparam logic [9:0] COLUMN_BASE   = 10'd512;
  localparam logic [9:0] FLAG_BASE     = 10'd808;
  localparam logic [9:0] DENSE_ID_BASE = 10'd816;
  localparam logic [9:0] PIVOT_BASE    = 10'd880;
  localparam logic [9:0] PEEL_TOP      = 10'd944;

  // Column states
  localparam logic [1:0] ACTIVE   = 2'd0;
  localparam logic [1:0] PEELED   = 2'd1;
  localparam logic [1:0] INACTIVE = 2'd2;

  // Opcodes
  localparam logic [2:0] OP_XOR  = 3'd1;
  localparam logic [2:0] OP_COPY = 3'd2;
  localparam logic [2:0] OP_END  = 3'd3;

  localparam logic [12:0] MAX_OPS    = 13'd6144;
  localparam int          ROW_BUFFER = 40;
  localparam logic [8:0]  REPAIR_ID  = 9'd320;

  typedef enum logic [5:0] {
    S_IDLE,
    S_PARAM,
    S_CLEAR_COLUMN,
    S_CLEAR_FLAG,
    S_SWEEP,
    S_FLAG_READ,
    S_FLAG_CHECK,
    S_ROW_STREAM,
    S_COUNT,
    S_COUNT_CHECK,
    S_DECIDE,
    S_NEXT_ROW,
    S_STALL_READ,
    S_STALL_CHECK,
    S_PIVOT_READ,
    S_PIVOT_USE,
    S_PIVOT_WRITE_LOW,
    S_PIVOT_WRITE_HIGH,
    S_PIVOT_COLUMN,
    S_PIVOT_FLAG_READ,
    S_PIVOT_FLAG_WRITE,
    S_FINAL_READ,
    S_FINAL_CHECK,
    S_TAIL_DENSE,
    S_LDPC_NEXT,
    S_LDPC_ROW,
    S_LDPC_DENSE,
    S_LDPC_TAIL,
    S_HALF_CODE,
    S_HALF_NEXT_CODE,
    S_HALF_PREFIX,
    S_HALF_TOGGLE,
    S_HALF_DENSE,
    S_HALF_TAIL,
    S_HALF_TAIL_ROW,
    S_HALF_TAIL_DENSE,
    S_LT_FLAG_READ,
    S_LT_FLAG_CHECK,
    S_LT_COLUMN,
    S_LT_USE,
    S_LT_STORE,
    S_ELIM_SCAN,
    S_ELIM_SCAN_CHECK,
    S_ELIM_PIVOT_ID,
    S_ELIM_ROW,
    S_ELIM_ROW_CHECK,
    S_ELIM_ROW_ID,
    S_REPAIR_ROW,
    S_REPAIR_COLUMN,
    S_REPAIR_USE,
    S_REPAIR_INACTIVE,
    S_REPAIR_INACTIVE_ID,
    S_END,
    S_FLUSH,
    S_FETCH,
    S_FETCH_WORD,
    S_FETCH_LOW,
    S_FETCH_HIGH,
    S_WAIT,
    S_DONE
  } state_t;

  state_t state;
  state_t return_state;
  state_t fetch_return;
  logic [1:0] wait_count;

  // Parameters of the solve
  logic [8:0] k_q;
  logic [5:0] s_q;
  logic [3:0] h_q;
  logic [8:0] l_q;
  logic [8:0] base_q;

  // Row buffer, filled while the tuple generator streams a row
  logic [8:0] row_buffer [ROW_BUFFER];
  logic [5:0] row_length;
  logic [5:0] row_index;
  logic       streaming;

  // Peeling state
  logic [8:0]  esi_q;
  logic [5:0]  active_count;
  logic [8:0]  last_active;
  logic        best_valid;
  logic [8:0]  best_esi;
  logic [5:0]  best_degree;
  logic        progress;
  logic [8:0]  pivot_column;
  logic [8:0]  dst_q;
  logic [63:0] pattern_q;
  logic [8:0]  peeled_count;
  logic [6:0]  inactive_count;
  logic [8:0]  loop_q;
  logic        in_stall;

  // Fetched column
  logic [8:0]  fetch_column;
  logic [31:0] column_q;
  logic [63:0] contribution;
  logic [1:0]  column_state;
  logic [8:0]  column_symbol;
  logic [5:0]  column_inactive;
  logic [7:0]  column_order;

  assign column_state    = column_q[1:0];
  assign column_symbol   = column_q[10:2];
  assign column_inactive = column_q[16:11];
  assign column_order    = column_q[24:17];

  // Dense rows
  logic [5:0]  ldpc_q [3];
  logic [1:0]  ldpc_select;
  logic [5:0]  dense_row;
  logic [10:0] code_q;
  logic [10:0] code_next_q;
  logic [63:0] prefix_pattern;
  logic [3:0]  half_index;
  logic [6:0]  dense_count;
  logic [6:0]  elim_column;
  logic [6:0]  elim_address;
  logic [5:0]  pivot_address;
  logic [63:0] pivot_pattern;
  logic [8:0]  pivot_id;
  logic [63:0] pivoted_rows;
  logic [63:0] dense_q;
  logic [6:0]  repair_q;

  // Op emission
  logic        emit_valid;
  logic        emit_end;
  logic [8:0]  emit_dst;
  logic [8:0]  emit_src;
  logic [39:0] written_low;
  logic        written_prefix;
  logic        written_repair;
  logic [8:0]  repair_written_id;
  logic [1:0]  slot_count;
  logic [41:0] word_q;
  logic [12:0] op_count;
  logic [10:0] word_address;
  logic        ops_overflow;
  logic        flushed;

  // Zero flags: source ids are written by ingress, the rest only by ops
  function automatic logic is_written(input logic [8:0] id);
    logic result;
    result = 1'b0;
    if (id >= base_q && id < base_q + k_q) begin
      result = 1'b1;
    end else if (id < base_q) begin
      result = written_low[id[5:0]];
    end else if (id == l_q) begin
      result = written_prefix;
    end else if (id >= REPAIR_ID) begin
      result = written_repair && repair_written_id == id;
    end
    return result;
  endfunction

  logic       emit_keep;
  logic       emit_copy;
  logic [2:0] emit_opcode;
  logic [20:0] emit_op;

  assign emit_keep   = emit_end || is_written(emit_src);
  assign emit_copy   = !is_written(emit_dst);
  assign emit_opcode = emit_end ? OP_END : (emit_copy ? OP_COPY : OP_XOR);
  assign emit_op     = emit_end ? {OP_END, 18'd0} : {emit_opcode, emit_dst, emit_src};

  // Packer: three ops a word, written as soon as the word is full or END has gone in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count        <= 2'd0;
      word_q            <= '0;
      op_count          <= '0;
      word_address      <= '0;
      ops_overflow      <= 1'b0;
      written_low       <= '0;
      written_prefix    <= 1'b0;
      written_repair    <= 1'b0;
      repair_written_id <= '0;
      sched_wr_en       <= 1'b0;
      sched_wr_addr     <= '0;
      sched_wr_data     <= '0;
      flushed           <= 1'b0;
    end else begin
      sched_wr_en <= 1'b0;
      flushed     <= 1'b0;
      if (state == S_PARAM) begin
        slot_count     <= 2'd0;
        word_q         <= '0;
        op_count       <= '0;
        word_address   <= '0;
        ops_overflow   <= 1'b0;
        written_low    <= '0;
        written_prefix <= 1'b0;
        written_repair <= 1'b0;
      end else if (emit_valid && emit_keep && !ops_overflow) begin
        op_count <= op_count + 13'd1;
        if (!emit_end && op_count + 13'd1 >= MAX_OPS) begin
          ops_overflow <= 1'b1;
        end
        if (!emit_end && emit_copy) begin
          if (emit_dst < base_q) begin
            written_low[emit_dst[5:0]] <= 1'b1;
          end
          if (emit_dst == l_q) begin
            written_prefix <= 1'b1;
          end
          if (emit_dst >= REPAIR_ID) begin
            written_repair    <= 1'b1;
            repair_written_id <= emit_dst;
          end
        end
        if (slot_count == 2'd2 || emit_end) begin
          sched_wr_en   <= 1'b1;
          sched_wr_addr <= word_address;
          word_address  <= word_address + 11'd1;
          slot_count    <= 2'd0;
          word_q        <= '0;
          flushed       <= emit_end;
          case (slot_count)
            2'd0:    sched_wr_data <= {43'd0, emit_op};
            2'd1:    sched_wr_data <= {22'd0, emit_op, word_q[20:0]};
            default: sched_wr_data <= {1'b0, emit_op, word_q};
          endcase
        end else begin
          slot_count <= slot_count + 2'd1;
          if (slot_count == 2'd0) begin
            word_q[20:0] <= emit_op;
          end else begin
            word_q[41:21] <= emit_op;
          end
        end
      end
    end
  end

  // Row stream capture
  always_ff @(posedge clk) begin
    if (streaming && col_valid) begin
      row_buffer[row_length] <= col_index;
    end
  end

  logic [8:0] row_column;

  assign row_column = row_buffer[row_index];

  // Main sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= S_IDLE;
      return_state   <= S_IDLE;
      fetch_return   <= S_IDLE;
      wait_count     <= '0;
      k_q            <= '0;
      s_q            <= '0;
      h_q            <= '0;
      l_q            <= '0;
      base_q         <= '0;
      row_length     <= '0;
      row_index      <= '0;
      streaming      <= 1'b0;
      esi_q          <= '0;
      active_count   <= '0;
      last_active    <= '0;
      best_valid     <= 1'b0;
      best_esi       <= '0;
      best_degree    <= '0;
      progress       <= 1'b0;
      pivot_column   <= '0;
      dst_q          <= '0;
      pattern_q      <= '0;
      peeled_count   <= '0;
      inactive_count <= '0;
      loop_q         <= '0;
      in_stall       <= 1'b0;
      fetch_column   <= '0;
      column_q       <= '0;
      contribution   <= '0;
      ldpc_q[0]      <= '0;
      ldpc_q[1]      <= '0;
      ldpc_q[2]      <= '0;
      ldpc_select    <= '0;
      dense_row      <= '0;
      code_q         <= '0;
      code_next_q    <= '0;
      prefix_pattern <= '0;
      half_index     <= '0;
      dense_count    <= '0;
      elim_column    <= '0;
      elim_address   <= '0;
      pivot_address  <= '0;
      pivot_pattern  <= '0;
      pivot_id       <= '0;
      pivoted_rows   <= '0;
      dense_q        <= '0;
      repair_q       <= '0;
      emit_valid     <= 1'b0;
      emit_end       <= 1'b0;
      emit_dst       <= '0;
      emit_src       <= '0;
      solve_busy     <= 1'b0;
      solve_done     <= 1'b0;
      solve_result   <= '0;
      solve_ops      <= '0;
      solve_inactive <= '0;
      source_base    <= '0;
      param_start    <= 1'b0;
      row_start      <= 1'b0;
      row_esi        <= '0;
      ldpc_start     <= 1'b0;
      ldpc_next      <= 1'b0;
      gray_start     <= 1'b0;
      gray_next      <= 1'b0;
      peel_men       <= 1'b0;
      peel_wen       <= 1'b0;
      peel_addr      <= '0;
      peel_wdata     <= '0;
      dense_men      <= 1'b0;
      dense_wen      <= 1'b0;
      dense_addr     <= '0;
      dense_wdata    <= '0;
    end else begin
      solve_done  <= 1'b0;
      param_start <= 1'b0;
      row_start   <= 1'b0;
      ldpc_start  <= 1'b0;
      ldpc_next   <= 1'b0;
      gray_start  <= 1'b0;
      gray_next   <= 1'b0;
      peel_men    <= 1'b0;
      peel_wen    <= 1'b0;
      dense_men   <= 1'b0;
      dense_wen   <= 1'b0;
      emit_valid  <= 1'b0;
      emit_end    <= 1'b0;

      if (streaming && col_valid) begin
        row_length <= row_length + 6'd1;
        if (col_last) begin
          streaming <= 1'b0;
        end
      end

      case (state)
        S_IDLE: begin
          if (solve_start) begin
            k_q          <= k;
            solve_busy   <= 1'b1;
            solve_result <= 2'd0;
            param_start  <= 1'b1;
            state        <= S_PARAM;
          end
        end

        S_PARAM: begin
          if (param_done) begin
            s_q            <= prm_s;
            h_q            <= prm_h;
            l_q            <= prm_l;
            base_q         <= {3'd0, prm_s} + {5'd0, prm_h};
            source_base    <= {3'd0, prm_s} + {5'd0, prm_h};
            peeled_count   <= '0;
            inactive_count <= '0;
            loop_q         <= '0;
            state          <= S_CLEAR_COLUMN;
          end
        end

        // Every column starts active
        S_CLEAR_COLUMN: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= COLUMN_BASE + {1'b0, loop_q};
          peel_wdata <= '0;
          if (loop_q == l_q - 9'd1) begin
            loop_q <= '0;
            state  <= S_CLEAR_FLAG;
          end else begin
            loop_q <= loop_q + 9'd1;
          end
        end

        S_CLEAR_FLAG: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= FLAG_BASE + {1'b0, loop_q};
          peel_wdata <= '0;
          if ({loop_q[3:0], 5'd0} + 9'd32 >= k_q) begin
            state <= S_SWEEP;
          end else begin
            loop_q <= loop_q + 9'd1;
          end
        end

        // Peeling sweeps over the LT rows of ESI 0 to K-1
        S_SWEEP: begin
          esi_q      <= '0;
          progress   <= 1'b0;
          best_valid <= 1'b0;
          in_stall   <= 1'b0;
          state      <= S_FLAG_READ;
        end

        S_FLAG_READ: begin
          peel_men     <= 1'b1;
          peel_addr    <= FLAG_BASE + {5'd0, esi_q[8:5]};
          return_state <= S_FLAG_CHECK;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_FLAG_CHECK: begin
          if (peel_rdata[esi_q[4:0]]) begin
            state <= S_NEXT_ROW;
          end else begin
            row_start    <= 1'b1;
            row_esi      <= esi_q;
            row_length   <= '0;
            streaming    <= 1'b1;
            return_state <= S_COUNT;
            state        <= S_ROW_STREAM;
          end
        end

        S_ROW_STREAM: begin
          if (!streaming && !row_start) begin
            row_index    <= '0;
            active_count <= '0;
            state        <= return_state;
          end
        end

        // Active degree of the row, one column word at a time
        S_COUNT: begin
          if (row_index == row_length) begin
            state <= S_DECIDE;
          end else begin
            peel_men     <= 1'b1;
            peel_addr    <= COLUMN_BASE + {1'b0, row_column};
            return_state <= S_COUNT_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_COUNT_CHECK: begin
          if (peel_rdata[1:0] == ACTIVE) begin
            active_count <= active_count + 6'd1;
            last_active  <= row_column;
          end
          row_index <= row_index + 6'd1;
          state     <= S_COUNT;
        end

        S_DECIDE: begin
          if (active_count == 6'd1) begin
            pivot_column <= last_active;
            dst_q        <= base_q + esi_q;
            pattern_q    <= '0;
            row_index    <= '0;
            progress     <= 1'b1;
            state        <= S_PIVOT_READ;
          end else begin
            if (active_count >= 6'd2 && (!best_valid || active_count < best_degree)) begin
              best_valid  <= 1'b1;
              best_esi    <= esi_q;
              best_degree <= active_count;
            end
            state <= S_NEXT_ROW;
          end
        end

        S_NEXT_ROW: begin
          if (esi_q == k_q - 9'd1) begin
            if (progress) begin
              state <= S_SWEEP;
            end else if (best_valid) begin
              esi_q        <= best_esi;
              in_stall     <= 1'b1;
              row_start    <= 1'b1;
              row_esi      <= best_esi;
              row_length   <= '0;
              streaming    <= 1'b1;
              return_state <= S_STALL_READ;
              state        <= S_ROW_STREAM;
            end else begin
              loop_q <= '0;
              state  <= S_FINAL_READ;
            end
          end else begin
            esi_q <= esi_q + 9'd1;
            state <= S_FLAG_READ;
          end
        end

        // Stall: inactivate all active columns of the sparsest row but its last one
        S_STALL_READ: begin
          peel_men     <= 1'b1;
          peel_addr    <= COLUMN_BASE + {1'b0, row_column};
          return_state <= S_STALL_CHECK;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_STALL_CHECK: begin
          row_index <= row_index + 6'd1;
          state     <= S_STALL_READ;
          if (peel_rdata[1:0] == ACTIVE) begin
            active_count <= active_count + 6'd1;
            if (active_count + 6'd1 == best_degree) begin
              pivot_column <= row_column;
              dst_q        <= base_q + esi_q;
              pattern_q    <= '0;
              row_index    <= '0;
              progress     <= 1'b1;
              state        <= S_PIVOT_READ;
            end else if (inactive_count == 7'd64) begin
              solve_result <= 2'd1;
              state        <= S_DONE;
            end else begin
              peel_men       <= 1'b1;
              peel_wen       <= 1'b1;
              peel_addr      <= COLUMN_BASE + {1'b0, row_column};
              peel_wdata     <= {15'd0, inactive_count[5:0], 9'd0, INACTIVE};
              inactive_count <= inactive_count + 7'd1;
            end
          end
        end

        // Pivot: XOR the row's peeled columns into it and store its inactive pattern
        S_PIVOT_READ: begin
          if (row_index == row_length) begin
            state <= S_PIVOT_WRITE_LOW;
          end else if (row_column == pivot_column) begin
            row_index <= row_index + 6'd1;
          end else begin
            fetch_column <= row_column;
            fetch_return <= S_PIVOT_USE;
            state        <= S_FETCH;
          end
        end

        S_PIVOT_USE: begin
          pattern_q <= pattern_q ^ contribution;
          if (column_state == PEELED) begin
            emit_valid <= 1'b1;
            emit_dst   <= dst_q;
            emit_src   <= column_symbol;
          end
          row_index <= row_index + 6'd1;
          state     <= S_PIVOT_READ;
        end

        S_PIVOT_WRITE_LOW: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= PATTERN_BASE + {peeled_count, 1'b0};
          peel_wdata <= pattern_q[31:0];
          state      <= S_PIVOT_WRITE_HIGH;
        end

        S_PIVOT_WRITE_HIGH: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= PATTERN_BASE + {peeled_count, 1'b1};
          peel_wdata <= pattern_q[63:32];
          state      <= S_PIVOT_COLUMN;
        end

        S_PIVOT_COLUMN: begin
          peel_men     <= 1'b1;
          peel_wen     <= 1'b1;
          peel_addr    <= COLUMN_BASE + {1'b0, pivot_column};
          peel_wdata   <= {7'd0, peeled_count[7:0], 6'd0, dst_q, PEELED};
          peeled_count <= peeled_count + 9'd1;
          state        <= S_PIVOT_FLAG_READ;
        end

        S_PIVOT_FLAG_READ: begin
          peel_men     <= 1'b1;
          peel_addr    <= FLAG_BASE + {5'd0, esi_q[8:5]};
          return_state <= S_PIVOT_FLAG_WRITE;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_PIVOT_FLAG_WRITE: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= FLAG_BASE + {5'd0, esi_q[8:5]};
          peel_wdata <= peel_rdata | (32'd1 << esi_q[4:0]);
          if (in_stall) begin
            state <= S_SWEEP;
          end else begin
            state <= S_NEXT_ROW;
          end
        end

        // Columns that no LT row peeled are inactivated in index order
        S_FINAL_READ: begin
          if (loop_q == l_q) begin
            dense_row <= '0;
            state     <= S_TAIL_DENSE;
          end else begin
            peel_men     <= 1'b1;
            peel_addr    <= COLUMN_BASE + {1'b0, loop_q};
            return_state <= S_FINAL_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_FINAL_CHECK: begin
          loop_q <= loop_q + 9'd1;
          state  <= S_FINAL_READ;
          if (peel_rdata[1:0] == ACTIVE) begin
            if (inactive_count == 7'd64) begin
              solve_result <= 2'd1;
              state        <= S_DONE;
            end else begin
              peel_men       <= 1'b1;
              peel_wen       <= 1'b1;
              peel_addr      <= COLUMN_BASE + {1'b0, loop_q};
              peel_wdata     <= {15'd0, inactive_count[5:0], 9'd0, INACTIVE};
              inactive_count <= inactive_count + 7'd1;
            end
          end
        end

        // Clear the LDPC and half rows in u_dense and give them their own ids
        S_TAIL_DENSE: begin
          dense_men   <= 1'b1;
          dense_wen   <= 1'b1;
          dense_addr  <= dense_row;
          dense_wdata <= '0;
          peel_men    <= 1'b1;
          peel_wen    <= 1'b1;
          peel_addr   <= DENSE_ID_BASE + {4'd0, dense_row};
          peel_wdata  <= {26'd0, dense_row};
          if (dense_row == base_q[5:0] - 6'd1) begin
            loop_q       <= '0;
            ldpc_start   <= 1'b1;
            return_state <= S_LDPC_NEXT;
            wait_count   <= 2'd0;
            state        <= S_WAIT;
          end else begin
            dense_row <= dense_row + 6'd1;
          end
        end

        // LDPC rows: source column i into its three rows, then column K+s into row s
        S_LDPC_NEXT: begin
          ldpc_select  <= 2'd0;
          fetch_column <= loop_q;
          fetch_return <= S_LDPC_ROW;
          state        <= S_FETCH;
          if (loop_q < k_q) begin
            ldpc_q[0] <= ldpc_row0;
            ldpc_q[1] <= ldpc_row1;
            ldpc_q[2] <= ldpc_row2;
          end else begin
            ldpc_q[0] <= loop_q[5:0] - k_q[5:0];
          end
        end

        S_LDPC_ROW: begin
          dense_row  <= ldpc_q[ldpc_select];
          dense_men  <= 1'b1;
          dense_addr <= ldpc_q[ldpc_select];
          if (column_state == PEELED) begin
            emit_valid <= 1'b1;
            emit_dst   <= {3'd0, ldpc_q[ldpc_select]};
            emit_src   <= column_symbol;
          end
          return_state <= S_LDPC_DENSE;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_LDPC_DENSE: begin
          dense_men   <= 1'b1;
          dense_wen   <= 1'b1;
          dense_addr  <= dense_row;
          dense_wdata <= dense_rdata ^ contribution;
          if (ldpc_select == 2'd2 || loop_q >= k_q) begin
            state <= S_LDPC_TAIL;
          end else begin
            ldpc_select <= ldpc_select + 2'd1;
            state       <= S_LDPC_ROW;
          end
        end

        S_LDPC_TAIL: begin
          if (loop_q == k_q + {3'd0, s_q} - 9'd1) begin
            loop_q         <= '0;
            prefix_pattern <= '0;
            gray_start     <= 1'b1;
            state          <= S_HALF_CODE;
          end else begin
            loop_q       <= loop_q + 9'd1;
            ldpc_next    <= loop_q < k_q;
            return_state <= S_LDPC_NEXT;
            wait_count   <= 2'd0;
            state        <= S_WAIT;
          end
        end

        // Half rows: a prefix symbol along the Gray-code order, added to a half row wherever its bit changes
        S_HALF_CODE: begin
          if (gray_valid && !gray_start) begin
            code_q    <= gray_code;
            gray_next <= 1'b1;
            state     <= S_HALF_NEXT_CODE;
          end
        end

        S_HALF_NEXT_CODE: begin
          if (gray_valid && !gray_next) begin
            if (loop_q == k_q + {3'd0, s_q} - 9'd1) begin
              code_next_q <= '0;
            end else begin
              code_next_q <= gray_code;
            end
            fetch_column <= loop_q;
            fetch_return <= S_HALF_PREFIX;
            state        <= S_FETCH;
          end
        end

        S_HALF_PREFIX: begin
          prefix_pattern <= prefix_pattern ^ contribution;
          if (column_state == PEELED) begin
            emit_valid <= 1'b1;
            emit_dst   <= l_q;
            emit_src   <= column_symbol;
          end
          half_index <= '0;
          state      <= S_HALF_TOGGLE;
        end

        S_HALF_TOGGLE: begin
          if (half_index == h_q) begin
            code_q <= code_next_q;
            if (loop_q == k_q + {3'd0, s_q} - 9'd1) begin
              half_index <= '0;
              state      <= S_HALF_TAIL;
            end else begin
              loop_q    <= loop_q + 9'd1;
              gray_next <= 1'b1;
              state     <= S_HALF_NEXT_CODE;
            end
          end else if (code_q[half_index] != code_next_q[half_index]) begin
            emit_valid   <= 1'b1;
            emit_dst     <= {3'd0, s_q} + {5'd0, half_index};
            emit_src     <= l_q;
            dense_row    <= s_q + {2'd0, half_index};
            dense_men    <= 1'b1;
            dense_addr   <= s_q + {2'd0, half_index};
            return_state <= S_HALF_DENSE;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end else begin
            half_index <= half_index + 4'd1;
          end
        end

        S_HALF_DENSE: begin
          dense_men   <= 1'b1;
          dense_wen   <= 1'b1;
          dense_addr  <= dense_row;
          dense_wdata <= dense_rdata ^ prefix_pattern;
          half_index  <= half_index + 4'd1;
          state       <= S_HALF_TOGGLE;
        end

        // Half row h also holds column K+S+h
        S_HALF_TAIL: begin
          if (half_index == h_q) begin
            esi_q       <= '0;
            dense_count <= {1'b0, base_q[5:0]};
            state       <= S_LT_FLAG_READ;
          end else begin
            fetch_column <= k_q + {3'd0, s_q} + {5'd0, half_index};
            fetch_return <= S_HALF_TAIL_ROW;
            state        <= S_FETCH;
          end
        end

        S_HALF_TAIL_ROW: begin
          dense_row  <= s_q + {2'd0, half_index};
          dense_men  <= 1'b1;
          dense_addr <= s_q + {2'd0, half_index};
          if (column_state == PEELED) begin
            emit_valid <= 1'b1;
            emit_dst   <= {3'd0, s_q} + {5'd0, half_index};
            emit_src   <= column_symbol;
          end
          return_state <= S_HALF_TAIL_DENSE;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_HALF_TAIL_DENSE: begin
          dense_men   <= 1'b1;
          dense_wen   <= 1'b1;
          dense_addr  <= dense_row;
          dense_wdata <= dense_rdata ^ contribution;
          half_index  <= half_index + 4'd1;
          state       <= S_HALF_TAIL;
        end

        // LT rows left unpivoted join the dense core after the half rows
        S_LT_FLAG_READ: begin
          if (esi_q == k_q) begin
            elim_column  <= '0;
            elim_address <= '0;
            pivoted_rows <= '0;
            state        <= S_ELIM_SCAN;
          end else begin
            peel_men     <= 1'b1;
            peel_addr    <= FLAG_BASE + {5'd0, esi_q[8:5]};
            return_state <= S_LT_FLAG_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_LT_FLAG_CHECK: begin
          if (peel_rdata[esi_q[4:0]]) begin
            esi_q <= esi_q + 9'd1;
            state <= S_LT_FLAG_READ;
          end else begin
            row_start    <= 1'b1;
            row_esi      <= esi_q;
            row_length   <= '0;
            streaming    <= 1'b1;
            dst_q        <= base_q + esi_q;
            pattern_q    <= '0;
            return_state <= S_LT_COLUMN;
            state        <= S_ROW_STREAM;
          end
        end

        S_LT_COLUMN: begin
          if (row_index == row_length) begin
            state <= S_LT_STORE;
          end else begin
            fetch_column <= row_column;
            fetch_return <= S_LT_USE;
            state        <= S_FETCH;
          end
        end

        S_LT_USE: begin
          pattern_q <= pattern_q ^ contribution;
          if (column_state == PEELED) begin
            emit_valid <= 1'b1;
            emit_dst   <= dst_q;
            emit_src   <= column_symbol;
          end
          row_index <= row_index + 6'd1;
          state     <= S_LT_COLUMN;
        end

        S_LT_STORE: begin
          dense_men   <= 1'b1;
          dense_wen   <= 1'b1;
          dense_addr  <= dense_count[5:0];
          dense_wdata <= pattern_q;
          peel_men    <= 1'b1;
          peel_wen    <= 1'b1;
          peel_addr   <= DENSE_ID_BASE + {4'd0, dense_count[5:0]};
          peel_wdata  <= {23'd0, dst_q};
          dense_count <= dense_count + 7'd1;
          esi_q       <= esi_q + 9'd1;
          state       <= S_LT_FLAG_READ;
        end

        // Gauss-Jordan elimination: first unpivoted row holding the column, cleared from every other row
        S_ELIM_SCAN: begin
          if (elim_address == inactive_count) begin
            solve_result <= 2'd3;
            state        <= S_DONE;
          end else begin
            dense_men    <= 1'b1;
            dense_addr   <= elim_address[5:0];
            return_state <= S_ELIM_SCAN_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_ELIM_SCAN_CHECK: begin
          if (!pivoted_rows[elim_address[5:0]] && dense_rdata[elim_column[5:0]]) begin
            pivot_address                       <= elim_address[5:0];
            pivot_pattern                       <= dense_rdata;
            pivoted_rows[elim_address[5:0]]     <= 1'b1;
            peel_men                            <= 1'b1;
            peel_addr                           <= DENSE_ID_BASE + {4'd0, elim_address[5:0]};
            return_state                        <= S_ELIM_PIVOT_ID;
            wait_count                          <= 2'd1;
            state                               <= S_WAIT;
          end else begin
            elim_address <= elim_address + 7'd1;
            state        <= S_ELIM_SCAN;
          end
        end

        S_ELIM_PIVOT_ID: begin
          pivot_id     <= peel_rdata[8:0];
          peel_men     <= 1'b1;
          peel_wen     <= 1'b1;
          peel_addr    <= PIVOT_BASE + {4'd0, elim_column[5:0]};
          peel_wdata   <= {23'd0, peel_rdata[8:0]};
          elim_address <= '0;
          state        <= S_ELIM_ROW;
        end

        S_ELIM_ROW: begin
          if (elim_address == inactive_count) begin
            elim_address <= '0;
            if (elim_column == inactive_count - 7'd1) begin
              repair_q <= '0;
              state    <= S_REPAIR_ROW;
            end else begin
              elim_column <= elim_column + 7'd1;
              state       <= S_ELIM_SCAN;
            end
          end else if (elim_address[5:0] == pivot_address) begin
            elim_address <= elim_address + 7'd1;
          end else begin
            dense_men    <= 1'b1;
            dense_addr   <= elim_address[5:0];
            return_state <= S_ELIM_ROW_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_ELIM_ROW_CHECK: begin
          if (dense_rdata[elim_column[5:0]]) begin
            dense_men    <= 1'b1;
            dense_wen    <= 1'b1;
            dense_addr   <= elim_address[5:0];
            dense_wdata  <= dense_rdata ^ pivot_pattern;
            peel_men     <= 1'b1;
            peel_addr    <= DENSE_ID_BASE + {4'd0, elim_address[5:0]};
            return_state <= S_ELIM_ROW_ID;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end else begin
            elim_address <= elim_address + 7'd1;
            state        <= S_ELIM_ROW;
          end
        end

        S_ELIM_ROW_ID: begin
          emit_valid   <= 1'b1;
          emit_dst     <= peel_rdata[8:0];
          emit_src     <= pivot_id;
          elim_address <= elim_address + 7'd1;
          state        <= S_ELIM_ROW;
        end

        // Repair rows: peeled columns directly, inactive columns from the solved dense rows
        S_REPAIR_ROW: begin
          if (repair_q == 7'd64) begin
            state <= S_END;
          end else if (ops_overflow) begin
            solve_result <= 2'd2;
            state        <= S_DONE;
          end else begin
            row_start    <= 1'b1;
            row_esi      <= k_q + {2'd0, repair_q};
            row_length   <= '0;
            streaming    <= 1'b1;
            dst_q        <= REPAIR_ID + {2'd0, repair_q};
            pattern_q    <= '0;
            return_state <= S_REPAIR_COLUMN;
            state        <= S_ROW_STREAM;
          end
        end

        S_REPAIR_COLUMN: begin
          if (row_index == row_length) begin
            elim_column <= '0;
            state       <= S_REPAIR_INACTIVE;
          end else begin
            fetch_column <= row_column;
            fetch_return <= S_REPAIR_USE;
            state        <= S_FETCH;
          end
        end

        S_REPAIR_USE: begin
          pattern_q <= pattern_q ^ contribution;
          if (column_state == PEELED) begin
            emit_valid <= 1'b1;
            emit_dst   <= dst_q;
            emit_src   <= column_symbol;
          end
          row_index <= row_index + 6'd1;
          state     <= S_REPAIR_COLUMN;
        end

        S_REPAIR_INACTIVE: begin
          if (elim_column == inactive_count) begin
            repair_q <= repair_q + 7'd1;
            state    <= S_REPAIR_ROW;
          end else if (pattern_q[elim_column[5:0]]) begin
            peel_men     <= 1'b1;
            peel_addr    <= PIVOT_BASE + {4'd0, elim_column[5:0]};
            return_state <= S_REPAIR_INACTIVE_ID;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end else begin
            elim_column <= elim_column + 7'd1;
          end
        end

        S_REPAIR_INACTIVE_ID: begin
          emit_valid  <= 1'b1;
          emit_dst    <= dst_q;
          emit_src    <= peel_rdata[8:0];
          elim_column <= elim_column + 7'd1;
          state       <= S_REPAIR_INACTIVE;
        end

        // END goes into the packer, which writes the last word with NOPs after it
        S_END: begin
          if (ops_overflow) begin
            solve_result <= 2'd2;
            state        <= S_DONE;
          end else begin
            emit_valid <= 1'b1;
            emit_end   <= 1'b1;
            state      <= S_FLUSH;
          end
        end

        S_FLUSH: begin
          if (flushed) begin
            solve_ops <= op_count;
            state     <= S_DONE;
          end
        end

        // Column word and, for a peeled column, its stored inactive pattern
        S_FETCH: begin
          peel_men     <= 1'b1;
          peel_addr    <= COLUMN_BASE + {1'b0, fetch_column};
          return_state <= S_FETCH_WORD;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_FETCH_WORD: begin
          column_q <= peel_rdata;
          if (peel_rdata[1:0] == PEELED) begin
            peel_men     <= 1'b1;
            peel_addr    <= PATTERN_BASE + {peel_rdata[24:17], 1'b0};
            return_state <= S_FETCH_LOW;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end else begin
            contribution <= 64'd1 << peel_rdata[16:11];
            state        <= fetch_return;
          end
        end

        S_FETCH_LOW: begin
          contribution[31:0] <= peel_rdata;
          peel_men           <= 1'b1;
          peel_addr          <= PATTERN_BASE + {column_order, 1'b1};
          return_state       <= S_FETCH_HIGH;
          wait_count         <= 2'd1;
          state              <= S_WAIT;
        end

        S_FETCH_HIGH: begin
          contribution[63:32] <= peel_rdata;
          state               <= fetch_return;
        end

        S_WAIT: begin
          if (wait_count == 2'd0) begin
            state <= return_state;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end

        S_DONE: begin
          solve_done     <= 1'b1;
          solve_busy     <= 1'b0;
          solve_inactive <= inactive_count;
          if (solve_result != 2'd0) begin
            solve_ops <= '0;
          end
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Memory map bounds
  logic [9:0] peel_offset;

  logic [9:0] dense_offset;
  logic [9:0] pivot_offset;

  assign peel_offset  = peel_addr - COLUMN_BASE;
  assign dense_offset = peel_addr - DENSE_ID_BASE;
  assign pivot_offset = peel_addr - PIVOT_BASE;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (peel_men) begin
        assert (peel_addr < PEEL_TOP);
      end
      if (peel_men && peel_addr < COLUMN_BASE) begin
        assert (peel_addr[9:1] <= peeled_count);
      end
      if (peel_men && peel_addr >= COLUMN_BASE && peel_addr < FLAG_BASE) begin
        assert (peel_offset < {1'b0, l_q});
      end
      if (peel_men && peel_addr >= FLAG_BASE && peel_addr < DENSE_ID_BASE) begin
        assert ({1'b0, peel_addr[2:0], 5'd0} < k_q);
      end
      if (peel_men && peel_addr >= DENSE_ID_BASE && peel_addr < PIVOT_BASE) begin
        assert (dense_offset < {3'd0, inactive_count});
      end
      if (peel_men && peel_addr >= PIVOT_BASE) begin
        assert (pivot_offset < {3'd0, inactive_count});
      end
      if (dense_men) begin
        assert ({1'b0, dense_addr} < inactive_count);
      end
      if (sched_wr_en) begin
        assert (op_count <= MAX_OPS);
      end
      if (streaming && col_valid) begin
        assert (row_length < 6'(ROW_BUFFER));
      end
    end
  end

endmodule
