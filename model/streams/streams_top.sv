// Ingress, egress and the replay engine, connected as in tonlesap_fec
module streams_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         sched_valid,
  input  logic         hold,
  input  logic [8:0]   k,
  input  logic [8:0]   source_base,
  input  logic [6:0]   nr,
  input  logic         sched_wr_en,
  input  logic [10:0]  sched_wr_addr,
  input  logic [63:0]  sched_wr_data,
  input  logic [127:0] sched_rdata,
  input  logic [255:0] bank_rdata
);

  // Ingress
  logic        s_axis_tready;
  logic        ing_wr_valid;
  logic [8:0]  ing_wr_sym;
  logic [31:0] ing_wr_data;
  logic        ing_wr_grant;
  logic        ing_slot_free;
  logic        ing_fill_done;
  logic        slice_dropped;
  logic        ing_busy;

  fec_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .sched_valid   (sched_valid),
    .hold          (hold),
    .k             (k),
    .source_base   (source_base),
    .slot_free     (ing_slot_free),
    .wr_valid      (ing_wr_valid),
    .wr_sym        (ing_wr_sym),
    .wr_data       (ing_wr_data),
    .wr_grant      (ing_wr_grant),
    .fill_done     (ing_fill_done),
    .slice_dropped (slice_dropped),
    .busy          (ing_busy)
  );

  // Egress
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        egr_rd_valid;
  logic [8:0]  egr_rd_sym;
  logic        egr_rd_grant;
  logic        egr_rd_data_valid;
  logic [31:0] egr_rd_data;
  logic        egr_slot_ready;
  logic        slice_sent;
  logic        egr_busy;

  fec_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .nr            (nr),
    .slot_ready    (egr_slot_ready),
    .rd_valid      (egr_rd_valid),
    .rd_sym        (egr_rd_sym),
    .rd_grant      (egr_rd_grant),
    .rd_data_valid (egr_rd_data_valid),
    .rd_data       (egr_rd_data),
    .send_done     (slice_sent),
    .busy          (egr_busy)
  );

  // Replay engine, out of scan
  logic [1:0]   sched_men;
  logic [1:0]   sched_wen;
  logic [19:0]  sched_addr;
  logic [127:0] sched_wdata;
  logic [7:0]   bank_men;
  logic [7:0]   bank_wen;
  logic [79:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic         replay_idle;

  fec_replay #(
    .WINDOW_DEPTH (15)
  ) u_replay (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .sched_valid       (sched_valid),
    .sched_wr_en       (sched_wr_en),
    .sched_wr_addr     (sched_wr_addr),
    .sched_wr_data     (sched_wr_data),
    .sched_men         (sched_men),
    .sched_wen         (sched_wen),
    .sched_addr        (sched_addr),
    .sched_wdata       (sched_wdata),
    .sched_rdata       (sched_rdata),
    .bank_men          (bank_men),
    .bank_wen          (bank_wen),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_rdata        (bank_rdata),
    .ing_wr_valid      (ing_wr_valid),
    .ing_wr_sym        (ing_wr_sym),
    .ing_wr_data       (ing_wr_data),
    .ing_wr_grant      (ing_wr_grant),
    .ing_slot_free     (ing_slot_free),
    .ing_fill_done     (ing_fill_done),
    .egr_rd_valid      (egr_rd_valid),
    .egr_rd_sym        (egr_rd_sym),
    .egr_rd_grant      (egr_rd_grant),
    .egr_rd_data_valid (egr_rd_data_valid),
    .egr_rd_data       (egr_rd_data),
    .egr_slot_ready    (egr_slot_ready),
    .egr_send_done     (slice_sent),
    .replay_idle       (replay_idle)
  );

  // Reset in the first cycle, configuration held from reset on
  logic       started = 1'b0;
  logic [8:0] k_held;
  logic [8:0] base_held;
  logic [6:0] nr_held;

  always_ff @(posedge clk) begin
    started   <= 1'b1;
    k_held    <= k;
    base_held <= source_base;
    nr_held   <= nr;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assume (k == k_held);
      assume (source_base == base_held);
      assume (nr == nr_held);
    end
  end

endmodule
