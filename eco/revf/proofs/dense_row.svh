  // dense_row is read only in S_TAIL_DENSE (29), S_LDPC_DENSE (33), S_HALF_DENSE (36) and S_HALF_TAIL_DENSE (40).
  // The mutant leaves it one higher after the last S_TAIL_DENSE row, until S_LDPC_ROW loads it again.
  logic read_state;
  logic claim_broken;
  assign read_state = u_a.state == 7'd29 || u_a.state == 7'd33 || u_a.state == 7'd36 || u_a.state == 7'd40;
  assign claim_broken = outputs_differ || registers_differ || (u_a.dense_row != u_b.dense_row && read_state);

  // With base_q a multiple of 64 the mutant never leaves S_TAIL_DENSE. The parameter unit's S + H lies far
  // inside 1..63, but the solver alone takes prm_s and prm_h as free inputs, so the pair is compared only until
  // S_TAIL_DENSE is entered with such a base.
  logic wrapped_now;
  logic wrapped_seen;
  assign wrapped_now = u_a.state == 7'd29 && u_a.base_q[5:0] == 6'd0;
  always_ff @(posedge clk) begin
    if (wrapped_now) wrapped_seen <= 1'b1;
  end

`ifdef NEGATIVE
  // Without its exception the pair differs after the first S_TAIL_DENSE, so this claim must fail
  assign fail = !wrapped_now && !wrapped_seen && (claim_broken || u_a.dense_row != u_b.dense_row);
`else
  assign fail = !wrapped_now && !wrapped_seen && claim_broken;
`endif
