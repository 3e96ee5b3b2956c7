// ============================================================================
// link_tl_tx.sv : transaction layer transmit, arbitration and packets
// ============================================================================

module link_tl_tx
  import ie_pkg::*;
(
  input  logic               clk,                 // clk_core
  // The simulation-only checks also read the reset, to skip its cycles
  /* verilator lint_off SYNCASYNCNET */
  input  logic               rst,
  /* verilator lint_on SYNCASYNCNET */

  // Port segment queues
  input  logic [PORTS-1:0]   seg_valid,
  output logic [PORTS-1:0]   seg_ready,
  input  seg_t               seg [PORTS],

  // Payload reads from the port buffers
  output logic [PORTS-1:0]   payload_req_valid,
  input  logic [PORTS-1:0]   payload_req_ready,
  output payload_req_t       payload_req [PORTS],
  input  logic [PORTS-1:0]   payload_valid,
  output logic [PORTS-1:0]   payload_ready,
  input  logic [63:0]        payload_data [PORTS],

  // Split slot release after a frame's last write segment
  output logic [PORTS-1:0]   slot_free_valid,
  output seg_kind_e          slot_free_kind [PORTS],
  output logic [1:0]         slot_free_slot [PORTS],

  // Register completions from the receive side
  input  logic               reg_cpl_valid,
  output logic               reg_cpl_ready,
  input  logic [7:0]         reg_cpl_tag,
  input  logic [1:0]         reg_cpl_status,
  input  logic [63:0]        reg_cpl_data,

  // Read tags
  output logic               tag_write,
  output logic [5:0]         tag_write_index,
  output logic [9:0]         tag_write_base,      // merge offset in 8-byte words
  input  logic               tag_release,
  input  logic [5:0]         tag_release_index,
  input  logic               session_clear,

  // Packets to the data link layer, header words first
  output logic               tlp_valid,
  input  logic               tlp_ready,
  output logic [63:0]        tlp_data,
  output logic               tlp_first,
  output logic               tlp_last,
  output logic [1:0]         tlp_class,           // 0 posted, 1 non-posted, 2 completion
  output logic [12:0]        tlp_payload,         // payload bytes, with the first word
  output logic [8:0]         tlp_units            // posted data credit, with the first word
);

  localparam logic [7:0] TYPE_MWR  = 8'h01;
  localparam logic [7:0] TYPE_MRD  = 8'h02;
  localparam logic [7:0] TYPE_CPL  = 8'h03;
  localparam logic [7:0] TYPE_CPLE = 8'h04;

  localparam logic [1:0] CLASS_POSTED     = 2'd0;
  localparam logic [1:0] CLASS_NONPOSTED  = 2'd1;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;

  localparam int SOURCES    = PORTS + 1;
  localparam int SOURCE_CPL = PORTS;

  typedef enum logic [3:0] {
    S_PICK,
    S_TAKE,
    S_PLAN,
    S_SIZE,
    S_HEADER0,
    S_HEADER1,
    S_PAYLOAD,
    S_INLINE0,
    S_INLINE1
  } state_e;

  // One-hot, so each state test on the packet and release paths is a
  // single flip-flop
  (* fsm_encoding = "one-hot" *)
  state_e state;

  // ==========================================================================
  // Current segment
  // ==========================================================================
  logic [2:0]   source;
  seg_kind_e    kind;
  logic [63:0]  address;
  logic [12:0]  remaining;
  logic [12:0]  buf_offset;
  logic [12:0]  request_offset;
  logic         payload_final;
  logic [5:0]   read_tag;
  logic [1:0]   buf_slot;
  logic         frame_last;
  logic [12:0]  packet_length;
  logic [8:0]   packet_units;
  logic [7:0]   packet_tag;
  logic [1:0]   cpl_status;
  logic         request_done;
  logic [9:0]   words_left;
  logic         words_last;
  logic [PORTS-1:0] port_select;
  logic         payload_in;
  logic         is_read;
  logic         is_ring;
  logic         is_cpl;
  logic         cpl_with_data;

  // The kind of the last port segment stays behind while a register
  // completion is sent, so it must never shape a completion's header.
  assign is_read       = !is_cpl && (kind == SEG_READ_DATA || kind == SEG_READ_PI);
  assign is_ring       = !is_cpl && kind == SEG_RING;
  assign cpl_with_data = cpl_status == 2'd0;

  // ==========================================================================
  // Session change
  // ==========================================================================
  // Whatever is under way at a session change belongs to the old session. A
  // packet whose header has gone to the data link layer is finished there
  // and dropped by it, with words of no meaning where a ring entry's words
  // were dropped from the segment stages. A header not yet offered is never
  // offered, and payload already requested is read out and thrown away.
  // Queued register completions are dropped by the receive side. A split
  // slot of a dropped write is freed by the port itself.
  logic abandon;
  logic dropping;
  logic sink;
  logic ring_word_in;

  assign dropping = abandon || session_clear;

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  logic [SOURCES-1:0] requests;
  logic [PORTS-1:0]   read_heads;
  logic [2:0]         last_grant;
  logic [2:0]         grant;
  logic               grant_valid;

  // A port whose next segment is a read request goes first, because the
  // merge slots wait on its completions, and a write segment of a whole page
  // can hold the path for 7 us.
  for (genvar port = 0; port < PORTS; port++) begin : g_read_head
    assign read_heads[port] = seg_valid[port] &&
                              (seg[port].kind == SEG_READ_DATA || seg[port].kind == SEG_READ_PI);
  end

  assign requests = (read_heads != '0) ? {1'b0, read_heads} : {reg_cpl_valid, seg_valid};

  always_comb begin
    grant       = '0;
    grant_valid = 1'b0;
    for (int step = SOURCES; step >= 1; step--) begin
      logic [3:0] candidate;
      candidate = 4'(last_grant) + 4'(step);
      if (candidate >= 4'(SOURCES))
        candidate = candidate - 4'(SOURCES);
      if (requests[candidate[2:0]]) begin
        grant       = candidate[2:0];
        grant_valid = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read request coalescing
  // ==========================================================================
  // A read segment that continues the previous one in host memory, in the
  // same page and in the same merge region is folded into one request.
  seg_kind_e   next_kind;
  logic [63:0] next_address;
  logic [12:0] next_length;
  logic [1:0]  next_slot;
  logic [12:0] next_offset;
  logic        next_last;
  logic        next_error;
  logic        coalesce;
  logic [12:0] read_end;

  // One view of the port queues serves the pick and the coalescing. Every
  // segment is taken off its queue when it is picked; the two words of a
  // completion entry follow it in the port's queue (Words of a completion
  // entry).
  // The segment's control fields pass their multiplexer on a copy of the
  // source kept for them alone, so that the state decisions do not wait for
  // the source's wide fanout to the address and length fields. The copy
  // carries keep, or synthesis merges it, and is asserted equal below.
  logic [1:0] pick;
  logic [1:0] pick_control;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      pick_control <= '0;
    else if (state == S_PICK && grant_valid && !dropping)
      pick_control <= grant[1:0];

  assign pick         = source[1:0];
  assign next_kind    = seg[pick_control].kind;
  assign next_address = seg[pick].host_addr;
  assign next_length  = seg[pick].length;
  assign next_slot    = seg[pick_control].buf_slot;
  assign next_offset  = seg[pick].buf_offset;
  assign next_last    = seg[pick_control].frame_last;
  assign next_error   = seg[pick_control].error;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && pick_control != source[1:0])
      $error("link_tl_tx: control field copy of the source differs from the source");
