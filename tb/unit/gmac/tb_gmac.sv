// ============================================================================
// tb_gmac.sv : gmac smoke test against the RGMII PHY model
// ============================================================================

`timescale 1ns / 1ps

module tb_gmac
  import ie_pkg::*;
#(
  parameter real PHY_PPM = 100.0
);

  localparam logic [47:0] STATION     = 48'h02_11_22_33_44_55;
  localparam int          FCS_GOOD    = 0;
  localparam int          FCS_INVERTED = 1;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core      = 1'b0;
  logic clk_port_tx   = 1'b0;
  logic clk_port_tx90 = 1'b0;
  logic rst_core      = 1'b1;
  logic rst_port_tx   = 1'b1;
  logic rst_port_rx   = 1'b1;

  always #(40.0 / 6.0) clk_core = !clk_core;
  always #4.0 clk_port_tx = !clk_port_tx;
  initial begin
    #2.0;
    forever #4.0 clk_port_tx90 = !clk_port_tx90;
  end

  // ==========================================================================
  // Device and PHY
  // ==========================================================================
  logic       rgmii_rxc;
  logic       rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;
  logic       rgmii_txc;
  logic       rgmii_tx_ctl;
  logic [3:0] rgmii_txd;

  logic       rx_valid;
  logic       rx_ready = 1'b0;
  beat_t      rx_beat;
  rx_level_t   rx_level;
  logic       rx_flush;
  logic       tx_valid = 1'b0;
  logic       tx_ready;
  beat_t      tx_beat  = '0;
  logic       tx_report_valid;
  logic       tx_report_good;
  logic       tx_report_flush;
  logic       pause_request = 1'b0;
  logic       reg_req_valid = 1'b0;
  logic       reg_req_ready;
  reg_req_t   reg_req = '0;
  logic       reg_rsp_valid;
  logic       reg_rsp_ready = 1'b1;
  reg_rsp_t   reg_rsp;

  logic [47:0] station_address = STATION;

  gmac dut (.*);

  // Frame reports, counted in the core clock
  int reports_good = 0;
  int reports_bad  = 0;

  always @(posedge clk_core)
    if (tx_report_valid) begin
      if (tx_report_good)
        reports_good++;
      else
        reports_bad++;
    end

  rgmii_phy_model #(.PPM (PHY_PPM), .START_PHASE (1.3)) phy (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // Tallies for the counter registers
  longint rx_good_count  = 0;
  longint rx_error_count = 0;
  longint rx_cut_count   = 0;
  longint rx_pause_count = 0;
  longint tx_good_count  = 0;
  longint tx_error_count = 0;
  longint tx_pause_count = 0;

  // ==========================================================================
  // Frame utilities
  // ==========================================================================
  function automatic void make_frame(output logic [7:0] frame[$], input int length,
                                     input int seed);
    frame.delete();
    for (int i = 0; i < length; i++)
      frame.push_back(8'((i * 7 + seed * 13 + (i >> 5)) ^ (seed >> 3)));
    frame[0] = 8'h02;
    frame[12] = 8'h08;
    frame[13] = 8'h00;
  endfunction

  function automatic void make_pause(output logic [7:0] frame[$], input logic [15:0] quanta);
    logic [7:0] header[18] = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01,
                               8'h02, 8'hAA, 8'hBB, 8'hCC, 8'hDD, 8'hEE,
                               8'h88, 8'h08, 8'h00, 8'h01, quanta[15:8], quanta[7:0]};
    frame.delete();
    foreach (header[i])
      frame.push_back(header[i]);
    while (frame.size() < 60)
      frame.push_back(8'h00);
  endfunction

  // ==========================================================================
  // Core receive side
  // ==========================================================================
  logic [7:0]   expect_data[$];
  int           expect_length[$];
  beat_status_e expect_status[$];
  int           frames_seen = 0;
  bit           random_ready = 1'b1;
  logic [7:0]   got[$];
  bit           got_sop_error = 1'b0;

  task automatic expect_frame(input logic [7:0] frame[$], input beat_status_e status);
    foreach (frame[i])
      expect_data.push_back(frame[i]);
    expect_length.push_back(frame.size());
    expect_status.push_back(status);
  endtask

  always @(negedge clk_core) begin
    if (rx_valid && rx_ready) begin
      if (rx_beat.sop != (got.size() == 0) && !(rx_beat.eop && rx_beat.status == BEAT_CUT))
        got_sop_error = 1'b1;
      got.push_back(rx_beat.data[7:0]);
      if (!(rx_beat.eop && rx_beat.odd))
        got.push_back(rx_beat.data[15:8]);
      if (rx_beat.eop)
        finish_rx(rx_beat.status);
    end
  end

  always @(posedge clk_core)
    if (random_ready)
      rx_ready <= #1 ($urandom % 8) != 0;

  function automatic void finish_rx(input beat_status_e status);
    int           length;
    beat_status_e wanted;
    bit           same = 1'b1;
    frames_seen++;
    if (expect_length.size() == 0) begin
      check(1'b0, $sformatf("unexpected frame of %0d bytes, status %s", got.size(), status.name()));
      got.delete();
      return;
    end
    length = expect_length.pop_front();
    wanted = expect_status.pop_front();
    if (wanted == BEAT_GOOD)
      same = got.size() == length;
    for (int i = 0; i < length; i++) begin
      logic [7:0] value = expect_data.pop_front();
      if (wanted == BEAT_GOOD && i < got.size() && got[i] != value)
        same = 1'b0;
    end
    check(status == wanted, $sformatf("rx frame %0d status %s, expected %s",
                                      frames_seen, status.name(), wanted.name()));
    check(same, $sformatf("rx frame %0d data (%0d bytes, expected %0d)",
                          frames_seen, got.size(), length));
    check(!got_sop_error, $sformatf("rx frame %0d sop marking", frames_seen));
    got_sop_error = 1'b0;
    got.delete();
  endfunction

  task automatic wait_rx_drained(input int timeout_us = 200);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (expect_length.size() != 0 && $realtime < limit)
      @(posedge clk_core);
    check(expect_length.size() == 0, $sformatf("%0d rx frames missing", expect_length.size()));
    expect_length.delete();
    expect_status.delete();
    expect_data.delete();
  endtask

  // ==========================================================================
  // Core transmit side
  // ==========================================================================
  // Inputs change 1 ns after a rising edge, and a handshake is judged from
  // the values in the middle of the cycle before the edge.
  task automatic core_cycle();
    @(posedge clk_core);
    #1;
  endtask

  task automatic send_tx(input logic [7:0] frame[$], input beat_status_e status = BEAT_GOOD,
                         input int stall_after = -1, input int stall_cycles = 0);
    bit taken;
    core_cycle();
    for (int i = 0; i < frame.size(); i += 2) begin
      if (i == stall_after)
        repeat (stall_cycles) core_cycle();
      tx_beat.data   = {i + 1 < frame.size() ? frame[i+1] : 8'h00, frame[i]};
      tx_beat.sop    = i == 0;
      tx_beat.eop    = i + 2 >= frame.size();
      tx_beat.odd    = i + 1 == frame.size();
      tx_beat.status = status;
      tx_valid       = 1'b1;
      do begin
        @(negedge clk_core);
        taken = tx_ready;
        core_cycle();
      end while (!taken);
      tx_valid = 1'b0;
    end
  endtask

  task automatic check_tx(input logic [7:0] frame[$], input int fcs_wanted, input string what,
                          output realtime start_time);
    logic [7:0] seen[$];
    int         fcs_kind;
    int         gap;
    realtime    end_time;
    bit         preamble_ok;
    bit         same;
    phy.get_frame(seen, fcs_kind, gap, start_time, end_time, preamble_ok);
    same = seen.size() == (frame.size() < 60 ? 60 : frame.size());
    foreach (seen[i])
      if (seen[i] != (i < frame.size() ? frame[i] : 8'h00))
        same = 1'b0;
    check(preamble_ok, {what, ": preamble"});
    check(gap >= 12, $sformatf("%s: gap of %0d bytes", what, gap));
    check(fcs_kind == fcs_wanted, $sformatf("%s: FCS kind %0d, expected %0d", what, fcs_kind,
                                            fcs_wanted));
    if (!same)
      foreach (seen[i])
        if (i < frame.size() && seen[i] != frame[i]) begin
          $display("  first difference at byte %0d: 0x%h, expected 0x%h", i, seen[i], frame[i]);
          break;
        end
    check(same, $sformatf("%s: data (%0d bytes, expected %0d)", what, seen.size(), frame.size()));
  endtask

  task automatic check_pause_tx(input logic [15:0] quanta, input string what,
                                output realtime start_time);
    logic [7:0] frame[$];
    make_pause(frame, quanta);
    for (int i = 0; i < 6; i++)
      frame[6 + i] = station_address[8 * (5 - i) +: 8];
    check_tx(frame, FCS_GOOD, what, start_time);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [7:0] offset,
                            output logic [63:0] data, output reg_status_e status,
                            input logic [63:0] write_data = 64'h0);
    bit taken;
    core_cycle();
    reg_req.write = write;
    reg_req.addr  = REG_PORT_BASE + {24'h0, offset};
    reg_req.wdata = write_data;
    reg_req_valid = 1'b1;
    do begin
      @(negedge clk_core);
      taken = reg_req_ready;
      core_cycle();
    end while (!taken);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid)
      core_cycle();
    data   = reg_rsp.rdata;
    status = reg_rsp.status;
    core_cycle();
  endtask

  task automatic check_counter(input logic [7:0] offset, input logic [63:0] wanted,
                               input string name);
    logic [63:0] value;
    reg_status_e status;
    reg_access(1'b0, offset, value, status);
    check(status == REG_OK && value == wanted,
          $sformatf("%s = 0x%h, expected 0x%h", name, value, wanted));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [7:0]  frame[$];
    logic [7:0]  pause[$];
    realtime     start_time;
    realtime     pause_time;
    realtime     release_time;
    logic [63:0] value;
    reg_status_e status;
    int          length;

    $display("gmac smoke test, PHY clock %0.1f ppm", PHY_PPM);
    #100;
    @(posedge clk_core) rst_core <= #1 1'b0;
    @(posedge clk_port_tx) rst_port_tx <= #1 1'b0;
    @(posedge rgmii_rxc) rst_port_rx <= #1 1'b0;
    #500;

    // ------------------------------------------------------------------------
    // Receive: random frames and gaps, a largest frame, errors, PAUSE
    // ------------------------------------------------------------------------
    for (int n = 0; n < 12; n++) begin
      length = 60 + ($urandom % 1455);
      make_frame(frame, length, n);
      phy.queue_frame(frame, 12 + ($urandom % 30));
      expect_frame(frame, BEAT_GOOD);
      rx_good_count++;
    end
    make_frame(frame, 4270, 99);
    phy.queue_frame(frame, 12);
    expect_frame(frame, BEAT_GOOD);
    rx_good_count++;

    make_frame(frame, 200, 21);
    phy.queue_frame(frame, 12, 1'b1);
    expect_frame(frame, BEAT_ERROR);
    rx_error_count++;

    make_pause(pause, 16'h0002);
    phy.queue_frame(pause, 12);
    rx_good_count++;
    rx_pause_count++;

    make_frame(frame, 300, 22);
    phy.queue_frame(frame, 12, 1'b0, 40);
    expect_frame(frame, BEAT_ERROR);
    rx_error_count++;

    make_frame(frame, 26, 23);
    phy.queue_frame(frame, 12);
    expect_frame(frame, BEAT_ERROR);
    rx_error_count++;

    make_frame(frame, 64, 24);
    phy.queue_frame(frame, 12);
    expect_frame(frame, BEAT_GOOD);
    rx_good_count++;

    make_frame(frame, 4400, 25);
    phy.queue_frame(frame, 12);
    expect_frame(frame, BEAT_ERROR);
    rx_error_count++;

    phy.wait_sent();
    wait_rx_drained();
    $display("receive frames done: %0d passed, %0d failed", passed, failed);

    // ------------------------------------------------------------------------
    // Transmit: lengths around the padding limit, inverted FCS, back to back
    // ------------------------------------------------------------------------
    fork
      begin
        int lengths[10] = '{1, 17, 59, 60, 61, 100, 1000, 1514, 3001, 4256};
        foreach (lengths[n]) begin
          make_frame(frame, lengths[n], 40 + n);
          send_tx(frame, BEAT_GOOD);
        end
        make_frame(frame, 100, 60);
        send_tx(frame, BEAT_ERROR);
        make_frame(frame, 61, 61);
        send_tx(frame, BEAT_ERROR);
        make_frame(frame, 200, 62);
        send_tx(frame, BEAT_GOOD);
      end
      begin
        int lengths[10] = '{1, 17, 59, 60, 61, 100, 1000, 1514, 3001, 4256};
        foreach (lengths[n]) begin
          make_frame(frame, lengths[n], 40 + n);
          check_tx(frame, FCS_GOOD, $sformatf("tx frame of %0d bytes", lengths[n]), start_time);
          tx_good_count++;
        end
        make_frame(frame, 100, 60);
        check_tx(frame, FCS_INVERTED, "tx even frame with ERROR", start_time);
        make_frame(frame, 61, 61);
        check_tx(frame, FCS_INVERTED, "tx odd frame with ERROR", start_time);
        tx_error_count += 2;
        make_frame(frame, 200, 62);
        check_tx(frame, FCS_GOOD, "tx frame after ERROR", start_time);
        tx_good_count++;
      end
    join
    $display("transmit frames done: %0d passed, %0d failed", passed, failed);

    // ------------------------------------------------------------------------
    // Transmit underrun: the source stalls after 600 bytes
    // ------------------------------------------------------------------------
    make_frame(frame, 1200, 63);
    send_tx(frame, BEAT_GOOD, 600, 2000);
    make_frame(frame, 300, 64);
    send_tx(frame, BEAT_GOOD);
    begin
      logic [7:0] seen[$];
      int         fcs_kind;
      int         gap;
      realtime    end_time;
      bit         preamble_ok;
      phy.get_frame(seen, fcs_kind, gap, start_time, end_time, preamble_ok);
      check(fcs_kind == FCS_INVERTED && seen.size() < 1200,
            $sformatf("underrun frame: FCS kind %0d, %0d bytes", fcs_kind, seen.size()));
      tx_error_count++;
    end
    check_tx(frame, FCS_GOOD, "tx frame after underrun", start_time);
    tx_good_count++;

    // ------------------------------------------------------------------------
    // Received PAUSE holds the transmitter for quanta x 512 bit times
    // ------------------------------------------------------------------------
    make_pause(pause, 16'h0040);
    phy.send_frame(pause, 12);
    pause_time = $realtime;
    rx_good_count++;
    rx_pause_count++;
    make_frame(frame, 100, 65);
    send_tx(frame, BEAT_GOOD);
    check_tx(frame, FCS_GOOD, "tx frame after received PAUSE", start_time);
    tx_good_count++;
    check(start_time - pause_time >= 64 * 64 * 8.0 * 0.98
          && start_time - pause_time <= 64 * 64 * 8.0 + 2000.0,
          $sformatf("transmitter held %0.0f ns by PAUSE of 0x40 quanta (%0.0f ns)",
                    start_time - pause_time, 64 * 64 * 8.0));

    // ------------------------------------------------------------------------
    // PAUSE requests: at once, refreshed, and released with quanta 0
    // ------------------------------------------------------------------------
    @(posedge clk_core) pause_request <= #1 1'b1;
    release_time = $realtime;
    check_pause_tx(16'hFFFF, "PAUSE on request", start_time);
    check(start_time - release_time < 500.0,
          $sformatf("PAUSE sent %0.0f ns after the request", start_time - release_time));
    pause_time = start_time;
    check_pause_tx(16'hFFFF, "PAUSE refresh", start_time);
    check(start_time - pause_time > 16384 * 8.0 - 100.0 && start_time - pause_time < 16384 * 8.0 + 200.0,
          $sformatf("PAUSE refreshed after %0.0f ns", start_time - pause_time));
    @(posedge clk_core) pause_request <= #1 1'b0;
    check_pause_tx(16'h0000, "PAUSE release", start_time);
    tx_good_count += 3;
    tx_pause_count += 3;

    // ------------------------------------------------------------------------
    // Station address: a new address is the PAUSE source and match
    // ------------------------------------------------------------------------
    @(posedge clk_core) station_address <= #1 48'h02_66_77_88_99_AA;
    #1000;
    make_pause(pause, 16'h0040);
    for (int i = 0; i < 6; i++)
      pause[i] = station_address[8 * (5 - i) +: 8];
    phy.send_frame(pause, 12);
    pause_time = $realtime;
    rx_good_count++;
    rx_pause_count++;
    make_frame(frame, 100, 66);
    send_tx(frame, BEAT_GOOD);
    check_tx(frame, FCS_GOOD, "tx frame after PAUSE to the station address", start_time);
    tx_good_count++;
    check(start_time - pause_time >= 64 * 64 * 8.0 * 0.98
          && start_time - pause_time <= 64 * 64 * 8.0 + 2000.0,
          $sformatf("transmitter held %0.0f ns by PAUSE to the station address (%0.0f ns)",
                    start_time - pause_time, 64 * 64 * 8.0));

    make_pause(pause, 16'h0040);
    for (int i = 0; i < 6; i++)
      pause[i] = STATION[8 * (5 - i) +: 8];
    phy.send_frame(pause, 12);
    pause_time = $realtime;
    rx_good_count++;
    make_frame(frame, 100, 67);
    send_tx(frame, BEAT_GOOD);
    check_tx(frame, FCS_GOOD, "tx frame after PAUSE to the old address", start_time);
    tx_good_count++;
    check(start_time - pause_time < 2000.0,
          $sformatf("PAUSE to the old address ignored (frame %0.0f ns later)", start_time - pause_time));

    @(posedge clk_core) pause_request <= #1 1'b1;
    check_pause_tx(16'hFFFF, "PAUSE from the new station address", start_time);
    @(posedge clk_core) pause_request <= #1 1'b0;
    check_pause_tx(16'h0000, "PAUSE release from the new station address", start_time);
    tx_good_count += 2;
    tx_pause_count += 2;

    // ------------------------------------------------------------------------
    // Receive overflow: only the frame that overflows is cut
    // ------------------------------------------------------------------------
    random_ready = 1'b0;
    @(posedge clk_core) rx_ready <= #1 1'b0;
    make_frame(frame, 1000, 70);
    phy.queue_frame(frame, 12);
    expect_frame(frame, BEAT_GOOD);
    make_frame(frame, 1500, 71);
    phy.queue_frame(frame, 12);
    expect_frame(frame, BEAT_GOOD);
    for (int filler = 0; filler < 3; filler++) begin
      make_frame(frame, 4000, 76 + filler);
      phy.queue_frame(frame, 12);
      expect_frame(frame, BEAT_GOOD);
    end
    make_frame(frame, 3000, 72);
    phy.queue_frame(frame, 12);
    expect_frame(frame, BEAT_CUT);
    make_frame(frame, 100, 73);
    phy.queue_frame(frame, 12);
    // the frame dropped whole is marked by a CUT word once there is room
    frame.delete();
    expect_frame(frame, BEAT_CUT);
    phy.wait_sent();
    rx_good_count += 5;
    rx_cut_count += 2;
    #2000;
    random_ready = 1'b1;
    wait_rx_drained();
    make_frame(frame, 100, 74);
    expect_frame(frame, BEAT_GOOD);
    phy.send_frame(frame, 12);
    rx_good_count++;
    wait_rx_drained();
    $display("overflow done: %0d passed, %0d failed", passed, failed);

    // ------------------------------------------------------------------------
    // Receive reset in the middle of a frame the core is reading
    // ------------------------------------------------------------------------
    make_frame(frame, 3000, 75);
    expect_frame(frame, BEAT_CUT);
    phy.queue_frame(frame, 12);
    #8000;
    @(posedge rgmii_rxc) rst_port_rx <= #1 1'b1;
    phy.wait_sent();
    #200;
    @(posedge rgmii_rxc) rst_port_rx <= #1 1'b0;
    rx_cut_count++;
    wait_rx_drained();
    make_frame(frame, 500, 76);
    expect_frame(frame, BEAT_GOOD);
    phy.send_frame(frame, 12);
    rx_good_count++;
    wait_rx_drained();
    $display("receive reset done: %0d passed, %0d failed", passed, failed);

    // ------------------------------------------------------------------------
    // Transmit reset in the middle of a frame on the wire
    // ------------------------------------------------------------------------
    fork
      begin
        make_frame(frame, 3000, 77);
        send_tx(frame, BEAT_GOOD);
      end
      begin
        #10000;
        @(posedge clk_port_tx) rst_port_tx <= #1 1'b1;
        #500;
        check(!tx_ready, "core sees not-ready during a transmit reset");
        #500;
        @(posedge clk_port_tx) rst_port_tx <= #1 1'b0;
      end
    join
    begin
      logic [7:0] seen[$];
      int         fcs_kind;
      int         gap;
      realtime    end_time;
      bit         preamble_ok;
      phy.get_frame(seen, fcs_kind, gap, start_time, end_time, preamble_ok);
      check(fcs_kind != FCS_GOOD && seen.size() < 3000,
            $sformatf("frame cut by transmit reset: FCS kind %0d, %0d bytes", fcs_kind,
                      seen.size()));
    end
    make_frame(frame, 200, 78);
    send_tx(frame, BEAT_GOOD);
    check_tx(frame, FCS_GOOD, "tx frame after transmit reset", start_time);
    tx_good_count++;
    #1000;
    check(reports_good == tx_good_count - tx_pause_count && reports_bad == tx_error_count,
          $sformatf("reports: %0d good, %0d bad against %0d and %0d frames", reports_good,
                    reports_bad, tx_good_count - tx_pause_count, tx_error_count));

    // A whole frame held in the buffer by a received PAUSE is lost at a
    // transmit reset and never reported
    make_pause(pause, 16'hFFFF);
    phy.send_frame(pause, 12);
    rx_good_count++;
    rx_pause_count++;
    make_frame(frame, 600, 79);
    send_tx(frame, BEAT_GOOD);
    #3000;
    check(tx_report_flush == 1'b0, "no flush before the transmit reset");
    @(posedge clk_port_tx) rst_port_tx <= #1 1'b1;
    #400;
    check(tx_report_flush == 1'b1, "flush while the transmit domain is in reset");
    @(posedge clk_port_tx) rst_port_tx <= #1 1'b0;
    #1000;
    check(reports_good == tx_good_count - tx_pause_count && reports_bad == tx_error_count,
          "buffered frame lost by the transmit reset is not reported");
    check(phy.captured_frames() == 0, "buffered frame never reaches the wire");
    make_frame(frame, 200, 80);
    send_tx(frame, BEAT_GOOD);
    check_tx(frame, FCS_GOOD, "tx frame after the buffered frame was lost", start_time);
    tx_good_count++;
    #1000;
    check(reports_good == tx_good_count - tx_pause_count, "frame after the reset reported good");
    $display("transmit reset done: %0d passed, %0d failed", passed, failed);

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    #1000;
    check_counter(8'h80, 64'(rx_good_count), "MAC_RX_FRAMES");
    check_counter(8'h88, {32'(rx_cut_count), 32'(rx_error_count)}, "MAC_RX_ERRORS");
    check_counter(8'h90, 64'(tx_good_count), "MAC_TX_FRAMES");
    check_counter(8'h98, 64'(tx_error_count), "MAC_TX_ERRORS");
    check_counter(8'hA0, {32'(rx_pause_count), 32'(tx_pause_count)}, "MAC_PAUSE");
    reg_access(1'b0, 8'hA8, value, status);
    check(status == REG_UNSUPPORTED, "read of an unused offset");
    reg_access(1'b1, 8'hA8, value, status, 64'hFFFF_FFFF_FFFF_FFFF);
    check(status == REG_UNSUPPORTED, "write to an unused offset");

    // Counters are read-only, so a write answers OK and changes nothing
    for (int offset = 8'h80; offset <= 8'hA0; offset += 8) begin
      logic [63:0] previous;
      reg_access(1'b0, 8'(offset), previous, status);
      reg_access(1'b1, 8'(offset), value, status, ~previous);
      check(status == REG_OK, $sformatf("write to a counter at 0x%h answers %s", 8'(offset), status.name()));
      reg_access(1'b0, 8'(offset), value, status);
      check(status == REG_OK && value == previous,
            $sformatf("write to a counter at 0x%h: 0x%h before, 0x%h after", 8'(offset), previous, value));
    end
    check(phy.captured_errors == 0, "TX_ER never asserted");
    check(phy.captured_frames() == 0, $sformatf("%0d unexpected tx frames", phy.captured_frames()));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "gmac smoke test failed");
    $finish;
  end

  initial begin
    #3ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gmac smoke test timed out");
  end

endmodule
