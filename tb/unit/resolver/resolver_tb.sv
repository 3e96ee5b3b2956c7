// ============================================================================
// resolver_tb.sv : resolver smoke test against model vectors
// ============================================================================

`timescale 1ns / 1ps

module resolver_tb;
  import ie_pkg::*;

`ifdef READ_DIRECTION
  localparam logic DIRECTION = DIR_READ;
`else
  localparam logic DIRECTION = DIR_WRITE;
`endif
  localparam seg_kind_e DATA_KIND = DIRECTION == DIR_WRITE ? SEG_WRITE_DATA : SEG_READ_DATA;
  localparam seg_kind_e PI_KIND   = DIRECTION == DIR_WRITE ? SEG_WRITE_PI   : SEG_READ_PI;

  // ==========================================================================
  // DUT
  // ==========================================================================
  logic                     clk = 1'b0;
  logic                     rst = 1'b1;
  logic         [PORTS-1:0] request_valid;
  logic         [PORTS-1:0] request_ready;
  resolve_req_t [PORTS-1:0] request;
  logic         [PORTS-1:0] seg_valid;
  logic         [PORTS-1:0] seg_ready;
  seg_t         [PORTS-1:0] seg;
  logic         [PORTS-1:0] release_valid;
  logic         [PORTS-1:0] release_ready;
  slot_t        [PORTS-1:0] release_slot;
  logic         [PORTS-1:0] released_valid;
  slot_t        [PORTS-1:0] released_slot;
  logic                     flush_all;
  logic                     table_req_valid;
  logic                     table_req_ready;
  table_req_t               table_req;
  logic                     table_rsp_valid;
  logic                     table_rsp_ready;
  table_rsp_t               table_rsp;

  always #6.667 clk = !clk;

  resolver #(.DIRECTION(DIRECTION)) dut (.*);

  // per-port drivers, merged into the DUT's vectors
  logic         port_request_valid [PORTS];
  resolve_req_t port_request       [PORTS];
  logic         port_seg_ready     [PORTS];
  logic         port_release_valid [PORTS];
  slot_t        port_release_slot  [PORTS];

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      request_valid[p] = port_request_valid[p];
      request[p]       = port_request[p];
      seg_ready[p]     = port_seg_ready[p];
      release_valid[p] = port_release_valid[p];
      release_slot[p]  = port_release_slot[p];
    end

  longint unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // events worth seeing in the log
  int held_events = 0;
  int collide_events = 0;
  int rewind_events = 0;
  int blocked_events = 0;

  always @(posedge clk)
    if (!rst) begin
      held_events    <= held_events + $countones(dut.miss3 & dut.held3);
      collide_events <= collide_events + $countones(dut.collide0 & {2{dut.lookup0}});
      rewind_events  <= rewind_events + int'(dut.sweep.lost);
      blocked_events <= blocked_events + $countones(dut.miss3 & ~dut.held3 & ~dut.alloc3 & {2{!dut.fail3}});
    end

  // ==========================================================================
  // Table memory model: eight words per fill, random latency and stalls
  // ==========================================================================
  logic [63:0] table_word [int];
  bit          table_ecc  [int];
  int          fills = 0;

  // A fill takes its words when the request is accepted. Slow fills let a
  // flush land while they are outstanding.
  typedef struct {
    logic [63:0]     data [8];
    bit              ecc  [8];
    logic [3:0]      tag;
    longint unsigned due;
  } fill_t;

  fill_t fill_queue [$];
  int    word_index = 0;
  bit    slow_fills = 0;

  function automatic int outstanding(int p);
    int n = 0;
    foreach (fill_queue[i])
      if (int'(fill_queue[i].tag[1:0]) == p)
        n++;
    return n;
  endfunction

  initial begin
    table_req_ready = 1'b0;
    table_rsp_valid = 1'b0;
    table_rsp       = '0;
    forever begin
      @(negedge clk);

      // the request moves at the next rising edge
      table_req_ready = $urandom_range(3) != 0;
      if (table_req_valid && table_req_ready) begin
        fill_t fill;
        fills++;
        if (table_req.write || table_req.count != 4'd8)
          $fatal(1, "bad table request");
        for (int i = 0; i < 8; i++) begin
          int word;
          word = (int'(table_req.word) + i) % (1 << 20);
          fill.data[i] = table_word.exists(word) ? table_word[word] : 64'd0;
          fill.ecc[i]  = table_ecc.exists(word) ? table_ecc[word] : 1'b0;
        end
        fill.tag = table_req.tag;
        fill.due = cycle + (slow_fills ? 400 : 4 + longint'($urandom_range(40)));
        fill_queue.push_back(fill);
      end

      table_rsp_valid = 1'b0;
      if (fill_queue.size() != 0 && fill_queue[0].due <= cycle && $urandom_range(7) != 0) begin
        table_rsp_valid     = 1'b1;
        table_rsp.data      = fill_queue[0].data[word_index];
        table_rsp.ecc_error = fill_queue[0].ecc[word_index];
        table_rsp.tag       = fill_queue[0].tag;
        table_rsp.last      = word_index == 7;
        word_index++;
        if (word_index == 8) begin
          word_index = 0;
          void'(fill_queue.pop_front());
        end
      end
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================
  typedef struct {
    bit          release_op;
    bit          flush_mid;
    bit          late_fills;
    int          other;
    resolve_req_t req;
    int          first_seg;
    int          seg_count;
  } op_t;

  typedef struct {
    bit          error;
    bit          pi;
    logic [63:0] host;
    int          length;
    int          buf_offset;
    bit          last;
  } expect_t;

  op_t      port_ops [PORTS][$];
  bit       flush_next [PORTS];
  bit       late_next  [PORTS];
  int       late_word  [$];
  logic [63:0] late_value [$];
  bit       late_ecc   [$];
  logic     flush_main;
  logic     flush_port;

  assign flush_all = flush_main || flush_port;
  expect_t  expected [$];
  int       passed = 0;
  int       failed = 0;
  int       section_passed;
  int       section_failed;
  string    section = "";
  int       release_worst = 0;
  int       release_total = 0;
  int       release_count = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
      section_passed++;
    end else begin
      failed++;
      section_failed++;
      $display("FAIL %s: %s", section, what);
    end
  endtask

  // ==========================================================================
  // Port processes
  // ==========================================================================
  task automatic run_frame(int p, op_t op);
    bit ok = 1;
    string why = "";

    if (op.flush_mid || op.late_fills)
      slow_fills = 1;
    port_request_valid[p] = 1'b1;
    port_request[p]       = op.req;
    #1;
    for (int waited = 0; !request_ready[p]; waited++) begin
      if (waited == 50000) begin
        port_request_valid[p] = 1'b0;
        check(0, $sformatf("port %0d slot %0d first block %0d: request not taken", p,
                           op.req.slot, op.req.first_block));
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
    port_request_valid[p] = 1'b0;

    if (op.flush_mid) begin
      int waited = 0;
      while (outstanding(p) < 2 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      check(outstanding(p) == 2, $sformatf("port %0d: no fills outstanding at the flush", p));
      foreach (late_word[i]) begin
        table_word[late_word[i]] = late_value[i];
        table_ecc[late_word[i]]  = late_ecc[i];
      end
      flush_port = 1'b1;
      @(negedge clk);
      flush_port = 1'b0;
      slow_fills = 0;
    end

    if (op.late_fills) begin
      for (int waited = 0; outstanding(p) < 2 && waited < 2000; waited++)
        @(negedge clk);
      for (int waited = 0; outstanding(p) != 0 && waited < 2000; waited++)
        @(negedge clk);
      slow_fills = 0;
    end

    for (int i = 0; i < op.seg_count; i++) begin
      expect_t e;
      seg_t    s;
      int      waited = 0;
      e = expected[op.first_seg + i];
      forever begin
        port_seg_ready[p] = $urandom_range(3) != 0;
        if (seg_valid[p] && port_seg_ready[p]) break;
        @(negedge clk);
        waited++;
        if (waited == 50000) break;
      end
      if (waited == 50000) begin
        port_seg_ready[p] = 1'b0;
        check(0, $sformatf("port %0d slot %0d first block %0d: segment %0d missing", p,
                           op.req.slot, op.req.first_block, i));
        return;
      end
      s = seg[p];
      @(negedge clk);
      port_seg_ready[p] = 1'b0;
      if (e.error) begin
        if (!(s.error && s.frame_last))
          begin ok = 0; why = $sformatf("expected error segment, got error %0d last %0d", s.error, s.frame_last); end
      end else if (s.error || s.kind != (e.pi ? PI_KIND : DATA_KIND) || s.host_addr != e.host ||
                   int'(s.length) != e.length || int'(s.buf_offset) != e.buf_offset ||
                   s.frame_last != e.last || s.buf_slot != op.req.buf_slot) begin
        ok = 0;
        why = $sformatf("segment %0d: got kind %0d %h len %0d off %0d last %0d err %0d, expected pi %0d %h len %0d off %0d last %0d",
                        i, s.kind, s.host_addr, s.length, s.buf_offset, s.frame_last, s.error,
                        e.pi, e.host, e.length, e.buf_offset, e.last);
      end
    end
    check(ok, $sformatf("port %0d slot %0d first block %0d: %s", p, op.req.slot,
                        op.req.first_block, why));
  endtask

  task automatic run_release(int p, slot_t slot, int other);
    longint unsigned start;
    int waited;

    // other >= 0: send it while that port's fills are outstanding
    if (other >= 0) begin
      for (waited = 0; outstanding(other) < 2 && waited < 2000; waited++)
        @(negedge clk);
      check(outstanding(other) == 2, $sformatf("port %0d: no fills outstanding at the release", other));
    end

    // release_ready follows release_valid within the cycle
    port_release_valid[p] = 1'b1;
    port_release_slot[p]  = slot;
    forever begin
      #1;
      if (release_ready[p]) break;
      @(negedge clk);
    end
    start = cycle;
    @(negedge clk);
    port_release_valid[p] = 1'b0;
    waited = 0;
    while (!released_valid[p] && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(released_valid[p] && released_slot[p] == slot,
          $sformatf("release of slot %0d on port %0d not answered", slot, p));
    if (other >= 0)
      check(outstanding(other) == 0, $sformatf("release of slot %0d answered before its fills", slot));
    if (int'(cycle - start) > release_worst)
      release_worst = int'(cycle - start);
    release_total += int'(cycle - start);
    release_count++;
  endtask

  task automatic run_port(int p);
    while (port_ops[p].size() != 0) begin
      op_t op;
      op = port_ops[p].pop_front();
      if (op.release_op)
        run_release(p, op.req.slot, op.other);
      else
        run_frame(p, op);
    end
  endtask

  task automatic run_section();
    fork
      run_port(0);
      run_port(1);
      run_port(2);
      run_port(3);
    join
    if (section_passed + section_failed != 0)
      $display("section %-14s %0d passed, %0d failed", section, section_passed, section_failed);
    section_passed = 0;
    section_failed = 0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string path;
    int    file;
    string line;
    string key;

    for (int p = 0; p < PORTS; p++) begin
      port_request_valid[p] = 1'b0;
      port_request[p]       = '0;
      port_seg_ready[p]     = 1'b0;
      port_release_valid[p] = 1'b0;
      port_release_slot[p]  = '0;
    end
    flush_main = 1'b0;
    flush_port = 1'b0;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while ($fgets(line, file)) begin
      int count;
      count = $sscanf(line, "%s", key);
      if (count != 1)
        continue;
      case (key)
        "T": begin
          void'($sscanf(line, "T %s", section));
          section_passed = 0;
          section_failed = 0;
        end
        "W": begin
          int word;
          logic [63:0] value;
          int ecc;
          if ($sscanf(line, "W %h %h %d", word, value, ecc) != 3)
            $fatal(1, "bad line: %s", line);
          table_word[word] = value;
          table_ecc[word]  = ecc != 0;
        end
        "F": begin
          op_t op;
          int p, slot, bs, pf, doff, moff, dlist, mlist, first, blocks, buffer, segments;
          if ($sscanf(line, "F %h %h %h %h %h %h %h %h %h %h %h %h", p, slot, bs, pf, doff, moff,
                      dlist, mlist, first, blocks, buffer, segments) != 12)
            $fatal(1, "bad line: %s", line);
          op.release_op      = 0;
          op.flush_mid       = flush_next[p];
          op.late_fills      = late_next[p];
          op.other           = -1;
          flush_next[p]      = 0;
          late_next[p]       = 0;
          op.req             = '0;
          op.req.port        = 2'(p);
          op.req.slot        = slot_t'(slot);
          op.req.direction   = DIRECTION;
          op.req.block_size  = bs[0];
          op.req.pi_format   = pf[0];
          op.req.data_offset = 12'(doff);
          op.req.md_offset   = 12'(moff);
          op.req.data_list   = 24'(dlist);
          op.req.md_list     = 24'(mlist);
          op.req.first_block = 32'(first);
          op.req.block_count = 4'(blocks);
          op.req.buf_slot    = 2'(buffer);
          op.first_seg       = expected.size();
          op.seg_count       = segments;
          for (int i = 0; i < segments; i++) begin
            expect_t e;
            int pi, length, offset, last;
            logic [63:0] host;
            if (!$fgets(line, file))
              $fatal(1, "vectors end inside a frame");
            e = '{default: 0};
            if (line.substr(0, 0) == "E")
              e.error = 1;
            else if ($sscanf(line, "S %d %h %h %h %d", pi, host, length, offset, last) == 5) begin
              e.pi         = pi != 0;
              e.host       = host;
              e.length     = length;
              e.buf_offset = offset;
              e.last       = last != 0;
            end else
              $fatal(1, "bad line: %s", line);
            expected.push_back(e);
          end
          port_ops[p].push_back(op);
        end
        "R", "Z": begin
          op_t op;
          int p, slot, other;
          other = -1;
          if (key == "R" ? $sscanf(line, "R %h %h", p, slot) != 2
                         : $sscanf(line, "Z %h %h %h", p, slot, other) != 3)
            $fatal(1, "bad line: %s", line);
          op.release_op = 1;
          op.flush_mid  = 0;
          op.late_fills = 0;
          op.other      = other;
          op.req        = '0;
          op.req.slot   = slot_t'(slot);
          port_ops[p].push_back(op);
        end
        "L": begin
          int p;
          if ($sscanf(line, "L %h", p) != 1)
            $fatal(1, "bad line: %s", line);
          late_next[p] = 1;
        end
        "Y": begin
          int p;
          if ($sscanf(line, "Y %h", p) != 1)
            $fatal(1, "bad line: %s", line);
          flush_next[p] = 1;
        end
        "V": begin
          int word;
          logic [63:0] value;
          int ecc;
          if ($sscanf(line, "V %h %h %d", word, value, ecc) != 3)
            $fatal(1, "bad line: %s", line);
          late_word.push_back(word);
          late_value.push_back(value);
          late_ecc.push_back(ecc != 0);
        end
        "X": begin
          @(negedge clk);
          flush_main = 1'b1;
          @(negedge clk);
          flush_main = 1'b0;
        end
        "B": run_section();
        "END": break;
        default: $fatal(1, "bad line: %s", line);
      endcase
    end
    run_section();

    $display("fills %0d, releases %0d, release time mean %0d worst %0d cycles",
             fills, release_count, release_total / (release_count == 0 ? 1 : release_count),
             release_worst);
    $display("events: held %0d, collisions %0d, sweep rewinds %0d, allocations refused %0d",
             held_events, collide_events, rewind_events, blocked_events);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "resolver smoke test failed");
    $finish;
  end

  initial begin
    #(13.333 * 3000000);
    for (int s = 0; s < 4; s++)
      $display("stage %0d port %0d phase %0d steps %0d %0d", s, dut.control[s].port,
               dut.control[s].phase, dut.control[s].data_step, dut.control[s].md_step);
    for (int e = 0; e < 8; e++)
      $display("entry %0d state %0d line %0d sent %0d", e, dut.fills.state[e],
               dut.fills.line[e], dut.fills.sent[e]);
    $fatal(1, "timeout");
  end

endmodule