`endif

  // The sums of the request so far are kept in registers beside it, so the
  // coalescing decision is only compares
  logic [12:0] offset_end;
  logic [13:0] room;
  logic [12:0] head_length;
  logic        head_last;

  always_ff @(posedge clk)
    if (state == S_TAKE) begin
      read_end   <= {1'b0, next_address[11:0]} + next_length;
      offset_end <= next_offset + next_length;
      room       <= 14'd4096 - {1'b0, next_length};
    end else if (coalesce) begin
      read_end   <= read_end + head_length;
      offset_end <= offset_end + head_length;
      room       <= room - {1'b0, head_length};
    end

  // Every port's head segment is compared with the request on its own, so
  // only the one-bit results pass the port multiplexer. A request only grows
  // by segments of its own port on its own page, so the page is compared
  // beside each port with a copy that every port loads when a request is
  // taken. Only the chosen port's copy is read, and it then holds the
  // request's page.
  logic [PORTS-1:0] continues;
  logic [PORTS-1:0] same_page;
  logic [PORTS-1:0] fits;
  logic [51:0]      last_page [PORTS];
  logic             request_open;

  assign request_open = is_read && !frame_last && !is_cpl && !read_end[12];

  for (genvar port = 0; port < PORTS; port++) begin : g_continue
    always_ff @(posedge clk)
      if (state == S_TAKE)
        last_page[port] <= seg[port].host_addr[63:12];

    assign same_page[port] = seg[port].host_addr[63:12] == last_page[port];
    assign fits[port]      = {1'b0, seg[port].length} <= room;
    assign continues[port] = !seg[port].error && seg[port].kind == kind &&
                             seg[port].buf_slot == buf_slot && same_page[port] &&
                             seg[port].host_addr[11:0] == read_end[11:0] &&
                             seg[port].buf_offset == offset_end && fits[port];
  end

  // Coalescing is decided from the compares of the previous cycle, which
  // hold only for a head segment that was already waiting then. The request
  // sums move only when a head of the chosen port is taken, so a head that
  // waited through the previous cycle was compared with the same request. A
  // head that has just arrived holds S_PLAN for a cycle, so it is never
  // passed by for its age.
  logic [PORTS-1:0] head_held;
  logic [PORTS-1:0] head_page;
  logic [PORTS-1:0] head_place;
  logic [PORTS-1:0] head_fits;
  logic             head_fresh;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_held  <= '0;
      head_page  <= '0;
      head_place <= '0;
      head_fits  <= '0;
    end else begin
      head_held <= seg_valid & ~seg_ready;
      for (int port = 0; port < PORTS; port++) begin
        head_page[port]  <= same_page[port];
        head_place[port] <= port_select[port] && request_open &&
                            !seg[port].error && seg[port].kind == kind &&
                            seg[port].buf_slot == buf_slot &&
                            seg[port].host_addr[11:0] == read_end[11:0] &&
                            seg[port].buf_offset == offset_end;
        head_fits[port]  <= fits[port];
      end
    end

  always_ff @(posedge clk) begin
    head_length <= next_length;
    head_last   <= next_last;
  end

  assign coalesce   = state == S_PLAN && !dropping &&
                      (seg_valid & head_held & head_page & head_place & head_fits) != '0;
  assign head_fresh = request_open && (seg_valid & ~head_held & port_select) != '0;

`ifndef SYNTHESIS
  logic [12:0] read_end_check;
  logic        coalesce_check;

  assign read_end_check = {1'b0, address[11:0]} + remaining;
  assign coalesce_check = state == S_PLAN && is_read && !frame_last && !is_cpl && !dropping &&
                          seg_valid[source[1:0]] && head_held[source[1:0]] &&
                          !next_error && next_kind == kind && next_slot == buf_slot &&
                          !read_end_check[12] &&
                          next_address == {address[63:12], read_end_check[11:0]} &&
                          next_offset == buf_offset + remaining &&
                          {1'b0, remaining} + {1'b0, next_length} <= 14'd4096;

  always_ff @(posedge clk)
    if (!rst && state == S_PLAN && !is_cpl &&
        (read_end != read_end_check || offset_end != buf_offset + remaining ||
         room != 14'd4096 - {1'b0, remaining} || coalesce != coalesce_check))
      $error("link_tl_tx: registered request sums differ from the request");

  // The compares of the previous cycle stand for the head they are used on
  always_ff @(posedge clk)
    if (!rst && state == S_PLAN && !dropping)
      for (int port = 0; port < PORTS; port++)
        if (seg_valid[port] && head_held[port] && port_select[port] &&
            ((head_page[port] && head_place[port] && head_fits[port]) !=
             (continues[port] && request_open) ||
             head_length != seg[port].length || head_last != seg[port].frame_last))
          $error("link_tl_tx: registered coalescing flags of port %0d differ from the head",
                 port);

  // The page copy of the chosen port stands for the request's page
  always_ff @(posedge clk)
    if (!rst && state == S_PLAN && is_read && !is_cpl)
      for (int port = 0; port < PORTS; port++)
        if (port_select[port] && seg_valid[port] &&
            same_page[port] != (seg[port].host_addr[63:12] == address[63:12]))
          $error("link_tl_tx: page copy of port %0d differs from the request", port);
