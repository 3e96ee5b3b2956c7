// ============================================================================
// xport_queue.sv : command queue, I/O state, starts, ends, completions
// ============================================================================

module xport_queue
  import ie_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst,

  // Commands from the port registers
  input  logic             start_valid,
  output logic             start_ready,
  input  context_id_t      start_context,
  input  logic             abort_valid,
  output logic             abort_ready,
  input  context_id_t      abort_context,
  output logic             abort_ignored,
  output logic [6:0]       held,

  // Context pipeline, starts and unpins
  output logic             ctx_req_valid,
  output ctx_req_t         ctx_req,
  input  logic             ctx_req_ready,
  input  logic             ctx_rsp_valid,
  input  ctx_rsp_t         ctx_rsp,

  // Search of the active I/Os by context number
  input  logic             search_valid,
  output logic             search_ready,
  input  context_id_t      search_context,
  output logic             search_done,
  output logic             search_found,
  output logic [5:0]       search_entry,

  // Entry rows: next block for the receive path, identity for the builder
  input  logic             receive_read_valid,
  output logic             receive_read_ready,
  input  logic [5:0]       receive_read_entry,
  output logic             receive_read_done,
  input  logic             build_read_valid,
  output logic             build_read_ready,
  input  logic [5:0]       build_read_entry,
  output logic             build_read_done,
  output logic             build_read_active,
  output logic [35:0]      read_data,

  // I/O events, each offered from a register of its source
  input  logic             receive_event_valid,
  output logic             receive_event_ready,
  input  logic [1:0]       receive_event_kind,
  input  logic [5:0]       receive_event_entry,
  input  logic [31:0]      receive_event_value,
  input  status_e          receive_event_status,
  input  logic             receive_event_drop,
  input  logic             build_event_valid,
  output logic             build_event_ready,
  input  logic [1:0]       build_event_kind,
  input  logic [5:0]       build_event_entry,
  input  logic [31:0]      build_event_value,
  input  status_e          build_event_status,
  input  logic             build_event_drop,

  // Every finish, one cycle after it is taken
  output logic             ended_valid,
  output logic [5:0]       ended_entry,
  output logic             ended_drop,

  // Entries still held by a frame, a slot, an event or the builder
  input  logic [4:0]       receive_hold,
  input  logic [4:0][5:0]  receive_hold_entry,
  input  logic [6:0]       build_hold,
  input  logic [6:0][5:0]  build_hold_entry,

  // Read I/Os in start order
  output logic             read_io_valid,
  input  logic             read_io_ready,
  output logic [5:0]       read_io_entry,

  // Resolver releases
  output slot_t            release_slot,
  output logic             write_release_valid,
  input  logic             write_release_ready,
  input  logic             write_released_valid,
  output logic             write_released_ready,
  output logic             read_release_valid,
  input  logic             read_release_ready,
  input  logic             read_released_valid,
  output logic             read_released_ready,

  // Staged control frames
  input  logic             control_valid,
  output logic             control_ready,
  input  logic [11:0]      control_length,
  output logic             control_request,
  input  logic             control_grant,
  input  logic [63:0]      control_address,
  input  logic [7:0]       control_index,

  // Completion ring
  output logic             ring_request,
  input  logic             ring_grant,
  input  logic [63:0]      ring_address,
  input  logic             ring_phase,
  output logic             ring_waiting,
  output seg_t             ring_seg,
  output logic [127:0]     ring_entry,        // SEG_RING: the entry's 16 bytes, byte 0 in [7:0]
  output logic             ring_seg_valid,
  output logic [1:0]       ring_seg_select,
  input  logic             ring_seg_ready,

  input  logic             session_renewed,
  input  logic             table_lost,
  input  logic             receive_lost,
  output logic             link_failed_io
);

  localparam logic [1:0] PORT_ID = 2'(PORT);

  localparam logic [1:0] ROW_IDENTITY = 2'd0;
  localparam logic [1:0] ROW_NEXT     = 2'd1;
  localparam logic [1:0] ROW_DONE     = 2'd2;
  localparam logic [1:0] ROW_STATUS   = 2'd3;

  // Event kinds: 0 next block, 1 blocks done, 2 finish
  localparam logic [1:0] EVENT_DONE   = 2'd1;
  localparam logic [1:0] EVENT_FINISH = 2'd2;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_ACTIVE,
    ENTRY_ENDING,
    ENTRY_FAILED
  } entry_state_e;

  // ==========================================================================
  // Entry state, in four LUT RAM banks by the entry's low bits with one
  // write a cycle
  // ==========================================================================
  // A read I/O is queued from its start until the builder takes it
  typedef struct packed {
    logic         queued;
    entry_state_e state;
  } entry_t;

  logic          state_write;
  logic [5:0]    state_write_entry;
  entry_t        state_write_value;
  logic [5:0]    event_entry;
  logic [5:0]    probe_index;
  logic [3:0]    search_row;
  entry_t [3:0]  event_bank;
  entry_t [3:0]  probe_bank;
  entry_t [3:0]  build_bank;
  entry_t [3:0]  order_bank;
  entry_t [3:0]  search_bank;
  entry_t        stored_event;
  entry_t        probe;
  entry_state_e  probe_state;
  entry_state_e  order_state;
  logic          pop_pending;
  logic [5:0]    pop_entry;
  logic          ctx_busy;
  logic          ctx_owner_end;

  // The banks are not cleared, so every entry is written free after reset
  for (genvar b = 0; b < 4; b++) begin : g_state
    entry_t memory [16];

    always_ff @(posedge clk)
      if (state_write && state_write_entry[1:0] == 2'(b))
        memory[state_write_entry[5:2]] <= state_write_value;

    assign event_bank[b]  = memory[event_entry[5:2]];
    assign probe_bank[b]  = memory[probe_index[5:2]];
    assign build_bank[b]  = memory[build_read_entry[5:2]];
    assign order_bank[b]  = memory[pop_entry[5:2]];
    assign search_bank[b] = memory[search_row];
  end

  assign stored_event = event_bank[event_entry[1:0]];
  assign probe        = probe_bank[probe_index[1:0]];
  assign probe_state  = probe.state;
  assign order_state  = order_bank[pop_entry[1:0]].state;

  // ==========================================================================
  // Entry rows (identity, next block, blocks done, status and failing block)
  // ==========================================================================
  logic        row_write;
  logic [7:0]  row_write_address;
  logic [35:0] row_write_data;
  logic        row_read;
  logic [7:0]  row_read_address;

  ram_sdp #(.WIDTH(36), .DEPTH(256)) u_rows (
    .write_clk    (clk),
    .write_enable (row_write),
    .write_addr   (row_write_address),
    .write_data   (row_write_data),
    .read_clk     (clk),
    .read_enable  (row_read),
    .read_addr    (row_read_address),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Free entries
  // ==========================================================================
  logic       free_push;
  logic [5:0] free_push_entry;
  logic       free_pop;
  logic [5:0] free_entry;
  logic       filling;
  logic [6:0] fill_count;
  // The held count refuses a start before the list runs empty
  /* verilator lint_off UNUSEDSIGNAL */
  logic       free_empty;
  logic       free_full;
  logic [6:0] free_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every entry number is pushed once after reset
  fifo_sync #(.WIDTH(6), .DEPTH(64)) u_free (
    .clk       (clk),
    .rst       (rst),
    .push      (filling || free_push),
    .push_data (filling ? fill_count[5:0] : free_push_entry),
    .full      (free_full),
    .pop       (free_pop),
    .pop_data  (free_entry),
    .empty     (free_empty),
    .level     (free_level)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      filling    <= 1'b1;
      fill_count <= '0;
    end else if (filling) begin
      fill_count <= fill_count + 1'b1;
      if (fill_count == 7'd63)
        filling <= 1'b0;
    end

  // ==========================================================================
  // Context numbers and directions in four banks, four entries a cycle
  // ==========================================================================
  logic        bank_write;
  logic [5:0]  bank_write_entry;
  logic [16:0] bank_write_data;
  logic [3:0]  search_hit;
  context_id_t search_key;
  context_id_t abort_key;
  logic [3:0]  hit_direction;
  logic        search_direction;

  // The banks are not cleared, so a hit also needs the entry to be active
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [16:0] bank [16];

    always_ff @(posedge clk)
      if (bank_write && bank_write_entry[1:0] == 2'(b))
        bank[bank_write_entry[5:2]] <= bank_write_data;

    assign search_hit[b]    = bank[search_row][15:0] == search_key
                           && search_bank[b].state == ENTRY_ACTIVE;
    assign hit_direction[b] = bank[search_row][16];
  end

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_RECEIVE,
    SEARCH_ABORT
  } search_state_e;

  search_state_e search_state;
  logic          abort_search_valid;
  logic          abort_search_done;
  logic          compared;
  logic [3:0]    compared_hit;
  logic [3:0]    compared_direction;
  logic [3:0]    compared_row;

  assign search_ready = search_state == SEARCH_IDLE && !abort_search_valid && !filling;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      search_state      <= SEARCH_IDLE;
      search_row        <= '0;
      search_key        <= '0;
      search_done       <= 1'b0;
      search_found      <= 1'b0;
      search_entry      <= '0;
      search_direction  <= 1'b0;
      abort_search_done <= 1'b0;
    end else begin
      search_done       <= 1'b0;
      abort_search_done <= 1'b0;
      case (search_state)
        SEARCH_IDLE: begin
          search_row <= '0;
          if (abort_search_valid && !filling) begin
            search_state <= SEARCH_ABORT;
            search_key   <= abort_key;
          end else if (search_valid && search_ready) begin
            search_state <= SEARCH_RECEIVE;
            search_key   <= search_context;
          end
        end

        // Four entries are compared a cycle, and the result is taken a cycle later
        default: begin
          if (search_row != 4'hF)
            search_row <= search_row + 1'b1;
          if (compared && (compared_hit != '0 || compared_row == 4'hF)) begin
            search_state      <= SEARCH_IDLE;
            search_found      <= compared_hit != '0;
            search_entry[5:2] <= compared_row;
            search_entry[1:0] <= compared_hit[0] ? 2'd0 : compared_hit[1] ? 2'd1
                               : compared_hit[2] ? 2'd2 : 2'd3;
            search_direction  <= compared_hit[0] ? compared_direction[0]
                               : compared_hit[1] ? compared_direction[1]
                               : compared_hit[2] ? compared_direction[2] : compared_direction[3];
            if (search_state == SEARCH_RECEIVE)
              search_done <= 1'b1;
            else
              abort_search_done <= 1'b1;
          end
        end
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      compared <= 1'b0;
    else
      compared <= search_state != SEARCH_IDLE && !(compared && (compared_hit != '0
                                                             || compared_row == 4'hF));

  always_ff @(posedge clk) begin
    compared_hit       <= search_hit;
    compared_direction <= hit_direction;
    compared_row       <= search_row;
  end

  // ==========================================================================
  // Events, one per cycle: aborts and sweeps, then receive, then builder.
  // An event is decided in one cycle and written in the next.
  // ==========================================================================
  logic         internal_valid;
  logic [5:0]   internal_entry;
  status_e      internal_status;
  logic         internal_drop;
  logic         internal_force;

  logic         event_valid;
  logic [1:0]   event_kind;
  logic [31:0]  event_value;
  status_e      event_status;
  logic         event_drop;
  logic         event_force;
  entry_state_e event_state;
  logic         event_queued;

  logic         apply_valid;
  logic         apply_finish;
  logic         apply_writes_status;
  logic         apply_writes_row;
  logic [1:0]   apply_kind;
  logic [5:0]   apply_entry;
  logic [31:0]  apply_value;
  status_e      apply_status;
  entry_state_e apply_state;
  logic         apply_queued;

  assign receive_event_ready = !internal_valid;
  assign build_event_ready   = !internal_valid && !receive_event_valid;

  always_comb begin
    event_valid  = 1'b1;
    event_kind   = EVENT_FINISH;
    event_entry  = internal_entry;
    event_value  = '0;
    event_status = internal_status;
    event_drop   = internal_drop;
    event_force  = internal_force;
    if (!internal_valid && receive_event_valid) begin
      event_kind   = receive_event_kind;
      event_entry  = receive_event_entry;
      event_value  = receive_event_value;
      event_status = receive_event_status;
      event_drop   = receive_event_drop;
      event_force  = 1'b0;
    end else if (!internal_valid) begin
      event_valid  = build_event_valid;
      event_kind   = build_event_kind;
      event_entry  = build_event_entry;
      event_value  = build_event_value;
      event_status = build_event_status;
      event_drop   = build_event_drop;
      event_force  = 1'b0;
    end
  end

  // The entry's state as it will be once the event ahead has been written
  assign event_state  = apply_valid && apply_entry == event_entry ? apply_state : stored_event.state;
  assign event_queued = apply_valid && apply_entry == event_entry ? apply_queued
                                                                    : stored_event.queued;

  // The first failure names the I/O's status, a session change overrides it
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      apply_valid         <= 1'b0;
      apply_finish        <= 1'b0;
      apply_writes_status <= 1'b0;
      apply_writes_row    <= 1'b0;
      apply_kind          <= EVENT_FINISH;
      apply_entry         <= '0;
      apply_value         <= '0;
      apply_status        <= ST_GOOD;
      apply_state         <= ENTRY_FREE;
      apply_queued        <= 1'b0;
      ended_valid         <= 1'b0;
      ended_entry         <= '0;
      ended_drop          <= 1'b0;
    end else begin
      apply_valid         <= event_valid;
      apply_kind          <= event_kind;
      apply_entry         <= event_entry;
      apply_value         <= event_value;
      apply_status        <= event_status;
      apply_finish        <= event_valid && event_kind == EVENT_FINISH
                          && event_state != ENTRY_FREE;
      apply_writes_status <= event_valid && event_kind == EVENT_FINISH
                          && event_state != ENTRY_FREE && event_status != ST_GOOD
                          && (event_state != ENTRY_FAILED || event_force);
      apply_writes_row    <= event_valid && event_kind != EVENT_FINISH;
      apply_state         <= event_state;
      apply_queued        <= event_queued;
      if (event_valid && event_kind == EVENT_FINISH && event_state != ENTRY_FREE) begin
        if (event_status != ST_GOOD)
          apply_state <= ENTRY_FAILED;
        else if (event_state == ENTRY_ACTIVE)
          apply_state <= ENTRY_ENDING;
      end

      ended_valid <= event_valid && event_kind == EVENT_FINISH && event_state != ENTRY_FREE;
      ended_entry <= event_entry;
      ended_drop  <= event_drop;
    end

  // ==========================================================================
  // Starts
  // ==========================================================================
  typedef enum logic [2:0] {
    START_IDLE,
    START_REQUEST,
    START_WAIT,
    START_INIT,
    START_REFUSE
  } start_state_e;

  start_state_e start_state;
  logic         sweeping;
  logic         receive_sweeping;
  context_id_t  start_id;
  status_e      start_status;
  slot_t        start_slot;
  logic         start_direction;
  logic [5:0]   start_entry;
  logic [1:0]   init_row;
  logic         init_write;
  logic         start_commit;

  assign start_ready  = start_state == START_IDLE && !filling;
  // A start waits out a receive sweep, so the sweep fails exactly the write
  // I/Os started before it began
  assign init_write   = start_state == START_INIT && !apply_valid && !receive_sweeping;
  assign start_commit = init_write && init_row == ROW_STATUS;

  // The free list pops in the cycle after the answer, from a register, so
  // that the shared context answer reaches none of its pointer enables. The
  // start has copied the head entry by then, and the next start waits for
  // its own answer long after.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      free_pop <= 1'b0;
    else
      free_pop <= start_state == START_WAIT && ctx_rsp_valid && !ctx_owner_end
               && ctx_rsp.status == ST_GOOD;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && free_pop && (free_entry != start_entry || start_state != START_INIT))
      $fatal(1, "xport_queue: free list pops an entry other than the start's");
`endif

  // ==========================================================================
  // Ends
  // ==========================================================================
  typedef enum logic [3:0] {
    END_SCAN,
    END_READ_IDENTITY,
    END_READ_DONE,
    END_READ_STATUS,
    END_CAPTURE,
    END_RELEASE,
    END_RELEASED,
    END_UNPIN,
    END_UNPINNED,
    END_ENTRY,
    END_FREE
  } end_state_e;

  end_state_e   end_state;
  logic [5:0]   scan_index;
  logic         scan_held;
  logic [5:0]   end_entry;
  context_id_t  end_context;
  slot_t        end_slot;
  logic         end_direction;
  logic [31:0]  end_done;
  status_e      end_status;
  logic [31:0]  end_block;
  logic         end_check_failed;
  logic         end_silent;
  logic         end_renewed;
  logic [5:0]   sweep_index;

  // The failing block is chosen from the registered status, because the
  // row read arrives late in its cycle
  assign end_check_failed = end_status == ST_GUARD || end_status == ST_APP_TAG
                         || end_status == ST_REF_TAG;

  // Sweeps and the scan share one read of the entry state
  assign probe_index  = sweeping ? sweep_index : scan_index;


  always_comb begin
    scan_held = apply_valid && apply_entry == scan_index;
    for (int h = 0; h < 5; h++)
      if (receive_hold[h] && receive_hold_entry[h] == scan_index)
        scan_held = 1'b1;
    for (int h = 0; h < 7; h++)
      if (build_hold[h] && build_hold_entry[h] == scan_index)
        scan_held = 1'b1;
  end

  // ==========================================================================
  // Context requests, one outstanding
  // ==========================================================================
  logic end_ctx_want;

  assign end_ctx_want = end_state == END_UNPIN;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ctx_req_valid <= 1'b0;
      ctx_req       <= '0;
      ctx_busy      <= 1'b0;
      ctx_owner_end <= 1'b0;
    end else begin
      if (ctx_req_valid && ctx_req_ready)
        ctx_req_valid <= 1'b0;
      if (ctx_rsp_valid)
        ctx_busy <= 1'b0;
      if (!ctx_busy && (end_ctx_want || start_state == START_REQUEST)) begin
        ctx_busy           <= 1'b1;
        ctx_owner_end      <= end_ctx_want;
        ctx_req_valid      <= 1'b1;
        ctx_req            <= '0;
        ctx_req.port       <= PORT_ID;
        ctx_req.op         <= end_ctx_want ? CTX_UNPIN : CTX_START;
        ctx_req.context_id <= end_ctx_want ? end_context : start_id;
        ctx_req.slot       <= end_slot;
      end
    end

  // ==========================================================================
  // Ring engine: control frames to their ring, then every completion entry
  // ==========================================================================
  typedef enum logic [2:0] {
    RING_IDLE,
    RING_CONTROL_SLOT,
    RING_CONTROL_SEND,
    RING_REQUEST,
    RING_SEND
  } ring_state_e;

  ring_state_e  ring_state;
  logic         ring_from_end;
  logic         ring_from_start;
  logic         ring_from_control;
  context_id_t  entry_context;
  status_e      entry_status;
  logic         entry_direction;
  logic         entry_control;
  logic [31:0]  entry_block;
  logic [31:0]  entry_done;
  logic [11:0]  entry_length;
  logic [7:0]   entry_slot;

  assign ring_from_end     = end_state == END_ENTRY && !end_silent && !end_renewed;
  assign ring_from_start   = start_state == START_REFUSE && !ring_from_end;
  assign ring_from_control = control_valid && !ring_from_end && !ring_from_start;

  // An entry taken before a session change or in its cycle is written into
  // the old session's ring, so it is dropped. A grant already asked for is
  // still taken, so the ring pointers stay in step.
  logic ring_stale;
  logic ring_old;

  assign ring_old = ring_stale || session_renewed;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ring_stale <= 1'b0;
    else if (session_renewed)
      ring_stale <= 1'b1;
    else if (ring_state == RING_IDLE)
      ring_stale <= 1'b0;

  assign ring_request    = ring_state == RING_REQUEST;
  assign ring_waiting    = ring_state == RING_REQUEST;
  assign control_request = ring_state == RING_CONTROL_SLOT;
  assign control_ready   = ring_state == RING_SEND && (ring_seg_ready || ring_old) && entry_control;

  ring_state_e ring_state_next;
  logic        ring_seg_next;

  always_comb begin
    ring_state_next = ring_state;
    ring_seg_next   = ring_seg_valid;
    case (ring_state)
      RING_IDLE:
        if (ring_from_end || ring_from_start)
          ring_state_next = RING_REQUEST;
        else if (ring_from_control)
          ring_state_next = RING_CONTROL_SLOT;

      RING_CONTROL_SLOT:
        if (control_grant) begin
          ring_state_next = RING_CONTROL_SEND;
          ring_seg_next   = 1'b1;
        end

      RING_CONTROL_SEND:
        if (ring_seg_ready) begin
          ring_state_next = RING_REQUEST;
          ring_seg_next   = 1'b0;
        end

      RING_REQUEST:
        if (ring_grant) begin
          ring_state_next = RING_SEND;
          ring_seg_next   = !ring_old;
        end

      default:
        if (ring_seg_ready || ring_old) begin
          ring_state_next = RING_IDLE;
          ring_seg_next   = 1'b0;
        end
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_state     <= RING_IDLE;
      ring_seg_valid <= 1'b0;
    end else begin
      ring_state     <= ring_state_next;
      ring_seg_valid <= ring_seg_next;
    end

  // Copies of the state decode and of the valid for the wide registers and
  // the port's segment multiplexer, each with about fifty loads
  logic [1:0] ring_idle;
  logic [1:0] ring_asking;

  for (genvar c = 0; c < 2; c++) begin : g_ring_copy
    pipe_register #(.WIDTH(3), .RESET_VALUE(3'b100), .KEEP(1'b1)) u_flags (
      .clk (clk),
      .rst (rst),
      .in  ({ring_state_next == RING_IDLE,
             ring_state_next == RING_REQUEST || ring_state_next == RING_CONTROL_SLOT,
             ring_seg_next}),
      .out ({ring_idle[c], ring_asking[c], ring_seg_select[c]})
    );
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (ring_idle != {2{ring_state == RING_IDLE}}
                 || ring_asking != {2{ring_state == RING_REQUEST
                                      || ring_state == RING_CONTROL_SLOT}}
                 || ring_seg_select != {2{ring_seg_valid}}))
      $fatal(1, "xport_queue: ring state copies differ from the state");
`endif

  always_ff @(posedge clk) begin
    if (ring_idle[0]) begin
      entry_context   <= ring_from_end ? end_context : start_id;
      entry_status    <= ring_from_end ? end_status : ring_from_start ? start_status : ST_GOOD;
      entry_direction <= ring_from_end && end_direction;
      entry_control   <= !ring_from_end && !ring_from_start;
      entry_length    <= control_length;
    end
    if (ring_idle[1]) begin
      entry_block     <= ring_from_end ? (end_check_failed ? end_block : end_done) : '0;
      entry_done      <= ring_from_end ? end_done : '0;
    end
    if (ring_state == RING_CONTROL_SLOT)
      entry_slot <= control_index;
  end

  // Entry fields are big-endian in the ring, byte 0 in bits 7:0
  logic         entry_phase;
  logic [127:0] entry_bytes;
  logic [7:0]   entry_flags;
  logic [15:0]  entry_length_field;
  logic [15:0]  entry_slot_field;
  context_id_t  entry_context_field;

  always_comb begin
    entry_flags         = {3'b000, entry_control, entry_direction, PORT_ID, entry_phase};
    entry_length_field  = entry_control ? {4'd0, entry_length} : '0;
    entry_slot_field    = entry_control ? {8'd0, entry_slot} : '0;
    entry_context_field = entry_control ? '0 : entry_context;
    entry_bytes = {entry_slot_field[7:0],    entry_slot_field[15:8],
                   entry_length_field[7:0],  entry_length_field[15:8],
                   entry_done[7:0],    entry_done[15:8],  entry_done[23:16],  entry_done[31:24],
                   entry_block[7:0],   entry_block[15:8], entry_block[23:16], entry_block[31:24],
                   entry_flags,        4'h0, entry_status,
                   entry_context_field[7:0], entry_context_field[15:8]};
  end

  // The entry registers hold still from the ring grant until the segment is
  // taken, so the inline entry is built from them in place. Only the ring's
  // phase is taken at the grant. The segment fields load on every cycle of
  // the wait for a grant, the last time in the grant's own cycle, so that
  // the grant reaches no enable.
  logic        ring_for_control;
  seg_kind_e   ring_kind;
  logic [63:0] ring_host_addr;
  logic [12:0] ring_length;
  logic        ring_last;

  assign ring_for_control = ring_state == RING_CONTROL_SLOT;

  always_ff @(posedge clk) begin
    if (ring_asking[0]) begin
      ring_kind   <= ring_for_control ? SEG_CTRL_RX : SEG_RING;
      ring_length <= ring_for_control ? {1'b0, entry_length + 12'd7} & 13'h1FF8 : 13'd16;
      ring_last   <= ring_for_control;
      entry_phase <= ring_phase;
    end
    if (ring_asking[1])
      ring_host_addr <= ring_for_control ? control_address : ring_address;
  end

  assign ring_seg = '{kind:        ring_kind,
                      host_addr:   ring_host_addr,
                      length:      ring_length,
                      buf_slot:    2'd3,
                      buf_offset:  '0,
                      frame_last:  ring_last,
                      error:       1'b0};

  assign ring_entry = entry_bytes;

  // ==========================================================================
  // Aborts and sweeps
  // ==========================================================================
  typedef enum logic [1:0] {
    ABORT_IDLE,
    ABORT_REQUEST,
    ABORT_SEARCH,
    ABORT_FINISH
  } abort_state_e;

  abort_state_e abort_state;
  logic [5:0]   abort_entry;
  logic         abort_drop;
  logic         lost_seen;
  logic         sweep_session_pending;
  logic         sweep_table_pending;
  logic         sweep_receive_pending;
  logic         sweep_session;
  logic         sweep_receive;
  logic         sweep_finish;

  assign abort_ready        = abort_state == ABORT_IDLE;
  assign abort_search_valid = abort_state == ABORT_REQUEST;

  // Write I/Os by entry, for the receive sweep. Only an active entry is
  // taken, and its start wrote the flag.
  logic write_io [64];

  always_ff @(posedge clk)
    if (start_commit)
      write_io[start_entry] <= start_direction == DIR_WRITE;

  // A sweep takes each entry's state in one cycle and fails it in the next
  logic       sweep_hit;
  logic [5:0] sweep_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_hit   <= 1'b0;
      sweep_entry <= '0;
    end else begin
      sweep_hit   <= sweeping && probe_state != ENTRY_FREE
                  && (sweep_session || probe_state == ENTRY_ACTIVE)
                  && (!sweep_receive || write_io[sweep_index]);
      sweep_entry <= sweep_index;
    end

  assign sweep_finish = sweep_hit;

  always_comb begin
    internal_valid  = sweep_finish || abort_state == ABORT_FINISH;
    internal_entry  = sweep_finish ? sweep_entry : abort_entry;
    internal_status = !sweep_finish  ? ST_ABORTED
                    : sweep_session  ? ST_LINK_RESET
                    : sweep_receive  ? ST_PORT_RESET : ST_TABLE_LOST;
    // Queued writes of an I/O failed by a receive loss are still issued
    internal_drop   = sweep_finish ? !sweep_receive : abort_drop;
    internal_force  = sweep_finish && sweep_session;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      abort_state   <= ABORT_IDLE;
      abort_key     <= '0;
      abort_entry   <= '0;
      abort_drop    <= 1'b0;
      abort_ignored <= 1'b0;
    end else begin
      abort_ignored <= 1'b0;
      case (abort_state)
        ABORT_IDLE:
          if (abort_valid) begin
            abort_state <= ABORT_REQUEST;
            abort_key   <= abort_context;
          end

        ABORT_REQUEST:
          if (search_state == SEARCH_IDLE && !filling)
            abort_state <= ABORT_SEARCH;

        ABORT_SEARCH:
          if (abort_search_done) begin
            abort_entry <= search_entry;
            // Queued writes of an aborted write are still issued
            abort_drop  <= search_direction == DIR_READ;
            if (search_found)
              abort_state <= ABORT_FINISH;
            else begin
              abort_state   <= ABORT_IDLE;
              abort_ignored <= 1'b1;
            end
          end

        default:
          if (!sweep_finish)
            abort_state <= ABORT_IDLE;
      endcase
    end

  // An end under way at a session change, or one that starts before the
  // sweep has marked its entry, read its status before the renewal, so its
  // entry is dropped and the I/O counted as failed by the link.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      end_renewed <= 1'b0;
    else if (session_renewed)
      end_renewed <= 1'b1;
    else if (end_state == END_SCAN && !sweeping && !sweep_session_pending)
      end_renewed <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lost_seen             <= 1'b0;
      sweep_session_pending <= 1'b0;
      sweep_table_pending   <= 1'b0;
      sweep_receive_pending <= 1'b0;
      sweeping              <= 1'b0;
      sweep_session         <= 1'b0;
      sweep_receive         <= 1'b0;
      receive_sweeping      <= 1'b0;
      sweep_index           <= '0;
    end else begin
      lost_seen <= table_lost;
      if (session_renewed)
        sweep_session_pending <= 1'b1;
      if (table_lost && !lost_seen)
        sweep_table_pending <= 1'b1;

      if (!sweeping) begin
        sweep_index <= '0;
        if ((sweep_session_pending || sweep_table_pending || sweep_receive_pending) && !filling) begin
          sweeping              <= 1'b1;
          sweep_session         <= sweep_session_pending;
          sweep_receive         <= !sweep_session_pending && !sweep_table_pending;
          receive_sweeping      <= !sweep_session_pending && !sweep_table_pending;
          sweep_session_pending <= 1'b0;
          if (!sweep_session_pending)
            sweep_table_pending <= 1'b0;
          if (!sweep_session_pending && !sweep_table_pending)
            sweep_receive_pending <= 1'b0;
        end
      end else begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == 6'd63) begin
          sweeping         <= 1'b0;
          receive_sweeping <= 1'b0;
        end
      end

      // A loss during a receive sweep is swept again
      if (receive_lost)
        sweep_receive_pending <= 1'b1;
    end

  // ==========================================================================
  // Row port: events first, then the start's rows
  // ==========================================================================
  always_comb begin
    row_write         = 1'b0;
    row_write_address = {start_entry, init_row};
    row_write_data    = {4'd0, apply_value};
    if (apply_writes_status) begin
      row_write         = 1'b1;
      row_write_address = {apply_entry, ROW_STATUS};
      row_write_data    = {apply_status, apply_value};
    end else if (apply_writes_row) begin
      row_write         = 1'b1;
      row_write_address = {apply_entry, apply_kind == EVENT_DONE ? ROW_DONE : ROW_NEXT};
    end else if (init_write) begin
      row_write = 1'b1;
      case (init_row)
        ROW_IDENTITY: row_write_data = {9'd0, start_direction, start_slot, start_id};
        ROW_STATUS:   row_write_data = {ST_GOOD, 32'd0};
        default:      row_write_data = '0;
      endcase
    end
  end

  logic       end_read;
  logic [1:0] end_read_row;
  logic       receive_read_grant;
  logic       build_read_grant;

  assign end_read           = end_state == END_READ_IDENTITY || end_state == END_READ_DONE
                           || end_state == END_READ_STATUS;
  assign end_read_row       = end_state == END_READ_IDENTITY ? ROW_IDENTITY
                            : end_state == END_READ_DONE     ? ROW_DONE : ROW_STATUS;
  assign receive_read_grant = !end_read && receive_read_valid;
  assign build_read_grant   = !end_read && !receive_read_valid && build_read_valid;
  assign receive_read_ready = receive_read_grant;
  assign build_read_ready   = build_read_grant;
  assign row_read           = end_read || receive_read_grant || build_read_grant;
  assign row_read_address   = end_read           ? {end_entry, end_read_row}
                            : receive_read_grant ? {receive_read_entry, ROW_NEXT}
                                                 : {build_read_entry, ROW_IDENTITY};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      receive_read_done <= 1'b0;
      build_read_done   <= 1'b0;
      build_read_active <= 1'b0;
    end else begin
      receive_read_done <= receive_read_grant;
      build_read_done   <= build_read_grant;
      build_read_active <= build_bank[build_read_entry[1:0]].state == ENTRY_ACTIVE;
    end

  // ==========================================================================
  // Read I/O order
  // ==========================================================================
  logic read_order_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic       read_order_full;
  logic [6:0] read_order_level;
  /* verilator lint_on UNUSEDSIGNAL */

  fifo_sync #(.WIDTH(6), .DEPTH(64)) u_read_order (
    .clk       (clk),
    .rst       (rst),
    .push      (start_commit && start_direction == DIR_READ),
    .push_data (start_entry),
    .full      (read_order_full),
    .pop       (read_io_valid && read_io_ready),
    .pop_data  (read_io_entry),
    .empty     (read_order_empty),
    .level     (read_order_level)
  );

  assign read_io_valid = !read_order_empty && !filling && !pop_pending;

  // ==========================================================================
  // Start, end and entry state
  // ==========================================================================
  logic end_free;

  assign end_free        = end_state == END_FREE && !filling && !apply_finish && !start_commit
                        && !pop_pending;
  assign free_push       = end_free;
  assign free_push_entry = end_entry;

  // Writes in order: the clearing pass, a finish, a start, a read I/O taken
  // by the builder, an end. A taken read I/O clears its queued mark later,
  // from the state the entry has by then.
  logic order_pop;
  logic pop_write;

  assign order_pop = read_io_valid && read_io_ready;
  assign pop_write = pop_pending && !filling && !apply_finish && !start_commit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pop_pending <= 1'b0;
      pop_entry   <= '0;
    end else if (order_pop) begin
      pop_pending <= 1'b1;
      pop_entry   <= read_io_entry;
    end else if (pop_write)
      pop_pending <= 1'b0;

  always_comb begin
    state_write       = 1'b1;
    state_write_entry = end_entry;
    state_write_value = '{queued: 1'b0, state: ENTRY_FREE};
    if (filling)
      state_write_entry = fill_count[5:0];
    else if (apply_finish) begin
      state_write_entry = apply_entry;
      state_write_value = '{queued: apply_queued, state: apply_state};
    end else if (start_commit) begin
      state_write_entry = start_entry;
      state_write_value = '{queued: start_direction == DIR_READ, state: ENTRY_ACTIVE};
    end else if (pop_write) begin
      state_write_entry = pop_entry;
      state_write_value = '{queued: 1'b0, state: order_state};
    end else if (!end_free)
      state_write = 1'b0;
  end

  assign bank_write       = start_commit;
  assign bank_write_entry = start_entry;
  assign bank_write_data  = {start_direction, start_id};

  assign release_slot         = end_slot;
  assign write_release_valid  = end_state == END_RELEASE && end_direction == DIR_WRITE;
  assign read_release_valid   = end_state == END_RELEASE && end_direction == DIR_READ;
  assign write_released_ready = end_state == END_RELEASED && end_direction == DIR_WRITE;
  assign read_released_ready  = end_state == END_RELEASED && end_direction == DIR_READ;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_state     <= START_IDLE;
      start_id        <= '0;
      start_status    <= ST_GOOD;
      start_slot      <= '0;
      start_direction <= 1'b0;
      start_entry     <= '0;
      init_row        <= '0;
      end_state       <= END_SCAN;
      scan_index      <= '0;
      end_entry       <= '0;
      end_context     <= '0;
      end_slot        <= '0;
      end_direction   <= 1'b0;
      end_done        <= '0;
      end_status      <= ST_GOOD;
      end_block       <= '0;
      end_silent      <= 1'b0;
      link_failed_io  <= 1'b0;
      held            <= '0;
    end else begin
      link_failed_io <= 1'b0;
      held           <= held + 7'(start_commit) - 7'(end_free);

      // Start
      case (start_state)
        START_IDLE:
          if (start_valid && start_ready) begin
            start_id <= start_context;
            if (held == 7'd64) begin
              start_state  <= START_REFUSE;
              start_status <= ST_BUSY;
            end else
              start_state <= START_REQUEST;
          end

        START_REQUEST:
          if (!ctx_busy && !end_ctx_want)
            start_state <= START_WAIT;

        START_WAIT:
          if (ctx_rsp_valid && !ctx_owner_end) begin
            start_status    <= ctx_rsp.status;
            start_slot      <= ctx_rsp.slot;
            start_direction <= ctx_rsp.fields.direction;
            start_entry     <= free_entry;
            init_row        <= ROW_IDENTITY;
            start_state     <= ctx_rsp.status == ST_GOOD ? START_INIT : START_REFUSE;
          end

        START_INIT:
          if (init_write) begin
            init_row <= init_row + 1'b1;
            if (init_row == ROW_STATUS)
              start_state <= START_IDLE;
          end

        default:
          if (ring_state == RING_IDLE && ring_from_start)
            start_state <= START_IDLE;
      endcase



      // End
      case (end_state)
        END_SCAN:
          if (!sweeping && !filling) begin
            scan_index <= scan_index + 1'b1;
            if ((probe_state == ENTRY_ENDING || probe_state == ENTRY_FAILED)
                && !probe.queued && !scan_held) begin
              end_entry <= scan_index;
              end_state <= END_READ_IDENTITY;
            end
          end

        END_READ_IDENTITY: end_state <= END_READ_DONE;

        END_READ_DONE: begin
          end_state     <= END_READ_STATUS;
          end_context   <= read_data[15:0];
          end_slot      <= read_data[25:16];
          end_direction <= read_data[26];
        end

        END_READ_STATUS: begin
          end_state <= END_CAPTURE;
          end_done  <= read_data[31:0];
        end

        END_CAPTURE: begin
          end_state  <= END_RELEASE;
          end_status <= status_e'(read_data[35:32]);
          // An I/O failed by a session change gets no completion entry
          end_silent <= read_data[35:32] == ST_LINK_RESET;
          end_block  <= read_data[31:0];
        end

        END_RELEASE:
          if (end_direction == DIR_WRITE ? write_release_ready : read_release_ready)
            end_state <= END_RELEASED;

        END_RELEASED:
          if (end_direction == DIR_WRITE ? write_released_valid : read_released_valid)
            end_state <= END_UNPIN;

        END_UNPIN:
          if (!ctx_busy)
            end_state <= END_UNPINNED;

        END_UNPINNED:
          if (ctx_rsp_valid && ctx_owner_end)
            end_state <= END_ENTRY;

        END_ENTRY:
          if (end_silent || end_renewed) begin
            link_failed_io <= 1'b1;
            end_state      <= END_FREE;
          end else if (ring_state == RING_IDLE)
            end_state <= END_FREE;

        default:
          if (end_free)
            end_state <= END_SCAN;
      endcase
    end

endmodule
