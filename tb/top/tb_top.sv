// ============================================================================
// tb_top.sv : self-checking top-level testbench of ie_top
// ============================================================================
`timescale 1ps / 1ps

// Names in the flattened netlist, escaped by Yosys. An empty comment closes
// each escaped name, because the preprocessor drops a trailing space.
`ifdef TB_NETLIST
`define TB_RESET_LINK_TX dut.\u_hostlink.rst_link_tx /**/
`define TB_RESET_LINK_RX dut.\u_hostlink.rst_link_rx /**/
`define TB_CLOCK_LINK_TX dut.\u_hostlink.clk_link_tx /**/
`define TB_CLOCK_LINK_RX dut.\u_hostlink.clk_link_rx /**/
`define TB_FLASH_CLOCK   dut.\u_table_ctrl.u_flash_clock .mclk
`define TB_PLL_A         dut.\u_clock_gen.pll_a /**/
`define TB_PLL_B         dut.\u_clock_gen.pll_b /**/
`endif

// Domain resets and the configuration clock pin inside the device
`ifndef TB_RESET_CORE
`define TB_RESET_CORE    dut.rst_core
`endif
`ifndef TB_RESET_PORT_TX
`define TB_RESET_PORT_TX dut.rst_port_tx
`endif
`ifndef TB_RESET_PORT_RX
`define TB_RESET_PORT_RX dut.rst_port_rx
`endif
`ifndef TB_RESET_LINK_TX
`define TB_RESET_LINK_TX dut.u_hostlink.rst_link_tx
`endif
`ifndef TB_RESET_LINK_RX
`define TB_RESET_LINK_RX dut.u_hostlink.rst_link_rx
`endif
`ifndef TB_RESET_SDRAM
`define TB_RESET_SDRAM   dut.rst_sdram
`endif
`ifndef TB_CLOCK_LINK_TX
`define TB_CLOCK_LINK_TX dut.u_hostlink.clk_link_tx
`endif
`ifndef TB_CLOCK_LINK_RX
`define TB_CLOCK_LINK_RX dut.u_hostlink.clk_link_rx
`endif
`ifndef TB_CLOCK_PORT_TX
`define TB_CLOCK_PORT_TX dut.clk_port_tx
`endif
`ifndef TB_FLASH_CLOCK
`define TB_FLASH_CLOCK   dut.u_table_ctrl.u_flash_clock.mclk
`endif

// PLL models, whose LOCK the lock scenario holds
`ifndef TB_PLL_A
`define TB_PLL_A         dut.u_clock_gen.pll_a
`endif
`ifndef TB_PLL_B
`define TB_PLL_B         dut.u_clock_gen.pll_b
`endif

