// ============================================================================
// tb_gmac_tx_buffer.sv : MAC transmit frame buffer against a queue model
// ============================================================================

`timescale 1ns / 1ps

module tb_gmac_tx_buffer #(
  parameter int DEPTH       = 64,
  parameter int START_LEVEL = 16
);

  // Cycles from a frame's release condition to out_valid that the bench allows
  localparam int RELEASE_LATENCY = 4;

  // Cycles a phase may take beyond its entry count before it is a hang
  localparam int PHASE_SLACK = 4 * DEPTH + 1000;

  localparam logic [1:0] CODE_MID = 2'd0;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.0 clk = !clk;

  logic        flush     = 1'b0;
  logic        push      = 1'b0;
  logic [17:0] push_data = '0;
  logic        full;
  logic        out_valid;
  logic [17:0] out_data;
  logic        out_ready = 1'b0;

  gmac_tx_buffer #(
    .DEPTH       (DEPTH),
    .START_LEVEL (START_LEVEL)
  ) dut (.*);

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed < 20)
        $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // ==========================================================================
  // Writer
  // ==========================================================================
  // The data word carries a number that changes on every push attempt, so a
  // refused entry can be told apart from the accepted one that replaces it.
  logic [15:0] sequence_number = '0;
  int          frame_left      = 0;
  int          longest_frame   = 8;

  function automatic logic [17:0] next_entry();
    logic [1:0] code;
    if (frame_left == 0)
      frame_left = $urandom_range(longest_frame, 1);
    code = frame_left == 1 ? 2'($urandom_range(3, 1)) : CODE_MID;
    return {code, sequence_number};
  endfunction

  function automatic void close_frame();
    if (frame_left > 1)
      frame_left = 1;
  endfunction

  // ==========================================================================
  // Queue model
  // ==========================================================================
  logic [17:0] expected [$];
  bit          refused [logic [15:0]];
  int          ends_accepted   = 0;
  int          ends_taken      = 0;
  bit          head_released   = 1'b0;
  int          release_wait    = 0;
  int          accepted_total  = 0;
  int          taken_total     = 0;
  int          largest_level   = 0;

  function automatic void clear_model();
    expected.delete();
    ends_accepted = 0;
    ends_taken    = 0;
    head_released = 1'b0;
    release_wait  = 0;
  endfunction

  // A frame may be presented once it is complete or START_LEVEL entries are
  // buffered. While the head frame is incomplete every buffered entry is its own.
  function automatic bit release_allowed();
    return expected.size() > 0 && (ends_accepted > ends_taken || expected.size() >= START_LEVEL);
  endfunction

  // Sampled one ns after the falling edge, so the values are those of the
  // next rising edge
  function automatic void observe();
    bit accept;
    bit take;

    accept = push && !full;
    take   = out_valid && out_ready;

    if (flush)
      check(full, "full low while flush is high");

    // Presentation and release
    if (out_valid && expected.size() == 0)
      check(1'b0, $sformatf("out_valid with nothing buffered, out_data 0x%h%s", out_data,
                            refused.exists(out_data[15:0]) ? " (a refused entry)" : ""));
    if (out_valid && !head_released && expected.size() > 0) begin
      check(release_allowed(),
            $sformatf("frame presented with %0d entries buffered and no frame end", expected.size()));
      check(release_wait <= RELEASE_LATENCY,
            $sformatf("frame presented %0d cycles after its release condition", release_wait));
      head_released = 1'b1;
    end
    if (!out_valid && !head_released && release_allowed()) begin
      release_wait++;
      if (release_wait == RELEASE_LATENCY + 1)
        check(1'b0, $sformatf("frame not presented within %0d cycles (%0d entries buffered)",
                              RELEASE_LATENCY, expected.size()));
    end else
      release_wait = 0;

    // Output order and data
    if (take && expected.size() > 0) begin
      logic [17:0] wanted;
      wanted = expected.pop_front();
      check(out_data == wanted,
            $sformatf("out_data 0x%h, expected 0x%h%s", out_data, wanted,
                      refused.exists(out_data[15:0]) ? " (a refused entry)" : ""));
      taken_total++;
      if (wanted[17:16] != CODE_MID) begin
        ends_taken++;
        head_released = 1'b0;
      end
    end

    // Input
    if (accept) begin
      expected.push_back(push_data);
      refused.delete(push_data[15:0]);
      accepted_total++;
      frame_left--;
      if (push_data[17:16] != CODE_MID)
        ends_accepted++;
    end else if (push)
      refused[push_data[15:0]] = 1'b1;

    if (expected.size() > largest_level)
      largest_level = expected.size();
    if (expected.size() > DEPTH)
      check(1'b0, $sformatf("%0d entries held, more than DEPTH", expected.size()));

    // A flush drops the cut frame, and the writer starts the next one afresh
    if (flush) begin
      clear_model();
      frame_left = 0;
    end

    sequence_number++;
  endfunction

  // One clock cycle, inputs applied at the falling edge
  task automatic cycle(input bit push_on, input bit ready_on, input bit flush_on = 1'b0);
    push      = push_on;
    push_data = next_entry();
    out_ready = ready_on;
    flush     = flush_on;
    #1;
    observe();
    @(negedge clk);
    push  = 1'b0;
    flush = 1'b0;

    // Lets full settle after flush falls, for checks between cycles
    #1;
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================
  // The full flag is registered one entry early, so the buffer may refuse a
  // push with DEPTH - 1 entries held. DEPTH is the bound checked here and
  // DEPTH - 1 the least that must be taken.
  task automatic fill(input string what, output int accepted);
    int  cycles;
    bit  held;
    int  start;

    start  = accepted_total;
    cycles = 0;
    while (!full && cycles < DEPTH + 16) begin
      cycle(1'b1, 1'b0);
      cycles++;
    end
    check(full, $sformatf("%s: full not seen after %0d pushes", what, cycles));

    // Keep pushing into the full buffer, and every attempt must be refused
    held = 1'b1;
    repeat (32) begin
      held &= full;
      cycle(1'b1, 1'b0);
    end
    check(held, $sformatf("%s: full dropped with nothing drained", what));

    accepted = accepted_total - start;
    check(accepted <= DEPTH, $sformatf("%s: %0d entries accepted, more than DEPTH %0d", what,
                                       accepted, DEPTH));
    check(accepted >= DEPTH - 1, $sformatf("%s: %0d entries accepted, fewer than DEPTH - 1", what,
                                           accepted));
    $display("%s: %0d entries accepted, DEPTH %0d", what, accepted, DEPTH);
  endtask

  // Ends the open frame, then empties the buffer with out_ready high for
  // ready_percent of the cycles
  task automatic drain(input string what, input int ready_percent, output int cycles);
    cycles = 0;
    close_frame();
    while (frame_left > 0 && cycles < PHASE_SLACK) begin
      cycle(1'b1, $urandom_range(99) < ready_percent);
      cycles++;
    end
    while (expected.size() > 0 && cycles < PHASE_SLACK) begin
      cycle(1'b0, $urandom_range(99) < ready_percent);
      cycles++;
    end
    check(expected.size() == 0, $sformatf("%s: %0d entries never came out", what, expected.size()));

    // Nothing more may come out of an empty buffer
    repeat (16) begin
      check(!out_valid, $sformatf("%s: out_valid with the buffer drained", what));
      cycle(1'b0, 1'b1);
    end
    check(!full, $sformatf("%s: full with the buffer drained", what));
  endtask

  task automatic idle_check_low(input int cycles, input string what);
    bit low;
    low = 1'b1;
    repeat (cycles) begin
      low &= !out_valid;
      cycle(1'b0, 1'b1);
    end
    check(low, what);
  endtask

  task automatic push_entries(input int count, input bit ready_on);
    int pushed;
    pushed = 0;
    while (pushed < count) begin
      if (!full)
        pushed++;
      cycle(1'b1, ready_on);
    end
  endtask

  // Cycles until out_valid, at most limit
  task automatic wait_valid(input int limit, output int cycles);
    cycles = 0;
    while (!out_valid && cycles < limit) begin
      cycle(1'b0, 1'b0);
      cycles++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int accepted;
    int cycles;
    int frames;
    int entries;

    $display("gmac_tx_buffer DEPTH %0d, START_LEVEL %0d", DEPTH, START_LEVEL);

    // Reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    check(!full && !out_valid, "full or out_valid after reset");

    // Capacity, then drain with out_ready high
    longest_frame = START_LEVEL * 3;
    fill("fill", accepted);
    entries = expected.size();
    frames  = ends_accepted - ends_taken + 1;
    drain("drain", 100, cycles);
    check(cycles <= entries + 1 + 4 * frames + 16,
          $sformatf("drain of %0d entries in %0d frames took %0d cycles", entries, frames, cycles));
    $display("drain: %0d entries in %0d frames, %0d cycles", entries, frames, cycles);
    $display("capacity and drain done: %0d passed, %0d failed", passed, failed);

    // Capacity, then drain with random stalls
    longest_frame = START_LEVEL / 2;
    fill("fill with short frames", accepted);
    drain("drain with stalls", 40, cycles);
    $display("drain with stalls done: %0d passed, %0d failed", passed, failed);

    // Frame shorter than START_LEVEL, held until its last entry
    for (int pick = 0; pick < 4; pick++) begin
      int length;
      length = pick == 0 ? 1 : pick == 1 ? 2 : pick == 2 ? START_LEVEL / 2 : START_LEVEL - 1;
      frame_left = length;
      push_entries(length - 1, 1'b1);
      idle_check_low(2 * START_LEVEL + 8,
                     $sformatf("frame of %0d entries presented before its last entry", length));
      push_entries(1, 1'b1);
      wait_valid(RELEASE_LATENCY + 1, cycles);
      check(out_valid, $sformatf("frame of %0d entries not presented after its last entry", length));
      drain($sformatf("short frame of %0d entries", length), 100, cycles);
    end

    // Frame longer than START_LEVEL, presented once START_LEVEL entries are in
    frame_left = 3 * START_LEVEL;
    push_entries(START_LEVEL - 1, 1'b0);
    idle_check_low(2 * START_LEVEL + 8,
                   $sformatf("long frame presented with %0d entries buffered", START_LEVEL - 1));
    push_entries(1, 1'b0);
    wait_valid(RELEASE_LATENCY + 1, cycles);
    check(out_valid, $sformatf("long frame not presented with %0d entries buffered", START_LEVEL));
    check(expected.size() == START_LEVEL,
          $sformatf("long frame presented with %0d entries buffered", expected.size()));
    drain("long frame", 100, cycles);

    // Frame of exactly START_LEVEL entries
    frame_left = START_LEVEL;
    push_entries(START_LEVEL - 1, 1'b1);
    idle_check_low(16, "frame of START_LEVEL entries presented early");
    push_entries(1, 1'b1);
    wait_valid(RELEASE_LATENCY + 1, cycles);
    check(out_valid, "frame of START_LEVEL entries not presented");
    drain("frame of START_LEVEL entries", 100, cycles);

    // A complete frame goes out, and the incomplete one behind it waits
    frame_left = 4;
    push_entries(4, 1'b0);
    frame_left = START_LEVEL - 2;
    push_entries(START_LEVEL - 3, 1'b0);
    cycles = 0;
    while (expected.size() > START_LEVEL - 3 && cycles < 64) begin
      cycle(1'b0, 1'b1);
      cycles++;
    end
    check(expected.size() == START_LEVEL - 3, "complete frame ahead of an incomplete one not sent");
    idle_check_low(2 * START_LEVEL + 8, "incomplete frame presented after the frame ahead of it");
    drain("frame behind a complete frame", 100, cycles);
    $display("frame release done: %0d passed, %0d failed", passed, failed);

    // Flush with frames waiting and out_ready low
    longest_frame = START_LEVEL / 2;
    push_entries(DEPTH / 2, 1'b0);
    cycle(1'b1, 1'b0, 1'b1);
    check(!full, "full after a flush of a half-full buffer");
    idle_check_low(2 * START_LEVEL + 8, "entry presented after a flush");
    push_entries(START_LEVEL / 2, 1'b1);
    drain("after a flush with out_ready low", 100, cycles);

    // Flush of three cycles in the middle of a drain, pushes attempted throughout
    longest_frame = START_LEVEL * 2;
    push_entries(DEPTH * 3 / 4, 1'b0);
    repeat (START_LEVEL / 2) cycle(1'b0, 1'b1);
    repeat (3) cycle(1'b1, 1'b1, 1'b1);
    check(!full, "full after a flush during a drain");
    idle_check_low(2 * START_LEVEL + 8, "entry presented after a flush during a drain");
    push_entries(DEPTH / 4, 1'b1);
    drain("after a flush during a drain", 60, cycles);

    // Flush of a full buffer, which must then take DEPTH - 1 entries again
    fill("fill before a flush", accepted);
    cycle(1'b1, 1'b1, 1'b1);
    check(!full, "full after a flush of a full buffer");
    idle_check_low(8, "entry presented after a flush of a full buffer");
    fill("fill after a flush", accepted);
    drain("after a flush of a full buffer", 100, cycles);
    $display("flush done: %0d passed, %0d failed", passed, failed);

    // Random traffic through many pointer wraps
    for (int segment = 0; segment < 24; segment++) begin
      int push_percent;
      int ready_percent;
      push_percent  = $urandom_range(100, 20);
      ready_percent = $urandom_range(100, 20);
      longest_frame = $urandom_range(3 * START_LEVEL, 1);
      repeat (DEPTH * 2)
        cycle($urandom_range(99) < push_percent, $urandom_range(99) < ready_percent,
              $urandom_range(999) == 0);
    end
    drain("random traffic", 100, cycles);
    $display("random traffic done: %0d passed, %0d failed", passed, failed);

    $display("%0d entries accepted, %0d taken, largest level %0d", accepted_total, taken_total,
             largest_level);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "gmac_tx_buffer test failed");
    $finish;
  end

  initial begin
    #100ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gmac_tx_buffer test timed out");
  end

endmodule
