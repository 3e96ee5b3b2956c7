// ============================================================================
// hostlink.sv : host link, PHYs, data link and transaction layers
// ============================================================================

// The dual-clock FIFOs take the far side's reset through a synchronizer as
// data, so every link and core reset is seen both ways.
/* verilator lint_off SYNCASYNCNET */
module hostlink
  import ie_pkg::*;
(
  // Link pins
  output logic [LINK_LANES-1:0] link_tx,
  output logic                  link_tx_clk,
  input  logic [LINK_LANES-1:0] link_rx,
  input  logic                  link_rx_clk,

  // Link clocking, driven by the reset controller's edge-clock sequence
  input  logic                  pll_link_250,
  input  logic                  link_tx_eclk_stop,
  input  logic                  link_tx_div_reset,
  input  logic                  link_rx_eclk_stop,
  input  logic                  link_rx_div_reset,
  input  logic                  rst_link_async,
  output logic                  clk_link_tx,
  output logic                  rst_link_tx,
  output logic                  clk_link_rx,
  output logic                  rst_link_rx,

  // Core
  input  logic                  clk_core,
  input  logic                  rst_core,
  input  logic [15:0]           session_seed,
  output logic                  session_advance,

  // Port segment queues and buffers
  input  logic [PORTS-1:0]      seg_valid,
  output logic [PORTS-1:0]      seg_ready,
  input  seg_t                  seg [PORTS],
  output logic [PORTS-1:0]      payload_req_valid,
  input  logic [PORTS-1:0]      payload_req_ready,
  output payload_req_t          payload_req [PORTS],
  input  logic [PORTS-1:0]      payload_valid,
  output logic [PORTS-1:0]      payload_ready,
  input  logic [63:0]           payload_data [PORTS],
  output logic [PORTS-1:0]      slot_free_valid,
  output seg_kind_e             slot_free_kind [PORTS],
  output logic [1:0]            slot_free_slot [PORTS],
  output logic [PORTS-1:0]      merge_valid,
  output merge_write_t          merge_write [PORTS],
  output logic [PORTS-1:0]      read_error_valid,
  output logic [1:0]            read_error_slot [PORTS],
  output logic [9:0]            read_error_words [PORTS],
  input  logic [PORTS-1:0]      failed_io,

  // Register bus master, the SoC's accesses
  output logic                  reg_req_valid,
  input  logic                  reg_req_ready,
  output reg_req_t              reg_req,
  input  logic                  reg_rsp_valid,
  input  reg_rsp_t              reg_rsp,

  // Register target, 0x100 to 0x1FF
  input  logic                  target_req_valid,
  output logic                  target_req_ready,
  input  reg_req_t              target_req,
  output logic                  target_rsp_valid,
  output reg_rsp_t              target_rsp,

  // Status
  output logic                  link_up,
  output logic                  pause_request,
  output logic                  session_renewed
);

  // ==========================================================================
  // Link clocks and resets
  // ==========================================================================
  logic eclk_link_tx;
  logic eclk_link_rx;

  ECLKSYNCB u_tx_eclksync (
    .ECLKI (pll_link_250),
    .STOP  (link_tx_eclk_stop),
    .ECLKO (eclk_link_tx)
  );

  CLKDIVF #(.DIV("2.0")) u_tx_clkdiv (
    .CLKI    (eclk_link_tx),
    .RST     (link_tx_div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_tx)
  );

  ECLKSYNCB u_rx_eclksync (
    .ECLKI (link_rx_clk),
    .STOP  (link_rx_eclk_stop),
    .ECLKO (eclk_link_rx)
  );

  CLKDIVF #(.DIV("2.0")) u_rx_clkdiv (
    .CLKI    (eclk_link_rx),
    .RST     (link_rx_div_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (clk_link_rx)
  );

  reset_sync u_tx_reset (
    .clk       (clk_link_tx),
    .rst_async (rst_link_async),
    .rst       (rst_link_tx)
  );

  reset_sync u_rx_reset (
    .clk       (clk_link_rx),
    .rst_async (rst_link_async),
    .rst       (rst_link_rx)
  );

  // The transmit PHY makes its own copies, of the same depth, so the whole
  // domain leaves reset on the same edge.
  logic [2:0] rst_tx_copy;
  logic [6:0] rst_rx_copy;

  reset_fanout #(.COPIES(3)) u_tx_reset_fanout (
    .clk      (clk_link_tx),
    .rst      (rst_link_tx),
    .rst_copy (rst_tx_copy)
  );

  // The receive reset leaves one kept chain onto a primary clock network
  // through its own DCCA. The receive PHY's lanes lie along 100 columns of
  // the bottom edge, and their registered copies took 8 to 9 ns of routing
  // against the 8 ns period on the routes.
  logic rst_rx_chain, rst_rx_global;

  reset_fanout #(.COPIES(1)) u_rx_reset_fanout (
    .clk      (clk_link_rx),
    .rst      (rst_link_rx),
    .rst_copy (rst_rx_chain)
  );

  DCCA u_rx_reset_buffer (.CLKI(rst_rx_chain), .CE(1'b1), .CLKO(rst_rx_global));

  assign rst_rx_copy = {7{rst_rx_global}};

  // ==========================================================================
  // Core reset of each block
  // ==========================================================================
  // The core reset arrives on the primary network, so every core-side block
  // takes it as it is. The index names the block that each bit resets.
  localparam int CORE_DLL          = 0;
  localparam int CORE_TL_TX        = 1;
  localparam int CORE_TL_RX        = 2;
  localparam int CORE_REGS         = 3;
  localparam int CORE_TX_FIFO      = 4;
  localparam int CORE_RX_FIFO      = 5;
  localparam int CORE_REPORT_FIFO  = 6;
  localparam int CORE_RESTORE_FIFO = 7;
  localparam int CORE_RESTORE      = 8;
  localparam int CORE_RETRAIN      = 9;
  localparam int CORE_UP           = 10;
  localparam int CORE_RX_STAGE     = 11;
  localparam int CORE_COPIES       = 12;

  logic [CORE_COPIES-1:0] rst_core_copy;

  assign rst_core_copy = {CORE_COPIES{rst_core}};

  // ==========================================================================
  // Transmit PHY
  // ==========================================================================
  logic         tx_fifo_push;
  logic [108:0] tx_fifo_data;
  logic [4:0]   tx_fifo_level;
  logic         tx_fifo_empty;
  logic [108:0] tx_fifo_out;
  logic         tx_fifo_pop;
  logic [2:0]   training_rx;
  logic [2:0]   training_rx_held;
  logic [2:0]   training_tx;
  logic         ts2_sent_enough_tx;
  logic         ts2_sent_enough_held;
  logic         ts2_sent_enough_rx;

  // The data link layer paces itself on the level, and the other queues
  // never fill, so some FIFO outputs stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(109), .DEPTH(16)) u_tx_fifo (
    .write_clk   (clk_core),
    .write_rst   (rst_core_copy[CORE_TX_FIFO]),
    .push        (tx_fifo_push),
    .push_data   (tx_fifo_data),
    .full        (),
    .write_level (tx_fifo_level),
    .read_clk    (clk_link_tx),
    .read_rst    (rst_tx_copy[0]),
    .pop         (tx_fifo_pop),
    .pop_data    (tx_fifo_out),
    .empty       (tx_fifo_empty)
  );

  // The PHYs decode these levels from their states, so each is registered
  // in its own clock before it crosses, to avoid sampling a decode glitch.
  // PHY up is a state flip-flop (one-hot) and goes to the core unregistered,
  // because the data link layer must see it no later than the first column
  // out of the receive FIFO. The first column reaches the FIFO no earlier
  // than three receive cycles after up rises.
  always_ff @(posedge clk_link_rx or posedge rst_rx_copy[0])
    if (rst_rx_copy[0])
      training_rx_held <= '0;
    else
      training_rx_held <= training_rx;

  always_ff @(posedge clk_link_tx or posedge rst_tx_copy[1])
    if (rst_tx_copy[1])
      ts2_sent_enough_held <= 1'b0;
    else
      ts2_sent_enough_held <= ts2_sent_enough_tx;

  sync_bits #(.WIDTH(3)) u_training_to_tx (
    .clk (clk_link_tx),
    .rst (rst_tx_copy[2]),
    .in  (training_rx_held),
    .out (training_tx)
  );

  sync_bits u_ts2_to_rx (
    .clk (clk_link_rx),
    .rst (rst_rx_copy[0]),
    .in  (ts2_sent_enough_held),
    .out (ts2_sent_enough_rx)
  );

  link_tx_phy u_tx_phy (
    .clk             (clk_link_tx),
    .eclk            (eclk_link_tx),
    .rst             (rst_link_tx),
    .fifo_empty      (tx_fifo_empty),
    .fifo_data       (tx_fifo_out),
    .fifo_pop        (tx_fifo_pop),
    .send_ts2        (training_tx[0]),
    .count_ts2       (training_tx[1]),
    .up              (training_tx[2]),
    .ts2_sent_enough (ts2_sent_enough_tx),
    .link_tx         (link_tx),
    .link_tx_clk     (link_tx_clk)
  );

  // ==========================================================================
  // Receive PHY
  // ==========================================================================
  logic         rx_phy_push;
  logic [108:0] rx_phy_data;
  logic         rx_phy_overflow;
  logic         rx_fifo_push;
  logic [108:0] rx_fifo_data;
  logic         rx_fifo_full;
  logic         rx_fifo_empty;
  logic [108:0] rx_fifo_out;
  logic         rx_fifo_pop;
  logic         report_push;
  logic [12:0]  report_data;
  logic         report_full;
  logic         report_empty;
  logic [12:0]  report_out;
  logic         restore_push;
  logic [11:0]  restore_in;
  logic         restore_full;
  logic         restore_empty;
  logic [11:0]  restore_data;
  logic         restore_pop;
  logic         retrain_core;
  logic         retrain_rx;
  logic         phy_up_core;

  link_rx_phy u_rx_phy (
    .clk             (clk_link_rx),
    .eclk            (eclk_link_rx),
    .rst             (rst_rx_global),
    .link_rx         (link_rx),
    .ts2_sent_enough (ts2_sent_enough_rx),
    .send_ts2        (training_rx[0]),
    .count_ts2       (training_rx[1]),
    .up              (training_rx[2]),
    .retrain_request (retrain_rx),
    .restore_empty   (restore_empty),
    .restore_data    (restore_data),
    .restore_pop     (restore_pop),
    .report_push     (report_push),
    .report_data     (report_data),
    .report_full     (report_full),
    .column_push     (rx_phy_push),
    .column_data     (rx_phy_data),
    .column_overflow (rx_phy_overflow)
  );

  // The PHY sits by the receive lanes and the FIFO beside the data link
  // layer, so the columns cross over two register stages, plain flip-flops
  // that the placer can spread over the distance. A column that meets a full
  // FIFO is dropped, and the overflow goes back to the PHY over as many
  // stages. It reaches the PHY three cycles after that push, long before a
  // retrain can bring the PHY back to the up state.
  logic [1:0]   rx_stage_push;
  logic [108:0] rx_stage_data [2];
  logic         rx_overflow;
  logic [1:0]   rx_overflow_return;

  always_ff @(posedge clk_link_rx or posedge rst_rx_copy[5])
    if (rst_rx_copy[5]) begin
      rx_stage_push[0]      <= 1'b0;
      rx_overflow_return[1] <= 1'b0;
    end else begin
      rx_stage_push[0]      <= rx_phy_push;
      rx_overflow_return[1] <= rx_overflow_return[0];
    end

  always_ff @(posedge clk_link_rx or posedge rst_rx_copy[6])
    if (rst_rx_copy[6]) begin
      rx_stage_push[1]      <= 1'b0;
      rx_overflow           <= 1'b0;
      rx_overflow_return[0] <= 1'b0;
    end else begin
      rx_stage_push[1]      <= rx_stage_push[0];
      rx_overflow           <= rx_fifo_push && rx_fifo_full;
      rx_overflow_return[0] <= rx_overflow;
    end

  always_ff @(posedge clk_link_rx) begin
    rx_stage_data[0] <= rx_phy_data;
    rx_stage_data[1] <= rx_stage_data[0];
  end

  assign rx_fifo_push    = rx_stage_push[1];
  assign rx_fifo_data    = rx_stage_data[1];
  assign rx_phy_overflow = rx_overflow_return[1];

  async_fifo #(.WIDTH(109), .DEPTH(16), .WRITE_STOPS(1'b1)) u_rx_fifo (
    .write_clk   (clk_link_rx),
    .write_rst   (rst_rx_copy[1]),
    .push        (rx_fifo_push),
    .push_data   (rx_fifo_data),
    .full        (rx_fifo_full),
    .write_level (),
    .read_clk    (clk_core),
    .read_rst    (rst_core_copy[CORE_RX_FIFO]),
    .pop         (rx_fifo_pop),
    .pop_data    (rx_fifo_out),
    .empty       (rx_fifo_empty)
  );

  async_fifo #(.WIDTH(13), .DEPTH(16), .WRITE_STOPS(1'b1)) u_report_fifo (
    .write_clk   (clk_link_rx),
    .write_rst   (rst_rx_copy[2]),
    .push        (report_push),
    .push_data   (report_data),
    .full        (report_full),
    .write_level (),
    .read_clk    (clk_core),
    .read_rst    (rst_core_copy[CORE_REPORT_FIFO]),
    .pop         (!report_empty),
    .pop_data    (report_out),
    .empty       (report_empty)
  );

  async_fifo #(.WIDTH(12), .DEPTH(16), .READ_STOPS(1'b1)) u_restore_fifo (
    .write_clk   (clk_core),
    .write_rst   (rst_core_copy[CORE_RESTORE_FIFO]),
    .push        (restore_push),
    .push_data   (restore_in),
    .full        (restore_full),
    .write_level (),
    .read_clk    (clk_link_rx),
    .read_rst    (rst_rx_copy[3]),
    .pop         (restore_pop),
    .pop_data    (restore_data),
    .empty       (restore_empty)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  pulse_sync u_retrain_to_rx (
    .src_clk   (clk_core),
    .src_rst   (rst_core_copy[CORE_RETRAIN]),
    .src_pulse (retrain_core),
    .dst_clk   (clk_link_rx),
    .dst_rst   (rst_rx_copy[4]),
    .dst_pulse (retrain_rx)
  );

  sync_bits u_up_to_core (
    .clk (clk_core),
    .rst (rst_core_copy[CORE_UP]),
    .in  (training_rx[2]),
    .out (phy_up_core)
  );

  // ==========================================================================
  // Training reports and tap restore in the core
  // ==========================================================================
  // The restore queue shows full while the receive side is in reset. When it
  // reopens, the core sends the last good taps so a receive reset needs no
  // sweep.
  logic [3:0]  train_state;
  logic [6:0]  taps [LINK_LANES];
  logic        taps_valid;
  logic        code_error_event;
  logic        restore_full_q;
  logic        restore_sending;
  logic [3:0]  restore_lane;

  always_ff @(posedge clk_core or posedge rst_core_copy[CORE_RESTORE])
    if (rst_core_copy[CORE_RESTORE]) begin
      train_state     <= '0;
      taps_valid      <= 1'b0;
      restore_full_q  <= 1'b1;
      restore_sending <= 1'b0;
      restore_lane    <= '0;
    end else begin
      restore_full_q <= restore_full;
      if (!report_empty && report_out[12:11] == 2'd0)
        train_state <= report_out[3:0];
      if (!report_empty && report_out[12:11] == 2'd1 && report_out[10:7] == 4'(LINK_LANES - 1))
        taps_valid <= 1'b1;

      if (restore_full_q && !restore_full) begin
        restore_sending <= 1'b1;
        restore_lane    <= '0;
      end else if (restore_push) begin
        restore_lane <= restore_lane + 4'd1;
        if (restore_lane == 4'(LINK_LANES - 1))
          restore_sending <= 1'b0;
      end
    end

  always_ff @(posedge clk_core)
    for (int lane = 0; lane < LINK_LANES; lane++)
      if (!report_empty && report_out[12:11] == 2'd1 && report_out[10:7] == 4'(lane))
        taps[lane] <= report_out[6:0];

  assign code_error_event = !report_empty && report_out[12:11] == 2'd2;
  assign restore_push     = restore_sending && !restore_full;
  assign restore_in       = {taps_valid, restore_lane, taps[restore_lane]};

  // ==========================================================================
  // Data link layer
  // ==========================================================================
  logic         tlp_valid;
  logic         tlp_ready;
  logic [63:0]  tlp_data;
  logic         tlp_first;
  logic         tlp_last;
  logic [1:0]   tlp_class;
  logic [12:0]  tlp_payload;
  logic [8:0]   tlp_units;
  logic         packet_valid;
  logic         packet_ready;
  logic [95:0]  packet_data;
  logic         packet_first;
  logic         packet_completion;
  logic         packet_request;
  logic         packet_last;
  logic         packet_good;
  logic         packet_abort;
  logic         free_posted;
  logic [8:0]   free_posted_units;
  logic         free_nonposted;
  logic         session_clear;
  logic         retrain_dll;
  logic         retrain_register;
  logic [15:0]  peer_session;
  logic         count_nak;

  // Kept by name, so the crossing check finds the session number's first
  // flip-flops in the routed netlist
  (* keep *) logic [15:0] own_session;
  logic         count_replay;
  logic         count_bad_control;

  link_dll u_dll (
    .clk               (clk_core),
    .rst               (rst_core_copy[CORE_DLL]),
    .session_seed      (session_seed),
    .phy_up            (phy_up_core),
    .tx_push           (tx_fifo_push),
    .tx_data           (tx_fifo_data),
    .tx_level          (tx_fifo_level),
    .rx_empty          (rx_fifo_empty),
    .rx_column         (rx_fifo_out),
    .rx_pop            (rx_fifo_pop),
    .tlp_valid         (tlp_valid),
    .tlp_ready         (tlp_ready),
    .tlp_data          (tlp_data),
    .tlp_first         (tlp_first),
    .tlp_last          (tlp_last),
    .tlp_class         (tlp_class),
    .tlp_payload       (tlp_payload),
    .tlp_units         (tlp_units),
    .rx_valid          (packet_valid),
    .rx_ready          (packet_ready),
    .rx_data           (packet_data),
    .rx_first          (packet_first),
    .rx_completion     (packet_completion),
    .rx_request        (packet_request),
    .rx_last           (packet_last),
    .rx_good           (packet_good),
    .rx_abort          (packet_abort),
    .free_posted       (free_posted),
    .free_posted_units (free_posted_units),
    .free_nonposted    (free_nonposted),
    .session_clear     (session_clear),
    .session_advance   (session_advance),
    .retrain_request   (retrain_dll),
    .pause_request     (pause_request),
    .own_session       (own_session),
    .peer_session      (peer_session),
    .count_nak         (count_nak),
    .count_replay      (count_replay),
    .count_bad_control (count_bad_control)
  );

  assign retrain_core    = retrain_dll || retrain_register;
  assign session_renewed = session_clear;
  assign link_up         = phy_up_core;

  // ==========================================================================
  // Receive packet stage
  // ==========================================================================
  // The data link layer's packet columns reach the transaction layer through
  // a two-entry stage, so the ring writes start from flip-flops and the
  // transaction layer's ready stops at the stage. The data link layer judges
  // a packet as the stage takes its last column. Each column carries the
  // session epoch it was taken in, and a verdict taken before a session change
  // is dropped at the transaction layer, as the change empties the receive
  // queues.
  localparam int RX_STAGE_BITS = 96 + 7;

  logic                     rx_valid;
  logic                     rx_ready;
  logic [95:0]              rx_data;
  logic                     rx_first;
  logic                     rx_completion;
  logic                     rx_request;
  logic                     rx_last;
  logic                     rx_good;
  logic                     rx_abort;
  logic                     rx_verdict;
  logic                     rx_epoch;
  logic                     session_epoch;
  logic [RX_STAGE_BITS-1:0] rx_stage_in;
  logic [RX_STAGE_BITS-1:0] rx_stage_out;

  always_ff @(posedge clk_core or posedge rst_core_copy[CORE_RX_STAGE])
    if (rst_core_copy[CORE_RX_STAGE])
      session_epoch <= 1'b0;
    else if (session_clear)
      session_epoch <= !session_epoch;

  assign rx_stage_in = {packet_data, packet_first, packet_completion, packet_request,
                        packet_last, packet_good, packet_abort, session_epoch};

  skid_buffer #(.WIDTH(RX_STAGE_BITS), .SPLIT_ENABLE(1'b1)) u_rx_stage (
    .clk       (clk_core),
    .rst       (rst_core_copy[CORE_RX_STAGE]),
    .flush     (1'b0),
    .in_valid  (packet_valid),
    .in_ready  (packet_ready),
    .in_data   (rx_stage_in),
    .in_keep   (1'b0),
    .out_valid (rx_valid),
    .out_ready (rx_ready),
    .out_data  (rx_stage_out)
  );

  assign {rx_data, rx_first, rx_completion, rx_request,
          rx_last, rx_verdict, rx_abort, rx_epoch} = rx_stage_out;
  assign rx_good = rx_verdict && rx_epoch == session_epoch;

`ifndef SYNTHESIS
  // The epoch is one bit, so a column must not wait through two changes
  always_ff @(posedge clk_core)
    if (!rst_core_copy[CORE_RX_STAGE] && session_clear && rx_valid && rx_epoch != session_epoch)
      $error("hostlink: receive column held through two session changes");
`endif

  // ==========================================================================
  // Transaction layer
  // ==========================================================================
  logic        reg_cpl_valid;
  logic        reg_cpl_ready;
  logic [7:0]  reg_cpl_tag;
  logic [1:0]  reg_cpl_status;
  logic [63:0] reg_cpl_data;
  logic        tag_write;
  logic [5:0]  tag_write_index;
  logic [9:0]  tag_write_base;
  logic        tag_release;
  logic [5:0]  tag_release_index;

  link_tl_tx u_tl_tx (
    .clk               (clk_core),
    .rst               (rst_core_copy[CORE_TL_TX]),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg               (seg),
    .payload_req_valid (payload_req_valid),
    .payload_req_ready (payload_req_ready),
    .payload_req       (payload_req),
    .payload_valid     (payload_valid),
    .payload_ready     (payload_ready),
    .payload_data      (payload_data),
    .slot_free_valid   (slot_free_valid),
    .slot_free_kind    (slot_free_kind),
    .slot_free_slot    (slot_free_slot),
    .reg_cpl_valid     (reg_cpl_valid),
    .reg_cpl_ready     (reg_cpl_ready),
    .reg_cpl_tag       (reg_cpl_tag),
    .reg_cpl_status    (reg_cpl_status),
    .reg_cpl_data      (reg_cpl_data),
    .tag_write         (tag_write),
    .tag_write_index   (tag_write_index),
    .tag_write_base    (tag_write_base),
    .tag_release       (tag_release),
    .tag_release_index (tag_release_index),
    .session_clear     (session_clear),
    .tlp_valid         (tlp_valid),
    .tlp_ready         (tlp_ready),
    .tlp_data          (tlp_data),
    .tlp_first         (tlp_first),
    .tlp_last          (tlp_last),
    .tlp_class         (tlp_class),
    .tlp_payload       (tlp_payload),
    .tlp_units         (tlp_units)
  );

  link_tl_rx u_tl_rx (
    .clk               (clk_core),
    .rst               (rst_core_copy[CORE_TL_RX]),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_completion     (rx_completion),
    .rx_request        (rx_request),
    .rx_last           (rx_last),
    .rx_good           (rx_good),
    .rx_abort          (rx_abort),
    .free_posted       (free_posted),
    .free_posted_units (free_posted_units),
    .free_nonposted    (free_nonposted),
    .reg_req_valid     (reg_req_valid),
    .reg_req_ready     (reg_req_ready),
    .reg_req           (reg_req),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp           (reg_rsp),
    .reg_cpl_valid     (reg_cpl_valid),
    .reg_cpl_ready     (reg_cpl_ready),
    .reg_cpl_tag       (reg_cpl_tag),
    .reg_cpl_status    (reg_cpl_status),
    .reg_cpl_data      (reg_cpl_data),
    .tag_write         (tag_write),
    .tag_write_index   (tag_write_index),
    .tag_write_base    (tag_write_base),
    .tag_release       (tag_release),
    .tag_release_index (tag_release_index),
    .merge_valid       (merge_valid),
    .merge_write       (merge_write),
    .read_error_valid  (read_error_valid),
    .read_error_slot   (read_error_slot),
    .read_error_words  (read_error_words),
    .session_clear     (session_clear)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  link_regs u_regs (
    .clk               (clk_core),
    .rst               (rst_core_copy[CORE_REGS]),
    .reg_req_valid     (target_req_valid),
    .reg_req_ready     (target_req_ready),
    .reg_req           (target_req),
    .reg_rsp_valid     (target_rsp_valid),
    .reg_rsp           (target_rsp),
    .train_state       (train_state),
    .link_up           (phy_up_core),
    .own_session       (own_session),
    .peer_session      (peer_session),
    .taps              (taps),
    .count_nak         (count_nak),
    .count_replay      (count_replay),
    .count_code_error  (code_error_event),
    .count_bad_control (count_bad_control),
    .count_failed_io   (failed_io),
    .retrain_request   (retrain_register)
  );

endmodule
/* verilator lint_on SYNCASYNCNET */
