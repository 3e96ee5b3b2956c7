// ============================================================================
// tb_hostlink_cases.svh : smoke test cases after training
// ============================================================================

    // ------------------------------------------------------------------------
    // Taps found by the sweep
    // ------------------------------------------------------------------------
    for (int side = 0; side < SIDES; side++) begin
      logic [63:0] low;
      logic [63:0] high;
      target_access(side, 1'b0, 32'h120, '0, low);
      target_access(side, 1'b0, 32'h128, '0, high);
      $display("  side %0d taps, lane 11 first: %h %h", side, high[31:0], low);
    end

    // ------------------------------------------------------------------------
    // Session exchange
    // ------------------------------------------------------------------------
    fork
      wait (!pause_request[0] && !pause_request[1]);
      #20us;
    join_any
    check(!pause_request[0] && !pause_request[1], "session exchange completes and PAUSE is released");

    // ------------------------------------------------------------------------
    // Packets each way
    // ------------------------------------------------------------------------
    begin
      seg_t read;
      int   free_count;

      send_segment(0, write_segment(64'h0001_0000, 64, 0, 0, 1'b0));
      expect_writes(0, 64'h0001_0000, 64, 0, 0, expected[1]);
      send_segment(0, write_segment(64'h0001_0300, 1536, 0, 64, 1'b1));
      expect_writes(0, 64'h0001_0300, 1536, 0, 64, expected[1]);

      send_ring(0, 64'h0002_0040, {64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210});
      expected[1].push_back('{addr: 32'h0002_0040, data: 64'hFEDC_BA98_7654_3210});
      expected[1].push_back('{addr: 32'h0002_0048, data: 64'h0123_4567_89AB_CDEF});

      read            = '0;
      read.kind       = SEG_READ_DATA;
      read.host_addr  = 64'h0000_5000;
      read.length     = 13'd8;
      read.buf_slot   = 2'd1;
      read.buf_offset = 13'h40;
      read.frame_last = 1'b1;
      send_segment(0, read);

      send_segment(1, write_segment(64'h0003_0000, 256, 2, 0, 1'b1));
      expect_writes(1, 64'h0003_0000, 256, 2, 0, expected[0]);

      fork
        wait (writes[1].size() >= expected[1].size() && writes[0].size() >= expected[0].size() &&
              merges[0].size() >= 1);
        #100us;
      join_any
      check(same_writes(1, expected[1]), "device 0 writes arrive at device 1 in order");
      check(requests[1].size() == 6 &&
            requests[1][1].addr == 32'h0001_0300 && requests[1][1].length == 256 &&
            requests[1][2].addr == 32'h0001_0400 && requests[1][2].length == 1024 &&
            requests[1][3].addr == 32'h0001_0800 && requests[1][3].length == 256 &&
            requests[1][4].length == 16 && requests[1][5].read && requests[1][5].length == 8,
            "write segment split into packets at each 1 KiB boundary");
      foreach (requests[1][i])
        $display("  device 1 received %s %h, %0d bytes", requests[1][i].read ? "MRD" : "MWR",
                 requests[1][i].addr, requests[1][i].length);
      check(slot_frees[0] == 1 && slot_frees[1] == 1, "slot freed after the frame's last write segment");
      check(same_writes(0, expected[0]), "device 1 writes arrive at device 0");
      check(merges[0].size() == 1 && merges[0][0].buf_slot == 2'd1 && merges[0][0].region == 1'b0 &&
            merges[0][0].offset == 13'h40 && merges[0][0].data == 64'hFEED_0001_0000_5000,
            "read request answered by a completion into its merge slot");

      // A failed read is reported with its slot and writes nothing, and its
      // tag is free again, so three more reads of the same slot and region go
      read.host_addr  = 64'h0000_E000;
      read.buf_slot   = 2'd2;
      send_segment(0, read);
      fork
        wait (read_errors[0].size() >= 1);
        #100us;
      join_any
      check(read_errors[0].size() == 1 && read_errors[0][0] == 2'd2 && merges[0].size() == 1,
            "failed read reported with its merge slot, nothing written");
      for (int k = 0; k < 3; k++) begin
        read.host_addr  = 64'h0000_5008 + 64'(8 * k);
        read.buf_offset = 13'(8 * k);
        send_segment(0, read);
      end
      fork
        wait (merges[0].size() >= 4);
        #100us;
      join_any
      check(merges[0].size() == 4 && read_errors[0].size() == 1 && merges[0][3].buf_slot == 2'd2,
            "tags of the failed read's slot used again");
      wait_cycles(0, 600);
      check(g_side[0].u_hostlink.u_dll.replay_empty && g_side[1].u_hostlink.u_dll.replay_empty,
            "every packet acknowledged on both sides");
    end

    // ------------------------------------------------------------------------
    // Register completion right after a read request of the same side
    // ------------------------------------------------------------------------
    // Device 1 sends a read request of its own first, so its transmitter last
    // took a read segment when it answers device 0's read.
    begin
      seg_t read;
      int   merges_before [SIDES];

      for (int side = 0; side < SIDES; side++) merges_before[side] = merges[side].size();
      read            = '0;
      read.kind       = SEG_READ_PI;
      read.length     = 13'd8;
      read.frame_last = 1'b1;

      read.host_addr  = 64'h0000_6100;
      read.buf_slot   = 2'd2;
      read.buf_offset = 13'h80;
      send_segment(1, read);
      wait_cycles(1, 400);

      read.host_addr  = 64'h0000_6200;
      read.buf_slot   = 2'd3;
      read.buf_offset = 13'hC0;
      send_segment(0, read);

      send_segment(1, write_segment(64'h000B_0000, 64, 1, 0, 1'b1));
      expect_writes(1, 64'h000B_0000, 64, 1, 0, expected[0]);
      fork
        wait (merges[0].size() > merges_before[0] && merges[1].size() > merges_before[1] &&
              writes[0].size() >= expected[0].size());
        #60us;
      join_any
      check(merges[1].size() == merges_before[1] + 1 && merges[1][$].buf_slot == 2'd2 &&
            merges[1][$].region == 1'b1 && merges[1][$].data == 64'hFEED_0000_0000_6100,
            "register completion answers device 1's read");
      check(merges[0].size() == merges_before[0] + 1 && merges[0][$].buf_slot == 2'd3 &&
            merges[0][$].region == 1'b1 && merges[0][$].data == 64'hFEED_0001_0000_6200,
            "register completion after a read request carries its data");
      check(same_writes(0, expected[0]), "packets after that completion still leave");
    end

    // ------------------------------------------------------------------------
    // Contiguous read segments folded into one request
    // ------------------------------------------------------------------------
    // The peer answers a 16-byte register read with an error completion,
    // which only releases the tag.
    begin
      seg_t first;
      seg_t second;
      int   requests_before;

      requests_before   = requests[1].size();
      first             = '0;
      first.kind        = SEG_READ_DATA;
      first.host_addr   = 64'h0000_7000;
      first.length      = 13'd8;
      first.buf_offset  = 13'h100;
      second            = first;
      second.host_addr  = 64'h0000_7008;
      second.buf_offset = 13'h108;
      second.frame_last = 1'b1;
      send_segment_pair(0, first, second);
      fork
        wait (requests[1].size() > requests_before);
        #20us;
      join_any
      wait_cycles(0, 400);
      check(requests[1].size() == requests_before + 1 && requests[1][$].read &&
            requests[1][$].addr == 32'h0000_7000 && requests[1][$].length == 16,
            "contiguous read segments leave as one request");
    end

    // ------------------------------------------------------------------------
    // Bad LCRC: NAK and replay
    // ------------------------------------------------------------------------
    begin
      logic [63:0] errors_before;
      logic [63:0] errors_after;
      logic [63:0] sender_before;
      logic [63:0] sender_after;
      bit          corrupted;

      target_access(1, 1'b0, 32'h110, '0, errors_before);
      target_access(0, 1'b0, 32'h110, '0, sender_before);
      send_segment(0, write_segment(64'h0004_0000, 2048, 0, 0, 1'b1));
      expect_writes(0, 64'h0004_0000, 2048, 0, 0, expected[1]);

      // Flip one payload bit behind the PHY, so only the LCRC can see it
      corrupted = 1'b0;
      while (!corrupted) begin
        @(negedge clk_core[1]);
        if (!g_side[1].u_hostlink.rx_fifo_empty && !g_side[1].u_hostlink.rx_fifo_out[96] &&
            g_side[1].u_hostlink.rx_fifo_out[107:96] == '0) begin
          force g_side[1].u_hostlink.rx_fifo_out[40] = !g_side[1].u_hostlink.u_rx_fifo.pop_data[40];
          @(posedge clk_core[1]);
          corrupted = g_side[1].u_hostlink.rx_fifo_pop;
          #1;
          release g_side[1].u_hostlink.rx_fifo_out[40];
        end
      end

      fork
        wait (writes[1].size() >= expected[1].size());
        #100us;
      join_any
      wait_cycles(1, 600);
      target_access(1, 1'b0, 32'h110, '0, errors_after);
      target_access(0, 1'b0, 32'h110, '0, sender_after);
      check(errors_after[15:0] == errors_before[15:0] + 16'd1, "bad LCRC answered by one NAK");
      check(sender_after[31:16] > sender_before[31:16], "NAK starts a replay at the sender");
      check(same_writes(1, expected[1]), "replayed writes arrive once and in order");
    end

    // ------------------------------------------------------------------------
    // Retrain in mid-traffic
    // ------------------------------------------------------------------------
    begin
      logic [63:0] state_before;
      logic [63:0] state_after;
      time         retrain_time;

      target_access(0, 1'b0, 32'h100, '0, state_before);
      fork
        begin
          send_segment(0, write_segment(64'h0005_0000, 2048, 1, 0, 1'b1));
          send_segment(0, write_segment(64'h0006_0000, 2048, 2, 0, 1'b1));
        end
        begin
          time down_at;
          wait (writes[1].size() >= expected[1].size() + 100);
          target_access(0, 1'b1, 32'h130, 64'd1, read_value);
          wait (!link_up[0]);
          down_at = $time;
          wait (link_up[0] && link_up[1]);
          retrain_time = $time - down_at;
        end
      join
      expect_writes(0, 64'h0005_0000, 2048, 1, 0, expected[1]);
      expect_writes(0, 64'h0006_0000, 2048, 2, 0, expected[1]);
      send_segment(1, write_segment(64'h0007_0000, 512, 0, 0, 1'b1));
      expect_writes(1, 64'h0007_0000, 512, 0, 0, expected[0]);

      fork
        wait (writes[1].size() >= expected[1].size() && writes[0].size() >= expected[0].size());
        #200us;
      join_any
      target_access(0, 1'b0, 32'h100, '0, state_after);
      check(state_after[31:16] == state_before[31:16] + 16'd1 && state_after[4],
            "retrain in mid-traffic brings the link back up");
      $display("  link down for %0t", retrain_time);
      check(retrain_time < 40us, "retrain within the 40 us bound");
      check(same_writes(1, expected[1]), "no write lost or repeated across the retrain");
      check(same_writes(0, expected[0]), "traffic the other way after the retrain");
    end

    // ------------------------------------------------------------------------
    // Receive FIFO overflow in mid-traffic: the data link layer of device 0
    // stops reading, a column meets the full FIFO and the PHY retrains
    // ------------------------------------------------------------------------
    begin
      logic [63:0] state_before;
      logic [63:0] state_after;
      bit          overflowed;

      target_access(0, 1'b0, 32'h100, '0, state_before);
      fork
        send_segment(1, write_segment(64'h000A_0000, 2048, 1, 0, 1'b1));
        begin
          wait (writes[0].size() >= expected[0].size() + 20);
          @(negedge clk_core[0]);
          force g_side[0].u_hostlink.rx_fifo_empty = 1'b1;
          fork
            wait (!link_up[0]);
            #20us;
          join_any
          @(negedge clk_core[0]);
          release g_side[0].u_hostlink.rx_fifo_empty;
        end
      join
      expect_writes(1, 64'h000A_0000, 2048, 1, 0, expected[0]);
      fork
        wait (writes[0].size() >= expected[0].size() && link_up[0] && link_up[1]);
        #200us;
      join_any
      wait_cycles(0, 600);
      target_access(0, 1'b0, 32'h100, '0, state_after);
      overflowed = overflow_count > 0;
      $display("  %0d overflowing columns, %0d cycles from the first to the retrain",
               overflow_count, overflow_delay);
      check(overflowed && state_after[31:16] == state_before[31:16] + 16'd1 && state_after[4],
            "a column pushed into the full receive FIFO retrains the link once");
      check(overflow_delay == 4, "overflow reaches the retrain four cycles after its push");
      check(same_writes(0, expected[0]), "no write lost or repeated across an overflow retrain");
    end

    // ------------------------------------------------------------------------
    // Link reset of one side in mid-traffic: taps kept, nothing lost
    // ------------------------------------------------------------------------
    begin
      time down_at;
      time reset_time;

      fork
        send_segment(1, write_segment(64'h0008_0000, 1024, 1, 0, 1'b1));
        begin
          wait (writes[0].size() >= expected[0].size() + 50);
          @(negedge clk_core[1]);
          rst_link_async[1] = 1'b1;
          down_at = $time;
          #200ns;
          rst_link_async[1] = 1'b0;
          wait (link_up[0] && link_up[1] && !pause_request[0] && !pause_request[1]);
          reset_time = $time - down_at;
        end
      join
      expect_writes(1, 64'h0008_0000, 1024, 1, 0, expected[0]);
      fork
        wait (writes[0].size() >= expected[0].size());
        #100us;
      join_any
      $display("  link reset to session up again in %0t", reset_time);
      check(reset_time < 40us, "link reset recovers within the 40 us bound without a sweep");
      check(same_writes(0, expected[0]), "no write lost or repeated across a link reset");
      check(renewals[0] == 1 && renewals[1] == 1, "a link reset keeps both sessions");
    end

    // ------------------------------------------------------------------------
    // Core reset of one side: new session, the other side renews too
    // ------------------------------------------------------------------------
    begin
      logic [63:0] sessions;

      @(negedge clk_core[1]);
      session_seed[1] = 16'h2002;
      rst_core[1]     = 1'b1;
      repeat (8) @(negedge clk_core[1]);
      rst_core[1]     = 1'b0;
      writes[1].delete();
      expected[1].delete();
      fork
        wait (renewals[0] == 2 && !pause_request[0] && !pause_request[1]);
        #50us;
      join_any
      target_access(0, 1'b0, 32'h108, '0, sessions);
      check(renewals[0] == 2 && sessions[31:16] == 16'h2002 && sessions[15:0] == 16'h1001,
            "core reset renews the session on the other side");
      send_segment(0, write_segment(64'h0009_0000, 128, 0, 0, 1'b1));
      expect_writes(0, 64'h0009_0000, 128, 0, 0, expected[1]);
      fork
        wait (writes[1].size() >= expected[1].size());
        #50us;
      join_any
      check(same_writes(1, expected[1]), "traffic resumes in the new session");
    end

    // ------------------------------------------------------------------------
    // Reconfiguration of one side: the other side still meets a new peer
    // ------------------------------------------------------------------------
    // Device 1 is reset with the session that device 0 remembers as its seed,
    // as the counter restarts after a configuration, and its flag of a first
    // exchange is cleared, as configuration leaves it. Device 0's INIT arrives
    // first (order 0) when device 1's INITs that name no peer are dropped, and
    // device 1's (order 1) when every INIT to device 1 is dropped until device
    // 0 has renewed its session.
    for (int order = 0; order < 2; order++) begin
      logic [63:0] sessions;
      logic [15:0] reused;
      logic [15:0] moved_on;
      int          renewals_before;
      int          advances_before;
      time         renewal_time;
      time         advance_time;

      fork
        wait (!pause_request[0] && !pause_request[1]);
        #50us;
      join_any
      reused          = g_side[1].u_hostlink.own_session;
      moved_on        = (reused == 16'hFFFF) ? 16'd1 : reused + 16'd1;
      renewals_before = renewals[0];
      advances_before = advances[1];
      renewal_time    = 0;
      advance_time    = 0;
      drop_inits[order] = (order == 0) ? DROP_UNNAMED : DROP_ALL;
      @(negedge clk_core[1]);
      session_seed[1] = reused;
      rst_core[1]     = 1'b1;
      g_side[1].u_hostlink.u_dll.exchanged = 1'b0;
      repeat (8) @(negedge clk_core[1]);
      rst_core[1]     = 1'b0;
      writes[1].delete();
      expected[1].delete();
      fork
        begin
          fork
            begin
              wait (renewals[0] > renewals_before);
              renewal_time = $time;
            end
            begin
              wait (advances[1] > advances_before);
              advance_time = $time;
            end
            if (order == 1) begin
              wait (renewals[0] > renewals_before);
              drop_inits[1] = DROP_NONE;
            end
          join
          wait (!pause_request[0] && !pause_request[1]);
        end
        #50us;
      join_any
      drop_inits[order] = DROP_NONE;
      target_access(0, 1'b0, 32'h108, '0, sessions);
      $display("  reconfiguration, order %0d: session %04x moved on to %04x, %0d renewals",
               order, reused, g_side[1].u_hostlink.own_session, renewals[0] - renewals_before);
      check(advances[1] == advances_before + 1 && renewal_time != 0 &&
            (order == 0) == (advance_time < renewal_time) &&
            (order == 0 ? renewals[0] == renewals_before + 1 : renewals[0] >= renewals_before + 2),
            $sformatf("reconfigured side moves its session on once, INIT of device %0d first",
                      order));
      check(renewals[0] > renewals_before && sessions[31:16] == moved_on &&
            g_side[1].u_hostlink.own_session == moved_on &&
            g_side[1].u_hostlink.peer_session == sessions[15:0],
            "the other side meets the reconfigured side as a new peer");
      send_segment(0, write_segment(64'h0009_1000 + 64'(order * 'h100), 128, 0, 0, 1'b1));
      expect_writes(0, 64'h0009_1000 + 64'(order * 'h100), 128, 0, 0, expected[1]);
      fork
        wait (writes[1].size() >= expected[1].size());
        #50us;
      join_any
      check(same_writes(1, expected[1]), "traffic resumes after the reconfiguration");
    end

    // ------------------------------------------------------------------------
    // Lost UPDATE with no later credit movement (model finding M-1)
    // ------------------------------------------------------------------------
    // Every UPDATE and ACK to device 0 is lost until device 1 has drained all
    // that the old limit allowed, so only a repeated UPDATE lets the rest
    // through.
    begin
      int   last_size;
      int   quiet;

      for (int i = 0; i < 20; i++) begin
        expected[1].push_back('{addr: 32'h000A_0000 + 32'(16 * i), data: 64'h5500_0000 + 64'(i)});
        expected[1].push_back('{addr: 32'h000A_0008 + 32'(16 * i), data: 64'(i)});
      end
      drop_updates = 1'b1;
      fork
        for (int i = 0; i < 20; i++) begin
          send_ring(0, 64'h000A_0000 + 64'(16 * i), {64'(i), 64'h5500_0000 + 64'(i)});
        end
        begin
          last_size = -1;
          quiet     = 0;
          while (quiet < 600) begin
            wait_cycles(1, 1);
            if (writes[1].size() == last_size)
              quiet++;
            else begin
              quiet     = 0;
              last_size = writes[1].size();
            end
          end
          drop_updates = 1'b0;
        end
      join
      fork
        wait (writes[1].size() >= expected[1].size());
        #40us;
      join_any
      check(dropped_updates > 0 && last_size < expected[1].size(),
            "UPDATE and ACK words lost while the sender waited for credit");
      check(same_writes(1, expected[1]), "posted writes resume after a lost UPDATE");
    end

    // ------------------------------------------------------------------------
    // Session renewal inside a write segment: the rest is dropped
    // ------------------------------------------------------------------------
    // Device 1 restarts as soon as device 0 has started the first packet of a
    // 4 KiB segment, so every packet of that segment belongs to the old
    // session and none of them may reach device 1 afterwards.
    begin
      int  frees_before;
      int  renewals_before;
      bit  stale;

      frees_before    = slot_frees[0];
      renewals_before = renewals[0];
      fork
        send_segment(0, write_segment(64'h0010_0000, 4096, 1, 0, 1'b1));
        begin
          do @(posedge clk_core[0]); while (!g_side[0].u_hostlink.u_dll.u_tx.packet_start);
          @(negedge clk_core[1]);
          session_seed[1] = 16'h2003;
          rst_core[1]     = 1'b1;
          repeat (8) @(negedge clk_core[1]);
          rst_core[1]     = 1'b0;
          writes[1].delete();
          expected[1].delete();
        end
      join
      fork
        wait (renewals[0] == renewals_before + 1 && !pause_request[0] && !pause_request[1]);
        #50us;
      join_any
      wait_cycles(0, 3000);
      stale = 1'b0;
      foreach (writes[1][i])
        if (writes[1][i].addr >= 32'h0010_0000 && writes[1][i].addr < 32'h0010_1000)
          stale = 1'b1;
      check(renewals[0] == renewals_before + 1 && !stale,
            "no packet of a segment begun in the old session reaches the new peer");
      check(slot_frees[0] == frees_before, "a segment dropped at a renewal frees no slot");

      send_segment(0, write_segment(64'h0011_0000, 256, 2, 0, 1'b1));
      expect_writes(0, 64'h0011_0000, 256, 2, 0, expected[1]);
      fork
        wait (writes[1].size() >= expected[1].size());
        #50us;
      join_any
      check(same_writes(1, expected[1]), "traffic resumes after a renewal inside a segment");
    end

    // ------------------------------------------------------------------------
    // Session renewal inside a control frame: the staging buffer is freed
    // ------------------------------------------------------------------------
    // Only the link frees the control staging buffer, so a control frame
    // dropped at a renewal must still free it, or every later control frame
    // of the port is refused.
    begin
      seg_t control;
      int   frees_before;
      int   renewals_before;
      bit   stale;

      frees_before    = slot_frees[0];
      renewals_before = renewals[0];
      control         = write_segment(64'h0016_0000, 2048, 3, 0, 1'b1);
      control.kind    = SEG_CTRL_RX;
      fork
        send_segment(0, control);
        begin
          do @(posedge clk_core[0]); while (!g_side[0].u_hostlink.u_dll.u_tx.packet_start);
          @(negedge clk_core[1]);
          session_seed[1] = 16'h2006;
          rst_core[1]     = 1'b1;
          repeat (8) @(negedge clk_core[1]);
          rst_core[1]     = 1'b0;
          writes[1].delete();
          expected[1].delete();
        end
      join
      fork
        wait (renewals[0] == renewals_before + 1 && !pause_request[0] && !pause_request[1]);
        #50us;
      join_any
      wait_cycles(0, 3000);
      stale = 1'b0;
      foreach (writes[1][i])
        if (writes[1][i].addr[31:12] == 20'h00160)
          stale = 1'b1;
      check(renewals[0] == renewals_before + 1 && !stale,
            "no packet of a control frame begun in the old session reaches the new peer");
      check(slot_frees[0] == frees_before + 1 && freed_slot[0] == 2'd3,
            "a control frame dropped at a renewal frees the staging buffer");
    end

    // ------------------------------------------------------------------------
    // Session renewal while a header waits with its payload requested
    // ------------------------------------------------------------------------
    // Device 1 is held in reset, so device 0 uses up its non-posted credit and
    // a fifth read waits in the data link layer. The write behind it then
    // waits in its header with the payload already requested when device 1
    // comes back with a new session.
    begin
      seg_t read;
      int   requests_before;
      int   merges_before;
      int   frees_before;
      int   renewals_before;
      bit   waited;
      bit   stale;

      requests_before = requests[1].size();
      merges_before   = merges[0].size();
      frees_before    = slot_frees[0];
      renewals_before = renewals[0];

      @(negedge clk_core[1]);
      session_seed[1] = 16'h2004;
      rst_core[1]     = 1'b1;
      read            = '0;
      read.kind       = SEG_READ_DATA;
      read.length     = 13'd8;
      read.frame_last = 1'b1;
      for (int i = 0; i < 5; i++) begin
        read.host_addr  = 64'h0000_7000 + 64'(8 * i);
        read.buf_slot   = 2'(i);
        read.kind       = i < 4 ? SEG_READ_DATA : SEG_READ_PI;
        send_segment(0, read);
      end
      send_segment(0, write_segment(64'h0012_0000, 256, 2, 0, 1'b1));
      waited = 1'b0;
      repeat (2000) begin
        @(posedge clk_core[0]);
        if (g_side[0].u_hostlink.u_tl_tx.state == g_side[0].u_hostlink.u_tl_tx.S_HEADER0 &&
            g_side[0].u_hostlink.u_tl_tx.request_done)
          waited = 1'b1;
      end
      @(negedge clk_core[1]);
      rst_core[1] = 1'b0;
      writes[1].delete();
      expected[1].delete();
      fork
        wait (renewals[0] == renewals_before + 1 && !pause_request[0] && !pause_request[1]);
        #50us;
      join_any
      wait_cycles(0, 3000);
      stale = 1'b0;
      for (int i = requests_before; i < requests[1].size(); i++)
        if (requests[1][i].addr[31:12] == 20'h00007 || requests[1][i].addr[31:12] == 20'h00120)
          stale = 1'b1;
      check(waited, "write header waits with its payload requested when the session changes");
      check(renewals[0] == renewals_before + 1 && !stale && writes[1].size() == 0,
            "no waiting request of the old session reaches the new peer");
      check(merges[0].size() == merges_before && slot_frees[0] == frees_before,
            "dropped reads and writes leave no completion and free no slot");

      send_segment(0, write_segment(64'h0013_0000, 128, 3, 0, 1'b1));
      expect_writes(0, 64'h0013_0000, 128, 3, 0, expected[1]);
      fork
        wait (writes[1].size() >= expected[1].size());
        #50us;
      join_any
      check(same_writes(1, expected[1]), "traffic resumes after a renewal with a header waiting");
    end

    // ------------------------------------------------------------------------
    // Session renewal with register completions still queued
    // ------------------------------------------------------------------------
    // UPDATE words to device 0 are lost, so device 0 stops inside a write
    // segment for want of posted credit, and its answers to two reads of
    // device 1 stay queued until device 1 restarts.
    begin
      seg_t read;
      int   merges_before;
      int   renewals_before;
      bit   queued;
      bit   stale;

      merges_before   = merges[1].size();
      renewals_before = renewals[0];
      drop_updates    = 1'b1;
      send_segment(0, write_segment(64'h0014_0000, 4096, 0, 0, 1'b1));
      wait_cycles(0, 2000);

      read            = '0;
      read.kind       = SEG_READ_DATA;
      read.length     = 13'd8;
      read.frame_last = 1'b1;
      for (int i = 0; i < 2; i++) begin
        read.host_addr  = 64'h0000_8000 + 64'(8 * i);
        read.buf_slot   = 2'(i);
        send_segment(1, read);
      end
      queued = 1'b0;
      repeat (2000) begin
        @(posedge clk_core[0]);
        if (g_side[0].u_hostlink.u_tl_rx.u_completion_queue.level == 3'd2)
          queued = 1'b1;
      end

      @(negedge clk_core[1]);
      session_seed[1] = 16'h2005;
      rst_core[1]     = 1'b1;
      repeat (8) @(negedge clk_core[1]);
      rst_core[1]     = 1'b0;
      writes[1].delete();
      expected[1].delete();
      drop_updates    = 1'b0;
      fork
        wait (renewals[0] == renewals_before + 1 && !pause_request[0] && !pause_request[1]);
        #50us;
      join_any
      wait_cycles(0, 3000);
      stale = 1'b0;
      foreach (writes[1][i])
        if (writes[1][i].addr[31:12] == 20'h00140)
          stale = 1'b1;
      check(queued, "register completions queued behind a write waiting for credit");
      check(renewals[0] == renewals_before + 1 && merges[1].size() == merges_before && !stale,
            "completions and writes queued in the old session are dropped");

      send_segment(0, write_segment(64'h0015_0000, 64, 1, 0, 1'b1));
      expect_writes(0, 64'h0015_0000, 64, 1, 0, expected[1]);
      fork
        wait (writes[1].size() >= expected[1].size());
        #50us;
      join_any
      check(same_writes(1, expected[1]), "traffic resumes after queued completions were dropped");
    end

    // ------------------------------------------------------------------------
    // Session renewal at several points of a mixed stream
    // ------------------------------------------------------------------------
    // Device 0 is offered a 4 KiB write, a read and a 1 KiB control frame, and
    // device 1 restarts a given number of cycles after the stream begins, so
    // the renewal meets each kind in different states. As a port would, the
    // offer is withdrawn at the renewal. Nothing taken before it may reach
    // device 1 afterwards, a control frame taken frees its staging buffer
    // once, and later traffic arrives intact.
    begin
      int leads [6];
      leads = '{0, 880, 1000, 1200, 1500, 2100};
      for (int k = 0; k < 6; k++) begin
        seg_t stream [3];
        bit   taken [3];
        int   renewals_before;
        int   controls_before;
        int   requests_mark;
        int   clear_state;
        bit   stale;

        renewals_before      = renewals[0];
        controls_before      = control_frees[0];
        requests_mark        = requests[1].size();
        stream[0]            = write_segment(64'h0020_0000 + 64'(k) * 64'h1000, 4096, 1, 0, 1'b1);
        stream[1]            = '0;
        stream[1].kind       = SEG_READ_DATA;
        stream[1].length     = 13'd8;
        stream[1].frame_last = 1'b1;
        stream[1].host_addr  = 64'h0021_0000 + 64'(k) * 64'h1000;
        stream[2]            = write_segment(64'h0022_0000 + 64'(k) * 64'h1000, 1024, 3, 0, 1'b1);
        stream[2].kind       = SEG_CTRL_RX;
        taken                = '{1'b0, 1'b0, 1'b0};
        fork
          for (int n = 0; n < 3; n++) begin
            @(negedge clk_core[0]);
            if (renewals[0] == renewals_before) begin
              seg[0][0]       = stream[n];
              seg_valid[0][0] = 1'b1;
              do @(posedge clk_core[0]);
              while (!seg_ready[0][0] && !session_renewed[0] && renewals[0] == renewals_before);
              taken[n] = seg_ready[0][0];
              @(negedge clk_core[0]);
              seg_valid[0][0] = 1'b0;
            end
          end
          begin
            repeat (leads[k]) @(posedge clk_core[0]);
            @(negedge clk_core[1]);
            session_seed[1] = 16'h2100 + 16'(k);
            rst_core[1]     = 1'b1;
            repeat (8) @(negedge clk_core[1]);
            rst_core[1]     = 1'b0;
            writes[1].delete();
            expected[1].delete();
            requests_mark   = requests[1].size();
            do @(posedge clk_core[0]); while (!session_renewed[0]);
            clear_state = int'(g_side[0].u_hostlink.u_tl_tx.state);
          end
        join
        fork
          wait (!pause_request[0] && !pause_request[1]);
          #50us;
        join_any
        wait_cycles(0, 3000);
        stale = 1'b0;
        foreach (writes[1][i])
          if ((taken[0] && writes[1][i].addr[31:16] == 16'h0020) ||
              (taken[2] && writes[1][i].addr[31:16] == 16'h0022))
            stale = 1'b1;
        for (int i = requests_mark; i < requests[1].size(); i++)
          if (taken[1] && requests[1][i].addr[31:16] == 16'h0021)
            stale = 1'b1;

        send_segment(0, write_segment(64'h0030_0000 + 64'(k) * 64'h1000, 256, 2, 0, 1'b1));
        expect_writes(0, 64'h0030_0000 + 64'(k) * 64'h1000, 256, 2, 0, expected[1]);
        fork
          wait (writes[1].size() >= expected[1].size());
          #50us;
        join_any
        $display("  restart %0d cycles into the stream: taken %0d%0d%0d, state %0d at the clear",
                 leads[k], taken[0], taken[1], taken[2], clear_state);
        check(renewals[0] == renewals_before + 1 && !stale &&
              control_frees[0] == controls_before + int'(taken[2]) && same_writes(1, expected[1]),
              $sformatf("restart %0d cycles into a mixed stream: nothing stale, traffic resumes",
                        leads[k]));
      end
    end

    // ------------------------------------------------------------------------
    // Completion entry words after idle cycles
    // ------------------------------------------------------------------------
    // The header of an entry's packet leaves before its words reach the link.
    // A write offered on port 1 during the wait goes after the entry's packet
    // and is never taken as one of its words. The longest gap outlasts the
    // replay timer of the data link layer.
    begin
      int           gaps [5][2];
      logic [127:0] entry;
      logic [63:0]  address;
      logic [63:0]  other;
      bit           sent;

      gaps = '{'{1, 1}, '{9, 0}, '{0, 13}, '{150, 70}, '{5000, 5}};
      sent = 1'b0;
      fork
        begin
          for (int k = 0; k < 5; k++) begin
            address = 64'h0050_0000 + 64'(k) * 64'h40;
            other   = 64'h0051_0000 + 64'(k) * 64'h1000;
            entry   = {64'h8899_AABB_CCDD_EE00 + 64'(k), 64'h0011_2233_4455_6600 + 64'(k)};
            expect_ring(address, entry, expected[1]);
            expect_writes(0, other, 64, 3, 0, expected[1]);
            fork
              send_ring(0, address, entry, gaps[k][0], gaps[k][1]);
              begin
                repeat (4) @(negedge clk_core[0]);
                send_segment(0, write_segment(other, 64, 3, 0, 1'b1), 1);
              end
            join
          end
          sent = 1'b1;
        end
        #200us;
      join_any
      fork
        wait (writes[1].size() >= expected[1].size());
        #50us;
      join_any
      wait_cycles(0, 600);
      check(sent && same_writes(1, expected[1]) && g_side[0].u_hostlink.u_dll.replay_empty,
            "entry words after idle cycles: intact, a write of port 1 behind each, all acknowledged");
    end

    // ------------------------------------------------------------------------
    // Session renewal inside a completion entry
    // ------------------------------------------------------------------------
    // The entry has been taken, and for odd cases its first word too, when
    // device 1 restarts. The rest is held back and never offered, as the
    // segment stages drop it, except that in cases 2 and 3 the next word is
    // still offered in the cycle of the change. Traffic of the new session is
    // offered from the cycle after the change: a write on port 0, an entry
    // and a write on port 1.
    for (int k = 0; k < 4; k++) begin
      logic [127:0] entry;
      logic [127:0] fresh;
      logic [63:0]  address;
      int           renewals_before;
      int           packets;
      int           waited;
      int           clear_state;
      bit           early;
      bit           late_taken;
      bit           sent;
      bit           stale;

      renewals_before = renewals[0];
      address         = 64'h0060_0000 + 64'(k) * 64'h100;
      entry           = {64'hDEAD_0000_0000_0000 + 64'(k), 64'hBEEF_0000_0000_0000 + 64'(k)};
      fresh           = {64'h7777_0000_0000_0000 + 64'(k), 64'h6666_0000_0000_0000 + 64'(k)};
      packets         = 0;
      fork
        begin
          @(negedge clk_core[0]);
          offer_segment(0, ring_segment(address));
          if (k % 2 == 1)
            offer_segment(0, ring_word(entry[63:0]));
          seg_valid[0][0] = 1'b0;
        end
        repeat (300) begin
          @(posedge clk_core[0]);
          if (g_side[0].u_hostlink.u_dll.u_tx.packet_start)
            packets++;
        end
      join
      early = 1'b0;
      foreach (writes[1][i])
        if (writes[1][i].addr == 32'(address))
          early = 1'b1;

      @(negedge clk_core[1]);
      session_seed[1] = 16'h2200 + 16'(k);
      rst_core[1]     = 1'b1;
      repeat (8) @(negedge clk_core[1]);
      rst_core[1]     = 1'b0;
      writes[1].delete();
      expected[1].delete();

      waited = 0;
      while (!session_renewed[0] && waited < 5000) begin
        @(negedge clk_core[0]);
        waited++;
      end
      clear_state = int'(g_side[0].u_hostlink.u_tl_tx.state);
      late_taken  = 1'b0;
      if (k >= 2) begin
        seg[0][0]       = ring_word(k == 2 ? entry[63:0] : entry[127:64]);
        seg_valid[0][0] = 1'b1;
        @(posedge clk_core[0]);
        late_taken = seg_ready[0][0];
        @(negedge clk_core[0]);
        seg_valid[0][0] = 1'b0;
      end

      expect_writes(0, 64'h0061_0000 + 64'(k) * 64'h1000, 64, 2, 0, expected[1]);
      expect_ring(address + 64'h10, fresh, expected[1]);
      expect_writes(0, 64'h0062_0000 + 64'(k) * 64'h1000, 64, 1, 0, expected[1]);
      sent = 1'b0;
      fork
        begin
          send_segment(0, write_segment(64'h0061_0000 + 64'(k) * 64'h1000, 64, 2, 0, 1'b1));
          send_ring(0, address + 64'h10, fresh);
          send_segment(0, write_segment(64'h0062_0000 + 64'(k) * 64'h1000, 64, 1, 0, 1'b1), 1);
          sent = 1'b1;
        end
        #60us;
      join_any
      fork
        wait (writes[1].size() >= expected[1].size());
        #20us;
      join_any
      wait_cycles(0, 600);
      stale = 1'b0;
      foreach (writes[1][i])
        if (writes[1][i].addr[31:4] == address[31:4])
          stale = 1'b1;
      $display("  entry cut %0d: renewal after %0d cycles, state %0d at the clear, %0d packets",
               k, waited, clear_state, packets);
      check(packets == 1 && !early && waited < 5000 && renewals[0] == renewals_before + 1,
            $sformatf("entry cut %0d: header sent, entry not delivered, session renewed", k));
      if (k >= 2)
        check(!late_taken, $sformatf("entry cut %0d: word offered at the change not taken", k));
      check(sent && !stale && same_writes(1, expected[1]) &&
            g_side[0].u_hostlink.u_dll.replay_empty,
            $sformatf("entry cut %0d: nothing of it arrives, later traffic intact and acknowledged", k));
    end

    // ------------------------------------------------------------------------
    // Completions with a bad LCRC or repeated: NAK, replay, merged once
    // ------------------------------------------------------------------------
    // Eight reads first move the completion ring of device 0 away from its
    // origin. In each of five batches of four reads one three-column CPL is
    // then broken by a flipped bit in its header, payload or LCRC, and the
    // completions behind it in the batch arrive ahead of the expected number.
    // Device 1 answers in request order, so the merge writes follow the
    // reads. In the sixth batch the ACK and INIT words to device 1 are lost
    // until it replays on its timer, so device 0 receives accepted
    // completions a second time. A batch whose merge writes do not all
    // arrive ends the case, because device 0 may no longer take packets.
    begin
      int           cuts [5][3];
      int           columns [5];
      merge_write_t wanted [$];
      int           merges_before;
      int           errors_before;
      int           broken_before;
      int           duplicates_before;
      logic [63:0]  naks_before;
      logic [63:0]  naks_after;
      logic [63:0]  naks_final;
      logic [63:0]  replays_before;
      logic [63:0]  replays_after;
      logic [63:0]  replays_final;
      bit           sent;
      bit           stuck;
      bit           every_cut;
      bit           every_duplicate;
      bit           replayed;
      int           waited;
      time          case_start;

      case_start        = $time;
      merges_before     = merges[0].size();
      errors_before     = read_errors[0].size();
      broken_before     = broken_completions.size();
      duplicates_before = duplicate_completions.size();
      columns           = '{0, 0, 0, 0, 0};
      replayed          = 1'b0;
      waited            = 0;
      target_access(0, 1'b0, 32'h110, '0, naks_before);
      target_access(1, 1'b0, 32'h110, '0, replays_before);

      // Ring moved on
      expect_reads(0, 8, wanted);
      send_reads(0, 8, sent);
      fork
        wait (merges[0].size() >= merges_before + wanted.size());
        #40us;
      join_any
      stuck = !sent || merges[0].size() < merges_before + wanted.size();
      check(same_merges(merges_before, wanted) && broken_completions.size() == broken_before,
            "eight reads answered before the first broken completion");

      // Broken completions, as completions passed first, column and bit
      cuts = '{'{0, 1, 67}, '{1, 2, 13}, '{2, 2, 33}, '{1, 0, 36}, '{3, 1, 95}};
      for (int k = 0; k < 5 && !stuck; k++) begin
        expect_reads(8 + 4 * k, 4, wanted);
        fork
          corrupt_completion(cuts[k][0], cuts[k][1], cuts[k][2], 4000, columns[k]);
          send_reads(8 + 4 * k, 4, sent);
        join
        fork
          wait (merges[0].size() >= merges_before + wanted.size());
          #40us;
        join_any
        stuck = !sent || merges[0].size() < merges_before + wanted.size();
        if (stuck)
          $display("  batch %0d: %0d of %0d merge writes, device 0 no longer answered", k + 1,
                   merges[0].size() - merges_before, wanted.size());
      end
      wait_cycles(0, 600);
      target_access(0, 1'b0, 32'h110, '0, naks_after);
      target_access(1, 1'b0, 32'h110, '0, replays_after);
      every_cut = broken_completions.size() == broken_before + 5;
      for (int k = 0; k < 5; k++) begin
        $display("  cut %0d: completion %0d of its batch, column %0d, bit %0d, %0d columns", k,
                 cuts[k][0] + 1, cuts[k][1], cuts[k][2], columns[k]);
        if (columns[k] != 3 || (every_cut && broken_completions[broken_before + k] != 3))
          every_cut = 1'b0;
      end
      $display("  %0d NAKs from device 0, %0d replays at device 1",
               naks_after[15:0] - naks_before[15:0], replays_after[31:16] - replays_before[31:16]);
      check(every_cut, "five three-column completions broken and failed on their LCRC");
      check(naks_after[15:0] == naks_before[15:0] + 16'd5, "one NAK for each broken completion");
      check(replays_after[31:16] == replays_before[31:16] + 16'd5 &&
            duplicate_completions.size() == duplicates_before,
            "each NAK replays from the broken completion on, nothing earlier");
      check(!stuck && same_merges(merges_before, wanted) && read_errors[0].size() == errors_before,
            "completions around broken ones merged once, in order, with their data");

      // Duplicates of accepted completions
      if (!stuck) begin
        drop_acks     = 1'b1;
        drop_inits[1] = DROP_ALL;
        expect_reads(28, 4, wanted);
        send_reads(28, 4, sent);
        while (!replayed && waited < 8000) begin
          @(posedge clk_core[1]);
          replayed = g_side[1].u_hostlink.u_dll.count_replay;
          waited++;
        end
        drop_acks     = 1'b0;
        drop_inits[1] = DROP_NONE;
        fork
          wait (merges[0].size() >= merges_before + wanted.size() &&
                g_side[1].u_hostlink.u_dll.replay_empty);
          #40us;
        join_any
        stuck = !sent || merges[0].size() < merges_before + wanted.size();
      end
      wait_cycles(0, 600);
      target_access(0, 1'b0, 32'h110, '0, naks_final);
      target_access(1, 1'b0, 32'h110, '0, replays_final);
      $display("  timer replay after %0d cycles of device 1, %0d duplicates at device 0",
               waited, duplicate_completions.size() - duplicates_before);
      every_duplicate = duplicate_completions.size() == duplicates_before + 4;
      for (int i = duplicates_before; i < duplicate_completions.size(); i++)
        if (duplicate_completions[i] != 3)
          every_duplicate = 1'b0;
      check(replayed && every_duplicate && replays_final[31:16] == replays_after[31:16] + 16'd1 &&
            naks_final[15:0] == naks_after[15:0],
            "accepted completions replayed on the timer arrive as duplicates, no NAK");
      check(!stuck && same_merges(merges_before, wanted) &&
            g_side[1].u_hostlink.u_dll.replay_empty,
            "duplicate completions dropped, each merged once and acknowledged");

      // Later reads
      if (!stuck) begin
        expect_reads(32, 4, wanted);
        send_reads(32, 4, sent);
        fork
          wait (merges[0].size() >= merges_before + wanted.size());
          #40us;
        join_any
        stuck = !sent;
        wait_cycles(0, 600);
      end
      $display("  %0d reads in %0t", wanted.size(), $time - case_start);
      check(!stuck && same_merges(merges_before, wanted) &&
            read_errors[0].size() == errors_before &&
            g_side[0].u_hostlink.u_dll.replay_empty && g_side[1].u_hostlink.u_dll.replay_empty,
            "reads after broken and duplicate completions answered once and in order");
    end
