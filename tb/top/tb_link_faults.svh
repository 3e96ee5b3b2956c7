// ============================================================================
// tb_link_faults.svh : host link, reset and register scenarios
// ============================================================================

  localparam int LINK_ACK_BOUND  = 256;
  localparam int LINK_INIT_BOUND = 1024;

  // ==========================================================================
  // Board reset with the SoC keeping its state
  // ==========================================================================
  task automatic scenario_board_reset_session();
    logic [63:0] session_before;
    logic [63:0] value;
    longint      release_ps;
    int          clears_before;
    bit          ready;
    int          want [$];

    standard_start("board reset");
    reg_read(LINK_SESSION, session_before);
    expect_that(session_before[15:0] == 16'h0001,
                $sformatf("own session %04x after configuration, 0001 expected", session_before[15:0]));
    for (int p = 0; p < 4; p++) add_io(new_io('h0B00 + p, 1'b0, p, 1'b0, 24, 128 * p, 16 * p));
    #30us;

    // the ring and the I/Os die with the device
    for (int p = 0; p < 4; p++) send_queue[p].delete();
    ring_on       = 1'b0;
    clears_before = soc.session_clears;
    soc.expect_clean_link = 1'b0;
    board_reset_n = 1'b0;
    #2us;
    board_reset_n = 1'b1;
    release_ps    = $time;

    current_step = "board reset: first INIT";
    while (soc.last_init_ps <= release_ps && $time - release_ps < 400_000_000) #200ns;
    expect_that(soc.last_init_ps > release_ps, "no INIT from the device 400 us after the board reset");
    expect_that(soc.last_init_session != session_before[15:0],
                $sformatf("device INIT after the board reset carries own session %04x, as before it",
                          soc.last_init_session));

    // the partner takes such an INIT for its old peer and stalls
    if (failures != 0) return;

    current_step = "board reset: session exchange";
    soc.wait_link_ready(400000, ready);
    expect_that(ready, "link not ready 400 us after the board reset");
    if (!ready) return;
    soc.expect_clean_link = 1'b1;
    expect_that(soc.session_clears > clears_before, "partner did not meet the device as a new peer");
    reg_read(LINK_SESSION, value);
    expect_that(value[15:0] != session_before[15:0] && value[31:16] == soc.own_session,
                $sformatf("LINK_SESSION 0x%08h after the board reset, 0x%08h before, partner %04x",
                          value[31:0], session_before[31:0], soc.own_session));

    current_step = "board reset: new I/O";
    wait_table_ready(2000.0);
    for (int i = 0; i < 32; i++) reg_post(PEER_MAC + 8 * i, peer_mac(i));
    for (int p = 0; p < 4; p++) reg_write(port_register(p, PORT_OWN_MAC), own_mac(p));
    setup_ring(SCENARIO_RING + 'h20000, 6);
    begin_traffic();
    add_io(new_io('h0B10, 1'b0, 1, 1'b0, 16));
    add_io(new_io('h0B11, 1'b1, 2, 1'b0, 16));
    wait_traffic(1000.0, "after the board reset");
    verify_traffic(want, "after the board reset");
  endtask

  // ==========================================================================
  // Reconfiguration under a SoC that kept its link state
  // ==========================================================================
  // The partner starts with the state of an exchange with the device's
  // previous configuration (session 1): its own session, the next sequence
  // numbers each way with nothing unacknowledged, and two register reads of
  // the old device still waiting. It completes an exchange only on an
  // INIT. +start_phase sets the order of the first INITs: 0 the partner's
  // first, as it comes up first; 1 the device's first, because the partner
  // sends 24 more TS2 sets and holds its first INIT for 64 columns; 2 the
  // partner's first again, sent at once after the 24 more sets.
  localparam logic [15:0] KEPT_SESSION  = 16'h5A3C;
  localparam logic [11:0] KEPT_TRANSMIT = 12'h123;
  localparam logic [11:0] KEPT_RECEIVE  = 12'h456;

  task automatic scenario_reconfig_session();
    logic [63:0] value;
    logic [63:0] state_up;
    logic [7:0]  held_status [2];
    bit          held_done [2];
    bit          ready;
    int          phase;
    int unsigned retrains_up;
    int unsigned clears_up;
    realtime     init_sent;
    realtime     init_received;
    logic [15:0] first_own;
    logic [15:0] first_peer;
    int          want [$];

    if (!$value$plusargs("start_phase=%d", phase)) phase = 0;
    test_name = $sformatf("%s phase %0d", test_name, phase);
    soc.resume_session(KEPT_SESSION, 16'h0001, KEPT_TRANSMIT, KEPT_RECEIVE);
    soc.init_only_exchange = 1'b1;
    if (phase != 0) soc.ts2_extra_sets = 24;
    if (phase == 1) soc.first_init_columns = 64;
    held_done = '{1'b0, 1'b0};
    fork
      begin
        soc.held_read(8'h40, ID_VERSION, 8, held_status[0]);
        held_done[0] = 1'b1;
      end
      begin
        soc.held_read(8'h41, TABLE_WINDOW + 8 * 'hFFF80, 8, held_status[1]);
        held_done[1] = 1'b1;
      end
    join_none

    // first INIT each way
    init_sent     = 0;
    init_received = 0;
    fork
      begin
        while (soc.inits_sent == 0) @(soc.column_tick);
        init_sent = $realtime;
      end
      begin
        while (soc.inits_received == 0) @(soc.column_tick);
        init_received = $realtime;
        first_own     = soc.last_init_session;
        first_peer    = soc.last_init_peer;
      end
    join_none

    current_step = "reconfiguration: power-up";
    board_reset_n = 1'b0;
    #1us;
    board_reset_n = 1'b1;
    soc.wait_link_ready(2000000, ready);
    expect_that(ready, "host link not up 2 ms after the power-up");
    if (!ready) return;
    retrains_up = soc.retrain_count;
    clears_up   = soc.session_clears;
    $display("[%0t] start phase %0d: partner up at %0.2f us, its first INIT at %0.2f us, the device's at %0.2f us (%04x/%04x), partner cleared %0d times, sessions %04x/%04x",
             $time, phase, soc.last_up_ps / 1.0e6, init_sent / 1.0e6, init_received / 1.0e6, first_own, first_peer,
             soc.session_clears, soc.own_session, soc.peer_session);

    // the partner met a new peer and failed what it had sent to the old one
    current_step = "reconfiguration: session exchange";
    expect_that(retrains_up == 0, $sformatf("partner left the up state %0d times before the exchange", retrains_up));
    expect_that(soc.session_clears > 0,
                $sformatf("partner took the device for its old peer: device INIT %04x/%04x, partner %04x/%04x",
                          soc.last_init_session, soc.last_init_peer, soc.own_session, soc.peer_session));
    for (int i = 0; i < 2; i++)
      expect_that(held_done[i] && held_status[i] == soc_link_pkg::REQUEST_LINK_RESET,
                  $sformatf("read %0d sent to the old device %s", i,
                            held_done[i] ? $sformatf("ended with status 0x%02x", held_status[i]) : "still waits"));
    if (failures != 0) return;

    current_step = "reconfiguration: registers";
    reg_read(ID_VERSION, value);
    expect_that(value == VERSION_1_0, $sformatf("ID_VERSION 0x%016h", value));
    reg_read(LINK_SESSION, value);
    expect_that(value[31:16] == soc.own_session && value[15:0] == soc.peer_session,
                $sformatf("LINK_SESSION 0x%08h, partner sessions %04x/%04x", value[31:0], soc.own_session,
                          soc.peer_session));
    reg_read(LINK_STATE, state_up);
    expect_that(state_up[4], $sformatf("LINK_STATE 0x%08h without the up bit", state_up[31:0]));
    wait_table_ready(2000.0);
    reg_write(TABLE_WINDOW + 8 * 'hFFF81, 64'h5A3C_0123_0456_0001);
    reg_read(TABLE_WINDOW + 8 * 'hFFF81, value);
    expect_that(value == 64'h5A3C_0123_0456_0001, $sformatf("table window reads back 0x%016h", value));

    current_step = "reconfiguration: I/O";
    for (int i = 0; i < 32; i++) reg_post(PEER_MAC + 8 * i, peer_mac(i));
    for (int p = 0; p < 4; p++) reg_write(port_register(p, PORT_OWN_MAC), own_mac(p));
    setup_ring(SCENARIO_RING, 6);
    begin_traffic();
    add_io(new_io('h0E00, 1'b0, 0, 1'b0, 24, 1520, 4072));
    add_io(new_io('h0E01, 1'b1, 3, 1'b0, 16, 264, 4064));
    wait_traffic(1000.0, "after the reconfiguration");
    verify_traffic(want, "after the reconfiguration");

    // no retrain and no further clear on either side
    #100us;
    reg_read(LINK_STATE, value);
    expect_that(value[4] && value[31:16] == state_up[31:16],
                $sformatf("LINK_STATE 0x%08h, 0x%08h after the exchange", value[31:0], state_up[31:0]));
    expect_that(soc.retrain_count == retrains_up && soc.session_clears == clears_up,
                $sformatf("partner retrained %0d and cleared %0d times after the exchange",
                          soc.retrain_count - retrains_up, soc.session_clears - clears_up));
    for (int i = 0; i < 20 && soc.replay_buffer.size() + soc.request_queue.size() != 0; i++) #1us;
    expect_that(soc.replay_buffer.size() == 0 && soc.request_queue.size() == 0,
                $sformatf("partner holds %0d unacknowledged and %0d unsent packets after 20 us",
                          soc.replay_buffer.size(), soc.request_queue.size()));
  endtask

  // ==========================================================================
  // Back-to-back table MWRs within the posted credit
  // ==========================================================================
  localparam longint unsigned BURST_WORD = 'h80000;

  // One burst of MWRs, each in its own 256-byte slot of the table window so
  // that no packet is split
  task automatic posted_burst(input int sizes [$], input int mix, input string what);
    logic [63:0]     state_before;
    logic [63:0]     value;
    int unsigned     retrains_before;
    longint unsigned last_value;
    longint unsigned last_word;
    realtime         deadline;

    current_step = $sformatf("posted burst %0d", mix);
    reg_read(LINK_STATE, state_before);
    retrains_before = soc.retrain_count;
    foreach (sizes[i]) begin
      longint unsigned run [$];
      longint unsigned word = BURST_WORD + 'h1000 * mix + 32 * i;
      for (int w = 0; w < sizes[i] / 8; w++) run.push_back({32'(mix), 16'(i), 16'(w)});
      reg_post_run(TABLE_WINDOW + 8 * word, run);
      last_word  = word;
      last_value = run[0];
    end
    deadline = $realtime + 200.0e6;
    while ((access_queue.size() != 0 || soc.replay_buffer.size() != 0 || soc.request_queue.size() != 0)
           && $realtime < deadline) #200ns;
    expect_that(soc.replay_buffer.size() == 0 && soc.request_queue.size() == 0,
                $sformatf("%s: MWRs not all acknowledged after 200 us", what));

    reg_read(TABLE_WINDOW + 8 * last_word, value);
    expect_that(value == last_value, $sformatf("%s: last packet's first word reads 0x%016h", what, value));
    reg_read(LINK_STATE, value);
    expect_that(value[31:16] == state_before[31:16] && value[4],
                $sformatf("%s: LINK_STATE 0x%08h, 0x%08h before", what, value[31:0], state_before[31:0]));
    expect_that(soc.retrain_count == retrains_before,
                $sformatf("%s: partner retrained %0d times", what, soc.retrain_count - retrains_before));
  endtask

  task automatic scenario_posted_burst();
    int          sizes [$];
    int          long_sizes [4] = '{224, 200, 248, 176};
    int unsigned seed = 32'h6D2B_79F5;
    logic [63:0] errors_before;
    logic [63:0] value;

    bring_up();
    reg_read('h0110, errors_before);

    repeat (32) sizes.push_back(8);
    posted_burst(sizes, 0, "32 MWRs of 8 bytes");
    sizes.delete();
    for (int i = 0; i < 32; i++) sizes.push_back(i[0] ? 256 : 8);
    posted_burst(sizes, 1, "8 and 256-byte MWRs alternating");
    sizes.delete();
    repeat (24) sizes.push_back(256);
    posted_burst(sizes, 2, "24 MWRs of 256 bytes");

    // Packets of 8 + 24k bytes, whose END falls in lane 8, leave the receive
    // FIFO fullest, and 16 of 224 bytes take the whole posted credit. Each
    // goes three times, because the clock phases move from burst to burst.
    foreach (long_sizes[k])
      for (int pass = 0; pass < 3; pass++) begin
        sizes.delete();
        repeat (32) sizes.push_back(long_sizes[k]);
        posted_burst(sizes, 3 + 3 * k + pass, $sformatf("32 MWRs of %0d bytes, pass %0d", long_sizes[k], pass + 1));
      end
    for (int mix = 15; mix < 21; mix++) begin
      sizes.delete();
      for (int i = 0; i < 32; i++) begin
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        sizes.push_back(8 * (1 + int'(seed % 32)));
      end
      posted_burst(sizes, mix, $sformatf("random mix %0d", mix));
    end

    // clean 8b/10b, so no error was counted on either side
    reg_read('h0110, value);
    expect_that(value == errors_before, $sformatf("LINK_ERRORS 0x%016h, 0x%016h before", value, errors_before));
  endtask

  // ==========================================================================
  // ACK latency of a packet accepted next to a coalesced ACK
  // ==========================================================================
  task automatic scenario_ack_latency();
    int              late_steps = 0;
    longint unsigned worst = 0;
    int              worst_gap_ns = 0;
    realtime         deadline;

    bring_up();
    current_step = "ack latency sweep";
    for (int gap_ns = 2700; gap_ns <= 3900; gap_ns += 20) begin
      longint unsigned step_latency;
      longint unsigned waiting;

      // idle link, with nothing of ours waiting for an ACK
      deadline = $realtime + 100.0e6;
      while (soc.replay_buffer.size() != 0 && $realtime < deadline) #100ns;
      #6us;
      soc.clear_link_measures();

      reg_post(TABLE_WINDOW + 8 * 'hFFFE0, 64'(gap_ns));
      #(gap_ns * 1ns);
      reg_post(TABLE_WINDOW + 8 * 'hFFFE1, 64'(gap_ns));
      #100ns;

      deadline = $realtime + 60.0e6;
      waiting  = 0;
      while (soc.replay_buffer.size() != 0 && $realtime < deadline) begin
        #100ns;
        if (soc.oldest_unacknowledged_columns() > waiting) waiting = soc.oldest_unacknowledged_columns();
      end
      step_latency = soc.ack_latency_max > waiting ? soc.ack_latency_max : waiting;
      if (soc.replay_buffer.size() != 0 || soc.ack_latency_count < 2 || step_latency > LINK_ACK_BOUND) begin
        late_steps++;
        $display("ack latency: P2 %0d ns after P1, %0d acknowledged, worst %0d columns%s", gap_ns,
                 soc.ack_latency_count, step_latency, soc.replay_buffer.size() != 0 ? ", one never" : "");
      end
      if (step_latency > worst) begin
        worst        = step_latency;
        worst_gap_ns = gap_ns;
      end
    end
    $display("ack latency: worst %0d columns, P2 %0d ns after P1", worst, worst_gap_ns);
    expect_that(late_steps == 0,
                $sformatf("%0d of 61 steps left a packet unacknowledged over %0d columns after its END, worst %0d (P2 %0d ns after P1)",
                          late_steps, LINK_ACK_BOUND, worst, worst_gap_ns));
  endtask

  // ==========================================================================
  // INIT gaps in the up state with NAKed device packets
  // ==========================================================================
  task automatic scenario_init_gap(input int nak_permille);
    int          want [$];
    int unsigned seed = 32'h0BAD_5EED ^ nak_permille;

    standard_start("init gaps");
    soc.set_nak_share(nak_permille);
    soc.clear_link_measures();
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        int length;
        seed ^= seed << 13;
        seed ^= seed >> 17;
        seed ^= seed << 5;
        length = 24 + int'(seed % 17);
        add_io(new_io('h0C00 + 16 * round + p, 1'((p + round) % 2), p, 1'b0, length, 8 * int'(seed % 400),
                      4096 - 8 * (1 + p)));
      end
      wait_traffic(2000.0, $sformatf("init gaps round %0d", round));
    end
    soc.set_nak_share(0);
    verify_traffic(want, "init gaps");
    $display("init gaps: %0d gaps, longest %0d columns at %0.1f us, %0d device packets refused", soc.init_gaps,
             soc.init_gap_max, soc.init_gap_max_ps / 1.0e6, soc.refused_packets);
    expect_that(soc.refused_packets > 0, "no device packet refused");
    expect_that(soc.init_gaps >= 10, $sformatf("only %0d INIT gaps measured", soc.init_gaps));
    expect_that(soc.init_gap_max <= LINK_INIT_BOUND,
                $sformatf("INIT gap of %0d columns at %0.1f us, %0d device packets NAKed", soc.init_gap_max,
                          soc.init_gap_max_ps / 1.0e6, soc.refused_packets));
  endtask

  // ==========================================================================
  // Writes to read-only and unmapped registers
  // ==========================================================================
  task automatic unmapped_write_seen(input bit want, input string what);
    logic [63:0] value;
    reg_read(STATUS, value);
    expect_that(value[6] == want, $sformatf("%s: STATUS 0x%0h, bit 6 %0d expected", what, value, want));
    if (value[6]) reg_write(CONTROL, 64'h1 << 6);
  endtask

  task automatic scenario_read_only_writes();
    longint unsigned read_only [$];
    longint unsigned port_read_only [$];
    logic [63:0]     value;
    logic [63:0]     previous;
    logic [7:0]      status;

    // FLASH_STATUS first, then the rest of the map's RO registers
    read_only = '{FLASH_STATUS, ID_VERSION, STATUS, CPL_HEAD, 'h0048, TABLE_ERROR, 'h0068, LINK_STATE,
                  LINK_SESSION, 'h0110, LINK_FAILED_IO, 'h0120, 'h0128};
    port_read_only = '{CMD_STATUS, RX_UNMATCHED, 'h28, 'h30, 'h38, MAC_RX_FRAMES, 'h88, 'h90, MAC_TX_ERRORS,
                       MAC_PAUSE};
    for (int p = 0; p < 4; p++)
      foreach (port_read_only[r]) read_only.push_back(port_register(p, port_read_only[r]));

    bring_up();
    current_step = "read-only writes";
    unmapped_write_seen(1'b0, "after bring-up");

    // the check sees an unmapped write
    reg_write('h0F00, 64'h5A5A_5A5A_5A5A_5A5A);
    reg_read_status('h0F00, value, status);
    expect_that(status == 8'd1, $sformatf("unmapped read at 0x0F00 completes with status %0d", status));
    unmapped_write_seen(1'b1, "write to unmapped 0x0F00");
    unmapped_write_seen(1'b0, "after CONTROL clears bit 6");

    foreach (read_only[i]) begin
      string name = $sformatf("write to read-only 0x%0h", read_only[i]);
      reg_read_status(read_only[i], previous, status);
      expect_that(status == READ_GOOD, $sformatf("%s: read status %0d", name, status));
      reg_write(read_only[i], ~previous);
      reg_read_status(read_only[i], value, status);
      expect_that(status == READ_GOOD && value == previous,
                  $sformatf("%s: reads 0x%016h, 0x%016h before", name, value, previous));
      unmapped_write_seen(1'b0, name);
    end

    reg_write(port_register(2, 'h48), 64'h1);
    unmapped_write_seen(1'b1, "write to unmapped port offset 0x48");
  endtask

  // ==========================================================================
  // Bring-up with skewed lanes
  // ==========================================================================
  // Skews of 0 to 3 bits plus 0 to 450 ps. Run from the X-random build, where
  // a read past an array end gives a random value, so an index out of range
  // in a design check shows as an $error, which fails the test.
  task automatic scenario_tap_skew();
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] state;
    int          want [$];

    for (int lane = 0; lane < 12; lane++)
      soc.set_lane_delay(lane, ((lane * 5) % 4) * 2000 + ((lane * 7) % 10) * 50);
    standard_start("tap skew");
    reg_read('h0120, low);
    reg_read('h0128, high);
    reg_read(LINK_STATE, state);
    $display("tap skew: taps 0x%08h_%016h, LINK_STATE 0x%08h", high[31:0], low, state[31:0]);
    expect_that(state[4], $sformatf("LINK_STATE 0x%08h without the up bit", state[31:0]));
    add_io(new_io('h0D00, 1'b0, 0, 1'b0, 8));
    add_io(new_io('h0D01, 1'b1, 3, 1'b0, 8));
    wait_traffic(1000.0, "tap skew");
    verify_traffic(want, "tap skew");
  endtask

  // ==========================================================================
  // PLL lock held before the domains leave reset
  // ==========================================================================
  localparam realtime LOCK_HOLD = 64 * 40ns * (1.0 - 1.0e-4);

  function automatic bit any_reset_released(input bit pll_b);
    if (pll_b) return !reset_level("sdram");
    if (!reset_level("core") || !reset_level("port_tx") || !reset_level("link_tx") || !reset_level("link_rx"))
      return 1'b1;
    for (int p = 0; p < 4; p++) if (!reset_level("port_rx", p)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit all_resets_released(input bit pll_b);
    if (pll_b) return !reset_level("sdram");
    if (reset_level("core") || reset_level("port_tx") || reset_level("link_tx") || reset_level("link_rx"))
      return 1'b0;
    for (int p = 0; p < 4; p++) if (reset_level("port_rx", p)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string held_names(input bit pll_b);
    string names = "";
    string domains [4] = '{"core", "port_tx", "link_tx", "link_rx"};
    if (pll_b) return reset_level("sdram") ? " sdram" : "";
    foreach (domains[i]) if (reset_level(domains[i])) names = {names, " ", domains[i]};
    for (int p = 0; p < 4; p++) if (reset_level("port_rx", p)) names = {names, $sformatf(" port_rx%0d", p)};
    return names;
  endfunction

  // The models' own hold of LOCK is used rather than a force, because the
  // simulator applies a force inside one EHXPLLL to both instances
  task automatic drive_lock(input bit pll_b, input bit level);
    if (pll_b) begin
      `TB_PLL_B.lock_level = level;
      `TB_PLL_B.lock_held  = 1'b1;
    end else begin
      `TB_PLL_A.lock_level = level;
      `TB_PLL_A.lock_held  = 1'b1;
    end
  endtask

  task automatic free_lock(input bit pll_b);
    if (pll_b) `TB_PLL_B.lock_held = 1'b0;
    else `TB_PLL_A.lock_held = 1'b0;
  endtask

  // A short lock releases nothing, and a held one releases every domain of
  // the PLL no sooner than 64 reference cycles after it rose
  task automatic lock_sequence(input bit pll_b, input string what);
    string   name = pll_b ? "PLL B" : "PLL A";
    realtime rose;
    realtime first_release;

    drive_lock(pll_b, 1'b1);
    rose = $realtime;
    while ($realtime - rose < 40 * 40ns) begin
      #2ns;
      if (any_reset_released(pll_b)) break;
    end
    drive_lock(pll_b, 1'b0);
    while (!any_reset_released(pll_b) && $realtime - rose < 5us) #2ns;
    expect_that(!any_reset_released(pll_b),
                $sformatf("%s: %s lock held 40 cycles released a domain %0.2f us after it rose", what, name,
                          ($realtime - rose) / 1.0e6));
    #2us;

    drive_lock(pll_b, 1'b1);
    rose = $realtime;
    while (!any_reset_released(pll_b) && $realtime - rose < 20us) #2ns;
    first_release = $realtime;
    expect_that(first_release - rose >= LOCK_HOLD,
                $sformatf("%s: first domain of %s out of reset %0.2f us after lock rose", what, name,
                          (first_release - rose) / 1.0e6));
    while (!all_resets_released(pll_b) && $realtime - rose < 20us) #2ns;
    expect_that(all_resets_released(pll_b), $sformatf("%s: %s held lock 20 us, still in reset:%s", what, name,
                                                     held_names(pll_b)));
  endtask

  task automatic scenario_pll_lock_hold();
    bit          ready;
    logic [63:0] value;
    realtime     fell;

    current_step = "pll lock: acquisition";
    drive_lock(1'b0, 1'b0);
    drive_lock(1'b1, 1'b0);
    board_reset_n = 1'b0;
    #1us;
    board_reset_n = 1'b1;
    #10us;
    expect_that(!any_reset_released(1'b0) && !any_reset_released(1'b1), "a domain left reset without PLL lock");
    lock_sequence(1'b0, "acquisition");
    expect_that(reset_level("sdram"), "sdram out of reset without PLL B lock");
    lock_sequence(1'b1, "acquisition");
    free_lock(1'b0);
    free_lock(1'b1);

    current_step = "pll lock: link";
    soc.wait_link_ready(2000000, ready);
    expect_that(ready, "host link not up 2 ms after PLL lock");
    if (!ready) return;
    reg_read(ID_VERSION, value);
    expect_that(value == VERSION_1_0, $sformatf("ID_VERSION 0x%016h", value));

    // The boot-record reads have ended and no port sends, so the lost lock
    // cuts no flash byte and no frame, which the models would report
    wait_table_ready(2000.0);
    wait_quiet(2.0, 100.0);

    // lock lost after the release
    for (int pll = 0; pll < 2; pll++) begin
      current_step = $sformatf("pll lock: PLL %s lost", pll ? "B" : "A");
      soc.expect_clean_link = 1'b0;
      drive_lock(pll[0], 1'b0);
      fell = $realtime;
      while (any_reset_released(pll[0]) && $realtime - fell < 2us) #2ns;
      expect_that(!any_reset_released(pll[0]), $sformatf("PLL %s lock lost: domains still out of reset after 2 us",
                                                         pll ? "B" : "A"));
      #3us;
      lock_sequence(pll[0], "lock lost");
      free_lock(pll[0]);
    end

    current_step = "pll lock: link after the lost lock";
    soc.wait_link_ready(2000000, ready);
    expect_that(ready, "host link not up 2 ms after the lock returned");
    if (!ready) return;
    soc.expect_clean_link = 1'b1;
    reg_read(ID_VERSION, value);
    expect_that(value == VERSION_1_0, $sformatf("ID_VERSION 0x%016h after the lost lock", value));
  endtask

  // ==========================================================================
  // Completions dropped by the device's data link layer
  // ==========================================================================
  // Payload ranges of the corrupted completions in bytes. A CPL of 8 bytes
  // already takes three columns.
  localparam int DROP_SMALLEST [10] = '{8,  2048, 8,  1000, 8,  4096, 100,  8,  2048, 8};
  localparam int DROP_LARGEST [10]  = '{64, 4096, 64, 3096, 64, 4096, 2048, 64, 4096, 4096};

  typedef struct {
    logic [63:0] errors;
    logic [63:0] state;
    logic [63:0] session;
    logic [63:0] failed_io;
    int unsigned naks;
    int unsigned replays;
    int unsigned timeouts;
    int unsigned faults;
    int unsigned retrains;
    int unsigned clears;
    int unsigned duplicates;
    int unsigned replayed_completions;
  } link_counts_t;

  task automatic take_link_counts(output link_counts_t counts);
    reg_read('h0110, counts.errors);
    reg_read(LINK_STATE, counts.state);
    reg_read(LINK_SESSION, counts.session);
    reg_read(LINK_FAILED_IO, counts.failed_io);
    counts.naks                 = soc.naks_received;
    counts.replays              = soc.replays;
    counts.timeouts             = soc.replay_timeouts;
    counts.faults               = soc.link_faults;
    counts.retrains             = soc.retrain_count;
    counts.clears               = soc.session_clears;
    counts.duplicates           = soc.rx_duplicates;
    counts.replayed_completions = soc.tx_replayed_completions;
  endtask

  // The device sends one NAK per dropped packet with a bad LCRC, replays
  // nothing of its own, and neither side retrains or clears
  task automatic expect_link_counts(input link_counts_t baseline, input int naks, input int timeouts,
                                    input string what);
    link_counts_t now;
    take_link_counts(now);
    expect_that(16'(now.errors[15:0] - baseline.errors[15:0]) == naks && now.naks - baseline.naks == naks,
                $sformatf("%s: %0d NAKs sent, %0d received by the partner, %0d expected", what,
                          16'(now.errors[15:0] - baseline.errors[15:0]), now.naks - baseline.naks, naks));
    expect_that(now.errors[63:16] == baseline.errors[63:16],
                $sformatf("%s: LINK_ERRORS 0x%016h, 0x%016h before", what, now.errors, baseline.errors));
    expect_that(now.replays - baseline.replays == naks + timeouts && now.timeouts - baseline.timeouts == timeouts,
                $sformatf("%s: partner replayed %0d times, %0d by its timer, %0d and %0d expected", what,
                          now.replays - baseline.replays, now.timeouts - baseline.timeouts, naks + timeouts,
                          timeouts));
    expect_that(now.faults - baseline.faults == now.timeouts - baseline.timeouts,
                $sformatf("%s: %0d link faults at the partner beyond its replay timer", what,
                          (now.faults - baseline.faults) - (now.timeouts - baseline.timeouts)));
    expect_that(now.state[4] && now.state[31:16] == baseline.state[31:16] && now.retrains == baseline.retrains,
                $sformatf("%s: LINK_STATE 0x%08h, 0x%08h before, partner retrained %0d times", what,
                          now.state[31:0], baseline.state[31:0], now.retrains - baseline.retrains));
    expect_that(now.session == baseline.session && now.clears == baseline.clears
                && now.failed_io == baseline.failed_io,
                $sformatf("%s: LINK_SESSION 0x%08h, 0x%08h before, %0d partner clears, %0d I/Os failed", what,
                          now.session[31:0], baseline.session[31:0], now.clears - baseline.clears,
                          now.failed_io - baseline.failed_io));
    expect_that(now.duplicates == baseline.duplicates,
                $sformatf("%s: partner received %0d duplicates of device packets", what,
                          now.duplicates - baseline.duplicates));
  endtask

  // The packet has left the partner since its last replay began, or it is
  // acknowledged
  function automatic bit partner_resent(input logic [11:0] sequence_number);
    foreach (soc.replay_buffer[i])
      if (soc.replay_buffer[i].sequence_number == sequence_number) return i < soc.send_index;
    return 1'b1;
  endfunction

  int starts_waiting;
  bit reads_started;
  bit corruptions_ended;

  // One read per port, tables in runs of MWRs and the starts side by side
  task automatic start_reads(io_plan set [$]);
    load_io_runs(set);
    foreach (set[i]) begin
      preload_io(set[i]);
      plans.push_back(set[i]);
      plan_first_frame.push_back(seen_frames[set[i].ctx.port].size());
    end
    starts_waiting = set.size();
    foreach (set[i])
      fork
        automatic io_plan plan = set[i];
        begin
          start_io(plan);
          starts_waiting--;
        end
      join_none
    while (starts_waiting != 0) #100ns;
  endtask

  task automatic mark_ports(output int log_start, output int frames_before [4], output int pause_before [4],
                            output int other_before [4]);
    log_start = soc.host_write_log.size();
    for (int p = 0; p < 4; p++) begin
      frames_before[p] = seen_frames[p].size();
      pause_before[p]  = pause_frames[p];
      other_before[p]  = other_frames[p];
    end
  endtask

  // One GOOD entry per I/O of the set with every block done, exactly its
  // frames on each port, and nothing but the ring written into host memory
  task automatic expect_read_set(input int log_start, input int frames_before [4], input int pause_before [4],
                                 input int other_before [4], input string what);
    logic [127:0] expected [$];
    seen_entry    seen [$];
    host_write    writes [$];
    memory_record none [$];
    byte_image    image = new;
    int           want [$];
    int           frames [4] = '{0, 0, 0, 0};

    verify_traffic(want, what);
    foreach (plans[i]) begin
      expected.push_back(make_entry(plans[i].context_number, STATUS_GOOD, 1'b1, plans[i].ctx.port, 1'b1,
                                    plans[i].ctx.length, plans[i].ctx.length));
      frames[plans[i].ctx.port] += plans[i].frame_count();
    end
    for (int k = plan_first_entry; k < entries.size(); k++) seen.push_back(entries[k]);
    expect_text(check_entries(expected, seen), {what, ": completion entries"});
    writes_since(log_start, writes);
    expect_text(check_memory(none, image, writes, ring_base, 16 << ring_log2), {what, ": host memory"});
    for (int p = 0; p < 4; p++)
      expect_that(seen_frames[p].size() - frames_before[p] == frames[p] && other_frames[p] == other_before[p]
                  && pause_frames[p] == pause_before[p],
                  $sformatf("%s: port %0d sent %0d data frames, %0d expected, %0d other and %0d PAUSE frames",
                            what, p, seen_frames[p].size() - frames_before[p], frames[p],
                            other_frames[p] - other_before[p], pause_frames[p] - pause_before[p]));
  endtask

  // The next corruption is armed once the dropped CPL has been sent again.
  // Armed any sooner, it could hit that replay, which the device drops
  // without a second NAK because it has not accepted a packet since.
  task automatic corrupt_completions();
    int unsigned corrupted;
    int unsigned naks;
    logic [11:0] sequence_number;
    string       sent;
    realtime     deadline;

    deadline = $realtime + 100.0e6;
    while (soc.tx_new_completions < 8 && $realtime < deadline) #100ns;
    foreach (DROP_SMALLEST[i]) begin
      string what = $sformatf("corruption %0d", i + 1);
      corrupted = soc.tx_corrupted;
      naks      = soc.naks_received;
      soc.corrupt_next_completion(DROP_SMALLEST[i], DROP_LARGEST[i]);
      deadline = $realtime + 100.0e6;
      while (soc.tx_corrupted == corrupted && $realtime < deadline) #100ns;
      if (soc.tx_corrupted == corrupted) begin
        soc.corrupt_completion_pending = 1'b0;
        note_error($sformatf("%s: no CPL of %0d to %0d bytes sent in 100 us", what, DROP_SMALLEST[i],
                             DROP_LARGEST[i]));
        return;
      end
      sequence_number = soc.corrupted_log[$].sequence_number;
      sent = "new";
      if (soc.corrupted_log[$].replay) sent = "replayed";
      $display("[%0t] completion drop: %s on %s CPL %0d of %0d bytes after %0d completions", $time, what, sent,
               sequence_number, soc.corrupted_log[$].payload_bytes, soc.corrupted_log[$].completions_before);
      deadline = $realtime + 60.0e6;
      while ((soc.naks_received == naks || !partner_resent(sequence_number)) && $realtime < deadline) #100ns;
      if (soc.naks_received == naks || !partner_resent(sequence_number)) begin
        note_error($sformatf("%s: CPL %0d %s 60 us after it was sent", what, sequence_number,
                             soc.naks_received == naks ? "not NAKed" : "NAKed but not replayed"));
        return;
      end
      #(200ns + 300ns * ((5 * i) % 7));
    end
  endtask

  task automatic scenario_completion_drop();
    link_counts_t baseline;
    link_counts_t lost_before;
    io_plan       set [$];
    int           log_start;
    int           frames_before [4];
    int           pause_before [4];
    int           other_before [4];
    int unsigned  acks;
    int unsigned  lost;
    int unsigned  smallest = '1;
    int unsigned  largest = 0;
    int unsigned  earliest = '1;
    realtime      deadline;

    standard_start("completion drop");
    take_link_counts(baseline);
    mark_ports(log_start, frames_before, pause_before, other_before);

    // Two reads per port, whole 4 KiB blocks and 512-byte blocks, most with
    // page edges inside a frame. The second set is posted while the
    // completions are corrupted, because a start behind an active read takes
    // tens of microseconds to be taken, and it still reads when the ACKs are
    // lost.
    reads_started     = 1'b0;
    corruptions_ended = 1'b0;
    fork
      begin
        set = '{new_io('h0F10, 1'b1, 0, 1'b1, 3, 0, 4072), new_io('h0F11, 1'b1, 1, 1'b0, 24, 1000, 4056),
                new_io('h0F12, 1'b1, 2, 1'b1, 3, 2048, 8), new_io('h0F13, 1'b1, 3, 1'b0, 16, 264, 4040)};
        start_reads(set);
        set = '{new_io('h0F14, 1'b1, 0, 1'b0, 32, 3584, 16), new_io('h0F15, 1'b1, 1, 1'b1, 4, 1536, 4088),
                new_io('h0F16, 1'b1, 2, 1'b0, 24, 512, 2048), new_io('h0F17, 1'b1, 3, 1'b1, 4, 0, 0)};
        start_reads(set);
        reads_started = 1'b1;
      end
      begin
        corrupt_completions();
        corruptions_ended = 1'b1;
      end
    join_none

    // A failed corruption ends the test at once, because register reads
    // behind a stuck receive path would only time out
    while (!(reads_started && corruptions_ended) && failures == 0) #1us;

    // every corruption hit a CPL of several columns, none the first after reset
    foreach (soc.corrupted_log[i]) begin
      int unsigned payload = soc.corrupted_log[i].payload_bytes;
      int unsigned position = soc.corrupted_log[i].completions_before;
      int          range = i % $size(DROP_SMALLEST);
      expect_that(soc.corrupted_log[i].kind == soc_link_pkg::TLP_CPL && payload >= DROP_SMALLEST[range]
                  && payload <= DROP_LARGEST[range] && soc.corrupted_log[i].columns >= 3 && position >= 8,
                  $sformatf("corruption %0d: type 0x%02x, %0d payload bytes, %0d columns, after %0d completions",
                            i + 1, soc.corrupted_log[i].kind, payload, soc.corrupted_log[i].columns, position));
      if (payload < smallest) smallest = payload;
      if (payload > largest) largest = payload;
      if (position < earliest) earliest = position;
    end
    expect_that(soc.corrupted_log.size() == $size(DROP_SMALLEST),
                $sformatf("%0d packets corrupted, %0d expected", soc.corrupted_log.size(), $size(DROP_SMALLEST)));
    $display("completion drop: %0d CPLs of %0d to %0d bytes corrupted, the first after %0d completions",
             soc.corrupted_log.size(), smallest, largest, earliest);
    if (failures != 0) return;

    // ACKs and INITs lost until the partner's replay timer has resent
    // several completions that the device already holds
    current_step = "completion drop: ACKs lost";
    take_link_counts(lost_before);
    lost = soc.acks_lost;
    soc.expect_clean_link = 1'b0;
    soc.lose_peer_acks(300000);
    deadline = $realtime + 120.0e6;
    while (soc.replay_timeouts == lost_before.timeouts && $realtime < deadline) #200ns;
    deadline = $realtime + 60.0e6;
    while (soc.tx_replayed_completions - lost_before.replayed_completions < 6 && $realtime < deadline) #200ns;
    soc.lose_peer_acks(0);
    acks = soc.acks_received;
    deadline = $realtime + 20.0e6;
    while (soc.acks_received == acks && $realtime < deadline) #200ns;
    soc.expect_clean_link = 1'b1;
    $display("[%0t] completion drop: %0d ACKs lost, %0d CPLs resent by the replay timer", $time,
             soc.acks_lost - lost, soc.tx_replayed_completions - lost_before.replayed_completions);
    expect_that(soc.replay_timeouts - lost_before.timeouts == 1 && soc.acks_lost > lost,
                $sformatf("ACKs lost: %0d timer replays after %0d ACKs lost",
                          soc.replay_timeouts - lost_before.timeouts, soc.acks_lost - lost));
    expect_that(soc.tx_replayed_completions - lost_before.replayed_completions >= 6,
                $sformatf("ACKs lost: %0d CPLs resent as duplicates, at least 6 expected",
                          soc.tx_replayed_completions - lost_before.replayed_completions));
    expect_that(soc.acks_received > acks, "ACKs lost: no ACK received within 20 us of the loss");

    current_step = "completion drop: end";
    wait_traffic(2000.0, "completion drop");
    expect_read_set(log_start, frames_before, pause_before, other_before, "completion drop");
    expect_link_counts(baseline, $size(DROP_SMALLEST), 1, "completion drop");

    // further reads on a clean link
    current_step = "completion drop: next reads";
    take_link_counts(baseline);
    mark_ports(log_start, frames_before, pause_before, other_before);
    begin_traffic();
    set = '{new_io('h0F20, 1'b1, 0, 1'b0, 8, 1304, 4064), new_io('h0F21, 1'b1, 1, 1'b1, 1, 0, 0),
            new_io('h0F22, 1'b1, 2, 1'b1, 1, 3000, 4088), new_io('h0F23, 1'b1, 3, 1'b0, 8, 0, 64)};
    start_reads(set);
    wait_traffic(1000.0, "completion drop: next reads");
    expect_read_set(log_start, frames_before, pause_before, other_before, "completion drop: next reads");
    expect_link_counts(baseline, 0, 0, "completion drop: next reads");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  localparam string LINK_FAULT_SCENARIOS [10] = '{"board_reset_session", "posted_burst", "ack_latency", "init_gap",
                                                  "init_gap_naks", "read_only_writes", "tap_skew", "pll_lock_hold",
                                                  "reconfig_session", "completion_drop"};
  localparam int    LINK_FAULT_FIRST = 200;

  function automatic int link_fault_scenario(input string name);
    foreach (LINK_FAULT_SCENARIOS[i]) if (LINK_FAULT_SCENARIOS[i] == name) return LINK_FAULT_FIRST + i;
    return -1;
  endfunction

  initial begin : run_link_faults
    wait (selected >= LINK_FAULT_FIRST);
    case (selected - LINK_FAULT_FIRST)
      0: scenario_board_reset_session();
      1: scenario_posted_burst();
      2: scenario_ack_latency();
      3: scenario_init_gap(30);
      4: scenario_init_gap(100);
      5: scenario_read_only_writes();
      6: scenario_tap_skew();
      7: scenario_pll_lock_hold();
      8: scenario_reconfig_session();
      9: scenario_completion_drop();
      default: ;
    endcase
    test_done = 1'b1;
  end
