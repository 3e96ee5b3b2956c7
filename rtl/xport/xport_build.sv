// ============================================================================
// xport_build.sv : read frame builder, transmit lane and control transmit
// ============================================================================

module xport_build
  import ie_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,

  // Read I/Os from the command queue
  input  logic             read_io_valid,
  output logic             read_io_ready,
  input  logic [5:0]       read_io_entry,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [5:0]       read_entry,
  input  logic             read_done,
  input  logic             read_active,
  input  context_id_t      read_context,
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
  output logic [6:0]       hold,
  output logic [6:0][5:0]  hold_entry,

  // Context lookups
  output logic             lookup_valid,
  input  logic             lookup_ready,
  output context_id_t      lookup_context,
  input  logic             lookup_done,
  input  ctx_rsp_t         lookup_rsp,

  // Read resolver
  output resolve_req_t     resolve_req,
  output logic             resolve_valid,
  input  logic             resolve_ready,
  input  seg_t             answer,
  input  logic             answer_valid,
  output logic             answer_ready,

  // Host link
  output seg_t             read_seg,
  output logic             read_seg_valid,
  output logic [1:0]       read_seg_select,
  input  logic             read_seg_ready,

  // Merge buffer
  output logic             merge_open_valid,
  output logic [1:0]       merge_open_slot,
  output logic             merge_expect_valid,
  output logic [1:0]       merge_expect_slot,
  output logic [9:0]       merge_expect_words,
  output logic             merge_expect_final,
  input  logic [2:0]       merge_complete,
  input  logic [2:0]       merge_failed,
  output logic             stream_valid,
  input  logic             stream_ready,
  output logic [1:0]       stream_slot,
  output logic             stream_block_size,
  output logic             stream_pi_format,
  output logic [3:0]       stream_block_count,
  output logic [383:0]     stream_header,
  input  beat_t            stream_beat,
  input  logic             stream_beat_valid,
  output logic             stream_beat_ready,
  input  logic             stream_done,
  input  logic [1:0]       stream_done_slot,

  // MAC transmit
  output beat_t            tx_beat,
  output logic             tx_valid,
  input  logic             tx_ready,
  input  logic             port_tx_reset,
  input  logic             tx_report_valid,
  input  logic             tx_report_good,
  input  logic             tx_report_flush,
  input  logic             session_renewed,

  output logic [4:0]       peer_index,
  input  logic [47:0]      peer_address,
  input  logic             peer_current,
  input  logic [47:0]      own_address,

  // Control transmit window
  input  logic             window_write,
  input  logic [7:0]       window_row,
  input  logic [63:0]      window_data,
  input  logic             doorbell_valid,
  input  logic [11:0]      doorbell_length,
  output logic             control_busy,

  output block_result_t    lane_result,
  output logic             lane_result_valid
);

  localparam logic [1:0] PORT_ID = 2'(PORT);

  localparam logic [1:0] EVENT_DONE   = 2'd1;
  localparam logic [1:0] EVENT_FINISH = 2'd2;

  // An I/O that ends while the builder holds it is seen here
  function automatic logic ends(input logic [5:0] entry);
    return ended_valid && ended_entry == entry;
  endfunction

  // ==========================================================================
  // Lane settings of the three newest read I/Os
  // ==========================================================================
  typedef struct packed {
    context_id_t context_id;
    logic        block_size;
    logic        pi_format;
    logic        check_guard;
    logic        check_app;
    logic        check_ref;
    logic [1:0]  out_action;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
    logic [31:0] ref_seed_in;
    logic [31:0] ref_seed_out;
    logic [4:0]  peer;
  } lane_set_t;

  // One set per merge slot, so three one-frame I/Os can fill the three
  // slots at once. The sets are in LUT RAM, because a set is never written
  // while a busy slot still names it.
  (* ram_style = "distributed" *) lane_set_t lane_set [3];
  lane_set_t lane_set_new;
  logic      lane_set_write;

  typedef enum logic [1:0] {
    SENT_IDLE,
    SENT_DONE,
    SENT_FINISH
  } sent_state_e;

  sent_state_e     sent_state;
  logic            transmit_finish;
  logic            refused_finish;
  logic            answer_finish;
  logic            answer_event_taken;
  logic            refused_taken;
  logic            lane_slots_full;

  // ==========================================================================
  // Merge slots
  // ==========================================================================
  logic [2:0]       slot_busy;
  logic [2:0]       slot_fetching;
  logic [2:0]       slot_abandoned;
  logic [2:0]       slot_drop;
  logic [2:0]       slot_drop_next;
  logic [2:0][5:0]  slot_entry;
  logic [2:0][1:0]  slot_set;
  logic [2:0]       slot_read_out;

  // Block range of each slot's frame in LUT RAM. It is read at the streaming
  // frame's slot, and its first block at the head slot for a failed head.
  typedef struct packed {
    logic [31:0] first;
    logic [3:0]  count;
    logic        last;
  } slot_frame_t;

  (* ram_style = "distributed" *) slot_frame_t slot_frame [3];
  slot_frame_t slot_read;
  logic [31:0] head_first;
  logic [2:0]       slot_sent;
  logic [2:0]       slot_release;

  logic [1:0]       credits;
  logic [1:0]       credits_returned;
  logic [1:0]       free_slot;

  // A head frame whose read failed, taken behind the frames ahead of it
  logic             head_failed;
  logic [5:0]       failed_entry;
  logic             head_current;

  always_comb begin
    free_slot = 2'd0;
    for (int s = 2; s >= 0; s--)
      if (!slot_busy[s])
        free_slot = 2'(s);
  end

  // Slots in issue order, walked by the answers and by the streamer
  logic [3:0][1:0] order;
  logic [1:0]      issue_pointer;
  logic [1:0]      answer_pointer;
  logic [1:0]      stream_pointer;
  logic [1:0]      answer_slot;
  logic [1:0]      stream_head;
  logic            answer_pending;
  logic            stream_pending;

  assign answer_slot    = order[answer_pointer];
  assign answer_pending = answer_pointer != issue_pointer;
  assign stream_pending = stream_pointer != answer_pointer;

  // ==========================================================================
  // Issue
  // ==========================================================================
  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_READ,
    BUILD_READ_WAIT,
    BUILD_LOOKUP,
    BUILD_LOOKUP_WAIT,
    BUILD_PREPARE,
    BUILD_ISSUE,
    BUILD_REFUSED
  } build_state_e;

  build_state_e build_state;
  logic [5:0]   current_entry;
  logic         current_active;
  logic [1:0]   current_set;
  context_id_t  current_context;
  logic [31:0]  current_next;
  logic [31:0]  current_left;
  logic         left_none;
  logic         left_many;
  logic         left_eight;
  logic         left_one;
  logic         frame_last_now;
  logic [3:0]   frame_blocks;
  logic [2:0]   set_in_use;
  logic [1:0]   free_set;
  logic         set_available;
  logic         issue;
  logic         lookup_good;

  always_comb begin
    set_in_use = '0;
    if (build_state != BUILD_IDLE)
      set_in_use[current_set] = 1'b1;
    for (int s = 0; s < 3; s++)
      if (slot_busy[s])
        set_in_use[slot_set[s]] = 1'b1;
  end

  always_comb begin
    free_set = 2'd0;
    for (int s = 2; s >= 0; s--)
      if (!set_in_use[s])
        free_set = 2'(s);
  end

  assign set_available = set_in_use != 3'b111;

  // Flags of the blocks left are taken a cycle after the count changes. Two
  // issues are never in consecutive cycles, so they are always current.
  always_ff @(posedge clk) begin
    left_none  <= current_left == '0;
    left_many  <= current_left[31:3] != '0;
    left_eight <= current_left == 32'd8;
    left_one   <= current_left == 32'd1;
  end

  assign frame_blocks   = resolve_req.block_size ? 4'd1 : left_many ? 4'd8 : current_left[3:0];
  assign frame_last_now = resolve_req.block_size ? left_one : !left_many || left_eight;

  // The block counters advance on the local part of the decision alone. When
  // the I/O ends in that cycle instead, the builder leaves it and the
  // counters are not read again.
  logic issue_local;

  assign issue_local = build_state == BUILD_ISSUE && current_active && !left_none
                    && credits != '0 && !resolve_valid;
  assign issue       = issue_local && !ends(current_entry) && !(head_failed && head_current);

  // The ready is registered, so that the slot and set decode reaches none
  // of the queue's order enables. It is raised a cycle after the builder is
  // idle with a set free, and both hold until the next take, because only
  // the take leaves the idle state and a set frees but is never claimed
  // while idle.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_io_ready <= 1'b0;
    else
      read_io_ready <= build_state == BUILD_IDLE && set_available
                    && !(read_io_valid && read_io_ready);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && read_io_ready && !(build_state == BUILD_IDLE && set_available))
      $fatal(1, "xport_build: registered read I/O ready without an idle builder and a set");
