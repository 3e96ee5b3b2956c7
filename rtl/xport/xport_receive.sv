// ============================================================================
// xport_receive.sv : transport parser, write frames and control receive
// ============================================================================

module xport_receive
  import ie_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,

  // MAC receive
  input  beat_t            rx_beat,
  input  logic             rx_valid,
  output logic             rx_ready,
  input  rx_level_t        rx_level,
  input  logic             rx_flush,
  input  logic             link_pause,
  output logic             backlog,
  output logic             frames_lost,

  // Context lookups
  output logic             lookup_valid,
  input  logic             lookup_ready,
  output context_id_t      lookup_context,
  input  logic             lookup_done,
  input  ctx_rsp_t         lookup_rsp,

  // Command queue
  output logic             search_valid,
  input  logic             search_ready,
  output context_id_t      search_context,
  input  logic             search_done,
  input  logic             search_found,
  input  logic [5:0]       search_entry,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [5:0]       read_entry,
  input  logic             read_done,
  input  logic [31:0]      read_data,
  output logic             event_valid,
  input  logic             event_ready,
  output logic [1:0]       event_kind,
  output logic [5:0]       event_entry,
  output logic [31:0]      event_value,
  output status_e          event_status,
  output logic             event_drop,
  input  logic             ended_valid,
  input  logic [5:0]       ended_entry,
  input  logic             ended_drop,
  output logic [4:0]       hold,
  output logic [4:0][5:0]  hold_entry,
  output logic             control_valid,
  input  logic             control_ready,
  output logic [11:0]      control_length,

  // Write resolver
  output resolve_req_t     resolve_req,
  output logic             resolve_valid,
  input  logic             resolve_ready,
  input  seg_t             answer,
  input  logic             answer_valid,
  output logic             answer_ready,

  // Host link
  output seg_t             write_seg,
  output logic             write_seg_valid,
  input  logic             write_seg_ready,
  input  logic             slot_free_valid,
  input  logic [1:0]       slot_free_slot,
  input  logic             session_renewed,

  // Split buffer and control staging
  output logic             split_start,
  output logic [1:0]       split_slot,
  output logic             split_valid,
  output logic             split_pi,
  output logic [15:0]      split_data,
  output logic             staging_start,
  output logic             staging_valid,
  output logic [15:0]      staging_data,

  output logic             unmatched,
  output logic             control_dropped,
  output block_result_t    lane_result,
  output logic             lane_result_valid
);

  localparam logic [1:0] PORT_ID = 2'(PORT);
  localparam int         HEADER_BEATS = 23;

  // Receive backlog marks in RX FIFO entries (section Budgets)
  localparam int         LEVEL_WAIT = 768;
  localparam int         LEVEL_HIGH = 1536;
  localparam int         LEVEL_LOW  = 128;

  localparam logic [1:0] EVENT_NEXT   = 2'd0;
  localparam logic [1:0] EVENT_DONE   = 2'd1;
  localparam logic [1:0] EVENT_FINISH = 2'd2;

  // ==========================================================================
  // Parser
  // ==========================================================================
  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_CONTROL,
    PARSE_MATCH,
    PARSE_SETUP,
    PARSE_BODY,
    PARSE_DROP,
    PARSE_FLUSH
  } parse_state_e;

  typedef enum logic [2:0] {
    MATCH_WAIT,
    MATCH_READ,
    MATCH_READ_WAIT,
    MATCH_CHECK,
    MATCH_DECIDE
  } match_state_e;

  parse_state_e parse_state;
  match_state_e match_state;
  logic         rx_take;
  parse_state_e parse_next;
  logic         lane_in_ready;
  logic         rx_open;
  logic         in_header;
  logic         in_control;
  logic         in_body;
  logic [HEADER_BEATS-1:0] header_beat;
  logic [11:0]  frame_bytes;
  logic         bytes_fit;
  logic         is_transport;
  logic         is_data;
  logic         frame_pi_format;
  logic [3:0]   frame_block_count;
  logic         frame_count_large;
  context_id_t  frame_context;
  logic [31:0]  frame_first;
  logic         staging_on;
  logic         staging_ok;
  logic         staging_busy;
  logic         frame_end;
  logic         frame_good;
  logic [15:0]  beat_word;

  assign beat_word  = {rx_beat.data[7:0], rx_beat.data[15:8]};
  assign rx_take    = rx_valid && rx_ready;
  assign frame_end  = rx_take && rx_beat.eop;
  assign frame_good = rx_beat.status == BEAT_GOOD;

  // The lane is set up before the parser enters the body and goes idle only
  // with the frame's last beat, and its output is never held, so it takes
  // every body beat. The ready is therefore a decode of the parser state
  // alone, registered from the next state.
  assign rx_ready = rx_open;

  // Control staging takes every beat of a frame until it is known as data
  assign staging_start = rx_valid && in_header && header_beat[0];
  assign staging_ok    = in_header && header_beat[0] ? !staging_busy : staging_on;
  assign staging_valid = rx_valid && (in_header || in_control) && staging_ok;
  assign staging_data  = rx_beat.data;

  // ==========================================================================
  // Lookup and search requests
  // ==========================================================================
  logic lookup_wait;
  logic lookup_have;
  logic search_wait;
  logic search_have;
  logic requests_idle;
  logic issue_requests;

  assign requests_idle  = !lookup_valid && !lookup_wait && !search_valid && !search_wait;
  assign issue_requests = rx_valid && in_header && header_beat[9] && is_data;

  assign lookup_context = frame_context;
  assign search_context = frame_context;

  // Fields of the looked-up context
  status_e     found_status;
  slot_t       found_slot;
  // The answer is kept whole, its reserved and upgrade bits go unused
  /* verilator lint_off UNUSEDSIGNAL */
  context_t    found;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        found_active;
  logic [5:0]  found_entry;
  logic [31:0] found_next;
  logic        match_ok;
  logic        frame_ends_io;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_wait  <= 1'b0;
      lookup_have  <= 1'b0;
      search_valid <= 1'b0;
      search_wait  <= 1'b0;
      search_have  <= 1'b0;
    end else begin
      if (issue_requests) begin
        lookup_valid <= 1'b1;
        search_valid <= 1'b1;
        lookup_have  <= 1'b0;
        search_have  <= 1'b0;
      end
      if (lookup_valid && lookup_ready) begin
        lookup_valid <= 1'b0;
        lookup_wait  <= 1'b1;
      end
      if (lookup_done) begin
        lookup_wait <= 1'b0;
        lookup_have <= 1'b1;
      end
      if (search_valid && search_ready) begin
        search_valid <= 1'b0;
        search_wait  <= 1'b1;
      end
      if (search_done) begin
        search_wait <= 1'b0;
        search_have <= 1'b1;
      end
    end

  // The fields load on every cycle of the wait, so the answer's valid
  // reaches no enable. The last load is the answer's own cycle. The wait
  // flag is kept four times more, one copy for each quarter of the fields.
  localparam int FOUND_BITS = $bits(status_e) + $bits(slot_t) + $bits(context_t);

  logic [3:0]            lookup_wait_copy;
  logic [FOUND_BITS-1:0] found_in;
  logic [FOUND_BITS-1:0] found_bits;

  logic lookup_wait_next;

  assign lookup_wait_next = !lookup_done && (lookup_wait || (lookup_valid && lookup_ready));

  for (genvar c = 0; c < 4; c++) begin : g_lookup_copy
    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_wait (
      .clk (clk),
      .rst (rst),
      .in  (lookup_wait_next),
      .out (lookup_wait_copy[c])
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && lookup_wait_copy != {4{lookup_wait}})
      $fatal(1, "xport_receive: lookup wait copies differ");
