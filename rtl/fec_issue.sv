// Issue window and dual-issue picker of the replay engine.
// Entries sit in age order (position 0 is the oldest) and the queue closes up behind every issued op.
// Each entry holds its bank needs, and the dependence and shared-source matrices are written when an op
// enters, so each cycle only masks the ready entries, picks the oldest pair that fits the free port
// slots (else the oldest op alone) and updates the window. Read ports, write ports and forward selects
// of the chosen ops are registered with them.
module fec_issue #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Fetch queue head: {xor, dst[8:0], src[8:0]}
  input  logic [1:0]  head_valid,
  input  logic [18:0] head_op0,
  input  logic [18:0] head_op1,
  output logic [1:0]  head_take,

  // Port slots already taken at the read edge (bank b: port A is 2b, port B is 2b+1), and the banks
  // with both ports or one port taken there
  input  logic [7:0]  port_busy,
  input  logic [3:0]  bank_full,
  input  logic [3:0]  bank_half,

  // In-flight writers one and two stages behind the issue registers
  input  logic [1:0]  ra_valid,
  input  logic [17:0] ra_dst,
  input  logic [1:0]  ex_valid,
  input  logic [17:0] ex_dst,

  // Issue registers, lane 0 holds the older op
  output logic [1:0]  iss_valid,
  output logic [1:0]  iss_xor,
  output logic [17:0] iss_dst,
  output logic [17:0] iss_src,
  output logic [31:0] iss_read_sel,
  output logic [5:0]  iss_src_port,
  output logic [5:0]  iss_dst_port,
  output logic [11:0] iss_fwd_src,
  output logic [11:0] iss_fwd_dst,
  output logic [1:0]  iss_wr_port_b,

  output logic        window_empty
);

  localparam int N = WINDOW_DEPTH;
  localparam int ENTRY_BITS = 28;

  // Window: entry fields, and for row k the relation to every older entry c < k
  logic [N-1:0] valid_q;
  logic [N-1:0] xor_q;
  logic [N-1:0] same_q;
  logic [8:0]   dst_q   [N];
  logic [8:0]   src_q   [N];
  logic [3:0]   need1_q [N];
  logic [3:0]   need2_q [N];
  logic [N-1:0] dep_q   [N];
  logic [N-1:0] share_q [N];

  // Ready mask: no older entry reads or writes the destination or writes the source
  logic [N-1:0] ready;
  logic [N-1:0] single;
  logic [3:0]   tight [N];
  logic [3:0]   src_bank [N];

  always_comb begin
    for (int k = 0; k < N; k++) begin
      ready[k]    = valid_q[k] && !(|dep_q[k]);
      single[k]   = ready[k] && !(|(need1_q[k] & bank_full)) && !(|(need2_q[k] & bank_half));
      tight[k]    = (need1_q[k] & bank_half) | need2_q[k];
      src_bank[k] = 4'b0001 << src_q[k][1:0];
    end
  end

  // Pair select: older position c, younger position r. A bank overflows when one op reads it where
  // the other already fills what is left, unless the two share that read.
  logic [N-1:0] pair_ok     [N];
  logic [N-1:0] first_young [N];
  logic [N-1:0] has_young;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      pair_ok[c] = '0;
      for (int r = c + 1; r < N; r++) begin
        logic [3:0] shared;
        logic [3:0] over;
        shared = {4{share_q[r][c]}} & src_bank[c];
        over   = (((tight[r] & need1_q[c]) | (need1_q[r] & tight[c])) & ~shared) | (need2_q[r] & need2_q[c]);
        pair_ok[c][r] = single[c] && single[r] && !(|over);
      end
      has_young[c]   = |pair_ok[c];
      first_young[c] = pair_ok[c] & ~(pair_ok[c] - 1'b1);
    end
  end

  logic [N-1:0] old_pick;
  logic [N-1:0] young_pick;
  logic [N-1:0] single_pick;
  logic         pair_found;
  logic [N-1:0] sel0;
  logic [N-1:0] sel1;

  always_comb begin
    old_pick    = has_young & ~(has_young - 1'b1);
    single_pick = single & ~(single - 1'b1);
    pair_found  = |has_young;
    young_pick  = '0;
    for (int c = 0; c < N; c++) begin
      young_pick = young_pick | ({N{old_pick[c]}} & first_young[c]);
    end
    sel0 = pair_found ? old_pick : single_pick;
    sel1 = pair_found ? young_pick : '0;
  end

  // Close-up shift: position k takes position k + 1 past the first issued entry, k + 2 past both
  logic [N-1:0] past0;
  logic [N-1:0] past1;
  logic [N-1:0] shift1;
  logic [N-1:0] shift2;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      past0[k] = 1'b0;
      past1[k] = 1'b0;
      for (int m = 0; m < N; m++) begin
        if (m <= k) begin
          past0[k] = past0[k] | sel0[m];
        end
        if (m <= k + 1) begin
          past1[k] = past1[k] | sel1[m];
        end
      end
      shift2[k] = past1[k];
      shift1[k] = past0[k] && !past1[k];
    end
  end

  // Closed-up valid mask, and where the two new entries land
  logic [N+1:0] valid_ext;
  logic [N-1:0] valid_closed;
  logic [N-1:0] land0;
  logic [N-1:0] land1;
  logic         take0;
  logic         take1;

  always_comb begin
    valid_ext = {2'b00, valid_q};
    for (int k = 0; k < N; k++) begin
      valid_closed[k] = shift2[k] ? valid_ext[k+2] : (shift1[k] ? valid_ext[k+1] : valid_ext[k]);
    end
    take0 = head_valid[0] && !valid_closed[N-1];
    take1 = head_valid[1] && take0 && !valid_closed[N-2];
    for (int k = 0; k < N; k++) begin
      if (k == 0) begin
        land0[k] = take0 && !valid_closed[0];
        land1[k] = 1'b0;
      end else if (k == 1) begin
        land0[k] = take0 && !valid_closed[1] && valid_closed[0];
        land1[k] = take1 && !valid_closed[0];
      end else begin
        land0[k] = take0 && !valid_closed[k] && valid_closed[k-1];
        land1[k] = take1 && !valid_closed[k-1] && valid_closed[k-2];
      end
    end
  end

  assign head_take = {take1, take0};

  // New entries and their bank needs
  logic [1:0] head_xor;
  logic [8:0] head_dst [2];
  logic [8:0] head_src [2];
  logic [1:0] head_same;
  logic [3:0] head_need1 [2];
  logic [3:0] head_need2 [2];

  always_comb begin
    head_xor[0] = head_op0[18];
    head_dst[0] = head_op0[17:9];
    head_src[0] = head_op0[8:0];
    head_xor[1] = head_op1[18];
    head_dst[1] = head_op1[17:9];
    head_src[1] = head_op1[8:0];
    for (int h = 0; h < 2; h++) begin
      head_same[h] = head_xor[h] && head_dst[h] == head_src[h];
      for (int b = 0; b < 4; b++) begin
        head_need1[h][b] = head_src[h][1:0] == b[1:0] || (head_xor[h] && head_dst[h][1:0] == b[1:0]);
        head_need2[h][b] = head_xor[h] && !head_same[h] && head_src[h][1:0] == b[1:0]
                           && head_dst[h][1:0] == b[1:0];
      end
    end
  end

  // New entries against the window before the close-up. Position `count' of the second entry's row
  // holds its relation to the first, which lands just ahead of it.
  logic [N+1:0] new_dep   [2];
  logic [N+1:0] new_share [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      new_dep[h]   = '0;
      new_share[h] = '0;
      for (int p = 0; p < N; p++) begin
        new_dep[h][p]   = valid_q[p] && (src_q[p] == head_dst[h] || dst_q[p] == head_dst[h]
                                         || dst_q[p] == head_src[h]);
        new_share[h][p] = valid_q[p] && src_q[p] == head_src[h];
      end
    end
    for (int p = 0; p < N + 1; p++) begin
      if (!valid_ext[p] && (p == 0 || valid_ext[p-1])) begin
        new_dep[1][p]   = head_src[0] == head_dst[1] || head_dst[0] == head_dst[1] || head_dst[0] == head_src[1];
        new_share[1][p] = head_src[0] == head_src[1];
      end
    end
  end

  // Column close-up of every row and of the new rows
  logic [N-1:0] dep_cols       [N+2];
  logic [N-1:0] share_cols     [N+2];
  logic [N-1:0] new_dep_cols   [2];
  logic [N-1:0] new_share_cols [2];

  function automatic logic [N-1:0] close_up(input logic [N+1:0] row, input logic [N-1:0] one,
                                            input logic [N-1:0] two);
    logic [N-1:0] closed;
    for (int c = 0; c < N; c++) begin
      closed[c] = two[c] ? row[c+2] : (one[c] ? row[c+1] : row[c]);
    end
    return closed;
  endfunction

  always_comb begin
    for (int r = 0; r < N + 2; r++) begin
      dep_cols[r]   = '0;
      share_cols[r] = '0;
      if (r < N) begin
        dep_cols[r]   = close_up({2'b00, dep_q[r]}, shift1, shift2);
        share_cols[r] = close_up({2'b00, share_q[r]}, shift1, shift2);
      end
    end
    for (int h = 0; h < 2; h++) begin
      new_dep_cols[h]   = close_up(new_dep[h], shift1, shift2);
      new_share_cols[h] = close_up(new_share[h], shift1, shift2);
    end
  end

  // Window update
  logic [ENTRY_BITS-1:0] entry_ext  [N+2];
  logic [ENTRY_BITS-1:0] head_entry [2];
  logic [ENTRY_BITS-1:0] entry_d    [N];
  logic [N-1:0]          valid_d;
  logic [N-1:0]          dep_d      [N];
  logic [N-1:0]          share_d    [N];

  always_comb begin
    for (int k = 0; k < N + 2; k++) begin
      entry_ext[k] = '0;
      if (k < N) begin
        entry_ext[k] = {xor_q[k], same_q[k], dst_q[k], src_q[k], need1_q[k], need2_q[k]};
      end
    end
    for (int h = 0; h < 2; h++) begin
      head_entry[h] = {head_xor[h], head_same[h], head_dst[h], head_src[h], head_need1[h], head_need2[h]};
    end
    for (int k = 0; k < N; k++) begin
      valid_d[k] = valid_closed[k] || land0[k] || land1[k];
      if (land0[k]) begin
        entry_d[k] = head_entry[0];
        dep_d[k]   = new_dep_cols[0];
        share_d[k] = new_share_cols[0];
      end else if (land1[k]) begin
        entry_d[k] = head_entry[1];
        dep_d[k]   = new_dep_cols[1];
        share_d[k] = new_share_cols[1];
      end else if (shift2[k]) begin
        entry_d[k] = entry_ext[k+2];
        dep_d[k]   = dep_cols[k+2];
        share_d[k] = share_cols[k+2];
      end else if (shift1[k]) begin
        entry_d[k] = entry_ext[k+1];
        dep_d[k]   = dep_cols[k+1];
        share_d[k] = share_cols[k+1];
      end else begin
        entry_d[k] = entry_ext[k];
        dep_d[k]   = dep_cols[k];
        share_d[k] = share_cols[k];
      end
      // Only the lower triangle is kept
      for (int c = 0; c < N; c++) begin
        if (c >= k) begin
          dep_d[k][c]   = 1'b0;
          share_d[k][c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      xor_q   <= '0;
      same_q  <= '0;
      for (int k = 0; k < N; k++) begin
        dst_q[k]   <= '0;
        src_q[k]   <= '0;
        need1_q[k] <= '0;
        need2_q[k] <= '0;
        dep_q[k]   <= '0;
        share_q[k] <= '0;
      end
    end else begin
      valid_q <= valid_d;
      for (int k = 0; k < N; k++) begin
        {xor_q[k], same_q[k], dst_q[k], src_q[k], need1_q[k], need2_q[k]} <= entry_d[k];
        dep_q[k]   <= dep_d[k];
        share_q[k] <= share_d[k];
      end
    end
  end

  assign window_empty = !(|valid_q);

  // Chosen ops
  logic [1:0] pick_valid;
  logic [1:0] pick_xor;
  logic [1:0] pick_same;
  logic [8:0] pick_dst [2];
  logic [8:0] pick_src [2];

  always_comb begin
    pick_valid[0] = |sel0;
    pick_valid[1] = |sel1;
    pick_xor  = '0;
    pick_same = '0;
    pick_dst[0] = '0;
    pick_dst[1] = '0;
    pick_src[0] = '0;
    pick_src[1] = '0;
    for (int k = 0; k < N; k++) begin
      pick_xor[0]  = pick_xor[0]  | (sel0[k] & xor_q[k]);
      pick_xor[1]  = pick_xor[1]  | (sel1[k] & xor_q[k]);
      pick_same[0] = pick_same[0] | (sel0[k] & same_q[k]);
      pick_same[1] = pick_same[1] | (sel1[k] & same_q[k]);
      pick_dst[0]  = pick_dst[0]  | ({9{sel0[k]}} & dst_q[k]);
      pick_dst[1]  = pick_dst[1]  | ({9{sel1[k]}} & dst_q[k]);
      pick_src[0]  = pick_src[0]  | ({9{sel0[k]}} & src_q[k]);
      pick_src[1]  = pick_src[1]  | ({9{sel1[k]}} & src_q[k]);
    end
  end

  // Read ports: reads in order op0 src, op0 dst, op1 src, op1 dst; the first read of a bank takes
  // its first free port, a second read takes port B (the picker only pairs them where both are free)
  logic       shared_src;
  logic [3:0] read_valid;
  logic [1:0] read_bank [4];
  logic [2:0] read_port [4];
  logic [31:0] read_sel;

  always_comb begin
    shared_src    = pick_valid[0] && pick_valid[1] && pick_src[0] == pick_src[1];
    read_valid[0] = pick_valid[0];
    read_valid[1] = pick_valid[0] && pick_xor[0] && !pick_same[0];
    read_valid[2] = pick_valid[1] && !shared_src;
    read_valid[3] = pick_valid[1] && pick_xor[1] && !pick_same[1];
    read_bank[0]  = pick_src[0][1:0];
    read_bank[1]  = pick_dst[0][1:0];
    read_bank[2]  = pick_src[1][1:0];
    read_bank[3]  = pick_dst[1][1:0];
    for (int i = 0; i < 4; i++) begin
      logic second;
      second = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (read_valid[j] && read_bank[j] == read_bank[i]) begin
          second = 1'b1;
        end
      end
      read_port[i] = {read_bank[i], second || port_busy[{read_bank[i], 1'b0}]};
    end
    read_sel = '0;
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 4; i++) begin
        read_sel[4*p+i] = read_valid[i] && read_port[i] == p[2:0];
      end
    end
  end

  // Forward selects against the in-flight writers: issue registers, then RA, then EX stage
  function automatic logic [5:0] forward_from(input logic [8:0] symbol,
                                              input logic [1:0] v1, input logic [17:0] d1,
                                              input logic [1:0] v2, input logic [17:0] d2,
                                              input logic [1:0] v3, input logic [17:0] d3);
    logic [5:0] hit;
    hit[0] = v1[0] && d1[8:0] == symbol;
    hit[1] = v1[1] && d1[17:9] == symbol;
    hit[2] = v2[0] && d2[8:0] == symbol;
    hit[3] = v2[1] && d2[17:9] == symbol;
    hit[4] = v3[0] && d3[8:0] == symbol;
    hit[5] = v3[1] && d3[17:9] == symbol;
    if (hit[1:0] != 2'b00) begin
      hit[5:2] = '0;
    end else if (hit[3:2] != 2'b00) begin
      hit[5:4] = '0;
    end
    return hit;
  endfunction

  logic [5:0] fwd_src [2];
  logic [5:0] fwd_dst [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      fwd_src[l] = forward_from(pick_src[l], iss_valid, iss_dst, ra_valid, ra_dst, ex_valid, ex_dst);
      fwd_dst[l] = forward_from(pick_dst[l], iss_valid, iss_dst, ra_valid, ra_dst, ex_valid, ex_dst);
      if (!pick_xor[l]) begin
        fwd_dst[l] = '0;
      end
    end
  end

  // Issue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iss_valid     <= '0;
      iss_xor       <= '0;
      iss_dst       <= '0;
      iss_src       <= '0;
      iss_read_sel  <= '0;
      iss_src_port  <= '0;
      iss_dst_port  <= '0;
      iss_fwd_src   <= '0;
      iss_fwd_dst   <= '0;
      iss_wr_port_b <= '0;
    end else begin
      iss_valid     <= pick_valid;
      iss_xor       <= pick_xor;
      iss_dst       <= {pick_dst[1], pick_dst[0]};
      iss_src       <= {pick_src[1], pick_src[0]};
      iss_read_sel  <= read_sel;
      iss_src_port  <= {shared_src ? read_port[0] : read_port[2], read_port[0]};
      iss_dst_port  <= {pick_same[1] ? (shared_src ? read_port[0] : read_port[2]) : read_port[3],
                        pick_same[0] ? read_port[0] : read_port[1]};
      iss_fwd_src   <= {fwd_src[1], fwd_src[0]};
      iss_fwd_dst   <= {fwd_dst[1], fwd_dst[0]};
      iss_wr_port_b <= {pick_valid[0] && pick_dst[0][1:0] == pick_dst[1][1:0], 1'b0};
    end
  end

endmodule
