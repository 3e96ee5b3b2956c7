// ============================================================================
// tb_port_faults.svh : port overrun, receive reset and PAUSE scenarios
// ============================================================================

  // ==========================================================================
  // Port utilities
  // ==========================================================================
  function automatic longint unsigned rx_errors_register(input int port);
    return port_register(port, 'h88);
  endfunction

  task automatic read_cut_counts(output int unsigned counts [4]);
    logic [63:0] value;
    for (int p = 0; p < 4; p++) begin
      reg_read(rx_errors_register(p), value);
      counts[p] = value[63:32];
    end
  endtask

  task automatic expect_no_cuts(input int unsigned baseline [4], input string what);
    int unsigned now [4];
    read_cut_counts(now);
    for (int p = 0; p < 4; p++)
      expect_that(now[p] == baseline[p], $sformatf("%s: port %0d cut or overflowed %0d frames", what, p,
                                                    now[p] - baseline[p]));
  endtask

  function automatic int outstanding(input int port, input bit direction);
    int count = 0;
    foreach (plans[i])
      if (plans[i].ctx.port == port && plans[i].ctx.direction == direction &&
          entry_index(plans[i].context_number) < 0) count++;
    return count;
  endfunction

  function automatic bit port_idle(input int port);
    return send_queue[port].size() == 0 && !port_busy[port];
  endfunction

  // Frame of count blocks from block first
  function automatic void blocks_frame(io_plan plan, input int first, input int count, inout bytes_t bytes);
    bytes.delete();
    put_mac(bytes, plan.device_mac);
    put_mac(bytes, plan.partner_mac);
    put_header(bytes, plan.context_number, first, count, first + count == plan.ctx.length, plan.ctx.pi_format,
               plan.ctx.app_tag);
    for (int b = first; b < first + count; b++)
      for (int i = 0; i < plan.blocks[b].size(); i++) bytes.push_back(plan.blocks[b][i]);
  endfunction

  // Frame of block b alone
  function automatic void one_block_frame(io_plan plan, input int b, inout bytes_t bytes);
    blocks_frame(plan, b, 1, bytes);
  endfunction

  function automatic bytes_t pause_frame(input logic [47:0] destination, input logic [47:0] source,
                                         input int quanta);
    bytes_t frame;
    put_mac(frame, destination);
    put_mac(frame, source);
    frame.push_back(8'h88);
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    frame.push_back(8'h01);
    frame.push_back(8'(quanta >> 8));
    frame.push_back(8'(quanta));
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // A port address other than the testbench default
  function automatic logic [47:0] moved_mac(input int port);
    return 48'h02A5_5A00_0030 + 48'(port);
  endfunction

  // Several streams share a port, so a start is not confirmed by the port's
  // held count, which other I/Os move at the same time. The partner waits
  // 10 us after the start instead, well beyond a context fill.
  task automatic add_stream_io(io_plan plan);
    load_io(plan);
    if (plan.ctx.direction) preload_io(plan);
    plans.push_back(plan);
    plan_first_frame.push_back(seen_frames[plan.ctx.port].size());
    reg_write(port_register(plan.ctx.port, CMD_START), plan.context_number);
    #10us;
    if (!plan.ctx.direction) queue_io_frames(plan);
  endtask

  // +quiet_partner runs a write-load scenario without its disturbance, which
  // checks the harness alone
  function automatic bit quiet_partner();
    return $test$plusargs("quiet_partner");
  endfunction

  // Write I/Os of one port, at most ahead of them without an entry, each
  // with its own page offsets
  task automatic write_stream(input int port, input int base, input int count, input int ahead,
                              input int unsigned blocks);
    for (int k = 0; k < count; k++) begin
      int     data_offset = (1000 + 1304 * k + 520 * port) % PAGE_BYTES / 8 * 8;
      int     md_offset   = PAGE_BYTES - 8 * ((3 * k + port) % 8 + 1);
      io_plan plan        = new_io(base + k, 1'b0, port, 1'b0, blocks, data_offset, md_offset);
      while (outstanding(port, 1'b0) >= ahead) #1us;
      add_stream_io(plan);
    end
  endtask

  // One-frame reads of one port, each started a gap after the last entry
  task automatic read_stream(input int port, input int base, input int count, input real gap_us);
    for (int k = 0; k < count; k++) begin
      io_plan plan = new_io(base + k, 1'b1, port, 1'b0, 8, 2048 + 8 * k, PAGE_BYTES - 32);
      #(gap_us * 1.0e6);
      add_stream_io(plan);
      while (outstanding(port, 1'b1) != 0) #1us;
    end
  endtask

  task automatic verify_no_wait(input real timeout_us, input string what);
    realtime deadline = $realtime + timeout_us * 1.0e6;
    while (plans_without_entry() != 0 && $realtime < deadline) #200ns;
    if (plans_without_entry() != 0)
      note_error($sformatf("%s: %0d of %0d I/Os without an entry after %0.0f us", what, plans_without_entry(),
                           plans.size(), timeout_us));
  endtask

  // ==========================================================================
  // Write load across six ordinary retrains
  // ==========================================================================
  // The SoC completes its exchange only on an INIT, as the protocol allows,
  // so after a retrain it drops the device's packets until the device
  // repeats INIT.
  task automatic scenario_retrain_write_load();
    int unsigned cuts [4];
    int          want [$];
    int          streams_done = 0;
    bit          ready;
    standard_start("write load across retrains");
    read_cut_counts(cuts);
    soc.init_only_exchange = !quiet_partner();

    for (int p = 0; p < 4; p++)
      fork
        automatic int port = p;
        begin
          write_stream(port, 'h1000 + 32 * port, 5, 2, 32);
          streams_done++;
        end
        begin
          #(40us * port);
          read_stream(port, 'h1080 + 32 * port, 3, 150.0);
          streams_done++;
        end
      join_none

    #60us;
    for (int r = 0; r < (quiet_partner() ? 0 : 6); r++) begin
      realtime started = $realtime;
      current_step = $sformatf("write load across retrains: retrain %0d", r);
      soc.expect_clean_link = 1'b0;
      if (r % 2 == 0) soc.retrain();
      else soc.stop_clock(1000 + 1500 * (r / 2));
      soc.wait_link_ready(400000, ready);
      expect_that(ready, $sformatf("link not ready 400 us after retrain %0d", r));
      if (!ready) return;
      $display("[%0t] retrain %0d: outage %0.1f us, exchange %0.1f us after the up state", $time, r,
               soc.last_outage_ps / 1.0e6, (soc.last_exchange_ps - soc.last_up_ps) / 1.0e6);
      #5us;
      soc.expect_clean_link = 1'b1;
      #(started + (60.0 + 6.0 * ((5 * r) % 6)) * 1.0e6 - $realtime);
    end

    current_step = "write load across retrains: drain";
    while (streams_done < 8 && $realtime < 3.0e9) #1us;
    wait_traffic(1000.0, "write load across retrains");
    soc.init_only_exchange = 1'b0;
    verify_traffic(want, "write load across retrains");
    expect_no_cuts(cuts, "write load across retrains");
  endtask

  // ==========================================================================
  // Write load under slow posted credit
  // ==========================================================================
  // One header and 1 KiB of posted credit, each returned 3 us after use, is
  // never withheld for 1,024 cycles but drains below line rate.
  task automatic scenario_slow_credit_writes();
    int unsigned cuts [4];
    int          want [$];
    int          streams_done = 0;
    if (!quiet_partner()) begin
      soc.posted_window_headers = 1;
      soc.posted_window_units   = 64;
      soc.posted_drain_ns       = 3000;
    end
    standard_start("write load under slow posted credit");
    read_cut_counts(cuts);
    for (int p = 0; p < 4; p++)
      fork
        automatic int port = p;
        begin
          write_stream(port, 'h1100 + 32 * port, 3, 2, 32);
          streams_done++;
        end
      join_none
    while (streams_done < 4 && $realtime < 3.0e9) #1us;
    wait_traffic(1500.0, "write load under slow posted credit");
    verify_traffic(want, "write load under slow posted credit");
    expect_no_cuts(cuts, "write load under slow posted credit");
  endtask

  // ==========================================================================
  // Write load through spells of lost ACKs
  // ==========================================================================
  // Each spell is shorter than the replay timer and longer than the replay
  // buffer's 10.24 us, so the device stalls on a full replay buffer.
  task automatic scenario_ack_loss_writes();
    int unsigned cuts [4];
    int          want [$];
    int          streams_done = 0;
    int unsigned dropped_before;
    standard_start("write load through lost ACKs");
    read_cut_counts(cuts);
    dropped_before = soc.acks_dropped;
    for (int p = 0; p < 4; p++)
      fork
        automatic int port = p;
        begin
          write_stream(port, 'h1200 + 32 * port, 4, 2, 32);
          streams_done++;
        end
      join_none

    #60us;
    for (int s = 0; s < (quiet_partner() ? 0 : 4); s++) begin
      soc.drop_acks(40000);
      #80us;
    end
    expect_that(soc.acks_dropped > dropped_before || quiet_partner(), "no ACK dropped");
    while (streams_done < 4 && $realtime < 3.0e9) #1us;
    wait_traffic(1000.0, "write load through lost ACKs");
    verify_traffic(want, "write load through lost ACKs");
    expect_no_cuts(cuts, "write load through lost ACKs");
  endtask

  // ==========================================================================
  // Steady state at the worst mix
  // ==========================================================================
  // One-frame I/Os on every port both ways, each frame with two data and
  // two PI segments, five I/Os ahead per stream, in several seeded runs. A
  // seed draws the offsets and the lead of each port's first frame, because
  // the ports' frames keep their relative phase for the whole run. The rate
  // is printed but not checked, because the device may pause a port with a
  // backlog.
  task automatic scenario_worst_mix_steady();
    int unsigned cuts [4];
    logic [63:0] unmatched [4];
    logic [63:0] value;
    int unsigned retrains;
    int unsigned first_seed;
    int          runs;
    int          ios;
    rate_bar     = 0.0;
    rate_md_span = 7;
    if (!$value$plusargs("rate_batch=%d", rate_batch)) rate_batch = 8;
    if (!$value$plusargs("mix_shift=%d", rate_data_shift)) rate_data_shift = 0;
    if (!$value$plusargs("steady_seed=%d", first_seed)) first_seed = 1;
    if (!$value$plusargs("steady_runs=%d", runs)) runs = 4;
    if (!$value$plusargs("steady_ios=%d", ios)) ios = 64;
    standard_start("steady state at the worst mix");

    for (int r = 0; r < runs; r++) begin
      int unsigned seed = first_seed + r;
      rate_seed = 32'h9E37_79B9 * seed;
      for (int p = 0; p < 4; p++) rate_lead_us[p] = 0.01 * rate_draw(3384);
      $display("[%0t] steady state: seed %0d, first frames %0.2f %0.2f %0.2f %0.2f us late", $time, seed,
               rate_lead_us[0], rate_lead_us[1], rate_lead_us[2], rate_lead_us[3]);
      read_cut_counts(cuts);
      for (int p = 0; p < 4; p++) reg_read(port_register(p, RX_UNMATCHED), unmatched[p]);
      retrains = soc.retrain_count;

      line_rate_phase(1'b0, 1, ios, 'h1300 + 256 * r * ((ios + RATE_STRIDE - 1) / RATE_STRIDE), 5);

      expect_no_cuts(cuts, $sformatf("steady state at the worst mix, seed %0d", seed));
      for (int p = 0; p < 4; p++) begin
        reg_read(port_register(p, RX_UNMATCHED), value);
        expect_that(value[31:0] == unmatched[p][31:0], $sformatf("seed %0d: port %0d left %0d data frames unmatched",
                                                                 seed, p, value[31:0] - unmatched[p][31:0]));
      end
      expect_that(soc.retrain_count == retrains, $sformatf("seed %0d: %0d retrains without a disturbance", seed,
                                                           soc.retrain_count - retrains));
    end
    rate_seed = 0;
  endtask

  // ==========================================================================
  // Overrun of a port whose partner ignores PAUSE
  // ==========================================================================
  // Withheld posted credit stalls every port. Port 1 sends on until its RX
  // FIFO overflows. Every I/O must still end, the lost frames' I/Os with
  // PORT_RESET, within 200 us of the credit's return.
  task automatic scenario_overrun_no_pause();
    int unsigned cuts_before [4];
    int unsigned cuts_after [4];
    io_plan      port_ios [$];
    io_plan      steady;
    int          failed = 0;
    int          want [$];
    standard_start("overrun with PAUSE ignored");
    read_cut_counts(cuts_before);

    steady = new_io('h1400, 1'b0, 0, 1'b0, 24, 512, 4000);
    add_io(steady);
    for (int k = 0; k < 20; k++) begin
      io_plan plan = new_io('h1410 + k, 1'b0, 1, 1'b0, 5, 8 * k, 8 * k);
      add_io(plan, 1'b0);
      port_ios.push_back(plan);
    end

    port_ignore_pause[1] = 1'b1;
    foreach (port_ios[k]) queue_io_frames(port_ios[k]);
    while (send_queue[1].size() == port_ios.size()) #100ns;
    soc.set_posted_hold(1'b1);
    while (!port_idle(1) && $realtime < 2.0e9) #1us;
    #5us;
    soc.set_posted_hold(1'b0);
    port_ignore_pause[1] = 1'b0;

    current_step = "overrun with PAUSE ignored: entries";
    verify_no_wait(200.0, "overrun with PAUSE ignored");
    wait_ports_idle(200.0);
    wait_quiet(5.0, 100.0);
    read_cut_counts(cuts_after);
    expect_that(cuts_after[1] > cuts_before[1], "port 1 lost no frame, the overrun was not reached");
    for (int p = 0; p < 4; p++)
      if (p != 1)
        expect_that(cuts_after[p] == cuts_before[p], $sformatf("port %0d cut or overflowed %0d frames", p,
                                                               cuts_after[p] - cuts_before[p]));

    want.push_back(STATUS_GOOD);
    foreach (port_ios[k]) want.push_back(-1);
    verify_traffic(want, "overrun with PAUSE ignored");
    foreach (port_ios[k]) begin
      int index = entry_index(port_ios[k].context_number);
      int status;
      if (index < 0) continue;
      status = entry_status(entries[index].entry);
      if (status == STATUS_PORT_RESET) failed++;
      else expect_that(status == STATUS_GOOD, $sformatf("overrun: I/O 0x%04x ends %s", port_ios[k].context_number,
                                                        entry_text(entries[index].entry)));
    end
    $display("overrun: port 1 lost %0d frames, %0d of %0d I/Os ended PORT_RESET", cuts_after[1] - cuts_before[1],
             failed, port_ios.size());
    expect_that(failed > 0 || cuts_after[1] == cuts_before[1], "frames lost but no I/O ended PORT_RESET");
  endtask

  // ==========================================================================
  // Port receive reset swept across a four-frame write
  // ==========================================================================
  // The reset moves by 400 ns from I/O to I/O, so it meets the first frame's
  // blocks, its end, the gap, the second frame's header and a frame start
  // that falls into the reset.
  task automatic scenario_rx_reset_sweep();
    int     want [$];
    int     waited = 0;
    bytes_t bytes;
    standard_start("port receive reset sweep");
    for (int p = 0; p < 4; p++)
      if (p != 1) add_io(new_io('h1500 + p, 1'b0, p, 1'b0, 96, 512 * p, 8 * p));

    for (int k = 0; k < 14; k++) begin
      io_plan      plan = new_io('h1510 + k, 1'b0, 1, 1'b0, 4, 8 * k, 8 * k);
      int          first_sent = sent_frames[1].size();
      int          order = soc.host_write_log.size();
      int          whole = 0;
      int          index;
      realtime     first_start;
      realtime     asserted;
      realtime     released;
      realtime     deadline;
      string       name = $sformatf("port receive reset sweep, position %0d", k);
      current_step = name;
      load_io(plan);
      start_io(plan);
      for (int b = 0; b < 4; b++) begin
        one_block_frame(plan, b, bytes);
        queue_frame(1, bytes, 1'b0);
      end
      while (send_queue[1].size() == 4) #10ns;
      first_start = $realtime;
      #(3.0us + k * 400ns);
      reg_post(RESET_REQUEST, 64'h1 << 3);
      wait_reset("port_rx", 1, 1'b1, 20.0);
      asserted = $realtime;
      wait_reset("port_rx", 1, 1'b0, 20.0);
      released = $realtime;
      while (!port_idle(1)) #100ns;
      for (int f = first_sent; f < sent_frames[1].size(); f++)
        if (sent_frames[1][f].end_time < asserted) whole++;
      $display("[%0t] sweep position %0d: reset %0.2f us after the first frame's start, %0d frames whole before it",
               $time, k, (asserted - first_start) / 1.0e6, whole);

      deadline = released + 100.0e6;
      while (entry_index(plan.context_number) < 0 && $realtime < deadline) #200ns;
      index = entry_index(plan.context_number);
      if (index < 0) begin
        note_error($sformatf("%s: no entry 100 us after the reset, %0.2f us after the first frame's start",
                             name, (asserted - first_start) / 1.0e6));
        waited++;
        reg_post(port_register(1, CMD_ABORT), plan.context_number);
        deadline = $realtime + 100.0e6;
        while (entry_index(plan.context_number) < 0 && $realtime < deadline) #200ns;
        continue;
      end
      verify_write_io(plan, order, name, STATUS_PORT_RESET);
      expect_that(entry_block(entries[index].entry) == entry_done(entries[index].entry) &&
                  entry_done(entries[index].entry) <= whole,
                  $sformatf("%s: entry %s with %0d frames whole before the reset", name,
                            entry_text(entries[index].entry), whole));
    end
    if (waited != 0) $display("sweep: %0d of 14 positions left their I/O waiting", waited);

    current_step = "port receive reset sweep: after the release";
    add_io(new_io('h1520, 1'b0, 1, 1'b0, 16, 1000, 2000));
    wait_traffic(1000.0, "port receive reset sweep");
    verify_traffic(want, "port receive reset sweep");
  endtask

  // ==========================================================================
  // SDRAM reset while write frames are forwarded
  // ==========================================================================
  // Host writes of one write I/O after an SDRAM reset: nothing of a block
  // at or beyond blocks_done, every byte below it, and one entry. Returns
  // the frames that the reset caught in flight, those with a host write
  // after the reset or left part-written.
  task automatic check_forwarding(io_plan plan, input int split [$], input int first_order,
                                  input realtime asserted, input string name, output int caught);
    int              owner [longint unsigned];
    longint unsigned written [longint unsigned];
    byte_image       image = new;
    longint unsigned block_first [$];
    longint unsigned block_last [$];
    bit              block_whole [$];
    int              index = -1;
    int              count = 0;
    int unsigned     done = 0;
    int unsigned     whole_before = 0;
    int unsigned     frame_end = 0;
    bit              boundary = 1'b0;
    bit              reported = 1'b0;
    int              status;

    caught = 0;
    for (int unsigned b = 0; b < plan.ctx.length; b++) begin
      byte_image one = new;
      plan.host_bytes(b, 1'b1, one);
      foreach (one.bytes[address]) begin
        owner[address] = int'(b);
        image.set(address, one.bytes[address]);
      end
    end

    // one entry, GOOD or TABLE_LOST, at a frame boundary
    for (int k = plan_first_entry; k < entries.size(); k++)
      if (entry_context(entries[k].entry) == plan.context_number) begin
        count++;
        if (index < 0) index = k;
      end
    expect_that(count == 1, $sformatf("%s: %0d entries", name, count));
    if (index >= 0) begin
      status = entry_status(entries[index].entry);
      done   = entry_done(entries[index].entry);
      expect_that(status == STATUS_TABLE_LOST || status == STATUS_GOOD,
                  $sformatf("%s: entry %s", name, entry_text(entries[index].entry)));
      expect_that(entry_port(entries[index].entry) == plan.ctx.port && !entries[index].entry[99],
                  $sformatf("%s: entry %s names the wrong port or direction", name, entry_text(entries[index].entry)));
      expect_that(entry_block(entries[index].entry) == done &&
                  (status != STATUS_GOOD || done == plan.ctx.length),
                  $sformatf("%s: entry %s, %0d blocks", name, entry_text(entries[index].entry), plan.ctx.length));
      foreach (split[f]) begin
        if (frame_end == done) boundary = 1'b1;
        frame_end += split[f];
      end
      if (frame_end == done) boundary = 1'b1;
      expect_that(boundary, $sformatf("%s: blocks_done %0d is not a frame boundary", name, done));
    end

    // every host write into the I/O's pages
    for (int i = first_order; i < soc.host_write_log.size(); i++) begin
      longint unsigned base = soc.host_write_log[i].address;
      int              length = soc.host_write_log[i].length;
      if (!plan.owns(base) && !plan.owns(base + longint'(length) - 1)) continue;
      if (index >= 0 && i > entries[index].order && !reported) begin
        note_error($sformatf("%s: write at 0x%0h after the entry", name, base));
        reported = 1'b1;
      end
      for (int b = 0; b < length; b++) begin
        longint unsigned address = base + longint'(b);
        if (!plan.owns(address)) continue;
        if (!owner.exists(address)) begin
          if (!reported) note_error($sformatf("%s: write at 0x%0h outside the I/O's blocks", name, address));
          reported = 1'b1;
        end else if (owner[address] >= int'(done)) begin
          if (!reported) note_error($sformatf("%s: block %0d written at 0x%0h with blocks_done %0d (%s)", name,
                                              owner[address], address, done,
                                              index >= 0 ? entry_text(entries[index].entry) : "no entry"));
          reported = 1'b1;
        end
        if (!written.exists(address)) written[address] = soc.host_write_log[i].time_ps;
      end
    end

    // data and PI of every block counted
    reported = 1'b0;
    for (int unsigned b = 0; b < plan.ctx.length; b++) begin
      block_first.push_back(0);
      block_last.push_back(0);
      block_whole.push_back(1'b1);
    end
    foreach (owner[address]) begin
      int b = owner[address];
      if (!written.exists(address)) begin
        block_whole[b] = 1'b0;
        if (b < int'(done) && !reported) begin
          note_error($sformatf("%s: block %0d counted in blocks_done %0d, 0x%0h never written", name, b, done,
                               address));
          reported = 1'b1;
        end
        continue;
      end
      if (block_first[b] == 0 || written[address] < block_first[b]) block_first[b] = written[address];
      if (written[address] > block_last[b]) block_last[b] = written[address];
      if (b < int'(done) && soc.mem_byte(address) != image.get(address) && !reported) begin
        note_error($sformatf("%s: block %0d at 0x%0h holds %02x, expected %02x", name, b, address,
                             soc.mem_byte(address), image.get(address)));
        reported = 1'b1;
      end
    end

    // A frame written whole before the reset was committed before it
    frame_end = 0;
    foreach (split[f]) begin
      longint unsigned first_write = 0;
      longint unsigned last_write = 0;
      bit              whole = 1'b1;
      for (int b = int'(frame_end); b < int'(frame_end) + split[f]; b++) begin
        whole &= block_whole[b];
        if (block_first[b] != 0 && (first_write == 0 || block_first[b] < first_write)) first_write = block_first[b];
        if (block_last[b] > last_write) last_write = block_last[b];
      end
      frame_end += split[f];
      if (whole && real'(last_write) < asserted) whole_before = frame_end;
      else if (first_write != 0) caught++;
      if ($test$plusargs("forward_trace"))
        $display("%s frame %0d: %0d blocks, %s", name, f, split[f], first_write == 0 ? "no write" :
                 $sformatf("writes %0.2f to %0.2f us after the reset%s", (real'(first_write) - asserted) / 1.0e6,
                           (real'(last_write) - asserted) / 1.0e6, whole ? "" : ", not whole"));
    end
    expect_that(index < 0 || done >= whole_before,
                $sformatf("%s: blocks_done %0d, but %0d blocks were written whole before the reset", name, done,
                          whole_before));
  endtask

  // Status and blocks_done of an I/O's entry
  function automatic string entry_brief(io_plan plan);
    int index = entry_index(plan.context_number, plan_first_entry);
    if (index < 0) return "none";
    return $sformatf("%0d/%0d", entry_status(entries[index].entry), entry_done(entries[index].entry));
  endfunction

  // Time of an I/O's entry write after a moment, in us
  function automatic real entry_time(io_plan plan, input realtime since);
    int index = entry_index(plan.context_number, plan_first_entry);
    if (index < 0) return -1.0;
    return (real'(soc.host_write_log[entries[index].order].time_ps) - since) / 1.0e6;
  endfunction

  // Each run starts a 16-block write on every port, with its data and PI
  // crossing page edges, sends it in frames of one to eight blocks drawn
  // per run, and posts an SDRAM reset a delay after port 2's first frame
  // has ended. The delay grows by 300 ns from run to run. The ports' first
  // frames end 2.5 us apart, so one reset meets each port at a different
  // point of its forwarding. A negative +forward_stagger_ns starts every
  // port at once instead.
  task automatic scenario_sdram_reset_forwarding();
    int unsigned seed;
    int          runs;
    int          caught_runs = 0;
    int          first_ns;
    int          step_ns;
    int          stagger_ns;
    standard_start("sdram reset in forwarding");
    if (!$value$plusargs("forward_runs=%d", runs)) runs = 12;
    if (!$value$plusargs("forward_seed=%d", seed)) seed = 7;
    if (!$value$plusargs("forward_first_ns=%d", first_ns)) first_ns = 400;
    if (!$value$plusargs("forward_step_ns=%d", step_ns)) step_ns = 300;
    if (!$value$plusargs("forward_stagger_ns=%d", stagger_ns)) stagger_ns = 2500;

    for (int r = 0; r < runs; r++) begin
      int      split [4][$];
      io_plan  run_plans [4];
      int      order;
      int      sent_before;
      int      caught;
      int      caught_ports = 0;
      realtime first_end;
      realtime asserted;
      realtime deadline;
      string   splits = "";
      string   name;
      real     delay_us = (first_ns + step_ns * r) / 1000.0;

      current_step = $sformatf("sdram reset in forwarding, run %0d", r);
      begin_traffic();
      for (int p = 0; p < 4; p++) begin
        int left = 16;
        while (left > 0) begin
          int count;
          seed ^= seed << 13;
          seed ^= seed >> 17;
          seed ^= seed << 5;
          count = 1 + int'(seed % 8);
          if (count > left) count = left;
          split[p].push_back(count);
          left -= count;
        end
        run_plans[p] = new_io('h1700 + 16 * r + p, 1'b0, p, 1'b0, 16, 1520, 4072);
        add_io(run_plans[p], 1'b0);
      end

      // frames back to back, port p held so that its first frame ends p
      // staggers after port 0's whatever the frame sizes
      order       = soc.host_write_log.size();
      sent_before = sent_frames[2].size();
      for (int p = 0; p < 4; p++) begin
        int first = 0;
        port_hold[p] = stagger_ns >= 0;
        foreach (split[p][f]) begin
          bytes_t bytes;
          blocks_frame(run_plans[p], first, split[p][f], bytes);
          queue_frame(p, bytes, 1'b0);
          first += split[p][f];
        end
      end
      if (stagger_ns >= 0)
        for (int p = 0; p < 4; p++)
          fork
            automatic int port = p;
            automatic real lead_ns = (8 - split[p][0]) * 520 * 8.0 + port * stagger_ns;
            begin
              #(lead_ns * 1ns);
              port_hold[port] = 1'b0;
            end
          join_none
      deadline = $realtime + 200.0e6;
      while (sent_frames[2].size() == sent_before && $realtime < deadline) #20ns;
      if (sent_frames[2].size() == sent_before) begin
        note_error($sformatf("%s: port 2 sent no frame in 200 us", current_step));
        return;
      end
      first_end = sent_frames[2][sent_before].end_time;
      #(first_end + delay_us * 1.0e6 - $realtime);
      reg_post(RESET_REQUEST, 64'h1 << 7);
      wait_reset("sdram", 0, 1'b1, 20.0);
      asserted = $realtime;
      wait_reset("sdram", 0, 1'b0, 20.0);

      wait_traffic(1000.0, current_step);
      wait_table_ready(2000.0);
      if ($test$plusargs("forward_trace"))
        $display("run %0d: table ready %0.1f us after the reset, entries at %0.2f %0.2f %0.2f %0.2f us", r,
                 ($realtime - asserted) / 1.0e6, entry_time(run_plans[0], asserted),
                 entry_time(run_plans[1], asserted), entry_time(run_plans[2], asserted),
                 entry_time(run_plans[3], asserted));
      reg_write(CONTROL, 64'h4);
      #20us;

      for (int p = 0; p < 4; p++) begin
        string counts = "";
        foreach (split[p][f]) counts = {counts, f == 0 ? "" : "+", $sformatf("%0d", split[p][f])};
        splits = {splits, " ", counts};
        name = $sformatf("run %0d I/O 0x%04x", r, run_plans[p].context_number);
        check_forwarding(run_plans[p], split[p], order, asserted, name, caught);
        if (caught > 0) caught_ports++;
      end
      for (int i = order; i < soc.host_write_log.size(); i++) begin
        bit known = ring_owns(soc.host_write_log[i].address);
        foreach (run_plans[p]) known |= run_plans[p].owns(soc.host_write_log[i].address);
        if (!known) begin
          note_error($sformatf("run %0d: host write at 0x%0h outside the ring and the I/Os", r,
                               soc.host_write_log[i].address));
          break;
        end
      end
      if (caught_ports > 0) caught_runs++;
      $display("[%0t] run %0d: reset %0.2f us after port 2's first frame ended, frames%s, entries %s %s %s %s, %0d ports caught in flight",
               $time, r, (asserted - first_end) / 1.0e6, splits,
               entry_brief(run_plans[0]), entry_brief(run_plans[1]), entry_brief(run_plans[2]),
               entry_brief(run_plans[3]), caught_ports);
      if (failures != 0 && !$test$plusargs("forward_all")) return;
    end
    $display("sdram reset in forwarding: %0d of %0d runs caught a frame in flight", caught_runs, runs);
    expect_that(caught_runs > 0, $sformatf("no run of %0d caught a frame in flight", runs));
  endtask

  // ==========================================================================
  // Core reset while a port's receive clock is stopped
  // ==========================================================================
  task automatic scenario_reset_core_rxc();
    logic [63:0]  session_before;
    logic [63:0]  value;
    logic [127:0] entry;
    bit           ready;
    int           first_entry;
    int           release_order;
    bytes_t       frame;
    logic [47:0]  address;
    byte unsigned zero [$];

    standard_start("core reset with a stopped receive clock");
    reg_read(LINK_SESSION, session_before);
    reg_write(CTRL_BASE, CONTROL_RING);
    reg_write(CTRL_SIZE, 4);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 3; n++) begin
        first_entry = entries.size();
        frame = control_frame(72, 20 + n);
        address = own_mac(p);
        for (int i = 0; i < 6; i++) frame[i] = address[47 - 8*i -: 8];
        queue_frame(p, frame, 1'b0);
        wait_entries(first_entry + 1, 200.0, "control frame before the reset");
      end
    reg_write(CTRL_TAIL, 12);

    // every PHY loses link and stops RXC, then the core alone is reset
    current_step = "core reset with a stopped receive clock: reset";
    for (int p = 0; p < 4; p++) port_rxc_stopped[p] = 1'b1;
    #2us;
    soc.expect_clean_link = 1'b0;
    reg_post(RESET_REQUEST, 64'h1);
    wait_reset("core", 0, 1'b1, 20.0);
    wait_reset("core", 0, 1'b0, 20.0);
    release_order = soc.host_write_log.size();
    first_entry   = entries.size();
    for (int i = 0; i < 400 && soc.peer_session == session_before[15:0]; i++) #1us;
    soc.wait_link_ready(400000, ready);
    expect_that(ready, "link not ready 400 us after the core reset");
    if (!ready) return;
    soc.expect_clean_link = 1'b1;

    // rings set up again as after any core reset
    wait_table_ready(2000.0);
    for (int i = 0; i < 32; i++) reg_post(PEER_MAC + 8 * i, peer_mac(i));
    for (int p = 0; p < 4; p++) reg_write(port_register(p, PORT_OWN_MAC), own_mac(p));
    repeat (16 * 2048) zero.push_back(8'h00);
    soc.mem_write(CONTROL_RING, zero);
    setup_ring(SCENARIO_RING, 6);
    reg_write(CTRL_BASE, CONTROL_RING);
    reg_write(CTRL_SIZE, 4);
    reg_write(CTRL_TAIL, 0);
    #60us;
    expect_that(entries.size() == 0, $sformatf("%0d entries after the core reset with no frame received",
                                               entries.size()));
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, RX_UNMATCHED), value);
      expect_that(value == 0, $sformatf("port %0d RX_UNMATCHED 0x%016h after the core reset with no frame received",
                                        p, value));
    end
    for (int i = release_order; i < soc.host_write_log.size(); i++) begin
      note_error($sformatf("host write at 0x%0h of %0d bytes after the core reset with no frame received",
                           soc.host_write_log[i].address, soc.host_write_log[i].length));
      break;
    end

    // the clock returns and a new frame takes slot 0
    current_step = "core reset with a stopped receive clock: new frame";
    for (int p = 0; p < 4; p++) port_rxc_stopped[p] = 1'b0;
    #5us;
    first_entry = entries.size();
    frame = control_frame(100, 31);
    queue_frame(2, frame, 1'b0);
    wait_entries(first_entry + 1, 200.0, "control frame after the reset");
    #30us;
    expect_that(entries.size() == first_entry + 1, $sformatf("%0d entries for one control frame",
                                                             entries.size() - first_entry));
    if (entries.size() <= first_entry) return;
    entry = entries[first_entry].entry;
    expect_that(entry[100] && int'(entry[15:0]) == 0 && int'(entry[31:16]) == frame.size() &&
                entry_context(entry) == 0 && entry_status(entry) == STATUS_GOOD && entry_port(entry) == 2 &&
                !entry[99], $sformatf("control entry %s after the reset", entry_text(entry)));
    foreach (frame[i])
      if (soc.mem_byte(CONTROL_RING + i) != frame[i]) begin
        note_error($sformatf("control slot 0 byte %0d holds 0x%02h, expected 0x%02h", i,
                             soc.mem_byte(CONTROL_RING + i), frame[i]));
        break;
      end
  endtask

  // ==========================================================================
  // PAUSE to the port's own address, and the device's PAUSE source
  // ==========================================================================
  // Ports 1 to 3 read while their partners send PAUSE (quanta 200) to the
  // moved own address, to the fixed default address and to the group
  // address. Port 0 reads on without PAUSE.
  task automatic scenario_pause_own_address();
    logic [63:0] value;
    logic [47:0] targets [4];
    bit          holds [4];
    int          first_seen [4];
    int          sent_before [4];
    realtime     pause_end [4];
    int          pause_before [4];
    int          want [$];
    int unsigned retrains;
    bit          ready;
    realtime     deadline;

    standard_start("PAUSE to PORT_OWN_MAC");
    for (int p = 0; p < 4; p++) reg_write(port_register(p, PORT_OWN_MAC), moved_mac(p));
    reg_read(port_register(1, PORT_OWN_MAC), value);
    expect_that(value[47:0] == moved_mac(1), $sformatf("PORT_OWN_MAC 1 reads 0x%012h", value[47:0]));

    // (a) PAUSE while the ports read
    targets[0] = 48'h0;
    targets[1] = moved_mac(1);
    targets[2] = own_mac(2);
    targets[3] = 48'h0180_C200_0001;
    holds[0]   = 1'b0;
    holds[1]   = 1'b1;
    holds[2]   = 1'b0;
    holds[3]   = 1'b1;
    for (int p = 0; p < 4; p++) begin
      first_seen[p] = seen_frames[p].size();
      add_io(new_io('h1600 + p, 1'b1, p, 1'b0, 32, 256 * p, 16 * p));
    end
    deadline = $realtime + 300.0e6;
    while (seen_frames[1].size() == first_seen[1] && $realtime < deadline) #1us;
    for (int p = 1; p < 4; p++) begin
      sent_before[p] = sent_frames[p].size();
      queue_frame(p, pause_frame(targets[p], 48'h0200_0000_0020 + 48'(p), 200), 1'b0);
    end
    for (int p = 1; p < 4; p++) begin
      while (sent_frames[p].size() == sent_before[p] && $realtime < deadline) #100ns;
      pause_end[p] = sent_frames[p].size() > sent_before[p] ? sent_frames[p][sent_before[p]].end_time : $realtime;
    end
    pause_end[0] = pause_end[1];
    #105us;
    for (int p = 0; p < 4; p++) begin
      int starts = 0;
      for (int f = first_seen[p]; f < seen_frames[p].size(); f++)
        if (seen_frames[p][f].start_time > pause_end[p] + 1.0e6 &&
            seen_frames[p][f].start_time < pause_end[p] + 102.4e6) starts++;
      if (holds[p])
        expect_that(starts == 0, $sformatf("port %0d started %0d read frames inside a PAUSE to %012h", p, starts,
                                           targets[p]));
      else
        expect_that(starts > 0, p == 0 ? "port 0 sent no read frame while the others were paused"
                                       : $sformatf("port %0d held by a PAUSE to %012h, not its address", p,
                                                   targets[p]));
    end
    wait_traffic(1000.0, "PAUSE to PORT_OWN_MAC");
    verify_traffic(want, "PAUSE to PORT_OWN_MAC");

    // (b) the device's own PAUSE frames around a retrain
    current_step = "PAUSE source address";
    for (int p = 0; p < 4; p++) pause_before[p] = pause_seen[p].size();
    retrains = soc.retrain_count;
    soc.expect_clean_link = 1'b0;
    reg_post('h0130, 64'h1);
    deadline = $realtime + 50.0e6;
    while (soc.retrain_count == retrains && $realtime < deadline) #100ns;
    expect_that(soc.retrain_count != retrains, "LINK_RETRAIN started no retrain");
    soc.wait_link_ready(400000, ready);
    expect_that(ready, "link not ready 400 us after LINK_RETRAIN");
    #40us;
    soc.expect_clean_link = 1'b1;
    for (int p = 0; p < 4; p++) begin
      expect_that(pause_seen[p].size() > pause_before[p], $sformatf("port %0d sent no PAUSE during the retrain", p));
      for (int f = pause_before[p]; f < pause_seen[p].size(); f++) begin
        logic [47:0] source;
        for (int i = 0; i < 6; i++) source[47 - 8*i -: 8] = pause_seen[p][f].payload[6 + i];
        if (source != moved_mac(p)) begin
          note_error($sformatf("port %0d PAUSE from %012h, PORT_OWN_MAC is %012h", p, source, moved_mac(p)));
          break;
        end
      end
    end
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  localparam string PORT_FAULT_SCENARIOS [9] = '{"retrain_write_load", "slow_credit_writes",
    "ack_loss_writes", "worst_mix_steady", "overrun_no_pause", "rx_reset_sweep",
    "reset_core_rxc", "pause_own_address", "sdram_reset_forwarding"};
  localparam int PORT_FAULT_FIRST = 100;

  function automatic int port_fault_selection(input string name);
    foreach (PORT_FAULT_SCENARIOS[i]) if (PORT_FAULT_SCENARIOS[i] == name) return PORT_FAULT_FIRST + i;
    return -1;
  endfunction

  initial begin : run_port_fault
    wait (selected >= PORT_FAULT_FIRST && selected < PORT_FAULT_FIRST + 9);
    case (selected - PORT_FAULT_FIRST)
      0: scenario_retrain_write_load();
      1: scenario_slow_credit_writes();
      2: scenario_ack_loss_writes();
      3: scenario_worst_mix_steady();
      4: scenario_overrun_no_pause();
      5: scenario_rx_reset_sweep();
      6: scenario_reset_core_rxc();
      7: scenario_pause_own_address();
      8: scenario_sdram_reset_forwarding();
      default: ;
    endcase
    test_done = 1'b1;
  end
