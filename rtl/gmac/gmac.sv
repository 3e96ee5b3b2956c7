// ============================================================================
// gmac.sv : gigabit RGMII MAC with FIFOs, PAUSE and counters
// ============================================================================

module gmac
  import ie_pkg::*;
#(
  parameter int          MAX_FRAME_BYTES = 4352,
  parameter int          TX_START_LEVEL  = 128
) (
  // Each reset is also sampled as data by the other domains' synchronizers
  /* verilator lint_off SYNCASYNCNET */
  input  logic       clk_core,
  input  logic       rst_core,
  input  logic       clk_port_tx,
  input  logic       rst_port_tx,
  input  logic       clk_port_tx90,
  input  logic       rgmii_rxc,
  input  logic       rst_port_rx,
  /* verilator lint_on SYNCASYNCNET */

  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic       rx_valid,
  input  logic       rx_ready,
  output beat_t      rx_beat,
  output rx_level_t  rx_level,
  output logic       rx_flush,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  beat_t      tx_beat,
  output logic       tx_report_valid,
  output logic       tx_report_good,
  output logic       tx_report_flush,

  input  logic       pause_request,
  input  logic [47:0] station_address,  // PORT_OWN_MAC, clk_core

  input  logic       reg_req_valid,
  output logic       reg_req_ready,
  input  reg_req_t   reg_req,
  output logic       reg_rsp_valid,
  input  logic       reg_rsp_ready,
  output reg_rsp_t   reg_rsp
);

  localparam int FIFO_DEPTH = 2048;
  localparam int LW         = $clog2(RX_FIFO_DEPTH) + 1;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // Every user in a port domain takes a copy of the same depth, so the domain
  // leaves reset on one edge, and the other domains sample a copy.
  logic [2:0] rst_rx;
  logic [2:0] rst_tx;

  reset_fanout #(.COPIES(3)) u_rx_reset_fanout (
    .clk      (rgmii_rxc),
    .rst      (rst_port_rx),
    .rst_copy (rst_rx)
  );

  reset_fanout #(.COPIES(3)) u_tx_reset_fanout (
    .clk      (clk_port_tx),
    .rst      (rst_port_tx),
    .rst_copy (rst_tx)
  );

  // Each reset level that another clock samples leaves from a flip-flop of
  // its own, placed by its synchronizer (rtl/common/reset_launch.sv)
  logic tx_reset_level_core;
  logic tx_reset_level_counters;
  logic rx_reset_level_counters;
  logic core_reset_level_tx;
  logic core_reset_level_report;

  reset_launch u_tx_reset_level_core (
    .clk (clk_port_tx), .rst (rst_tx[2]), .level (tx_reset_level_core)
  );
  reset_launch u_tx_reset_level_counters (
    .clk (clk_port_tx), .rst (rst_tx[2]), .level (tx_reset_level_counters)
  );
  reset_launch u_rx_reset_level_counters (
    .clk (rgmii_rxc), .rst (rst_rx[2]), .level (rx_reset_level_counters)
  );
  reset_launch u_core_reset_level_tx (
    .clk (clk_core), .rst (rst_core), .level (core_reset_level_tx)
  );
  reset_launch u_core_reset_level_report (
    .clk (clk_core), .rst (rst_core), .level (core_reset_level_report)
  );

  // ==========================================================================
  // Receive, rgmii_rxc
  // ==========================================================================
  logic          rx_push;
  logic [17:0]   rx_push_data;
  logic          rx_hold;
  logic          rx_rewind;
  logic [LW-1:0] rx_write_level;
  // The receive writer registers the flush as data
  /* verilator lint_off SYNCASYNCNET */
  logic          rx_write_flush;
  /* verilator lint_on SYNCASYNCNET */
  logic [15:0]   rx_pause_quanta;
  logic          rx_pause_received;
  logic [15:0]   rx_event_gray;

  logic [47:0] station_address_rx;

  value_sync #(.WIDTH(48)) u_address_to_rx (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_value (station_address),
    .dst_clk   (rgmii_rxc),
    .dst_rst   (rst_rx[2]),
    .dst_value (station_address_rx)
  );

  gmac_rx #(
    .MAX_FRAME_BYTES (MAX_FRAME_BYTES),
    .FIFO_DEPTH      (RX_FIFO_DEPTH)
  ) u_rx (
    .rx_clk         (rgmii_rxc),
    .rx_rst         (rst_rx[0]),
    .rgmii_rx_ctl   (rgmii_rx_ctl),
    .rgmii_rxd      (rgmii_rxd),
    .port_address   (station_address_rx),
    .push           (rx_push),
    .push_data      (rx_push_data),
    .hold           (rx_hold),
    .rewind         (rx_rewind),
    .write_level    (rx_write_level),
    .write_flush    (rx_write_flush),
    .pause_quanta   (rx_pause_quanta),
    .pause_received (rx_pause_received),
    .good_gray      (rx_event_gray[3:0]),
    .error_gray     (rx_event_gray[7:4]),
    .cut_gray       (rx_event_gray[11:8]),
    .pause_gray     (rx_event_gray[15:12])
  );

  // ==========================================================================
  // RX FIFO, rgmii_rxc to clk_core
  // ==========================================================================
  logic [17:0] rx_entry;
  logic        rx_entry_valid;
  logic        rx_pop;
  logic        rx_read_flush;
  logic        rx_cut_by_reset;

  gmac_rx_fifo #(
    .WIDTH (18),
    .DEPTH (RX_FIFO_DEPTH)
  ) u_rx_fifo (
    .write_clk   (rgmii_rxc),
    .write_rst   (rst_rx[1]),
    .push        (rx_push),
    .push_data   (rx_push_data),
    .hold        (rx_hold),
    .rewind      (rx_rewind),
    .write_level (rx_write_level),
    .write_flush (rx_write_flush),
    .read_clk    (clk_core),
    .read_rst    (rst_core),
    .pop         (rx_pop),
    .pop_data    (rx_entry),
    .pop_valid   (rx_entry_valid),
    .read_flush  (rx_read_flush),
    .read_level  (rx_level)
  );

  assign rx_flush = rx_read_flush;

  gmac_rx_read u_rx_read (
    .clk          (clk_core),
    .rst          (rst_core),
    .entry        (rx_entry),
    .entry_valid  (rx_entry_valid),
    .read_flush   (rx_read_flush),
    .pop          (rx_pop),
    .beat_valid   (rx_valid),
    .beat_ready   (rx_ready),
    .beat         (rx_beat),
    .cut_by_reset (rx_cut_by_reset)
  );

  // ==========================================================================
  // TX buffer, clk_core
  // ==========================================================================
  // A transmit reset empties the buffer as well as the crossing FIFO, so the
  // core sees not-ready until it ends and then restarts at a frame start.
  logic        tx_in_reset;
  logic        tx_push;
  logic [17:0] tx_push_data;
  logic        tx_full;
  logic        tx_out_valid;
  logic [17:0] tx_out_data;
  logic        tx_crossing_full;

  sync_bits #(.RESET_VALUE(1'b1)) u_tx_reset_to_core (
    .clk (clk_core), .rst (rst_core), .in (tx_reset_level_core), .out (tx_in_reset)
  );

  gmac_tx_write u_tx_write (
    .clk         (clk_core),
    .rst         (rst_core),
    .beat_valid  (tx_valid),
    .beat_ready  (tx_ready),
    .beat        (tx_beat),
    .push        (tx_push),
    .push_data   (tx_push_data),
    .full        (tx_full),
    .write_flush (tx_in_reset)
  );

  gmac_tx_buffer #(
    .DEPTH       (FIFO_DEPTH),
    .START_LEVEL (TX_START_LEVEL)
  ) u_tx_buffer (
    .clk       (clk_core),
    .rst       (rst_core),
    .flush     (tx_in_reset),
    .push      (tx_push),
    .push_data (tx_push_data),
    .full      (tx_full),
    .out_valid (tx_out_valid),
    .out_data  (tx_out_data),
    .out_ready (!tx_crossing_full)
  );

  // ==========================================================================
  // TX crossing, clk_core to clk_port_tx
  // ==========================================================================
  logic [17:0] tx_entry;
  logic        tx_entry_empty;
  logic        tx_entry_pop;
  logic        core_in_reset_tx;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH (18),
    .DEPTH (16)
  ) u_tx_crossing (
    .write_clk   (clk_core),
    .write_rst   (rst_core),
    .push        (tx_out_valid),
    .push_data   (tx_out_data),
    .full        (tx_crossing_full),
    .write_level (),
    .read_clk    (clk_port_tx),
    .read_rst    (rst_tx[1]),
    .pop         (tx_entry_pop),
    .pop_data    (tx_entry),
    .empty       (tx_entry_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  sync_bits #(.RESET_VALUE(1'b1)) u_core_reset_to_tx (
    .clk (clk_port_tx), .rst (rst_tx[1]), .in (core_reset_level_tx), .out (core_in_reset_tx)
  );

  // ==========================================================================
  // Transmit, clk_port_tx
  // ==========================================================================
  logic        pause_request_tx;
  logic        pause_received_tx;
  logic [15:0] pause_quanta_tx;
  logic [11:0] tx_event_gray;
  logic        report_reset_tx;
  logic [1:0]  report_toggle;

  sync_bits u_pause_request (
    .clk (clk_port_tx), .rst (rst_tx[2]), .in (pause_request), .out (pause_request_tx)
  );

  pulse_sync u_pause_received (
    .src_clk   (rgmii_rxc),
    .src_rst   (rst_rx[2]),
    .src_pulse (rx_pause_received),
    .dst_clk   (clk_port_tx),
    .dst_rst   (rst_tx[2]),
    .dst_pulse (pause_received_tx)
  );

  // Held stable from a cycle before the pulse until the next PAUSE frame
  sync_bits #(.WIDTH(16)) u_pause_quanta (
    .clk (clk_port_tx), .rst (rst_tx[2]), .in (rx_pause_quanta), .out (pause_quanta_tx)
  );

  logic [47:0] station_address_tx;

  value_sync #(.WIDTH(48)) u_address_to_tx (
    .src_clk   (clk_core),
    .src_rst   (rst_core),
    .src_value (station_address),
    .dst_clk   (clk_port_tx),
    .dst_rst   (rst_tx[2]),
    .dst_value (station_address_tx)
  );

  gmac_tx u_tx (
    .tx_clk         (clk_port_tx),
    .tx_rst         (rst_tx[0]),
    .tx90_clk       (clk_port_tx90),
    .report_rst     (report_reset_tx),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .fifo_data      (tx_entry),
    .fifo_empty     (tx_entry_empty),
    .fifo_pop       (tx_entry_pop),
    .core_flush     (core_in_reset_tx),
    .pause_request  (pause_request_tx),
    .pause_received (pause_received_tx),
    .pause_quanta   (pause_quanta_tx),
    .source_address (station_address_tx),
    .good_gray      (tx_event_gray[3:0]),
    .error_gray     (tx_event_gray[7:4]),
    .pause_gray     (tx_event_gray[11:8]),
    .report_toggle  (report_toggle)
  );

  // ==========================================================================
  // Frame reports, clk_port_tx to clk_core
  // ==========================================================================
  // Toggles are ignored during a transmit reset and a few cycles after it,
  // because the port then takes every unreported frame as lost.
  logic [1:0] report_sync;
  logic [1:0] report_last;
  logic [2:0] report_settle;

  reset_sync u_report_reset (.clk (clk_port_tx), .rst_async (core_reset_level_report), .rst (report_reset_tx));

  sync_bits #(.WIDTH(2)) u_report_sync (
    .clk (clk_core), .rst (rst_core), .in (report_toggle), .out (report_sync)
  );

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      report_last   <= '0;
      report_settle <= '1;
    end else begin
      report_last   <= report_sync;
      report_settle <= tx_in_reset ? '1 : report_settle - 3'(report_settle != '0);
    end

  assign tx_report_valid = report_settle == '0 && report_sync != report_last;
  assign tx_report_good  = report_sync[0] != report_last[0];
  assign tx_report_flush = tx_in_reset;

  // ==========================================================================
  // Counters, clk_core
  // ==========================================================================
  gmac_counters u_counters (
    .clk             (clk_core),
    .rst             (rst_core),
    .rx_rst          (rx_reset_level_counters),
    .tx_rst          (tx_reset_level_counters),
    .rx_gray         (rx_event_gray),
    .tx_gray         (tx_event_gray),
    .rx_cut_by_reset (rx_cut_by_reset),
    .req_valid       (reg_req_valid),
    .req_ready       (reg_req_ready),
    .req             (reg_req),
    .rsp_valid       (reg_rsp_valid),
    .rsp_ready       (reg_rsp_ready),
    .rsp             (reg_rsp)
  );

endmodule