`endif
  assign read_valid     = build_state == BUILD_READ;
  assign read_entry     = current_entry;
  assign lookup_valid   = build_state == BUILD_LOOKUP && !resolve_valid;
  assign lookup_context = current_context;
  assign lookup_good    = lookup_rsp.status == ST_GOOD && lookup_rsp.fields.port == PORT_ID
                       && lookup_rsp.fields.direction == DIR_READ;

  assign hold[3]       = build_state != BUILD_IDLE;
  assign hold_entry[3] = current_entry;
  assign hold[4]       = event_valid;
  assign hold_entry[4] = event_entry;
  for (genvar s = 0; s < 3; s++) begin : g_hold
    assign hold[s]       = slot_busy[s];
    assign hold_entry[s] = slot_entry[s];
  end

  assign merge_open_valid = issue;
  assign merge_open_slot  = free_slot;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      build_state    <= BUILD_IDLE;
      current_entry  <= '0;
      current_active <= 1'b0;
      current_set    <= '0;
      resolve_valid  <= 1'b0;
    end else begin
      if (ends(current_entry) || (head_failed && head_current))
        current_active <= 1'b0;

      if (resolve_valid && resolve_ready)
        resolve_valid <= 1'b0;
      if (issue)
        resolve_valid <= 1'b1;

      case (build_state)
        BUILD_IDLE:
          if (read_io_valid && read_io_ready) begin
            current_entry <= read_io_entry;
            current_set   <= free_set;
            build_state   <= BUILD_READ;
          end

        BUILD_READ:
          if (read_ready)
            build_state <= BUILD_READ_WAIT;

        // An I/O aborted while it waited in the order queue is skipped
        BUILD_READ_WAIT:
          if (read_done) begin
            current_active <= read_active && !ends(current_entry);
            build_state    <= read_active && !ends(current_entry) ? BUILD_LOOKUP : BUILD_IDLE;
          end

        // The context's fields go straight into the resolve request, so the
        // lookup waits until an aborted I/O's last request has been taken
        BUILD_LOOKUP:
          if (lookup_ready && !resolve_valid)
            build_state <= BUILD_LOOKUP_WAIT;

        BUILD_LOOKUP_WAIT:
          if (lookup_done)
            build_state <= lookup_good ? BUILD_PREPARE : BUILD_REFUSED;

        BUILD_PREPARE:
          build_state <= BUILD_ISSUE;

        BUILD_ISSUE:
          if (!current_active || (left_none && !resolve_valid))
            build_state <= BUILD_IDLE;

        default:
          if (refused_taken)
            build_state <= BUILD_IDLE;
      endcase
    end

  // The lookup wait is decoded into registers of its own, kept four times,
  // for the lane set, the block counters and two groups of request fields
  logic       lookup_wait_next;
  logic [3:0] lookup_waiting;

  assign lookup_wait_next = (build_state == BUILD_LOOKUP && lookup_ready && !resolve_valid)
                         || (build_state == BUILD_LOOKUP_WAIT && !lookup_done);

  for (genvar c = 0; c < 4; c++) begin : g_lookup_copy
    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_waiting (
      .clk (clk),
      .rst (rst),
      .in  (lookup_wait_next),
      .out (lookup_waiting[c])
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && lookup_waiting != {4{build_state == BUILD_LOOKUP_WAIT}})
      $fatal(1, "xport_build: lookup wait copies differ from the state");
`endif

  assign lane_set_write = lookup_waiting[0];
  assign lane_set_new   = '{context_id:   current_context,
                            block_size:   lookup_rsp.fields.block_size,
                            pi_format:    lookup_rsp.fields.pi_format,
                            check_guard:  lookup_rsp.fields.check_guard,
                            check_app:    lookup_rsp.fields.check_app,
                            check_ref:    lookup_rsp.fields.check_ref,
                            out_action:   lookup_rsp.fields.out_action,
                            app_tag:      lookup_rsp.fields.app_tag,
                            app_mask:     lookup_rsp.fields.app_mask,
                            ref_seed_in:  lookup_rsp.fields.ref_seed_in,
                            ref_seed_out: lookup_rsp.fields.ref_seed_out,
                            peer:         lookup_rsp.fields.peer};

  // Fields of the context answer load on every cycle of the wait, the last
  // time in the answer's own cycle, and the lane set of the waiting I/O is
  // written likewise. No busy slot names that set.
  always_ff @(posedge clk) begin
    if (read_done && build_state == BUILD_READ_WAIT)
      current_context <= read_context;

    if (lookup_waiting[1]) begin
      current_next <= '0;
      current_left <= lookup_rsp.fields.length;
    end

    if (lookup_waiting[2]) begin
      resolve_req.port        <= PORT_ID;
      resolve_req.slot        <= lookup_rsp.slot;
      resolve_req.direction   <= DIR_READ;
      resolve_req.block_size  <= lookup_rsp.fields.block_size;
      resolve_req.pi_format   <= lookup_rsp.fields.pi_format;
      resolve_req.data_offset <= lookup_rsp.fields.data_offset;
      resolve_req.md_offset   <= lookup_rsp.fields.md_offset;
    end

    if (lookup_waiting[3]) begin
      resolve_req.data_list <= lookup_rsp.fields.data_list;
      resolve_req.md_list   <= lookup_rsp.fields.md_list;
    end

    if (lane_set_write)
      lane_set[current_set] <= lane_set_new;

    if (issue_local) begin
      current_next <= current_next + 32'(frame_blocks);
      current_left <= current_left - 32'(frame_blocks);
    end

    // The frame's fields load while the request and the slots they go to
    // are free, so that the issue decision reaches no enable here
    if (!resolve_valid) begin
      resolve_req.first_block <= current_next;
      resolve_req.block_count <= frame_blocks;
      resolve_req.buf_slot    <= free_slot;
    end

    for (int s = 0; s < 3; s++)
      if (!slot_busy[s]) begin
        slot_entry[s] <= current_entry;
        slot_set[s]   <= current_set;
      end
    if (!slot_busy[free_slot])
      slot_frame[free_slot] <= '{first: current_next, count: frame_blocks, last: frame_last_now};
    order[issue_pointer] <= free_slot;
  end

  // ==========================================================================
  // Read answers to the host link, counted against the merge slot
  // ==========================================================================
  logic       answer_discard;
  logic       answer_take;

  // Read segments leave through a register, so the output arbiter sees a
  // valid that does not depend on this cycle's answer. The register loads
  // the answer whenever it is empty and takes a segment only then, so no
  // handshake reaches its enable.
  logic read_load;

  assign read_load      = !read_seg_valid;
  assign answer_discard = slot_drop[answer_slot];
  assign answer_finish  = answer_pending && answer_valid && answer.error;
  assign answer_ready   = answer_pending
                       && (answer.error ? answer_event_taken
                         : answer_discard ? 1'b1 : read_load);
  assign answer_take    = answer_valid && answer_ready;

  // The valid is kept four times: the handshake, the two halves of the
  // register's enable and the output multiplexer's select, so that no copy
  // drives more than about fifty loads
  localparam int SEG_BITS = $bits(seg_t);
  localparam int SEG_HALF = SEG_BITS / 2;

  logic       read_seg_next;
  logic [1:0] read_seg_full;

  always_comb
    if (session_renewed)
      read_seg_next = 1'b0;
    else if (answer_take && !answer.error && !answer_discard)
      read_seg_next = 1'b1;
    else if (read_seg_ready)
      read_seg_next = 1'b0;
    else
      read_seg_next = read_seg_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_seg_valid <= 1'b0;
    else
      read_seg_valid <= read_seg_next;

  for (genvar c = 0; c < 2; c++) begin : g_read_seg_copy
    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_full (
      .clk (clk),
      .rst (rst),
      .in  (read_seg_next),
      .out (read_seg_full[c])
    );

    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_select (
      .clk (clk),
      .rst (rst),
      .in  (read_seg_next),
      .out (read_seg_select[c])
    );
  end

  always_ff @(posedge clk) begin
    if (!read_seg_full[0])
      read_seg[SEG_HALF-1:0] <= answer[SEG_HALF-1:0];
    if (!read_seg_full[1])
      read_seg[SEG_BITS-1:SEG_HALF] <= answer[SEG_BITS-1:SEG_HALF];
  end

  assign merge_expect_valid = answer_take;
  assign merge_expect_slot  = answer_slot;
  assign merge_expect_words = answer.error || answer_discard ? 10'd0 : answer.length[12:3];
  assign merge_expect_final = answer.frame_last || answer.error;

  // ==========================================================================
  // Streaming in issue order
  // ==========================================================================
  typedef enum logic [1:0] {
    STREAM_IDLE,
    STREAM_LOAD,
    STREAM_START
  } stream_state_e;

  stream_state_e stream_state;
  logic          stream_accepted;
  logic          setup_accepted;
  logic          lane_setup_ready;
  logic          lane_setup_valid;
  logic          head_ready;
  logic          head_dropped;
  logic          stream_start;

  logic [1:0]    frame_slot;
  logic [1:0]    frame_set_index;
  lane_set_t     frame_set;
  logic [47:0]   frame_peer;
  logic [5:0]    frame_entry;
  logic [31:0]   frame_first;
  logic [31:0]   frame_limit;
  logic [3:0]    frame_count;
  logic          frame_last;

  // Reads of the link's previous session never return, so a session change
  // gives up the slots still fetching
  assign head_ready   = stream_pending && slot_fetching[stream_head]
                     && (merge_complete[stream_head] || slot_abandoned[stream_head]);
  assign head_dropped = head_ready && (slot_drop[stream_head] || slot_abandoned[stream_head]);

  // A frame is taken from the head, then its fields are loaded once the
  // streamer has fetched the previous frame's header
  logic stream_load;

  assign stream_start = stream_state == STREAM_IDLE && head_ready && !head_dropped
                     && !merge_failed[stream_head];
  assign failed_entry = slot_entry[stream_head];
  assign stream_load  = stream_state == STREAM_LOAD && stream_ready && !lane_slots_full &&
                        peer_current;

  assign stream_valid       = stream_state == STREAM_START && !stream_accepted;
  assign lane_setup_valid   = stream_state == STREAM_START && !setup_accepted;
  assign stream_slot        = frame_slot;
  assign stream_block_size  = frame_set.block_size;
  assign stream_pi_format   = frame_set.pi_format;
  assign stream_block_count = frame_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stream_state    <= STREAM_IDLE;
      stream_accepted <= 1'b0;
      setup_accepted  <= 1'b0;
      frame_slot      <= '0;
      frame_set_index <= '0;
    end else
      case (stream_state)
        STREAM_IDLE: begin
          stream_accepted <= 1'b0;
          setup_accepted  <= 1'b0;
          if (stream_start) begin
            stream_state    <= STREAM_LOAD;
            frame_slot      <= stream_head;
            frame_set_index <= slot_set[stream_head];
          end
        end

        STREAM_LOAD:
          if (stream_load)
            stream_state <= STREAM_START;

        default: begin
          if (stream_valid && stream_ready)
            stream_accepted <= 1'b1;
          if (lane_setup_valid && lane_setup_ready)
            setup_accepted <= 1'b1;
          if ((stream_accepted || (stream_valid && stream_ready))
              && (setup_accepted || (lane_setup_valid && lane_setup_ready)))
            stream_state <= STREAM_IDLE;
        end
      endcase

  // The lane set and the slot fields of the frame about to stream are read
  // in place. Its slot stays busy until the frame is sent, so neither changes
  // under it. The failed head's read has a port of its own, so that the
  // head pointer reaches none of the lane's setup adders.
  assign slot_read  = slot_frame[frame_slot];
  assign head_first = slot_frame[stream_head].first;

  assign frame_set   = lane_set[frame_set_index];
  assign peer_index  = frame_set.peer;
  assign frame_entry = slot_entry[frame_slot];
  assign frame_first = slot_read.first;
  assign frame_count = slot_read.count;
  assign frame_last  = slot_read.last;
  assign frame_limit = frame_first + 32'(frame_count);

  // The peer address is kept from the load, because a table write to its
  // entry changes the block RAM output under the frame, and in the write's
  // own cycle that output is not defined. The header takes the own address
  // register as the stream command leaves. The register loads on every cycle
  // outside the start state, the last time in the load cycle, so that the
  // peer check reaches no enable.
  always_ff @(posedge clk)
    if (stream_state != STREAM_START)
      frame_peer <= peer_address;

`ifndef SYNTHESIS
  logic [47:0] frame_peer_loaded;

  always @(posedge clk)
    if (stream_load)
      frame_peer_loaded <= peer_address;

  always @(posedge clk)
    if (!rst && stream_state == STREAM_START && frame_peer != frame_peer_loaded)
      $fatal(1, "xport_build: peer address changed after the frame load");
`endif

`ifndef SYNTHESIS
  // The register stage in front of split_merge returns a slot's completion
  // flag two cycles after its open, so a slot streamed sooner would have
  // been judged on its previous frame's flag
  int unsigned open_age [3];

  always @(posedge clk or posedge rst)
    if (rst)
      open_age <= '{3, 3, 3};
    else begin
      for (int s = 0; s < 3; s++)
        if (merge_open_valid && merge_open_slot == 2'(s))
          open_age[s] <= 0;
        else if (open_age[s] < 3)
          open_age[s] <= open_age[s] + 1;
      if (stream_start && open_age[stream_head] < 3)
        $fatal(1, "xport_build: slot %0d streamed within three cycles of its open", stream_head);
    end
`endif

  // Header of a read frame, byte k in bits 8k+7 to 8k. It travels with the
  // stream command.
  logic [383:0] header_bytes;
  logic [7:0]   header_flags;

  always_comb begin
    header_flags = {6'd0, frame_set.pi_format, frame_last};
    header_bytes = '0;
    for (int k = 0; k < 6; k++) begin
      header_bytes[8 * k +: 8]       = frame_peer[8 * (5 - k) +: 8];
      header_bytes[8 * (6 + k) +: 8] = own_address[8 * (5 - k) +: 8];
    end
    header_bytes[96  +: 8] = ETHERTYPE_TRANSPORT[15:8];
    header_bytes[104 +: 8] = ETHERTYPE_TRANSPORT[7:0];
    header_bytes[112 +: 8] = {TRANSPORT_VERSION, TYPE_DATA};
    header_bytes[120 +: 8] = header_flags;
    header_bytes[136 +: 8] = {4'd0, frame_count};
    header_bytes[144 +: 8] = frame_set.context_id[15:8];
    header_bytes[152 +: 8] = frame_set.context_id[7:0];
    header_bytes[176 +: 8] = frame_first[31:24];
    header_bytes[184 +: 8] = frame_first[23:16];
    header_bytes[192 +: 8] = frame_first[15:8];
    header_bytes[200 +: 8] = frame_first[7:0];
    header_bytes[224 +: 8] = frame_set.app_tag[15:8];
    header_bytes[232 +: 8] = frame_set.app_tag[7:0];
  end

  assign stream_header = header_bytes;

  // ==========================================================================
  // Transmit lane
  // ==========================================================================
  beat_t lane_out;
  logic  lane_out_valid;
  logic  lane_out_ready;
  // Kind and completeness matter only on the receive side
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] lane_out_kind;
  logic       lane_out_complete;
  /* verilator lint_on UNUSEDSIGNAL */

  pi_lane u_lane (
    .clk                 (clk),
    .rst                 (rst),
    .setup_valid         (lane_setup_valid),
    .setup_ready         (lane_setup_ready),
    .setup_header_beats  (5'd23),
    .setup_stop_on_error (1'b1),
    .setup_block_size    (frame_set.block_size),
    .setup_pi_format     (frame_set.pi_format),
    .setup_check_guard   (frame_set.check_guard),
    .setup_check_app     (frame_set.check_app),
    .setup_check_ref     (frame_set.check_ref),
    .setup_out_action    (frame_set.out_action),
    .setup_app_tag       (frame_set.app_tag),
    .setup_app_mask      (frame_set.app_mask),
    .setup_ref_seed_in   (frame_set.ref_seed_in),
    .setup_ref_seed_out  (frame_set.ref_seed_out),
    .setup_first_block   (frame_first),
    .setup_block_count   (frame_count),
    .in_beat             (stream_beat),
    .in_valid            (stream_beat_valid),
    .in_ready            (stream_beat_ready),
    .out_beat            (lane_out),
    .out_valid           (lane_out_valid),
    .out_ready           (lane_out_ready),
    .out_kind            (lane_out_kind),
    .out_complete        (lane_out_complete),
    .result              (lane_result),
    .result_valid        (lane_result_valid)
  );

  // ==========================================================================
  // Control transmit window
  // ==========================================================================
  logic        window_high;
  logic [7:0]  window_high_row;
  logic [31:0] window_high_data;
  logic        control_read;
  logic [8:0]  control_read_row;
  logic [31:0] control_word;

  ram_sdp #(.WIDTH(32), .DEPTH(512)) u_window (
    .write_clk    (clk),
    .write_enable (window_write || window_high),
    .write_addr   (window_write ? {window_row, 1'b0} : {window_high_row, 1'b1}),
    .write_data   (window_write ? window_data[31:0] : window_high_data),
    .read_clk     (clk),
    .read_enable  (control_read),
    .read_addr    (control_read_row),
    .read_data    (control_word)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)
      window_high <= 1'b0;
    else
      window_high <= window_write;

  always_ff @(posedge clk)
    if (window_write) begin
      window_high_row  <= window_row;
      window_high_data <= window_data[63:32];
    end

  // ==========================================================================
  // MAC transmit: data frames from the lane, control frames between them
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  slot;
    logic [5:0]  entry;
    logic [31:0] limit;
    logic        last;
  } lane_frame_t;

  lane_frame_t lane_frame_in;
  lane_frame_t lane_frame;

  typedef enum logic [1:0] {
    MUX_IDLE,
    MUX_DATA,
    MUX_FETCH,
    MUX_CONTROL
  } mux_state_e;

  mux_state_e  mux_state;
  logic        wire_full;
  logic        frame_drop;
  logic        frame_started;
  logic        swallow;
  logic        forced_end;
  logic        end_held;
  logic        reset_seen;
  logic        reset_edge;
  logic        cut_data;
  logic        control_odd;
  logic [10:0] control_beat;
  logic [10:0] control_last_beat;
  logic        control_take;
  beat_t       control_out;
  logic        data_end;
  logic        mac_ready;

  // Nothing is handed over during a transmit reset, because the stage in
  // front of the MAC drops it
  assign mac_ready         = tx_ready && !port_tx_reset;
  assign reset_edge        = port_tx_reset && !reset_seen;
  assign control_take      = mux_state == MUX_CONTROL && mac_ready;
  assign control_read      = mux_state == MUX_FETCH || (control_take && control_beat[0]);
  assign control_read_row  = mux_state == MUX_FETCH ? 9'd0 : control_beat[9:1] + 1'b1;

  assign control_out.data   = control_beat[0] ? control_word[31:16] : control_word[15:0];
  assign control_out.sop    = control_beat == '0;
  assign control_out.eop    = control_beat == control_last_beat;
  assign control_out.odd    = control_beat == control_last_beat && control_odd;
  assign control_out.status = BEAT_GOOD;

  // A frame end waits while two frames wait for their MAC report. A frame of
  // an I/O that has failed is swallowed whole when it has not started, and is
  // otherwise ended at once with an inverted FCS.
  assign end_held       = lane_out.eop && wire_full;
  assign swallow        = cut_data || (frame_drop && !frame_started);
  assign forced_end     = frame_drop && frame_started && !cut_data;
  assign lane_out_ready = mux_state == MUX_DATA && !end_held && (mac_ready || swallow);
  assign tx_valid       = !port_tx_reset && (mux_state == MUX_CONTROL
                                             || (mux_state == MUX_DATA && lane_out_valid
                                                 && !swallow && !end_held));
  assign data_end       = lane_out_valid && lane_out_ready && lane_out.eop;

  always_comb begin
    tx_beat = mux_state == MUX_CONTROL ? control_out : lane_out;
    if (mux_state == MUX_DATA && forced_end) begin
      tx_beat.eop    = 1'b1;
      tx_beat.odd    = 1'b0;
      tx_beat.status = BEAT_ERROR;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mux_state      <= MUX_IDLE;
      reset_seen     <= 1'b0;
      cut_data       <= 1'b0;
      frame_started  <= 1'b0;
      control_busy      <= 1'b0;
      control_odd       <= 1'b0;
      control_last_beat <= '0;
      control_beat      <= '0;
    end else begin
      reset_seen <= port_tx_reset;

      if (doorbell_valid && !control_busy && doorbell_length != '0
          && doorbell_length <= 12'd2048) begin
        control_busy      <= 1'b1;
        control_odd       <= doorbell_length[0];
        control_last_beat <= 11'((doorbell_length + 12'd1) >> 1) - 11'd1;
      end

      case (mux_state)
        MUX_IDLE: begin
          control_beat  <= '0;
          cut_data      <= 1'b0;
          frame_started <= 1'b0;
          if (control_busy)
            mux_state <= MUX_FETCH;
          else if (lane_out_valid)
            mux_state <= MUX_DATA;
        end

        MUX_DATA: begin
          if (reset_edge || (forced_end && tx_valid && tx_ready))
            cut_data <= 1'b1;
          if (tx_valid && tx_ready)
            frame_started <= 1'b1;
          if (data_end)
            mux_state <= MUX_IDLE;
        end

        MUX_FETCH:
          mux_state <= MUX_CONTROL;

        default:
          if (reset_edge || (control_take && control_out.eop)) begin
            mux_state    <= MUX_IDLE;
            control_busy <= 1'b0;
          end else if (control_take)
            control_beat <= control_beat + 1'b1;
      endcase
    end

  // ==========================================================================
  // Frame ends: queue events, slot release and credits
  // ==========================================================================
  // A frame handed to the MAC waits here for its report. Its value is the
  // failing block of a failed frame, or else the block after its last.
  typedef struct packed {
    logic [5:0]  entry;
    logic [31:0] value;
    logic        last;
    logic        cut;
    logic        failed;
    status_e     status;
    logic        report;
    logic [11:0] number;
  } wire_frame_t;

  // The reported outcome of a waiting frame is read only when it is the
  // oldest, so it is kept in LUT RAM
  typedef struct packed {
    logic [5:0]  entry;
    logic        report;
    logic [11:0] number;
  } wire_tag_t;

  typedef struct packed {
    logic [31:0] value;
    logic        last;
    logic        cut;
    logic        failed;
    status_e     status;
  } wire_result_t;

  logic [5:0]  sent_entry;
  logic [31:0] sent_value;
  logic        sent_last;
  logic        sent_cut;
  logic        sent_failed;
  status_e     sent_status;
  logic        lane_failed;
  status_e     lane_fail_status;
  logic [31:0] lane_fail_block;
  logic        lane_failing;
  logic        event_load;
  logic        sent_event;

  assign lane_failing = lane_result_valid && lane_result.status != ST_GOOD;

  // Frames inside the lane, the oldest at its output
  logic       lane_slots_empty;

  assign head_failed = head_ready && !head_dropped && merge_failed[stream_head]
                    && stream_state == STREAM_IDLE && lane_slots_empty && !wire_full;

  // Lane frame list
  // Two registers in place of a FIFO, so that the oldest frame's fields and
  // the empty and full flags leave flip-flops. No frame is offered while the
  // list is full, and only a frame in the lane can end.
  lane_frame_t lane_frame_tail;
  logic        lane_push;
  logic        lane_head_valid;
  logic        lane_tail_valid;

  assign lane_push        = lane_setup_valid && lane_setup_ready;
  assign lane_slots_empty = !lane_head_valid;
  assign lane_slots_full  = lane_tail_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_head_valid <= 1'b0;
      lane_tail_valid <= 1'b0;
    end else if (data_end) begin
      lane_head_valid <= lane_tail_valid || lane_push;
      lane_tail_valid <= 1'b0;
    end else if (lane_push) begin
      lane_head_valid <= 1'b1;
      lane_tail_valid <= lane_head_valid;
    end

  always_ff @(posedge clk) begin
    if (!lane_head_valid || data_end)
      lane_frame <= lane_tail_valid ? lane_frame_tail : lane_frame_in;
    if (!lane_tail_valid)
      lane_frame_tail <= lane_frame_in;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && ((data_end && !lane_head_valid) || (lane_push && lane_tail_valid)))
      $fatal(1, "xport_build: lane frame list overrun or underrun");