`endif

  assign found_in = {lookup_rsp.status, lookup_rsp.slot, lookup_rsp.fields};

  for (genvar q = 0; q < 4; q++) begin : g_found
    localparam int LOW  = q * FOUND_BITS / 4;
    localparam int HIGH = (q + 1) * FOUND_BITS / 4 - 1;

    always_ff @(posedge clk)
      if (lookup_wait_copy[q])
        found_bits[HIGH:LOW] <= found_in[HIGH:LOW];
  end

  assign {found_status, found_slot, found} = found_bits;

  always_ff @(posedge clk)
    if (read_done)
      found_next <= read_data;

  // An I/O that ends while one of its frames is on the way is seen here
  function automatic logic ends(input logic [5:0] entry);
    return ended_valid && ended_entry == entry;
  endfunction

  // ==========================================================================
  // Split slots
  // ==========================================================================
  logic [2:0]      slot_used;
  logic [2:0]      slot_pending;
  logic [2:0]      slot_drop;
  logic [2:0][5:0] slot_entry;
  logic [1:0]      free_slot;
  logic            slot_available;

  always_comb begin
    free_slot      = 2'd0;
    slot_available = 1'b0;
    for (int s = 2; s >= 0; s--)
      if (!slot_used[s] && !slot_pending[s]) begin
        free_slot      = 2'(s);
        slot_available = 1'b1;
      end
  end

  // ==========================================================================
  // Commit of a frame that has left the lane
  // ==========================================================================
  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_FRAME,
    COMMIT_REQUEST,
    COMMIT_NEXT,
    COMMIT_FINISH
  } commit_state_e;

  commit_state_e commit_state;
  logic [1:0]    commit_slot;
  logic [5:0]    commit_entry;
  logic          commit_active;
  logic [31:0]   commit_limit;
  logic          commit_last;
  logic [3:0]    commit_count;
  logic          commit_request;
  logic          commit_next;
  logic          commit_finish;
  status_e       commit_status;
  logic [31:0]   commit_block;
  logic          commit_failed;
  logic          commit_good;
  logic [31:0]   commit_done;
  resolve_req_t  commit_fields;

  logic [3:0]    blocks_seen;
  logic          fail_seen;
  status_e       fail_status;
  logic [31:0]   fail_block;

  // The lane's sop and odd bits carry nothing the commit needs
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t         lane_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          lane_out_valid;
  logic [1:0]    lane_out_kind;
  logic          lane_out_complete;
  logic          lane_setup_ready;
  logic          lane_setup_valid;

  // The resolve request of the previous frame is built from the commit fields
  // The commit registers belong to the frame in the lane until its commit
  // ends, so the next frame enters the lane only then
  logic setup_open;
  logic setup_armed;

  assign setup_open = parse_state == PARSE_SETUP && !resolve_valid
                   && commit_state == COMMIT_IDLE && lane_setup_ready;

  // The setup is decided one cycle ahead and offered from a register, so the
  // split start leaves a flip-flop. Every term of the decision holds until
  // the start itself: the parser and the commit leave their states only
  // with it, no request is raised while the commit is idle, and the lane
  // leaves idle only with the setup.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      setup_armed <= 1'b0;
    else
      setup_armed <= setup_open && !setup_armed;

  assign lane_setup_valid = setup_armed;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && setup_armed && !setup_open)
      $fatal(1, "xport_receive: armed setup no longer open");
`endif

  pi_lane u_lane (
    .clk                 (clk),
    .rst                 (rst),
    .setup_valid         (lane_setup_valid),
    .setup_ready         (lane_setup_ready),
    .setup_header_beats  (5'd0),
    .setup_stop_on_error (1'b0),
    .setup_block_size    (found.block_size),
    .setup_pi_format     (found.pi_format),
    .setup_check_guard   (found.check_guard),
    .setup_check_app     (found.check_app),
    .setup_check_ref     (found.check_ref),
    .setup_out_action    (found.out_action),
    .setup_app_tag       (found.app_tag),
    .setup_app_mask      (found.app_mask),
    .setup_ref_seed_in   (found.ref_seed_in),
    .setup_ref_seed_out  (found.ref_seed_out),
    .setup_first_block   (frame_first),
    .setup_block_count   (frame_block_count),
    .in_beat             (rx_beat),
    .in_valid            (rx_valid && in_body),
    .in_ready            (lane_in_ready),
    .out_beat            (lane_out),
    .out_valid           (lane_out_valid),
    .out_ready           (1'b1),
    .out_kind            (lane_out_kind),
    .out_complete        (lane_out_complete),
    .result              (lane_result),
    .result_valid        (lane_result_valid)
  );

  assign split_valid = lane_out_valid && lane_out_kind != 2'd0;
  assign split_pi    = lane_out_kind == 2'd2;
  assign split_data  = lane_out.data;
  assign split_start = setup_armed;
  assign split_slot  = free_slot;

  // Outcome of the frame at its last beat out of the lane
  logic          lane_end;
  logic          lane_failing;
  logic          fail_now;
  logic [3:0]    good_blocks;
  logic          frame_cut;
  logic          frame_usable;

  assign lane_end     = commit_state == COMMIT_FRAME && lane_out_valid && lane_out.eop;
  assign lane_failing = lane_result_valid && lane_result.status != ST_GOOD;
  assign fail_now     = fail_seen || lane_failing;
  // The good blocks ahead of a failing one are still written
  // A frame with a failing block is not committed at all, so the I/O's done
  // count stays at the frame's first block
  assign good_blocks  = fail_now ? '0 : commit_count;
  assign frame_cut    = lane_out.status == BEAT_CUT;
  assign frame_usable = lane_out.status == BEAT_GOOD && lane_out_complete && commit_active
                     && !ends(commit_entry);

  // ==========================================================================
  // Write answers
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  slot;
    logic [5:0]  entry;
    logic [31:0] done;
  } outstanding_t;

  outstanding_t outstanding_in;
  outstanding_t head;
  outstanding_t waiting_head;
  logic         outstanding_push;
  logic         waiting_empty;
  logic         outstanding_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]   outstanding_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         outstanding_pop;
  logic         head_valid;
  logic         head_load;
  logic         outstanding_any;

  fifo_sync #(.WIDTH($bits(outstanding_t)), .DEPTH(4)) u_outstanding (
    .clk       (clk),
    .rst       (rst),
    .push      (outstanding_push),
    .push_data (outstanding_in),
    .full      (outstanding_full),
    .pop       (head_load && !waiting_empty),
    .pop_data  (waiting_head),
    .empty     (waiting_empty),
    .level     (outstanding_level)
  );

  // Head prefetch
  // The oldest entry is read ahead into a register, so that the drop
  // decision and the queue events start from flip-flops instead of the FIFO
  // read pointer. An entry reaches the head one cycle after its push, long
  // before the resolver answers it.
  assign head_load       = !head_valid || outstanding_pop;
  assign outstanding_any = head_valid || !waiting_empty;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      head_valid <= 1'b0;
    else if (head_load)
      head_valid <= !waiting_empty;

  always_ff @(posedge clk)
    if (head_load)
      head <= waiting_head;

  // The register loads the answer whenever it is empty, so that no
  // handshake reaches its enable, and a normal answer is taken only then.
  logic held_valid;
  seg_t held;
  logic answer_open;
  logic final_seen;
  logic error_seen;
  logic closed;
  logic forwarded_any;
  logic discard_now;
  logic answer_normal;
  logic answer_take;
  logic held_push;
  logic forward_end;
  logic forward_event;
  logic forward_complete;
  logic event_load;
  logic commit_event;

  // A frame goes to the link whole or not at all. The drop of its I/O is
  // obeyed only up to its first answer, because the resolver looks up every
  // page of a frame before its first segment and then sends the rest without
  // error, so a frame once begun is finished and counted.
  assign discard_now   = closed || (slot_drop[head.slot] && !forwarded_any);
  assign answer_normal = !answer.error && !discard_now;

  assign answer_open  = head_valid && !final_seen;
  assign held_push    = held_valid && !write_seg_valid;
  assign answer_ready = answer_open && (!answer_normal || !held_valid);
  assign answer_take  = answer_valid && answer_ready;

  // The frame is done only once its last segment has left the output stage,
  // so that a completion entry never passes it on the way to the link
  assign forward_end      = final_seen && !held_valid && !write_seg_valid;
  assign forward_event    = forward_end && (error_seen || !closed);
  assign forward_complete = forward_end && (!forward_event || (event_load && !commit_event));
  assign outstanding_pop  = forward_complete;

  // The held flag is kept twice more, one copy for each half of the held
  // segment's enable
  localparam int SEG_BITS = $bits(seg_t);
  localparam int SEG_HALF = SEG_BITS / 2;

  logic       held_next;
  logic [1:0] held_full;

  always_comb begin
    held_next = held_valid;
    if (held_push)
      held_next = 1'b0;
    if (answer_take && answer_normal)
      held_next = 1'b1;
    if (session_renewed)
      held_next = 1'b0;
  end

  for (genvar c = 0; c < 2; c++) begin : g_held_copy
    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_full (
      .clk (clk),
      .rst (rst),
      .in  (held_next),
      .out (held_full[c])
    );
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid    <= 1'b0;
      final_seen    <= 1'b0;
      error_seen    <= 1'b0;
      closed        <= 1'b0;
      forwarded_any <= 1'b0;
    end else begin
      held_valid <= held_next;
      if (answer_take) begin
        if (answer.frame_last || answer.error)
          final_seen <= 1'b1;
        if (answer.error)
          error_seen <= 1'b1;
        if (answer_normal)
          forwarded_any <= 1'b1;
        else
          closed <= 1'b1;
      end
      if (forward_complete) begin
        final_seen    <= 1'b0;
        error_seen    <= 1'b0;
        closed        <= 1'b0;
        forwarded_any <= 1'b0;
      end

      // The link drops the previous session's segments and frees no slot.
      // Only a frame already being forwarded is closed, because a closed
      // forwarder with nothing outstanding would swallow the next I/O's frame.
      if (session_renewed) begin
        forwarded_any <= 1'b0;
        closed        <= outstanding_any;
      end
    end

  always_ff @(posedge clk) begin
    if (!held_full[0])
      held[SEG_HALF-1:0] <= answer[SEG_HALF-1:0];
    if (!held_full[1])
      held[SEG_BITS-1:SEG_HALF] <= answer[SEG_BITS-1:SEG_HALF];
  end

  // Segment output stage
  // One registered entry between the held segment and the port's segment
  // multiplexer, so that the drop decision ends here instead of reaching the
  // multiplexer's grant. It passes one segment every second cycle, as the
  // held register does. A session change drops its entry with the held one.
  logic       out_next;
  logic [1:0] out_empty;

  assign out_next = !session_renewed
                 && (held_push || (write_seg_valid && !write_seg_ready));

  always_ff @(posedge clk or posedge rst)
    if (rst)
      write_seg_valid <= 1'b0;
    else
      write_seg_valid <= out_next;

  for (genvar c = 0; c < 2; c++) begin : g_out_copy
    pipe_register #(.WIDTH(1), .RESET_VALUE(1'b1), .KEEP(1'b1)) u_empty (
      .clk (clk),
      .rst (rst),
      .in  (!out_next),
      .out (out_empty[c])
    );
  end

  always_ff @(posedge clk) begin
    if (out_empty[0])
      write_seg[SEG_HALF-1:0] <= held[SEG_HALF-1:0];
    if (out_empty[1])
      write_seg[SEG_BITS-1:SEG_HALF] <= held[SEG_BITS-1:SEG_HALF];
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (held_full != {2{held_valid}})
        $fatal(1, "xport_receive: held flag copies differ");
      if (out_empty != {2{!write_seg_valid}})
        $fatal(1, "xport_receive: output stage flag copies differ");
      if (answer_take && answer.error && forwarded_any)
        $fatal(1, "xport_receive: error answer after a forwarded segment of its frame");
    end
