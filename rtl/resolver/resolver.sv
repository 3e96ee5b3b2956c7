// ============================================================================
// resolver.sv : dual-region address resolver with page-list caches
// ============================================================================

module resolver
  import ie_pkg::*;
#(
  parameter logic DIRECTION = DIR_WRITE
) (
  input  logic                       clk,
  input  logic                       rst,

  // frame requests
  input  logic         [PORTS-1:0]   request_valid,
  output logic         [PORTS-1:0]   request_ready,
  input  resolve_req_t [PORTS-1:0]   request,

  // segments
  output logic         [PORTS-1:0]   seg_valid,
  input  logic         [PORTS-1:0]   seg_ready,
  output seg_t         [PORTS-1:0]   seg,

  // slot release
  input  logic         [PORTS-1:0]   release_valid,
  output logic         [PORTS-1:0]   release_ready,
  input  slot_t        [PORTS-1:0]   release_slot,
  output logic         [PORTS-1:0]   released_valid,
  output slot_t        [PORTS-1:0]   released_slot,

  input  logic                       flush_all,

  // page-list fills
  output logic                       table_req_valid,
  input  logic                       table_req_ready,
  output table_req_t                 table_req,
  input  logic                       table_rsp_valid,
  output logic                       table_rsp_ready,
  input  table_rsp_t                 table_rsp
);

  localparam seg_kind_e DATA_KIND = DIRECTION == DIR_WRITE ? SEG_WRITE_DATA : SEG_READ_DATA;
  localparam seg_kind_e PI_KIND   = DIRECTION == DIR_WRITE ? SEG_WRITE_PI   : SEG_READ_PI;

  localparam logic [1:0] STEP_FIRST  = 2'd0;
  localparam logic [1:0] STEP_SECOND = 2'd1;
  localparam logic [1:0] STEP_DONE   = 2'd2;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    LOAD   = 3'd1,
    LOOKUP = 3'd2,
    PARK   = 3'd3,
    EMIT   = 3'd4,
    FAIL   = 3'd5
  } phase_e;

  // Port state that travels round the four stages. data_step and md_step
  // count the pages of the frame already resolved in each region.
  typedef struct packed {
    logic [1:0] port;
    phase_e     phase;
    logic [1:0] data_step;
    logic [1:0] md_step;
    logic       data_cross;
    logic       md_cross;
    logic       emit_pi;
    logic       pi_second;
    logic       data_carried;
  } control_t;

  typedef struct packed {
    slot_t       slot;
    logic        block_size;
    logic        pi_format;
    logic [1:0]  buf_slot;
    logic [3:0]  count;
    logic [19:0] data_list;
    logic [19:0] md_list;
    logic [19:0] data_page;
    logic [19:0] md_page;
    logic [11:0] data_offset;
    logic [11:0] md_offset;
    logic [12:0] position;
  } frame_t;

  typedef struct packed {
    logic        pi;
    logic [63:0] host_addr;
    logic [12:0] length;
    logic [1:0]  buf_slot;
    logic [12:0] buf_offset;
    logic        frame_last;
    logic        error;
  } segment_t;

  // cache line of a page: list line index bits 7:0 folded with the slot
  function automatic logic [7:0] line_of(slot_t slot, logic [7:0] list_line);
    return list_line ^ slot[7:0] ^ {6'd0, slot[9:8]};
  endfunction

  control_t [3:0] control;
  frame_t   [3:0] frame;

  // ==========================================================================
  // Caches, fill tracker and sweep
  // ==========================================================================
  logic [1:0][7:0]  lookup_line;
  logic [1:0][2:0]  lookup_word;
  logic [1:0][19:0] lookup_tag;
  logic [1:0][52:0] lookup_entry;
  logic [7:0]       sweep_line;
  logic [1:0][19:0] sweep_tag;
  logic [1:0]       tag_write;
  logic [1:0][7:0]  tag_write_line;
  logic [1:0][19:0] tag_write_data;
  logic [1:0]       entry_write;
  logic [1:0][10:0] entry_write_addr;
  logic [52:0]      entry_write_data;

  for (genvar c = 0; c < 2; c++) begin : cache
    page_list_cache lines (
      .clk              (clk),
      .lookup_line      (lookup_line[c]),
      .lookup_word      (lookup_word[c]),
      .lookup_tag       (lookup_tag[c]),
      .lookup_entry     (lookup_entry[c]),
      .sweep_line       (sweep_line),
      .sweep_tag        (sweep_tag[c]),
      .tag_write        (tag_write[c]),
      .tag_write_line   (tag_write_line[c]),
      .tag_write_data   (tag_write_data[c]),
      .entry_write      (entry_write[c]),
      .entry_write_addr (entry_write_addr[c]),
      .entry_write_data (entry_write_data)
    );
  end

  logic [1:0]       alloc3;
  logic [1:0]       consume3;
  logic [1:0][7:0]  line3;
  logic [1:0][19:0] fill_word3;
  logic [1:0][8:0]  alloc_high3;
  logic             release_mark;
  slot_t            release_mark_slot;
  logic             marked_pending;
  logic [1:0][7:0]  line2;
  logic [1:0]       held3;
  logic [PORTS-1:0] port_pending;
  logic [1:0]       finish_here;
  logic [7:0]       finish_line;
  logic [19:0]      finish_tag;

  fill_tracker fills (
    .clk               (clk),
    .rst               (rst),
    .stage_port        (control[3].port),
    .alloc             (alloc3),
    .alloc_line        (line3),
    .alloc_high        (alloc_high3),
    .alloc_word        (fill_word3),
    .alloc_slot        (frame[3].slot),
    .consume           (consume3),
    .release_mark      (release_mark),
    .release_mark_slot (release_mark_slot),
    .flush_mark        (flush_all),
    .marked_pending    (marked_pending),
    .ahead_port        (control[2].port),
    .ahead_line        (line2),
    .held              (held3),
    .port_pending      (port_pending),
    .entry_write       (entry_write),
    .entry_write_addr  (entry_write_addr),
    .entry_write_data  (entry_write_data),
    .finish_write      (finish_here),
    .finish_line       (finish_line),
    .finish_tag        (finish_tag),
    .table_req_valid   (table_req_valid),
    .table_req_ready   (table_req_ready),
    .table_req         (table_req),
    .table_rsp_valid   (table_rsp_valid),
    .table_rsp         (table_rsp)
  );

  assign table_rsp_ready = 1'b1;

  logic             lookup_block;
  logic [1:0]       invalidate;
  logic [7:0]       invalidate_line;

  line_sweep sweep (
    .clk               (clk),
    .rst               (rst),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_slot      (release_slot),
    .released_valid    (released_valid),
    .released_slot     (released_slot),
    .flush_all         (flush_all),
    .release_mark      (release_mark),
    .release_mark_slot (release_mark_slot),
    .marked_pending    (marked_pending),
    .lookup_block      (lookup_block),
    .sweep_line        (sweep_line),
    .sweep_tag         (sweep_tag),
    .invalidate        (invalidate),
    .invalidate_line   (invalidate_line),
    .invalidate_grant  (~finish_here)
  );

  // Tag write port, one per cache: a finished fill first, then a sweep
  // invalidation, then an allocation. The losers retry.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      tag_write <= '0;
    else
      for (int c = 0; c < 2; c++)
        tag_write[c] <= finish_here[c] || invalidate[c] || alloc3[c];

  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (finish_here[c]) begin
        tag_write_line[c] <= finish_line;
        tag_write_data[c] <= finish_tag;
      end else if (invalidate[c]) begin
        tag_write_line[c] <= invalidate_line;
        tag_write_data[c] <= '0;
      end else begin
        tag_write_line[c] <= line3[c];
        tag_write_data[c] <= '0;
      end

`ifndef SYNTHESIS
  // Fill words reach the entry RAM a cycle after they arrive, which must
  // still be ahead of the tag that makes their line valid
  always_ff @(posedge clk)
    for (int c = 0; c < 2; c++)
      if (!rst && tag_write[c] && tag_write_data[c][19] && entry_write[c]
          && entry_write_addr[c][10:3] == tag_write_line[c])
        $error("resolver: fill word written with its line's tag");
`endif

  // ==========================================================================
  // Resolved host pages, {port, page of the frame}
  // ==========================================================================
  logic [51:0] data_result [8];
  logic [51:0] md_result   [8];

  // ==========================================================================
  // Stage 0: request, lookup address, result read
  // ==========================================================================
  logic         [1:0] port0;
  resolve_req_t       request0;
  logic               accept0;
  logic               wake0;
  logic               lookup0;
  logic         [1:0] collide0;
  control_t           control_next0;
  frame_t             frame_next0;
  logic        [51:0] page0;

  assign port0    = control[0].port;
  assign request0 = request[port0];
  assign accept0  = control[0].phase == IDLE && request_valid[port0];
  assign wake0    = control[0].phase == PARK && !port_pending[port0];
  assign lookup0  = control[0].phase == LOOKUP || wake0;

  always_comb begin
    request_ready        = '0;
    request_ready[port0] = control[0].phase == IDLE;
  end

  assign lookup_line[0] = line_of(frame[0].slot, frame[0].data_page[10:3]);
  assign lookup_line[1] = line_of(frame[0].slot, frame[0].md_page[10:3]);
  assign lookup_word[0] = frame[0].data_page[2:0];
  assign lookup_word[1] = frame[0].md_page[2:0];

  // a tag written in this cycle gives an undefined read
  always_comb
    for (int c = 0; c < 2; c++)
      collide0[c] = tag_write[c] && tag_write_line[c] == lookup_line[c];

  assign page0 = control[0].emit_pi ? md_result[{port0, control[0].pi_second}]
                                    : data_result[{port0, control[0].data_carried}];

  always_comb begin
    control_next0 = control[0];
    frame_next0   = frame[0];
    if (accept0) begin
      control_next0.phase    = LOAD;
      frame_next0.slot       = request0.slot;
      frame_next0.block_size = request0.block_size;
      frame_next0.pi_format  = request0.pi_format;
      frame_next0.buf_slot   = request0.buf_slot;
      frame_next0.count      = request0.block_count;
      frame_next0.data_list  = request0.data_list[19:0];
      frame_next0.md_list    = request0.md_list[19:0];
    end else if (wake0)
      control_next0.phase = LOOKUP;
  end

  logic              lookup1;
  logic        [1:0] retry1;
  logic [1:0]  [7:0] line1;
  logic       [28:0] first_block1;
  logic       [11:0] data_offset1;
  logic       [11:0] md_offset1;
  logic       [51:0] page1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lookup1 <= 1'b0;
      retry1  <= '0;
    end else begin
      lookup1 <= lookup0;
      retry1  <= collide0 | {2{lookup_block}};
    end

  always_ff @(posedge clk) begin
    line1        <= lookup_line;
    first_block1 <= request0.first_block[28:0];
    data_offset1 <= request0.data_offset;
    md_offset1   <= request0.md_offset;
    page1        <= page0;
  end

  // ==========================================================================
  // Stage 1: frame start offsets, RAM data, segment
  // ==========================================================================
  logic       [31:0] data_start1;
  logic       [31:0] md_start1;
  frame_t            frame_next1;
  logic [1:0] [19:0] fill_word1;
  logic       [12:0] frame_bytes1;
  logic       [12:0] remaining1;
  logic       [12:0] data_room1;
  logic              split1;
  logic       [12:0] data_length1;
  logic       [12:0] pi_total1;
  logic       [12:0] md_room1;
  segment_t          segment1;
  logic              data_done1;

  assign data_start1 = (frame[1].block_size ? {first_block1[19:0], 12'd0}
                                            : {first_block1[22:0], 9'd0}) + {20'd0, data_offset1};
  assign md_start1   = (frame[1].pi_format ? {first_block1[27:0], 4'd0}
                                           : {first_block1[28:0], 3'd0}) + {20'd0, md_offset1};

  always_comb begin
    frame_next1 = frame[1];
    if (control[1].phase == LOAD) begin
      frame_next1.data_page   = data_start1[31:12];
      frame_next1.data_offset = data_start1[11:0];
      frame_next1.md_page     = md_start1[31:12];
      frame_next1.md_offset   = md_start1[11:0];
      frame_next1.position    = '0;
    end
  end

  // the fill reads the eight entries of the list that hold the page
  assign fill_word1[0] = frame[1].data_list + {frame[1].data_page[19:3], 3'd0};
  assign fill_word1[1] = frame[1].md_list + {frame[1].md_page[19:3], 3'd0};

  // data segment: the rest of the frame's data, cut at the page edge
  assign frame_bytes1 = frame[1].block_size ? 13'd4096 : {frame[1].count, 9'd0};
  assign remaining1   = frame_bytes1 - frame[1].position;
  assign data_room1   = 13'd4096 - {1'b0, frame[1].data_offset};
  assign split1       = data_room1 < remaining1;
  assign data_length1 = split1 ? data_room1 : remaining1;
  assign data_done1   = !split1;

  // PI segment: the frame's PI, cut where the metadata offset carries
  assign pi_total1 = frame[1].pi_format ? {5'd0, frame[1].count, 4'd0} : {6'd0, frame[1].count, 3'd0};
  assign md_room1  = 13'd4096 - {1'b0, frame[1].md_offset};

  always_comb begin
    segment1          = '0;
    segment1.buf_slot = frame[1].buf_slot;
    if (control[1].phase == FAIL) begin
      segment1.frame_last = 1'b1;
      segment1.error      = 1'b1;
    end else if (!control[1].emit_pi) begin
      segment1.host_addr  = {page1, frame[1].data_offset};
      segment1.length     = data_length1;
      segment1.buf_offset = frame[1].position;
    end else if (!control[1].pi_second) begin
      segment1.pi         = 1'b1;
      segment1.host_addr  = {page1, frame[1].md_offset};
      segment1.length     = control[1].md_cross ? md_room1 : pi_total1;
      segment1.frame_last = !control[1].md_cross;
    end else begin
      segment1.pi         = 1'b1;
      segment1.host_addr  = {page1, 12'd0};
      segment1.length     = pi_total1 - md_room1;
      segment1.buf_offset = md_room1;
      segment1.frame_last = 1'b1;
    end
  end

  logic              lookup2;
  logic        [1:0] retry2;
  logic [1:0] [19:0] tag2;
  logic [1:0] [52:0] entry2;
  logic [1:0] [19:0] fill_word2;
  segment_t          segment2;
  logic              data_done2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lookup2 <= 1'b0;
      retry2  <= '0;
    end else begin
      lookup2 <= lookup1;
      retry2  <= retry1;
    end

  always_ff @(posedge clk) begin
    line2      <= line1;
    tag2       <= lookup_tag;
    entry2     <= lookup_entry;
    fill_word2 <= fill_word1;
    segment2   <= segment1;
    data_done2 <= data_done1;
  end

  // ==========================================================================
  // Stage 2: tag compare, result write, page crossings
  // ==========================================================================
  logic [1:0]  [19:0] expected2;
  logic [1:0]         need2;
  logic [1:0]         hit2;
  logic [1:0]         miss2;
  logic [1:0]         poison2;
  control_t           control_next2;
  logic        [13:0] data_end2;
  logic        [13:0] md_end2;

  assign expected2[0] = {1'b1, frame[2].slot, frame[2].data_page[19:11]};
  assign expected2[1] = {1'b1, frame[2].slot, frame[2].md_page[19:11]};
  assign need2[0]     = control[2].data_step != STEP_DONE;
  assign need2[1]     = control[2].md_step != STEP_DONE;

  for (genvar c = 0; c < 2; c++) begin : compare
    assign hit2[c]    = lookup2 && need2[c] && !retry2[c] && tag2[c] == expected2[c];
    assign miss2[c]   = lookup2 && need2[c] && !retry2[c] && tag2[c] != expected2[c];
    assign poison2[c] = hit2[c] && entry2[c][52];
  end

  always_ff @(posedge clk) begin
    if (hit2[0])
      data_result[{control[2].port, control[2].data_step[0]}] <= entry2[0][51:0];
    if (hit2[1])
      md_result[{control[2].port, control[2].md_step[0]}] <= entry2[1][51:0];
  end

  // frame end past byte 4,096 of the first page
  assign data_end2 = {2'd0, frame[2].data_offset}
                   + (frame[2].block_size ? 14'd4096 : {1'b0, frame[2].count, 9'd0});
  assign md_end2   = {2'd0, frame[2].md_offset}
                   + (frame[2].pi_format ? {6'd0, frame[2].count, 4'd0} : {7'd0, frame[2].count, 3'd0});

  always_comb begin
    control_next2 = control[2];
    if (control[2].phase == LOAD) begin
      control_next2.data_step    = STEP_FIRST;
      control_next2.md_step      = STEP_FIRST;
      control_next2.data_cross   = data_end2 > 14'd4096;
      control_next2.md_cross     = md_end2 > 14'd4096;
      control_next2.emit_pi      = 1'b0;
      control_next2.pi_second    = 1'b0;
      control_next2.data_carried = 1'b0;
    end
  end

  logic        [1:0] hit3;
  logic        [1:0] miss3;
  logic              fail3;
  segment_t          segment3;
  logic              data_done3;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit3  <= '0;
      miss3 <= '0;
      fail3 <= 1'b0;
    end else begin
      hit3  <= hit2;
      miss3 <= miss2;
      fail3 <= |poison2;
    end

  always_ff @(posedge clk) begin
    line3      <= line2;
    fill_word3 <= fill_word2;
    segment3   <= segment2;
    data_done3 <= data_done2;
  end

  // ==========================================================================
  // Stage 3: fills, port state update, segment out
  // ==========================================================================
  logic     [1:0] port3;
  logic     [1:0] data_step3;
  logic     [1:0] md_step3;
  logic           write_out3;
  logic    [12:0] offset_sum3;
  control_t       control_next3;
  frame_t         frame_next3;

  assign port3       = control[3].port;
  assign alloc_high3 = {frame[3].md_page[19:11], frame[3].data_page[19:11]};

  // A line that another port's fill owns is not taken until that port has
  // read it, so every fill is used at least once. The fill tracker forms that
  // check a stage ahead.
  always_comb
    for (int c = 0; c < 2; c++) begin
      alloc3[c]   = miss3[c] && !fail3 && !held3[c] && !finish_here[c] && !invalidate[c];
      consume3[c] = hit3[c] || miss3[c];
    end

  always_comb begin
    data_step3 = control[3].data_step;
    if (hit3[0])
      data_step3 = control[3].data_step == STEP_FIRST && control[3].data_cross ? STEP_SECOND : STEP_DONE;
    md_step3 = control[3].md_step;
    if (hit3[1])
      md_step3 = control[3].md_step == STEP_FIRST && control[3].md_cross ? STEP_SECOND : STEP_DONE;
  end

  assign write_out3  = (control[3].phase == EMIT || control[3].phase == FAIL) && !seg_valid[port3];
  assign offset_sum3 = {1'b0, frame[3].data_offset} + segment3.length;

  always_comb begin
    control_next3 = control[3];
    frame_next3   = frame[3];
    case (control[3].phase)
      LOAD:
        control_next3.phase = LOOKUP;

      LOOKUP: begin
        control_next3.data_step = data_step3;
        control_next3.md_step   = md_step3;
        if (data_step3 == STEP_SECOND && control[3].data_step == STEP_FIRST)
          frame_next3.data_page = frame[3].data_page + 20'd1;
        if (md_step3 == STEP_SECOND && control[3].md_step == STEP_FIRST)
          frame_next3.md_page = frame[3].md_page + 20'd1;
        if (fail3)
          control_next3.phase = FAIL;
        else if (|alloc3)
          control_next3.phase = PARK;
        else if (data_step3 == STEP_DONE && md_step3 == STEP_DONE)
          control_next3.phase = EMIT;
      end

      EMIT:
        if (write_out3) begin
          if (!control[3].emit_pi) begin
            frame_next3.data_offset    = offset_sum3[11:0];
            control_next3.data_carried = control[3].data_carried | offset_sum3[12];
            frame_next3.position  = frame[3].position + segment3.length;
            control_next3.emit_pi = data_done3;
          end else
            control_next3.pi_second = 1'b1;
          if (segment3.frame_last)
            control_next3.phase = IDLE;
        end

      FAIL:
        if (write_out3)
          control_next3.phase = IDLE;

      default: ;
    endcase
  end

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control         <= '0;
      control[1].port <= 2'd1;
      control[2].port <= 2'd2;
      control[3].port <= 2'd3;
    end else begin
      control[1] <= control_next0;
      control[2] <= control[1];
      control[3] <= control_next2;
      control[0] <= control_next3;
    end

  always_ff @(posedge clk) begin
    frame[1] <= frame_next0;
    frame[2] <= frame_next1;
    frame[3] <= frame[2];
    frame[0] <= frame_next3;
  end

  // ==========================================================================
  // Segment outputs
  // ==========================================================================
  segment_t [PORTS-1:0] out;
  logic     [PORTS-1:0] seg_valid_next;

  always_comb
    for (int p = 0; p < PORTS; p++)
      seg_valid_next[p] = (write_out3 && port3 == 2'(p)) || (seg_valid[p] && !seg_ready[p]);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      seg_valid <= '0;
    else
      seg_valid <= seg_valid_next;

  // An output register loads whenever its port holds no segment, because
  // write_out3 needs that too. Its enable is then a local register and not
  // the stage 3 decision. Each half of a segment has its own copy of the
  // free flag, so no flag drives more than about 50 enables.
  localparam int OUT_LOW = $bits(segment_t) / 2;

  for (genvar p = 0; p < PORTS; p++) begin : output_free
    for (genvar half = 0; half < 2; half++) begin : g_copy
      logic free;

      (* keep *)
      always_ff @(posedge clk or posedge rst)
        if (rst)
          free <= 1'b1;
        else
          free <= !seg_valid_next[p];
    end

    always_ff @(posedge clk) begin
      if (g_copy[0].free)
        out[p][OUT_LOW-1:0] <= segment3[OUT_LOW-1:0];
      if (g_copy[1].free)
        out[p][$bits(segment_t)-1:OUT_LOW] <= segment3[$bits(segment_t)-1:OUT_LOW];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!rst && (g_copy[0].free == seg_valid[p] || g_copy[1].free == seg_valid[p]))
        $error("resolver: output free flags differ from the segment valid");
`endif
  end

  for (genvar p = 0; p < PORTS; p++) begin : output_port
    assign seg[p].kind        = out[p].pi ? PI_KIND : DATA_KIND;
    assign seg[p].host_addr   = out[p].host_addr;
    assign seg[p].length      = out[p].length;
    assign seg[p].buf_slot    = out[p].buf_slot;
    assign seg[p].buf_offset  = out[p].buf_offset;
    assign seg[p].frame_last  = out[p].frame_last;
    assign seg[p].error       = out[p].error;
  end

  // request fields the resolver does not use: the port is the request's
  // input, the direction is the resolver's own, and table words are 20 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_request;
  assign unused_request = ^{request0.port, request0.direction, request0.data_list[23:20],
                            request0.md_list[23:20], request0.first_block[31:29]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