`endif

  assign lane_frame_in = '{slot: frame_slot, entry: frame_entry, limit: frame_limit,
                           last: frame_last};

  // ==========================================================================
  // Frames waiting for their MAC report
  // ==========================================================================
  // Every frame that reaches the MAC whole takes the next sequence number,
  // control frames too, and the MAC reports them in that order. A frame cut
  // on its way in, or a failed read frame that is never sent, needs no report.
  wire_tag_t [1:0]   wire_frame;
  wire_frame_t       wire_in;
  (* ram_style = "distributed" *) wire_result_t wire_result [2];
  wire_result_t      wire_oldest;
  logic [1:0]        wire_valid;
  logic [1:0]        wire_resolved;
  logic [1:0]        wire_good;
  logic              wire_write;
  logic              wire_read;
  logic              wire_push;
  logic              wire_take;
  logic              wire_lost;
  logic [11:0]       handed_count;
  logic [11:0]       reported_count;
  logic [11:0]       reported_next;
  logic [1:0]        report_match;
  logic              handed;
  logic              handed_pending;

  assign handed    = tx_valid && tx_ready && tx_beat.eop;
  assign wire_full = &wire_valid;
  assign wire_push = data_end || head_failed;
  assign wire_take = sent_state == SENT_IDLE && wire_valid[wire_read] && wire_resolved[wire_read];
  assign wire_lost = wire_frame[wire_read].report && !wire_good[wire_read];

  always_comb begin
    wire_in = '{entry:  lane_frame.entry,
                value:  lane_failed ? lane_fail_block : lane_failing ? lane_result.block
                                                                     : lane_frame.limit,
                last:   lane_frame.last,
                cut:    cut_data || reset_edge || frame_drop,
                failed: lane_failed || lane_failing,
                status: lane_failed ? lane_fail_status : lane_result.status,
                report: !cut_data && !reset_edge && !frame_drop,
                number: handed_count};
    if (lane_slots_empty)
      wire_in = '{entry:  failed_entry,
                  value:  head_first,
                  last:   1'b0,
                  cut:    1'b0,
                  failed: 1'b1,
                  status: ST_READ_ERROR,
                  report: 1'b0,
                  number: handed_count};
  end

  // Count of the next report, and whether it names each waiting frame. The
  // flags are registered from the next count and the next frame numbers, so
  // that the report reaches no comparator.
  assign reported_next = tx_report_flush ? handed_count + 12'(handed_pending)
                       : tx_report_valid ? reported_count + 1'b1 : reported_count;

`ifndef SYNTHESIS
  always @(posedge clk)
    for (int w = 0; w < 2; w++)
      if (!rst && wire_valid[w] && report_match[w] != (reported_count == wire_frame[w].number))
        $fatal(1, "xport_build: registered report match differs for frame %0d", w);
