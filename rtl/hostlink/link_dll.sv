// ============================================================================
// link_dll.sv : data link layer, sessions, acknowledgements and credits
// ============================================================================

module link_dll (
  input  logic         clk,              // clk_core
  // The simulation-only checks also read the reset, to skip its cycles
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [15:0]  session_seed,
  input  logic         phy_up,

  // Column FIFOs of the PHYs
  output logic         tx_push,
  output logic [108:0] tx_data,
  input  logic [4:0]   tx_level,
  input  logic         rx_empty,
  input  logic [108:0] rx_column,
  output logic         rx_pop,

  // Transaction layer, transmit
  input  logic         tlp_valid,
  output logic         tlp_ready,
  input  logic [63:0]  tlp_data,
  input  logic         tlp_first,
  input  logic         tlp_last,
  input  logic [1:0]   tlp_class,
  input  logic [12:0]  tlp_payload,
  input  logic [8:0]   tlp_units,

  // Transaction layer, receive
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [95:0]  rx_data,
  output logic         rx_first,
  output logic         rx_completion,
  output logic         rx_request,
  output logic         rx_last,
  output logic         rx_good,
  output logic         rx_abort,
  input  logic         free_posted,
  input  logic [8:0]   free_posted_units,
  input  logic         free_nonposted,

  // Status
  output logic         session_clear,
  output logic         session_advance,
  output logic         retrain_request,
  output logic         pause_request,
  output logic [15:0]  own_session,
  output logic [15:0]  peer_session,
  output logic         count_nak,
  output logic         count_replay,
  output logic         count_bad_control
);

  localparam logic [1:0] CLASS_POSTED    = 2'd0;
  localparam logic [1:0] CLASS_NONPOSTED = 2'd1;

  localparam logic [7:0] WORD_ACK    = 8'h00;
  localparam logic [7:0] WORD_NAK    = 8'h10;
  localparam logic [7:0] WORD_UPDATE = 8'h20;
  localparam logic [7:0] WORD_INIT   = 8'h30;

  // Receive queue capacities advertised as credit
  localparam int POSTED_HEADERS    = 16;
  localparam int POSTED_UNITS      = 224;
  localparam int NONPOSTED_HEADERS = 4;

  localparam int REPLAY_CYCLES = 4096;
  localparam int REPLAY_LIMIT  = 4;      // the fourth replay without progress retrains
  localparam int INIT_CYCLES   = 96;     // 64 columns, during the exchange
  localparam int INIT_UP       = 1350;   // from the last INIT sent, in the up state
  localparam int ACK_CYCLES    = 204;    // 136 columns, under 256 behind the longest wait
  localparam int ACK_PACKETS   = 8;
  localparam int UPDATE_CYCLES = 204;    // freed credit waits as long as an ACK
  localparam int UPDATE_GAP    = 32;     // between UPDATEs once half the credit waits
  localparam int UPDATE_UP     = 1350;   // from the last limits sent
  localparam int PAUSE_CYCLES  = 1024;

  typedef enum logic [1:0] {
    PH_DOWN,
    PH_EXCHANGE,
    PH_UP
  } phase_e;

  phase_e phase;

  // ==========================================================================
  // Packet words from the transaction layer
  // ==========================================================================
  // A two-entry register slice, so neither the words nor the ready pass
  // combinationally between the layers.
  localparam int BEAT_BITS = 64 + 1 + 1 + 2 + 13 + 9;

  logic                 main_valid;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] main_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic [BEAT_BITS-1:0] in_beat;
  logic                 beat_valid;
  logic                 beat_ready;
  logic [63:0]          beat_data;
  logic                 beat_first;
  logic                 beat_last;
  logic [1:0]           beat_class;
  logic [12:0]          beat_payload;
  logic [8:0]           beat_units;

  assign in_beat    = {tlp_data, tlp_first, tlp_last, tlp_class, tlp_payload, tlp_units};
  assign tlp_ready  = !skid_valid;
  assign beat_valid = main_valid;
  assign {beat_data, beat_first, beat_last, beat_class, beat_payload, beat_units} = main_beat;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_valid && beat_ready) begin
      if (skid_valid)
        skid_valid <= 1'b0;
      else
        main_valid <= tlp_valid;
    end else if (!main_valid)
      main_valid <= tlp_valid;
    else if (tlp_valid && !skid_valid)
      skid_valid <= 1'b1;

  always_ff @(posedge clk) begin
    if (main_valid && beat_ready)
      main_beat <= skid_valid ? skid_beat : in_beat;
    else if (!main_valid)
      main_beat <= in_beat;
    if (main_valid && !beat_ready && !skid_valid)
      skid_beat <= in_beat;
  end

  // ==========================================================================
  // Receive and transmit halves
  // ==========================================================================
  logic        replay_empty;
  logic        out_valid;
  logic        out_last;
  logic        out_abort;
  logic        out_intact;
  logic [11:0] out_seq;
  logic        control_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] control_bytes;            // bytes 7 and 8 are spare in every word
  /* verilator lint_on UNUSEDSIGNAL */
  logic        control_bad;

  link_dll_rx u_rx (
    .clk            (clk),
    .rst            (rst),
    .phy_up         (phy_up),
    .fifo_empty     (rx_empty),
    .fifo_column    (rx_column),
    .fifo_pop       (rx_pop),
    .out_valid      (out_valid),
    .out_ready      (rx_ready),
    .out_data       (rx_data),
    .out_first      (rx_first),
    .out_completion (rx_completion),
    .out_request    (rx_request),
    .out_last       (out_last),
    .out_abort      (out_abort),
    .out_intact     (out_intact),
    .out_seq        (out_seq),
    .control_valid  (control_valid),
    .control_bytes  (control_bytes),
    .control_bad    (control_bad)
  );

  logic        start_allowed;
  logic        packet_start;
  logic        clear;
  logic        clear_next;
  logic        clear_tx;
  logic        purge;
  logic [11:0] purge_to;
  logic        purge_progress;
  logic        replay;
  logic        word_valid;
  logic        word_hold;
  logic [71:0] word_bytes;
  logic        word_taken;

  link_dll_tx u_tx (
    .clk            (clk),
    .rst            (rst),
    .tlp_valid      (beat_valid),
    .tlp_ready      (beat_ready),
    .tlp_data       (beat_data),
    .tlp_first      (beat_first),
    .tlp_last       (beat_last),
    .tlp_payload    (beat_payload),
    .start_allowed  (start_allowed),
    .packet_start   (packet_start),
    .clear          (clear_tx),
    .clear_next     (clear_next),
    .purge          (purge),
    .purge_to       (purge_to),
    .purge_progress (purge_progress),
    .replay         (replay),
    .send_enable    (phase == PH_UP),
    .send_enable_any(phase != PH_DOWN),
    .replay_empty   (replay_empty),
    .control_valid  (word_valid),
    .control_hold   (word_hold),
    .control_bytes  (word_bytes),
    .control_taken  (word_taken),
    .column_push    (tx_push),
    .column_data    (tx_data),
    .column_level   (tx_level)
  );

  // ==========================================================================
  // Received control words
  // ==========================================================================
  logic [7:0]  word_type;
  logic [11:0] word_seq;
  logic [15:0] init_own;
  logic [11:0] init_expected;
  logic        got_ack;
  logic        got_nak;
  logic        got_update;
  logic        got_init;
  logic        session_match;
  logic        advance_next;

  // Received words are registered before they are decoded
  logic        word_valid_q;
  logic [55:0] word_q;
  logic        own_match;
  logic        peer_match;
  logic        peer_none;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      word_valid_q <= 1'b0;
    else
      word_valid_q <= control_valid;

  always_ff @(posedge clk) begin
    word_q     <= control_bytes[55:0];
    own_match  <= {control_bytes[31:24], control_bytes[39:32]} == own_session;
    peer_match <= {control_bytes[15:8], control_bytes[23:16]} == peer_session;
    peer_none  <= peer_session == 16'd0;
  end

  assign word_type     = word_q[7:0];
  assign word_seq      = {word_q[11:8], word_q[23:16]};
  assign init_own      = {word_q[15:8], word_q[23:16]};
  assign init_expected = {word_q[43:40], word_q[55:48]};

  assign got_ack    = word_valid_q && word_type == WORD_ACK    && phase == PH_UP;
  assign got_init   = word_valid_q && word_type == WORD_INIT   && phase != PH_DOWN;

  // Set by the first exchange completed after configuration and kept across
  // core resets. Before it, a peer may still remember a session of an
  // earlier configuration, whose counter started from the same value.
  /* verilator lint_off PROCASSINIT */
  logic exchanged = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // While no peer session is held, nothing matches. An INIT that then names
  // the own session before the first exchange may come from such a peer, so
  // the own session moves on instead of completing, and the next INIT shows
  // that peer a new side.
  assign session_match = own_match && peer_match && !peer_none;
  assign advance_next  = got_init && own_match && peer_none && !exchanged;

  // An INIT from a new peer, or one that no longer knows this side, clears
  // the data link layer. An INIT that names both sessions completes the
  // exchange, which purges up to the peer's expected number and replays.
  // The effects of a word are registered and act one cycle after it is
  // decoded, which keeps the clear off the packet acceptance paths. A word
  // right behind it is still judged in the old phase, and a word dropped that
  // way is covered by the repeats of INIT and UPDATE and by replay.
  logic        complete;
  logic        advance;
  logic [15:0] new_peer;
  logic [27:0] update_limits;

  // The transmit half has its own copy of the clear, so the copies each
  // reach a smaller group of registers. Both copies carry keep, or synthesis
  // merges them.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      clear <= 1'b0;
    else
      clear <= clear_next;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      clear_tx <= 1'b0;
    else
      clear_tx <= clear_next;

  assign clear_next = got_init && !session_match;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      complete   <= 1'b0;
      advance    <= 1'b0;
      purge      <= 1'b0;
      got_nak    <= 1'b0;
      got_update <= 1'b0;
    end else begin
      complete   <= got_init && !advance_next &&
                    ((!session_match && own_match) || (session_match && phase == PH_EXCHANGE));
      advance    <= advance_next;
      purge      <= got_ack || (word_valid_q && word_type == WORD_NAK && phase == PH_UP) ||
                    (got_init && session_match);
      got_nak    <= word_valid_q && word_type == WORD_NAK && phase == PH_UP;
      got_update <= word_valid_q && (word_type == WORD_UPDATE || word_type == WORD_ACK) && phase == PH_UP;
    end

  always_ff @(posedge clk) begin
    purge_to      <= (word_type == WORD_INIT) ? init_expected : word_seq + 12'd1;
    new_peer      <= init_own;
    if (word_type == WORD_ACK)
      update_limits <= {word_q[31:24], word_q[35:32], word_q[47:40], word_q[55:48]};
    else
      update_limits <= {word_q[15:8], word_q[19:16], word_q[31:24], word_q[39:32]};
  end

  // ==========================================================================
  // Phase and sessions
  // ==========================================================================
  // The own session comes from a counter outside the core reset and is held
  // from the first cycle after the reset. An advance here is also sent to
  // the counter, so the next core reset moves on from the advanced value.
  logic session_taken;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase         <= PH_DOWN;
      own_session   <= '0;
      peer_session  <= '0;
      session_taken <= 1'b0;
    end else begin
      if (!session_taken) begin
        own_session   <= (session_seed == 16'd0) ? 16'd1 : session_seed;
        session_taken <= 1'b1;
      end else if (advance)
        own_session <= (own_session == 16'hFFFF) ? 16'd1 : own_session + 16'd1;

      if (!phy_up)
        phase <= PH_DOWN;
      else if (phase == PH_DOWN)
        phase <= PH_EXCHANGE;
      else begin
        if (clear) begin
          peer_session <= new_peer;
          phase        <= PH_EXCHANGE;
        end
        if (complete)
          phase <= PH_UP;
      end
    end

  always_ff @(posedge clk)
    if (complete)
      exchanged <= 1'b1;

  assign session_clear   = clear;
  assign session_advance = advance;

  // ==========================================================================
  // Packet verdicts
  // ==========================================================================
  logic [11:0] rx_next;
  logic [11:0] distance;
  logic        verdict;
  logic        accept;
  logic        nak_sent;
  logic        nak_due;
  logic        ack_due;
  logic [3:0]  accepted;
  logic [7:0]  ack_timer;
  logic        accept_now;
  logic        accept_held;

  assign rx_valid = out_valid;
  assign rx_last  = out_last;
  assign rx_abort = out_abort;
  assign distance = out_seq - rx_next;
  assign verdict  = out_valid && rx_ready && out_last;
  assign accept   = phase == PH_UP && !out_abort && out_intact && out_seq == rx_next;
  assign rx_good  = accept;

  // An ACK carries the sequence number registered a cycle before it is
  // taken, so a packet accepted in that cycle or in the take cycle is not
  // covered by it. Such a packet stays counted when the ACK is taken, and
  // its timer starts from its own verdict.
  assign accept_now = verdict && accept;

  // ==========================================================================
  // Control words to send
  // ==========================================================================
  logic [10:0] init_timer;
  logic        init_due;
  logic        update_due;
  logic        update_force;
  logic [10:0] update_timer;
  logic [7:0]  update_age;
  logic        moved;
  logic        half_waiting;
  logic [7:0]  limit_headers;
  logic [11:0] limit_units;
  logic [7:0]  limit_nonposted;
  logic [31:0] advertised;
  logic [31:0] advertised_sent;
  logic [31:0] word_limits;
  logic        ack_wanted;
  logic        word_wanted;
  logic [7:0]  taken_type;

  assign advertised      = {limit_headers, limit_units, 4'd0, limit_nonposted};

  // Freed credit is gathered into one UPDATE, and sent at once only when
  // half of a limit waits, so a burst of the peer's writes never stalls.
  // moved and half_waiting are a cycle late. They only count together with
  // the age and gap timers, which restart with every word that carries the
  // limits, so they never add an UPDATE. The age runs one short to make up
  // for the late moved, and only the half-waiting case can go out a cycle
  // later.
  // An UPDATE is repeated even when the limits have not moved, so one that
  // is lost cannot hold the peer's credit back for good.
  // The timer and age compares are kept as flags beside the counters
  logic timer_full;
  logic gap_open;
  logic age_due;

  assign update_due      = update_force || timer_full ||
                           (moved && (age_due || (half_waiting && gap_open)));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (timer_full != (update_timer == 11'(UPDATE_UP - 1)) ||
                 gap_open != (update_timer >= 11'(UPDATE_GAP - 1)) ||
                 age_due != (update_age == 8'(UPDATE_CYCLES - 2))))
      $error("link_dll: UPDATE timer flags differ from the counters");
`endif

  // Every ACK carries the limits, so an UPDATE that falls due while packets
  // wait to be acknowledged goes out as an ACK and one word serves both.
  assign ack_wanted = ack_due || (update_due && accepted != 4'd0);

  // While a word is wanted no packet starts, also in the cycle after a take
  // in which the next word is not yet offered. Otherwise a packet could
  // slip in ahead of every waiting word in turn, and INIT, ACK and the
  // limits would each wait behind a packet of their own.
  assign word_wanted = (phase == PH_UP && (nak_due || ack_wanted || update_due)) ||
                       (phase != PH_DOWN && init_due);

  // The chosen word is registered and not offered again in the cycle after
  // it was taken, so it is never sent twice.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid <= 1'b0;
      word_hold  <= 1'b0;
      taken_type <= '0;
    end else begin
      word_valid <= !word_taken && word_wanted;
      word_hold  <= word_wanted;
      if (phase == PH_UP && nak_due)
        taken_type <= WORD_NAK;
      else if (phase == PH_UP && ack_wanted)
        taken_type <= WORD_ACK;
      else if (phase == PH_UP && update_due)
        taken_type <= WORD_UPDATE;
      else
        taken_type <= WORD_INIT;
    end

  // The limits are registered with the word, so the ones recorded as sent
  // are exactly the ones it carries.
  always_ff @(posedge clk) begin
    word_bytes  <= '0;
    word_limits <= advertised;
    if (phase == PH_UP && (nak_due || ack_wanted)) begin
      word_bytes[7:0]   <= nak_due ? WORD_NAK : WORD_ACK;
      word_bytes[15:8]  <= {4'd0, 4'((rx_next - 12'd1) >> 8)};
      word_bytes[23:16] <= 8'(rx_next - 12'd1);
      if (!nak_due) begin
        word_bytes[31:24] <= limit_headers;
        word_bytes[39:32] <= {4'd0, limit_units[11:8]};
        word_bytes[47:40] <= limit_units[7:0];
        word_bytes[55:48] <= limit_nonposted;
      end
    end else if (phase == PH_UP && update_due) begin
      word_bytes[7:0]   <= WORD_UPDATE;
      word_bytes[15:8]  <= limit_headers;
      word_bytes[23:16] <= {4'd0, limit_units[11:8]};
      word_bytes[31:24] <= limit_units[7:0];
      word_bytes[39:32] <= limit_nonposted;
    end else begin
      word_bytes[7:0]   <= WORD_INIT;
      word_bytes[15:8]  <= own_session[15:8];
      word_bytes[23:16] <= own_session[7:0];
      word_bytes[31:24] <= peer_session[15:8];
      word_bytes[39:32] <= peer_session[7:0];
      word_bytes[47:40] <= {4'd0, rx_next[11:8]};
      word_bytes[55:48] <= rx_next[7:0];
    end
  end

  // ==========================================================================
  // Receive bookkeeping
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_next         <= '0;
      nak_sent        <= 1'b0;
      nak_due         <= 1'b0;
      ack_due         <= 1'b0;
      accepted        <= '0;
      ack_timer       <= '0;
      accept_held     <= 1'b0;
      init_timer      <= '0;
      init_due        <= 1'b0;
      update_force    <= 1'b0;
      update_timer    <= '0;
      update_age      <= '0;
      timer_full      <= 1'b0;
      gap_open        <= 1'b0;
      age_due         <= 1'b0;
      advertised_sent <= '0;
      moved           <= 1'b0;
      half_waiting    <= 1'b0;
      limit_headers   <= 8'(POSTED_HEADERS);
      limit_units     <= 12'(POSTED_UNITS);
      limit_nonposted <= 8'(NONPOSTED_HEADERS);
    end else if (clear) begin
      rx_next         <= '0;
      nak_sent        <= 1'b0;
      nak_due         <= 1'b0;
      ack_due         <= 1'b0;
      accepted        <= '0;
      ack_timer       <= '0;
      accept_held     <= 1'b0;
      update_force    <= complete;
      update_age      <= '0;
      age_due         <= 1'b0;
      advertised_sent <= '0;
      moved           <= 1'b0;
      half_waiting    <= 1'b0;
      limit_headers   <= 8'(POSTED_HEADERS);
      limit_units     <= 12'(POSTED_UNITS);
      limit_nonposted <= 8'(NONPOSTED_HEADERS);
    end else begin
      // Packet verdicts
      accept_held <= accept_now;
      if (verdict && phase == PH_UP) begin
        if (accept) begin
          rx_next  <= rx_next + 12'd1;
          nak_sent <= 1'b0;
          accepted <= accepted + 4'd1;
        end else if (out_abort || !out_intact || distance < 12'd2048) begin
          if (!nak_sent) begin
            nak_due  <= 1'b1;
            nak_sent <= 1'b1;
          end
        end else begin
          ack_due <= 1'b1;
        end
      end

      // Coalesced ACK, at least every eight packets and soon after the first
      if (accepted != 4'd0 && ack_timer != 8'(ACK_CYCLES))
        ack_timer <= ack_timer + 8'd1;
      if (accepted >= 4'(ACK_PACKETS) || ack_timer == 8'(ACK_CYCLES))
        ack_due <= 1'b1;

      // INIT every 64 columns during the exchange, and still now and then in
      // the up state, so a peer that missed the exchange can complete it. In
      // the up state the timer waits at its end until the INIT is sent and
      // restarts from the take.
      if (phase == PH_DOWN) begin
        init_timer <= '0;
        init_due   <= 1'b0;
      end else if (phase == PH_EXCHANGE && init_timer >= 11'(INIT_CYCLES - 1)) begin
        init_timer <= '0;
        init_due   <= 1'b1;
      end else if (init_timer == 11'(INIT_UP - 1))
        init_due   <= 1'b1;
      else
        init_timer <= init_timer + 11'd1;

      if (update_timer != 11'(UPDATE_UP - 1))
        update_timer <= update_timer + 11'd1;
      if (!moved)
        update_age <= '0;
      else if (update_age != 8'(UPDATE_CYCLES - 2))
        update_age <= update_age + 8'd1;
      timer_full <= update_timer >= 11'(UPDATE_UP - 2);
      gap_open   <= update_timer >= 11'(UPDATE_GAP - 2);
      age_due    <= moved && update_age >= 8'(UPDATE_CYCLES - 3);
      if (complete)
        update_force <= 1'b1;

      // Credit freed by the transaction layer
      if (free_posted) begin
        limit_headers <= limit_headers + 8'd1;
        limit_units   <= limit_units + 12'(free_posted_units);
      end
      if (free_nonposted)
        limit_nonposted <= limit_nonposted + 8'd1;

      moved        <= advertised != advertised_sent;
      half_waiting <= 8'(limit_headers - advertised_sent[31:24]) >= 8'(POSTED_HEADERS / 2) ||
                      12'(limit_units - advertised_sent[23:12]) >= 12'(POSTED_UNITS / 2) ||
                      8'(limit_nonposted - advertised_sent[7:0]) >= 8'(NONPOSTED_HEADERS / 2);

      if (word_taken) begin
        unique case (taken_type)
          WORD_NAK: nak_due <= 1'b0;
          WORD_ACK: begin
            ack_due         <= 1'b0;
            accepted        <= 4'(accept_held) + 4'(accept_now);
            ack_timer       <= {7'd0, accept_held};
            update_force    <= 1'b0;
            update_timer    <= '0;
            update_age      <= '0;
            timer_full      <= 1'b0;
            gap_open        <= 1'b0;
            age_due         <= 1'b0;
            advertised_sent <= word_limits;
          end
          WORD_UPDATE: begin
            update_force    <= 1'b0;
            update_timer    <= '0;
            update_age      <= '0;
            timer_full      <= 1'b0;
            gap_open        <= 1'b0;
            age_due         <= 1'b0;
            advertised_sent <= word_limits;
          end
          default: begin
            init_due <= 1'b0;
            if (phase == PH_UP)
              init_timer <= '0;
          end
        endcase
      end
    end

  // Counter events are registered for the register block
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_nak         <= 1'b0;
      count_bad_control <= 1'b0;
    end else begin
      count_nak         <= word_taken && taken_type == WORD_NAK;
      count_bad_control <= control_bad;
    end

  // ==========================================================================
  // Credits of the peer's receive queues
  // ==========================================================================
  logic [7:0]  used_headers;
  logic [11:0] used_units;
  logic [7:0]  used_nonposted;
  logic [7:0]  peer_headers;
  logic [11:0] peer_units;
  logic [7:0]  peer_nonposted;
  logic        credit_ok;
  // Only the sign of each room is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  header_room;
  logic [11:0] unit_room;
  logic [7:0]  nonposted_room;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] posted_wait;

  // A packet fits when the limit minus what it would have used stays in the
  // lower half of the counter range.
  assign header_room    = peer_headers - used_headers - 8'd1;
  assign unit_room      = peer_units - used_units - 12'(beat_units);
  assign nonposted_room = peer_nonposted - used_nonposted - 8'd1;

  always_comb begin
    if (beat_class == CLASS_POSTED)
      credit_ok = !header_room[7] && !unit_room[11];
    else if (beat_class == CLASS_NONPOSTED)
      credit_ok = !nonposted_room[7];
    else
      credit_ok = 1'b1;
  end

  assign start_allowed = phase == PH_UP && credit_ok;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used_headers   <= '0;
      used_units     <= '0;
      used_nonposted <= '0;
      peer_headers   <= '0;
      peer_units     <= '0;
      peer_nonposted <= '0;
      posted_wait    <= '0;
    end else if (clear) begin
      used_headers   <= '0;
      used_units     <= '0;
      used_nonposted <= '0;
      peer_headers   <= '0;
      peer_units     <= '0;
      peer_nonposted <= '0;
      posted_wait    <= '0;
    end else begin
      if (packet_start && beat_class == CLASS_POSTED) begin
        used_headers <= used_headers + 8'd1;
        used_units   <= used_units + 12'(beat_units);
      end
      if (packet_start && beat_class == CLASS_NONPOSTED)
        used_nonposted <= used_nonposted + 8'd1;
      if (got_update)
        {peer_headers, peer_units, peer_nonposted} <= update_limits;

      // Posted credit withheld while a posted packet waits
      if (phase == PH_UP && beat_valid && beat_first && beat_class == CLASS_POSTED && !credit_ok) begin
        if (posted_wait != 11'(PAUSE_CYCLES))
          posted_wait <= posted_wait + 11'd1;
      end else
        posted_wait <= '0;
    end

  assign pause_request = phase != PH_UP || posted_wait == 11'(PAUSE_CYCLES);

  // ==========================================================================
  // Replay and retrain
  // ==========================================================================
  logic [11:0] replay_timer;
  logic [1:0]  retries;
  logic        replay_wanted;

  assign replay_wanted = got_nak ||
                         (phase == PH_UP && !replay_empty && replay_timer == 12'(REPLAY_CYCLES - 1));
  assign replay        = (replay_wanted && !replay_empty && retries != 2'(REPLAY_LIMIT - 1)) ||
                         complete;


  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      replay_timer    <= '0;
      retries         <= '0;
      retrain_request <= 1'b0;
      count_replay    <= 1'b0;
    end else begin
      retrain_request <= 1'b0;
      count_replay    <= replay_wanted && !replay_empty && retries != 2'(REPLAY_LIMIT - 1);
      if (phase != PH_UP || replay_empty || purge_progress || replay_wanted)
        replay_timer <= '0;
      else
        replay_timer <= replay_timer + 12'd1;

      if (phase == PH_DOWN || clear || purge_progress)
        retries <= '0;
      else if (replay_wanted && !replay_empty) begin
        if (retries == 2'(REPLAY_LIMIT - 1))
          retrain_request <= 1'b1;
        else
          retries <= retries + 2'd1;
      end
    end

endmodule
