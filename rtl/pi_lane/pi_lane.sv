// ============================================================================
// pi_lane.sv : block guard and tag checks, PI remap or insert
// ============================================================================

module pi_lane
  import ie_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Frame setup, taken before the frame's first beat
  input  logic          setup_valid,
  output logic          setup_ready,
  input  logic [4:0]    setup_header_beats,
  input  logic          setup_stop_on_error,
  input  logic          setup_block_size,
  input  logic          setup_pi_format,
  input  logic          setup_check_guard,
  input  logic          setup_check_app,
  input  logic          setup_check_ref,
  input  logic [1:0]    setup_out_action,
  input  logic [15:0]   setup_app_tag,
  input  logic [15:0]   setup_app_mask,
  input  logic [31:0]   setup_ref_seed_in,
  input  logic [31:0]   setup_ref_seed_out,
  input  logic [31:0]   setup_first_block,
  input  logic [3:0]    setup_block_count,

  input  beat_t         in_beat,
  input  logic          in_valid,
  output logic          in_ready,

  output beat_t         out_beat,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [1:0]    out_kind,
  output logic          out_complete,

  output block_result_t result,
  output logic          result_valid
);

  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_DATA  = 2'd1;
  localparam logic [1:0] KIND_PI    = 2'd2;

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_HEADER,
    LANE_DATA,
    LANE_PI,
    LANE_TRAILER,
    LANE_DISCARD
  } lane_state_e;

  lane_state_e state;
  lane_state_e state_next;

  // ==========================================================================
  // Frame settings
  // ==========================================================================
  logic        stop_on_error;
  logic        block_size;
  logic        pi_format;
  logic        check_guard;
  logic        check_app;
  logic        check_ref;
  logic        change_ref;
  logic        insert;
  logic [15:0] app_tag;
  logic [15:0] app_mask;
  logic [31:0] ref_expected;
  logic [31:0] ref_out;
  logic [31:0] block_index;

  logic [4:0]  header_left;
  logic [10:0] data_count;
  logic        data_first;
  logic [2:0]  pi_count;
  logic [3:0]  blocks_left;

  logic        guard_bad;
  logic        app_bad;
  logic        ref_high_bad;

  logic        in_data;
  logic        in_pi;
  logic        in_pi_next;
  logic        at_last_pi;
  logic        at_last_pi_next;
  logic        replace;
  logic        replace_next;
  logic [1:0]  word_select;
  logic [1:0]  word_select_next;

  // ==========================================================================
  // Guard
  // ==========================================================================
  // The guard restarts on a block's first data beat. That is flagged in a
  // register beside the beat count, so that no count compare sits in front
  // of the CRC.
  logic        take;
  logic [15:0] guard;

  assign take = in_valid && in_ready;

  pi_guard u_guard (
    .clk     (clk),
    .rst     (rst),
    .enable  (take && in_data),
    .restart (data_first),
    .data    (in_beat.data),
    .guard   (guard)
  );

  // ==========================================================================
  // Beat classification and PI fields
  // ==========================================================================
  logic        last_data_beat;
  logic        last_pi_beat;
  logic        last_block;
  logic [15:0] pi_word;
  logic        ref_low_bad;
  status_e     verdict;
  logic        early_bad;
  logic [15:0] replace_word;

  // The reference tag compare and the cut are kept as nets of their own, so
  // that synthesis maps the compare as two parallel byte trees in front of
  // the cut instead of one chain through it
  (* keep *) logic [1:0] ref_low_differs;
  (* keep *) logic       cut_here;

  assign last_data_beat = data_count == (block_size ? 11'd2047 : 11'd255);
  assign last_pi_beat   = pi_count == (pi_format ? 3'd7 : 3'd3);
  assign last_block     = blocks_left == 4'd1;

  // PI fields are big-endian, and data[7:0] holds the earlier byte
  assign pi_word     = {in_beat.data[7:0], in_beat.data[15:8]};
  assign ref_low_differs[0] = pi_word[7:0] != ref_expected[7:0];
  assign ref_low_differs[1] = pi_word[15:8] != ref_expected[15:8];
  assign ref_low_bad        = check_ref && ref_low_differs != '0;

  always_comb begin
    verdict = ST_GOOD;
    if (guard_bad)
      verdict = ST_GUARD;
    else if (app_bad)
      verdict = ST_APP_TAG;
    else if (ref_high_bad || ref_low_bad)
      verdict = ST_REF_TAG;
  end

  // Every check flag is clear in format 2, so a cut needs no format term
  assign early_bad = guard_bad || app_bad || ref_high_bad;
  assign cut_here  = at_last_pi && stop_on_error && (early_bad || ref_low_bad);

  // Whether the PI word is replaced, and by which field, is registered from
  // the next PI count
  always_comb
    case (word_select)
      2'd0:    replace_word = guard;
      2'd1:    replace_word = app_tag;
      2'd2:    replace_word = ref_out[31:16];
      default: replace_word = ref_out[15:0];
    endcase

  // ==========================================================================
  // Handshakes
  // ==========================================================================
  // The input does not look at the output's ready: a beat taken while the
  // output waits goes to the skid register
  logic skid_valid;

  assign setup_ready = state == LANE_IDLE;
  assign in_ready    = state == LANE_DISCARD || (state != LANE_IDLE && !skid_valid);

  // ==========================================================================
  // Frame walk
  // ==========================================================================
  // A cut on the reference tag alone is applied last, so that the byte
  // compares reach the state through one multiplexer
  lane_state_e state_base;
  logic        cut_on_ref;

  assign cut_on_ref = take && at_last_pi && stop_on_error && check_ref && !in_beat.eop;
  assign state_next = cut_on_ref && ref_low_differs != '0 ? LANE_DISCARD : state_base;

  always_comb begin
    state_base = state;
    if (setup_valid && setup_ready) begin
      if (setup_header_beats != '0)
        state_base = LANE_HEADER;
      else if (setup_block_count != '0)
        state_base = LANE_DATA;
      else
        state_base = LANE_TRAILER;
    end

    if (take)
      case (state)
        LANE_HEADER:
          if (header_left == 5'd1)
            state_base = blocks_left != '0 ? LANE_DATA : LANE_TRAILER;

        LANE_DATA:
          if (last_data_beat)
            state_base = LANE_PI;

        LANE_PI:
          if (last_pi_beat) begin
            state_base = last_block ? LANE_TRAILER : LANE_DATA;
            if (stop_on_error && early_bad && !in_beat.eop)
              state_base = LANE_DISCARD;
          end

        default: ;
      endcase

    if (take && in_beat.eop)
      state_base = LANE_IDLE;
  end

  // The last PI beat is flagged a beat ahead. The beat count restarts at
  // zero on entry, so only a step within the PI field can reach it.
  always_comb begin
    at_last_pi_next = at_last_pi;
    if (state != LANE_PI)
      at_last_pi_next = 1'b0;
    else if (take)
      at_last_pi_next = !last_pi_beat && !in_beat.eop
                     && pi_count == (pi_format ? 3'd6 : 3'd2);
  end

  // The PI field is left only at its last beat or a frame end, and never
  // for the discard state
  assign in_pi_next = state == LANE_PI ? !(take && (last_pi_beat || in_beat.eop))
                                       : state == LANE_DATA && take && last_data_beat
                                         && !in_beat.eop;

  always_comb begin
    word_select_next = pi_count[1:0];
    if (state == LANE_IDLE || (take && state == LANE_DATA && last_data_beat))
      word_select_next = '0;
    else if (take && state == LANE_PI)
      word_select_next = pi_count[1:0] + 1'b1;
  end

  // Format 2 PI and the settings are fixed outside the idle state
  assign replace_next = in_pi_next && !pi_format
                     && (word_select_next[1] ? change_ref : insert);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= LANE_IDLE;
      in_data     <= 1'b0;
      in_pi       <= 1'b0;
      at_last_pi  <= 1'b0;
      replace     <= 1'b0;
      word_select <= '0;
    end else begin
      state       <= state_next;
      in_data     <= state_next == LANE_DATA;
      in_pi       <= in_pi_next;
      at_last_pi  <= at_last_pi_next;
      replace     <= replace_next;
      word_select <= word_select_next;
    end

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst)
    if (!rst && (idle_next != (state_next == LANE_IDLE) || in_data != (state == LANE_DATA)
                 || in_pi != (state == LANE_PI) || word_select != pi_count[1:0]
                 || at_last_pi != (state == LANE_PI && last_pi_beat)
                 || replace != (state == LANE_PI && !pi_format
                                && (pi_count[1] ? change_ref : insert))))
      $fatal(1, "pi_lane: registered state decodes differ from the state");
`endif

  // Copies of the idle decode for the settings, registered from the next
  // state. The lane goes idle only with a frame's last beat.
  logic       idle_next;
  logic [1:0] idle_copy;

  assign idle_next = (state == LANE_IDLE && !setup_valid) || (take && in_beat.eop);

  for (genvar c = 0; c < 2; c++) begin : g_idle_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)
        idle_copy[c] <= 1'b1;
      else
        idle_copy[c] <= idle_next;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stop_on_error <= 1'b0;
      block_size    <= 1'b0;
      pi_format     <= 1'b0;
      check_guard   <= 1'b0;
      check_app     <= 1'b0;
      check_ref     <= 1'b0;
      change_ref    <= 1'b0;
      insert        <= 1'b0;
      header_left   <= '0;
      data_count    <= '0;
      data_first    <= 1'b1;
      pi_count      <= '0;
      blocks_left   <= '0;
      guard_bad     <= 1'b0;
      app_bad       <= 1'b0;
      ref_high_bad  <= 1'b0;
    end else begin
      // The settings load on every idle cycle, the last time with the setup,
      // so that the setup handshake reaches only the state
      if (idle_copy[0]) begin
        stop_on_error <= setup_stop_on_error;
        block_size    <= setup_block_size;
        pi_format     <= setup_pi_format;
        // Format 2 guards are not computed here, so its PI is carried unchanged
        check_guard   <= setup_check_guard && !setup_pi_format;
        check_app     <= setup_check_app && !setup_pi_format;
        check_ref     <= setup_check_ref && !setup_pi_format;
        change_ref    <= !setup_pi_format && (setup_out_action == ACTION_REMAP
                                           || setup_out_action == ACTION_INSERT);
        insert        <= !setup_pi_format && setup_out_action == ACTION_INSERT;
        header_left   <= setup_header_beats;
        data_count    <= '0;
        data_first    <= 1'b1;
        pi_count      <= '0;
        blocks_left   <= setup_block_count;
        guard_bad     <= 1'b0;
        app_bad       <= 1'b0;
        ref_high_bad  <= 1'b0;
      end

      if (take)
        case (state)
          LANE_HEADER:
            header_left <= header_left - 1'b1;

          LANE_DATA: begin
            data_count <= data_count + 1'b1;
            data_first <= &data_count;
            if (last_data_beat)
              pi_count <= '0;
          end

          LANE_PI: begin
            pi_count <= pi_count + 1'b1;
            case (pi_count[1:0])
              2'd0: guard_bad    <= check_guard && pi_word != guard;
              2'd1: app_bad      <= check_app && ((pi_word ^ app_tag) & app_mask) != '0;
              2'd2: ref_high_bad <= check_ref && pi_word != ref_expected[31:16];
              default: ;
            endcase
            if (last_pi_beat) begin
              data_count   <= '0;
              data_first   <= 1'b1;
              blocks_left  <= blocks_left - 1'b1;
              guard_bad    <= 1'b0;
              app_bad      <= 1'b0;
              ref_high_bad <= 1'b0;
            end
          end

          default: ;
        endcase
    end

  // ==========================================================================
  // Block counters, no reset needed
  // ==========================================================================
  // The counters step in the cycle after a block's last PI beat, from a
  // registered flag, so that the input handshake reaches none of their
  // enables. Nothing reads them in that cycle: the next block's tags are
  // compared at its PI beats, and the result takes the index with the beat.
  logic block_done;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      block_done <= 1'b0;
    else
      block_done <= take && at_last_pi;

  // Each counter takes its own copy of the idle decode and of its enable,
  // registered from the next state, so no copy drives more than 32 loads
  logic [2:0] counter_idle;
  logic [2:0] counter_step;

  for (genvar c = 0; c < 3; c++) begin : g_counter_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        counter_idle[c] <= 1'b1;
        counter_step[c] <= 1'b1;
      end else begin
        counter_idle[c] <= idle_next;
        counter_step[c] <= idle_next || (take && at_last_pi);
      end
  end

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst)
    if (!rst && (idle_copy != {2{state == LANE_IDLE}}
                 || counter_idle != {3{state == LANE_IDLE}}
                 || counter_step != {3{state == LANE_IDLE || block_done}}))
      $fatal(1, "pi_lane: idle or counter enable copies differ from the state");
`endif

  always_ff @(posedge clk) begin
    if (idle_copy[1]) begin
      app_tag  <= setup_app_tag;
      app_mask <= setup_app_mask;
    end

    if (counter_step[0])
      ref_expected <= counter_idle[0] ? setup_ref_seed_in + setup_first_block
                                      : ref_expected + 1'b1;
    if (counter_step[1])
      ref_out <= counter_idle[1] ? setup_ref_seed_out + setup_first_block : ref_out + 1'b1;
    if (counter_step[2])
      block_index <= counter_idle[2] ? setup_first_block : block_index + 1'b1;
  end

`ifndef SYNTHESIS
  // Counters stepped with the beat itself, as the late step replaces
  logic [31:0] ref_expected_direct;
  logic [31:0] ref_out_direct;
  logic [31:0] block_index_direct;
  logic        pi_beat_seen;

  always @(posedge clk)
    if (state == LANE_IDLE) begin
      ref_expected_direct <= setup_ref_seed_in + setup_first_block;
      ref_out_direct      <= setup_ref_seed_out + setup_first_block;
      block_index_direct  <= setup_first_block;
    end else if (take && state == LANE_PI && last_pi_beat) begin
      ref_expected_direct <= ref_expected_direct + 1'b1;
      ref_out_direct      <= ref_out_direct + 1'b1;
      block_index_direct  <= block_index_direct + 1'b1;
    end

  // Read at every PI beat, and by the result at the last one
  assign pi_beat_seen = take && state == LANE_PI;

  always @(posedge clk or posedge rst)
    if (!rst && (pi_beat_seen || (state != LANE_IDLE && !block_done))
        && {ref_expected, ref_out, block_index}
           != {ref_expected_direct, ref_out_direct, block_index_direct})
      $fatal(1, "pi_lane: block counters differ from their stepped copies");
`endif

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst)
    if (!rst && data_first != (data_count == '0))
      $fatal(1, "pi_lane: first-beat flag differs from the beat count");

  // Settings taken with the setup, checked in the cycle after it
  logic         setup_seen;
  logic [161:0] setup_expected;
  logic [161:0] setup_loaded;

  assign setup_loaded = {stop_on_error, block_size, pi_format, check_guard, check_app,
                         check_ref, change_ref, insert, header_left, data_count, pi_count,
                         blocks_left, guard_bad, app_bad, ref_high_bad, app_tag, app_mask,
                         ref_expected, ref_out, block_index};

  always @(posedge clk or posedge rst)
    if (rst)
      setup_seen <= 1'b0;
    else
      setup_seen <= setup_valid && setup_ready;

  always @(posedge clk) begin
    if (setup_valid && setup_ready)
      setup_expected <= {setup_stop_on_error, setup_block_size, setup_pi_format,
                         setup_check_guard && !setup_pi_format,
                         setup_check_app && !setup_pi_format,
                         setup_check_ref && !setup_pi_format,
                         !setup_pi_format && (setup_out_action == ACTION_REMAP
                                              || setup_out_action == ACTION_INSERT),
                         !setup_pi_format && setup_out_action == ACTION_INSERT,
                         setup_header_beats, 11'd0, 3'd0, setup_block_count, 3'b000,
                         setup_app_tag, setup_app_mask, setup_ref_seed_in + setup_first_block,
                         setup_ref_seed_out + setup_first_block, setup_first_block};
    if (setup_seen && setup_loaded != setup_expected)
      $fatal(1, "pi_lane: settings differ from the setup they were loaded with");
  end
`endif

  // ==========================================================================
  // Output and skid registers
  // ==========================================================================
  logic       emit;
  logic       out_free;
  beat_t      next_beat;
  logic [1:0] next_kind;
  logic       next_complete;
  beat_t      skid_beat;
  logic [1:0] skid_kind;
  logic       skid_complete;

  assign emit     = take && state != LANE_DISCARD;
  assign out_free = !out_valid || out_ready;

  always_comb begin
    next_beat     = in_beat;
    next_kind     = KIND_OTHER;
    next_complete = at_last_pi && last_block;
    if (in_data)
      next_kind = KIND_DATA;
    if (in_pi)
      next_kind = KIND_PI;
    if (replace)
      next_beat.data = {replace_word[7:0], replace_word[15:8]};
    if (cut_here) begin
      next_beat.eop    = 1'b1;
      next_beat.odd    = 1'b0;
      next_beat.status = BEAT_ERROR;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid    <= 1'b0;
      skid_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid || emit;
        skid_valid <= 1'b0;
      end else if (emit)
        skid_valid <= 1'b1;
      result_valid <= take && at_last_pi;
    end

  // The data registers load whenever they are free, and only the valids
  // wait for a beat. A beat is taken only while the skid register is empty.
  // The result loads on every cycle and is read only with its valid.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat     <= skid_valid ? skid_beat : next_beat;
      out_kind     <= skid_valid ? skid_kind : next_kind;
      out_complete <= skid_valid ? skid_complete : next_complete;
    end
    if (!skid_valid) begin
      skid_beat     <= next_beat;
      skid_kind     <= next_kind;
      skid_complete <= next_complete;
    end
    result.block  <= block_index;
    result.status <= pi_format ? ST_GOOD : verdict;
  end

endmodule