`endif

  // The entry at the write pointer is free whenever a frame can be pushed,
  // so it loads on every such cycle and only the valid bits wait for the push.
  // A failed head is pushed only while the lane holds no frame, which
  // selects its fields.
  always_ff @(posedge clk)
    if (!wire_valid[wire_write]) begin
      wire_frame[wire_write]  <= '{entry: wire_in.entry, report: wire_in.report,
                                   number: wire_in.number};
      wire_result[wire_write] <= '{value: wire_in.value, last: wire_in.last, cut: wire_in.cut,
                                   failed: wire_in.failed, status: wire_in.status};
    end

  assign wire_oldest = wire_result[wire_read];

  // A transmit reset loses every frame not yet reported, and the MAC holds
  // back reports that arrive around it.
  //
  // The handed count advances a cycle after the frame end, so that the MAC's
  // ready reaches no enable of the counter. A reported frame is pushed with
  // its own frame end, and frame ends are never in consecutive cycles, so
  // its number is always current.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      wire_valid     <= '0;
      wire_resolved  <= '0;
      wire_good      <= '0;
      wire_write     <= 1'b0;
      wire_read      <= 1'b0;
      handed_count   <= '0;
      handed_pending <= 1'b0;
      reported_count <= '0;
      report_match   <= 2'b11;
    end else begin
      handed_pending <= handed;
      if (handed_pending)
        handed_count <= handed_count + 1'b1;
      reported_count <= reported_next;
      for (int w = 0; w < 2; w++)
        report_match[w] <= reported_next == (!wire_valid[w] && wire_write == 1'(w)
                                             ? wire_in.number : wire_frame[w].number);

      for (int w = 0; w < 2; w++)
        if (wire_valid[w] && !wire_resolved[w]
            && (tx_report_flush || (tx_report_valid && report_match[w])))
        begin
          wire_resolved[w] <= 1'b1;
          wire_good[w]     <= !tx_report_flush && tx_report_good;
        end

      if (wire_take) begin
        wire_valid[wire_read] <= 1'b0;
        wire_read             <= !wire_read;
      end
      if (wire_push) begin
        wire_valid[wire_write]    <= 1'b1;
        wire_resolved[wire_write] <= !wire_in.report;
        wire_good[wire_write]     <= 1'b0;
        wire_write                <= !wire_write;
      end
    end

  // Drop flag of the lane frame
  // Registered from the terms of the slot's next drop flag that can reach a
  // frame at the lane output. Its slot is busy and no longer fetching, so an
  // issue or a session change never touches it, a failed head is taken only
  // with the lane empty, and a frame end or a transmit reset leaves the flag
  // unread until the next frame, which takes its drop from the slot flags.
  logic head_dropping;

  always_comb begin
    head_dropping = slot_drop[lane_frame.slot]
                 || (!session_renewed && ended_valid && ended_drop
                     && ended_entry == lane_frame.entry);
    for (int w = 0; w < 2; w++)
      if (wire_valid[w] && !wire_resolved[w] && wire_frame[w].report
          && (tx_report_flush || (tx_report_valid && !tx_report_good && report_match[w]))
          && wire_frame[w].entry == lane_frame.entry)
        head_dropping = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      frame_drop <= 1'b0;
    else
      frame_drop <= lane_head_valid && head_dropping;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && mux_state == MUX_DATA && !cut_data
        && frame_drop != (lane_head_valid && slot_drop[lane_frame.slot]))
      $fatal(1, "xport_build: registered drop flag differs from the lane frame's slot");
`endif

  // Later frames of an I/O that fails here are dropped at once, ahead of the
  // queue's end of the I/O, so none of them starts on the wire
  function automatic logic [2:0] slots_of(input logic [5:0] entry);
    for (int k = 0; k < 3; k++)
      slots_of[k] = slot_busy[k] && slot_entry[k] == entry;
  endfunction

  logic [2:0] drop_now;

  always_comb begin
    drop_now = '0;
    if (head_failed)
      drop_now |= slots_of(failed_entry);
    if ((data_end && (lane_failed || lane_failing)) || (mux_state == MUX_DATA && reset_edge))
      drop_now |= slots_of(lane_frame.entry);
    for (int w = 0; w < 2; w++)
      if (wire_valid[w] && !wire_resolved[w] && wire_frame[w].report
          && (tx_report_flush || (tx_report_valid && !tx_report_good
                                  && report_match[w])))
        drop_now |= slots_of(wire_frame[w].entry);
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && wire_push && wire_in.report && handed_pending)
      $fatal(1, "xport_build: frame numbered while the handed count lags");
