// Ingress and egress grants of the replay engine while its fetch unit is active
module stream_checks (
  input  logic clk,
  input  logic rst_n,
  input  logic ing_wr_grant,
  input  logic egr_rd_grant,
  input  logic fetch_active
);

  logic ingress_before;
  logic egress_before;
  logic active_before;

  always_ff @(posedge clk) begin
    ingress_before <= rst_n && ing_wr_grant;
    egress_before  <= rst_n && egr_rd_grant;
    active_before  <= rst_n && fetch_active;
  end

  // Over two cycles of an active fetch unit, grants of one stream only
  always_comb begin
    if (rst_n && fetch_active && active_before) begin
      one_stream: assert (!(ing_wr_grant && egr_rd_grant));
      one_stream_before: assert (!(ingress_before && egress_before));
      ingress_after_egress: assert (!(ing_wr_grant && egress_before));
      egress_after_ingress: assert (!(egr_rd_grant && ingress_before));
    end
  end

  always_comb begin
    if (rst_n) begin
      ingress_in_replay: cover (fetch_active && active_before && ing_wr_grant);
      egress_in_replay: cover (fetch_active && active_before && egr_rd_grant);
      both_outside_replay: cover (!fetch_active && ing_wr_grant && egr_rd_grant);
    end
  end

endmodule

bind fec_replay stream_checks u_stream_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .ing_wr_grant (ing_wr_grant),
  .egr_rd_grant (egr_rd_grant),
  .fetch_active (u_fetch.active)
);
