// Tonlesap-FEC, RFC 5053 Raptor systematic encoder
module tonlesap_fec #(
  parameter int WINDOW_DEPTH = 15
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Ingress from the packet buffer
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // Egress to the packetizer
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // Configuration
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan, stitched after placement
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset synchronizers, one for each reset in each domain
  logic core_rst_n;
  logic apb_rst_n;
  logic core_rst_pclk_n;
  logic apb_rst_clk_n;

  fec_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  fec_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  fec_reset_sync u_rst_core_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_pclk_n)
  );

  fec_reset_sync u_rst_apb_clk (
    .clk       (clk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_clk_n)
  );

  // APB slave
  logic        req_valid;
  logic        req_write;
  logic [3:0]  req_reg;
  logic [63:0] req_wdata;
  logic        req_ready;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        core_up;

  fec_apb_regs u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_reg     (req_reg),
    .req_wdata   (req_wdata),
    .req_ready   (req_ready),
    .resp_valid  (resp_valid),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error),
    .core_up     (core_up)
  );

  // Command crossing between pclk and clk
  logic        cmd_valid;
  logic        cmd_write;
  logic [3:0]  cmd_reg;
  logic [63:0] cmd_wdata;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        cmd_error;

  fec_cdc u_cdc (
    .pclk            (pclk),
    .clk             (clk),
    .apb_rst_n       (apb_rst_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .core_rst_n      (core_rst_n),
    .apb_rst_clk_n   (apb_rst_clk_n),
    .p_req_valid     (req_valid),
    .p_req_write     (req_write),
    .p_req_reg       (req_reg),
    .p_req_wdata     (req_wdata),
    .p_req_ready     (req_ready),
    .p_resp_valid    (resp_valid),
    .p_resp_rdata    (resp_rdata),
    .p_resp_error    (resp_error),
    .p_core_up       (core_up),
    .c_cmd_valid     (cmd_valid),
    .c_cmd_write     (cmd_write),
    .c_cmd_reg       (cmd_reg),
    .c_cmd_wdata     (cmd_wdata),
    .c_cmd_done      (cmd_done),
    .c_cmd_rdata     (cmd_rdata),
    .c_cmd_error     (cmd_error)
  );

  // Core registers and command acceptance
  logic        solve_start;
  logic [8:0]  cfg_k;
  logic [9:0]  cfg_j;
  logic        solve_busy;
  logic        solve_done;
  logic [1:0]  solve_result;
  logic [12:0] solve_ops;
  logic [6:0]  solve_inactive;
  logic        solver_clk_en;
  logic        tbl_wr_en;
  logic [7:0]  tbl_wr_addr;
  logic [63:0] tbl_wr_data;
  logic        sched_valid;
  logic        ingress_hold;
  logic [6:0]  cfg_nr;
  logic        engine_idle;
  logic        slice_dropped;
  logic        slice_sent;

  fec_core_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_reg        (cmd_reg),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata),
    .cmd_error      (cmd_error),
    .solve_start    (solve_start),
    .k              (cfg_k),
    .j              (cfg_j),
    .solve_busy     (solve_busy),
    .solve_done     (solve_done),
    .solve_result   (solve_result),
    .solve_ops      (solve_ops),
    .solve_inactive (solve_inactive),
    .solver_clk_en  (solver_clk_en),
    .tbl_wr_en      (tbl_wr_en),
    .tbl_wr_addr    (tbl_wr_addr),
    .tbl_wr_data    (tbl_wr_data),
    .sched_valid    (sched_valid),
    .ingress_hold   (ingress_hold),
    .nr             (cfg_nr),
    .engine_idle    (engine_idle),
    .slice_dropped  (slice_dropped),
    .slice_sent     (slice_sent)
  );

  // Solver clock, stopped while no solve or table write runs
  logic solver_clk;

  fec_clock_gate u_cg_solver (
    .clk         (clk),
    .enable      (solver_clk_en),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // Tuple and row generator
  logic        param_start;
  logic        param_done;
  logic [5:0]  prm_s;
  logic [3:0]  prm_h;
  logic [3:0]  prm_hp;
  logic [8:0]  prm_l;
  logic [8:0]  prm_lp;
  logic        row_start;
  logic [8:0]  row_esi;
  logic        col_valid;
  logic [8:0]  col_index;
  logic        col_last;
  logic [5:0]  row_degree;
  logic        ldpc_start;
  logic        ldpc_next;
  logic [5:0]  ldpc_row0;
  logic [5:0]  ldpc_row1;
  logic [5:0]  ldpc_row2;
  logic        gray_start;
  logic        gray_next;
  logic        gray_valid;
  logic [10:0] gray_code;
  logic        rng_men;
  logic        rng_wen;
  logic [7:0]  rng_addr;
  logic [63:0] rng_wdata;
  logic [63:0] rng_rdata;

  fec_tuple_gen u_tuple (
    .clk         (solver_clk),
    .rst_n       (core_rst_n),
    .k           (cfg_k),
    .j           (cfg_j),
    .param_start (param_start),
    .param_done  (param_done),
    .s           (prm_s),
    .h           (prm_h),
    .hp          (prm_hp),
    .l           (prm_l),
    .lp          (prm_lp),
    .row_start   (row_start),
    .esi         (row_esi),
    .col_valid   (col_valid),
    .col         (col_index),
    .col_last    (col_last),
    .degree      (row_degree),
    .ldpc_start  (ldpc_start),
    .ldpc_next   (ldpc_next),
    .ldpc_row0   (ldpc_row0),
    .ldpc_row1   (ldpc_row1),
    .ldpc_row2   (ldpc_row2),
    .gray_start  (gray_start),
    .gray_next   (gray_next),
    .gray_valid  (gray_valid),
    .gray_code   (gray_code),
    .tbl_wr_en   (tbl_wr_en),
    .tbl_wr_addr (tbl_wr_addr),
    .tbl_wr_data (tbl_wr_data),
    .rng_men     (rng_men),
    .rng_wen     (rng_wen),
    .rng_addr    (rng_addr),
    .rng_wdata   (rng_wdata),
    .rng_rdata   (rng_rdata)
  );

  fec_sram_1p_256x64 u_rng (
    .clk   (clk),
    .men   (rng_men),
    .wen   (rng_wen),
    .addr  (rng_addr),
    .wdata (rng_wdata),
    .rdata (rng_rdata)
  );

  // Symbolic solver
  logic        peel_men;
  logic        peel_wen;
  logic [9:0]  peel_addr;
  logic [31:0] peel_wdata;
  logic [31:0] peel_rdata;
  logic        dense_men;
  logic        dense_wen;
  logic [5:0]  dense_addr;
  logic [63:0] dense_wdata;
  logic [63:0] dense_rdata;
  logic        sched_wr_en;
  logic [10:0] sched_wr_addr;
  logic [63:0] sched_wr_data;
  logic [8:0]  source_base;

  fec_solver u_solver (
    .clk            (solver_clk),
    .rst_n          (core_rst_n),
    .solve_start    (solve_start),
    .k              (cfg_k),
    .solve_busy     (solve_busy),
    .solve_done     (solve_done),
    .solve_result   (solve_result),
    .solve_ops      (solve_ops),
    .solve_inactive (solve_inactive),
    .source_base    (source_base),
    .param_start    (param_start),
    .param_done     (param_done),
    .prm_s          (prm_s),
    .prm_h          (prm_h),
    .prm_hp         (prm_hp),
    .prm_l          (prm_l),
    .prm_lp         (prm_lp),
    .row_start      (row_start),
    .row_esi        (row_esi),
    .col_valid      (col_valid),
    .col_index      (col_index),
    .col_last       (col_last),
    .row_degree     (row_degree),
    .ldpc_start     (ldpc_start),
    .ldpc_next      (ldpc_next),
    .ldpc_row0      (ldpc_row0),
    .ldpc_row1      (ldpc_row1),
    .ldpc_row2      (ldpc_row2),
    .gray_start     (gray_start),
    .gray_next      (gray_next),
    .gray_valid     (gray_valid),
    .gray_code      (gray_code),
    .peel_men       (peel_men),
    .peel_wen       (peel_wen),
    .peel_addr      (peel_addr),
    .peel_wdata     (peel_wdata),
    .peel_rdata     (peel_rdata),
    .dense_men      (dense_men),
    .dense_wen      (dense_wen),
    .dense_addr     (dense_addr),
    .dense_wdata    (dense_wdata),
    .dense_rdata    (dense_rdata),
    .sched_wr_en    (sched_wr_en),
    .sched_wr_addr  (sched_wr_addr),
    .sched_wr_data  (sched_wr_data)
  );

  fec_sram_1p_1024x32 u_peel (
    .clk   (clk),
    .men   (peel_men),
    .wen   (peel_wen),
    .addr  (peel_addr),
    .wdata (peel_wdata),
    .rdata (peel_rdata)
  );

  fec_sram_1p_64x64 u_dense (
    .clk   (clk),
    .men   (dense_men),
    .wen   (dense_wen),
    .addr  (dense_addr),
    .wdata (dense_wdata),
    .rdata (dense_rdata)
  );

  // Ingress
  logic        ing_wr_valid;
  logic [8:0]  ing_wr_sym;
  logic [31:0] ing_wr_data;
  logic        ing_wr_grant;
  logic        ing_slot_free;
  logic        ing_fill_done;
  logic        ing_busy;

  fec_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .sched_valid   (sched_valid),
    .hold          (ingress_hold),
    .k             (cfg_k),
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
  logic        egr_rd_valid;
  logic [8:0]  egr_rd_sym;
  logic        egr_rd_grant;
  logic        egr_rd_data_valid;
  logic [31:0] egr_rd_data;
  logic        egr_slot_ready;
  logic        egr_busy;

  fec_egress u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .nr            (cfg_nr),
    .slot_ready    (egr_slot_ready),
    .rd_valid      (egr_rd_valid),
    .rd_sym        (egr_rd_sym),
    .rd_grant      (egr_rd_grant),
    .rd_data_valid (egr_rd_data_valid),
    .rd_data       (egr_rd_data),
    .send_done     (slice_sent),
    .busy          (egr_busy)
  );

  // Replay engine: schedule fetch, issue window and XOR lanes
  logic [1:0]   sched_men;
  logic [1:0]   sched_wen;
  logic [19:0]  sched_addr;
  logic [127:0] sched_wdata;
  logic [127:0] sched_rdata;
  logic [7:0]   bank_men;
  logic [7:0]   bank_wen;
  logic [79:0]  bank_addr;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;
  logic         replay_idle;

  fec_replay #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_replay (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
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

  assign engine_idle = replay_idle && !ing_busy && !egr_busy;

  // Schedule memories, three ops a word
  fec_sram_1p_1024x64 u_sched0 (
    .clk   (clk),
    .men   (sched_men[0]),
    .wen   (sched_wen[0]),
    .addr  (sched_addr[9:0]),
    .wdata (sched_wdata[63:0]),
    .rdata (sched_rdata[63:0])
  );

  fec_sram_1p_1024x64 u_sched1 (
    .clk   (clk),
    .men   (sched_men[1]),
    .wen   (sched_wen[1]),
    .addr  (sched_addr[19:10]),
    .wdata (sched_wdata[127:64]),
    .rdata (sched_rdata[127:64])
  );

  // Symbol banks, symbols interleaved by the low two bits of their id
  fec_sram_2p_1024x32 u_bank0 (
    .clk     (clk),
    .a_men   (bank_men[0]),
    .a_wen   (bank_wen[0]),
    .a_addr  (bank_addr[9:0]),
    .a_wdata (bank_wdata[31:0]),
    .a_rdata (bank_rdata[31:0]),
    .b_men   (bank_men[1]),
    .b_wen   (bank_wen[1]),
    .b_addr  (bank_addr[19:10]),
    .b_wdata (bank_wdata[63:32]),
    .b_rdata (bank_rdata[63:32])
  );

  fec_sram_2p_1024x32 u_bank1 (
    .clk     (clk),
    .a_men   (bank_men[2]),
    .a_wen   (bank_wen[2]),
    .a_addr  (bank_addr[29:20]),
    .a_wdata (bank_wdata[95:64]),
    .a_rdata (bank_rdata[95:64]),
    .b_men   (bank_men[3]),
    .b_wen   (bank_wen[3]),
    .b_addr  (bank_addr[39:30]),
    .b_wdata (bank_wdata[127:96]),
    .b_rdata (bank_rdata[127:96])
  );

  fec_sram_2p_1024x32 u_bank2 (
    .clk     (clk),
    .a_men   (bank_men[4]),
    .a_wen   (bank_wen[4]),
    .a_addr  (bank_addr[49:40]),
    .a_wdata (bank_wdata[159:128]),
    .a_rdata (bank_rdata[159:128]),
    .b_men   (bank_men[5]),
    .b_wen   (bank_wen[5]),
    .b_addr  (bank_addr[59:50]),
    .b_wdata (bank_wdata[191:160]),
    .b_rdata (bank_rdata[191:160])
  );

  fec_sram_2p_1024x32 u_bank3 (
    .clk     (clk),
    .a_men   (bank_men[6]),
    .a_wen   (bank_wen[6]),
    .a_addr  (bank_addr[69:60]),
    .a_wdata (bank_wdata[223:192]),
    .a_rdata (bank_rdata[223:192]),
    .b_men   (bank_men[7]),
    .b_wen   (bank_wen[7]),
    .b_addr  (bank_addr[79:70]),
    .b_wdata (bank_wdata[255:224]),
    .b_rdata (bank_rdata[255:224])
  );

  // Scan outputs are driven by the chains once they are stitched
  assign scan_out = 8'h00;

endmodule