`endif

  for (genvar w = 0; w < 2; w++) begin : g_wire_hold
    assign hold[5 + w]       = wire_valid[w];
    assign hold_entry[5 + w] = wire_frame[w].entry;
  end

  // One event register: frame ends first, then resolver errors, then refusals
  assign transmit_finish    = sent_state == SENT_FINISH && (sent_failed || sent_cut || sent_last);
  assign refused_finish     = build_state == BUILD_REFUSED;
  assign sent_event         = (sent_state == SENT_DONE && !sent_failed && !sent_cut)
                           || transmit_finish;
  assign event_load         = !event_valid || event_ready;
  assign answer_event_taken = event_load && !sent_event;
  assign refused_taken      = event_load && !sent_event && !answer_finish;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      event_valid  <= 1'b0;
      event_kind   <= EVENT_DONE;
      event_entry  <= '0;
      event_value  <= '0;
      event_status <= ST_GOOD;
      event_drop   <= 1'b0;
    end else if (event_load) begin
      event_valid <= sent_event || answer_finish || refused_finish;
      event_kind  <= EVENT_FINISH;
      event_value <= '0;
      event_drop  <= 1'b1;
      if (sent_event) begin
        event_entry  <= sent_entry;
        event_value  <= sent_value;
        event_status <= sent_failed ? sent_status : sent_cut ? ST_PORT_RESET : ST_GOOD;
        event_drop   <= sent_failed || sent_cut;
        if (sent_state == SENT_DONE)
          event_kind <= EVENT_DONE;
      end else if (answer_finish) begin
        event_entry  <= slot_entry[answer_slot];
        event_status <= ST_ECC;
      end else begin
        event_entry  <= current_entry;
        event_status <= ST_TABLE_LOST;
      end
    end

  // Drop flags of the next cycle. A session change keeps none of this
  // cycle's ends.
  always_comb begin
    slot_drop_next = slot_drop;
    for (int k = 0; k < 3; k++)
      if (ended_valid && ended_drop && ended_entry == slot_entry[k])
        slot_drop_next[k] = 1'b1;
    if (session_renewed)
      slot_drop_next = slot_drop | slot_fetching;
    if (issue)
      slot_drop_next[free_slot] = 1'b0;
    slot_drop_next |= drop_now;
  end

  // The head slot is registered from the order entry that the pointer will
  // name, taking this cycle's write to the order into account
  logic       stream_advance;
  logic [1:0] stream_pointer_next;
  logic [1:0] stream_head_next;

  assign stream_advance      = (head_dropped && stream_state == STREAM_IDLE) || head_failed
                            || stream_start;
  assign stream_pointer_next = stream_pointer + 2'(stream_advance);
  assign stream_head_next    = stream_pointer_next == issue_pointer ? free_slot
                                                                   : order[stream_pointer_next];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && stream_head != order[stream_pointer])
      $fatal(1, "xport_build: registered head slot differs from the order entry");
`endif

  // Whether each busy slot belongs to the builder's I/O. A slot takes the
  // builder's entry when it is claimed, and a newly taken I/O never shares
  // the entry of a busy slot, because the queue frees no entry that a slot
  // holds. The head slot's flag replaces the entry compare in the issue
  // decision.
  logic [2:0] slot_current;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot_current <= '1;
    else
      for (int s = 0; s < 3; s++)
        if (build_state == BUILD_IDLE && read_io_valid && read_io_ready)
          slot_current[s] <= 1'b0;
        else if (!slot_busy[s])
          slot_current[s] <= 1'b1;

  assign head_current = slot_current[stream_head];

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst)
    for (int s = 0; s < 3; s++)
      if (!rst && slot_busy[s] && slot_current[s] != (slot_entry[s] == current_entry))
        $fatal(1, "xport_build: slot entry match flag differs from the compare");
