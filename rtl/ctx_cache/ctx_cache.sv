// ============================================================================
// ctx_cache.sv : context cache, four-stage pipeline with ECC
// ============================================================================

module ctx_cache
  import ie_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // ==========================================================================
  // Requesters: ports 0 to 3, table window 4
  // ==========================================================================
  input  logic     [PORTS:0]  req_valid,
  output logic     [PORTS:0]  req_ready,
  input  ctx_req_t [PORTS:0]  req,
  output logic     [PORTS:0]  rsp_valid,
  input  logic     [PORTS:0]  rsp_ready,
  output ctx_rsp_t            rsp,

  // ==========================================================================
  // Table queue
  // ==========================================================================
  output logic                table_req_valid,
  input  logic                table_req_ready,
  output table_req_t          table_req,
  input  logic                table_rsp_valid,
  input  table_rsp_t          table_rsp,

  // ==========================================================================
  // SDRAM domain reset and cache RAM errors
  // ==========================================================================
  input  logic                flush,
  output logic                ecc_corrected,
  output logic                ecc_uncorrectable
);

  localparam int REQUESTERS = PORTS + 1;
  localparam int WINDOW     = PORTS;
  localparam int OUT_DEPTH  = 16;
  localparam int FILL_DEPTH = 16;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef enum logic [1:0] {
    WAY_INVALID = 2'd0,
    WAY_VALID   = 2'd1,
    WAY_FILLING = 2'd2,
    WAY_ACTIVE  = 2'd3
  } way_state_e;

  // One order bit per pair of ways (01, 02, 03, 12, 13, 23), set when the
  // lower way was started more recently than the higher one
  typedef struct packed {
    logic       [5:0]      order;
    way_state_e [3:0]      state;
    logic       [3:0][7:0] tag;
  } set_entry_t;

  typedef enum logic [2:0] {
    OP_START  = 3'd0,
    OP_LOOKUP = 3'd1,
    OP_TWRITE = 3'd2,
    OP_UNPIN  = 3'd3,
    OP_FILL   = 3'd4,
    OP_SWEEP  = 3'd5
  } op_e;

  typedef enum logic [3:0] {
    DO_SWEEP       = 4'd0,
    START_ACTIVE   = 4'd1,
    START_BUSY     = 4'd2,
    START_HIT      = 4'd3,
    START_ALLOCATE = 4'd4,
    FILL_RETURN    = 4'd5,
    LOOKUP_HIT     = 4'd6,
    LOOKUP_MISS    = 4'd7,
    WRITE_REFUSED  = 4'd8,
    WRITE_UPDATE   = 4'd9,
    WRITE_THROUGH  = 4'd10,
    UNPIN_ACTIVE   = 4'd11,
    UNPIN_NOTHING  = 4'd12
  } decision_e;

  // word[0] of a sweep marks the clearing sweep after reset
  typedef struct packed {
    logic       valid;
    op_e        op;
    logic [2:0] requester;
    logic [7:0] set_index;
    logic [7:0] tag;
    logic [1:0] port;
    logic       direction;
    logic [1:0] word;
    logic [1:0] way;
  } request_t;

  function automatic logic [2:0] pair_bit(input int low, input int high);
    return low == 0 ? 3'(high - 1) : low == 1 ? 3'(high + 1) : 3'd5;
  endfunction

  function automatic logic [5:0] touch(input logic [5:0] order, input logic [1:0] way);
    logic [5:0] result = order;
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++)
        if (way == 2'(a))
          result[pair_bit(a, b)] = 1'b1;
        else if (way == 2'(b))
          result[pair_bit(a, b)] = 1'b0;
    return result;
  endfunction

  // Codeword position of each data bit, powers of two skipped
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions = '0;
    int               index     = 0;
    for (int position = 3; position < 72; position++)
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITIONS = data_positions();

  // ==========================================================================
  // Pipeline registers and the global hold
  // ==========================================================================
  request_t    s0, s1, s2, s3, s4;
  set_entry_t  s1_entry, s2_entry, s3_entry, s4_entry;
  decision_e   s2_decision, s3_decision;
  logic        advance;
  logic        s1_move;
  logic        s0_move;
  logic        s0_take;
  logic        s1_stall;

  // S4 results
  status_e     s4_status;
  logic        s4_respond;
  logic        s4_park;
  logic        s4_write_state;
  way_state_e  s4_new_state;
  logic        s4_set_tag;
  logic        s4_touch;
  logic        s4_push_fill;
  logic        s4_push_write;
  logic        s4_update;
  logic        s4_corrected;
  logic        s4_uncorrectable;
  logic [255:0] s4_data;
  logic        s4_fire;

  // A response that its requester does not take holds every stage, so the
  // write back of stage 4 happens once, in the cycle the response leaves
  assign advance = !(s4.valid && s4_respond && !rsp_ready[s4.requester]);
  assign s4_fire = s4.valid && advance;

  // ==========================================================================
  // Requesters
  // ==========================================================================
  logic     [REQUESTERS-1:0] held;
  request_t [REQUESTERS-1:0] waiting;
  logic     [REQUESTERS-1:0] in_flight;
  logic     [PORTS-1:0]      parked;
  logic                      write_pending;
  logic     [63:0]           window_data;
  logic     [7:0]            window_check;

  // Fill entries, one per port
  logic     [PORTS-1:0]      fill_done;
  logic     [PORTS-1:0]      fill_error;
  logic     [PORTS-1:0]      fill_lost;
  slot_t    [PORTS-1:0]      fill_slot;

  logic                      out_pop;
  logic                      out_pop_write;

  assign req_ready = ~held;

  // Ports carry starts, lookups and unpins; the window carries table writes,
  // whose data is kept apart
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic request_t take(input ctx_req_t incoming, input int r);
    request_t result = '0;
    result.requester = 3'(r);
    result.tag       = incoming.context_id[15:8];
    result.set_index = incoming.context_id[7:0];
    result.port      = incoming.port;
    result.direction = incoming.direction;
    result.word      = incoming.word;
    result.way       = incoming.slot[1:0];
    if (r == WINDOW)
      result.op = OP_TWRITE;
    else
      case (incoming.op)
        CTX_START:  result.op = OP_START;
        CTX_LOOKUP: result.op = OP_LOOKUP;
        CTX_TWRITE: result.op = OP_TWRITE;
        default: begin
          result.op        = OP_UNPIN;
          result.set_index = incoming.slot[9:2];
        end
      endcase
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Ports send no write data, the window sends nothing but table writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_request;
  assign unused_request = ^{req[0].wdata, req[1].wdata, req[2].wdata, req[3].wdata,
                            req[WINDOW].slot, req[WINDOW].op, req[WINDOW].direction};
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    for (int r = 0; r < REQUESTERS; r++)
      if (req_valid[r] && !held[r])
        waiting[r] <= take(req[r], r);

  // Table write data and its check bits, for the RAM and for SDRAM
  logic [7:0] window_code;

  secded_encode u_window_encode (
    .data  (req[WINDOW].wdata),
    .check (window_code)
  );

  always_ff @(posedge clk)
    if (req_valid[WINDOW] && !held[WINDOW]) begin
      window_data  <= req[WINDOW].wdata;
      window_check <= window_code;
    end

  // ==========================================================================
  // Arbitration into stage 0
  // ==========================================================================
  // A flush or reset sweep goes first, then a start whose fill is in the
  // RAM, then the requesters round-robin. The winner is kept one-hot in the
  // pick register for a cycle before stage 0 takes it, so the tag RAM
  // address and the stage 0 load are a short AND-OR of registers and never
  // wait for the arbiter.
  logic                    sweeping;
  logic                    sweep_clear;
  logic [7:0]              sweep_set;
  logic [REQUESTERS-1:0]   eligible;
  logic [PORTS-1:0]        fill_ready;
  logic [REQUESTERS-1:0]   after_last;    // requesters after the last one granted
  logic [REQUESTERS-1:0]   later;
  logic [REQUESTERS-1:0]   grant_first;
  logic [PORTS-1:0]        fill_first;
  logic                    grant_any;
  logic                    fill_any;

  function automatic logic [REQUESTERS-1:0] lowest(input logic [REQUESTERS-1:0] bits);
    logic [REQUESTERS-1:0] result = '0;
    logic                  below  = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      result[r] = bits[r] && !below;
      below     = below || bits[r];
    end
    return result;
  endfunction

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++)
      eligible[r] = held[r] && !in_flight[r];
    eligible[PORTS-1:0] &= ~parked;
    eligible[WINDOW]    &= !write_pending;
    fill_ready = held[PORTS-1:0] & parked & fill_done;

    later       = eligible & after_last;
    grant_first = |later ? lowest(later) : lowest(eligible);
    grant_any   = |eligible;
    fill_first  = PORTS'(lowest(REQUESTERS'(fill_ready)));
    fill_any    = |fill_ready;
  end

  // Pick register
  logic                  pick_valid;
  logic                  pick_take;
  logic [REQUESTERS-1:0] pick_one_hot;
  logic                  pick_fill;
  logic                  pick_sweep;
  logic [7:0]            pick_set;
  logic                  pick_clear;
  request_t              picked;

  always_comb begin
    picked = '0;
    for (int r = 0; r < REQUESTERS; r++)
      picked |= {$bits(request_t){pick_one_hot[r]}} & waiting[r];
    picked.set_index |= {8{pick_sweep}} & pick_set;
    picked.valid      = 1'b1;
    if (pick_sweep) begin
      picked.op   = OP_SWEEP;
      picked.word = {1'b0, pick_clear};
    end else if (pick_fill)
      picked.op = OP_FILL;
  end

  // ==========================================================================
  // Stage 0 and the tag read
  // ==========================================================================
  logic       tags_write;
  set_entry_t tags_read;
  set_entry_t tags_ram;
  set_entry_t entry_new;
  logic [7:0] tags_read_set;

  // The tag RAM has a registered read. It is addressed in every cycle with
  // the set of the pick, whether or not stage 0 takes it, so the address
  // does not wait for the stalls of the later stages.
  assign tags_read_set = picked.set_index;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && pick_valid && (pick_sweep ? pick_one_hot != '0 : $countones(pick_one_hot) != 1))
      $error("ctx_cache: pick register holds no single request");
`endif

  context_tags #(.WIDTH($bits(set_entry_t))) u_tags (
    .clk          (clk),
    .write_enable (tags_write),
    .write_set    (s4.set_index),
    .write_data   (entry_new),
    .read_set     (tags_read_set),
    .read_data    (tags_ram)
  );

  // The RAM output misses a write made in the cycle of its read, so that
  // write is kept for one cycle and replaces the output for its set
  logic       last_write;
  logic [7:0] last_write_set;
  set_entry_t last_write_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      last_write <= 1'b0;
    else
      last_write <= tags_write;

  always_ff @(posedge clk)
    if (tags_write) begin
      last_write_set   <= s4.set_index;
      last_write_entry <= entry_new;
    end

  // The RAM output is the entry of a request taken at the last edge. While
  // a request stays in stage 0 its entry is kept in a register instead,
  // with every write to its set.
  logic       s0_fresh;
  logic       s0_load;
  logic       s0_s4_same;
  set_entry_t s0_entry;
  set_entry_t other_entry;

  assign s0_load = s0_take && pick_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s0_fresh <= 1'b0;
    else
      s0_fresh <= s0_load;

  // The block RAM output arrives late in the cycle, so its tags are
  // compared two bits per LUT and the result meets the registered choices
  // only in the last LUT before stage 1. The nets are kept so that
  // synthesis does not fold the choice back in front of the compare.
  logic                       ram_entry;
  (* keep *) logic [3:0][3:0] ram_pair_equal;
  (* keep *) logic [3:0]      ram_match;
  logic            [3:0]      other_match;
  logic            [3:0]      s0_match;

  // The RAM output is used unless the set was written at the edge of the
  // read, decided as the pick enters stage 0
  always_ff @(posedge clk or posedge rst)
    if (rst)
      ram_entry <= 1'b0;
    else
      ram_entry <= s0_load && !(tags_write && s4.set_index == picked.set_index);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && ram_entry != (s0_fresh && !(last_write && last_write_set == s0.set_index)))
      $error("ctx_cache: RAM entry flag differs from the last set entry write");
`endif

  assign other_entry = s0_fresh ? last_write_entry : s0_entry;
  assign tags_read   = ram_entry ? tags_ram : other_entry;

  always_comb
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 4; k++)
        ram_pair_equal[w][k] = tags_ram.tag[w][2 * k +: 2] == s0.tag[2 * k +: 2];
      ram_match[w]   = &ram_pair_equal[w];
      other_match[w] = other_entry.tag[w] == s0.tag;
      s0_match[w]    = ram_entry ? ram_match[w] : other_match[w];
    end

  always_ff @(posedge clk)
    if (tags_write && s0_s4_same)
      s0_entry <= entry_new;
    else
      s0_entry <= tags_read;

`ifndef SYNTHESIS
  set_entry_t tags_shadow [256];
  logic       tags_written [256];

  always_ff @(posedge clk)
    if (tags_write) begin
      tags_shadow[s4.set_index]  <= entry_new;
      tags_written[s4.set_index] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!rst && s0.valid && tags_written[s0.set_index] === 1'b1 &&
        tags_read != tags_shadow[s0.set_index])
      $error("ctx_cache: tag RAM read differs from the set entry written last");
`endif

  assign s1_move = s1.valid && !s1_stall && advance;
  assign s0_move = s0.valid && advance && (!s1.valid || s1_move);
  assign s0_take = advance && (!s0.valid || s0_move);

  assign pick_take = !pick_valid || s0_take;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_valid   <= 1'b0;
      pick_one_hot <= '0;
      pick_fill    <= 1'b0;
      pick_sweep   <= 1'b0;
      pick_set     <= '0;
      pick_clear   <= 1'b0;
      after_last   <= '0;
      sweeping     <= 1'b1;
      sweep_clear  <= 1'b1;
      sweep_set    <= '0;
    end else begin
      if (pick_take) begin
        pick_valid   <= sweeping || fill_any || grant_any;
        pick_sweep   <= sweeping;
        pick_fill    <= !sweeping && fill_any;
        pick_set     <= sweep_set;
        pick_clear   <= sweep_clear;
        pick_one_hot <= sweeping ? '0 : fill_any ? REQUESTERS'(fill_first) : grant_first;
        if (sweeping) begin
          sweep_set <= sweep_set + 1'b1;
          if (sweep_set == 8'hFF)
            sweeping <= 1'b0;
        end else if (!fill_any && grant_any)
          for (int r = 0; r < REQUESTERS; r++)
            after_last[r] <= |(grant_first & ((REQUESTERS'(1) << r) - 1'b1));
      end
      if (flush) begin
        sweeping  <= 1'b1;
        sweep_set <= '0;
      end
      if (sweeping && sweep_set == 8'hFF && pick_take && !flush)
        sweep_clear <= 1'b0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s0 <= '0;
    else if (s0_load)
      s0 <= picked;
    else if (s0_move)
      s0.valid <= 1'b0;

  // ==========================================================================
  // Stage 1: tag lookup
  // ==========================================================================
  // The set entry is read in stage 0 and kept current in stage 1 by taking
  // every stage 4 write to the same set, so the decision uses the tags as
  // they are once no later stage holds the set.
  logic [3:0]  s1_match;
  logic [3:0]  hit;
  logic        hit_any;
  logic [1:0]  hit_way;
  way_state_e  hit_state;
  logic [3:0]  free_way;
  logic [3:0]  empty_way;
  logic [3:0]  oldest;
  logic [3:0][3:0] newer;     // [a][b]: way a started after way b
  logic [1:0]  victim;
  logic [1:0]  chosen_way;
  decision_e   decision;
  logic        set_held;
  logic        queue_short;
  logic [$clog2(OUT_DEPTH):0] out_level;

  always_comb begin
    hit_way = '0;
    for (int w = 3; w >= 0; w--) begin
      hit[w]       = s1_entry.state[w] != WAY_INVALID && s1_match[w];
      free_way[w]  = !s1_entry.state[w][1];
      empty_way[w] = s1_entry.state[w] == WAY_INVALID;
      if (hit[w])
        hit_way = 2'(w);
    end
    hit_any   = |hit;
    hit_state = s1_entry.state[hit_way];

    newer = '0;
    for (int a = 0; a < 4; a++)
      for (int b = a + 1; b < 4; b++) begin
        newer[a][b] = s1_entry.order[pair_bit(a, b)];
        newer[b][a] = !s1_entry.order[pair_bit(a, b)];
      end
    for (int w = 0; w < 4; w++) begin
      oldest[w] = free_way[w];
      for (int other = 0; other < 4; other++)
        if (other != w && free_way[other] && !newer[other][w])
          oldest[w] = 1'b0;
    end
    victim = '0;
    for (int w = 3; w >= 0; w--)
      if (oldest[w])
        victim = 2'(w);
    if (|empty_way)
      for (int w = 3; w >= 0; w--)
        if (empty_way[w])
          victim = 2'(w);

    case (s1.op)
      OP_START:  decision = hit_any ? (hit_state[1] ? START_ACTIVE : START_HIT)
                                    : (|free_way ? START_ALLOCATE : START_BUSY);
      OP_FILL:   decision = FILL_RETURN;
      OP_LOOKUP: decision = hit_any && hit_state == WAY_ACTIVE ? LOOKUP_HIT : LOOKUP_MISS;
      OP_TWRITE: decision = int'(s1.requester) != WINDOW || (hit_any && hit_state[1])
                            ? WRITE_REFUSED : hit_any ? WRITE_UPDATE : WRITE_THROUGH;
      OP_UNPIN:  decision = s1_entry.state[s1.way] == WAY_ACTIVE ? UNPIN_ACTIVE : UNPIN_NOTHING;
      default:   decision = DO_SWEEP;
    endcase

    chosen_way = s1.op == OP_UNPIN ? s1.way : hit_any ? hit_way : victim;
  end

  // A request that may need an SDRAM queue entry waits in stage 1 until the
  // queue has room for it and for every such request ahead of it. With one
  // request per requester the queue never holds more than five entries, so
  // this wait is a safeguard. The level is registered, one cycle late, and
  // the margin is one entry wider for that cycle.
  logic queue_low;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_low <= 1'b0;
    else
      queue_low <= out_level > ($clog2(OUT_DEPTH) + 1)'(OUT_DEPTH - 5);

  // Starts and table writes are marked as they enter stage 1
  logic s1_queues;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s1_queues <= 1'b1;
    else if (s0_move)
      s1_queues <= s0.op == OP_START || s0.op == OP_TWRITE;

  assign queue_short = queue_low && s1_queues;

  // The set interlock is a register loaded with its next value. Stage 1
  // takes the set of stage 0 on a move and keeps its own otherwise, and the
  // later stages shift on advance, so the compares are made a cycle ahead
  // between the registers that will meet.
  logic held_entering;
  logic held_staying;
  logic set_held_next;
  logic s4_same_next;
  logic s4_same;
  logic s0_s4_same_next;

  assign held_entering = (s2.valid && s2.set_index == s0.set_index)
                         || (s3.valid && s3.set_index == s0.set_index);
  assign held_staying  = (s2.valid && s2.set_index == s1.set_index)
                         || (s3.valid && s3.set_index == s1.set_index);
  assign set_held_next = !advance ? set_held
                         : s0_move ? (s1_move && s1.set_index == s0.set_index) || held_entering
                                   : s1_move || held_staying;
  assign s4_same_next  = s0_move ? s3.set_index == s0.set_index
                         : advance ? s3.set_index == s1.set_index : s4_same;

  // The same for stage 0, which takes the pick's set
  assign s0_s4_same_next = s0_load ? (advance ? s3.set_index : s4.set_index) == picked.set_index
                           : advance ? s3.set_index == s0.set_index : s0_s4_same;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      set_held   <= 1'b0;
      s4_same    <= 1'b1;
      s0_s4_same <= 1'b1;
    end else begin
      set_held   <= set_held_next;
      s4_same    <= s4_same_next;
      s0_s4_same <= s0_s4_same_next;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (set_held != ((s2.valid && s2.set_index == s1.set_index)
                              || (s3.valid && s3.set_index == s1.set_index)
                              || (s4.valid && s4.set_index == s1.set_index))
                 || s4_same != (s4.set_index == s1.set_index)
                 || s0_s4_same != (s4.set_index == s0.set_index)
                 || s1_queues != (s1.op == OP_START || s1.op == OP_TWRITE)))
      $error("ctx_cache: registered set interlock differs from the stage compares");
`endif

  assign s1_stall = set_held || queue_short;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s1 <= '0;
    else if (s0_move)
      s1 <= s0;
    else if (s1_move)
      s1.valid <= 1'b0;

  // The tag compare is taken into the stage 1 register with the entry, so
  // stage 1 only combines it with the way states before the RAM address
  function automatic logic [3:0] tag_match(input logic [3:0][7:0] tags, input logic [7:0] tag);
    logic [3:0] match;
    for (int w = 0; w < 4; w++)
      match[w] = tags[w] == tag;
    return match;
  endfunction

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && ((s0.valid && s0_match != tag_match(tags_read.tag, s0.tag))
                 || (s1.valid && s1_match != tag_match(s1_entry.tag, s1.tag))))
      $error("ctx_cache: tag match differs from the entry's tags");
`endif

  // The RAM output reaches stage 1 through one select, whose other input is
  // formed from registers while the RAM is read
  (* keep *) logic       s1_from_ram;
  (* keep *) logic [3:0] s1_match_other;
  logic                  s1_from_read;
  logic                  s1_load;
  set_entry_t            s1_entry_other;

  // The match against a written entry compares the stage 4 tag and the old
  // tags apart and picks between them, so the decision decode is not in
  // front of the compare. The compares are kept, because synthesis would
  // otherwise share one compare behind the choice of tag.
  (* keep *) logic [1:0]      new_tag_equal;
  (* keep *) logic [1:0][3:0] old_tag_equal;
  logic            [3:0]      tag_replaced;
  logic            [3:0]      written_match;

  assign new_tag_equal = {s4.tag == s1.tag, s4.tag == s0.tag};

  always_comb
    for (int w = 0; w < 4; w++) begin
      old_tag_equal[0][w] = s4_entry.tag[w] == s0.tag;
      old_tag_equal[1][w] = s4_entry.tag[w] == s1.tag;
      tag_replaced[w]     = s4_set_tag && s4.way == 2'(w);
      written_match[w]    = s0_move ? (tag_replaced[w] ? new_tag_equal[0] : old_tag_equal[0][w])
                                    : (tag_replaced[w] ? new_tag_equal[1] : old_tag_equal[1][w]);
    end

  assign s1_from_read   = s0_move && !(tags_write && s0_s4_same);
  assign s1_from_ram    = s1_from_read && ram_entry;
  assign s1_load        = s0_move || (tags_write && s4_same);
  assign s1_entry_other = s1_from_read ? other_entry : entry_new;
  assign s1_match_other = s1_from_read ? other_match : written_match;

  always_ff @(posedge clk)
    if (s1_load) begin
      s1_entry <= s1_from_ram ? tags_ram : s1_entry_other;
      s1_match <= s1_from_ram ? ram_match : s1_match_other;
    end

  // ==========================================================================
  // Stage 2: data read
  // ==========================================================================
  logic [3:0][71:0] ram_read;
  logic [3:0][71:0] ram_write_data;
  logic [3:0]       ram_write;
  slot_t            ram_write_slot;

  for (genvar w = 0; w < 4; w++) begin : g_word
    context_ram u_ram (
      .clk          (clk),
      .write_enable (ram_write[w]),
      .write_slot   (ram_write_slot),
      .write_data   (ram_write_data[w]),
      .read_enable  (advance),
      .read_slot    ({s1.set_index, chosen_way}),
      .read_data    (ram_read[w])
    );
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s2 <= '0;
    else if (advance) begin
      s2       <= s1;
      s2.valid <= s1_move;
      s2.way   <= chosen_way;
    end

  always_ff @(posedge clk)
    if (advance) begin
      s2_entry    <= s1_entry;
      s2_decision <= decision;
    end

  // Syndrome and parity, each as XORs of about twelve bits, finished in
  // stage 3 so that stage 2 holds only the RAM read and two LUT levels.
  // Part p of syndrome bit j takes every third bit that check bit j covers.
  function automatic logic [6:0][2:0][71:0] syndrome_masks();
    logic [6:0][2:0][71:0] masks = '0;
    for (int j = 0; j < 7; j++) begin
      int seen = 0;
      for (int k = 0; k < 72; k++)
        if ((k < 64 && POSITIONS[k][j]) || k == 64 + j) begin
          masks[j][seen % 3][k] = 1'b1;
          seen++;
        end
    end
    return masks;
  endfunction

  localparam logic [6:0][2:0][71:0] SYNDROME_MASKS = syndrome_masks();

  logic [3:0][6:0][2:0] syndrome_parts;
  logic [3:0][5:0]      parity_parts;

  always_comb
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 7; j++)
        for (int part = 0; part < 3; part++)
          syndrome_parts[w][j][part] = ^(ram_read[w] & SYNDROME_MASKS[j][part]);
      for (int part = 0; part < 6; part++)
        parity_parts[w][part] = ^ram_read[w][12 * part +: 12];
    end

  // ==========================================================================
  // Stage 3: ECC correction and update
  // ==========================================================================
  logic [3:0][63:0]      s3_raw;
  logic [3:0][6:0][2:0]  s3_syndrome_parts;
  logic [3:0][5:0]       s3_parity;
  logic [3:0][6:0]       s3_syndrome;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s3 <= '0;
    else if (advance)
      s3 <= s2;

  always_ff @(posedge clk)
    if (advance) begin
      s3_entry    <= s2_entry;
      s3_decision <= s2_decision;
      for (int w = 0; w < 4; w++) begin
        s3_raw[w]            <= ram_read[w][63:0];
        s3_syndrome_parts[w] <= syndrome_parts[w];
        s3_parity[w]         <= parity_parts[w];
      end
    end

  // The flip of data bit k is the product of two partial decodes of the
  // syndrome. A double error may flip a wrong bit, but it is also reported
  // uncorrectable, so its data is never used.
  logic [3:0][7:0]  syndrome_low;
  logic [3:0][15:0] syndrome_high;
  logic [3:0][63:0] corrected;
  logic [3:0]       word_odd;
  logic [3:0]       word_corrected;
  logic [3:0]       word_uncorrectable;
  // Only the fields that a start checks are looked at here
  /* verilator lint_off UNUSEDSIGNAL */
  context_t         fields;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             startable;
  logic             lookup_match;
  logic             read_bad;
  logic             fill_bad;
  logic             reads_data;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 7; j++)
        s3_syndrome[w][j] = ^s3_syndrome_parts[w][j];
      for (int i = 0; i < 8; i++)
        syndrome_low[w][i] = s3_syndrome[w][2:0] == 3'(i);
      for (int j = 0; j < 16; j++)
        syndrome_high[w][j] = s3_syndrome[w][6:3] == 4'(j);
      for (int k = 0; k < 64; k++)
        corrected[w][k] = s3_raw[w][k] ^ (syndrome_low[w][POSITIONS[k][2:0]]
                                          & syndrome_high[w][POSITIONS[k][6:3]]);
      word_odd[w]           = ^s3_parity[w];
      word_corrected[w]     = word_odd[w] && s3_syndrome[w] <= 7'd71;
      word_uncorrectable[w] = word_odd[w] ? s3_syndrome[w] > 7'd71 : s3_syndrome[w] != 7'd0;
    end
    fields = corrected;

    // A format 2 context starts only with every check off and the action pass
    startable = fields.valid && fields.length != '0 && fields.port == s3.port
                && fields.out_action != 2'd3 && fields.data_offset[2:0] == '0
                && (fields.pi_format ? fields.md_offset[3:0] == '0
                                       && fields.out_action == ACTION_PASS && !fields.check_guard
                                       && !fields.check_app && !fields.check_ref
                                     : fields.md_offset[2:0] == '0);
    lookup_match = fields.port == s3.port && fields.direction == s3.direction;
    read_bad     = |word_uncorrectable;
    fill_bad     = fill_error[s3.requester[1:0]] || fill_lost[s3.requester[1:0]];
    reads_data   = s3_decision == START_HIT || s3_decision == FILL_RETURN
                   || s3_decision == LOOKUP_HIT;
  end

  // ==========================================================================
  // Stage 4: outcome, write back and response
  // ==========================================================================
  // The outcome is decided here from flags registered at the end of stage 3,
  // because the corrected fields and the decision together do not fit in
  // one cycle.
  decision_e  s4_decision;
  logic       s4_startable;
  logic       s4_lookup_match;
  logic       s4_read_bad;
  logic       s4_fill_bad;

  // The RAM update of a table write is decided as the request enters
  // stage 4, so the RAM write enable does not wait for the decision decode.
  // The set entry write is split the same way into the decisions that always
  // write it and a start hit, which writes it unless it is refused INVALID.
  logic s4_updating;
  logic s4_writes_set;
  logic s4_writes_on_hit;
  logic s4_allocating;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s4               <= '0;
      s4_corrected     <= 1'b0;
      s4_uncorrectable <= 1'b0;
      s4_updating      <= 1'b0;
      s4_writes_set    <= 1'b0;
      s4_writes_on_hit <= 1'b0;
      s4_allocating    <= 1'b0;
    end else if (advance) begin
      s4               <= s3;
      s4_corrected     <= s3.valid && reads_data && |word_corrected;
      s4_uncorrectable <= s3.valid && reads_data && read_bad;
      s4_updating      <= s3.valid && s3_decision == WRITE_UPDATE;
      s4_writes_set    <= s3.valid && (s3.op == OP_SWEEP || s3_decision == START_ALLOCATE
                                       || s3_decision == FILL_RETURN || s3_decision == UNPIN_ACTIVE);
      s4_writes_on_hit <= s3.valid && s3_decision == START_HIT;
      s4_allocating    <= s3.valid && s3_decision == START_ALLOCATE;
    end

  always_ff @(posedge clk)
    if (advance) begin
      s4_entry        <= s3_entry;
      s4_decision     <= s3_decision;
      s4_startable    <= startable;
      s4_lookup_match <= lookup_match;
      s4_read_bad     <= read_bad;
      s4_fill_bad     <= fill_bad;
      s4_data         <= corrected;
    end

  status_e    status;
  logic       respond;
  logic       park;
  logic       write_state;
  way_state_e new_state;
  logic       set_tag;
  logic       touch_way;
  logic       push_fill;
  logic       push_write;
  logic       update;

  always_comb begin
    status      = ST_GOOD;
    respond     = 1'b1;
    park        = 1'b0;
    write_state = 1'b0;
    new_state   = WAY_VALID;
    set_tag     = 1'b0;
    touch_way   = 1'b0;
    push_fill   = 1'b0;
    push_write  = 1'b0;
    update      = 1'b0;

    case (s4_decision)
      START_ACTIVE:   status = ST_ACTIVE;
      START_BUSY:     status = ST_BUSY;

      // An idle copy with an uncorrectable word is filled again in its way
      START_HIT:
        if (s4_read_bad) begin
          respond     = 1'b0;
          park        = 1'b1;
          write_state = 1'b1;
          new_state   = WAY_FILLING;
          push_fill   = 1'b1;
        end else if (s4_startable) begin
          write_state = 1'b1;
          new_state   = WAY_ACTIVE;
          touch_way   = 1'b1;
        end else
          status = ST_INVALID;

      START_ALLOCATE: begin
        respond     = 1'b0;
        park        = 1'b1;
        write_state = 1'b1;
        new_state   = WAY_FILLING;
        set_tag     = 1'b1;
        touch_way   = 1'b1;
        push_fill   = 1'b1;
      end

      FILL_RETURN: begin
        write_state = 1'b1;
        if (s4_fill_bad || s4_read_bad) begin
          status    = ST_ECC;
          new_state = WAY_INVALID;
        end else if (s4_startable)
          new_state = WAY_ACTIVE;
        else begin
          status    = ST_INVALID;
          new_state = WAY_VALID;
        end
      end

      LOOKUP_HIT:     status = s4_read_bad ? ST_ECC : s4_lookup_match ? ST_GOOD : ST_MISS;
      LOOKUP_MISS:    status = ST_MISS;
      WRITE_REFUSED:  status = ST_ACTIVE;

      WRITE_UPDATE: begin
        push_write = 1'b1;
        update     = 1'b1;
      end

      WRITE_THROUGH:  push_write = 1'b1;

      UNPIN_ACTIVE: begin
        write_state = 1'b1;
        new_state   = WAY_VALID;
      end

      UNPIN_NOTHING:  status = ST_GOOD;
      default:        respond = 1'b0;
    endcase
  end

  assign s4_status      = status;
  assign s4_new_state   = new_state;
  assign s4_respond     = s4.valid && respond;
  assign s4_park        = s4.valid && park;
  assign s4_write_state = s4.valid && write_state;
  assign s4_set_tag     = s4_allocating;
  assign s4_touch       = s4.valid && touch_way;
  assign s4_push_fill   = s4.valid && push_fill;
  assign s4_push_write  = s4.valid && push_write;
  assign s4_update      = s4.valid && update;

  // Set entry written back
  always_comb begin
    entry_new = s4_entry;
    if (s4.op == OP_SWEEP) begin
      for (int w = 0; w < 4; w++)
        if (s4.word[0] || s4_entry.state[w] == WAY_VALID)
          entry_new.state[w] = WAY_INVALID;
      if (s4.word[0])
        entry_new.order = '0;
    end
    if (s4_write_state)
      entry_new.state[s4.way] = s4_new_state;
    if (s4_set_tag)
      entry_new.tag[s4.way] = s4.tag;
    if (s4_touch)
      entry_new.order = touch(s4_entry.order, s4.way);
  end

  assign tags_write = advance && (s4_writes_set || (s4_writes_on_hit && (s4_read_bad || s4_startable)));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (tags_write != (s4_fire && (s4.op == OP_SWEEP || s4_write_state))
                 || s4_set_tag != (s4.valid && set_tag)))
      $error("ctx_cache: set entry write differs from the stage 4 decision");
`endif

  always_comb
    for (int r = 0; r < REQUESTERS; r++)
      rsp_valid[r] = s4.valid && s4_respond && int'(s4.requester) == r;

  // The port and direction of a request are not needed after stage 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_stage4;
  assign unused_stage4 = ^{s4.port, s4.direction};
  /* verilator lint_on UNUSEDSIGNAL */

  assign rsp.status = s4_status;
  assign rsp.slot   = {s4.set_index, s4.way};
  assign rsp.fields = s4_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected     <= s4_fire && s4_corrected;
      ecc_uncorrectable <= s4_fire && s4_uncorrectable;
    end

  // ==========================================================================
  // Requester state
  // ==========================================================================
  // A requester has one request in the pipeline at a time, so its responses
  // stay in order and a parked start cannot be passed by its own port. The
  // window also keeps its write data until the table queue has taken it.
  logic [REQUESTERS-1:0] load;
  logic [REQUESTERS-1:0] granted;
  logic [PORTS-1:0]      granted_fill;

  always_comb begin
    load         = req_valid & ~held;
    granted      = '0;
    granted_fill = '0;
    if (pick_take && !sweeping) begin
      if (fill_any) begin
        granted      = REQUESTERS'(fill_first);
        granted_fill = fill_first;
      end else
        granted = grant_first;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held          <= '0;
      in_flight     <= '0;
      parked        <= '0;
      write_pending <= 1'b0;
    end else begin
      held <= held | load;

      in_flight <= in_flight | granted;
      parked    <= parked & ~granted_fill;

      if (s4_fire && s4.op != OP_SWEEP) begin
        in_flight[s4.requester] <= 1'b0;
        if (s4_park)
          parked[s4.requester[1:0]] <= 1'b1;
        else if (s4_push_write)
          write_pending <= 1'b1;
        else
          held[s4.requester] <= 1'b0;
      end

      if (out_pop_write) begin
        write_pending  <= 1'b0;
        held[WINDOW]   <= 1'b0;
      end
    end

  // ==========================================================================
  // SDRAM requests, in pipeline order
  // ==========================================================================
  logic       out_full;
  logic       out_empty;
  logic       out_write;
  logic [15:0] out_context;
  logic [1:0] out_word;
  logic [1:0] out_tag;

  fifo_sync #(
    .WIDTH (21),
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk       (clk),
    .rst       (rst),
    .push      (s4_fire && (s4_push_fill || s4_push_write)),
    .push_data ({s4_push_write, s4.tag, s4.set_index, s4.word, s4.requester[1:0]}),
    .full      (out_full),
    .pop       (out_pop),
    .pop_data  ({out_write, out_context, out_word, out_tag}),
    .empty     (out_empty),
    .level     (out_level)
  );

  assign table_req_valid = !out_empty;
  assign out_pop         = table_req_valid && table_req_ready;
  assign out_pop_write   = out_pop && out_write;

  always_comb begin
    table_req       = '0;
    table_req.write = out_write;
    table_req.word  = out_write ? {2'b00, out_context, out_word} : {2'b00, out_context, 2'b00};
    table_req.count = out_write ? 4'd1 : 4'd4;
    table_req.wdata = window_data;
    table_req.tag   = {2'b00, out_tag};
  end

  // ==========================================================================
  // Fill words into the RAM
  // ==========================================================================
  // Fill words take their check bits on arrival and wait in a FIFO for a
  // cycle in which stage 4 does not write the RAM. The FIFO holds every word
  // of the four fills that can be outstanding at once. The word at its head
  // is moved into a register with its slot before it is written, so the RAM
  // write address is a register or stage 4 and not the FIFO's read.
  logic        fill_full;
  logic        fill_empty;
  logic [63:0] fill_data;
  logic [7:0]  fill_check;
  logic [7:0]  arriving_check;
  logic        fill_word_error;
  logic        fill_last;
  logic [1:0]  fill_tag;
  logic        drain;
  logic        update_now;
  logic [1:0]  drain_word;
  logic [$clog2(FILL_DEPTH):0] fill_level;
  logic        fill_pop;

  secded_encode u_fill_encode (
    .data  (table_rsp.data),
    .check (arriving_check)
  );

  fifo_sync #(
    .WIDTH (76),
    .DEPTH (FILL_DEPTH)
  ) u_fill (
    .clk       (clk),
    .rst       (rst),
    .push      (table_rsp_valid),
    .push_data ({table_rsp.tag[1:0], table_rsp.ecc_error, table_rsp.last, arriving_check,
                 table_rsp.data}),
    .full      (fill_full),
    .pop       (fill_pop),
    .pop_data  ({fill_tag, fill_word_error, fill_last, fill_check, fill_data}),
    .empty     (fill_empty),
    .level     (fill_level)
  );

  // The FIFO and the queue are sized so they never fill, which the
  // simulation checks
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_fifo;
  assign unused_fifo = ^{table_rsp.tag[3:2]};
  /* verilator lint_on UNUSEDSIGNAL */

  // Not-empty flag of the fill FIFO as a register, so the RAM write enable
  // does not wait for the pointer compare
  logic fill_waiting;
  logic fill_waiting_next;

  assign fill_waiting_next = (table_rsp_valid && !fill_full)
                             || (fill_waiting && !(fill_pop && fill_level == ($bits(fill_level))'(1)));

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fill_waiting <= 1'b0;
    else
      fill_waiting <= fill_waiting_next;

`ifndef SYNTHESIS
  always @(posedge clk)
    if ((table_rsp_valid && fill_full) || (s4_fire && (s4_push_fill || s4_push_write) && out_full))
      $fatal(1, "ctx_cache: FIFO overflow");
`endif

  // Fill word register
  logic        word_valid;
  logic        word_valid_next;
  slot_t       word_slot;
  logic [63:0] word_data;
  logic [7:0]  word_check;
  logic        word_last;
  logic        word_error;
  logic [1:0]  word_tag;

  assign fill_pop        = fill_waiting && (!word_valid || drain);
  assign word_valid_next = fill_pop || (word_valid && !drain);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= word_valid_next;

  always_ff @(posedge clk)
    if (fill_pop) begin
      word_slot  <= fill_slot[fill_tag];
      word_data  <= fill_data;
      word_check <= fill_check;
      word_last  <= fill_last;
      word_error <= fill_word_error;
      word_tag   <= fill_tag;
    end

  // A table write held in stage 4 by its requester writes its word again
  // each cycle, which changes nothing
  assign update_now     = s4_updating;
  assign drain          = word_valid && !update_now;
  assign ram_write_slot = update_now ? {s4.set_index, s4.way} : word_slot;

  always_comb
    for (int w = 0; w < 4; w++)
      ram_write_data[w] = update_now ? {window_check, window_data} : {word_check, word_data};

  // The word write enables are registers loaded with their next value, so
  // they reach the block RAMs straight from flip-flops
  logic       updating_next;
  logic [1:0] update_word_next;
  logic [1:0] drain_word_next;

  assign updating_next    = advance ? s3.valid && s3_decision == WRITE_UPDATE : s4_updating;
  assign update_word_next = advance ? s3.word : s4.word;
  assign drain_word_next  = !drain ? drain_word : word_last ? 2'd0 : drain_word + 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ram_write <= '0;
    else
      for (int w = 0; w < 4; w++)
        ram_write[w] <= updating_next ? update_word_next == 2'(w)
                                      : word_valid_next && drain_word_next == 2'(w);

`ifndef SYNTHESIS
  logic [3:0] ram_write_check;

  always_comb
    for (int w = 0; w < 4; w++)
      ram_write_check[w] = update_now ? s4.word == 2'(w) : drain && drain_word == 2'(w);

  always_ff @(posedge clk)
    if (!rst && (s4_updating != (s4.valid && s4_update) || fill_waiting != !fill_empty
                 || ram_write != ram_write_check))
      $error("ctx_cache: RAM write flags differ from the stage 4 decision or the fill FIFO");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drain_word <= '0;
      fill_done  <= '0;
      fill_error <= '0;
      fill_lost  <= '0;
      fill_slot  <= '0;
    end else begin
      drain_word <= drain_word_next;
      if (drain) begin
        if (word_error)
          fill_error[word_tag] <= 1'b1;
        if (word_last)
          fill_done[word_tag] <= 1'b1;
      end

      if (s4_fire && s4_park) begin
        fill_slot[s4.requester[1:0]]  <= {s4.set_index, s4.way};
        fill_done[s4.requester[1:0]]  <= 1'b0;
        fill_error[s4.requester[1:0]] <= 1'b0;
        fill_lost[s4.requester[1:0]]  <= flush;
      end

      // A fill that is queued or in flight at a flush reads a lost table
      if (flush)
        fill_lost <= '1;
    end

endmodule
