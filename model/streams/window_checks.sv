// Issue window of the replay engine against its fetch unit, both on the gated engine clock
module window_checks (
  input  logic clk,
  input  logic rst_n,
  input  logic window_empty,
  input  logic fetch_active
);

  logic active_before;

  always_ff @(posedge clk) begin
    active_before <= rst_n && fetch_active;
  end

  // An op in the window in a cycle means the fetch unit is active in that cycle and the one before
  always_comb begin
    if (rst_n) begin
      window_needs_active: assert (window_empty || (fetch_active && active_before));
      window_holds_op: cover (!window_empty);
      fetch_stops: cover (active_before && !fetch_active);
    end
  end

endmodule

bind fec_replay window_checks u_window_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .window_empty (window_empty),
  .fetch_active (u_fetch.active)
);
