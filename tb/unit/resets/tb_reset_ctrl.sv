// ============================================================================
// tb_reset_ctrl.sv : lock hold, release order and session counter
// ============================================================================
`timescale 1ns / 1ps

module tb_reset_ctrl;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("[%0t] FAIL %s", $time, name);
    end
  endfunction

  // ==========================================================================
  // Bench
  // ==========================================================================
  localparam realtime REF_PERIOD = 40.0;

  logic clk_ref  = 1'b0;
  logic clk_core = 1'b0;

  always #20.0 clk_ref = ~clk_ref;
  always #6.667 clk_core = ~clk_core;

  logic        board_reset_n = 1'b0;
  logic        pll_a_lock    = 1'b0;
  logic        pll_b_lock    = 1'b0;
  logic [7:0]  request_core  = '0;
  logic        session_advance = 1'b0;
  logic [7:0]  reset_async;
  logic        board_reset_async;
  logic        rst_core_board;
  logic        link_eclk_stop;
  logic        link_divider_reset;
  logic [15:0] session_seed;

  reset_sync u_core_board_reset (.clk (clk_core), .rst_async (board_reset_async), .rst (rst_core_board));

  reset_ctrl u_dut (
    .clk_ref            (clk_ref),
    .board_reset_n      (board_reset_n),
    .pll_a_lock         (pll_a_lock),
    .pll_b_lock         (pll_b_lock),
    .clk_core           (clk_core),
    .rst_core_board     (rst_core_board),
    .request_core       (request_core),
    .session_advance    (session_advance),
    .reset_async        (reset_async),
    .board_reset_async  (board_reset_async),
    .link_eclk_stop     (link_eclk_stop),
    .link_divider_reset (link_divider_reset),
    .session_seed       (session_seed)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================
  // Release times of each domain level and the session changes
  realtime fall_time [8];
  realtime session_time;
  logic [15:0] session_last;
  bit      session_moved_out_of_reset = 1'b0;
  bit      advance_window = 1'b0;

  for (genvar domain = 0; domain < 8; domain++) begin : g_watch
    always @(negedge reset_async[domain])
      fall_time[domain] = $realtime;
  end

  initial session_last = 16'hxxxx;

  always @(session_seed) begin
    session_time = $realtime;
    if (session_last !== 16'hxxxx && !reset_async[0] && !advance_window)
      session_moved_out_of_reset = 1'b1;
    session_last = session_seed;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic ref_cycles(input int count);
    repeat (count) @(posedge clk_ref);
  endtask

  task automatic request(input int domain);
    @(posedge clk_core);
    #1;
    request_core[domain] = 1'b1;
    @(posedge clk_core);
    #1;
    request_core[domain] = 1'b0;
  endtask

  // One advance of the data link layer, with the time the counter may take
  // to follow it
  task automatic advance();
    advance_window = 1'b1;
    @(posedge clk_core);
    #1;
    session_advance = 1'b1;
    @(posedge clk_core);
    #1;
    session_advance = 1'b0;
    ref_cycles(6);
    advance_window = 1'b0;
  endtask

  task automatic wait_release(input int limit_cycles);
    int cycles = 0;
    while (reset_async != '0 && cycles < limit_cycles) begin
      @(posedge clk_ref);
      cycles++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  realtime lock_time;
  realtime reset_rise;
  logic [15:0] session_before;
  bit          stayed;

  initial begin
    // Configuration value
    #1;
    check(session_seed == 16'd1, "session is 1 after configuration");

    // Power-up: LOCK rises and falls during acquisition
    #300;
    board_reset_n = 1'b1;
    ref_cycles(10);
    stayed = 1'b1;
    for (int burst = 0; burst < 4; burst++) begin
      pll_a_lock = 1'b1;
      pll_b_lock = 1'b1;
      ref_cycles(40 + 5 * burst);
      if (reset_async != '1)
        stayed = 1'b0;
      pll_a_lock = 1'b0;
      pll_b_lock = 1'b0;
      ref_cycles(6);
      if (reset_async != '1)
        stayed = 1'b0;
    end
    check(stayed, "no domain leaves reset while LOCK drops within 64 cycles");

    @(posedge clk_ref);
    #3;
    pll_a_lock = 1'b1;
    pll_b_lock = 1'b1;
    lock_time  = $realtime;
    wait_release(400);
    ref_cycles(40);
    check(reset_async == '0 && !board_reset_async, "every domain released after the hold");
    check(fall_time[0] - lock_time >= 64 * REF_PERIOD, "core released after 64 cycles of lock");
    check(fall_time[0] - lock_time <= 70 * REF_PERIOD, "core released within 70 cycles of lock");
    check(fall_time[7] - lock_time >= 64 * REF_PERIOD, "SDRAM released after 64 cycles of lock");
    for (int domain = 1; domain <= 5; domain++)
      check(fall_time[domain] - fall_time[0] == 4 * REF_PERIOD,
            $sformatf("domain %0d released 4 cycles after the core", domain));
    check(fall_time[6] > fall_time[1], "link released after its edge-clock sequence");
    check(session_seed == 16'd1, "session still 1 after power-up");

    // PLL B alone: only the SDRAM
    pll_b_lock = 1'b0;
    ref_cycles(5);
    check(reset_async == 8'h80, "PLL B loss resets the SDRAM only");
    pll_b_lock = 1'b1;
    @(posedge clk_ref);
    lock_time = $realtime;
    wait_release(200);
    check(fall_time[7] - lock_time >= 64 * REF_PERIOD, "SDRAM released 64 cycles after PLL B relocks");
    check(session_seed == 16'd1, "PLL B loss leaves the session");

    // Core request
    request(0);
    wait (reset_async[0]);
    reset_rise = $realtime;
    wait_release(200);
    check(session_seed == 16'd2, "core request moves the session on");
    check(session_time > reset_rise && fall_time[0] - session_time >= 29 * REF_PERIOD,
          "session changes at least 29 cycles before the core release");

    // Other domains' requests leave the session
    for (int domain = 1; domain < 8; domain++) begin
      request(domain);
      ref_cycles(10);
      check(reset_async[domain] && !reset_async[0], $sformatf("request %0d resets its domain only", domain));
      wait_release(200);
    end
    check(session_seed == 16'd2, "other requests leave the session");

    // Advances of the data link layer
    advance();
    check(session_seed == 16'd3, "an advance moves the session on");
    fork
      advance();
      begin
        ref_cycles(1);
        request(0);
      end
    join
    wait (reset_async[0]);
    wait_release(200);
    check(session_seed == 16'd5, "an advance beside a core request moves the session on twice");

    // Board reset while the SoC keeps its state
    ref_cycles(20);
    board_reset_n = 1'b0;
    #2000;
    board_reset_n = 1'b1;
    lock_time = $realtime;
    wait_release(400);
    ref_cycles(40);
    check(session_seed == 16'd6, "board reset moves the session on");
    check(fall_time[0] - lock_time >= 64 * REF_PERIOD, "core held 64 cycles after the board reset");

    // PLL A loss, with the advance toggle set beforehand, so its clearing
    // must not count
    advance();
    session_before = session_seed;
    @(posedge clk_ref);
    #3;
    pll_a_lock = 1'b0;
    ref_cycles(4);
    #1;
    check(reset_async[6:0] == '1 && !reset_async[7], "PLL A loss resets its domains within 4 cycles");
    check(board_reset_async, "PLL A loss asserts the board-only core reset");
    ref_cycles(20);
    pll_a_lock = 1'b1;
    lock_time = $realtime;
    wait_release(400);
    check(session_seed == session_before + 16'd1, "PLL A loss moves the session on");
    check(fall_time[0] - lock_time >= 64 * REF_PERIOD, "core held 64 cycles after PLL A relocks");
    check(!session_moved_out_of_reset, "session changes only while the core is in reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
