// ============================================================================
// xport.sv : transport parser, builder and command queue of one port
// ============================================================================

module xport
  import ie_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic          clk,
  input  logic          rst,           // the unit's own registers and stages
  // Reset copies of the command queue, the receive parser and the builder,
  // each from its own register chain, released on the same edge as rst, so
  // that no reset net spans the whole unit.
  input  logic          rst_queue,
  input  logic          rst_receive,
  input  logic          rst_build,

  // MAC
  input  beat_t         rx_beat,
  input  logic          rx_valid,
  output logic          rx_ready,
  input  rx_level_t     rx_level,
  input  logic          rx_flush,
  input  logic          link_pause,
  output logic          pause_request,
  output beat_t         tx_beat,
  output logic          tx_valid,
  input  logic          tx_ready,
  input  logic          port_tx_reset,
  input  logic          tx_report_valid,
  input  logic          tx_report_good,
  input  logic          tx_report_flush,
  output logic [47:0]   station_address,  // PORT_OWN_MAC

  // Context cache
  output ctx_req_t      ctx_req,
  output logic          ctx_req_valid,
  input  logic          ctx_req_ready,
  input  ctx_rsp_t      ctx_rsp,
  input  logic          ctx_rsp_valid,
  output logic          ctx_rsp_ready,

  // Write resolver
  output resolve_req_t  write_req,
  output logic          write_req_valid,
  input  logic          write_req_ready,
  input  seg_t          write_answer,
  input  logic          write_answer_valid,
  output logic          write_answer_ready,
  output slot_t         write_release,
  output logic          write_release_valid,
  input  logic          write_release_ready,
  // One release is outstanding per port, so the answered slot is not compared
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t         write_released,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          write_released_valid,
  output logic          write_released_ready,

  // Read resolver
  output resolve_req_t  read_req,
  output logic          read_req_valid,
  input  logic          read_req_ready,
  input  seg_t          read_answer,
  input  logic          read_answer_valid,
  output logic          read_answer_ready,
  output slot_t         read_release,
  output logic          read_release_valid,
  input  logic          read_release_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_t         read_released,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          read_released_valid,
  output logic          read_released_ready,

  // Host link queue of this port
  output seg_t          seg,
  output logic          seg_valid,
  input  logic          seg_ready,
  input  logic          slot_free_valid,
  input  logic [1:0]    slot_free_slot,

  // Split buffer and control staging
  output logic          split_start,
  output logic [1:0]    split_slot,
  output logic          split_valid,
  output logic          split_pi,
  output logic [15:0]   split_data,
  output logic          staging_start,
  output logic          staging_valid,
  output logic [15:0]   staging_data,

  // Merge buffer
  output logic          merge_open_valid,
  output logic [1:0]    merge_open_slot,
  output logic          merge_expect_valid,
  output logic [1:0]    merge_expect_slot,
  output logic [9:0]    merge_expect_words,
  output logic          merge_expect_final,
  input  logic [2:0]    merge_complete,
  input  logic [2:0]    merge_failed,
  output logic          stream_valid,
  input  logic          stream_ready,
  output logic [1:0]    stream_slot,
  output logic          stream_block_size,
  output logic          stream_pi_format,
  output logic [3:0]    stream_block_count,
  output logic [383:0]  stream_header,
  input  beat_t         stream_beat,
  input  logic          stream_beat_valid,
  output logic          stream_beat_ready,
  input  logic          stream_done,
  input  logic [1:0]    stream_done_slot,

  // Completion and control receive rings
  output logic          entry_request,
  input  logic          entry_grant,
  input  logic [63:0]   entry_address,
  input  logic          entry_phase,
  output logic          control_request,
  input  logic          control_grant,
  input  logic [63:0]   control_address,
  input  logic [7:0]    control_index,

  // Peer address table writes, broadcast by the register decoder
  input  logic          peer_write,
  input  logic [4:0]    peer_write_index,
  input  logic [47:0]   peer_write_value,

  // Link and table events
  input  logic          session_renewed,
  input  logic          table_lost,
  output logic          link_failed_io,

  // Port registers and control transmit window
  input  reg_req_t      reg_req,
  input  logic          reg_req_valid,
  output logic          reg_req_ready,
  output reg_rsp_t      reg_rsp,
  output logic          reg_rsp_valid,
  input  logic          reg_rsp_ready
);

  // ==========================================================================
  // Connections between the queue, the receive path and the builder
  // ==========================================================================
  logic            start_valid;
  logic            start_ready;
  context_id_t     start_context;
  logic            abort_valid;
  logic            abort_ready;
  context_id_t     abort_context;
  logic            abort_ignored;
  logic [6:0]      held;

  ctx_req_t        queue_ctx_req;
  logic            queue_ctx_valid;
  logic            queue_ctx_ready;
  logic            receive_lookup_valid;
  logic            receive_lookup_ready;
  context_id_t     receive_lookup_context;
  logic            build_lookup_valid;
  logic            build_lookup_ready;
  context_id_t     build_lookup_context;

  logic            search_valid;
  logic            search_ready;
  context_id_t     search_context;
  logic            search_done;
  logic            search_found;
  logic [5:0]      search_entry;
  logic            receive_read_valid;
  logic            receive_read_ready;
  logic [5:0]      receive_read_entry;
  logic            receive_read_done;
  logic            build_read_valid;
  logic            build_read_ready;
  logic [5:0]      build_read_entry;
  logic            build_read_done;
  // The status bits of a row are read by the queue itself only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]     row_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic            build_read_active;
  logic            receive_event_valid;
  logic            receive_event_ready;
  logic [1:0]      receive_event_kind;
  logic [5:0]      receive_event_entry;
  logic [31:0]     receive_event_value;
  status_e         receive_event_status;
  logic            receive_event_drop;
  logic            build_event_valid;
  logic            build_event_ready;
  logic [1:0]      build_event_kind;
  logic [5:0]      build_event_entry;
  logic [31:0]     build_event_value;
  status_e         build_event_status;
  logic            build_event_drop;
  logic            ended_valid;
  logic [5:0]      ended_entry;
  logic            ended_drop;
  logic [4:0]      receive_hold;
  logic [4:0][5:0] receive_hold_entry;
  logic [6:0]      build_hold;
  logic [6:0][5:0] build_hold_entry;
  logic            read_io_valid;
  logic            read_io_ready;
  logic [5:0]      read_io_entry;
  logic            staged_valid;
  logic            staged_ready;
  logic [11:0]     staged_length;

  seg_t            ring_seg;
  logic [127:0]    ring_entry;
  logic            ring_seg_valid;
  logic [1:0]      ring_seg_select;
  logic            ring_seg_ready;
  logic            ring_waiting;
  seg_t            write_seg;
  logic            write_seg_valid;
  logic            write_seg_ready;
  seg_t            read_seg;
  logic            read_seg_valid;
  logic [1:0]      read_seg_select;
  logic            read_seg_ready;

  logic [47:0]     peer_address;
  logic [47:0]     own_address;

  assign station_address = own_address;
  logic [4:0]      peer_index;
  logic            peer_current;

  // ==========================================================================
  // Peer address table, a copy per port of the decoder's PEER_MAC
  // ==========================================================================
  // The copy is in block RAM, read every cycle. Its output is current when
  // the index has not moved since the read and no write to that entry came
  // with it, and the builder loads a frame only then.
  logic [4:0] peer_read_index;
  logic       peer_overwritten;

  ram_sdp #(.WIDTH(48), .DEPTH(32)) u_peer_table (
    .write_clk    (clk),
    .write_enable (peer_write),
    .write_addr   (peer_write_index),
    .write_data   (peer_write_value),
    .read_clk     (clk),
    .read_enable  (1'b1),
    .read_addr    (peer_index),
    .read_data    (peer_address)
  );

  always_ff @(posedge clk) begin
    peer_read_index  <= peer_index;
    peer_overwritten <= peer_write && peer_write_index == peer_index;
  end

  assign peer_current = peer_read_index == peer_index && !peer_overwritten;
  logic            unmatched;
  logic            control_dropped;
  // Block results are only counted here
  /* verilator lint_off UNUSEDSIGNAL */
  block_result_t   receive_result;
  block_result_t   transmit_result;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            receive_result_valid;
  logic            transmit_result_valid;

  logic            window_write;
  logic [7:0]      window_row;
  logic [63:0]     window_data;
  logic            doorbell_valid;
  logic [11:0]     doorbell_length;
  logic            control_busy;

  // ==========================================================================
  // Context requests, one outstanding, answers to their owner
  // ==========================================================================
  typedef enum logic [1:0] {
    OWNER_RECEIVE,
    OWNER_BUILD,
    OWNER_QUEUE
  } owner_e;

  logic   ctx_busy;
  owner_e ctx_owner;

  assign receive_lookup_ready = !ctx_busy;
  assign build_lookup_ready   = !ctx_busy && !receive_lookup_valid;
  assign queue_ctx_ready      = !ctx_busy && !receive_lookup_valid && !build_lookup_valid;
  assign ctx_rsp_ready        = 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ctx_busy      <= 1'b0;
      ctx_owner     <= OWNER_RECEIVE;
      ctx_req_valid <= 1'b0;
      ctx_req       <= '0;
    end else begin
      if (ctx_req_valid && ctx_req_ready)
        ctx_req_valid <= 1'b0;
      if (ctx_rsp_valid)
        ctx_busy <= 1'b0;
      if (!ctx_busy && (receive_lookup_valid || build_lookup_valid || queue_ctx_valid)) begin
        ctx_busy      <= 1'b1;
        ctx_req_valid <= 1'b1;
        ctx_req       <= '0;
        ctx_req.op    <= CTX_LOOKUP;
        ctx_req.port  <= 2'(PORT);
        if (receive_lookup_valid) begin
          ctx_owner             <= OWNER_RECEIVE;
          ctx_req.context_id    <= receive_lookup_context;
          ctx_req.direction     <= DIR_WRITE;
        end else if (build_lookup_valid) begin
          ctx_owner             <= OWNER_BUILD;
          ctx_req.context_id    <= build_lookup_context;
          ctx_req.direction     <= DIR_READ;
        end else begin
          ctx_owner             <= OWNER_QUEUE;
          ctx_req               <= queue_ctx_req;
        end
      end
    end

  // ==========================================================================
  // PAUSE request, the link's conditions and the port's own backlog
  // ==========================================================================
  logic backlog;
  logic frames_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pause_request <= 1'b0;
    else
      pause_request <= link_pause || backlog;

  // ==========================================================================
  // Units
  // ==========================================================================
  xport_queue #(.PORT(PORT)) u_queue (
    .clk                   (clk),
    .rst                   (rst_queue),
    .start_valid           (start_valid),
    .start_ready           (start_ready),
    .start_context         (start_context),
    .abort_valid           (abort_valid),
    .abort_ready           (abort_ready),
    .abort_context         (abort_context),
    .abort_ignored         (abort_ignored),
    .held                  (held),
    .ctx_req_valid         (queue_ctx_valid),
    .ctx_req               (queue_ctx_req),
    .ctx_req_ready         (queue_ctx_ready),
    .ctx_rsp_valid         (ctx_rsp_valid && ctx_owner == OWNER_QUEUE),
    .ctx_rsp               (ctx_rsp),
    .search_valid          (search_valid),
    .search_ready          (search_ready),
    .search_context        (search_context),
    .search_done           (search_done),
    .search_found          (search_found),
    .search_entry          (search_entry),
    .receive_read_valid    (receive_read_valid),
    .receive_read_ready    (receive_read_ready),
    .receive_read_entry    (receive_read_entry),
    .receive_read_done     (receive_read_done),
    .build_read_valid      (build_read_valid),
    .build_read_ready      (build_read_ready),
    .build_read_entry      (build_read_entry),
    .build_read_done       (build_read_done),
    .build_read_active     (build_read_active),
    .read_data             (row_data),
    .receive_event_valid   (receive_event_valid),
    .receive_event_ready   (receive_event_ready),
    .receive_event_kind    (receive_event_kind),
    .receive_event_entry   (receive_event_entry),
    .receive_event_value   (receive_event_value),
    .receive_event_status  (receive_event_status),
    .receive_event_drop    (receive_event_drop),
    .build_event_valid     (build_event_valid),
    .build_event_ready     (build_event_ready),
    .build_event_kind      (build_event_kind),
    .build_event_entry     (build_event_entry),
    .build_event_value     (build_event_value),
    .build_event_status    (build_event_status),
    .build_event_drop      (build_event_drop),
    .ended_valid           (ended_valid),
    .ended_entry           (ended_entry),
    .ended_drop            (ended_drop),
    .receive_hold          (receive_hold),
    .receive_hold_entry    (receive_hold_entry),
    .build_hold            (build_hold),
    .build_hold_entry      (build_hold_entry),
    .read_io_valid         (read_io_valid),
    .read_io_ready         (read_io_ready),
    .read_io_entry         (read_io_entry),
    .release_slot          (write_release),
    .write_release_valid   (write_release_valid),
    .write_release_ready   (write_release_ready),
    .write_released_valid  (write_released_valid),
    .write_released_ready  (write_released_ready),
    .read_release_valid    (read_release_valid),
    .read_release_ready    (read_release_ready),
    .read_released_valid   (read_released_valid),
    .read_released_ready   (read_released_ready),
    .control_valid         (staged_valid),
    .control_ready         (staged_ready),
    .control_length        (staged_length),
    .control_request       (control_request),
    .control_grant         (control_grant),
    .control_address       (control_address),
    .control_index         (control_index),
    .ring_request          (entry_request),
    .ring_grant            (entry_grant),
    .ring_address          (entry_address),
    .ring_phase            (entry_phase),
    .ring_waiting          (ring_waiting),
    .ring_seg              (ring_seg),
    .ring_entry            (ring_entry),
    .ring_seg_valid        (ring_seg_valid),
    .ring_seg_select       (ring_seg_select),
    .ring_seg_ready        (ring_seg_ready),
    .session_renewed       (session_renewed),
    .table_lost            (table_lost),
    .receive_lost          (frames_lost),
    .link_failed_io        (link_failed_io)
  );

  assign read_release = write_release;

  xport_receive #(.PORT(PORT)) u_receive (
    .clk                  (clk),
    .rst                  (rst_receive),
    .rx_beat              (rx_beat),
    .rx_valid             (rx_valid),
    .rx_ready             (rx_ready),
    .rx_level             (rx_level),
    .rx_flush             (rx_flush),
    .link_pause           (link_pause),
    .backlog              (backlog),
    .frames_lost          (frames_lost),
    .lookup_valid         (receive_lookup_valid),
    .lookup_ready         (receive_lookup_ready),
    .lookup_context       (receive_lookup_context),
    .lookup_done          (ctx_rsp_valid && ctx_owner == OWNER_RECEIVE),
    .lookup_rsp           (ctx_rsp),
    .search_valid         (search_valid),
    .search_ready         (search_ready),
    .search_context       (search_context),
    .search_done          (search_done),
    .search_found         (search_found),
    .search_entry         (search_entry),
    .read_valid           (receive_read_valid),
    .read_ready           (receive_read_ready),
    .read_entry           (receive_read_entry),
    .read_done            (receive_read_done),
    .read_data            (row_data[31:0]),
    .event_valid          (receive_event_valid),
    .event_ready          (receive_event_ready),
    .event_kind           (receive_event_kind),
    .event_entry          (receive_event_entry),
    .event_value          (receive_event_value),
    .event_status         (receive_event_status),
    .event_drop           (receive_event_drop),
    .ended_valid          (ended_valid),
    .ended_entry          (ended_entry),
    .ended_drop           (ended_drop),
    .hold                 (receive_hold),
    .hold_entry           (receive_hold_entry),
    .control_valid        (staged_valid),
    .control_ready        (staged_ready),
    .control_length       (staged_length),
    .resolve_req          (write_req),
    .resolve_valid        (write_req_valid),
    .resolve_ready        (write_req_ready),
    .answer               (write_answer),
    .answer_valid         (write_answer_valid),
    .answer_ready         (write_answer_ready),
    .write_seg            (write_seg),
    .write_seg_valid      (write_seg_valid),
    .write_seg_ready      (write_seg_ready),
    .slot_free_valid      (slot_free_valid),
    .slot_free_slot       (slot_free_slot),
    .session_renewed      (session_renewed),
    .split_start          (split_start),
    .split_slot           (split_slot),
    .split_valid          (split_valid),
    .split_pi             (split_pi),
    .split_data           (split_data),
    .staging_start        (staging_start),
    .staging_valid        (staging_valid),
    .staging_data         (staging_data),
    .unmatched            (unmatched),
    .control_dropped      (control_dropped),
    .lane_result          (receive_result),
    .lane_result_valid    (receive_result_valid)
  );

  xport_build #(.PORT(PORT)) u_build (
    .clk                 (clk),
    .rst                 (rst_build),
    .read_io_valid       (read_io_valid),
    .read_io_ready       (read_io_ready),
    .read_io_entry       (read_io_entry),
    .read_valid          (build_read_valid),
    .read_ready          (build_read_ready),
    .read_entry          (build_read_entry),
    .read_done           (build_read_done),
    .read_active         (build_read_active),
    .read_context        (row_data[15:0]),
    .event_valid         (build_event_valid),
    .event_ready         (build_event_ready),
    .event_kind          (build_event_kind),
    .event_entry         (build_event_entry),
    .event_value         (build_event_value),
    .event_status        (build_event_status),
    .event_drop          (build_event_drop),
    .ended_valid         (ended_valid),
    .ended_entry         (ended_entry),
    .ended_drop          (ended_drop),
    .hold                (build_hold),
    .hold_entry          (build_hold_entry),
    .lookup_valid        (build_lookup_valid),
    .lookup_ready        (build_lookup_ready),
    .lookup_context      (build_lookup_context),
    .lookup_done         (ctx_rsp_valid && ctx_owner == OWNER_BUILD),
    .lookup_rsp          (ctx_rsp),
    .resolve_req         (read_req),
    .resolve_valid       (read_req_valid),
    .resolve_ready       (read_req_ready),
    .answer              (read_answer),
    .answer_valid        (read_answer_valid),
    .answer_ready        (read_answer_ready),
    .read_seg            (read_seg),
    .read_seg_valid      (read_seg_valid),
    .read_seg_select     (read_seg_select),
    .read_seg_ready      (read_seg_ready),
    .merge_open_valid    (merge_open_valid),
    .merge_open_slot     (merge_open_slot),
    .merge_expect_valid  (merge_expect_valid),
    .merge_expect_slot   (merge_expect_slot),
    .merge_expect_words  (merge_expect_words),
    .merge_expect_final  (merge_expect_final),
    .merge_complete      (merge_complete),
    .merge_failed        (merge_failed),
    .stream_valid        (stream_valid),
    .stream_ready        (stream_ready),
    .stream_slot         (stream_slot),
    .stream_block_size   (stream_block_size),
    .stream_pi_format    (stream_pi_format),
    .stream_block_count  (stream_block_count),
    .stream_header       (stream_header),
    .stream_beat         (stream_beat),
    .stream_beat_valid   (stream_beat_valid),
    .stream_beat_ready   (stream_beat_ready),
    .stream_done         (stream_done),
    .stream_done_slot    (stream_done_slot),
    .tx_beat             (tx_beat),
    .tx_valid            (tx_valid),
    .tx_ready            (tx_ready),
    .port_tx_reset       (port_tx_reset),
    .tx_report_valid     (tx_report_valid),
    .tx_report_good      (tx_report_good),
    .tx_report_flush     (tx_report_flush),
    .session_renewed     (session_renewed),
    .peer_index          (peer_index),
    .peer_address        (peer_address),
    .peer_current        (peer_current),
    .own_address         (own_address),
    .window_write        (window_write),
    .window_row          (window_row),
    .window_data         (window_data),
    .doorbell_valid      (doorbell_valid),
    .doorbell_length     (doorbell_length),
    .control_busy        (control_busy),
    .lane_result         (transmit_result),
    .lane_result_valid   (transmit_result_valid)
  );

  // ==========================================================================
  // Segments into the port's host link queue
  // ==========================================================================
  // A ring entry waiting for space holds the whole queue. Each source offers
  // its segment without looking at its ready.
  //
  // Read requests go ahead of write segments, because a merge slot waits on
  // every request of its frame and each write segment queued ahead of one
  // costs a turn on the link. Reads are bounded by the merge slots, so
  // writes still move on.
  logic grant_ring;
  logic grant_write;
  logic grant_read;
  logic seg_load;

  // The segment stage holds one entry with a registered ready, so that the
  // link's ready reaches no source here. The link's stage beside it passes
  // one segment every second cycle too.
  assign grant_ring  = ring_seg_valid && !session_renewed;
  assign grant_write = !ring_waiting && !ring_seg_valid && !session_renewed && write_seg_valid
                    && !read_seg_valid;
  assign grant_read  = !ring_waiting && !ring_seg_valid && !session_renewed && read_seg_valid;

  // A completion entry goes as three segments in a row: its own, then its
  // two words, so the link's segment stages carry no 16-byte field. The
  // entry is taken from the queue with its last word. A control frame is
  // one segment.
  logic [1:0] ring_word;
  logic       ring_last_word;

  assign ring_last_word  = ring_seg.kind != SEG_RING || ring_word == 2'd2;
  assign ring_seg_ready  = grant_ring && seg_load && ring_last_word;
  assign write_seg_ready = grant_write && seg_load;
  assign read_seg_ready  = grant_read && seg_load;

  // A session change ends the entry: the queue drops it, and the stages drop
  // the segments already sent.
  logic [1:0] ring_word_next;

  always_comb
    if (!ring_seg_valid || session_renewed)
      ring_word_next = '0;
    else if (grant_ring && seg_load)
      ring_word_next = ring_last_word ? 2'd0 : ring_word + 2'd1;
    else
      ring_word_next = ring_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ring_word <= '0;
    else
      ring_word <= ring_word_next;

  // The multiplexer selects on the sources' valids rather than the grants,
  // so that no grant term reaches the data.
  // Each half of the segment takes its own copy of every select, and the
  // ring word is decoded into kept flags likewise.
  localparam int SEG_BITS = $bits(seg_t);
  localparam int SEG_HALF = SEG_BITS / 2;

  logic [1:0] ring_word_any;
  logic [1:0] ring_word_high;
  seg_t       selected;
  seg_t       ring_selected;
  seg_t       other_selected;

  for (genvar c = 0; c < 2; c++) begin : g_ring_word_copy
    pipe_register #(.WIDTH(2), .KEEP(1'b1)) u_flags (
      .clk (clk),
      .rst (rst),
      .in  ({ring_word_next != 2'd0, ring_word_next[1]}),
      .out ({ring_word_any[c], ring_word_high[c]})
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (ring_word_any != {2{ring_word != 2'd0}} || ring_word_high != {2{ring_word[1]}}))
      $fatal(1, "xport: ring word flags differ from the word count");
`endif

  seg_t word_low;
  seg_t word_high;

  always_comb begin
    word_low            = ring_seg;
    word_low.kind       = SEG_RING_WORD;
    word_low.host_addr  = ring_entry[63:0];
    word_high           = word_low;
    word_high.host_addr = ring_entry[127:64];

    for (int b = 0; b < SEG_BITS; b++) begin
      ring_selected[b]  = !ring_word_any[b >= SEG_HALF] ? ring_seg[b]
                        : ring_word_high[b >= SEG_HALF] ? word_high[b] : word_low[b];
      other_selected[b] = read_seg_select[b >= SEG_HALF] ? read_seg[b] : write_seg[b];
      selected[b]       = ring_seg_select[b >= SEG_HALF] ? ring_selected[b] : other_selected[b];
    end
    selected.error = 1'b0;
  end

  // A segment still waiting at a session change belongs to the old session.
  // A control frame goes on, because only the link frees its staging buffer.
  // The stage passes one segment every second cycle. Its empty flag is kept
  // twice more, one copy for each half of the data register.
  logic       seg_take;
  logic       seg_stays;
  logic       seg_hold;
  logic       seg_next;
  logic       seg_keep;
  logic [1:0] seg_empty;

  assign seg_take  = (grant_ring || grant_write || grant_read) && seg_load;
  assign seg_stays = seg_take && (!session_renewed || selected.kind == SEG_CTRL_RX);
  assign seg_hold  = seg_valid && !seg_ready && (!session_renewed || seg_keep);
  assign seg_next  = seg_stays || seg_hold;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seg_valid <= 1'b0;
      seg_load  <= 1'b0;
    end else begin
      seg_valid <= seg_next;
      seg_load  <= !seg_next;
    end

  for (genvar c = 0; c < 2; c++) begin : g_seg_copy
    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_empty (
      .clk (clk),
      .rst (rst),
      .in  (!seg_next),
      .out (seg_empty[c])
    );
  end

  always_ff @(posedge clk) begin
    if (seg_load)
      seg_keep <= selected.kind == SEG_CTRL_RX;
    if (seg_empty[0])
      seg[SEG_HALF-1:0] <= selected[SEG_HALF-1:0];
    if (seg_empty[1])
      seg[SEG_BITS-1:SEG_HALF] <= selected[SEG_BITS-1:SEG_HALF];
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [31:0] unmatched_count;
  logic [31:0] control_drop_count;
  logic [47:0] blocks_checked;
  logic [15:0] guard_errors;
  logic [15:0] app_errors;
  logic [15:0] ref_errors;
  logic [31:0] aborts_ignored;

  function automatic logic [1:0] count_status(input logic receive_valid, input status_e receive_status,
                                              input logic transmit_valid,
                                              input status_e transmit_status,
                                              input status_e wanted);
    return 2'(receive_valid && receive_status == wanted)
         + 2'(transmit_valid && transmit_status == wanted);
  endfunction

  // The increments are registered beside the counters, so that no signal
  // from the lanes or the parser enters a carry chain. Every count lags its
  // event by one cycle.
  logic       unmatched_step;
  logic       control_drop_step;
  logic       abort_ignored_step;
  logic [1:0] checked_step;
  logic [1:0] guard_step;
  logic [1:0] app_step;
  logic [1:0] ref_step;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      unmatched_step     <= 1'b0;
      control_drop_step  <= 1'b0;
      abort_ignored_step <= 1'b0;
      checked_step       <= '0;
      guard_step         <= '0;
      app_step           <= '0;
      ref_step           <= '0;
    end else begin
      unmatched_step     <= unmatched;
      control_drop_step  <= control_dropped;
      abort_ignored_step <= abort_ignored;
      checked_step       <= 2'(receive_result_valid) + 2'(transmit_result_valid);
      guard_step <= count_status(receive_result_valid, receive_result.status,
                                 transmit_result_valid, transmit_result.status, ST_GUARD);
      app_step   <= count_status(receive_result_valid, receive_result.status,
                                 transmit_result_valid, transmit_result.status, ST_APP_TAG);
      ref_step   <= count_status(receive_result_valid, receive_result.status,
                                 transmit_result_valid, transmit_result.status, ST_REF_TAG);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      unmatched_count    <= '0;
      control_drop_count <= '0;
      blocks_checked     <= '0;
      guard_errors       <= '0;
      app_errors         <= '0;
      ref_errors         <= '0;
      aborts_ignored     <= '0;
    end else begin
      unmatched_count    <= unmatched_count + 32'(unmatched_step);
      control_drop_count <= control_drop_count + 32'(control_drop_step);
      aborts_ignored     <= aborts_ignored + 32'(abort_ignored_step);
      blocks_checked     <= blocks_checked + 48'(checked_step);
      guard_errors       <= guard_errors + 16'(guard_step);
      app_errors         <= app_errors + 16'(app_step);
      ref_errors         <= ref_errors + 16'(ref_step);
    end

`ifndef SYNTHESIS
  // Counts taken straight from the events, one cycle ahead of the counters
  logic [31:0] unmatched_direct;
  logic [47:0] checked_direct;
  logic [15:0] guard_direct;
  logic [15:0] ref_direct;
  logic [31:0] unmatched_lagged;
  logic [47:0] checked_lagged;
  logic [15:0] guard_lagged;
  logic [15:0] ref_lagged;

  always @(posedge clk or posedge rst)
    if (rst) begin
      unmatched_direct <= '0;
      checked_direct   <= '0;
      guard_direct     <= '0;
      ref_direct       <= '0;
      unmatched_lagged <= '0;
      checked_lagged   <= '0;
      guard_lagged     <= '0;
      ref_lagged       <= '0;
    end else begin
      unmatched_direct <= unmatched_direct + 32'(unmatched);
      checked_direct   <= checked_direct + 48'(receive_result_valid) + 48'(transmit_result_valid);
      guard_direct     <= guard_direct + 16'(count_status(receive_result_valid,
                            receive_result.status, transmit_result_valid,
                            transmit_result.status, ST_GUARD));
      ref_direct       <= ref_direct + 16'(count_status(receive_result_valid,
                            receive_result.status, transmit_result_valid,
                            transmit_result.status, ST_REF_TAG));
      unmatched_lagged <= unmatched_direct;
      checked_lagged   <= checked_direct;
      guard_lagged     <= guard_direct;
      ref_lagged       <= ref_direct;
      if ({unmatched_count, blocks_checked, guard_errors, ref_errors}
          != {unmatched_lagged, checked_lagged, guard_lagged, ref_lagged})
        $fatal(1, "xport: counters differ from the events one cycle earlier");
    end
`endif

  // ==========================================================================
  // Port registers and control transmit window
  // ==========================================================================
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ACT,
    ACCESS_WAIT
  } access_state_e;

  access_state_e access_state;
  reg_req_t      access;
  logic          access_window;
  logic [7:0]    access_offset;

  assign reg_req_ready = access_state == ACCESS_IDLE && !reg_rsp_valid;
  assign access_window = access.addr[13];
  assign access_offset = access.addr[7:0];

  assign window_row  = access.addr[10:3];
  assign window_data = byte_swap(access.wdata);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      access_state    <= ACCESS_IDLE;
      access          <= '0;
      own_address     <= '0;
      reg_rsp_valid   <= 1'b0;
      reg_rsp         <= '0;
      start_valid     <= 1'b0;
      start_context   <= '0;
      abort_valid     <= 1'b0;
      abort_context   <= '0;
      window_write    <= 1'b0;
      doorbell_valid  <= 1'b0;
      doorbell_length <= '0;
    end else begin
      window_write   <= 1'b0;
      doorbell_valid <= 1'b0;
      if (reg_rsp_valid && reg_rsp_ready)
        reg_rsp_valid <= 1'b0;
      if (start_valid && start_ready)
        start_valid <= 1'b0;
      if (abort_valid && abort_ready)
        abort_valid <= 1'b0;

      case (access_state)
        ACCESS_IDLE:
          if (reg_req_valid && reg_req_ready) begin
            access       <= reg_req;
            access_state <= ACCESS_ACT;
          end

        ACCESS_ACT: begin
          access_state   <= ACCESS_WAIT;
          reg_rsp.status <= REG_OK;
          reg_rsp.rdata  <= '0;
          if (access_window) begin
            if (access.write)
              window_write <= 1'b1;
            else
              reg_rsp.status <= REG_UNSUPPORTED;
          end else
            case (access_offset)
              PORT_CMD_START:
                if (access.write) begin
                  start_valid   <= 1'b1;
                  start_context <= access.wdata[15:0];
                end
              PORT_CMD_ABORT:
                if (access.write) begin
                  abort_valid   <= 1'b1;
                  abort_context <= access.wdata[15:0];
                end
              PORT_CMD_STATUS:
                reg_rsp.rdata <= {55'd0, control_busy, 1'b0, held};
              PORT_CTRL_TX_BELL:
                if (access.write) begin
                  doorbell_valid  <= 1'b1;
                  doorbell_length <= access.wdata[11:0];
                end
              PORT_COUNTERS:
                reg_rsp.rdata <= {control_drop_count, unmatched_count};
              8'h28:
                reg_rsp.rdata <= {16'd0, blocks_checked};
              8'h30:
                reg_rsp.rdata <= {16'd0, ref_errors, app_errors, guard_errors};
              8'h38:
                reg_rsp.rdata <= {32'd0, aborts_ignored};
              PORT_OWN_MAC: begin
                reg_rsp.rdata <= {16'd0, own_address};
                if (access.write)
                  own_address <= access.wdata[47:0];
              end
              default:
                reg_rsp.status <= REG_UNSUPPORTED;
            endcase
        end

        default:
          // A command register answers once its command has been taken
          if (!start_valid && !abort_valid) begin
            reg_rsp_valid <= 1'b1;
            access_state  <= ACCESS_IDLE;
          end
      endcase
    end

endmodule
