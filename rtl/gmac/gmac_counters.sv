// ============================================================================
// gmac_counters.sv : MAC frame counters and their register target
// ============================================================================

// Each port clock domain keeps 4-bit Gray-coded event counts, which are
// synchronized here and added as differences. A source reset clears its
// counts, so differences are ignored while the reset is seen and for a few
// cycles after, and the counts pass one stage more than the reset flag.
module gmac_counters
  import ie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_rst,
  input  logic        tx_rst,

  input  logic [15:0] rx_gray,
  input  logic [11:0] tx_gray,
  input  logic        rx_cut_by_reset,

  input  logic        req_valid,
  output logic        req_ready,
  // Only the offset within the port block is decoded, and no register here
  // takes write data.
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_req_t    req,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output reg_rsp_t    rsp
);

  localparam int RX_EVENTS = 4;
  localparam int TX_EVENTS = 3;

  function automatic logic [3:0] to_bin(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // ==========================================================================
  // Event crossing
  // ==========================================================================
  logic [15:0] rx_gray_sync;
  logic [11:0] tx_gray_sync;
  logic        rx_reset_seen;
  logic        tx_reset_seen;

  sync_bits #(.WIDTH(16)) u_rx_events (.clk (clk), .rst (rst), .in (rx_gray), .out (rx_gray_sync));
  sync_bits #(.WIDTH(12)) u_tx_events (.clk (clk), .rst (rst), .in (tx_gray), .out (tx_gray_sync));

  sync_bits #(.RESET_VALUE(1'b1)) u_rx_reset (.clk (clk), .rst (rst), .in (rx_rst), .out (rx_reset_seen));
  sync_bits #(.RESET_VALUE(1'b1)) u_tx_reset (.clk (clk), .rst (rst), .in (tx_rst), .out (tx_reset_seen));

  logic        rx_cut_seen;
  logic [2:0]  rx_settle;
  logic [2:0]  tx_settle;
  logic [15:0] rx_stage;
  logic [15:0] rx_now;
  logic [15:0] rx_last;
  logic [11:0] tx_stage;
  logic [11:0] tx_now;
  logic [11:0] tx_last;
  logic [3:0]  rx_delta [RX_EVENTS];
  logic [3:0]  tx_delta [TX_EVENTS];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_cut_seen <= 1'b0;
      rx_settle <= '1;
      tx_settle <= '1;
      rx_stage  <= '0;
      rx_now    <= '0;
      rx_last   <= '0;
      tx_stage  <= '0;
      tx_now    <= '0;
      tx_last   <= '0;
    end else begin
      rx_cut_seen <= rx_cut_by_reset;
      rx_settle <= rx_reset_seen ? '1 : rx_settle - 3'(rx_settle != '0);
      tx_settle <= tx_reset_seen ? '1 : tx_settle - 3'(tx_settle != '0);
      for (int e = 0; e < RX_EVENTS; e++)
        rx_stage[4*e +: 4] <= to_bin(rx_gray_sync[4*e +: 4]);
      for (int e = 0; e < TX_EVENTS; e++)
        tx_stage[4*e +: 4] <= to_bin(tx_gray_sync[4*e +: 4]);
      rx_now  <= rx_stage;
      tx_now  <= tx_stage;
      rx_last <= rx_now;
      tx_last <= tx_now;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int e = 0; e < RX_EVENTS; e++)
        rx_delta[e] <= '0;
      for (int e = 0; e < TX_EVENTS; e++)
        tx_delta[e] <= '0;
    end else begin
      for (int e = 0; e < RX_EVENTS; e++)
        rx_delta[e] <= rx_settle != '0 ? 4'd0 : rx_now[4*e +: 4] - rx_last[4*e +: 4];
      for (int e = 0; e < TX_EVENTS; e++)
        tx_delta[e] <= tx_settle != '0 ? 4'd0 : tx_now[4*e +: 4] - tx_last[4*e +: 4];
    end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [63:0] rx_frames;
  logic [31:0] rx_errors;
  logic [31:0] rx_cuts;
  logic [31:0] rx_pauses;
  logic [63:0] tx_frames;
  logic [63:0] tx_errors;
  logic [31:0] tx_pauses;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_frames <= '0;
      rx_errors <= '0;
      rx_cuts   <= '0;
      rx_pauses <= '0;
      tx_frames <= '0;
      tx_errors <= '0;
      tx_pauses <= '0;
    end else begin
      rx_frames <= rx_frames + 64'(rx_delta[0]);
      rx_errors <= rx_errors + 32'(rx_delta[1]);
      rx_cuts   <= rx_cuts   + 32'(rx_delta[2]) + 32'(rx_cut_seen);
      rx_pauses <= rx_pauses + 32'(rx_delta[3]);
      tx_frames <= tx_frames + 64'(tx_delta[0]);
      tx_errors <= tx_errors + 64'(tx_delta[1]);
      tx_pauses <= tx_pauses + 32'(tx_delta[2]);
    end

  // ==========================================================================
  // Register target
  // ==========================================================================
  assign req_ready = !rsp_valid || rsp_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      rsp_valid <= 1'b0;
    else if (req_valid && req_ready)
      rsp_valid <= 1'b1;
    else if (rsp_ready)
      rsp_valid <= 1'b0;

  always_ff @(posedge clk)
    if (req_valid && req_ready) begin
      rsp.rdata  <= '0;
      rsp.status <= REG_OK;
      if (req.write)
        rsp.status <= REG_UNSUPPORTED;
      else
        case (req.addr[7:0])
          REG_PORT_MAC[7:0] + 8'h00: rsp.rdata <= rx_frames;
          REG_PORT_MAC[7:0] + 8'h08: rsp.rdata <= {rx_cuts, rx_errors};
          REG_PORT_MAC[7:0] + 8'h10: rsp.rdata <= tx_frames;
          REG_PORT_MAC[7:0] + 8'h18: rsp.rdata <= tx_errors;
          REG_PORT_MAC[7:0] + 8'h20: rsp.rdata <= {rx_pauses, tx_pauses};
          default:                   rsp.status <= REG_UNSUPPORTED;
        endcase
    end

endmodule