`endif

  // Read tags: {port, merge slot, region, two spare zero bits, segment}
  logic [63:0] tag_busy;
  logic [5:0]  tag_index0;
  logic [5:0]  tag_index1;
  logic        tag_free;
  logic [5:0]  tag_index;

  assign tag_index0 = {source[1:0], buf_slot, kind == SEG_READ_PI, 1'b0};
  assign tag_index1 = {source[1:0], buf_slot, kind == SEG_READ_PI, 1'b1};
  assign tag_free   = !tag_busy[tag_index0] || !tag_busy[tag_index1];
  assign tag_index  = !tag_busy[tag_index0] ? tag_index0 : tag_index1;

  // The tag is chosen in S_SIZE. Until the header leaves, tags are only
  // released, so the chosen one stays free.
  always_ff @(posedge clk)
    if (state == S_SIZE)
      read_tag <= tag_index;

  // A read leaves S_PLAN on a registered view of the free tags, formed in
  // an S_PLAN cycle before, so the tag lookup stays off the state
  // transition. The view is one cycle old, but tags are only taken in
  // S_HEADER0, so an old view can only miss a release. A read therefore
  // spends at least two cycles in S_PLAN.
  logic tag_free_held;
  logic plan_settled;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_free_held <= 1'b0;
      plan_settled  <= 1'b0;
    end else begin
      tag_free_held <= tag_free;
      plan_settled  <= state == S_PLAN;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == S_PLAN && plan_settled && tag_free_held && !tag_free)
      $error("link_tl_tx: registered free tag view differs from the tags");
`endif

  // ==========================================================================
  // Packet size
  // ==========================================================================
  // A write packet ends at the next 1,024-byte boundary of the host address,
  // which also keeps it inside its 4 KiB page.
  logic [10:0] to_boundary;
  logic [12:0] write_length;

  assign to_boundary  = 11'd1024 - {1'b0, address[9:0]};
  assign write_length = (remaining < 13'(to_boundary)) ? remaining : 13'(to_boundary);

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic header_accept;
  logic last_accept;

  assign header_accept = state == S_HEADER0 && !dropping && tlp_ready;
  // last_accept serves the payload state alone, where the packet's last word
  // is the payload's, so it is formed from the payload stream without the
  // output multiplexers of the other states (asserted below)
  assign last_accept   = payload_in && !sink && tlp_ready && words_last;

  // The control staging buffer is freed by the link alone, so a control
  // frame dropped at a session change still frees it.
  logic frame_sent;
  logic drop_exit;

  assign frame_sent = state == S_PAYLOAD && last_accept && payload_final;
  assign drop_exit  = (dropping && (state == S_PLAN || state == S_SIZE ||
                                    (state == S_HEADER0 && !request_done))) ||
                      (state == S_PAYLOAD && sink && payload_in && words_last) ||
                      (state == S_PAYLOAD && !sink && last_accept && dropping);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == S_PAYLOAD && last_accept != (tlp_valid && tlp_ready && tlp_last))
      $error("link_tl_tx: last_accept differs from the accepted last word of the packet");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= S_PICK;
      source       <= '0;
      last_grant   <= 3'(SOURCES - 1);
      request_done <= 1'b0;
      tag_busy     <= '0;
      kind         <= SEG_WRITE_DATA;
      remaining    <= '0;
      frame_last   <= 1'b0;
      buf_slot     <= '0;
      is_cpl       <= 1'b0;
      abandon      <= 1'b0;
      sink         <= 1'b0;
    end else begin
      if (session_clear && state != S_PICK)
        abandon <= 1'b1;
      else if (state == S_PICK)
        abandon <= 1'b0;

      unique case (state)
        S_PICK: begin
          if (grant_valid && !dropping) begin
            source     <= grant;
            last_grant <= grant;
            is_cpl     <= grant == 3'(SOURCE_CPL);
            state      <= S_TAKE;
          end
        end

        S_TAKE: begin
          if (is_cpl) begin
            state <= S_SIZE;
          end else if (next_error || next_kind == SEG_RING_WORD) begin
            // A word without its entry is never sent (asserted below)
            state <= S_PICK;
          end else begin
            kind       <= next_kind;
            remaining  <= next_length;
            frame_last <= next_last;
            buf_slot   <= next_slot;
            state      <= S_PLAN;
          end
        end

        S_PLAN: begin
          request_done <= 1'b0;
          if (dropping) begin
            state <= S_PICK;
          end else if (coalesce) begin
            remaining  <= remaining + head_length;
            frame_last <= head_last;
          end else if ((!is_read || (plan_settled && tag_free_held)) && !head_fresh) begin
            state <= S_SIZE;
          end
        end

        S_SIZE: begin
          state <= dropping ? S_PICK : S_HEADER0;
        end

        S_HEADER0: begin
          if (payload_req_valid[source[1:0]] && payload_req_ready[source[1:0]])
            request_done <= 1'b1;
          if (dropping) begin
            sink  <= request_done;
            state <= request_done ? S_PAYLOAD : S_PICK;
          end else if (header_accept)
            state <= S_HEADER1;
        end

        S_HEADER1: begin
          if (payload_req_valid[source[1:0]] && payload_req_ready[source[1:0]])
            request_done <= 1'b1;
          if (tlp_ready && !is_cpl && !is_read && !is_ring)
            remaining <= remaining - packet_length;
          if (tlp_ready) begin
            if (is_cpl)
              state <= cpl_with_data ? S_INLINE0 : S_PICK;
            else if (is_read)
              state <= S_PICK;
            else if (is_ring)
              state <= S_INLINE0;
            else
              state <= S_PAYLOAD;
          end
        end

        S_PAYLOAD: begin
          if (payload_req_valid[source[1:0]] && payload_req_ready[source[1:0]])
            request_done <= 1'b1;
          if (sink) begin
            if (payload_in && words_last) begin
              sink         <= 1'b0;
              request_done <= 1'b0;
              state        <= S_PICK;
            end
          end else if (last_accept) begin
            request_done <= 1'b0;
            state        <= (payload_final || dropping) ? S_PICK : S_SIZE;
          end
        end

        S_INLINE0: begin
          if (tlp_ready && (is_cpl || ring_word_in || dropping))
            state <= is_cpl ? S_PICK : S_INLINE1;
        end

        S_INLINE1: begin
          if (tlp_ready && (ring_word_in || dropping))
            state <= S_PICK;
        end

        default: ;
      endcase

      if (header_accept && is_read && !is_cpl)
        tag_busy[read_tag] <= 1'b1;
      if (tag_release)
        tag_busy[tag_release_index] <= 1'b0;

      // A new session drops every outstanding read with its I/O
      if (session_clear)
        tag_busy <= '0;
    end

  // Address, offset and inline data of the segment. Segments never cross a
  // host page, so only the low twelve address bits move.
  always_ff @(posedge clk) begin
    if (state == S_TAKE) begin
      if (is_cpl) begin
        packet_tag <= reg_cpl_tag;
        cpl_status <= reg_cpl_status;
      end else begin
        address    <= next_address;
        buf_offset <= next_offset;
      end
    end

    // The packet's size is fixed a cycle ahead of its header
    if (state == S_SIZE) begin
      if (is_cpl)
        packet_length <= cpl_with_data ? 13'd8 : 13'd0;
      else
        packet_length <= is_read ? remaining : is_ring ? 13'd16 : write_length;
      packet_units <= (is_read || is_cpl) ? 9'd0 :
                      is_ring ? 9'd1 : 9'((write_length + 13'd15) >> 4);
    end

    // A write packet's address and offset move on once its header has gone,
    // and the payload request keeps its own copy of the offset, so these
    // enables never wait for the payload stream.
    if (state == S_SIZE)
      request_offset <= buf_offset;
    if (state == S_HEADER1 && tlp_ready && !is_cpl && !is_read && !is_ring) begin
      address[11:0] <= address[11:0] + packet_length[11:0];
      buf_offset    <= buf_offset + packet_length;
      payload_final <= remaining == packet_length;
    end
  end

  // ==========================================================================
  // Words of a completion entry
  // ==========================================================================
  // The two words of a ring entry come after it in its port's queue, and
  // each is taken when the data link layer takes it. The word is chosen
  // beside each port and shares the port's payload word, so only one 64-bit
  // word per port reaches the port multiplexer. The choice is a register of
  // each port, set a cycle ahead from the states that send the entry. While
  // a packet is dropped no word is taken: the segment stages drop the words
  // of the old session themselves.
  logic [PORTS-1:0] ring_phase;
  logic [63:0]      port_word [PORTS];

  logic [63:0]      selected_word;

  assign ring_word_in = |(seg_valid & ring_phase);

  for (genvar port = 0; port < PORTS; port++) begin : g_ring_word
    always_ff @(posedge clk or posedge rst)
      if (rst)
        ring_phase[port] <= 1'b0;
      else if (state == S_HEADER1 && tlp_ready && is_ring)
        ring_phase[port] <= port_select[port];
      else if (state == S_INLINE1 && tlp_ready && (ring_word_in || dropping))
        ring_phase[port] <= 1'b0;

    assign port_word[port] = ring_phase[port] ? seg[port].host_addr : payload_data[port];
  end

  // The chosen port's word is gathered over the one-hot port select
  always_comb begin
    selected_word = '0;
    for (int port = 0; port < PORTS; port++)
      if (port_select[port])
        selected_word = selected_word | port_word[port];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      for (int port = 0; port < PORTS; port++)
        if (ring_phase[port] != ((state == S_INLINE0 || state == S_INLINE1) && !is_cpl &&
                                 port_select[port]))
          $error("link_tl_tx: ring word register of port %0d differs from the state", port);
      // The words of an entry follow it, and a session change drops both
      if (state == S_TAKE && !is_cpl && next_kind == SEG_RING_WORD)
        $error("link_tl_tx: ring entry word without its entry on port %0d", source[1:0]);
      if ((state == S_INLINE0 || state == S_INLINE1) && !is_cpl && !dropping &&
          ring_word_in && seg[source[1:0]].kind != SEG_RING_WORD)
        $error("link_tl_tx: segment of port %0d taken as a ring entry word", source[1:0]);
    end
`endif

  // ==========================================================================
  // Outputs
  // ==========================================================================
  logic [7:0]  packet_type;
  logic [12:0] header_length;

  always_comb begin
    if (is_cpl)
      packet_type = cpl_with_data ? TYPE_CPL : TYPE_CPLE;
    else if (is_read)
      packet_type = TYPE_MRD;
    else
      packet_type = TYPE_MWR;
  end

  assign header_length = packet_length;

  always_comb begin
    tlp_valid   = 1'b0;
    tlp_data    = '0;
    tlp_first   = 1'b0;
    tlp_last    = 1'b0;
    tlp_class   = is_cpl ? CLASS_COMPLETION : is_read ? CLASS_NONPOSTED : CLASS_POSTED;
    tlp_payload = (is_read || is_cpl && !cpl_with_data) ? 13'd0 : header_length;
    tlp_units   = packet_units;

    unique case (state)
      S_HEADER0: begin
        tlp_valid = !dropping;
        tlp_first = 1'b1;
        if (is_cpl)
          tlp_data = {7'd0, 1'b1, 6'd0, cpl_status, 8'd0, 8'd0,
                      header_length[7:0], 3'd0, header_length[12:8], packet_tag, packet_type};
        else
          tlp_data = {address[39:32], address[47:40], address[55:48], address[63:56],
                      header_length[7:0], 3'd0, header_length[12:8],
                      is_read ? {read_tag[5:1], 2'b00, read_tag[0]} : 8'd0, packet_type};
      end
      S_HEADER1: begin
        tlp_valid = 1'b1;
        tlp_last  = is_read || (is_cpl && !cpl_with_data);
        if (!is_cpl)
          tlp_data = {32'd0, address[7:0], address[15:8], address[23:16], address[31:24]};
      end
      S_PAYLOAD: begin
        tlp_valid = payload_in && !sink;
        tlp_data  = selected_word;
        tlp_last  = words_last;
      end
      S_INLINE0: begin
        tlp_valid = is_cpl || ring_word_in || dropping;
        tlp_data  = is_cpl ? reg_cpl_data : selected_word;
        tlp_last  = is_cpl;
      end
      S_INLINE1: begin
        tlp_valid = ring_word_in || dropping;
        tlp_data  = selected_word;
        tlp_last  = 1'b1;
      end
      default: ;
    endcase
  end

  // The last payload word of a packet is counted on the port's stream. The
  // chosen port is also kept one-hot, and the count's end as a flag, so the
  // payload handshake passes few LUT levels.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      port_select <= '0;
      words_left  <= '0;
      words_last  <= 1'b1;
    end else begin
      if (state == S_PICK && grant_valid && !dropping)
        for (int port = 0; port < PORTS; port++)
          port_select[port] <= grant == 3'(port);

      if ((state == S_HEADER1 && tlp_ready) || (state == S_HEADER0 && dropping)) begin
        words_left <= 10'((packet_length >> 3) - 13'd1);
        words_last <= packet_length[12:3] == 10'd1;
      end else if (state == S_PAYLOAD && payload_in && (sink || tlp_ready)) begin
        words_left <= words_left - 10'd1;
        words_last <= words_left == 10'd1;
      end
    end

  assign payload_in = |(payload_valid & port_select);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state != S_PICK &&
        ((!is_cpl && words_last != (words_left == 10'd0)) ||
         port_select != ((source == 3'(SOURCE_CPL)) ? '0 : PORTS'(1) << source[1:0])))
      $error("link_tl_tx: registered payload flags differ from the counters");
`endif

  assign reg_cpl_ready = is_cpl && tlp_ready && !dropping &&
                         ((state == S_INLINE0) || (state == S_HEADER1 && !cpl_with_data));

  // The slot release leaves from a register, as the port registers it
  // again before use and a cycle later only holds the slot longer. Which
  // ports a segment releases, and how, is fixed as it is taken, so only the
  // last word's handshake and the drop flags remain for the release cycle.
  logic [PORTS-1:0] release_data;
  logic [PORTS-1:0] release_control;
  logic [PORTS-1:0] slot_free_next;

  always_ff @(posedge clk)
    if (state == S_TAKE)
      for (int port = 0; port < PORTS; port++) begin
        release_data[port]    <= port_select[port] && !is_cpl && next_last &&
                                 next_kind != SEG_READ_DATA && next_kind != SEG_READ_PI &&
                                 next_kind != SEG_RING && next_kind != SEG_CTRL_RX;
        release_control[port] <= port_select[port] && !is_cpl && next_last &&
                                 next_kind == SEG_CTRL_RX;
      end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic selected;

    assign selected = port_select[port];

    assign seg_ready[port] = (state == S_TAKE && selected) ||
                             (coalesce && selected) ||
                             (ring_phase[port] && tlp_ready && !dropping);

    assign payload_req_valid[port] = selected && !request_done && !is_read && !is_ring &&
                                     ((state == S_HEADER0 && !dropping) ||
                                      state == S_HEADER1 || state == S_PAYLOAD);
    assign payload_req[port] = '{
      source:   (kind == SEG_WRITE_PI) ? SRC_SPLIT_PI :
                (kind == SEG_CTRL_RX)  ? SRC_CTRL : SRC_SPLIT_DATA,
      buf_slot: buf_slot,
      offset:   request_offset,
      length:   packet_length
    };
    assign payload_ready[port] = selected && state == S_PAYLOAD && (tlp_ready || sink);

    logic word_end;

    assign word_end = state == S_PAYLOAD && payload_valid[port] && words_last;

    assign slot_free_next[port] =
      (release_data[port] && word_end && !sink && tlp_ready && payload_final && !dropping) ||
      (release_control[port] &&
       ((word_end && (sink || (tlp_ready && (payload_final || dropping)))) ||
        (dropping && (state == S_PLAN || state == S_SIZE ||
                      (state == S_HEADER0 && !request_done)))));

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && state != S_PICK && state != S_TAKE &&
          slot_free_next[port] != (selected && frame_last && !is_read && !is_ring &&
                                   (kind == SEG_CTRL_RX ? (frame_sent || drop_exit) :
                                                          (frame_sent && !dropping))))
        $error("link_tl_tx: registered release flags of port %0d differ from the segment",
               port);
`endif

    always_ff @(posedge clk) begin
      slot_free_kind[port] <= kind;
      slot_free_slot[port] <= buf_slot;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      slot_free_valid <= '0;
    else
      slot_free_valid <= slot_free_next;

  assign tag_write       = header_accept && is_read && !is_cpl;
  assign tag_write_index = read_tag;
  assign tag_write_base  = buf_offset[12:3];

endmodule