module tb_top;
  import tb_case_pkg::*;

  // ==========================================================================
  // Board reference, 25 MHz plus 30 ppm
  // ==========================================================================
  localparam real REFERENCE_PPM = 30.0;

  logic ref_clk_25;
  logic board_reset_n;

  initial begin : reference_driver
    longint k = 0;
    real    half;
    half       = 20000.0 / (1.0 + REFERENCE_PPM * 1.0e-6);
    ref_clk_25 = 1'b0;
    forever begin
      #(3100.0 + (k + 1) * half - $realtime);
      ref_clk_25 = ~ref_clk_25;
      k++;
    end
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic [3:0]  rgmii_rxc;
  logic [3:0]  rgmii_rx_ctl;
  logic [15:0] rgmii_rxd;
  logic [3:0]  rgmii_txc;
  logic [3:0]  rgmii_tx_ctl;
  logic [15:0] rgmii_txd;
  logic        phy_mdc;
  wire         phy_mdio;
  logic [3:0]  phy_reset_n;
  logic [11:0] link_tx;
  logic        link_tx_clk;
  logic [11:0] link_rx;
  logic        link_rx_clk;
  logic        sdram_clk;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_ba;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  logic        flash_cs_n;
  logic        flash_mosi;
  logic        flash_miso;
  logic        reconfig_n;

  ie_top dut (
    .ref_clk_25    (ref_clk_25),
    .board_reset_n (board_reset_n),
    .rgmii_rxc     (rgmii_rxc),
    .rgmii_rx_ctl  (rgmii_rx_ctl),
    .rgmii_rxd     (rgmii_rxd),
    .rgmii_txc     (rgmii_txc),
    .rgmii_tx_ctl  (rgmii_tx_ctl),
    .rgmii_txd     (rgmii_txd),
    .phy_mdc       (phy_mdc),
    .phy_mdio      (phy_mdio),
    .phy_reset_n   (phy_reset_n),
    .link_tx       (link_tx),
    .link_tx_clk   (link_tx_clk),
    .link_rx       (link_rx),
    .link_rx_clk   (link_rx_clk),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_a       (sdram_a),
    .sdram_ba      (sdram_ba),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .reconfig_n    (reconfig_n)
  );

  // ==========================================================================
  // Ports: PHY models on their own drifting clocks
  // ==========================================================================
  localparam real PHY_PPM [4]   = '{80.0, -60.0, 20.0, -100.0};
  localparam real PHY_PHASE [4] = '{1.3, 2.9, 0.4, 5.1};

  frame_record send_queue [4][$];
  frame_record seen_frames [4][$];
  frame_record sent_frames [4][$];
  bit          port_hold [4];
  bit          port_busy [4];
  bit          port_gap_zero [4];
  int          pause_frames [4];
  int          other_frames [4];
  frame_record other_seen [4][$];
  realtime     pause_until [4];
  int          rgmii_errors [4];
  int          port_cuts [4];
  bit          port_sending [4];

  // Partner faults: PAUSE ignored, receive clock stopped
  bit          port_ignore_pause [4];
  bit          port_rxc_stopped [4];
  frame_record pause_seen [4][$];

  for (genvar p = 0; p < 4; p++) begin : g_port
    rgmii_phy_model #(.PPM(PHY_PPM[p]), .START_PHASE(PHY_PHASE[p])) phy (
      .rgmii_rxc    (rgmii_rxc[p]),
      .rgmii_rx_ctl (rgmii_rx_ctl[p]),
      .rgmii_rxd    (rgmii_rxd[4*p +: 4]),
      .rgmii_txc    (rgmii_txc[p]),
      .rgmii_tx_ctl (rgmii_tx_ctl[p]),
      .rgmii_txd    (rgmii_txd[4*p +: 4])
    );

    // Frames leave one at a time, so PAUSE from the device stops the next one
    initial begin : feeder
      frame_record frame;
      logic [7:0]  bytes [$];
      port_busy[p] = 1'b0;
      forever begin
        while (send_queue[p].size() == 0 || port_hold[p] || ($realtime < pause_until[p] && !port_ignore_pause[p]))
          @(posedge rgmii_rxc[p]);
        port_busy[p] = 1'b1;
        frame = send_queue[p].pop_front();
        bytes.delete();
        foreach (frame.payload[i]) bytes.push_back(frame.payload[i]);
        frame.start_time = $realtime;
        phy.queue_frame(bytes, port_gap_zero[p] ? 0 : 12, frame.fcs[0]);
        port_gap_zero[p] = 1'b0;
        while (phy.pending_symbols() != 0) @(posedge rgmii_rxc[p]);
        frame.end_time = $realtime;
        sent_frames[p].push_back(frame);
        port_busy[p] = 1'b0;
      end
    end

    // Device frames: PAUSE sets the pause time, data frames are kept
    initial begin : monitor
      logic [7:0] bytes [$];
      int         fcs_kind;
      int         gap;
      realtime    start_time;
      realtime    end_time;
      bit         preamble_ok;
      forever begin
        frame_record frame;
        phy.get_frame(bytes, fcs_kind, gap, start_time, end_time, preamble_ok);
        if (bytes.size() >= 18 && bytes[12] == 8'h88 && bytes[13] == 8'h08 && bytes[15] == 8'h01) begin
          pause_frames[p]++;
          pause_until[p] = $realtime + real'({bytes[16], bytes[17]}) * 512.0 * 1000.0;
          frame = new;
          foreach (bytes[i]) frame.payload.push_back(bytes[i]);
          frame.port       = p;
          frame.fcs        = fcs_kind;
          frame.start_time = start_time * 1000.0;
          frame.end_time   = end_time * 1000.0;
          pause_seen[p].push_back(frame);
          continue;
        end
        frame = new;
        foreach (bytes[i]) frame.payload.push_back(bytes[i]);
        frame.port       = p;
        frame.fcs        = fcs_kind;
        frame.start_time = start_time * 1000.0;
        frame.end_time   = end_time * 1000.0;
        if (bytes.size() >= 15 && bytes[12] == 8'h88 && bytes[13] == 8'hB5) seen_frames[p].push_back(frame);
        else begin
          other_frames[p]++;
          other_seen[p].push_back(frame);
        end
        if (!preamble_ok) note_error($sformatf("port %0d: frame without a correct preamble", p));
      end
    end

    // The frame on the wire stops where it is
    always @(port_cuts[p]) begin
      phy.symbol_byte.delete();
      phy.symbol_dv.delete();
      phy.symbol_er.delete();
    end

    always @(port_rxc_stopped[p]) phy.rxc_stopped = port_rxc_stopped[p];

    assign rgmii_errors[p] = phy.captured_errors;
    assign port_sending[p] = phy.rise_en;
  end

  // ==========================================================================
  // PHY management, pulled up on the board
  // ==========================================================================
  pullup (phy_mdio);

  mdio_phy_model mdio_phy (
    .mdc  (phy_mdc),
    .mdio (phy_mdio)
  );

  // ==========================================================================
  // SDRAM with its board delays
  // ==========================================================================
  localparam int BOARD_PS = 600;

  wire        sdram_clk_board;
  wire        sdram_cke_board;
  wire        sdram_cs_n_board;
  wire        sdram_ras_n_board;
  wire        sdram_cas_n_board;
  wire        sdram_we_n_board;
  wire [12:0] sdram_a_board;
  wire [1:0]  sdram_ba_board;
  wire [1:0]  sdram_dqm_board;

  // Clock, command and address travel together. The data bus is joined
  // without delay, because a bidirectional delay needs four-state drivers.
  assign #(BOARD_PS) sdram_clk_board   = sdram_clk;
  assign #(BOARD_PS) sdram_cke_board   = sdram_cke;
  assign #(BOARD_PS) sdram_cs_n_board  = sdram_cs_n;
  assign #(BOARD_PS) sdram_ras_n_board = sdram_ras_n;
  assign #(BOARD_PS) sdram_cas_n_board = sdram_cas_n;
  assign #(BOARD_PS) sdram_we_n_board  = sdram_we_n;
  assign #(BOARD_PS) sdram_a_board     = sdram_a;
  assign #(BOARD_PS) sdram_ba_board    = sdram_ba;
  assign #(BOARD_PS) sdram_dqm_board   = sdram_dqm;

  sdram_model sdram (
    .clk   (sdram_clk_board),
    .cke   (sdram_cke_board),
    .cs_n  (sdram_cs_n_board),
    .ras_n (sdram_ras_n_board),
    .cas_n (sdram_cas_n_board),
    .we_n  (sdram_we_n_board),
    .a     (sdram_a_board),
    .ba    (sdram_ba_board),
    .dqm   (sdram_dqm_board),
    .dq    (sdram_dq)
  );

  // ==========================================================================
  // Configuration flash on the USRMCLK pin
  // ==========================================================================
  wire flash_sck;

  assign flash_sck = `TB_FLASH_CLOCK;

  spi_flash_model flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  int flash_selects = 0;
  always @(negedge flash_cs_n) flash_selects++;

  // ==========================================================================
  // SoC link partner
  // ==========================================================================
  soc_partner #(.CLOCK_PPM(-40)) soc (
    .link_rx     (link_rx),
    .link_rx_clk (link_rx_clk),
    .link_tx     (link_tx),
    .link_tx_clk (link_tx_clk)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  string test_name;
  string first_failure;
  int    failures;
  int    checks_done;
  bit    reconfig_seen_low;

  always @(negedge reconfig_n) if (board_reset_n) reconfig_seen_low = 1'b1;

  function automatic void note_error(input string message);
    if (failures == 0) first_failure = message;
    failures++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void expect_that(input bit condition, input string message);
    checks_done++;
    if (!condition) note_error(message);
  endfunction

  function automatic void expect_text(input string problem, input string what);
    checks_done++;
    if (problem.len() != 0) note_error({what, ": ", problem});
  endfunction

  `include "tb_runner.svh"
  `include "tb_scenarios.svh"
  `include "tb_port_faults.svh"
  `include "tb_link_faults.svh"

  // Models report their own protocol and timing errors
  function automatic void model_checks();
    expect_that(soc.protocol_errors == 0, $sformatf("link partner: %0d protocol errors", soc.protocol_errors));
    expect_that(sdram.errors == 0, $sformatf("sdram model: %0d errors, first: %s", sdram.errors,
                                             sdram.first_error));
    expect_that(flash.errors == 0, $sformatf("flash model: %0d errors, first: %s", flash.errors,
                                             flash.first_error));
    expect_that(mdio_phy.errors == 0, $sformatf("MDIO model: %0d errors, first: %s", mdio_phy.errors,
                                                mdio_phy.first_error));
    for (int p = 0; p < 4; p++)
      expect_that(rgmii_errors[p] == 0, $sformatf("port %0d: %0d RGMII control errors", p, rgmii_errors[p]));
    expect_that(!reconfig_seen_low, "reconfig_n driven low");
  endfunction

  function automatic void finish_test();
    model_checks();
    if (checks_done == 0) note_error("no check ran");
    if (failures == 0)
      $display("RESULT PASS %s (%0d checks, %0.1f us simulated)", test_name, checks_done, $realtime / 1.0e6);
    else
      $display("RESULT FAIL %s: %s (%0d errors)", test_name, first_failure, failures);
    $finish;
  endfunction

  initial begin : main
    real timeout_us;
    board_reset_n     = 1'b0;
    failures          = 0;
    checks_done       = 0;
    reconfig_seen_low = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 5000.0;
    fork
      begin
        #(timeout_us * 1.0e6);
        note_error($sformatf("timeout after %0.0f us in %s", timeout_us, current_step));
        finish_test();
      end
    join_none
    run_test(test_name);
    finish_test();
  end

endmodule
