// ============================================================================
// link_tl_rx.sv : transaction layer receive, queues, register master
// ============================================================================

module link_tl_rx
  import ie_pkg::*;
(
  input  logic               clk,                 // clk_core
  input  logic               rst,

  // Accepted packets from the data link layer, verdict with the last column
  input  logic               rx_valid,
  output logic               rx_ready,
  input  logic [95:0]        rx_data,
  input  logic               rx_first,
  input  logic               rx_completion,       // first: a completion's header column
  input  logic               rx_request,          // first: a request's header column
  input  logic               rx_last,
  input  logic               rx_good,
  input  logic               rx_abort,            // drop the open packet, no data

  // Credits freed in the posted and non-posted queues
  output logic               free_posted,
  output logic [8:0]         free_posted_units,
  output logic               free_nonposted,

  // Register bus master
  output logic               reg_req_valid,
  input  logic               reg_req_ready,
  output reg_req_t           reg_req,
  input  logic               reg_rsp_valid,
  input  reg_rsp_t           reg_rsp,

  // Register completions to the transmit side
  output logic               reg_cpl_valid,
  input  logic               reg_cpl_ready,
  output logic [7:0]         reg_cpl_tag,
  output logic [1:0]         reg_cpl_status,
  output logic [63:0]        reg_cpl_data,

  // Read tags
  input  logic               tag_write,
  input  logic [5:0]         tag_write_index,
  input  logic [9:0]         tag_write_base,
  output logic               tag_release,
  output logic [5:0]         tag_release_index,

  // Completion data to the merge slots
  output logic [PORTS-1:0]   merge_valid,
  output merge_write_t       merge_write [PORTS],
  output logic [PORTS-1:0]   read_error_valid,
  output logic [1:0]         read_error_slot [PORTS],
  output logic [9:0]         read_error_words [PORTS],

  input  logic               session_clear
);

  localparam logic [7:0] TYPE_MRD  = 8'h02;
  localparam logic [7:0] TYPE_CPL  = 8'h03;
  localparam logic [7:0] TYPE_CPLE = 8'h04;

  // ==========================================================================
  // Packet routing
  // ==========================================================================
  logic [7:0] first_type;
  logic       to_completion;
  logic       to_request;
  logic       route_completion;
  logic       route_request;

  assign first_type    = rx_data[31:24];
  assign to_completion = rx_completion;
  assign to_request    = rx_request;

  // A column at the stage output stays there until it is taken, so the route
  // and the header fields load from a waiting header column without the
  // handshake. They are read only from the next column on.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      route_completion <= 1'b0;
      route_request    <= 1'b0;
    end else if (rx_valid && rx_first) begin
      route_completion <= to_completion;
      route_request    <= to_request;
    end

  logic is_completion;
  logic is_request;

  assign is_completion = rx_first ? to_completion : route_completion;
  assign is_request    = rx_first ? to_request    : route_request;

  // ==========================================================================
  // Completion ring, whole packet columns
  // ==========================================================================
  logic [8:0]  cpl_write_ptr;
  logic [9:0]  cpl_start;
  logic [9:0]  cpl_commit;
  logic [9:0]  cpl_write_count;
  logic [9:0]  cpl_read_count;
  logic        cpl_space;
  logic        cpl_write;
  logic        cpl_read_enable;
  logic [8:0]  cpl_read_ptr;
  logic [96:0] cpl_read_row;

  // A session change empties both rings once the register master is idle
  typedef enum logic [3:0] {
    M_IDLE,
    M_SUMMARY_WAIT,
    M_SUMMARY,
    M_FETCH,
    M_WRITE_WAIT,
    M_WRITE,
    M_READ,
    M_WAIT,
    M_COMPLETE
  } master_e;

  master_e     master;
  logic flushing;

  // Room is registered and kept three rows short, for the column in flight
  always_ff @(posedge clk or posedge rst)
    if (rst)
      cpl_space <= 1'b1;
    else
      cpl_space <= (cpl_write_count - cpl_read_count) < 10'd509;
  assign cpl_write = rx_valid && rx_ready && is_completion;

  ram_sdp #(.WIDTH(97), .DEPTH(512)) u_completion_ring (
    .write_clk    (clk),
    .write_enable (cpl_write && !rx_abort),
    .write_addr   (cpl_write_ptr),
    .write_data   ({rx_last, rx_data}),
    .read_clk     (clk),
    .read_enable  (cpl_read_enable),
    .read_addr    (cpl_read_ptr),
    .read_data    (cpl_read_row)
  );

  // A packet that fails its verdict is dropped by moving the write pointer
  // back to its first column.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cpl_write_count <= '0;
      cpl_start       <= '0;
      cpl_commit      <= '0;
    end else if (flushing && master == M_IDLE) begin
      cpl_write_count <= '0;
      cpl_start       <= '0;
      cpl_commit      <= '0;
    end else if (cpl_write) begin
      if (rx_first)
        cpl_start <= cpl_write_count;
      if (rx_last && rx_good) begin
        cpl_write_count <= cpl_write_count + 10'd1;
        cpl_commit      <= cpl_write_count + 10'd1;
      end else if (rx_last)
        cpl_write_count <= rx_first ? cpl_write_count : cpl_start;
      else
        cpl_write_count <= cpl_write_count + 10'd1;
    end

  assign cpl_write_ptr = cpl_write_count[8:0];

  // ==========================================================================
  // Request ring, one summary word and the payload words per packet
  // ==========================================================================
  // Summary word: bit 63 upper address bits not zero, bit 62 read, bits 55:48
  // tag, bits 44:32 length, bits 31:0 address.
  //
  // A request column is cut into its words as it is taken, at most two a
  // column, and the words pass a four-entry queue to the ring, which takes
  // one a cycle. The packet's verdict goes with the queue entry of its last
  // column, so the next packet's columns follow without a gap. The ring
  // takes the one summary and L/8 payload words of a packet in fewer cycles
  // than its 2 + (L + 12) / 12 columns take to arrive at two columns every
  // three cycles.
  typedef struct packed {
    logic        write;                  // a word for the ring
    logic        verdict;                // the packet ends here
    logic        good;
    logic [63:0] word;
  } request_entry_t;

  logic           request_take;
  logic [63:0]    summary;
  logic [1:0]     column_index;          // 1 second column, 2 even, 3 odd
  logic [95:56]   previous;
  logic [8:0]     words_left;
  logic           words_any;
  logic           words_two;
  logic [1:0]     column_words;
  logic [8:0]     words_after;
  request_entry_t entry_first;
  request_entry_t entry_second;
  logic           push_first;
  logic           push_second;
  request_entry_t queue [4];
  logic [1:0]     request_tail;
  logic [1:0]     request_head;
  logic [2:0]     request_level;
  logic [2:0]     request_level_next;
  logic           request_room;
  request_entry_t request_front;
  logic           front_valid;
  logic           request_write;
  logic [63:0]    request_write_data;
  logic [9:0]     req_write_count;
  logic [9:0]     req_written;
  logic [9:0]     req_start;
  logic [9:0]     req_commit;
  logic [9:0]     req_read_count;
  logic           req_space;
  logic [12:0]    header_length;
  logic           request_is_read;
  logic [7:0]     header_tag;
  logic [7:0]     header_address;
  logic           header_high;

  // Room is registered and kept twelve words short, for the queue and the
  // columns taken before the flag falls
  always_ff @(posedge clk or posedge rst)
    if (rst)
      req_space <= 1'b1;
    else
      req_space <= (req_write_count - req_read_count) < 10'd500;

  // Header fields sit in the first column and the first three lanes of the
  // second, which is also where the summary word is written.
  always_ff @(posedge clk)
    if (rx_valid && rx_first && to_request) begin
      request_is_read <= first_type == TYPE_MRD;
      header_tag      <= rx_data[39:32];
      header_length   <= {rx_data[44:40], rx_data[55:48]};
      header_high     <= rx_data[87:56] != 32'd0;
      header_address  <= rx_data[95:88];
    end

  assign summary = {header_high, request_is_read, 6'd0, header_tag, 3'd0, header_length,
                    header_address, rx_data[7:0], rx_data[15:8], rx_data[23:16]};

  assign request_take = rx_valid && rx_ready && is_request;

  // Words of the column: the summary from the second column, then payload
  // words starting at lanes 7, 3 and 11 in turn, so an even column
  // completes two and an odd column one, up to the header's length
  always_comb begin
    column_words = 2'd0;
    if (!rx_abort && !rx_first) begin
      if (column_index == 2'd1)
        column_words = 2'd1;
      else if (column_index == 2'd2)
        column_words = words_two ? 2'd2 : 2'(words_any);
      else
        column_words = 2'(words_any);
    end
  end

  always_comb begin
    entry_first  = '{write: column_words != 2'd0,
                     verdict: rx_last && column_words != 2'd2, good: rx_good && !rx_abort,
                     word: (column_index == 2'd1) ? summary :
                           (column_index == 2'd2) ? {rx_data[23:0], previous[95:56]} :
                                                    {rx_data[55:0], previous[95:88]}};
    entry_second = '{write: 1'b1, verdict: rx_last, good: rx_good,
                     word: rx_data[87:24]};
  end

  assign push_first  = request_take && !rx_first && (column_words != 2'd0 || rx_last);
  assign push_second = request_take && column_words == 2'd2;

  // Words left after this column, with the flags for the next one
  always_comb begin
    if (column_index == 2'd1)
      words_after = request_is_read ? 9'd0 : 9'(header_length >> 3);
    else
      words_after = words_left - 9'(column_words);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      column_index <= 2'd1;
      words_left   <= '0;
      words_any    <= 1'b0;
      words_two    <= 1'b0;
    end else if (request_take && !rx_abort) begin
      if (rx_first)
        column_index <= 2'd1;
      else begin
        column_index <= (column_index == 2'd2) ? 2'd3 : 2'd2;
        words_left   <= words_after;
        words_any    <= words_after != 9'd0;
        words_two    <= words_after >= 9'd2;
      end
    end

  always_ff @(posedge clk)
    if (request_take)
      previous <= rx_data[95:56];

  // Word queue. The ring takes its front entry in every cycle, so at most three
  // entries wait, and a column is taken only while two places are free.
  assign request_front      = queue[request_head];
  assign front_valid        = request_level != 3'd0;
  assign request_level_next = request_level + 3'(push_first) + 3'(push_second) - 3'(front_valid);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request_tail <= '0;
      request_head  <= '0;
      request_level <= '0;
      request_room  <= 1'b1;
    end else if (flushing && master == M_IDLE) begin
      request_tail <= '0;
      request_head  <= '0;
      request_level <= '0;
      request_room  <= 1'b1;
    end else begin
      request_tail <= request_tail + 2'(push_first) + 2'(push_second);
      if (front_valid)
        request_head <= request_head + 2'd1;
      request_level <= request_level_next;
      request_room  <= request_level_next <= 3'd2;
    end

  // Both entries are written in every cycle, whether pushed or not, so the
  // handshake stays off the enables. The two places behind the tail are
  // free, or with three waiting the second is the front, read in this cycle.
  always_ff @(posedge clk) begin
    queue[request_tail]        <= entry_first;
    queue[request_tail + 2'd1] <= entry_second;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (request_level > 3'd3 || request_room != (request_level <= 3'd2) ||
                 words_any != (words_left != 9'd0) || words_two != (words_left >= 9'd2)))
      $error("link_tl_rx: request word queue or its flags out of step");
`endif

  // A packet that fails its verdict is dropped by moving the write pointer
  // back to its first word
  assign request_write      = front_valid && request_front.write;
  assign request_write_data = request_front.word;
  assign req_written        = req_write_count + 10'(request_write);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req_write_count <= '0;
      req_start       <= '0;
      req_commit      <= '0;
    end else if (flushing && master == M_IDLE) begin
      req_write_count <= '0;
      req_start       <= '0;
      req_commit      <= '0;
    end else if (front_valid && request_front.verdict && !request_front.good) begin
      req_write_count <= req_start;
    end else begin
      req_write_count <= req_written;
      if (front_valid && request_front.verdict) begin
        req_start  <= req_written;
        req_commit <= req_written;
      end
    end

  // ==========================================================================
  // Input acceptance
  // ==========================================================================
  // A full ring holds the link back, which only happens when the peer sends
  // beyond its credit. A request's header column adds no word to the queue.
  always_comb begin
    if (flushing)
      rx_ready = 1'b0;
    else if (is_completion)
      rx_ready = cpl_space;
    else if (is_request)
      rx_ready = req_space && (request_room || (rx_first && !rx_abort));
    else
      rx_ready = 1'b1;
  end

  logic [8:0] req_write_ptr;
  logic       req_read_enable;
  logic [8:0] req_read_ptr;
  logic [63:0] req_read_word;
  logic [63:0] req_word;

  assign req_write_ptr = req_write_count[8:0];

  // The block RAM output is registered before the master uses it
  always_ff @(posedge clk)
    req_word <= req_read_word;

  ram_sdp #(.WIDTH(64), .DEPTH(512)) u_request_ring (
    .write_clk    (clk),
    .write_enable (request_write),
    .write_addr   (req_write_ptr),
    .write_data   (request_write_data),
    .read_clk     (clk),
    .read_enable  (req_read_enable),
    .read_addr    (req_read_ptr),
    .read_data    (req_read_word)
  );

  // ==========================================================================
  // Register master
  // ==========================================================================
  logic        master_read;
  logic        master_high;
  logic [7:0]  master_tag;
  logic [12:0] master_length;
  logic [31:0] master_address;
  logic [8:0]  master_words;
  logic [63:0] master_data;
  logic [1:0]  master_status;
  logic        cpl_queue_full;
  logic        cpl_queue_empty;
  logic        cpl_queue_push;
  logic        cpl_queue_pop;
  logic [2:0]  cpl_queue_level;
  logic [2:0]  stale_completions;

  assign req_read_ptr    = req_read_count[8:0];
  assign req_read_enable = (master == M_IDLE && req_read_count != req_commit) ||
                           (master == M_FETCH);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      master         <= M_IDLE;
      req_read_count <= '0;
      master_words   <= '0;
      master_status  <= '0;
      flushing       <= 1'b0;
    end else begin
      if (session_clear)
        flushing <= 1'b1;

      unique case (master)
        M_IDLE:
          if (flushing) begin
            req_read_count <= '0;
            flushing       <= 1'b0;
          end else if (req_read_count != req_commit) begin
            req_read_count <= req_read_count + 10'd1;
            master         <= M_SUMMARY_WAIT;
          end

        M_SUMMARY_WAIT:
          master <= M_SUMMARY;

        M_WRITE_WAIT:
          master <= M_WRITE;

        M_SUMMARY: begin
          master_words <= req_word[62] ? 9'd0 : 9'(req_word[44:32] >> 3);
          if (req_word[62])
            master <= M_READ;
          else
            master <= (req_word[44:35] == 10'd0) ? M_IDLE : M_FETCH;
        end

        M_FETCH: begin
          req_read_count <= req_read_count + 10'd1;
          master_words   <= master_words - 9'd1;
          master         <= flushing ? M_IDLE : M_WRITE_WAIT;
        end

        M_WRITE:
          if (master_high || (reg_req_valid && reg_req_ready))
            master <= master_high ? ((master_words == 9'd0) ? M_IDLE : M_FETCH) : M_WAIT;

        M_READ:
          if (flushing)
            master <= M_IDLE;
          else if (master_high || master_length != 13'd8) begin
            master_status <= 2'(REG_UNSUPPORTED);
            master        <= M_COMPLETE;
          end else if (reg_req_valid && reg_req_ready)
            master <= M_WAIT;

        M_WAIT:
          if (reg_rsp_valid) begin
            master_status <= reg_rsp.status;
            if (master_read)
              master <= M_COMPLETE;
            else
              master <= (master_words == 9'd0) ? M_IDLE : M_FETCH;
          end

        default:
          if (!cpl_queue_full || flushing)
            master <= M_IDLE;
      endcase
    end

  always_ff @(posedge clk) begin
    if (master == M_SUMMARY) begin
      master_read    <= req_word[62];
      master_high    <= req_word[63];
      master_tag     <= req_word[55:48];
      master_length  <= req_word[44:32];
      master_address <= req_word[31:0];
    end
    if (master == M_WRITE && (master_high || (reg_req_valid && reg_req_ready)))
      master_address <= master_address + 32'd8;
    if (master == M_WAIT && reg_rsp_valid)
      master_data <= byte_swap(reg_rsp.rdata);
  end

  assign reg_req_valid = (master == M_WRITE && !master_high) ||
                         (master == M_READ && !master_high && master_length == 13'd8);
  assign reg_req       = '{
    write: master == M_WRITE,
    addr:  master_address,
    wdata: byte_swap(req_word)
  };

  // Posted credit comes back when the write is done, non-posted credit when
  // its completion leaves for the link.
  assign free_posted       = !master_read && master_words == 9'd0 &&
                             ((master == M_WAIT && reg_rsp_valid) ||
                              (master == M_WRITE && master_high)) ||
                             (master == M_SUMMARY && !req_word[62] &&
                              req_word[44:35] == 10'd0);
  assign free_posted_units = (master == M_SUMMARY) ? 9'((req_word[44:32] + 13'd15) >> 4) :
                                                     9'((master_length + 13'd15) >> 4);

  // The non-posted release is registered, because the take of the transmit
  // side arrives late and the credit counter sits in the data link layer. No
  // release is offered in a session change, and a change in the next cycle
  // clears the counter over the late release, as it would have cleared it.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      free_nonposted <= 1'b0;
    else
      free_nonposted <= reg_cpl_valid && reg_cpl_ready;

  // ==========================================================================
  // Register completion queue
  // ==========================================================================
  // A read of the old session is answered in no later session. Its
  // completion is not queued while the master flushes, and the ones already
  // queued at a session change are popped here without being offered.
  assign cpl_queue_push = master == M_COMPLETE && !cpl_queue_full && !flushing && !session_clear;
  assign cpl_queue_pop  = reg_cpl_ready || stale_completions != 3'd0;

  logic [2:0] stale_next;
  logic [2:0] queue_level_next;
  logic       cpl_queued;
  logic       stale_none;

  always_comb begin
    stale_next = stale_completions;
    if (session_clear)
      stale_next = cpl_queue_level - 3'(stale_completions != 3'd0);
    else if (stale_completions != 3'd0)
      stale_next = stale_completions - 3'd1;
  end

  assign queue_level_next = cpl_queue_level + 3'(cpl_queue_push && !cpl_queue_full) -
                            3'(cpl_queue_pop && !cpl_queue_empty);

  // The offer to the transmit side is decided from flags registered beside
  // the queue, so the pointer compare stays off the arbitration
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stale_completions <= '0;
      cpl_queued        <= 1'b0;
      stale_none        <= 1'b1;
    end else begin
      stale_completions <= stale_next;
      cpl_queued        <= queue_level_next != 3'd0;
      stale_none        <= stale_next == 3'd0;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (cpl_queued == cpl_queue_empty || stale_none != (stale_completions == 3'd0)))
      $error("link_tl_rx: completion queue flags differ from the queue");
`endif

  fifo_sync #(.WIDTH(74), .DEPTH(4)) u_completion_queue (
    .clk       (clk),
    .rst       (rst),
    .push      (cpl_queue_push),
    .push_data ({master_tag, master_status, master_data}),
    .full      (cpl_queue_full),
    .pop       (cpl_queue_pop),
    .pop_data  ({reg_cpl_tag, reg_cpl_status, reg_cpl_data}),
    .empty     (cpl_queue_empty),
    .level     (cpl_queue_level)
  );

  assign reg_cpl_valid = cpl_queued && stale_none && !session_clear;

  // ==========================================================================
  // Completion drain into the merge slots
  // ==========================================================================
  // Rows are read one at a time into the word gear. A packet's header row
  // waits until the gear has passed every word of the packet before it.
  logic [9:0]  tag_base [64];
  logic        row_valid;
  logic        row_accept;
  logic        row_is_header;
  logic        packet_closing;
  logic        gear_ready;
  logic        gear_idle;
  logic        gear_out_valid;
  logic [63:0] gear_out_data;
  logic [5:0]  drain_tag;
  logic [12:0] drain_offset;
  logic [9:0]  drain_words;
  logic        drain_final;
  logic        drain_error;
  logic        drain_done;
  logic [7:0]  row_type;
  logic [7:0]  row_tag;
  logic [12:0] row_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] row_offset;               // a request spans at most 4,096 bytes
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  row_status;
  logic        row_final;
  logic        row_last;
  logic [12:0] drain_start;
  logic        drain_header;
  logic [7:0]  drain_type;
  logic [7:0]  drain_status;
  logic [1:0]  drain_spare;
  logic [12:0] drain_length;

  // The tag write is registered before it is decoded. Its completion
  // comes back over the link, many cycles later.
  logic       tag_write_q;
  logic [5:0] tag_write_index_q;
  logic [9:0] tag_write_base_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      tag_write_q <= 1'b0;
    else
      tag_write_q <= tag_write;

  always_ff @(posedge clk) begin
    tag_write_index_q <= tag_write_index;
    tag_write_base_q  <= tag_write_base;
    if (tag_write_q)
      tag_base[tag_write_index_q] <= tag_write_base_q;
  end

  assign row_type   = cpl_read_row[31:24];
  assign row_tag    = cpl_read_row[39:32];
  assign row_length = {cpl_read_row[44:40], cpl_read_row[55:48]};
  assign row_offset = {cpl_read_row[63:56], cpl_read_row[71:64]};
  assign row_status = cpl_read_row[79:72];
  assign row_final  = cpl_read_row[80];
  assign row_last   = cpl_read_row[96];

  link_rx_words u_drain_words (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (row_valid && !(row_is_header && !gear_idle)),
    .in_ready  (gear_ready),
    .in_data   (cpl_read_row[95:0]),
    .in_first  (row_is_header),
    .out_valid (gear_out_valid),
    .out_ready (1'b1),
    .out_data  (gear_out_data)
  );

  assign gear_idle       = !gear_out_valid && gear_ready && !packet_closing;
  assign row_accept      = row_valid && gear_ready && !(row_is_header && !gear_idle);
  assign cpl_read_enable = (!row_valid || row_accept) && cpl_read_count != cpl_commit;
  assign cpl_read_ptr    = cpl_read_count[8:0];
  assign drain_done      = packet_closing && !gear_out_valid && gear_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cpl_read_count <= '0;
      row_valid      <= 1'b0;
      row_is_header  <= 1'b1;
      packet_closing <= 1'b0;
      drain_words    <= '0;
    end else if (flushing && master == M_IDLE) begin
      cpl_read_count <= '0;
      row_valid      <= 1'b0;
      row_is_header  <= 1'b1;
      packet_closing <= 1'b0;
      drain_words    <= '0;
    end else begin
      if (cpl_read_enable)
        cpl_read_count <= cpl_read_count + 10'd1;
      if (cpl_read_enable)
        row_valid <= 1'b1;
      else if (row_accept)
        row_valid <= 1'b0;

      if (row_accept) begin
        row_is_header <= row_last;
        if (row_last)
          packet_closing <= 1'b1;
      end
      if (drain_header)
        drain_words <= (drain_type == TYPE_CPL && drain_status == 8'd0 && drain_spare == 2'd0) ?
                       10'(drain_length >> 3) : 10'd0;

      if (gear_out_valid && drain_words != 10'd0)
        drain_words <= drain_words - 10'd1;

      if (drain_done)
        packet_closing <= 1'b0;
    end

  // The header fields are registered straight from the block RAM, and the
  // tag's base is added in the next cycle, before the first payload word.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      drain_header <= 1'b0;
    else
      drain_header <= row_accept && row_is_header;

  always_ff @(posedge clk)
    if (row_accept && row_is_header) begin
      drain_tag     <= {row_tag[7:3], row_tag[0]};
      drain_start <= row_offset[12:0];
      drain_type   <= row_type;
      drain_status <= row_status;
      drain_spare  <= row_tag[2:1];
      drain_length <= row_length;
      drain_final   <= row_final;
    end else if (drain_header) begin
      drain_offset <= {tag_base[drain_tag], 3'b000} + drain_start;
      drain_error  <= drain_type == TYPE_CPLE || drain_status != 8'd0;
    end
    else if (gear_out_valid && drain_words != 10'd0)
      drain_offset <= drain_offset + 13'd8;

  for (genvar port = 0; port < PORTS; port++) begin : g_merge
    assign merge_valid[port] = gear_out_valid && drain_words != 10'd0 &&
                               drain_tag[5:4] == 2'(port);
    assign merge_write[port] = '{
      buf_slot: drain_tag[3:2],
      region:   drain_tag[1],
      offset:   drain_offset,
      data:     gear_out_data
    };
    assign read_error_valid[port] = drain_done && drain_error && drain_spare == 2'd0
                                 && drain_tag[5:4] == 2'(port);
    assign read_error_slot[port]  = drain_tag[3:2];
    assign read_error_words[port] = 10'(drain_length >> 3);
  end

  // A failed completion ends its request whatever its last bit says. A tag
  // with a spare bit set belongs to no request and frees nothing.
  assign tag_release       = drain_done && drain_spare == 2'd0 && (drain_final || drain_error);
  assign tag_release_index = drain_tag;


endmodule
