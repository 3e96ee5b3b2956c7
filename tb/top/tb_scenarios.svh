// ============================================================================
// tb_scenarios.svh : directed scenarios beyond the case files
// ============================================================================

  localparam longint unsigned SCENARIO_RING = 64'h0000_0070_0000_0000;

  // ==========================================================================
  // Reset probes
  // ==========================================================================
  function automatic bit reset_level(input string domain, input int port = 0);
    case (domain)
      "core":    return `TB_RESET_CORE;
      "port_tx": return `TB_RESET_PORT_TX;
      "port_rx": return `TB_RESET_PORT_RX[port];
      "link_tx": return `TB_RESET_LINK_TX;
      "link_rx": return `TB_RESET_LINK_RX;
      "sdram":   return `TB_RESET_SDRAM;
      default:   return 1'b0;
    endcase
  endfunction

  // Polled in 2 ns steps, below one period of the fastest domain clock
  task automatic wait_reset(input string domain, input int port, input bit level, input real timeout_us);
    realtime deadline = $realtime + timeout_us * 1.0e6;
    while (reset_level(domain, port) != level && $realtime < deadline) #2ns;
    if (reset_level(domain, port) != level)
      note_error($sformatf("%s reset did not %s within %0.0f us", domain, level ? "assert" : "release",
                           timeout_us));
  endtask

  // A forced reset, released just after an edge of its own clock
  task automatic force_reset(input string domain, input real hold_us);
    case (domain)
      "link_tx": force `TB_RESET_LINK_TX = 1'b1;
      "link_rx": force `TB_RESET_LINK_RX = 1'b1;
      "port_tx": force `TB_RESET_PORT_TX = 1'b1;
      default: note_error({"no forced reset for ", domain});
    endcase
    #(hold_us * 1.0e6);
    case (domain)
      "link_tx": begin @(posedge `TB_CLOCK_LINK_TX); #100; release `TB_RESET_LINK_TX; end
      "link_rx": begin @(posedge `TB_CLOCK_LINK_RX); #100; release `TB_RESET_LINK_RX; end
      "port_tx": begin @(posedge `TB_CLOCK_PORT_TX); #100; release `TB_RESET_PORT_TX; end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Traffic sets
  // ==========================================================================
  io_plan plans [$];
  int     plan_first_frame [$];
  int     plan_first_order;
  int     plan_first_entry;

  task automatic begin_traffic();
    plans.delete();
    plan_first_frame.delete();
    plan_first_order = soc.host_write_log.size();
    plan_first_entry = entries.size();
  endtask

  task automatic add_io(io_plan plan, input bit send = 1'b1);
    load_io(plan);
    if (plan.ctx.direction) preload_io(plan);
    plans.push_back(plan);
    plan_first_frame.push_back(seen_frames[plan.ctx.port].size());
    start_io(plan);
    if (send && !plan.ctx.direction) queue_io_frames(plan);
  endtask

  // Every I/O of the set checked; want is the status each must end with,
  // or -1 for any, checked against what it wrote or sent
  task automatic verify_traffic(input int want [$], input string what);
    foreach (plans[i]) begin
      string name = $sformatf("%s I/O 0x%04x", what, plans[i].context_number);
      int    status = i < want.size() ? want[i] : STATUS_GOOD;
      if (plans[i].ctx.direction) verify_read_io(plans[i], plan_first_frame[i], name, status);
      else verify_write_io(plans[i], plan_first_order, name, status);
    end
  endtask

  // Entries written before the set began belong to earlier I/Os
  function automatic int plans_without_entry();
    int missing = 0;
    foreach (plans[i]) begin
      bit found = 1'b0;
      for (int k = plan_first_entry; k < entries.size(); k++)
        if (entry_context(entries[k].entry) == plans[i].context_number) found = 1'b1;
      if (!found) missing++;
    end
    return missing;
  endfunction

  task automatic wait_traffic(input real timeout_us, input string what);
    realtime deadline;
    wait_ports_idle(timeout_us);
    deadline = $realtime + timeout_us * 1.0e6;
    while (plans_without_entry() != 0 && $realtime < deadline) #200ns;
    if (plans_without_entry() != 0)
      note_error($sformatf("%s: %0d of %0d I/Os without an entry after %0.0f us", what,
                           plans_without_entry(), plans.size(), timeout_us));
    wait_quiet(5.0, 100.0);
  endtask

  function automatic int frames_of(input int port, input int context_number);
    int count = 0;
    foreach (seen_frames[port][f]) begin
      header_t header = get_header(seen_frames[port][f].payload);
      if (header.ok && header.context_number == context_number) count++;
    end
    return count;
  endfunction

  task automatic standard_start(input string step);
    bring_up();
    current_step = step;
    setup_ring(SCENARIO_RING, 6);
    begin_traffic();
  endtask

  // ==========================================================================
  // Smoke: registers, table window, one I/O each way
  // ==========================================================================
  task automatic scenario_smoke();
    logic [63:0] value;
    logic [7:0]  status;
    int          want [$];
    standard_start("smoke");

    reg_read(LINK_STATE, value);
    expect_that(value[4], $sformatf("LINK_STATE 0x%0h without the up bit", value));
    reg_read(STATUS, value);
    expect_that(value[0] && value[1], $sformatf("STATUS 0x%0h without link up and table ready", value));
    reg_write(TABLE_WINDOW + 8 * 'hFFFF0, 64'hA5A5_0123_4567_89AB);
    reg_read(TABLE_WINDOW + 8 * 'hFFFF0, value);
    expect_that(value == 64'hA5A5_0123_4567_89AB, $sformatf("table window reads back 0x%016h", value));
    reg_read_status('h0F00, value, status);
    expect_that(status == 8'd1, $sformatf("unmapped read completes with status %0d", status));

    add_io(new_io('h0031, 1'b0, 0, 1'b0, 16, 512, 4088));
    add_io(new_io('h0032, 1'b1, 1, 1'b0, 8, 256, 64));
    wait_traffic(1000.0, "smoke");
    verify_traffic(want, "smoke");
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================
  task automatic scenario_reset_core();
    logic [63:0] session_before;
    logic [63:0] value;
    bit          ready;
    int          entries_before;
    int          order_before;
    bytes_t      probe;
    io_plan      probe_plan;
    int          want [$];

    standard_start("core reset");
    reg_read(LINK_SESSION, session_before);
    for (int p = 0; p < 4; p++) add_io(new_io('h0100 + p, 1'b0, p, 1'b0, 24, 64 * p, 8 * p));
    #40us;

    // port 0 quiet, so that its first frame after the release is the probe
    port_hold[0] = 1'b1;
    while (port_busy[0]) #100ns;
    send_queue[0].delete();
    entries_before = entries.size();
    soc.expect_clean_link = 1'b0;
    reg_post(RESET_REQUEST, 64'h1);
    wait_reset("core", 0, 1'b1, 20.0);
    order_before = soc.host_write_log.size();
    wait_reset("core", 0, 1'b0, 20.0);

    // a frame that starts in the first port cycle after the release
    probe_plan = new_io('h0777, 1'b0, 0, 1'b0, 8);
    probe_plan.frame(0, probe, 1'b0);
    queue_frame(0, probe, 1'b0);
    port_gap_zero[0] = 1'b1;
    port_hold[0]     = 1'b0;

    // The partner's old session stays up until the device's first INIT
    // arrives, and a read sent before that would be lost with it
    current_step = "core reset: link after the reset";
    for (int i = 0; i < 400 && soc.peer_session == session_before[15:0]; i++) #1us;
    soc.wait_link_ready(400000, ready);
    expect_that(ready, "link not ready 400 us after the core reset");
    if (!ready) return;
    soc.expect_clean_link = 1'b1;
    reg_read(LINK_SESSION, value);
    expect_that(value[15:0] != session_before[15:0], "own session unchanged by the core reset");

    // the lost I/Os write nothing more and end no entry
    wait_ports_idle(500.0);
    #50us;
    expect_that(entries.size() == entries_before, "entry written for an I/O lost by the core reset");
    for (int i = order_before; i < soc.host_write_log.size(); i++)
      foreach (plans[k])
        if (plans[k].owns(soc.host_write_log[i].address))
          note_error($sformatf("write at 0x%0h for a lost I/O after the core reset", soc.host_write_log[i].address));

    // both counters step at the probe's end, about 34 us after the release
    reg_read(port_register(0, RX_UNMATCHED), value);
    expect_that(value == 1, $sformatf("port 0 RX_UNMATCHED %0d after the first-cycle frame", value));
    reg_read(port_register(0, MAC_RX_FRAMES), value);
    expect_that(value == 1, $sformatf("port 0 MAC_RX_FRAMES %0d after the first-cycle frame", value));

    // the device works again
    current_step = "core reset: new I/O";
    wait_table_ready(2000.0);
    for (int i = 0; i < 32; i++) reg_post(PEER_MAC + 8 * i, peer_mac(i));
    for (int p = 0; p < 4; p++) reg_write(port_register(p, PORT_OWN_MAC), own_mac(p));
    setup_ring(SCENARIO_RING, 6);
    begin_traffic();
    add_io(new_io('h0110, 1'b0, 0, 1'b0, 16));
    add_io(new_io('h0111, 1'b1, 3, 1'b1, 2));
    wait_traffic(1000.0, "after the core reset");
    verify_traffic(want, "after the core reset");
  endtask

  task automatic wait_table_ready(input real timeout_us);
    logic [63:0] value;
    realtime     deadline = $realtime + timeout_us * 1.0e6;
    value = '0;
    while (!value[1] && $realtime < deadline) begin
      reg_read(STATUS, value);
      if (!value[1]) #5us;
    end
    expect_that(value[1], $sformatf("table not ready %0.0f us after the reset", timeout_us));
  endtask

  // ==========================================================================
  // Port receive reset of port 1 in mid-frame
  // ==========================================================================
  task automatic scenario_reset_port_rx();
    io_plan      cut_io;
    io_plan      probe_io;
    bytes_t      probe;
    int          want [$];
    realtime     start;
    logic [63:0] unmatched_before;
    logic [63:0] value;

    standard_start("port receive reset");
    for (int p = 0; p < 4; p++) add_io(new_io('h0200 + p, 1'b0, p, 1'b0, 48, 1024, 4000));
    cut_io   = plans[1];
    probe_io = new_io('h0210, 1'b0, 1, 1'b0, 8);
    load_io(probe_io);
    start_io(probe_io);
    reg_read(port_register(1, RX_UNMATCHED), unmatched_before);

    // inside the third frame of port 1
    start = $realtime;
    while (send_queue[1].size() > 3 && $realtime - start < 500.0e6) #1us;
    #10us;
    expect_that(port_busy[1], "port 1 not in a frame at the reset");
    port_hold[1] = 1'b1;
    reg_post(RESET_REQUEST, 64'h1 << 3);
    wait_reset("port_rx", 1, 1'b1, 20.0);
    port_cuts[1]++;
    wait_reset("port_rx", 1, 1'b0, 20.0);

    // The probe frame starts in the first cycle after the release. Its I/O
    // was active at the reset and has failed with the port's other write, so
    // the frame is received whole and counted as unmatched.
    send_queue[1].delete();
    probe_io.frame(0, probe, 1'b0);
    queue_frame(1, probe, 1'b0);
    port_gap_zero[1] = 1'b1;
    port_hold[1]     = 1'b0;

    plans.push_back(probe_io);
    plan_first_frame.push_back(0);
    wait_traffic(2000.0, "port receive reset");
    want = '{STATUS_GOOD, STATUS_PORT_RESET, STATUS_GOOD, STATUS_GOOD, STATUS_PORT_RESET};
    verify_traffic(want, "port receive reset");
    reg_read(port_register(1, RX_UNMATCHED), value);
    expect_that(value == unmatched_before + 1,
                $sformatf("port 1 RX_UNMATCHED grew by %0d with the first-cycle frame",
                          value - unmatched_before));

    // a write started after the reset completes on the same port
    current_step = "port receive reset: new I/O";
    begin_traffic();
    add_io(new_io('h0211, 1'b0, 1, 1'b0, 16));
    wait_traffic(1000.0, "after the port receive reset");
    want.delete();
    verify_traffic(want, "after the port receive reset");
  endtask

  // ==========================================================================
  // Port transmit reset under read load, then a long forced reset
  // ==========================================================================
  task automatic scenario_reset_port_tx();
    int     want [$];
    int     port_reset_count = 0;
    io_plan late;
    io_plan held;
    bytes_t pause;
    int     first_seen;
    realtime released;

    standard_start("port transmit reset");
    for (int p = 0; p < 4; p++) add_io(new_io('h0300 + p, 1'b1, p, 1'b0, 48, 512 * p, 8 * p));
    while (seen_frames[0].size() < 1 && $realtime < 1.0e9) #1us;
    #15us;
    reg_post(RESET_REQUEST, 64'h1 << 1);
    wait_reset("port_tx", 0, 1'b1, 20.0);
    wait_reset("port_tx", 0, 1'b0, 20.0);
    wait_traffic(2000.0, "port transmit reset");
    foreach (plans[i]) want.push_back(-1);
    verify_traffic(want, "port transmit reset");
    foreach (plans[i]) begin
      int index = entry_index(plans[i].context_number);
      if (index < 0) continue;
      if (entry_status(entries[index].entry) == STATUS_PORT_RESET) port_reset_count++;
      else expect_that(entry_status(entries[index].entry) == STATUS_GOOD,
                       $sformatf("read I/O 0x%04x ends with status %0d", plans[i].context_number,
                                 entry_status(entries[index].entry)));
    end
    expect_that(port_reset_count > 0, "no read I/O failed by the port transmit reset");

    // a read whose frame waits for the end of a long transmit reset
    current_step = "forced port transmit reset";
    begin_traffic();
    late = new_io('h0310, 1'b1, 2, 1'b0, 8);
    first_seen = seen_frames[2].size();
    fork
      force_reset("port_tx", 40.0);
      begin
        #2us;
        add_io(late);
      end
    join
    released = $realtime;
    wait_traffic(500.0, "after the forced port transmit reset");
    want.delete();
    verify_traffic(want, "after the forced port transmit reset");
    if (seen_frames[2].size() > first_seen)
      expect_that(seen_frames[2][first_seen].start_time - released < 2.0e6,
                  $sformatf("waiting frame starts %0.0f ns after the release",
                            (seen_frames[2][first_seen].start_time - released) / 1000.0));

    // a whole read frame held in the MAC's transmit buffer by a received
    // PAUSE is lost at the reset, so its I/O must not end GOOD
    current_step = "frame held in the transmit buffer";
    begin_traffic();
    pause = {8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h01, 8'h03,
              8'h88, 8'h08, 8'h00, 8'h01, 8'hFF, 8'hFF};
    while (pause.size() < 60) pause.push_back(8'h00);
    queue_frame(3, pause, 1'b0);
    while (send_queue[3].size() > 0 || port_busy[3]) #100ns;
    held = new_io('h0320, 1'b1, 3, 1'b0, 4);
    first_seen = seen_frames[3].size();
    add_io(held);
    #80us;
    expect_that(seen_frames[3].size() == first_seen, "frame held by PAUSE reached the wire");
    expect_that(entry_index('h0320) < 0, "entry written while its frame waits in the transmit buffer");
    reg_post(RESET_REQUEST, 64'h1 << 1);
    wait_reset("port_tx", 0, 1'b1, 20.0);
    wait_reset("port_tx", 0, 1'b0, 20.0);
    wait_traffic(500.0, "frame held in the transmit buffer");
    want.delete();
    want.push_back(STATUS_PORT_RESET);
    verify_traffic(want, "frame held in the transmit buffer");
  endtask

  // ==========================================================================
  // Link resets: request bit 6, or one PHY domain forced
  // ==========================================================================
  task automatic scenario_reset_link(input string domain);
    logic [63:0] state_before;
    logic [63:0] session_before;
    logic [63:0] value;
    int          retrains_before;
    int          clears_before;
    int          want [$];
    logic [63:0] during;
    logic [7:0]  during_status;

    standard_start({"link reset ", domain});
    reg_read(LINK_STATE, state_before);
    reg_read(LINK_SESSION, session_before);
    retrains_before = soc.retrain_count;
    clears_before   = soc.session_clears;
    for (int p = 0; p < 4; p++) add_io(new_io('h0400 + p, 1'b0, p, p[0], p[0] ? 6 : 40, 3000, 4064));
    add_io(new_io('h0410, 1'b1, 1, 1'b0, 24));
    #60us;

    // a register read issued into the outage is replayed after it
    soc.expect_clean_link = 1'b0;
    fork
      begin
        if (domain == "request") begin
          reg_post(RESET_REQUEST, 64'h1 << 6);
          wait_reset("link_tx", 0, 1'b1, 20.0);
          wait_reset("link_rx", 0, 1'b0, 100.0);
        end else
          force_reset(domain, 2.0);
      end
      begin
        #300ns;
        reg_read_status(ID_VERSION, during, during_status);
      end
    join
    expect_that(during_status == READ_GOOD && during == VERSION_1_0,
                $sformatf("read across the link reset: status %0d, 0x%016h", during_status, during));
    soc.expect_clean_link = 1'b1;

    wait_traffic(2000.0, {"link reset ", domain});
    verify_traffic(want, {"link reset ", domain});
    reg_read(LINK_STATE, value);
    expect_that(value[31:16] > state_before[31:16], $sformatf("LINK_STATE retrains %0d, %0d before",
                                                              value[31:16], state_before[31:16]));
    reg_read(LINK_SESSION, value);
    expect_that(value[15:0] == session_before[15:0], "own session changed by a link reset");
    expect_that(soc.session_clears == clears_before, "link reset cleared the partner's link layer");
    expect_that(soc.retrain_count > retrains_before, "partner saw no retrain");
    expect_that(soc.last_outage_ps <= 40_000_000, $sformatf("retrain took %0.1f us",
                                                            soc.last_outage_ps / 1.0e6));
  endtask

  // ==========================================================================
  // SDRAM reset under read load
  // ==========================================================================
  task automatic scenario_reset_sdram();
    logic [63:0] value;
    logic [63:0] state_before;
    logic [7:0]  status;
    int          want [$];
    bit          saw_not_ready = 1'b0;

    standard_start("sdram reset");
    reg_read(LINK_STATE, state_before);
    for (int p = 0; p < 4; p++) add_io(new_io('h0500 + p, 1'b1, p, p[1], p[1] ? 8 : 64, 1000, 2048));
    add_io(new_io('h0510, 1'b0, 0, 1'b0, 24));
    #40us;

    reg_post(RESET_REQUEST, 64'h1 << 7);
    wait_reset("sdram", 0, 1'b1, 20.0);
    wait_reset("sdram", 0, 1'b0, 20.0);

    // during the initialization: writes wait, reads complete not ready
    reg_post(TABLE_WINDOW + 8 * 'hFFF00, 64'h0BAD_CAFE_1234_5678);
    reg_read_status(TABLE_WINDOW + 8 * 'hFFF01, value, status);
    saw_not_ready = status == READ_NOT_READY;
    reg_read(STATUS, value);
    expect_that(value[2], $sformatf("STATUS 0x%0h without table lost", value));
    if (!value[1]) expect_that(saw_not_ready, $sformatf("table read during the initialization: status %0d", status));
    wait_table_ready(2000.0);
    reg_read_status(TABLE_WINDOW + 8 * 'hFFF00, value, status);
    expect_that(status == READ_GOOD && value == 64'h0BAD_CAFE_1234_5678,
                $sformatf("table write of the initialization reads back 0x%016h, status %0d", value, status));

    wait_traffic(2000.0, "sdram reset");
    foreach (plans[i]) want.push_back(STATUS_TABLE_LOST);
    verify_traffic(want, "sdram reset");
    reg_read(LINK_STATE, value);
    expect_that(value[31:16] == state_before[31:16], "link retrained during the sdram reset");
    reg_write(CONTROL, 64'h4);
    reg_read(STATUS, value);
    expect_that(!value[2], "table lost not cleared by CONTROL");

    current_step = "sdram reset: new I/O";
    begin_traffic();
    add_io(new_io('h0520, 1'b1, 2, 1'b0, 16));
    add_io(new_io('h0521, 1'b0, 3, 1'b1, 3));
    wait_traffic(1000.0, "after the sdram reset");
    want.delete();
    verify_traffic(want, "after the sdram reset");
  endtask

  // ==========================================================================
  // Link dropped under four-port write load
  // ==========================================================================
  task automatic scenario_link_drop();
    logic [63:0] value;
    int          want [$];
    longint      drop_ns = 5000;

    standard_start("link drop");
    for (int p = 0; p < 4; p++) add_io(new_io('h0600 + p, 1'b0, p, 1'b0, 64, 4000 - 8 * p, 3072 + 8 * p));
    #70us;
    soc.expect_clean_link = 1'b0;
    soc.drop_link(int'(drop_ns));
    while (!soc.exchange_complete && $realtime < 5.0e9) #1us;
    soc.expect_clean_link = 1'b1;
    wait_traffic(3000.0, "link drop");
    verify_traffic(want, "link drop");
    expect_that(soc.last_outage_ps - drop_ns * 1000 <= 40_000_000,
                $sformatf("retrain after the drop took %0.1f us", (soc.last_outage_ps - drop_ns * 1000) / 1.0e6));
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, MAC_PAUSE), value);
      expect_that(value[31:0] > 0, $sformatf("port %0d sent no PAUSE during the outage", p));
      reg_read(port_register(p, 'h88), value);
      expect_that(value[63:32] == 0, $sformatf("port %0d cut or overflowed %0d frames", p, value[63:32]));
    end
  endtask

  // ==========================================================================
  // SoC reboot with I/Os active
  // ==========================================================================
  task automatic scenario_soc_reboot();
    logic [63:0] value;
    logic [63:0] failed_before;
    bit          ready;
    int          entries_before;
    int          reboot_order;
    int          want [$];

    standard_start("soc reboot");
    reg_read(LINK_FAILED_IO, failed_before);
    for (int p = 0; p < 4; p++) add_io(new_io('h0700 + p, 1'b0, p, 1'b0, 48));
    #60us;
    for (int p = 0; p < 4; p++) send_queue[p].delete();
    entries_before = entries.size();
    ring_on      = 1'b0;
    reboot_order = soc.host_write_log.size();
    soc.expect_clean_link = 1'b0;
    soc.reboot();
    soc.wait_link_ready(400000, ready);
    expect_that(ready, "link not ready 400 us after the SoC reboot");
    if (!ready) return;
    soc.expect_clean_link = 1'b1;
    wait_ports_idle(200.0);
    #50us;

    for (int i = reboot_order; i < soc.host_write_log.size(); i++) begin
      foreach (plans[k])
        if (plans[k].owns(soc.host_write_log[i].address))
          note_error($sformatf("write at 0x%0h of an old I/O after the reboot", soc.host_write_log[i].address));
      if (ring_owns(soc.host_write_log[i].address))
        note_error("completion entry written into the old ring after the reboot");
    end
    reg_read(LINK_FAILED_IO, value);
    expect_that(value - failed_before == 4, $sformatf("LINK_FAILED_IO grew by %0d, 4 I/Os were active",
                                                      value - failed_before));
    reg_read(STATUS, value);
    expect_that(value[5], "session renewed not set");

    current_step = "soc reboot: new I/O";
    for (int i = 0; i < 32; i++) reg_post(PEER_MAC + 8 * i, peer_mac(i));
    setup_ring(SCENARIO_RING + 'h10000, 6);
    begin_traffic();
    add_io(new_io('h0710, 1'b0, 1, 1'b0, 16));
    add_io(new_io('h0711, 1'b1, 2, 1'b0, 16));
    wait_traffic(1000.0, "after the reboot");
    verify_traffic(want, "after the reboot");
    foreach (entries[i])
      if (entry_context(entries[i].entry) inside {['h0700:'h0703]})
        note_error($sformatf("entry %s of an old I/O in the new ring", entry_text(entries[i].entry)));
  endtask

  // ==========================================================================
  // Lane delay moved after first training
  // ==========================================================================
  task automatic scenario_lane_delay();
    logic [63:0] taps_before;
    logic [63:0] taps_after;
    logic [63:0] state_before;
    logic [63:0] session_before;
    logic [63:0] value;
    int          clears_before;
    int          want [$];

    standard_start("lane delay");
    reg_read('h0120, taps_before);
    reg_read(LINK_STATE, state_before);
    reg_read(LINK_SESSION, session_before);
    clears_before = soc.session_clears;
    for (int p = 0; p < 4; p++) add_io(new_io('h0800 + p, 1'b0, p, 1'b1, 8, 520, 4072));
    #30us;
    soc.expect_clean_link = 1'b0;
    soc.set_lane_delay(5, 900);
    #100us;
    while (!soc.exchange_complete && $realtime < 5.0e9) #1us;
    soc.expect_clean_link = 1'b1;
    wait_traffic(3000.0, "lane delay");
    verify_traffic(want, "lane delay");
    $display("lane delay: link down for %0.1f us", soc.last_outage_ps / 1.0e6);
    reg_read(LINK_STATE, value);
    expect_that(value[4] && value[31:16] > state_before[31:16], $sformatf("LINK_STATE 0x%0h after the lane moved", value));
    reg_read('h0120, taps_after);
    expect_that(taps_after[47:40] != taps_before[47:40], $sformatf("lane 5 tap stays at %0d", taps_after[47:40]));

    // the retrain keeps the data link layers on both sides
    reg_read(LINK_SESSION, value);
    expect_that(value[31:0] == session_before[31:0], $sformatf("LINK_SESSION 0x%0h, 0x%0h before",
                                                              value[31:0], session_before[31:0]));
    expect_that(soc.session_clears == clears_before, "lane delay cleared the partner's link layer");
  endtask

  // ==========================================================================
  // Abort mid-I/O, then the pages reused
  // ==========================================================================
  task automatic scenario_abort();
    io_plan      write_io;
    io_plan      reuse_io;
    io_plan      read_io;
    logic [63:0] value;
    int          want [$];
    int          first_entry;

    standard_start("abort");
    write_io = new_io('h0900, 1'b0, 2, 1'b0, 48, 256, 1024);
    read_io  = new_io('h0901, 1'b1, 3, 1'b0, 64);
    add_io(write_io, 1'b0);
    add_io(read_io);
    queue_io_frames(write_io, 0, 2);
    wait_ports_idle(200.0);
    #2us;
    reg_write(port_register(2, CMD_ABORT), write_io.context_number);
    while (frames_of(3, read_io.context_number) < 2 && $realtime < 2.0e9) #1us;
    reg_write(port_register(3, CMD_ABORT), read_io.context_number);
    wait_entries(2, 500.0, "aborts");
    want = '{STATUS_ABORTED, STATUS_ABORTED};
    wait_quiet(5.0, 100.0);
    verify_traffic(want, "abort");

    // aborting an idle context is counted
    reg_read(port_register(0, 'h38), value);
    reg_write(port_register(0, CMD_ABORT), 16'h0999);
    #5us;
    begin
      logic [63:0] after;
      reg_read(port_register(0, 'h38), after);
      expect_that(after == value + 1, $sformatf("ABORTS_IGNORED %0d after %0d", after, value));
    end

    // the aborted write's pages, written again by a new I/O
    current_step = "abort: pages reused";
    first_entry = entries.size();
    begin_traffic();
    reuse_io = new_io('h0902, 1'b0, 2, 1'b0, 48, 256, 1024);
    reuse_io.data_pages = write_io.data_pages;
    reuse_io.md_pages   = write_io.md_pages;
    add_io(reuse_io);
    wait_traffic(1000.0, "pages reused");
    want.delete();
    verify_traffic(want, "pages reused");
  endtask

  // ==========================================================================
  // Fifth start on a full set
  // ==========================================================================
  task automatic scenario_busy();
    io_plan  fifth;
    int      want [$];
    int      index;
    int      set_five [4] = '{5, 261, 517, 773};

    standard_start("fifth start");
    foreach (set_five[i]) add_io(new_io(set_five[i], 1'b0, i, 1'b0, 8), 1'b0);
    fifth = new_io(1029, 1'b0, 0, 1'b0, 8);
    load_io(fifth);
    start_io(fifth);
    index = -1;
    foreach (entries[i]) if (entry_context(entries[i].entry) == 1029) index = i;
    expect_that(index >= 0 && entry_status(entries[index].entry) == STATUS_BUSY,
                "fifth start on set 5 not refused BUSY");
    if (index >= 0)
      expect_that(entries[index].entry == make_entry(1029, STATUS_BUSY, 1'b1, 0, 1'b0, 0, 0),
                  $sformatf("BUSY entry %s", entry_text(entries[index].entry)));
    expect_that(ports_idle(), "frames sent before the BUSY entry");

    foreach (plans[i]) queue_io_frames(plans[i]);
    wait_traffic(1000.0, "full set");
    verify_traffic(want, "full set");

    current_step = "fifth start after the set drains";
    begin_traffic();
    add_io(fifth);
    wait_traffic(500.0, "fifth start");
    verify_traffic(want, "fifth start");
  endtask

  // ==========================================================================
  // Last frame waiting for a page-list fill under four-port load
  // ==========================================================================
  task automatic scenario_last_frame_miss();
    int want [$];
    standard_start("last frame page-list miss");

    // 72 blocks at data offset 3584 span ten data pages, so the last frame
    // needs the second page-list line
    for (int p = 0; p < 4; p++) add_io(new_io('h0A00 + p, 1'b0, p, 1'b0, 72, 3584, 3584));
    wait_traffic(3000.0, "page-list miss");
    verify_traffic(want, "page-list miss");
  endtask

  // ==========================================================================
  // Failed read completions
  // ==========================================================================
  // The failing I/O's earlier frames go out whole, the frame with the failed
  // read and every later one never reach the wire, and the entry counts the
  // earlier frames. A second set on the same ports needs the merge slots of
  // the failed I/O back.
  task automatic scenario_read_error(input bit poisoned);
    io_plan      failing;
    io_plan      others [$];
    int          want [$];
    int          failing_port;
    int          frames_good;
    int          index;
    string       what;

    what = poisoned ? "poisoned completion" : "completion error";
    standard_start(what);
    if (poisoned) begin
      // With a 1,024-byte data offset every frame's data ends in a short
      // segment at the start of the next page. The one of frame 2 is
      // poisoned and arrives after the frame's other reads.
      failing_port = 2;
      frames_good  = 2;
      failing = new_io('h0C02, 1'b1, failing_port, 1'b0, 32, 1024, 0);
      soc.fail_read(failing.data_address(1024 + 512 * 8 * (frames_good + 1) - 8), 1'b1,
                    soc_link_pkg::CPL_ECC, 0, 6000);
    end else begin
      // the read of frame 3's first block fails halfway
      failing_port = 1;
      frames_good  = 3;
      failing = new_io('h0B01, 1'b1, failing_port, 1'b0, 48);
      soc.fail_read(failing.data_address(512 * 8 * frames_good), 1'b0,
                    soc_link_pkg::CPL_UNSUPPORTED, -1);
    end

    for (int p = 0; p < 4; p++) begin
      if (p == failing_port) begin
        add_io(failing);
        want.push_back(STATUS_READ_ERROR);
      end else begin
        add_io(new_io((poisoned ? 'h0C00 : 'h0B00) + p, 1'b1, p, 1'b0, 24, 512 * p, 8 * p));
        want.push_back(STATUS_GOOD);
      end
    end
    wait_traffic(2000.0, what);
    verify_traffic(want, what);

    expect_that(soc.failed_completions == 1, $sformatf("%0d failed completions sent", soc.failed_completions));
    index = entry_index(failing.context_number);
    if (index >= 0)
      expect_that(entry_done(entries[index].entry) == 8 * frames_good
                  && entry_block(entries[index].entry) == 8 * frames_good,
                  $sformatf("entry %s, %0d blocks before the failed frame", entry_text(entries[index].entry),
                            8 * frames_good));
    expect_that(frames_of(failing_port, failing.context_number) == frames_good,
                $sformatf("%0d frames of the failed I/O on the wire, %0d before the failed one",
                          frames_of(failing_port, failing.context_number), frames_good));

    // the merge slots of the failed I/O are free again
    current_step = {what, ": next I/Os"};
    begin_traffic();
    add_io(new_io((poisoned ? 'h0C10 : 'h0B10), 1'b1, failing_port, 1'b0, 32, 2048, 16));
    add_io(new_io((poisoned ? 'h0C11 : 'h0B11), 1'b1, (failing_port + 1) % 4, 1'b1, 3));
    wait_traffic(1000.0, {what, ": next I/Os"});
    want.delete();
    verify_traffic(want, {what, ": next I/Os"});
  endtask

  // ==========================================================================
  // Flash: refused erases and programs, and the allowed ones
  // ==========================================================================
  task automatic flash_command(input logic [7:0] opcode, input logic [23:0] address, input int bytes,
                               output logic [63:0] status);
    realtime deadline;
    reg_write(FLASH_CMD, {1'b1, 22'b0, 9'(bytes), address, opcode});
    deadline = $realtime + 1000.0e6;
    status = 64'h1;
    while (status[0] && $realtime < deadline) begin
      #2us;
      reg_read(FLASH_STATUS, status);
    end
    expect_that(!status[0], $sformatf("flash opcode %02x still busy", opcode));
  endtask

  task automatic scenario_flash();
    logic [63:0] status;
    logic [63:0] value;
    int          selects;
    int          erases;

    logic [7:0]  opcodes [$];
    logic [23:0] addresses [$];
    int          lengths [$];

    standard_start("flash");

    // golden range, jump-table sector, chip erase, status write, others
    opcodes   = '{8'h20,     8'h20,     8'hD8,     8'h20,     8'hD8,     8'h02,     8'h02,
                  8'h02,     8'hC7,     8'h60,     8'h01,     8'hB7};
    addresses = '{24'h400000, 24'h7FF000, 24'h410000, 24'hFF0000, 24'hFF0000, 24'h400100, 24'h3FFFF8,
                  24'hFFFF00, 24'h000000, 24'h000000, 24'h000000, 24'h000000};
    lengths   = '{0,         0,         0,         0,         0,         16,        16,
                  8,         0,         0,         1,         0};

    #20us;
    selects = flash_selects;
    foreach (opcodes[i]) begin
      flash_command(opcodes[i], addresses[i], lengths[i], status);
      expect_that(status[1], $sformatf("flash opcode %02x at 0x%06x not refused", opcodes[i], addresses[i]));
      expect_that(flash_selects == selects, $sformatf("flash opcode %02x at 0x%06x reached the flash",
                                                      opcodes[i], addresses[i]));
      selects = flash_selects;
    end

    // allowed: identification, write enable and an erase in the upgrade slot
    flash_command(8'h9F, 24'h0, 3, status);
    expect_that(!status[1] && status[2], $sformatf("RDID status 0x%0h", status));
    reg_read(FLASH_DATA, value);
    // FLASH_DATA holds the first byte read in bits 63:56
    expect_that(value[63:40] == flash.JEDEC_ID, $sformatf("RDID returns 0x%06h", value[63:40]));
    erases = flash.erases;
    flash_command(8'h06, 24'h0, 0, status);
    flash_command(8'h20, 24'h01_0000, 0, status);
    expect_that(!status[1], "sector erase in the upgrade slot refused");
    #25us;
    expect_that(flash.erases == erases + 1, "sector erase in the upgrade slot not sent");
  endtask

  // ==========================================================================
  // Registers: PHY management, ring settings, flash program and read
  // ==========================================================================
  localparam longint unsigned MDIO           = 'h0070;
  localparam longint unsigned CTRL_BASE      = 'h0038;
  localparam longint unsigned CTRL_SIZE      = 'h0040;
  localparam longint unsigned CTRL_HEAD      = 'h0048;
  localparam longint unsigned CTRL_TAIL      = 'h0050;
  localparam longint unsigned TRIAL_CONFIRM  = 'h0058;
  localparam longint unsigned ECC_COUNT      = 'h0068;
  localparam longint unsigned CTRL_DOORBELL  = 'h18;
  localparam longint unsigned CTRL_WINDOW    = 'h2000;
  localparam longint unsigned CONTROL_RING   = 64'h0000_0071_0000_0000;
  localparam longint unsigned LINK_ERRORS    = 'h0110;
  localparam longint unsigned LINK_TAPS_HIGH = 'h0128;
  localparam longint unsigned BLOCKS_CHECKED = 'h28;
  localparam longint unsigned CHECK_ERRORS   = 'h30;

  task automatic mdio_access(input bit read, input int phy, input int register, input logic [15:0] data,
                             output logic [63:0] value);
    realtime deadline;
    reg_write(MDIO, {37'd0, read, 5'(phy), 5'(register), data});
    deadline = $realtime + 100.0e6;
    value    = 64'h8000_0000;
    while (value[31] && $realtime < deadline) begin
      #5us;
      reg_read(MDIO, value);
    end
    expect_that(!value[31], $sformatf("MDIO access to PHY %0d register %0d still busy", phy, register));
  endtask

  task automatic expect_register(input longint unsigned address, input logic [63:0] want, input string what);
    logic [63:0] value;
    reg_read(address, value);
    expect_that(value == want, $sformatf("%s reads 0x%0h, expected 0x%0h", what, value, want));
  endtask

  task automatic scenario_registers();
    logic [63:0] value;
    logic [63:0] status;
    logic [7:0]  read_status;
    int          frames;
    int          want [$];
    byte unsigned page [$];
    longint unsigned read_only      [3];
    string           read_only_name [3];
    longint unsigned unmapped       [3];
    standard_start("registers");

    // MDIO write, read-back, another PHY, a start while busy
    current_step = "MDIO";
    frames = mdio_phy.frames;
    mdio_access(1'b0, 2, 4, 16'hBEEF, value);
    expect_that(mdio_phy.registers[2][4] == 16'hBEEF, $sformatf("PHY 2 register 4 holds 0x%04h",
                                                                mdio_phy.registers[2][4]));
    mdio_access(1'b1, 2, 4, 16'h0000, value);
    expect_that(value[15:0] == 16'hBEEF && value[26:16] == {1'b1, 5'd2, 5'd4},
                $sformatf("MDIO read of PHY 2 register 4 gives 0x%0h", value));
    mdio_access(1'b1, 3, 1, 16'h0000, value);
    expect_that(value[15:0] == mdio_phy.reset_value(3, 1), $sformatf("MDIO read of PHY 3 register 1 gives 0x%0h",
                                                                     value));
    reg_write(MDIO, {37'd0, 1'b1, 5'd1, 5'd2, 16'h0000});
    mdio_access(1'b0, 1, 2, 16'h1234, value);
    expect_that(mdio_phy.registers[1][2] == mdio_phy.reset_value(1, 2),
                "MDIO write started while busy reached the PHY");
    #30us;
    expect_that(mdio_phy.frames == frames + 4 && mdio_phy.writes == 1,
                $sformatf("PHY saw %0d frames and %0d writes", mdio_phy.frames - frames, mdio_phy.writes));

    // Ring sizes are clamped, bases keep 4 KiB alignment
    current_step = "ring registers";
    ring_on = 1'b0;
    reg_write(CPL_SIZE, 2);
    expect_register(CPL_SIZE, 4, "CPL_SIZE after 2");
    reg_write(CPL_SIZE, 64'h100);
    expect_register(CPL_SIZE, 12, "CPL_SIZE after 0x100");
    reg_write(CPL_SIZE, 13);
    expect_register(CPL_SIZE, 12, "CPL_SIZE after 13");
    expect_register(CPL_HEAD, 0, "CPL_HEAD after a size write");
    reg_write(CTRL_BASE, 64'h0000_0071_2345_6FFF);
    expect_register(CTRL_BASE, 64'h0000_0071_2345_6000, "CTRL_BASE");
    reg_write(CTRL_SIZE, 0);
    expect_register(CTRL_SIZE, 1, "CTRL_SIZE after 0");
    reg_write(CTRL_SIZE, 9);
    expect_register(CTRL_SIZE, 8, "CTRL_SIZE after 9");
    reg_write(CTRL_SIZE, 3);
    expect_register(CTRL_SIZE, 3, "CTRL_SIZE after 3");
    reg_write(CTRL_TAIL, 13);
    expect_register(CTRL_TAIL, 5, "CTRL_TAIL after 13 with eight slots");
    expect_register(CTRL_HEAD, 0, "CTRL_HEAD");

    // A confirmation with no trial running changes nothing
    reg_write(TRIAL_CONFIRM, 64'h434F_4E46);
    reg_read(STATUS, value);
    expect_that(!value[3], $sformatf("STATUS 0x%0h shows a trial timer", value));
    expect_register(ECC_COUNT, 0, "ECC_COUNT");

    // Program 16 bytes into the upgrade slot, then read them back
    current_step = "flash program";
    page.delete();
    for (int i = 0; i < 16; i++) page.push_back(8'(8'h5A ^ (17 * i)));
    soc.write_bytes(FLASH_DATA, page);
    flash_command(8'h06, 24'h0, 0, status);
    flash_command(8'h02, 24'h02_0100, 16, status);
    expect_that(!status[1], $sformatf("program in the upgrade slot refused, status 0x%0h", status));
    #10us;
    foreach (page[i])
      expect_that(flash.peek(24'h02_0100 + i) == page[i], $sformatf("flash byte %0d holds 0x%02h", i,
                                                                    flash.peek(24'h02_0100 + i)));
    flash_command(8'h03, 24'h02_0100, 16, status);
    expect_that(!status[1] && status[2], $sformatf("flash read status 0x%0h", status));
    for (int word = 0; word < 2; word++) begin
      reg_read(FLASH_DATA + 8 * word, value);
      for (int i = 0; i < 8; i++)
        expect_that(value[63 - 8*i -: 8] == page[8 * word + i],
                    $sformatf("FLASH_DATA byte %0d reads 0x%02h", 8 * word + i, value[63 - 8*i -: 8]));
    end

    // Link counters and taps, and unmapped link and port offsets
    current_step = "counters";
    reg_read(LINK_ERRORS, value);
    expect_that(value[31:0] == 0, $sformatf("LINK_ERRORS 0x%0h shows NAKs or replays", value));
    reg_read(LINK_TAPS_HIGH, value);
    expect_that(value[63:32] == 0, $sformatf("LINK_TAPS_HIGH 0x%0h beyond lane 11", value));
    reg_read_status('h0138, value, read_status);
    expect_that(read_status == 8'd1, $sformatf("unmapped link offset completes with status %0d", read_status));
    reg_read_status(port_register(2, 'h78), value, read_status);
    expect_that(read_status == 8'd1, $sformatf("unmapped port offset completes with status %0d", read_status));

    // Writes to read-only registers are ignored and leave STATUS bit 6 clear
    current_step = "read-only and unmapped writes";
    // Function results are set apart, because an assignment pattern simulates them as 0
    read_only      = '{LINK_STATE, LINK_SESSION, 0};
    read_only[2]   = port_register(1, MAC_RX_FRAMES);
    read_only_name = '{"LINK_STATE", "LINK_SESSION", "port 1 MAC_RX_FRAMES"};
    unmapped       = '{'h0F00, 'h0138, 0};
    unmapped[2]    = port_register(2, 'h78);
    reg_write(CONTROL, 64'h40);
    reg_read(STATUS, value);
    expect_that(!value[6], $sformatf("STATUS 0x%0h keeps bit 6 after CONTROL bit 6", value));
    foreach (read_only[i]) begin
      logic [63:0] previous;
      reg_read(read_only[i], previous);
      reg_write(read_only[i], ~previous);
      reg_read(read_only[i], value);
      expect_that(value == previous, $sformatf("%s reads 0x%0h after a write, 0x%0h before", read_only_name[i],
                                               value, previous));
      reg_read(STATUS, value);
      expect_that(!value[6], $sformatf("STATUS 0x%0h shows an unmapped write after a write to %s", value,
                                       read_only_name[i]));
    end

    // An unmapped read leaves STATUS bit 6 clear, a write sets it until CONTROL clears it
    foreach (unmapped[i]) begin
      reg_read_status(unmapped[i], value, read_status);
      reg_read(STATUS, value);
      expect_that(!value[6], $sformatf("STATUS 0x%0h shows an unmapped write after a read of 0x%0h", value,
                                       unmapped[i]));
      reg_write(unmapped[i], 64'hFFFF_FFFF_FFFF_FFFF);
      reg_read(STATUS, value);
      expect_that(value[6], $sformatf("STATUS 0x%0h without bit 6 after a write to unmapped 0x%0h", value,
                                      unmapped[i]));
      reg_write(CONTROL, 64'h40);
      reg_read(STATUS, value);
      expect_that(!value[6], $sformatf("STATUS 0x%0h keeps bit 6 after CONTROL bit 6", value));
    end

    // The rings work again after new settings
    current_step = "registers traffic";
    setup_ring(SCENARIO_RING, 6);
    add_io(new_io('h0041, 1'b0, 3, 1'b0, 8, 256, 64));
    add_io(new_io('h0042, 1'b1, 0, 1'b0, 8, 512, 512));
    wait_traffic(1000.0, "registers");
    verify_traffic(want, "registers");
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, BLOCKS_CHECKED), value);
      expect_that(value == ((p == 0 || p == 3) ? 8 : 0), $sformatf("BLOCKS_CHECKED of port %0d reads %0d", p, value));
      reg_read(port_register(p, CHECK_ERRORS), value);
      expect_that(value == 0, $sformatf("CHECK_ERRORS of port %0d reads 0x%0h", p, value));
    end
  endtask

  // ==========================================================================
  // Control frames in both directions
  // ==========================================================================
  function automatic bytes_t control_frame(input int length, input int seed);
    bytes_t frame;
    put_mac(frame, own_mac(2));
    put_mac(frame, peer_mac(seed));
    frame.push_back(8'h08);
    frame.push_back(8'h06);
    while (frame.size() < length) frame.push_back(8'(seed + 3 * frame.size()));
    return frame;
  endfunction

  task automatic scenario_control();
    bytes_t          frame;
    bytes_t          sent;
    logic [63:0]     value;
    logic [127:0]    entry;
    int              first_entry;
    int              found;
    realtime         deadline;
    longint unsigned slot_address;
    int unsigned     dropped;
    standard_start("control");

    // Received: two frames land in consecutive slots with an entry each
    current_step = "control receive";
    reg_write(CTRL_BASE, CONTROL_RING);
    reg_write(CTRL_SIZE, 2);
    for (int n = 0; n < 2; n++) begin
      frame       = control_frame(n == 0 ? 64 : 101, n == 0 ? 5 : 9);
      first_entry = entries.size();
      queue_frame(2, frame, 1'b0);
      wait_entries(first_entry + 1, 200.0, "control receive");
      found = -1;
      for (int i = first_entry; i < entries.size(); i++)
        if (entries[i].entry[100] && int'(entries[i].entry[15:0]) == n) found = i;
      expect_that(found >= 0, $sformatf("no control entry for slot %0d", n));
      if (found < 0) continue;
      entry = entries[found].entry;
      expect_that(entry_context(entry) == 0 && entry_status(entry) == STATUS_GOOD && entry_port(entry) == 2 &&
                  !entry[99] && int'(entry[31:16]) == frame.size(),
                  $sformatf("control entry %s", entry_text(entry)));
      slot_address = CONTROL_RING + 2048 * n;
      foreach (frame[i])
        if (soc.mem_byte(slot_address + i) != frame[i]) begin
          note_error($sformatf("control slot %0d byte %0d holds 0x%02h, expected 0x%02h", n, i,
                               soc.mem_byte(slot_address + i), frame[i]));
          break;
        end
    end
    expect_register(CTRL_HEAD, 2, "CTRL_HEAD after two frames");
    reg_write(CTRL_TAIL, 2);

    // A frame right behind another finds the staging buffer busy and is dropped
    current_step = "control drop";
    reg_read(port_register(2, RX_UNMATCHED), value);
    dropped     = value[63:32];
    first_entry = entries.size();
    queue_frame(2, control_frame(64, 14), 1'b0);
    queue_frame(2, control_frame(64, 15), 1'b0);
    wait_entries(first_entry + 1, 200.0, "control drop");
    #50us;
    expect_that(entries.size() == first_entry + 1, $sformatf("%0d entries for two frames back to back",
                                                             entries.size() - first_entry));
    reg_read(port_register(2, RX_UNMATCHED), value);
    expect_that(value[63:32] == dropped + 1, $sformatf("RX_UNMATCHED bits 63:32 went from %0d to %0d", dropped,
                                                       value[63:32]));
    reg_write(CTRL_TAIL, 3);

    // Sent: a frame staged in the window of port 1 leaves on its wire
    current_step = "control transmit";
    sent = control_frame(72, 12);
    for (int word = 0; word < 9; word++) begin
      value = '0;
      for (int i = 0; i < 8; i++) value[63 - 8*i -: 8] = sent[8 * word + i];
      reg_write(CTRL_WINDOW + 'h800 * 1 + 8 * word, value);
    end
    other_seen[1].delete();
    reg_write(port_register(1, CTRL_DOORBELL), 72);
    deadline = $realtime + 50.0e6;
    while (other_seen[1].size() == 0 && $realtime < deadline) #1us;
    expect_that(other_seen[1].size() == 1, $sformatf("port 1 sent %0d control frames", other_seen[1].size()));
    if (other_seen[1].size() != 0) begin
      frame = other_seen[1][0].payload;
      expect_that(other_seen[1][0].fcs == 0, "control frame sent with a bad FCS");
      expect_that(frame.size() >= 72, $sformatf("control frame of %0d bytes", frame.size()));
      foreach (sent[i])
        if (i < frame.size() && frame[i] != sent[i]) begin
          note_error($sformatf("control frame byte %0d is 0x%02h, expected 0x%02h", i, frame[i], sent[i]));
          break;
        end
    end

    // A doorbell of length 0 is ignored
    reg_write(port_register(1, CTRL_DOORBELL), 0);
    #20us;
    expect_that(other_seen[1].size() == 1, "doorbell of length 0 sent a frame");
  endtask

  // ==========================================================================
  // Completion and control rings held full by the SoC
  // ==========================================================================
  localparam int FULL_CPL_LOG2  = 4;
  localparam int FULL_CTRL_LOG2 = 2;
  localparam int FULL_PORT_IOS  = 9;

  // SoC view of both rings, counted from their setup. A slot is filled from
  // its write until the SoC frees it.
  int          cpl_slots;
  int          cpl_freed;
  int          cpl_taken;
  bit          cpl_filled [int];
  bit          cpl_free_on_take;
  int          cpl_most_unread;
  int          cpl_ring_writes;
  int          ctrl_slots;
  int          ctrl_freed;
  bit          ctrl_filled [int];
  int          ctrl_ring_writes;
  int          ring_log_next;
  seen_entry   control_entries [$];
  frame_record control_landed [$];

  function automatic void check_cpl_write(input int slot, input longint unsigned first, input longint unsigned last);
    int          offset = (slot - cpl_freed % cpl_slots + cpl_slots) % cpl_slots;
    int          index = cpl_freed + offset;
    bit          phase = (index / cpl_slots) % 2 == 0;
    byte unsigned flags;

    if (offset > cpl_slots - 2) begin
      note_error($sformatf("entry written into slot %0d, which the SoC has not freed (CPL_TAIL %0d, %0d freed, %0d taken, %0d unread)",
                           slot, cpl_freed % cpl_slots, cpl_freed, cpl_taken, cpl_filled.num()));
      return;
    end
    if (cpl_filled.exists(slot)) begin
      note_error($sformatf("slot %0d written again before CPL_TAIL freed it (CPL_TAIL %0d, %0d freed)", slot,
                           cpl_freed % cpl_slots, cpl_freed));
      return;
    end
    cpl_filled[slot] = 1'b1;
    if (cpl_filled.num() > cpl_most_unread) cpl_most_unread = cpl_filled.num();

    // the flags byte carries the phase of the slot's pass
    if (first <= ring_base + 16 * slot + 3 && last >= ring_base + 16 * slot + 3) begin
      flags = soc.mem_byte(ring_base + 16 * slot + 3);
      expect_that(flags[0] == phase, $sformatf("entry %0d in slot %0d written with phase %0d", index, slot, flags[0]));
    end
  endfunction

  function automatic void check_ctrl_write(input int slot);
    int offset = (slot - ctrl_freed % ctrl_slots + ctrl_slots) % ctrl_slots;
    if (offset > ctrl_slots - 2)
      note_error($sformatf("control frame written into slot %0d, which the SoC has not freed (CTRL_TAIL %0d, %0d freed)",
                           slot, ctrl_freed % ctrl_slots, ctrl_freed));
    else if (ctrl_filled.exists(slot))
      note_error($sformatf("control slot %0d written again before CTRL_TAIL freed it (CTRL_TAIL %0d)", slot,
                           ctrl_freed % ctrl_slots));
  endfunction

  // Every host write into either ring since the last call
  function automatic void scan_ring_writes();
    longint unsigned cpl_end = ring_base + 16 * cpl_slots;
    longint unsigned ctrl_end = CONTROL_RING + 2048 * ctrl_slots;
    for (; ring_log_next < soc.host_write_log.size(); ring_log_next++) begin
      longint unsigned first = soc.host_write_log[ring_log_next].address;
      longint unsigned last = first + longint'(soc.host_write_log[ring_log_next].length) - 1;
      if (first < cpl_end && last >= ring_base) begin
        cpl_ring_writes++;
        for (longint unsigned address = first < ring_base ? ring_base : first; address <= last && address < cpl_end;
             address += 16 - (address - ring_base) % 16)
          check_cpl_write(int'((address - ring_base) / 16), first, last);
      end
      if (first < ctrl_end && last >= CONTROL_RING) begin
        ctrl_ring_writes++;
        for (longint unsigned address = first < CONTROL_RING ? CONTROL_RING : first; address <= last && address < ctrl_end;
             address += 2048 - (address - CONTROL_RING) % 2048)
          check_ctrl_write(int'((address - CONTROL_RING) / 2048));
      end
    end
  endfunction

  task automatic free_cpl(input int count);
    scan_ring_writes();
    if (cpl_taken - cpl_freed < count) begin
      note_error($sformatf("%s: %0d entries to free, %0d taken", current_step, count, cpl_taken - cpl_freed));
      count = cpl_taken - cpl_freed;
    end
    for (int i = 0; i < count; i++) cpl_filled.delete((cpl_freed + i) % cpl_slots);
    cpl_freed += count;
    reg_post(CPL_TAIL, cpl_freed % cpl_slots);
  endtask

  // The SoC frees a control slot only after it has seen the slot's entry
  task automatic free_ctrl(input int count);
    scan_ring_writes();
    for (int i = 0; i < count; i++) begin
      int slot = (ctrl_freed + i) % ctrl_slots;
      expect_that(ctrl_filled.exists(slot), $sformatf("%s: control slot %0d freed before its entry", current_step,
                                                      slot));
      ctrl_filled.delete(slot);
    end
    ctrl_freed += count;
    reg_post(CTRL_TAIL, ctrl_freed % ctrl_slots);
  endtask

  // The SoC takes its head slot once the phase bit shows it written
  task automatic take_cpl_entries();
    forever begin
      longint unsigned address = ring_base + 16 * longint'(cpl_taken % cpl_slots);
      logic [127:0]    entry;
      seen_entry       seen;
      for (int i = 0; i < 16; i++) entry[127 - 8*i -: 8] = soc.mem_byte(address + i);
      if (entry[96] != ((cpl_taken / cpl_slots) % 2 == 0)) break;
      seen         = new;
      seen.entry   = entry;
      seen.slot    = cpl_taken % cpl_slots;
      seen.order   = log_order_of(address + 3);
      seen.time_ps = $time;
      entries.push_back(seen);
      cpl_taken++;

      // a control entry: its frame is copied out of its slot at once
      if (entry[100]) begin
        frame_record     landed = new;
        int              slot = int'(entry[15:0]);
        longint unsigned start = CONTROL_RING + 2048 * longint'(slot);
        landed.port = entry_port(entry);
        for (int i = 0; i < int'(entry[31:16]); i++) landed.payload.push_back(soc.mem_byte(start + i));
        expect_that(slot < ctrl_slots && (slot - ctrl_freed % ctrl_slots + ctrl_slots) % ctrl_slots <= ctrl_slots - 2
                    && !ctrl_filled.exists(slot),
                    $sformatf("control entry %s names slot %0d with CTRL_TAIL %0d", entry_text(entry), slot,
                              ctrl_freed % ctrl_slots));
        ctrl_filled[slot] = 1'b1;
        control_entries.push_back(seen);
        control_landed.push_back(landed);
      end
      if (cpl_free_on_take) free_cpl(1);
    end
  endtask

  task automatic watch_full_rings();
    int step = 0;
    forever begin
      #20ns;
      scan_ring_writes();
      if (++step % 5 == 0) take_cpl_entries();
    end
  endtask

  // Unread entries reach the level, or the ring fills
  task automatic wait_cpl_level(input int ios, input real timeout_us);
    int      level = ios - cpl_freed < cpl_slots - 1 ? ios - cpl_freed : cpl_slots - 1;
    realtime deadline = $realtime + timeout_us * 1.0e6;
    while (cpl_taken - cpl_freed < level && $realtime < deadline) #200ns;
    expect_that(cpl_taken - cpl_freed == level, $sformatf("%s: %0d unread entries after %0.0f us, %0d expected",
                                                          current_step, cpl_taken - cpl_freed, timeout_us, level));
  endtask

  // Nothing more lands while the ring stays full
  task automatic expect_cpl_held(input string what);
    logic [63:0] value;
    #20us;
    scan_ring_writes();
    expect_that(cpl_taken - cpl_freed == cpl_slots - 1, $sformatf("%s: %0d unread entries", what,
                                                                  cpl_taken - cpl_freed));
    reg_read(CPL_HEAD, value);
    expect_that(value == (cpl_freed + cpl_slots - 1) % cpl_slots,
                $sformatf("%s: CPL_HEAD %0d with CPL_TAIL %0d", what, value, cpl_freed % cpl_slots));
    $display("[%0t] %s: CPL_TAIL %0d, CPL_HEAD %0d, %0d entries taken, %0d I/Os waiting", $time, what,
             cpl_freed % cpl_slots, value, cpl_taken, plans_without_entry());
  endtask

  task automatic wait_control_entries(input int count, input real timeout_us, input string what);
    realtime deadline = $realtime + timeout_us * 1.0e6;
    while (control_entries.size() < count && $realtime < deadline) #200ns;
    expect_that(control_entries.size() == count, $sformatf("%s: %0d control entries, %0d expected", what,
                                                           control_entries.size(), count));
  endtask

  function automatic int ctrl_unfreed();
    int count = 0;
    while (count < ctrl_slots && ctrl_filled.exists((ctrl_freed + count) % ctrl_slots)) count++;
    return count;
  endfunction

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bytes_t port_control_frame(input int port, input int length, input int seed);
    bytes_t frame;
    put_mac(frame, own_mac(port));
    put_mac(frame, peer_mac(seed));
    frame.push_back(8'h08);
    frame.push_back(8'h06);
    while (frame.size() < length) frame.push_back(8'(seed * 5 + 7 * frame.size()));
    return frame;
  endfunction

  task automatic send_control(input int port, input int length, input int seed, inout frame_record sent [$]);
    frame_record frame = new;
    frame.port    = port;
    frame.payload = port_control_frame(port, length, seed);
    sent.push_back(frame);
    queue_frame(port, frame.payload, 1'b0);
    wait_ports_idle(100.0);
  endtask

  function automatic int unsigned control_drops(input logic [63:0] value);
    return value[63:32];
  endfunction

  task automatic scenario_ring_full();
    int          ios;
    int          writes [4];
    int          want [$];
    int          count [int];
    logic [63:0] value;
    int unsigned drops_before [4];
    int unsigned port0_dropped;
    int          landing;
    frame_record sent [$];
    frame_record expected [4][$];
    realtime     deadline;

    bring_up();
    current_step = "ring full setup";
    ring_on          = 1'b0;
    ring_base        = SCENARIO_RING;
    ring_log2        = FULL_CPL_LOG2;
    cpl_slots        = 1 << FULL_CPL_LOG2;
    ctrl_slots       = 1 << FULL_CTRL_LOG2;
    cpl_free_on_take = 1'b0;
    ring_log_next    = soc.host_write_log.size();
    begin
      byte unsigned zero [$];
      repeat (16 * cpl_slots) zero.push_back(8'h00);
      soc.mem_write(ring_base, zero);
    end
    reg_write(CPL_BASE, ring_base);
    reg_write(CPL_SIZE, FULL_CPL_LOG2);
    reg_write(CPL_TAIL, 0);
    expect_register(CPL_HEAD, 0, "CPL_HEAD after the ring setup");
    fork
      watch_full_rings();
    join_none

    // Nine I/Os per port, two blocks each, writes and reads alternating
    begin_traffic();
    for (int i = 0; i < FULL_PORT_IOS; i++)
      for (int p = 0; p < 4; p++) begin
        bit read = (i + p) % 2;
        plans.push_back(new_io('h0300 + 16 * p + i, read, p, 1'b0, 2, 520 * (i % 3), i % 2 ? 4088 : 64 * i));
        plan_first_frame.push_back(seen_frames[p].size());
        if (!read) writes[p]++;
      end
    ios = plans.size();
    load_io_runs(plans);
    foreach (plans[i]) if (plans[i].ctx.direction) preload_io(plans[i]);

    // Writes are started first, so no I/O can end before every write is taken
    foreach (plans[i])
      if (!plans[i].ctx.direction) reg_post(port_register(plans[i].ctx.port, CMD_START), plans[i].context_number);
    deadline = $realtime + 100.0e6;
    for (int p = 0; p < 4; p++) begin
      value = '0;
      while (held(value) < writes[p] && $realtime < deadline) reg_read(port_register(p, CMD_STATUS), value);
      expect_that(held(value) == writes[p], $sformatf("port %0d holds %0d of its %0d write I/Os", p, held(value),
                                                      writes[p]));
    end
    foreach (plans[i])
      if (plans[i].ctx.direction) reg_post(port_register(plans[i].ctx.port, CMD_START), plans[i].context_number);
    foreach (plans[i]) if (!plans[i].ctx.direction) queue_io_frames(plans[i]);

    // First fill, with ring register writes landing while entries wait
    current_step = "completion ring full";
    wait_cpl_level(ios, 400.0);
    expect_that(plans_without_entry() >= 4, $sformatf("%s: only %0d I/Os wait for an entry", current_step,
                                                       plans_without_entry()));
    expect_cpl_held("first fill");
    reg_write(CPL_TAIL, cpl_freed % cpl_slots);
    reg_write(CPL_HEAD, 5);
    reg_write(CTRL_BASE, CONTROL_RING);
    reg_write(CTRL_SIZE, FULL_CTRL_LOG2);
    reg_write(CTRL_TAIL, 0);
    expect_register(CPL_TAIL, 0, "CPL_TAIL rewritten while full");
    expect_cpl_held("ring registers written while full");

    // One slot at a time, then two tail writes back to back
    for (int step = 0; step < 4; step++) begin
      current_step = $sformatf("completion ring freed by one, step %0d", step);
      free_cpl(1);
      wait_cpl_level(ios, 200.0);
      expect_cpl_held(current_step);
    end
    current_step = "completion ring freed twice back to back";
    free_cpl(1);
    free_cpl(1);
    wait_cpl_level(ios, 200.0);
    expect_cpl_held(current_step);

    // Several slots at once, then single slots across the tail's wrap
    current_step = "completion ring freed by six";
    free_cpl(6);
    wait_cpl_level(ios, 300.0);
    expect_cpl_held(current_step);
    for (int step = 0; step < 4; step++) begin
      current_step = $sformatf("completion ring freed across the wrap, step %0d", step);
      free_cpl(1);
      wait_cpl_level(ios, 200.0);
      if (ios - cpl_freed >= cpl_slots) expect_cpl_held(current_step);
    end
    expect_that(cpl_freed == cpl_slots && cpl_taken > cpl_slots,
                $sformatf("%0d entries freed and %0d taken before the last entries", cpl_freed, cpl_taken));

    // The rest is freed as it is taken
    current_step = "completion ring drained";
    cpl_free_on_take = 1'b1;
    free_cpl(cpl_taken - cpl_freed);
    wait_traffic(500.0, current_step);
    verify_traffic(want, "ring full");
    foreach (entries[i]) count[entry_context(entries[i].entry)]++;
    foreach (plans[i])
      expect_that(count[plans[i].context_number] == 1, $sformatf("I/O 0x%04x ended with %0d entries",
                                                                 plans[i].context_number,
                                                                 count[plans[i].context_number]));
    expect_that(entries.size() == ios, $sformatf("%0d entries for %0d I/Os", entries.size(), ios));
    expect_that(cpl_most_unread == cpl_slots - 1, $sformatf("at most %0d entries unread", cpl_most_unread));
    expect_that(cpl_taken > 2 * cpl_slots, $sformatf("%0d entries do not reach the third pass", cpl_taken));

    // Control ring of four slots: three frames fill it
    current_step = "control ring full";
    expect_register(CTRL_HEAD, 0, "CTRL_HEAD after the control ring setup");
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, RX_UNMATCHED), value);
      drops_before[p] = control_drops(value);
    end
    send_control(2, 64, 1, sent);
    wait_control_entries(1, 200.0, current_step);
    send_control(2, 333, 2, sent);
    wait_control_entries(2, 200.0, current_step);
    send_control(2, 1100, 3, sent);
    wait_control_entries(3, 200.0, current_step);
    expect_register(CTRL_HEAD, 3, "CTRL_HEAD with three slots unread");

    // A frame that finds the ring full waits staged, and one behind it is dropped
    current_step = "control frame held";
    send_control(2, 200, 4, sent);
    #20us;
    expect_that(control_entries.size() == 3, $sformatf("%s: %0d control entries", current_step,
                                                       control_entries.size()));
    reg_read(port_register(2, RX_UNMATCHED), value);
    expect_that(control_drops(value) == drops_before[2], $sformatf("%s: port 2 dropped %0d control frames",
                                                                    current_step,
                                                                    control_drops(value) - drops_before[2]));
    send_control(2, 90, 5, sent);
    void'(sent.pop_back());
    #5us;
    reg_read(port_register(2, RX_UNMATCHED), value);
    expect_that(control_drops(value) == drops_before[2] + 1,
                $sformatf("frame behind the staged one: port 2 dropped %0d control frames",
                          control_drops(value) - drops_before[2]));

    // Port 0's frame either waits in its own staging buffer or is dropped and counted
    send_control(0, 150, 6, sent);
    #5us;
    reg_read(port_register(0, RX_UNMATCHED), value);
    port0_dropped = control_drops(value) - drops_before[0];
    expect_that(port0_dropped <= 1, $sformatf("port 0 dropped %0d control frames", port0_dropped));
    if (port0_dropped != 0) void'(sent.pop_back());

    // Ring register writes while frames wait
    reg_write(CTRL_TAIL, 0);
    reg_write(CTRL_HEAD, 1);
    reg_write(CPL_TAIL, cpl_freed % cpl_slots);
    #20us;
    expect_that(control_entries.size() == 3, $sformatf("%s: %0d control entries after the tail writes",
                                                       current_step, control_entries.size()));
    expect_register(CTRL_HEAD, 3, "CTRL_HEAD while frames wait");

    // One slot freed takes one frame, two more take the rest across the wrap
    current_step = "control ring freed by one";
    free_ctrl(1);
    wait_control_entries(4, 200.0, current_step);
    #20us;
    expect_that(control_entries.size() == 4, $sformatf("%s: %0d control entries", current_step,
                                                       control_entries.size()));
    current_step = "control ring freed by two";
    free_ctrl(2);
    landing = sent.size();
    wait_control_entries(landing, 200.0, current_step);
    #20us;
    expect_that(control_entries.size() == landing, $sformatf("%s: %0d control entries", current_step,
                                                             control_entries.size()));

    // The ring goes on after the wrap
    current_step = "control ring after the wrap";
    free_ctrl(ctrl_unfreed());
    send_control(2, 77, 7, sent);
    wait_control_entries(sent.size(), 200.0, current_step);
    expect_register(CTRL_HEAD, sent.size() % ctrl_slots, "CTRL_HEAD after the last frame");

    // Every frame landed whole, once, in its port's order
    foreach (control_entries[i])
      $display("control entry %0d: port %0d, slot %0d, %0d bytes", i, entry_port(control_entries[i].entry),
               control_entries[i].entry[15:0], control_entries[i].entry[31:16]);
    foreach (control_landed[i]) expected[control_landed[i].port].push_back(control_landed[i]);
    foreach (sent[i]) begin
      frame_record landed;
      if (expected[sent[i].port].size() == 0) begin
        note_error($sformatf("control frame %0d of port %0d never landed", i, sent[i].port));
        continue;
      end
      landed = expected[sent[i].port].pop_front();
      expect_that(same_bytes(landed.payload, sent[i].payload),
                  $sformatf("control frame %0d of port %0d: %0d bytes landed differ from the %0d sent", i,
                            sent[i].port, landed.payload.size(), sent[i].payload.size()));
    end
    foreach (control_entries[i]) begin
      logic [127:0] entry = control_entries[i].entry;
      expect_that(entry_context(entry) == 0 && entry_status(entry) == STATUS_GOOD && !entry[99],
                  $sformatf("control entry %s", entry_text(entry)));
    end
    expect_that(control_entries.size() == sent.size(), $sformatf("%0d control entries for %0d frames kept",
                                                                 control_entries.size(), sent.size()));
    scan_ring_writes();
    expect_that(cpl_ring_writes >= ios + sent.size() && ctrl_ring_writes >= sent.size(),
                $sformatf("ring writes seen: %0d completion, %0d control", cpl_ring_writes, ctrl_ring_writes));
  endtask

  // ==========================================================================
  // Line rate: four ports reading and writing at once
  // ==========================================================================
  // Every port runs a write stream and a read stream of back-to-back I/Os.
  // The SoC keeps rate_ahead I/Os started in each stream, enough for four
  // frames and one I/O more, and starts the next one when an entry lands. The
  // partner queues a write I/O's frames one I/O time after its start was
  // posted, as a SoC would tell the initiator to go.
  localparam int  RATE_SKIP       = 3;      // ramp frames of each stream
  localparam int  RATE_MIN_FRAMES = 8;
  localparam int  RATE_STRIDE     = 32;     // contexts of a stream in a block of 256

  class link_sample;
    realtime         time_ps;
    longint unsigned tx_columns [5];
    longint unsigned rx_columns [5];
    int unsigned     tx_acks;
    int unsigned     tx_updates;
    int unsigned     tx_inits;
    int unsigned     rx_acks;
    int unsigned     rx_updates;
    int unsigned     rx_inits;
  endclass

  io_plan     rate_plans [8][$];
  link_sample rate_samples [$];
  bit         rate_sampling = 1'b0;
  real        rate_bar;
  int         rate_ahead;
  int         rate_batch;

  // Link counters every microsecond while a phase runs
  initial begin : rate_sampler
    link_sample sample;
    forever begin
      wait (rate_sampling);
      while (rate_sampling) begin
        sample            = new;
        sample.time_ps    = $realtime;
        for (int c = 0; c < 5; c++) begin
          sample.tx_columns[c] = soc.tx_columns[c];
          sample.rx_columns[c] = soc.rx_columns[c];
        end
        sample.tx_acks    = soc.acks_sent;
        sample.tx_updates = soc.updates_sent;
        sample.tx_inits   = soc.inits_sent;
        sample.rx_acks    = soc.acks_received;
        sample.rx_updates = soc.updates_received;
        sample.rx_inits   = soc.inits_received;
        rate_samples.push_back(sample);
        if (rate_samples.size() % 100 == 0) begin
          $display("[%0t] line rate: %0d entries, %0d packets each way", $time, entries.size(),
                   soc.rx_packets, soc.tx_packets);
          $fflush;
        end
        #1us;
      end
    end
  end

  // Offset knobs of the worst-mix runs: a PI region that starts at most
  // 56 bytes below a page end splits every one-frame I/O's PI
  int rate_md_span      = 8;
  int rate_data_shift   = 0;

  // Draws of a seeded phase. Seed 0 keeps the fixed offsets and the ports'
  // frames in step.
  int unsigned rate_seed = 0;
  real         rate_lead_us [4];

  function automatic int unsigned rate_draw(input int unsigned range);
    rate_seed ^= rate_seed << 13;
    rate_seed ^= rate_seed >> 17;
    rate_seed ^= rate_seed << 5;
    return rate_seed % range;
  endfunction

  // Every further 32 I/Os of a stream take contexts 256 higher, so no two
  // I/Os close together share a set
  function automatic int rate_context(input int base, input int stream, input int k);
    return base + 256 * (k / RATE_STRIDE) + RATE_STRIDE * stream + k % RATE_STRIDE;
  endfunction

  function automatic bit rate_member(input int base, input int stream, input int context_number);
    int offset = context_number - base;
    int blocks = (rate_plans[stream].size() + RATE_STRIDE - 1) / RATE_STRIDE;
    return offset >= 0 && offset < 256 * blocks && offset % 256 / RATE_STRIDE == stream;
  endfunction

  // Page edges of both regions fall at different blocks from I/O to I/O
  function automatic io_plan rate_io(input int base, input int stream, input int k, input bit block_size,
                                     input int unsigned length);
    int port        = stream / 2;
    bit direction   = stream[0];
    int data_offset = (1000 + rate_data_shift + 1304 * k + 520 * stream) % PAGE_BYTES / 8 * 8;
    int md_offset   = PAGE_BYTES - 8 * ((3 * k + stream) % rate_md_span + 1);
    io_plan plan;
    if (rate_seed != 0) begin
      data_offset = 8 * (1 + int'(rate_draw(PAGE_BYTES / 8 - 1)));
      md_offset   = PAGE_BYTES - 8 * (1 + int'(rate_draw(rate_md_span)));
    end
    plan = new_io(rate_context(base, stream, k), direction, port, block_size, length, data_offset, md_offset);
    return plan;
  endfunction

  // The page lists of a stream's I/Os lie end to end, inside the room that
  // new_io set aside for them, so a batch of I/Os is loaded in few MWRs
  function automatic void rate_pack_lists(input int stream);
    longint unsigned cursor = rate_plans[stream][0].ctx.data_list;
    foreach (rate_plans[stream][k]) begin
      rate_plans[stream][k].ctx.data_list = cursor;
      cursor += rate_plans[stream][k].data_pages.size();
      rate_plans[stream][k].ctx.md_list = cursor;
      cursor += rate_plans[stream][k].md_pages.size();
    end
  endfunction

  // Contexts and page lists of rate_batch I/Os in a row, written together
  // ahead of their starts. The batches of the streams are staggered by one
  // I/O, so their table writes do not reach the SDRAM queue all at once.
  task automatic rate_load(input int stream, input int k);
    io_plan batch [$];
    int     stop = k + 1;
    if (k != 0 && (k + stream) % rate_batch != 0) return;
    while (stop < rate_plans[stream].size() && (stop + stream) % rate_batch != 0) stop++;
    for (int i = k; i < stop; i++) batch.push_back(rate_plans[stream][i]);
    load_io_runs(batch);
  endtask

  task automatic rate_start(input int stream, input int k);
    io_plan plan = rate_plans[stream][k];
    rate_load(stream, k);
    if (plan.ctx.direction) preload_io(plan);
    reg_post(port_register(plan.ctx.port, CMD_START), plan.context_number);
  endtask

  int rate_streams_done;

  // Entries of one port's I/Os may land out of I/O order, so each is looked
  // for among all entries of the phase
  task automatic rate_stream(input int stream, input int from, input real timeout_us);
    int count = rate_plans[stream].size();
    for (int k = 0; k < count; k++) begin
      realtime deadline = $realtime + timeout_us * 1.0e6;
      int      index = -1;
      while (index < 0 && $realtime < deadline) begin
        index = entry_index(rate_plans[stream][k].context_number, from);
        if (index < 0) #1us;
      end
      if (index < 0) begin
        note_error($sformatf("line rate: no entry for context 0x%04x in %0.0f us",
                             rate_plans[stream][k].context_number, timeout_us));
        break;
      end
      if (k + rate_ahead < count) rate_start(stream, k + rate_ahead);
      if (!stream[0] && k + rate_ahead - 1 < count) queue_io_frames(rate_plans[stream][k + rate_ahead - 1]);
    end
    rate_streams_done++;
  endtask

  // Start times of a stream's frames, written by the partner or read from the device
  function automatic void rate_frame_times(input int stream, input int base, inout real times [$]);
    int port = stream / 2;
    times.delete();
    if (stream[0]) begin
      foreach (seen_frames[port][f]) begin
        header_t header = get_header(seen_frames[port][f].payload);
        if (header.ok && rate_member(base, stream, header.context_number))
          times.push_back(seen_frames[port][f].start_time);
      end
    end else begin
      foreach (sent_frames[port][f]) begin
        header_t header = get_header(sent_frames[port][f].payload);
        if (header.ok && rate_member(base, stream, header.context_number))
          times.push_back(sent_frames[port][f].start_time);
      end
    end
  endfunction

  function automatic link_sample sample_near(input realtime at);
    foreach (rate_samples[i]) if (rate_samples[i].time_ps >= at) return rate_samples[i];
    return rate_samples[rate_samples.size() - 1];
  endfunction

  function automatic string occupancy_text(input longint unsigned columns [5], input int unsigned acks,
                                           input int unsigned updates, input int unsigned inits);
    real   total = 0.0;
    string text;
    for (int c = 0; c < 5; c++) total += columns[c];
    if (total == 0.0) total = 1.0;
    text = $sformatf("packets %0.1f %%, control words %0.1f %% (%0d ACK, %0d UPDATE, %0d INIT), ",
                     100.0 * columns[4] / total, 100.0 * columns[3] / total, acks, updates, inits);
    return {text, $sformatf("COM %0.2f %%, idle %0.1f %%, training %0.1f %%", 100.0 * columns[2] / total,
                            100.0 * columns[1] / total, 100.0 * columns[0] / total)};
  endfunction

  // One phase: ios I/Os of io_frames frames in every stream
  task automatic line_rate_phase(input bit block_size, input int io_frames, input int ios, input int base,
                                 input int ahead = 0);
    int          want [$];
    int          blocks = block_size ? io_frames : 8 * io_frames;
    int          held_ports;
    int          entries_before = entries.size();
    int          pauses_before [4];
    real         stream_times [$];
    logic [63:0] value;
    realtime     deadline;
    real         times [8][$];
    realtime     window_start;
    realtime     window_end;
    real         frame_ps;
    real         line_mbs;
    link_sample  first;
    link_sample  last;
    longint unsigned tx_columns [5];
    longint unsigned rx_columns [5];
    string       size_name = block_size ? "4096" : "512";

    current_step = $sformatf("line rate %s", size_name);
    rate_ahead = ahead > 0 ? ahead : 2 + (3 + io_frames) / io_frames;
    for (int p = 0; p < 4; p++) pauses_before[p] = pause_frames[p];
    begin_traffic();
    for (int s = 0; s < 8; s++) begin
      rate_plans[s].delete();
      for (int k = 0; k < ios; k++) begin
        io_plan plan = rate_io(base, s, k, block_size, blocks);
        rate_plans[s].push_back(plan);
        plans.push_back(plan);
        plan_first_frame.push_back(seen_frames[s / 2].size());
      end
      rate_pack_lists(s);
    end
    rate_samples.delete();
    rate_sampling   = 1'b1;
    ring_tail_batch = 8;

    // first I/Os of every stream taken before any frame is sent
    for (int k = 0; k < rate_ahead && k < ios; k++)
      for (int s = 0; s < 8; s++) rate_start(s, k);
    // a read may already have ended, so its entry counts as taken
    deadline = $realtime + 200.0e6;
    held_ports = 0;
    while (held_ports < 4 && $realtime < deadline) begin
      held_ports = 0;
      for (int p = 0; p < 4; p++) begin
        int taken;
        reg_read(port_register(p, CMD_STATUS), value);
        taken = held(value);
        for (int i = entries_before; i < entries.size(); i++)
          if (entry_port(entries[i].entry) == p) taken++;
        if (taken >= 2 * (rate_ahead < ios ? rate_ahead : ios)) held_ports++;
      end
    end
    expect_that(held_ports == 4, "line rate: first starts not taken in 200 us");
    for (int s = 0; s < 8; s += 2)
      fork
        automatic int stream = s;
        begin
          if (rate_seed != 0) #(rate_lead_us[stream / 2] * 1.0e6);
          for (int k = 0; k < rate_ahead - 1 && k < ios; k++) queue_io_frames(rate_plans[stream][k]);
        end
      join_none

    rate_streams_done = 0;
    for (int s = 0; s < 8; s++)
      fork
        automatic int stream = s;
        rate_stream(stream, entries_before, 1000.0 * io_frames);
      join_none
    wait (rate_streams_done == 8);
    wait_ports_idle(1000.0);
    wait_entries(entries_before + plans.size(), 1000.0, current_step);
    wait_quiet(5.0, 100.0);
    rate_sampling   = 1'b0;
    ring_tail_batch = 1;
    verify_traffic(want, $sformatf("line rate %s", size_name));

    // steady-state window: every stream past its ramp, none at its end
    window_start = 0.0;
    window_end   = -1.0;
    for (int s = 0; s < 8; s++) begin
      rate_frame_times(s, base, stream_times);
      times[s] = stream_times;
      if (times[s].size() <= RATE_SKIP) begin
        note_error($sformatf("line rate: stream %0d sent %0d frames", s, times[s].size()));
        return;
      end
      if (times[s][RATE_SKIP] > window_start) window_start = times[s][RATE_SKIP];
      if (window_end < 0.0 || times[s][times[s].size() - 1] < window_end) window_end = times[s][times[s].size() - 1];
    end

    // wire blocks of a whole frame against the frame's time on the wire
    frame_ps = (8.0 + 14.0 + 32.0 + 4.0 + 12.0 + 8.0 * (block_size ? 4104.0 / 8.0 : 520.0)) * 8000.0;
    line_mbs = 8.0 * (block_size ? 4104.0 / 8.0 : 520.0) / frame_ps * 1.0e6;
    for (int s = 0; s < 8; s++) begin
      real first_start = -1.0;
      real last_start;
      int  count = 0;
      real rate;
      foreach (times[s][f])
        if (times[s][f] >= window_start && times[s][f] <= window_end) begin
          if (first_start < 0.0) first_start = times[s][f];
          last_start = times[s][f];
          count++;
        end
      if (count < RATE_MIN_FRAMES) begin
        note_error($sformatf("line rate: stream %0d has %0d frames in the window", s, count));
        continue;
      end
      rate = frame_ps * (count - 1) / (last_start - first_start);
      if ($test$plusargs("rate_trace"))
        foreach (times[s][f]) $display("TRACE stream %0d frame %0d at %0.3f us", s, f, times[s][f] / 1.0e6);
      $display("LINE RATE block %s port %0d %s: %0.1f MB/s of wire blocks, %0.2f %% of line rate (%0d frames)",
               size_name, s / 2, s[0] ? "read " : "write", rate * line_mbs, 100.0 * rate, count);
      expect_that(rate >= rate_bar, $sformatf("port %0d %s at %0.2f %% of line rate", s / 2,
                                              s[0] ? "read" : "write", 100.0 * rate));
    end

    if ($test$plusargs("rate_trace"))
      foreach (entries[i]) $display("TRACE entry context 0x%04x at %0.3f us", entry_context(entries[i].entry),
                                    entries[i].time_ps / 1.0e6);
    $display("LINE RATE block %s PAUSE frames from the ports: %0d %0d %0d %0d", size_name,
             pause_frames[0] - pauses_before[0], pause_frames[1] - pauses_before[1],
             pause_frames[2] - pauses_before[2], pause_frames[3] - pauses_before[3]);
    first = sample_near(window_start);
    last  = sample_near(window_end);
    for (int c = 0; c < 5; c++) begin
      tx_columns[c] = last.tx_columns[c] - first.tx_columns[c];
      rx_columns[c] = last.rx_columns[c] - first.rx_columns[c];
    end
    $display("LINE RATE block %s window %0.1f us from %0.1f us", size_name,
             (last.time_ps - first.time_ps) / 1.0e6, first.time_ps / 1.0e6);
    $display("LINE RATE block %s device to SoC: %s", size_name,
             occupancy_text(rx_columns, last.rx_acks - first.rx_acks, last.rx_updates - first.rx_updates,
                            last.rx_inits - first.rx_inits));
    $display("LINE RATE block %s SoC to device: %s", size_name,
             occupancy_text(tx_columns, last.tx_acks - first.tx_acks, last.tx_updates - first.tx_updates,
                            last.tx_inits - first.tx_inits));
  endtask

  task automatic scenario_line_rate(input int io_frames, input int ios);
    if (!$value$plusargs("rate_bar=%f", rate_bar)) rate_bar = 0.98;
    if (!$value$plusargs("rate_batch=%d", rate_batch)) rate_batch = 8;
    standard_start("line rate");
    line_rate_phase(1'b0, io_frames, ios, 'h0C00);
    line_rate_phase(1'b1, io_frames, ios, 'h0D00);
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // Each test runs in its own process, which keeps the generated code of
  // one test apart from the others.
  int    selected  = -1;
  bit    test_done = 1'b0;
  string case_path;

  localparam string SCENARIOS [22] = '{"smoke", "reset_core", "reset_port_rx", "reset_port_tx", "reset_link", "reset_link_tx", "reset_link_rx", "reset_sdram", "link_drop", "soc_reboot", "lane_delay", "abort", "busy", "last_frame_miss", "flash", "line_rate", "read_error_cpl", "read_poisoned_last", "line_rate_small", "registers", "control", "ring_full"};

  task automatic run_test(input string name);
    string cases;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (name.len() > 5 && name.substr(0, 4) == "case:") begin
      case_path = $sformatf("%s/%s.case", cases, name.substr(5, name.len() - 1));
      selected  = 0;
    end else
      foreach (SCENARIOS[i]) if (SCENARIOS[i] == name) selected = i + 1;

    // port fault scenarios
    if (selected < 0) selected = port_fault_selection(name);
    // host link, reset and register scenarios of tb_link_faults.svh
    if (selected < 0) selected = link_fault_scenario(name);

    if (selected < 0) begin
      note_error({"unknown test ", name});
      return;
    end
    wait (test_done);
  endtask

  initial begin : run_case_test
    wait (selected == 0);
    run_case(case_path);
    test_done = 1'b1;
  end

  initial begin : run_smoke
    wait (selected == 1);
    scenario_smoke();
    test_done = 1'b1;
  end

  initial begin : run_reset_core
    wait (selected == 2);
    scenario_reset_core();
    test_done = 1'b1;
  end

  initial begin : run_reset_port_rx
    wait (selected == 3);
    scenario_reset_port_rx();
    test_done = 1'b1;
  end

  initial begin : run_reset_port_tx
    wait (selected == 4);
    scenario_reset_port_tx();
    test_done = 1'b1;
  end

  initial begin : run_reset_link
    wait (selected == 5);
    scenario_reset_link("request");
    test_done = 1'b1;
  end

  initial begin : run_reset_link_tx
    wait (selected == 6);
    scenario_reset_link("link_tx");
    test_done = 1'b1;
  end

  initial begin : run_reset_link_rx
    wait (selected == 7);
    scenario_reset_link("link_rx");
    test_done = 1'b1;
  end

  initial begin : run_reset_sdram
    wait (selected == 8);
    scenario_reset_sdram();
    test_done = 1'b1;
  end

  initial begin : run_link_drop
    wait (selected == 9);
    scenario_link_drop();
    test_done = 1'b1;
  end

  initial begin : run_soc_reboot
    wait (selected == 10);
    scenario_soc_reboot();
    test_done = 1'b1;
  end

  initial begin : run_lane_delay
    wait (selected == 11);
    scenario_lane_delay();
    test_done = 1'b1;
  end

  initial begin : run_abort
    wait (selected == 12);
    scenario_abort();
    test_done = 1'b1;
  end

  initial begin : run_busy
    wait (selected == 13);
    scenario_busy();
    test_done = 1'b1;
  end

  initial begin : run_last_frame_miss
    wait (selected == 14);
    scenario_last_frame_miss();
    test_done = 1'b1;
  end

  initial begin : run_flash
    wait (selected == 15);
    scenario_flash();
    test_done = 1'b1;
  end

  initial begin : run_line_rate
    wait (selected == 16);
    scenario_line_rate(4, 6);
    test_done = 1'b1;
  end

  initial begin : run_line_rate_small
    wait (selected == 19);
    scenario_line_rate(1, 24);
    test_done = 1'b1;
  end

  initial begin : run_read_error_cpl
    wait (selected == 17);
    scenario_read_error(1'b0);
    test_done = 1'b1;
  end

  initial begin : run_read_poisoned_last
    wait (selected == 18);
    scenario_read_error(1'b1);
    test_done = 1'b1;
  end

  initial begin : run_registers
    wait (selected == 20);
    scenario_registers();
    test_done = 1'b1;
  end

  initial begin : run_control
    wait (selected == 21);
    scenario_control();
    test_done = 1'b1;
  end

  initial begin : run_ring_full
    wait (selected == 22);
    scenario_ring_full();
    test_done = 1'b1;
  end
