// Command crossing between the APB clock and the core clock. A request flips a toggle on the pclk side while its
// payload is held, the clk side sees the synchronized toggle change, pulses the command and waits for the core's
// answer, then flips the acknowledge toggle with the result held. Either reset clears both ends, and no request
// is taken until both ends are out of reset, so a reset can neither repeat nor make up a command.
module fec_cdc (
  input  logic        pclk,
  input  logic        clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        core_rst_n,
  input  logic        apb_rst_clk_n,

  input  logic        p_req_valid,
  input  logic        p_req_write,
  input  logic [3:0]  p_req_reg,
  input  logic [63:0] p_req_wdata,
  output logic        p_req_ready,
  output logic        p_resp_valid,
  output logic [31:0] p_resp_rdata,
  output logic        p_resp_error,
  output logic        p_core_up,

  output logic        c_cmd_valid,
  output logic        c_cmd_write,
  output logic [3:0]  c_cmd_reg,
  output logic [63:0] c_cmd_wdata,
  input  logic        c_cmd_done,
  input  logic [31:0] c_cmd_rdata,
  input  logic        c_cmd_error
);

  // Each end is reset by both resets, each already synchronized into that end's clock
  logic p_rst_n;
  logic c_rst_n;

  assign p_rst_n = apb_rst_n & core_rst_pclk_n;
  assign c_rst_n = core_rst_n & apb_rst_clk_n;

  logic c_up;
  logic c_ack_toggle;
  logic p_req_toggle;

  // pclk side
  logic p_up_sync;
  logic p_ack_sync;
  logic p_ack_seen;
  logic p_busy;
  logic p_accept;

  fec_sync2 u_sync_up (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (c_up),
    .q     (p_up_sync)
  );

  fec_sync2 u_sync_ack (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (c_ack_toggle),
    .q     (p_ack_sync)
  );

  assign p_core_up    = p_up_sync;
  assign p_req_ready  = p_up_sync && !p_busy;
  assign p_accept     = p_req_valid && p_req_ready;
  assign p_resp_valid = p_busy && (p_ack_sync != p_ack_seen);

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      p_req_toggle <= 1'b0;
      p_ack_seen   <= 1'b0;
      p_busy       <= 1'b0;
    end else begin
      p_ack_seen <= p_ack_sync;
      if (p_accept) begin
        p_req_toggle <= !p_req_toggle;
        p_busy       <= 1'b1;
      end else if (p_resp_valid) begin
        p_busy <= 1'b0;
      end
    end
  end

  // Payload, held from the request to the acknowledge
  logic        p_write;
  logic [3:0]  p_reg;
  logic [63:0] p_wdata;

  always_ff @(posedge pclk) begin
    if (p_accept) begin
      p_write <= p_req_write;
      p_reg   <= p_req_reg;
      p_wdata <= p_req_wdata;
    end
  end

  // clk side
  logic c_req_sync;
  logic c_req_seen;
  logic c_wait;
  logic c_valid_q;
  logic c_take;

  fec_sync2 u_sync_req (
    .clk   (clk),
    .rst_n (c_rst_n),
    .d     (p_req_toggle),
    .q     (c_req_sync)
  );

  assign c_take = !c_wait && (c_req_sync != c_req_seen);

  always_ff @(posedge clk or negedge c_rst_n) begin
    if (!c_rst_n) begin
      c_up         <= 1'b0;
      c_req_seen   <= 1'b0;
      c_wait       <= 1'b0;
      c_valid_q    <= 1'b0;
      c_ack_toggle <= 1'b0;
    end else begin
      c_up      <= 1'b1;
      c_valid_q <= 1'b0;
      if (c_take) begin
        c_req_seen <= c_req_sync;
        c_wait     <= 1'b1;
        c_valid_q  <= 1'b1;
      end else if (c_wait && c_cmd_done) begin
        c_wait       <= 1'b0;
        c_ack_toggle <= !c_ack_toggle;
      end
    end
  end

  assign c_cmd_valid = c_valid_q;

  // Payload taken into the core clock once the toggle has passed the synchronizer, by which time the pclk side
  // has held it for at least one clk period. It has no reset on purpose: an APB reset alone clears this end
  // but not the core, which may be deciding the command at that moment.
  logic        c_write;
  logic [3:0]  c_reg;
  logic [63:0] c_wdata;

  always_ff @(posedge clk) begin
    if (c_take) begin
      c_write <= p_write;
      c_reg   <= p_reg;
      c_wdata <= p_wdata;
    end
  end

  assign c_cmd_write = c_write;
  assign c_cmd_reg   = c_reg;
  assign c_cmd_wdata = c_wdata;

  // Result, held from the acknowledge until the next answer. No reset, so that a reset arriving while the APB
  // side takes the result cannot change it under that side's register.
  logic [31:0] c_rdata;
  logic        c_error;

  always_ff @(posedge clk) begin
    if (c_wait && c_cmd_done) begin
      c_rdata <= c_cmd_rdata;
      c_error <= c_cmd_error;
    end
  end

  assign p_resp_rdata = c_rdata;
  assign p_resp_error = c_error;

endmodule