`endif

  // ==========================================================================
  // Queue events: the commit's first, then the answers'
  // ==========================================================================
  assign commit_event = (commit_state == COMMIT_NEXT && commit_next)
                     || (commit_state == COMMIT_FINISH && commit_finish);
  assign event_load   = !event_valid || event_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_valid  <= 1'b0;
      event_kind   <= EVENT_NEXT;
      event_entry  <= '0;
      event_value  <= '0;
      event_status <= ST_GOOD;
      event_drop   <= 1'b0;
    end else if (event_load) begin
      event_valid <= commit_event || forward_event;
      if (commit_event) begin
        event_kind   <= commit_state == COMMIT_NEXT ? EVENT_NEXT : EVENT_FINISH;
        event_entry  <= commit_entry;
        event_value  <= commit_state == COMMIT_NEXT ? commit_limit : commit_block;
        event_status <= commit_status;
        event_drop   <= 1'b0;
      end else begin
        event_kind   <= error_seen ? EVENT_FINISH : EVENT_DONE;
        event_entry  <= head.entry;
        event_value  <= head.done;
        event_status <= ST_ECC;
        event_drop   <= 1'b1;
      end
    end

  assign resolve_req = commit_fields;

  assign outstanding_in.slot  = commit_slot;
  assign outstanding_in.entry = commit_entry;
  // The commit's limit, count and failing block hold still until the next
  // frame enters the lane, so the done count and the block are formed there
  assign commit_done          = commit_failed ? commit_limit - 32'(commit_count) : commit_limit;
  assign commit_block         = commit_failed ? fail_block : commit_good ? commit_limit : '0;
  assign outstanding_in.done  = commit_done;
  assign outstanding_push     = commit_state == COMMIT_REQUEST && commit_request
                             && !resolve_valid && !outstanding_full;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      commit_state   <= COMMIT_IDLE;
      commit_request <= 1'b0;
      commit_next    <= 1'b0;
      commit_finish  <= 1'b0;
      commit_status  <= ST_GOOD;
      commit_good    <= 1'b0;
      commit_failed  <= 1'b0;
      commit_active  <= 1'b0;
      resolve_valid  <= 1'b0;
      blocks_seen    <= '0;
      fail_seen      <= 1'b0;
      fail_status    <= ST_GOOD;
      fail_block     <= '0;
      slot_used      <= '0;
      slot_pending   <= '0;
      slot_drop      <= '0;
      slot_entry     <= '0;
    end else begin
      if (resolve_valid && resolve_ready)
        resolve_valid <= 1'b0;

      if (lane_result_valid && commit_state == COMMIT_FRAME) begin
        blocks_seen <= blocks_seen + 1'b1;
        if (!fail_seen && lane_failing) begin
          fail_seen   <= 1'b1;
          fail_status <= lane_result.status;
          fail_block  <= lane_result.block;
        end
      end

      for (int k = 0; k < 3; k++)
        if (ended_valid && ended_drop && ended_entry == slot_entry[k])
          slot_drop[k] <= 1'b1;

      if (commit_state != COMMIT_IDLE && ends(commit_entry))
        commit_active <= 1'b0;

      // A free slot's entry loads on every cycle, the last time with the
      // split start, so that the start reaches no enable here
      for (int k = 0; k < 3; k++)
        if (!slot_used[k] && !slot_pending[k])
          slot_entry[k] <= found_entry;

      if (split_start) begin
        slot_used[free_slot]    <= 1'b1;
        slot_pending[free_slot] <= 1'b1;
        slot_drop[free_slot]    <= 1'b0;
        commit_active           <= found_active && !ends(found_entry);
      end

      if (slot_free_valid && slot_free_slot != 2'd3)
        slot_used[slot_free_slot] <= 1'b0;

      if (forward_complete) begin
        slot_pending[head.slot] <= 1'b0;
        if (!forwarded_any)
          slot_used[head.slot] <= 1'b0;
      end

      if (session_renewed) begin
        slot_drop <= slot_drop | slot_pending;
        slot_used <= slot_pending;
      end

      case (commit_state)
        COMMIT_IDLE:
          if (split_start) begin
            commit_state <= COMMIT_FRAME;
            blocks_seen  <= '0;
            fail_seen    <= 1'b0;
          end

        COMMIT_FRAME:
          if (lane_end) begin
            commit_request <= 1'b0;
            commit_next    <= 1'b0;
            commit_finish  <= 1'b0;
            commit_state   <= COMMIT_REQUEST;
            commit_failed  <= 1'b0;
            commit_good    <= 1'b0;
            if (frame_cut) begin
              commit_finish <= 1'b1;
              commit_status <= ST_PORT_RESET;
            end else if (frame_usable) begin
              commit_request <= good_blocks != '0;
              if (fail_now) begin
                commit_finish <= 1'b1;
                commit_status <= fail_seen ? fail_status : lane_result.status;
                commit_failed <= 1'b1;
              end else begin
                commit_next   <= 1'b1;
                commit_finish <= commit_last;
                commit_status <= ST_GOOD;
                commit_good   <= 1'b1;
              end
            end
            if (!frame_usable || good_blocks == '0) begin
              slot_used[commit_slot]    <= 1'b0;
              slot_pending[commit_slot] <= 1'b0;
            end
          end

        COMMIT_REQUEST:
          if (!commit_request || outstanding_push) begin
            if (commit_request)
              resolve_valid <= 1'b1;
            commit_request <= 1'b0;
            commit_state   <= COMMIT_NEXT;
          end

        COMMIT_NEXT:
          if (!commit_next || event_load) begin
            commit_next  <= 1'b0;
            commit_state <= COMMIT_FINISH;
          end

        default:
          if (!commit_finish || event_load) begin
            commit_finish <= 1'b0;
            commit_state  <= COMMIT_IDLE;
          end
      endcase
    end

  // ==========================================================================
  // Match and parse
  // ==========================================================================
  logic        count_ok;
  logic [32:0] frame_limit;

  // A header count above 15 is kept only as a flag, because it fails the
  // count check whatever its value
  assign count_ok    = !frame_count_large && frame_block_count != '0
                    && frame_block_count <= (found.block_size ? 4'd1 : 4'd8);
  assign frame_limit = {1'b0, frame_first} + 33'(frame_block_count);

  assign read_valid = match_state == MATCH_READ;
  assign read_entry = found_entry;

  logic hold_match;

  // Parser state, with its decodes registered from the next state
  always_comb begin
    parse_next = parse_state;
    case (parse_state)
      PARSE_HEADER:
        if (rx_take) begin
          if (rx_beat.eop) begin
            if (is_data)
              parse_next = PARSE_FLUSH;
          end else if (header_beat[HEADER_BEATS-1])
            parse_next = is_data ? PARSE_MATCH : PARSE_CONTROL;
        end

      PARSE_CONTROL, PARSE_BODY, PARSE_DROP:
        if (frame_end)
          parse_next = PARSE_HEADER;

      PARSE_MATCH:
        if (match_state != MATCH_WAIT && match_state != MATCH_READ
            && match_state != MATCH_READ_WAIT && match_state != MATCH_CHECK) begin
          if (!match_ok || !found_active)
            parse_next = PARSE_DROP;
          else if (slot_available)
            parse_next = PARSE_SETUP;
        end

      PARSE_SETUP:
        if (split_start)
          parse_next = PARSE_BODY;

      default:
        if (requests_idle)
          parse_next = PARSE_HEADER;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_state <= PARSE_HEADER;
      rx_open     <= 1'b1;
      in_header   <= 1'b1;
      in_control  <= 1'b0;
      in_body     <= 1'b0;
    end else begin
      parse_state <= parse_next;
      rx_open     <= parse_next == PARSE_HEADER || parse_next == PARSE_CONTROL
                  || parse_next == PARSE_BODY || parse_next == PARSE_DROP;
      in_header   <= parse_next == PARSE_HEADER;
      in_control  <= parse_next == PARSE_CONTROL;
      in_body     <= parse_next == PARSE_BODY;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst) begin
      if (in_body && !lane_in_ready)
        $fatal(1, "xport_receive: lane refused a body beat");
      if (header_beat != (in_header ? header_beat : HEADER_BEATS'(1)) || $countones(header_beat) != 1)
        $fatal(1, "xport_receive: header beat flag out of step");
      if (frame_bytes[0] || bytes_fit != (frame_bytes <= 12'd2038))
        $fatal(1, "xport_receive: frame byte count or its limit flag out of step");
    end
`endif

  // Slots, the frame being matched and the event on its way hold their I/O
  assign hold[2:0]       = slot_pending;
  assign hold_entry[2:0] = slot_entry;
  assign hold[3]         = hold_match || (search_done && search_found);
  assign hold_entry[3]   = hold_match ? found_entry : search_entry;
  assign hold[4]         = event_valid;
  assign hold_entry[4]   = event_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      match_state       <= MATCH_WAIT;
      header_beat       <= HEADER_BEATS'(1);
      frame_bytes       <= '0;
      bytes_fit         <= 1'b1;
      is_transport      <= 1'b0;
      is_data           <= 1'b0;
      staging_on        <= 1'b0;
      found_active      <= 1'b0;
      found_entry       <= '0;
      frame_ends_io     <= 1'b0;
      match_ok          <= 1'b0;
      hold_match        <= 1'b0;
      unmatched         <= 1'b0;
      commit_slot       <= '0;
      commit_entry      <= '0;
      commit_limit      <= '0;
      commit_last       <= 1'b0;
      commit_count      <= '0;
    end else begin
      unmatched <= 1'b0;

      if (rx_take) begin
        frame_bytes <= frame_bytes + (rx_beat.eop && rx_beat.odd ? 12'd1 : 12'd2);
        if (frame_bytes[11] && frame_bytes[10])
          frame_bytes <= frame_bytes;
      end
      if (frame_end)
        frame_bytes <= '0;

      // The count is even until the frame's last beat and grows by two, so
      // the limit is passed exactly when a beat is taken at 2,038 bytes
      if (frame_end)
        bytes_fit <= 1'b1;
      else if (rx_take && frame_bytes == 12'd2038)
        bytes_fit <= 1'b0;

      if (search_done) begin
        found_active <= search_found && !ends(search_entry);
        found_entry  <= search_entry;
        hold_match   <= search_found;
      end else if (ends(found_entry))
        found_active <= 1'b0;

      case (parse_state)
        PARSE_HEADER:
          if (rx_take) begin
            header_beat <= {header_beat[HEADER_BEATS-2:0], 1'b0};
            if (header_beat[0]) begin
              staging_on   <= !staging_busy;
              is_transport <= 1'b0;
              is_data      <= 1'b0;
            end
            if (header_beat[6])
              is_transport <= beat_word == ETHERTYPE_TRANSPORT;
            if (header_beat[7])
              is_data <= is_transport && beat_word[15:12] == TRANSPORT_VERSION
                      && beat_word[11:8] == TYPE_DATA;

            if (rx_beat.eop) begin
              header_beat <= HEADER_BEATS'(1);
              if (is_data)
                unmatched <= frame_good;
            end else if (header_beat[HEADER_BEATS-1]) begin
              header_beat <= HEADER_BEATS'(1);
              match_state <= MATCH_WAIT;
            end
          end

        PARSE_MATCH:
          case (match_state)
            MATCH_WAIT:
              if (lookup_have && search_have && commit_state == COMMIT_IDLE)
                match_state <= found_active ? MATCH_READ : MATCH_CHECK;

            MATCH_READ:
              if (read_ready)
                match_state <= MATCH_READ_WAIT;

            MATCH_READ_WAIT:
              if (read_done)
                match_state <= MATCH_CHECK;

            MATCH_CHECK: begin
              match_state <= MATCH_DECIDE;
              match_ok      <= found_status == ST_GOOD && found.port == PORT_ID
                            && found.direction == DIR_WRITE && found_active
                            && found_next == frame_first
                            && count_ok && frame_pi_format == found.pi_format
                            && frame_limit <= {1'b0, found.length};
              frame_ends_io <= frame_limit[31:0] == found.length;
            end

            default:
              if (!match_ok || !found_active)
                hold_match <= 1'b0;
          endcase

        PARSE_SETUP:
          if (split_start)
            hold_match <= 1'b0;

        PARSE_DROP:
          if (frame_end)
            unmatched <= frame_good;

        PARSE_FLUSH:
          if (requests_idle)
            hold_match <= 1'b0;

        default: ;
      endcase

      if (lane_end && !frame_cut && lane_out.status == BEAT_GOOD && !lane_out_complete)
        unmatched <= 1'b1;

      // The commit fields load while no commit holds them, the last time
      // with the split start, which is the only way out of the idle state
      if (commit_state == COMMIT_IDLE) begin
        commit_slot  <= free_slot;
        commit_entry <= found_entry;
        commit_limit <= frame_limit[31:0];
        commit_last  <= frame_ends_io;
        commit_count <= frame_block_count;
      end
    end

`ifndef SYNTHESIS
  // Fields loaded ahead of the split start, against copies taken with it
  logic [1:0]      started_slot;
  logic [5:0]      started_entry;
  logic [31:0]     started_limit;
  logic            started_last;
  logic [3:0]      started_count;
  logic [2:0][5:0] started_slot_entry;

  always @(posedge clk)
    if (split_start) begin
      started_slot                  <= free_slot;
      started_entry                 <= found_entry;
      started_limit                 <= frame_limit[31:0];
      started_last                  <= frame_ends_io;
      started_count                 <= frame_block_count;
      started_slot_entry[free_slot] <= found_entry;
    end

  always @(posedge clk) begin
    if (!rst && commit_state != COMMIT_IDLE
        && {commit_slot, commit_entry, commit_limit, commit_last, commit_count}
           != {started_slot, started_entry, started_limit, started_last, started_count})
      $fatal(1, "xport_receive: commit fields differ from the split start");
    for (int k = 0; k < 3; k++)
      if (!rst && slot_pending[k] && slot_entry[k] != started_slot_entry[k])
        $fatal(1, "xport_receive: slot %0d entry differs from its split start", k);
  end
`endif

  // The request fields load while no commit holds them. That condition is
  // registered from its next value and kept twice, one copy for each half
  // of the fields.
  localparam int FIELD_BITS = $bits(resolve_req_t);
  localparam int FIELD_HALF = FIELD_BITS / 2;

  resolve_req_t fields_new;
  logic         fields_open_next;
  logic [1:0]   fields_open;

  assign fields_open_next = ((commit_state == COMMIT_IDLE && !split_start)
                             || (commit_state == COMMIT_FINISH && (!commit_finish || event_load)))
                         && !((resolve_valid && !resolve_ready) || outstanding_push);

  for (genvar c = 0; c < 2; c++) begin : g_fields_copy
    pipe_register #(.WIDTH(1), .RESET_VALUE(1'b1), .KEEP(1'b1)) u_open (
      .clk (clk),
      .rst (rst),
      .in  (fields_open_next),
      .out (fields_open[c])
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && fields_open != {2{commit_state == COMMIT_IDLE && !resolve_valid}})
      $fatal(1, "xport_receive: commit field enables differ from the commit state");
`endif

  always_comb begin
    fields_new             = '0;
    fields_new.port        = PORT_ID;
    fields_new.slot        = found_slot;
    fields_new.direction   = DIR_WRITE;
    fields_new.block_size  = found.block_size;
    fields_new.pi_format   = found.pi_format;
    fields_new.data_offset = found.data_offset;
    fields_new.md_offset   = found.md_offset;
    fields_new.data_list   = found.data_list;
    fields_new.md_list     = found.md_list;
    fields_new.first_block = frame_first;
    fields_new.buf_slot    = free_slot;
  end

  always_ff @(posedge clk) begin
    if (fields_open[0])
      commit_fields[FIELD_HALF-1:0] <= fields_new[FIELD_HALF-1:0];
    if (fields_open[1])
      commit_fields[FIELD_BITS-1:FIELD_HALF] <= fields_new[FIELD_BITS-1:FIELD_HALF];
    if (!fields_open[0] && lane_end)
      commit_fields.block_count <= good_blocks;
  end

  // Header fields, big-endian on the wire
  always_ff @(posedge clk)
    if (rx_valid && in_header) begin
      if (header_beat[7])
        frame_pi_format <= beat_word[1];
      if (header_beat[8]) begin
        frame_block_count <= beat_word[3:0];
        frame_count_large <= beat_word[15:4] != '0;
      end
      if (header_beat[9])
        frame_context <= beat_word;
      if (header_beat[11])
        frame_first[31:16] <= beat_word;
      if (header_beat[12])
        frame_first[15:0] <= beat_word;
    end

  // ==========================================================================
  // Receive backlog
  // ==========================================================================
  // The backlog is high while a frame waits for a split slot, from the FIFO's
  // high mark to its low mark, and, once a link hold has found two slots
  // busy, until at most one is busy and the FIFO is below its low mark. Each
  // term comes from registered flags, so the backlog is two cycles behind
  // the FIFO level and the slots.
  rx_level_t   level;
  logic        slot_wait;
  logic        wait_high;
  logic        level_high;
  logic        level_low;
  logic        slots_few;
  logic        link_hold;
  logic        level_hold;
  logic        drain_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      level      <= '0;
      slot_wait  <= 1'b0;
      wait_high  <= 1'b0;
      level_high <= 1'b0;
      level_low  <= 1'b1;
      slots_few  <= 1'b1;
      link_hold  <= 1'b0;
      level_hold <= 1'b0;
      drain_hold <= 1'b0;
      backlog    <= 1'b0;
    end else begin
      level      <= rx_level;
      slot_wait  <= parse_state == PARSE_MATCH && !slot_available;
      wait_high  <= slot_wait && level >= $bits(rx_level_t)'(LEVEL_WAIT);
      level_high <= level >= $bits(rx_level_t)'(LEVEL_HIGH);
      level_low  <= level < $bits(rx_level_t)'(LEVEL_LOW);
      slots_few  <= $countones(slot_used | slot_pending) <= 1;
      link_hold  <= link_pause;

      if (level_high)
        level_hold <= 1'b1;
      else if (level_low)
        level_hold <= 1'b0;

      if (link_hold && !slots_few)
        drain_hold <= 1'b1;
      else if (slots_few && level_low)
        drain_hold <= 1'b0;

      backlog <= wait_high || level_hold || drain_hold;
    end

  // ==========================================================================
  // Frames lost before their I/O is known
  // ==========================================================================
  // A frame cut inside the header may belong to any write I/O of the port,
  // unless it is already known as another kind. The flush covers frames that
  // a receive reset loses in the MAC or the FIFO.
  logic flush_now;
  logic flush_seen;
  logic header_cut;

  assign header_cut = parse_state == PARSE_HEADER && rx_take && rx_beat.eop
                   && rx_beat.status == BEAT_CUT && ((|header_beat[7:0]) || is_data);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush_now   <= 1'b1;
      flush_seen  <= 1'b1;
      frames_lost <= 1'b0;
    end else begin
      flush_now   <= rx_flush;
      flush_seen  <= flush_now;
      frames_lost <= header_cut || (flush_now && !flush_seen);
    end

  // ==========================================================================
  // Staged control frames, handed to the queue's ring engine
  // ==========================================================================
  logic        control_end;
  logic [11:0] control_total;
  logic        control_fits;
  logic        control_take;

  // The size limit is taken from the flag kept beside the count, because the
  // count is even ahead of the last beat and 2,039 bytes fit exactly when
  // 2,038 do
  assign control_end   = frame_end && (in_control || (in_header && !is_data));
  assign control_total = frame_bytes + (rx_beat.odd ? 12'd1 : 12'd2);
  assign control_fits  = bytes_fit;
  assign control_take  = control_end && frame_good && staging_ok && control_fits
                      && !control_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control_valid   <= 1'b0;
      control_length  <= '0;
      control_dropped <= 1'b0;
      staging_busy    <= 1'b0;
    end else begin
      control_dropped <= control_end && frame_good && !control_take;
      if (control_valid && control_ready)
        control_valid <= 1'b0;
      if (slot_free_valid && slot_free_slot == 2'd3)
        staging_busy <= 1'b0;
      if (!control_valid)
        control_length <= control_total;
      if (control_take) begin
        control_valid <= 1'b1;
        staging_busy  <= 1'b1;
      end
    end

endmodule
