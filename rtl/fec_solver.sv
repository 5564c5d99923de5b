// Symbolic solver: turns the constraint matrix of K into the replay schedule
//
// We stream the source LT rows once into a row store in u_peel and take the peeling decisions in
// sweeps over it, reading one column word a cycle. The pivot rows are then streamed again in peel
// order to write their ops and inactive patterns, the LDPC, half and leftover LT rows form the dense
// core in u_dense for Gauss-Jordan elimination, and the repair rows are summed last.
module fec_solver #(
  parameter int OP_SLOTS = 6144
) (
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
  localparam logic [9:0] ROW_TOP       = 10'd600;
  localparam logic [9:0] PATTERN_BASE  = 10'd0;
  localparam logic [9:0] STREAM_BASE   = 10'd560;
  localparam logic [9:0] DENSE_ID_BASE = 10'd600;
  localparam logic [9:0] PIVOT_BASE    = 10'd664;
  localparam logic [9:0] COLUMN_BASE   = 10'd728;

  // Column states
  localparam logic [1:0] ACTIVE   = 2'd0;
  localparam logic [1:0] PEELED   = 2'd1;
  localparam logic [1:0] INACTIVE = 2'd2;

  // Opcodes
  localparam logic [2:0] OP_XOR  = 3'd1;
  localparam logic [2:0] OP_COPY = 3'd2;
  localparam logic [2:0] OP_END  = 3'd3;

  localparam logic [12:0] MAX_OPS    = 13'(OP_SLOTS);
  localparam int          ROW_LIMIT  = 40;
  localparam logic [8:0]  REPAIR_ID  = 9'd320;
  localparam logic [8:0]  NO_COLUMN  = 9'h1ff;

  typedef enum logic [6:0] {
    S_IDLE,
    S_PARAM,
    S_CLEAR_COLUMN,
    S_STORE_ROW,
    S_STORE_STREAM,
    S_SWEEP,
    S_HEADER,
    S_ISSUE,
    S_WORD,
    S_DRAIN,
    S_DECIDE,
    S_PIVOT_HEADER,
    S_PIVOT_LOG,
    S_NEXT_ROW,
    S_STALL,
    S_STALL_WORD,
    S_STALL_NEXT,
    S_STALL_CHECK,
    S_FINAL_READ,
    S_FINAL_CHECK,
    S_SCAN_READ,
    S_SCAN_CHECK,
    S_ROW_STREAM,
    S_PASS_LOG,
    S_PASS_ESI,
    S_PASS_COLUMN,
    S_PASS_USE,
    S_PASS_WRITE_LOW,
    S_PASS_WRITE_HIGH,
    S_TAIL_DENSE,
    S_CODE_FIRST,
    S_CODE_NEXT,
    S_LDPC_ROW,
    S_LDPC_DENSE,
    S_PREFIX,
    S_HALF_TOGGLE,
    S_HALF_DENSE,
    S_COLUMN_NEXT,
    S_HALF_TAIL,
    S_HALF_TAIL_ROW,
    S_HALF_TAIL_DENSE,
    S_LT_ID,
    S_LT_START,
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
    S_REPAIR_STORE,
    S_SPREAD_ID,
    S_SPREAD_PIVOT,
    S_SPREAD_ROW,
    S_SPREAD_CHECK,
    S_END,
    S_FLUSH,
    S_FETCH_INDEX,
    S_FETCH_STREAM,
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

  // Streamed row, kept in u_peel from STREAM_BASE on after the row store is freed
  logic [5:0] row_length;
  logic [5:0] row_index;
  logic       streaming;

  // Row store writer
  logic [9:0]  store_address;
  logic [9:0]  store_next;
  logic [26:0] store_word;
  logic [1:0]  store_slot;
  logic        store_first;
  logic        store_overflow;
  logic [3:0]  degree_words;

  // Row store reader
  logic [9:0]  row_address;
  logic [26:0] row_word;
  logic [1:0]  slot;
  logic [3:0]  word_index;
  logic [3:0]  row_words;
  logic [8:0]  slot_column;
  logic [8:0]  log_esi;

  // Column-word read pipeline of the sweeps: column reads and row-word reads, three cycles deep
  logic [2:0]  tag_valid;
  logic [2:0]  tag_word;
  logic [8:0]  tag_column [3];
  logic        tag_active;
  logic [5:0]  active_next;
  logic        leave_row;

  // Peeling state
  logic [8:0]  esi_q;
  logic [5:0]  active_count;
  logic [8:0]  last_active;
  logic        best_valid;
  logic [8:0]  best_esi;
  logic [9:0]  best_address;
  logic [5:0]  best_degree;
  logic        progress;
  logic [8:0]  dst_q;
  logic [63:0] pattern_q;
  logic [8:0]  peeled_count;
  logic [6:0]  inactive_count;
  logic [8:0]  loop_q;
  logic [26:0] log_word;
  logic [6:0]  dense_count;
  logic        in_stall;
  logic [1:0]  memory_phase;

  // Fetched column
  logic [8:0]  fetch_column;
  logic [31:0] column_q;
  logic [63:0] contribution;
  logic [1:0]  column_state;
  logic [8:0]  column_symbol;
  logic [7:0]  column_order;

  assign column_state    = column_q[1:0];
  assign column_symbol   = column_q[10:2];
  assign column_order    = column_q[24:17];

  // Dense rows
  logic [5:0]  ldpc_q [3];
  logic [1:0]  ldpc_select;
  logic [5:0]  dense_row;
  logic [10:0] code_q;
  logic [10:0] code_next_q;
  logic [3:0]  half_index;
  logic [6:0]  elim_column;
  logic [6:0]  elim_address;
  logic [5:0]  pivot_address;
  logic [8:0]  pivot_id;
  logic [63:0] pivoted_rows;
  logic [6:0]  repair_q;

  // Op emission
  logic        emit_valid;
  logic        emit_end;
  logic [8:0]  emit_dst;
  logic [8:0]  emit_src;
  logic [39:0] written_low;
  logic        written_prefix;
  logic [63:0] written_repair;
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
      result = written_repair[id[5:0]];
    end
    return result;
  endfunction

  logic        emit_keep;
  logic        emit_copy;
  logic [2:0]  emit_opcode;
  logic [20:0] emit_op;

  assign emit_keep   = emit_end || is_written(emit_src);
  assign emit_copy   = !is_written(emit_dst);
  assign emit_opcode = emit_end ? OP_END : (emit_copy ? OP_COPY : OP_XOR);
  assign emit_op     = emit_end ? {OP_END, 18'd0} : {emit_opcode, emit_dst, emit_src};

  // Packer: three ops a word, written as soon as the word is full or END has gone in. The op that
  // leaves no slot for END raises the overflow, and the sequencer aborts on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count     <= 2'd0;
      word_q         <= '0;
      op_count       <= '0;
      word_address   <= '0;
      ops_overflow   <= 1'b0;
      written_low    <= '0;
      written_prefix <= 1'b0;
      written_repair <= '0;
      sched_wr_en    <= 1'b0;
      sched_wr_addr  <= '0;
      sched_wr_data  <= '0;
      flushed        <= 1'b0;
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
        written_repair <= '0;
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
            written_repair[emit_dst[5:0]] <= 1'b1;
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

  // Words a stored row takes, three columns a word
  always_comb begin
    if (row_degree > 6'd39) begin
      degree_words = 4'd14;
    end else if (row_degree > 6'd36) begin
      degree_words = 4'd13;
    end else if (row_degree > 6'd33) begin
      degree_words = 4'd12;
    end else if (row_degree > 6'd30) begin
      degree_words = 4'd11;
    end else if (row_degree > 6'd27) begin
      degree_words = 4'd10;
    end else if (row_degree > 6'd24) begin
      degree_words = 4'd9;
    end else if (row_degree > 6'd21) begin
      degree_words = 4'd8;
    end else if (row_degree > 6'd18) begin
      degree_words = 4'd7;
    end else if (row_degree > 6'd15) begin
      degree_words = 4'd6;
    end else if (row_degree > 6'd12) begin
      degree_words = 4'd5;
    end else if (row_degree > 6'd9) begin
      degree_words = 4'd4;
    end else if (row_degree > 6'd6) begin
      degree_words = 4'd3;
    end else if (row_degree > 6'd3) begin
      degree_words = 4'd2;
    end else begin
      degree_words = 4'd1;
    end
  end

  assign store_next = store_address + {6'd0, degree_words};

  // Sweep pipeline result: count the column that arrives and leave rows that cannot matter
  always_comb begin
    case (slot)
      2'd0:    slot_column = row_word[8:0];
      2'd1:    slot_column = row_word[17:9];
      2'd2:    slot_column = row_word[26:18];
      default: slot_column = NO_COLUMN;
    endcase
  end

  // Peel-order log: four ESIs a u_dense word
  always_comb begin
    case (loop_q[1:0])
      2'd0:    log_esi = dense_rdata[8:0];
      2'd1:    log_esi = dense_rdata[24:16];
      2'd2:    log_esi = dense_rdata[40:32];
      default: log_esi = dense_rdata[56:48];
    endcase
  end
  assign tag_active  = tag_valid[2] && !tag_word[2] && peel_rdata[1:0] == ACTIVE;
  assign active_next = active_count + {5'd0, tag_active};
  assign leave_row   = tag_active && active_next >= 6'd2 && best_valid && active_next >= best_degree;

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
      store_address  <= '0;
      store_word     <= '0;
      store_slot     <= '0;
      store_first    <= 1'b0;
      store_overflow <= 1'b0;
      row_address    <= '0;
      row_word       <= '0;
      slot           <= '0;
      word_index     <= '0;
      row_words      <= '0;
      tag_valid      <= '0;
      tag_word       <= '0;
      tag_column[0]  <= '0;
      tag_column[1]  <= '0;
      tag_column[2]  <= '0;
      esi_q          <= '0;
      active_count   <= '0;
      last_active    <= '0;
      best_valid     <= 1'b0;
      best_esi       <= '0;
      best_address   <= '0;
      best_degree    <= '0;
      progress       <= 1'b0;
      dst_q          <= '0;
      pattern_q      <= '0;
      peeled_count   <= '0;
      inactive_count <= '0;
      loop_q         <= '0;
      log_word       <= '0;
      dense_count    <= '0;
      in_stall       <= 1'b0;
      memory_phase   <= '0;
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
      half_index     <= '0;
      elim_column    <= '0;
      elim_address   <= '0;
      pivot_address  <= '0;
      pivot_id       <= '0;
      pivoted_rows   <= '0;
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
        if (memory_phase != 2'd0) begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= STREAM_BASE + {4'd0, row_length};
          peel_wdata <= {23'd0, col_index};
        end
      end

      tag_valid     <= {tag_valid[1:0], 1'b0};
      tag_word      <= {tag_word[1:0], 1'b0};
      tag_column[1] <= tag_column[0];
      tag_column[2] <= tag_column[1];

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
            esi_q          <= '0;
            store_address  <= '0;
            store_overflow <= 1'b0;
            memory_phase   <= 2'd0;
            state          <= S_STORE_ROW;
          end else begin
            loop_q <= loop_q + 9'd1;
          end
        end

        // Row store: three columns a word, the first word also holds the word count
        S_STORE_ROW: begin
          if (esi_q == k_q) begin
            state <= S_SWEEP;
          end else begin
            row_start   <= 1'b1;
            row_esi     <= esi_q;
            row_length  <= '0;
            streaming   <= 1'b1;
            store_word  <= {27{1'b1}};
            store_slot  <= '0;
            store_first <= 1'b1;
            state       <= S_STORE_STREAM;
          end
        end

        S_STORE_STREAM: begin
          if (streaming && col_valid) begin
            case (store_slot)
              2'd0:    store_word[8:0]   <= col_index;
              2'd1:    store_word[17:9]  <= col_index;
              default: store_word[26:18] <= col_index;
            endcase
            store_slot <= store_slot + 2'd1;
            if (row_length == 6'd0 && store_next > ROW_TOP) begin
              store_overflow <= 1'b1;
            end
            if (store_slot == 2'd2 || col_last) begin
              peel_men    <= !store_overflow && !(row_length == 6'd0 && store_next > ROW_TOP);
              peel_wen    <= 1'b1;
              peel_addr   <= store_address;
              store_first <= 1'b0;
              if (store_first) begin
                peel_wdata <= {1'b0, degree_words, 27'd0};
              end else begin
                peel_wdata <= '0;
              end
              case (store_slot)
                2'd0:    peel_wdata[26:0] <= {18'h3ffff, col_index};
                2'd1:    peel_wdata[26:0] <= {9'h1ff, col_index, store_word[8:0]};
                default: peel_wdata[26:0] <= {col_index, store_word[17:0]};
              endcase
              store_address <= store_address + 10'd1;
              store_word    <= {27{1'b1}};
              store_slot    <= '0;
            end
            if (col_last) begin
              esi_q <= esi_q + 9'd1;
              if (store_overflow || (row_length == 6'd0 && store_next > ROW_TOP)) begin
                solve_result <= 2'd1;
                state        <= S_DONE;
              end else begin
                state <= S_STORE_ROW;
              end
            end
          end
        end

        // Peeling sweeps over the stored rows of ESI 0 to K-1
        S_SWEEP: begin
          in_stall     <= 1'b0;
          esi_q        <= '0;
          row_address  <= '0;
          progress     <= 1'b0;
          best_valid   <= 1'b0;
          peel_men     <= 1'b1;
          peel_addr    <= '0;
          return_state <= S_HEADER;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        // A pivoted row is stepped over at once with the next header read
        S_HEADER: begin
          row_words    <= peel_rdata[30:27];
          row_word     <= peel_rdata[26:0];
          slot         <= '0;
          word_index   <= '0;
          active_count <= '0;
          if (!peel_rdata[31]) begin
            state <= S_ISSUE;
          end else if (esi_q == k_q - 9'd1) begin
            state <= S_NEXT_ROW;
          end else begin
            esi_q        <= esi_q + 9'd1;
            row_address  <= row_address + {6'd0, peel_rdata[30:27]};
            peel_men     <= 1'b1;
            peel_addr    <= row_address + {6'd0, peel_rdata[30:27]};
            return_state <= S_HEADER;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        // One read a cycle: the columns of the current row word, then the next row word
        S_ISSUE: begin
          active_count <= active_next;
          if (tag_active) begin
            last_active <= tag_column[2];
          end
          if (leave_row) begin
            tag_valid <= '0;
            state     <= S_NEXT_ROW;
          end else if (slot != 2'd3 && slot_column != NO_COLUMN) begin
            peel_men      <= 1'b1;
            peel_addr     <= COLUMN_BASE + {1'b0, slot_column};
            tag_valid[0]  <= 1'b1;
            tag_word[0]   <= 1'b0;
            tag_column[0] <= slot_column;
            slot          <= slot + 2'd1;
          end else if (word_index + 4'd1 < row_words) begin
            peel_men     <= 1'b1;
            peel_addr    <= row_address + {6'd0, word_index} + 10'd1;
            tag_valid[0] <= 1'b1;
            tag_word[0]  <= 1'b1;
            word_index   <= word_index + 4'd1;
            state        <= S_WORD;
          end else begin
            state <= S_DRAIN;
          end
        end

        S_WORD: begin
          active_count <= active_next;
          if (tag_active) begin
            last_active <= tag_column[2];
          end
          if (leave_row) begin
            tag_valid <= '0;
            state     <= S_NEXT_ROW;
          end else if (tag_valid[2] && tag_word[2]) begin
            row_word <= peel_rdata[26:0];
            slot     <= '0;
            state    <= S_ISSUE;
          end
        end

        S_DRAIN: begin
          active_count <= active_next;
          if (tag_active) begin
            last_active <= tag_column[2];
          end
          if (leave_row) begin
            tag_valid <= '0;
            state     <= S_NEXT_ROW;
          end else if (tag_valid[2:0] == 3'b100 || tag_valid == 3'b000) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          if (active_count == 6'd1) begin
            progress     <= 1'b1;
            peel_men     <= 1'b1;
            peel_wen     <= 1'b1;
            peel_addr    <= COLUMN_BASE + {1'b0, last_active};
            peel_wdata   <= {7'd0, peeled_count[7:0], 6'd0, base_q + esi_q, PEELED};
            state        <= S_PIVOT_HEADER;
          end else begin
            if (active_count >= 6'd2 && (!best_valid || active_count < best_degree)) begin
              best_valid   <= 1'b1;
              best_esi     <= esi_q;
              best_address <= row_address;
              best_degree  <= active_count;
            end
            state <= S_NEXT_ROW;
          end
        end

        // Pivot decision: column word, pivoted flag in the row's first word, ESI into the peel log
        S_PIVOT_HEADER: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= row_address;
          peel_wdata <= {1'b1, row_words, 27'd0};
          state      <= S_PIVOT_LOG;
        end

        S_PIVOT_LOG: begin
          dense_men    <= 1'b1;
          dense_wen    <= 1'b1;
          dense_addr   <= peeled_count[7:2];
          peeled_count <= peeled_count + 9'd1;
          case (peeled_count[1:0])
            2'd0: begin
              dense_wdata <= {55'd0, esi_q};
              log_word    <= {18'd0, esi_q};
            end
            2'd1: begin
              dense_wdata <= {39'd0, esi_q, 7'd0, log_word[8:0]};
              log_word    <= {9'd0, esi_q, log_word[8:0]};
            end
            2'd2: begin
              dense_wdata <= {23'd0, esi_q, 7'd0, log_word[17:9], 7'd0, log_word[8:0]};
              log_word    <= {esi_q, log_word[17:0]};
            end
            default: begin
              dense_wdata <= {7'd0, esi_q, 7'd0, log_word[26:18], 7'd0, log_word[17:9], 7'd0, log_word[8:0]};
            end
          endcase
          if (in_stall) begin
            state <= S_SWEEP;
          end else begin
            state <= S_NEXT_ROW;
          end
        end

        S_NEXT_ROW: begin
          row_address <= row_address + {6'd0, row_words};
          if (esi_q == k_q - 9'd1) begin
            if (progress) begin
              state <= S_SWEEP;
            end else if (best_valid) begin
              esi_q        <= best_esi;
              row_address  <= best_address;
              active_count <= '0;
              word_index   <= '0;
              in_stall     <= 1'b1;
              state        <= S_STALL;
            end else begin
              loop_q <= '0;
              state  <= S_FINAL_READ;
            end
          end else begin
            esi_q        <= esi_q + 9'd1;
            peel_men     <= 1'b1;
            peel_addr    <= row_address + {6'd0, row_words};
            return_state <= S_HEADER;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        // Stall: inactivate all active columns of the sparsest row but its last one
        S_STALL: begin
          peel_men     <= 1'b1;
          peel_addr    <= row_address;
          return_state <= S_STALL_WORD;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_STALL_WORD: begin
          if (word_index == 4'd0) begin
            row_words <= peel_rdata[30:27];
          end
          row_word <= peel_rdata[26:0];
          slot     <= '0;
          state    <= S_STALL_NEXT;
        end

        S_STALL_NEXT: begin
          if (slot != 2'd3 && slot_column != NO_COLUMN) begin
            peel_men     <= 1'b1;
            peel_addr    <= COLUMN_BASE + {1'b0, slot_column};
            return_state <= S_STALL_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end else begin
            word_index   <= word_index + 4'd1;
            peel_men     <= 1'b1;
            peel_addr    <= row_address + {6'd0, word_index} + 10'd1;
            return_state <= S_STALL_WORD;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_STALL_CHECK: begin
          slot  <= slot + 2'd1;
          state <= S_STALL_NEXT;
          if (peel_rdata[1:0] == ACTIVE) begin
            active_count <= active_count + 6'd1;
            if (active_count + 6'd1 == best_degree) begin
              progress     <= 1'b1;
              peel_men     <= 1'b1;
              peel_wen     <= 1'b1;
              peel_addr    <= COLUMN_BASE + {1'b0, slot_column};
              peel_wdata   <= {7'd0, peeled_count[7:0], 6'd0, base_q + esi_q, PEELED};
              state        <= S_PIVOT_HEADER;
            end else if (inactive_count == 7'd64) begin
              solve_result <= 2'd1;
              state        <= S_DONE;
            end else begin
              peel_men       <= 1'b1;
              peel_wen       <= 1'b1;
              peel_addr      <= COLUMN_BASE + {1'b0, slot_column};
              peel_wdata     <= {15'd0, inactive_count[5:0], 9'd0, INACTIVE};
              inactive_count <= inactive_count + 7'd1;
            end
          end
        end

        // Columns that no LT row peeled are inactivated in index order
        S_FINAL_READ: begin
          if (loop_q == l_q) begin
            esi_q       <= '0;
            row_address <= '0;
            dense_count <= {1'b0, base_q[5:0]};
            state       <= S_SCAN_READ;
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

        // Unpivoted LT rows take the dense rows after the LDPC and half rows
        S_SCAN_READ: begin
          if (esi_q == k_q) begin
            loop_q       <= '0;
            memory_phase <= 2'd1;
            state        <= S_PASS_LOG;
          end else begin
            peel_men     <= 1'b1;
            peel_addr    <= row_address;
            return_state <= S_SCAN_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_SCAN_CHECK: begin
          row_address <= row_address + {6'd0, peel_rdata[30:27]};
          esi_q       <= esi_q + 9'd1;
          state       <= S_SCAN_READ;
          if (!peel_rdata[31]) begin
            peel_men    <= 1'b1;
            peel_wen    <= 1'b1;
            peel_addr   <= DENSE_ID_BASE + {4'd0, dense_count[5:0]};
            peel_wdata  <= {23'd0, base_q + esi_q};
            dense_count <= dense_count + 7'd1;
          end
        end

        // Pivot ops in peel order: the row's peeled columns into its symbol, and its pattern
        S_PASS_LOG: begin
          if (loop_q == peeled_count) begin
            dense_row    <= '0;
            memory_phase <= 2'd2;
            state        <= S_TAIL_DENSE;
          end else begin
            dense_men    <= 1'b1;
            dense_addr   <= loop_q[7:2];
            return_state <= S_PASS_ESI;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_PASS_ESI: begin
          row_start  <= 1'b1;
          row_esi    <= log_esi;
          dst_q      <= base_q + log_esi;
          row_length <= '0;
          streaming  <= 1'b1;
          pattern_q  <= '0;
          return_state <= S_PASS_COLUMN;
          state        <= S_ROW_STREAM;
        end

        S_PASS_COLUMN: begin
          if (row_index == row_length) begin
            state <= S_PASS_WRITE_LOW;
          end else begin
            fetch_return <= S_PASS_USE;
            state        <= S_FETCH_INDEX;
          end
        end

        S_PASS_USE: begin
          if (!(column_state == PEELED && column_order == loop_q[7:0])) begin
            pattern_q <= pattern_q ^ contribution;
            if (column_state == PEELED) begin
              emit_valid <= 1'b1;
              emit_dst   <= dst_q;
              emit_src   <= column_symbol;
            end
          end
          row_index <= row_index + 6'd1;
          state     <= S_PASS_COLUMN;
        end

        S_PASS_WRITE_LOW: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= PATTERN_BASE + {loop_q[8:0], 1'b0};
          peel_wdata <= pattern_q[31:0];
          state      <= S_PASS_WRITE_HIGH;
        end

        S_PASS_WRITE_HIGH: begin
          peel_men   <= 1'b1;
          peel_wen   <= 1'b1;
          peel_addr  <= PATTERN_BASE + {loop_q[8:0], 1'b1};
          peel_wdata <= pattern_q[63:32];
          loop_q     <= loop_q + 9'd1;
          state      <= S_PASS_LOG;
        end

        S_ROW_STREAM: begin
          if (!streaming && !row_start) begin
            row_index <= '0;
            state     <= return_state;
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
            loop_q         <= '0;
            pattern_q      <= '0;
            ldpc_start     <= 1'b1;
            gray_start     <= 1'b1;
            state          <= S_CODE_FIRST;
          end else begin
            dense_row <= dense_row + 6'd1;
          end
        end

        // One pass over the columns: LDPC rows, then the Gray-code prefix P and the half rows
        // whose bit changes between m[j] and m[j+1]
        S_CODE_FIRST: begin
          if (gray_valid && !gray_start) begin
            code_q    <= gray_code;
            gray_next <= 1'b1;
            state     <= S_CODE_NEXT;
          end
        end

        S_CODE_NEXT: begin
          if (gray_valid && !gray_next) begin
            if (loop_q == k_q + {3'd0, s_q} - 9'd1) begin
              code_next_q <= '0;
            end else begin
              code_next_q <= gray_code;
            end
            if (loop_q < k_q) begin
              ldpc_q[0] <= ldpc_row0;
              ldpc_q[1] <= ldpc_row1;
              ldpc_q[2] <= ldpc_row2;
            end else begin
              ldpc_q[0] <= loop_q[5:0] - k_q[5:0];
            end
            ldpc_select  <= 2'd0;
            fetch_column <= loop_q;
            fetch_return <= S_LDPC_ROW;
            state        <= S_FETCH;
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
            state <= S_PREFIX;
          end else begin
            ldpc_select <= ldpc_select + 2'd1;
            state       <= S_LDPC_ROW;
          end
        end

        S_PREFIX: begin
          pattern_q <= pattern_q ^ contribution;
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
            state <= S_COLUMN_NEXT;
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
          dense_wdata <= dense_rdata ^ pattern_q;
          half_index  <= half_index + 4'd1;
          state       <= S_HALF_TOGGLE;
        end

        S_COLUMN_NEXT: begin
          code_q <= code_next_q;
          if (loop_q == k_q + {3'd0, s_q} - 9'd1) begin
            half_index <= '0;
            state      <= S_HALF_TAIL;
          end else begin
            loop_q    <= loop_q + 9'd1;
            ldpc_next <= loop_q < k_q;
            gray_next <= 1'b1;
            state     <= S_CODE_NEXT;
          end
        end

        // Half row h also holds column K+S+h
        S_HALF_TAIL: begin
          if (half_index == h_q) begin
            dense_count <= {1'b0, base_q[5:0]};
            state       <= S_LT_ID;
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

        // Unpivoted LT rows, summed in place
        S_LT_ID: begin
          if (dense_count == inactive_count) begin
            elim_column  <= '0;
            elim_address <= '0;
            pivoted_rows <= '0;
            state        <= S_ELIM_SCAN;
          end else begin
            peel_men     <= 1'b1;
            peel_addr    <= DENSE_ID_BASE + {4'd0, dense_count[5:0]};
            return_state <= S_LT_START;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_LT_START: begin
          row_start    <= 1'b1;
          row_esi      <= peel_rdata[8:0] - base_q;
          dst_q        <= peel_rdata[8:0];
          row_length   <= '0;
          streaming    <= 1'b1;
          pattern_q    <= '0;
          return_state <= S_LT_COLUMN;
          state        <= S_ROW_STREAM;
        end

        S_LT_COLUMN: begin
          if (row_index == row_length) begin
            state <= S_LT_STORE;
          end else begin
            fetch_return <= S_LT_USE;
            state        <= S_FETCH_INDEX;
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
          dense_count <= dense_count + 7'd1;
          state       <= S_LT_ID;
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
            pivot_address                   <= elim_address[5:0];
            pattern_q                       <= dense_rdata;
            pivoted_rows[elim_address[5:0]] <= 1'b1;
            peel_men                        <= 1'b1;
            peel_addr                       <= DENSE_ID_BASE + {4'd0, elim_address[5:0]};
            return_state                    <= S_ELIM_PIVOT_ID;
            wait_count                      <= 2'd1;
            state                           <= S_WAIT;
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
              repair_q     <= '0;
              memory_phase <= 2'd3;
              state        <= S_REPAIR_ROW;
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
            dense_wdata  <= dense_rdata ^ pattern_q;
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

        // Repair rows, first the peeled columns of each row with its pattern kept in u_dense
        S_REPAIR_ROW: begin
          if (repair_q == 7'd64) begin
            elim_column <= '0;
            state       <= S_SPREAD_ID;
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
            state <= S_REPAIR_STORE;
          end else begin
            fetch_return <= S_REPAIR_USE;
            state        <= S_FETCH_INDEX;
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

        S_REPAIR_STORE: begin
          dense_men   <= 1'b1;
          dense_wen   <= 1'b1;
          dense_addr  <= repair_q[5:0];
          dense_wdata <= pattern_q;
          repair_q    <= repair_q + 7'd1;
          state       <= S_REPAIR_ROW;
        end

        // Then each solved inactive symbol into every repair row that holds its column
        S_SPREAD_ID: begin
          if (elim_column == inactive_count) begin
            state <= S_END;
          end else begin
            peel_men     <= 1'b1;
            peel_addr    <= PIVOT_BASE + {4'd0, elim_column[5:0]};
            return_state <= S_SPREAD_PIVOT;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_SPREAD_PIVOT: begin
          pivot_id <= peel_rdata[8:0];
          repair_q <= '0;
          state    <= S_SPREAD_ROW;
        end

        S_SPREAD_ROW: begin
          if (repair_q == 7'd64) begin
            elim_column <= elim_column + 7'd1;
            state       <= S_SPREAD_ID;
          end else begin
            dense_men    <= 1'b1;
            dense_addr   <= repair_q[5:0];
            return_state <= S_SPREAD_CHECK;
            wait_count   <= 2'd1;
            state        <= S_WAIT;
          end
        end

        S_SPREAD_CHECK: begin
          if (dense_rdata[elim_column[5:0]]) begin
            emit_valid <= 1'b1;
            emit_dst   <= REPAIR_ID + {2'd0, repair_q};
            emit_src   <= pivot_id;
          end
          repair_q <= repair_q + 7'd1;
          state    <= S_SPREAD_ROW;
        end

        // END goes into the packer, which writes the last word with NOPs after it
        S_END: begin
          emit_valid <= 1'b1;
          emit_end   <= 1'b1;
          state      <= S_FLUSH;
        end

        S_FLUSH: begin
          if (flushed) begin
            solve_ops <= op_count;
            state     <= S_DONE;
          end
        end

        // Column word and, for a peeled column, its stored inactive pattern; the column index
        // comes from the streamed row or from fetch_column
        S_FETCH_INDEX: begin
          peel_men     <= 1'b1;
          peel_addr    <= STREAM_BASE + {4'd0, row_index};
          return_state <= S_FETCH_STREAM;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

        S_FETCH_STREAM: begin
          peel_men     <= 1'b1;
          peel_addr    <= COLUMN_BASE + {1'b0, peel_rdata[8:0]};
          return_state <= S_FETCH_WORD;
          wait_count   <= 2'd1;
          state        <= S_WAIT;
        end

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

        // A row still streaming is let finish, so that the tuple generator is idle after the solve
        S_DONE: begin
          if (!streaming && !row_start) begin
            solve_done     <= 1'b1;
            solve_busy     <= 1'b0;
            solve_inactive <= inactive_count;
            if (ops_overflow) begin
              solve_result <= 2'd2;
            end
            if (ops_overflow || solve_result != 2'd0) begin
              solve_ops <= '0;
            end
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // An op that leaves no slot for END aborts the solve at once
      if (ops_overflow && state != S_IDLE && state != S_PARAM && state != S_DONE) begin
        state <= S_DONE;
      end
    end
  end

  // Memory map bounds
  logic [9:0] id_offset;
  logic [9:0] pivot_offset;
  logic [9:0] column_offset;

  assign id_offset     = peel_addr - DENSE_ID_BASE;
  assign pivot_offset  = peel_addr - PIVOT_BASE;
  assign column_offset = peel_addr - COLUMN_BASE;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (peel_men && peel_addr < DENSE_ID_BASE && memory_phase == 2'd0) begin
        assert (peel_wen || peel_addr < store_address);
      end
      if (peel_men && peel_addr < STREAM_BASE && memory_phase != 2'd0) begin
        assert ({1'b0, peel_addr[9:1]} < {1'b0, peeled_count});
      end
      if (peel_men && peel_addr >= STREAM_BASE && peel_addr < DENSE_ID_BASE && memory_phase != 2'd0) begin
        assert (peel_addr - STREAM_BASE < 10'(ROW_LIMIT));
      end
      if (peel_men && peel_addr >= DENSE_ID_BASE && peel_addr < PIVOT_BASE) begin
        assert (id_offset < {3'd0, inactive_count});
      end
      if (peel_men && peel_addr >= PIVOT_BASE && peel_addr < COLUMN_BASE) begin
        assert (pivot_offset < {3'd0, inactive_count});
      end
      if (peel_men && peel_addr >= COLUMN_BASE) begin
        assert (column_offset < {1'b0, l_q});
      end
      if (dense_men && memory_phase <= 2'd1) begin
        assert ({1'b0, dense_addr, 2'd0} < peeled_count);
      end
      if (dense_men && memory_phase == 2'd2) begin
        assert ({1'b0, dense_addr} < inactive_count);
      end
      if (sched_wr_en) begin
        assert (op_count <= MAX_OPS);
      end
      if (streaming && col_valid) begin
        assert (row_length < 6'(ROW_LIMIT));
      end
    end
  end

endmodule
