// ============================================================================
// tb_hostlink.sv : two host links back to back, smoke test
// ============================================================================

`timescale 1ps/1ps

module tb_hostlink;
  import ie_pkg::*;

  localparam int  LANES      = LINK_LANES;
  localparam int  SIDES      = 2;
  localparam time CORE_A     = 13333;
  localparam time CORE_B     = 13337;
  localparam time ECLK_A     = 4000;
  localparam time ECLK_B     = 4001;

  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    $fflush();
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic [SIDES-1:0] clk_core;
  logic [SIDES-1:0] pll_link_250;
  logic [SIDES-1:0] rst_core;
  logic [SIDES-1:0] rst_link_async;
  logic [SIDES-1:0] eclk_stop;
  logic [SIDES-1:0] div_reset;
  logic [15:0]      session_seed [SIDES];
  int               renewals     [SIDES];
  int               advances     [SIDES];

  initial begin
    clk_core     = '0;
    pll_link_250 = '0;
    fork
      forever #(CORE_A / 2) clk_core[0] = ~clk_core[0];
      forever #(CORE_B / 2) clk_core[1] = ~clk_core[1];
      forever #(ECLK_A / 2) pll_link_250[0] = ~pll_link_250[0];
      #777 forever #(ECLK_B / 2) pll_link_250[1] = ~pll_link_250[1];
    join_none
  end

  // ==========================================================================
  // Link wiring with per-lane board delays
  // ==========================================================================
  logic [LANES-1:0] link_tx     [SIDES];
  logic             link_tx_clk [SIDES];
  logic [LANES-1:0] link_rx     [SIDES];
  logic             link_rx_clk [SIDES];
  logic             cut;

  initial cut = 1'b0;

  for (genvar side = 0; side < SIDES; side++) begin : g_wire
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam time SKEW = 150 + 83 * ((lane * 7 + side * 5) % 11);
      // Each edge moves by up to 250 ps, which closes the eye at its edges
      always @(link_tx[1-side][lane])
        link_rx[side][lane] <= #(SKEW + $urandom_range(0, 250)) link_tx[1-side][lane] ^ (cut && lane == 4);
    end
    always @(link_tx_clk[1-side])
      link_rx_clk[side] <= #(40) link_tx_clk[1-side];
  end

  // ==========================================================================
  // Devices
  // ==========================================================================
  logic [PORTS-1:0] seg_valid         [SIDES];
  logic [PORTS-1:0] seg_ready         [SIDES];
  seg_t             seg               [SIDES][PORTS];
  logic [PORTS-1:0] payload_req_valid [SIDES];
  logic [PORTS-1:0] payload_req_ready [SIDES];
  payload_req_t     payload_req       [SIDES][PORTS];
  logic [PORTS-1:0] payload_valid     [SIDES];
  logic [PORTS-1:0] payload_ready     [SIDES];
  logic [63:0]      payload_data      [SIDES][PORTS];
  logic [PORTS-1:0] slot_free_valid   [SIDES];
  seg_kind_e        slot_free_kind    [SIDES][PORTS];
  logic [1:0]       slot_free_slot    [SIDES][PORTS];
  logic [PORTS-1:0] merge_valid       [SIDES];
  merge_write_t     merge_write       [SIDES][PORTS];
  logic [PORTS-1:0] read_error_valid  [SIDES];
  logic [1:0]       read_error_slot   [SIDES][PORTS];
  logic [9:0]       read_error_words  [SIDES][PORTS];
  logic             reg_req_valid     [SIDES];
  logic             reg_req_ready     [SIDES];
  reg_req_t         reg_req           [SIDES];
  logic             reg_rsp_valid     [SIDES];
  reg_rsp_t         reg_rsp           [SIDES];
  logic             target_req_valid  [SIDES];
  logic             target_req_ready  [SIDES];
  reg_req_t         target_req        [SIDES];
  logic             target_rsp_valid  [SIDES];
  reg_rsp_t         target_rsp        [SIDES];
  logic             link_up           [SIDES];
  logic             pause_request     [SIDES];
  logic             session_renewed   [SIDES];
  logic             session_advance   [SIDES];
  logic             clk_link_tx       [SIDES];
  logic             clk_link_rx       [SIDES];
  logic             rst_link_tx       [SIDES];
  logic             rst_link_rx       [SIDES];

  for (genvar side = 0; side < SIDES; side++) begin : g_side
    hostlink u_hostlink (
      .link_tx            (link_tx[side]),
      .link_tx_clk        (link_tx_clk[side]),
      .link_rx            (link_rx[side]),
      .link_rx_clk        (link_rx_clk[side]),
      .pll_link_250       (pll_link_250[side]),
      .link_tx_eclk_stop  (eclk_stop[side]),
      .link_tx_div_reset  (div_reset[side]),
      .link_rx_eclk_stop  (eclk_stop[side]),
      .link_rx_div_reset  (div_reset[side]),
      .rst_link_async     (rst_link_async[side]),
      .clk_link_tx        (clk_link_tx[side]),
      .rst_link_tx        (rst_link_tx[side]),
      .clk_link_rx        (clk_link_rx[side]),
      .rst_link_rx        (rst_link_rx[side]),
      .clk_core           (clk_core[side]),
      .rst_core           (rst_core[side]),
      .session_seed       (session_seed[side]),
      .session_advance    (session_advance[side]),
      .seg_valid          (seg_valid[side]),
      .seg_ready          (seg_ready[side]),
      .seg                (seg[side]),
      .payload_req_valid  (payload_req_valid[side]),
      .payload_req_ready  (payload_req_ready[side]),
      .payload_req        (payload_req[side]),
      .payload_valid      (payload_valid[side]),
      .payload_ready      (payload_ready[side]),
      .payload_data       (payload_data[side]),
      .slot_free_valid    (slot_free_valid[side]),
      .slot_free_kind     (slot_free_kind[side]),
      .slot_free_slot     (slot_free_slot[side]),
      .merge_valid        (merge_valid[side]),
      .merge_write        (merge_write[side]),
      .read_error_valid   (read_error_valid[side]),
      .read_error_slot    (read_error_slot[side]),
      .read_error_words   (read_error_words[side]),
      .failed_io          ('0),
      .reg_req_valid      (reg_req_valid[side]),
      .reg_req_ready      (reg_req_ready[side]),
      .reg_req            (reg_req[side]),
      .reg_rsp_valid      (reg_rsp_valid[side]),
      .reg_rsp            (reg_rsp[side]),
      .target_req_valid   (target_req_valid[side]),
      .target_req_ready   (target_req_ready[side]),
      .target_req         (target_req[side]),
      .target_rsp_valid   (target_rsp_valid[side]),
      .target_rsp         (target_rsp[side]),
      .link_up            (link_up[side]),
      .pause_request      (pause_request[side]),
      .session_renewed    (session_renewed[side])
    );
  end

  // ==========================================================================
  // Port buffer model: payload words are a function of the request
  // ==========================================================================
  function automatic logic [63:0] pattern(input int side, input int slot, input int source,
                                          input int offset);
    return {16'(side * 16 + slot * 4 + source), 16'hA5C3, 32'(offset) ^ 32'h1234_0000};
  endfunction

  for (genvar side = 0; side < SIDES; side++) begin : g_ports
    for (genvar port = 0; port < PORTS; port++) begin : g_port
      int words_left;
      int next_offset;
      int slot;
      int source;

      assign payload_req_ready[side][port] = words_left == 0;
      assign payload_valid[side][port]     = words_left != 0;
      assign payload_data[side][port]      = pattern(side, slot, source, next_offset);

      initial begin
        words_left = 0;
        next_offset = 0;
      end

      always @(posedge clk_core[side]) begin
        if (payload_req_valid[side][port] && payload_req_ready[side][port]) begin
          words_left  <= int'(payload_req[side][port].length) / 8;
          next_offset <= int'(payload_req[side][port].offset);
          slot        <= int'(payload_req[side][port].buf_slot);
          source      <= int'(payload_req[side][port].source);
        end else if (payload_valid[side][port] && payload_ready[side][port]) begin
          words_left  <= words_left - 1;
          next_offset <= next_offset + 8;
        end
      end
    end
  end

  // ==========================================================================
  // Register bus model, one cycle per access, writes logged
  // ==========================================================================
  typedef struct {
    logic [31:0] addr;
    logic [63:0] data;
  } write_record_t;

  write_record_t writes [SIDES][$];
  int            reads  [SIDES];

  // Register values travel with bits 63:56 in payload byte 0, so the log
  // and the answers are kept in payload word order
  function automatic logic [63:0] byte_swap(input logic [63:0] word);
    for (int b = 0; b < 8; b++)
      byte_swap[8*b +: 8] = word[8*(7-b) +: 8];
  endfunction

  for (genvar side = 0; side < SIDES; side++) begin : g_bus
    assign reg_req_ready[side] = 1'b1;
    initial reads[side] = 0;
    always @(posedge clk_core[side]) begin
      reg_rsp_valid[side] <= reg_req_valid[side];
      if (reg_req_valid[side]) begin
        // Reads of 0xE000 to 0xEFFF fail, so they are answered by a CPLE
        reg_rsp[side].status <= reg_req[side].addr[31:12] == 20'hE ? REG_UNSUPPORTED : REG_OK;
        reg_rsp[side].rdata  <= byte_swap({32'hFEED_0000 | 32'(side), reg_req[side].addr});
        if (reg_req[side].write)
          writes[side].push_back('{addr: reg_req[side].addr, data: byte_swap(reg_req[side].wdata)});
        else
          reads[side]++;
      end
    end
  end

  // ==========================================================================
  // Merge slot log
  // ==========================================================================
  merge_write_t merges [SIDES][$];
  logic [1:0]   read_errors [SIDES][$];

  for (genvar side = 0; side < SIDES; side++) begin : g_merge
    always @(posedge clk_core[side]) begin
      if (merge_valid[side][0])
        merges[side].push_back(merge_write[side][0]);
      if (read_error_valid[side][0])
        read_errors[side].push_back(read_error_slot[side][0]);
    end
  end

  // ==========================================================================
  // Completion verdicts of the data link layer of device 0, with the columns
  // of each packet
  // ==========================================================================
  // Sampled at the falling edge, where the column about to be taken and its
  // verdict have settled
  bit completion_open;
  int completion_columns;
  int broken_completions    [$];
  int duplicate_completions [$];

  always @(negedge clk_core[0])
    if (g_side[0].u_hostlink.u_dll.rx_valid && g_side[0].u_hostlink.u_dll.rx_ready) begin
      if (g_side[0].u_hostlink.u_dll.rx_first) begin
        completion_open    = g_side[0].u_hostlink.u_dll.rx_completion;
        completion_columns = 1;
      end else
        completion_columns++;
      if (completion_open && g_side[0].u_hostlink.u_dll.rx_last &&
          !g_side[0].u_hostlink.u_dll.rx_abort) begin
        if (!g_side[0].u_hostlink.u_dll.out_intact)
          broken_completions.push_back(completion_columns);
        else if (g_side[0].u_hostlink.u_dll.distance >= 12'd2048)
          duplicate_completions.push_back(completion_columns);
      end
    end

  // ==========================================================================
  // Received write and read requests, from the request ring's summary words
  // ==========================================================================
  typedef struct {
    logic [31:0] addr;
    int          length;
    bit          read;
  } request_record_t;

  request_record_t requests [SIDES][$];
  int              slot_frees [SIDES];
  logic [1:0]      freed_slot [SIDES];
  int              control_frees [SIDES];

  for (genvar side = 0; side < SIDES; side++) begin : g_request
    initial slot_frees[side] = 0;
    initial control_frees[side] = 0;
    initial renewals[side] = 0;
    initial advances[side] = 0;
    always @(posedge clk_core[side])
      if (session_renewed[side])
        renewals[side]++;
    always @(posedge clk_core[side])
      if (session_advance[side])
        advances[side]++;
    always @(posedge clk_core[side]) begin
      if (g_side[side].u_hostlink.u_tl_rx.push_first &&
          g_side[side].u_hostlink.u_tl_rx.entry_first.write &&
          g_side[side].u_hostlink.u_tl_rx.column_index == 2'd1)
        requests[side].push_back('{
          addr:   g_side[side].u_hostlink.u_tl_rx.summary[31:0],
          length: int'(g_side[side].u_hostlink.u_tl_rx.summary[44:32]),
          read:   g_side[side].u_hostlink.u_tl_rx.summary[62]});
      if (slot_free_valid[side][0]) begin
        slot_frees[side]++;
        freed_slot[side] = slot_free_slot[side][0];
        if (slot_free_slot[side][0] == 2'd3)
          control_frees[side]++;
      end
    end
  end

  // ==========================================================================
  // UPDATE and ACK words to device 0, which carry the credit limits, can be
  // dropped by breaking their CRC-16
  // ==========================================================================
  bit drop_updates;
  int dropped_updates;

  initial begin
    drop_updates    = 1'b0;
    dropped_updates = 0;
    forever begin
      @(negedge clk_core[0]);
      if (drop_updates && !g_side[0].u_hostlink.rx_fifo_empty &&
          g_side[0].u_hostlink.rx_fifo_out[96] &&
          g_side[0].u_hostlink.rx_fifo_out[7:0] == 8'h5C &&
          (g_side[0].u_hostlink.rx_fifo_out[15:8] == 8'h20 ||
           g_side[0].u_hostlink.rx_fifo_out[15:8] == 8'h00)) begin
        force g_side[0].u_hostlink.rx_fifo_out[16] = !g_side[0].u_hostlink.u_rx_fifo.pop_data[16];
        @(posedge clk_core[0]);
        if (g_side[0].u_hostlink.rx_fifo_pop)
          dropped_updates++;
        #1;
        release g_side[0].u_hostlink.rx_fifo_out[16];
      end
    end
  end

  // ==========================================================================
  // INIT words to either side can be dropped the same way, to choose whose
  // INIT arrives first: all of them, or those that name no peer session
  // ==========================================================================
  typedef enum {DROP_NONE, DROP_ALL, DROP_UNNAMED} init_drop_e;

  init_drop_e drop_inits [SIDES];

  for (genvar side = 0; side < SIDES; side++) begin : g_drop_init
    initial begin
      drop_inits[side] = DROP_NONE;
      forever begin
        @(negedge clk_core[side]);
        if (drop_inits[side] != DROP_NONE && !g_side[side].u_hostlink.rx_fifo_empty &&
            g_side[side].u_hostlink.rx_fifo_out[96] &&
            g_side[side].u_hostlink.rx_fifo_out[7:0] == 8'h5C &&
            g_side[side].u_hostlink.rx_fifo_out[15:8] == 8'h30 &&
            (drop_inits[side] == DROP_ALL || g_side[side].u_hostlink.rx_fifo_out[47:32] == 16'h0)) begin
          force g_side[side].u_hostlink.rx_fifo_out[16] = !g_side[side].u_hostlink.u_rx_fifo.pop_data[16];
          @(posedge clk_core[side]);
          #1;
          release g_side[side].u_hostlink.rx_fifo_out[16];
        end
      end
    end
  end

  // ==========================================================================
  // ACK words to device 1 can be dropped the same way, so that device 1
  // replays accepted packets on its timer
  // ==========================================================================
  bit drop_acks;

  initial begin
    drop_acks = 1'b0;
    forever begin
      @(negedge clk_core[1]);
      if (drop_acks && !g_side[1].u_hostlink.rx_fifo_empty &&
          g_side[1].u_hostlink.rx_fifo_out[96] &&
          g_side[1].u_hostlink.rx_fifo_out[7:0] == 8'h5C &&
          g_side[1].u_hostlink.rx_fifo_out[15:8] == 8'h00) begin
        force g_side[1].u_hostlink.rx_fifo_out[16] = !g_side[1].u_hostlink.u_rx_fifo.pop_data[16];
        @(posedge clk_core[1]);
        #1;
        release g_side[1].u_hostlink.rx_fifo_out[16];
      end
    end
  end

  // ==========================================================================
  // Columns that meet the full receive FIFO of device 0, and the receive
  // cycles from the first of them to the retrain of its PHY
  // ==========================================================================
  int overflow_count;
  int overflow_delay;

  always @(posedge clk_link_rx[0])
    if (g_side[0].u_hostlink.rx_fifo_push && g_side[0].u_hostlink.rx_fifo_full)
      overflow_count++;

  initial begin
    overflow_delay = -1;
    wait (overflow_count > 0);
    overflow_delay = 0;
    do begin
      @(posedge clk_link_rx[0]);
      overflow_delay++;
    end while (!g_side[0].u_hostlink.u_rx_phy.retrain && overflow_delay < 100);
  end

  // ==========================================================================
  // Stimulus utilities
  // ==========================================================================
  task automatic send_segment(input int side, input seg_t value, input int port = 0);
    @(negedge clk_core[side]);
    seg[side][port]       = value;
    seg_valid[side][port] = 1'b1;
    do @(posedge clk_core[side]); while (!seg_ready[side][port]);
    @(negedge clk_core[side]);
    seg_valid[side][port] = 1'b0;
  endtask

  // The second segment is offered in the cycle after the first is taken
  task automatic send_segment_pair(input int side, input seg_t first, input seg_t second);
    @(negedge clk_core[side]);
    seg[side][0]       = first;
    seg_valid[side][0] = 1'b1;
    do @(posedge clk_core[side]); while (!seg_ready[side][0]);
    @(negedge clk_core[side]);
    seg[side][0] = second;
    do @(posedge clk_core[side]); while (!seg_ready[side][0]);
    @(negedge clk_core[side]);
    seg_valid[side][0] = 1'b0;
  endtask

  function automatic seg_t write_segment(input logic [63:0] address, input int length,
                                         input int slot, input int offset, input bit last);
    seg_t value;
    value            = '0;
    value.kind       = SEG_WRITE_DATA;
    value.host_addr  = address;
    value.length     = 13'(length);
    value.buf_slot   = 2'(slot);
    value.buf_offset = 13'(offset);
    value.frame_last = last;
    return value;
  endfunction

  // Completion entry segments: the entry, then bytes 0-7 and 8-15 as words
  function automatic seg_t ring_segment(input logic [63:0] address);
    seg_t value;
    value           = '0;
    value.kind      = SEG_RING;
    value.host_addr = address;
    value.length    = 13'd16;
    return value;
  endfunction

  function automatic seg_t ring_word(input logic [63:0] bytes);
    seg_t value;
    value           = '0;
    value.kind      = SEG_RING_WORD;
    value.host_addr = bytes;
    return value;
  endfunction

  // Offered at a falling edge, held until taken, and left offered
  task automatic offer_segment(input int side, input seg_t value);
    seg[side][0]       = value;
    seg_valid[side][0] = 1'b1;
    do @(posedge clk_core[side]); while (!seg_ready[side][0]);
    @(negedge clk_core[side]);
  endtask

  task automatic idle_cycles(input int side, input int count);
    if (count > 0) begin
      seg_valid[side][0] = 1'b0;
      repeat (count) @(negedge clk_core[side]);
    end
  endtask

  // The three segments go in a row on port 0, each word after the given
  // number of idle cycles
  task automatic send_ring(input int side, input logic [63:0] address, input logic [127:0] entry,
                           input int first_gap = 0, input int second_gap = 0);
    @(negedge clk_core[side]);
    offer_segment(side, ring_segment(address));
    idle_cycles(side, first_gap);
    offer_segment(side, ring_word(entry[63:0]));
    idle_cycles(side, second_gap);
    offer_segment(side, ring_word(entry[127:64]));
    seg_valid[side][0] = 1'b0;
  endtask

  task automatic expect_ring(input logic [63:0] address, input logic [127:0] entry,
                             inout write_record_t queue[$]);
    queue.push_back('{addr: 32'(address), data: entry[63:0]});
    queue.push_back('{addr: 32'(address) + 32'd8, data: entry[127:64]});
  endtask

  task automatic target_access(input int side, input logic write, input logic [31:0] addr,
                               input logic [63:0] wdata, output logic [63:0] rdata);
    @(negedge clk_core[side]);
    target_req_valid[side] = 1'b1;
    target_req[side]       = '{write: write, addr: addr, wdata: wdata};
    do @(posedge clk_core[side]); while (!target_req_ready[side]);
    @(negedge clk_core[side]);
    target_req_valid[side] = 1'b0;
    while (!target_rsp_valid[side]) @(posedge clk_core[side]);
    rdata = target_rsp[side].rdata;
  endtask

  // Expected register writes at the far side of one write segment
  task automatic expect_writes(input int side, input logic [63:0] address, input int length,
                               input int slot, input int offset, inout write_record_t queue[$]);
    for (int i = 0; i < length / 8; i++)
      queue.push_back('{addr: 32'(address) + 32'(8 * i),
                        data: pattern(side, slot, 0, offset + 8 * i)});
  endtask

  function automatic bit same_writes(input int side, input write_record_t expected[$]);
    if (writes[side].size() != expected.size()) begin
      $display("  side %0d: %0d writes, %0d expected", side, writes[side].size(), expected.size());
      return 1'b0;
    end
    foreach (expected[i])
      if (writes[side][i].addr !== expected[i].addr || writes[side][i].data !== expected[i].data) begin
        $display("  side %0d write %0d: %h %h, expected %h %h", side, i, writes[side][i].addr,
                 writes[side][i].data, expected[i].addr, expected[i].data);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int side, input int count);
    repeat (count) @(posedge clk_core[side]);
  endtask

  // Read n of device 0: 8 bytes at its own address, slot and region, so
  // its merge write is known from n alone
  function automatic seg_t numbered_read(input int n);
    seg_t value;
    value            = '0;
    value.kind       = (n / 4) % 2 == 1 ? SEG_READ_PI : SEG_READ_DATA;
    value.host_addr  = 64'h0000_9000 + 64'(n) * 64'h40;
    value.length     = 13'd8;
    value.buf_slot   = 2'(n % 4);
    value.buf_offset = 13'(8 * n);
    value.frame_last = 1'b1;
    return value;
  endfunction

  function automatic void expect_reads(input int first, input int count,
                                       inout merge_write_t queue[$]);
    for (int n = first; n < first + count; n++) begin
      seg_t read;
      read = numbered_read(n);
      queue.push_back('{buf_slot: read.buf_slot, region: read.kind == SEG_READ_PI,
                        offset: read.buf_offset, data: {32'hFEED_0001, 32'(read.host_addr)}});
    end
  endfunction

  // A read not taken within 3,000 cycles is withdrawn and ends the batch
  task automatic send_reads(input int first, input int count, output bit sent);
    sent = 1'b1;
    for (int n = first; n < first + count && sent; n++) begin
      int waited;
      waited = 0;
      @(negedge clk_core[0]);
      seg[0][0]       = numbered_read(n);
      seg_valid[0][0] = 1'b1;
      do begin
        @(posedge clk_core[0]);
        waited++;
      end while (!seg_ready[0][0] && waited < 3000);
      sent = seg_ready[0][0];
      @(negedge clk_core[0]);
      seg_valid[0][0] = 1'b0;
    end
  endtask

  function automatic bit same_merges(input int first, input merge_write_t expected[$]);
    if (merges[0].size() - first != expected.size()) begin
      $display("  side 0: %0d merge writes, %0d expected", merges[0].size() - first,
               expected.size());
      return 1'b0;
    end
    foreach (expected[i])
      if (merges[0][first + i] !== expected[i]) begin
        $display("  side 0 merge write %0d: slot %0d region %0d offset %h data %h, expected %h",
                 i, merges[0][first + i].buf_slot, merges[0][first + i].region,
                 merges[0][first + i].offset, merges[0][first + i].data, expected[i].data);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // Flips one bit of a column of the (skip + 1)th CPL that device 0 takes
  // from its receive FIFO from now on. The column is forced as it is popped,
  // behind the PHY, so only the LCRC can see the change. Gives the packet's
  // columns, or 0 when no such column came within the limit.
  logic [108:0] corrupt_value;

  task automatic corrupt_completion(input int skip, input int column, input int bit_index,
                                    input int limit, output int columns);
    logic [108:0] head;
    int           seen;
    int           index;
    int           length;

    columns = 0;
    seen    = 0;
    index   = 0;
    length  = 0;
    for (int cycle = 0; cycle < limit && columns == 0; cycle++) begin
      @(negedge clk_core[0]);
      if (g_side[0].u_hostlink.rx_fifo_empty || !g_side[0].u_hostlink.rx_fifo_pop)
        continue;
      head = g_side[0].u_hostlink.u_rx_fifo.pop_data;
      if (head[96] && head[7:0] == 8'hFB) begin
        index  = 0;
        length = head[31:24] == 8'h03 ? int'({head[44:40], head[55:48]}) : 0;
        if (length != 0)
          seen++;
      end else
        index++;

      if (length != 0 && seen == skip + 1 && index == column) begin
        corrupt_value            = head;
        corrupt_value[bit_index] = !head[bit_index];
        force g_side[0].u_hostlink.rx_fifo_out = corrupt_value;
        @(posedge clk_core[0]);
        #1;
        release g_side[0].u_hostlink.rx_fifo_out;
        columns = (24 + length + 11) / 12;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  write_record_t expected [SIDES][$];
  logic [63:0]   read_value;
  time           start_time;

  initial begin
    passed = 0;
    failed = 0;
    for (int side = 0; side < SIDES; side++) begin
      seg_valid[side]        = '0;
      target_req_valid[side] = 1'b0;
      target_req[side]       = '0;
      for (int port = 0; port < PORTS; port++)
        seg[side][port] = '0;
    end
    session_seed[0] = 16'h1001;
    session_seed[1] = 16'h2001;
    rst_core       = '1;
    rst_link_async = '1;
    eclk_stop      = '1;
    div_reset      = '1;
    #50ns;
    div_reset = '0;
    #20ns;
    eclk_stop = '0;
    #50ns;
    rst_core = '0;
    #100ns;
    rst_link_async = '0;

    // Training from reset, full tap sweep on both sides
    start_time = $time;
    fork
      wait (link_up[0] && link_up[1]);
      #400us;
    join_any
    check(link_up[0] && link_up[1], "training reaches the up state on both sides");
    $display("  link up after %0t", $time - start_time);

    `include "tb_hostlink_cases.svh"

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "hostlink smoke test failed");
    $finish;
  end

  initial begin
    #2500us;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "hostlink smoke test timed out");
  end

endmodule
