// ============================================================================
// link_regs.sv : host link registers at 0x100 to 0x1FF
// ============================================================================

module link_regs
  import ie_pkg::*;
(
  input  logic               clk,               // clk_core
  input  logic               rst,

  input  logic               reg_req_valid,
  output logic               reg_req_ready,
  input  reg_req_t           reg_req,
  output logic               reg_rsp_valid,
  output reg_rsp_t           reg_rsp,

  input  logic [3:0]         train_state,
  input  logic               link_up,
  input  logic [15:0]        own_session,
  input  logic [15:0]        peer_session,
  input  logic [6:0]         taps [LINK_LANES],

  input  logic               count_nak,
  input  logic               count_replay,
  input  logic               count_code_error,
  input  logic               count_bad_control,
  input  logic [PORTS-1:0]   count_failed_io,

  output logic               retrain_request
);

  localparam logic [7:0] OFFSET_STATE     = 8'h00;
  localparam logic [7:0] OFFSET_SESSION   = 8'h08;
  localparam logic [7:0] OFFSET_ERRORS    = 8'h10;
  localparam logic [7:0] OFFSET_FAILED_IO = 8'h18;
  localparam logic [7:0] OFFSET_TAPS_LOW  = 8'h20;
  localparam logic [7:0] OFFSET_TAPS_HIGH = 8'h28;
  localparam logic [7:0] OFFSET_RETRAIN   = 8'h30;

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [15:0] retrains;
  logic [15:0] naks;
  logic [15:0] replays;
  logic [15:0] code_errors;
  logic [15:0] bad_controls;
  logic [31:0] failed_ios;
  logic        link_up_q;
  logic [2:0]  failed_now;

  always_comb begin
    failed_now = '0;
    for (int port = 0; port < PORTS; port++)
      failed_now = failed_now + 3'(count_failed_io[port]);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      link_up_q    <= 1'b0;
      retrains     <= '0;
      naks         <= '0;
      replays      <= '0;
      code_errors  <= '0;
      bad_controls <= '0;
      failed_ios   <= '0;
    end else begin
      link_up_q <= link_up;
      if (link_up_q && !link_up)
        retrains <= retrains + 16'd1;
      if (count_nak)
        naks <= naks + 16'd1;
      if (count_replay)
        replays <= replays + 16'd1;
      if (count_code_error)
        code_errors <= code_errors + 16'd1;
      if (count_bad_control)
        bad_controls <= bad_controls + 16'd1;
      failed_ios <= failed_ios + 32'(failed_now);
    end

  // ==========================================================================
  // Access
  // ==========================================================================
  logic [63:0] taps_low;
  logic [63:0] taps_high;
  logic        local_hit;
  logic [7:0]  offset;

  always_comb begin
    taps_low  = '0;
    taps_high = '0;
    for (int lane = 0; lane < 8; lane++)
      taps_low[8*lane +: 8] = {1'b0, taps[lane]};
    for (int lane = 8; lane < LINK_LANES; lane++)
      taps_high[8*(lane-8) +: 8] = {1'b0, taps[lane]};
  end

  assign reg_req_ready = 1'b1;
  assign local_hit     = reg_req.addr[31:8] == REG_LINK_BASE[31:8];
  assign offset        = reg_req.addr[7:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_rsp_valid   <= 1'b0;
      retrain_request <= 1'b0;
    end else begin
      reg_rsp_valid   <= reg_req_valid;
      retrain_request <= reg_req_valid && local_hit && reg_req.write &&
                         offset == OFFSET_RETRAIN && reg_req.wdata[0];
    end

  always_ff @(posedge clk)
    if (reg_req_valid) begin
      reg_rsp.rdata  <= '0;
      reg_rsp.status <= REG_OK;
      if (!local_hit)
        reg_rsp.status <= REG_UNSUPPORTED;
      else
        // Writes to the read-only registers are dropped and answer OK
        unique case (offset)
          OFFSET_STATE:     reg_rsp.rdata <= {32'd0, retrains, 11'd0, link_up, train_state};
          OFFSET_SESSION:   reg_rsp.rdata <= {32'd0, peer_session, own_session};
          OFFSET_ERRORS:    reg_rsp.rdata <= {bad_controls, code_errors, replays, naks};
          OFFSET_FAILED_IO: reg_rsp.rdata <= {32'd0, failed_ios};
          OFFSET_TAPS_LOW:  reg_rsp.rdata <= taps_low;
          OFFSET_TAPS_HIGH: reg_rsp.rdata <= taps_high;
          OFFSET_RETRAIN:   reg_rsp.rdata <= '0;
          default:          reg_rsp.status <= REG_UNSUPPORTED;
        endcase
    end

endmodule
