// APB3 slave of the encoder. ID and the TABLE_V0 staging register are answered here with no wait state, and
// every other register lives in the core and is reached by a command over the crossing. The access phase waits
// for the core's answer, unless the core is down, in which case it ends at once with pslverr. An access whose
// setup phase was missed while this block was in reset is taken up from its access phase.
module fec_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req_valid,
  output logic        req_write,
  output logic [3:0]  req_reg,
  output logic [63:0] req_wdata,
  input  logic        req_ready,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error,
  input  logic        core_up
);

  localparam logic [31:0] ID_VALUE = 32'h5246_0100;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic [31:0] table_v0;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        v0_store;

  // Address decode, core registers by their index on the crossing
  logic [9:0] word;
  logic       hit_id;
  logic       hit_v0;
  logic       hit_core;
  logic [3:0] core_index;

  assign word = apb_paddr[11:2];

  always_comb begin
    hit_id     = 1'b0;
    hit_v0     = 1'b0;
    hit_core   = 1'b0;
    core_index = 4'd0;
    case (word)
      10'd0: hit_id = 1'b1;
      10'd1: begin
        hit_core   = 1'b1;
        core_index = 4'd0;
      end
      10'd2: begin
        hit_core   = 1'b1;
        core_index = 4'd1;
      end
      10'd3: begin
        hit_core   = 1'b1;
        core_index = 4'd2;
      end
      10'd4: begin
        hit_core   = 1'b1;
        core_index = 4'd3;
      end
      10'd5: begin
        hit_core   = 1'b1;
        core_index = 4'd4;
      end
      10'd6: begin
        hit_core   = 1'b1;
        core_index = 4'd5;
      end
      10'd8: begin
        hit_core   = 1'b1;
        core_index = 4'd6;
      end
      10'd9: hit_v0 = 1'b1;
      10'd10: begin
        hit_core   = 1'b1;
        core_index = 4'd7;
      end
      default: ;
    endcase
  end

  // A new access is taken in setup or, after a reset, in its access phase
  logic start;

  assign start = (state == IDLE) && apb_psel;

  // Control
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_reg   <= 4'd0;
      v0_store  <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            req_write <= apb_pwrite;
            req_reg   <= core_index;
            v0_store  <= hit_v0 && apb_pwrite;
            if (hit_id && !apb_pwrite) begin
              state    <= DONE;
              pready_q <= 1'b1;
              prdata_q <= ID_VALUE;
            end else if (hit_v0) begin
              state    <= DONE;
              pready_q <= 1'b1;
              prdata_q <= table_v0;
            end else if (hit_core && req_ready) begin
              state     <= WAIT;
              req_valid <= 1'b1;
            end else begin
              state     <= DONE;
              pready_q  <= 1'b1;
              pslverr_q <= 1'b1;
            end
          end
        end

        WAIT: begin
          if (resp_valid) begin
            state     <= DONE;
            pready_q  <= 1'b1;
            pslverr_q <= resp_error;
            prdata_q  <= resp_rdata;
          end else if (!core_up) begin
            state     <= DONE;
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end
        end

        DONE: begin
          state     <= IDLE;
          pready_q  <= 1'b0;
          pslverr_q <= 1'b0;
          prdata_q  <= 32'd0;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Staging register, written when the access completes
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      table_v0 <= 32'd0;
    end else if ((state == DONE) && v0_store && apb_psel && apb_penable) begin
      table_v0 <= apb_pwdata;
    end
  end

  // Command data, V0 from the staging register for table words. The crossing loads it while the access is
  // still in progress, so the bus's own data is used without a register.
  assign req_wdata = {table_v0, apb_pwdata};

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

endmodule