`endif

  logic [2:0] freed;

  always_comb
    for (int s = 0; s < 3; s++)
      freed[s] = slot_busy[s] && ((slot_read_out[s] && slot_sent[s]) || slot_release[s]);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_busy        <= '0;
      slot_fetching    <= '0;
      slot_abandoned   <= '0;
      slot_drop        <= '0;
      slot_read_out    <= '0;
      slot_sent        <= '0;
      slot_release     <= '0;
      credits          <= 2'd3;
      credits_returned <= '0;
      issue_pointer    <= '0;
      answer_pointer   <= '0;
      stream_pointer   <= '0;
      stream_head      <= '0;
      sent_state       <= SENT_IDLE;
      sent_entry       <= '0;
      sent_value       <= '0;
      sent_last        <= 1'b0;
      sent_cut         <= 1'b0;
      sent_failed      <= 1'b0;
      sent_status      <= ST_GOOD;
      lane_failed      <= 1'b0;
      lane_fail_status <= ST_GOOD;
      lane_fail_block  <= '0;
    end else begin
      // Credits come back one cycle after their slot is freed
      credits_returned <= 2'(freed[0]) + 2'(freed[1]) + 2'(freed[2]);
      credits          <= credits - 2'(issue) + credits_returned;

      slot_drop <= slot_drop_next;

      if (session_renewed)
        slot_abandoned <= slot_fetching;

      if (issue) begin
        slot_busy[free_slot]      <= 1'b1;
        slot_fetching[free_slot]  <= 1'b1;
        slot_abandoned[free_slot] <= 1'b0;
        slot_read_out[free_slot]  <= 1'b0;
        slot_sent[free_slot]      <= 1'b0;
        slot_release[free_slot]   <= 1'b0;
        issue_pointer             <= issue_pointer + 1'b1;
      end

      if (answer_take && merge_expect_final)
        answer_pointer <= answer_pointer + 1'b1;

      stream_head <= stream_head_next;

      if ((head_dropped && stream_state == STREAM_IDLE) || head_failed) begin
        slot_fetching[stream_head] <= 1'b0;
        slot_release[stream_head]  <= 1'b1;
        stream_pointer             <= stream_pointer + 1'b1;
      end else if (stream_start) begin
        slot_fetching[stream_head] <= 1'b0;
        stream_pointer             <= stream_pointer + 1'b1;
      end

      if (stream_done)
        slot_read_out[stream_done_slot] <= 1'b1;

      for (int s = 0; s < 3; s++)
        if (freed[s]) begin
          slot_busy[s]    <= 1'b0;
          slot_release[s] <= 1'b0;
        end

      if (lane_failing && !lane_failed && !data_end) begin
        lane_failed      <= 1'b1;
        lane_fail_status <= lane_result.status;
        lane_fail_block  <= lane_result.block;
      end

      // The failing block's result can come with the frame's last beat
      if (data_end) begin
        lane_failed <= 1'b0;
        slot_sent[lane_frame.slot] <= 1'b1;
      end

      case (sent_state)
        SENT_IDLE:
          if (wire_take) begin
            sent_state  <= SENT_DONE;
            sent_entry  <= wire_frame[wire_read].entry;
            sent_value  <= wire_oldest.value;
            sent_last   <= wire_oldest.last;
            sent_cut    <= wire_oldest.cut || wire_lost;
            sent_failed <= wire_oldest.failed;
            sent_status <= wire_oldest.status;
          end

        SENT_DONE:
          if (sent_failed || sent_cut || event_load)
            sent_state <= SENT_FINISH;

        default:
          if (!transmit_finish || event_load)
            sent_state <= SENT_IDLE;
      endcase
    end

endmodule
