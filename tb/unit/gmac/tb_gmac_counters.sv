// ============================================================================
// tb_gmac_counters.sv : MAC counters at the fastest event rate
// ============================================================================

`timescale 1ns / 1ps

module tb_gmac_counters
  import ie_pkg::*;
#(
  parameter real PHY_PPM = 100.0
);

  localparam int COUNTERS = 7;

  // Events between a step at the source and its word in the block RAM
  localparam longint SLACK = 48;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk    = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst    = 1'b1;
  logic rx_rst = 1'b1;
  logic tx_rst = 1'b1;

  always #(40.0 / 6.0) clk = !clk;
  always #(4.0 / (1.0 + PHY_PPM * 1.0e-6)) rx_clk = !rx_clk;
  initial begin
    #1.7;
    forever #4.0 tx_clk = !tx_clk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  logic [15:0] rx_gray;
  logic [11:0] tx_gray;
  logic        rx_cut_by_reset = 1'b0;
  logic        req_valid       = 1'b0;
  logic        req_ready;
  reg_req_t    req             = '0;
  logic        rsp_valid;
  logic        rsp_ready       = 1'b1;
  reg_rsp_t    rsp;

  gmac_counters dut (.*);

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
  // Event sources
  // ==========================================================================
  // Counter order: rx_frames, rx_errors, rx_cuts, tx_pauses, rx_pauses,
  // tx_frames, tx_errors
  localparam int RX_COUNTER [4] = '{0, 1, 2, 4};
  localparam int TX_COUNTER [3] = '{5, 6, 3};

  typedef enum int {NO_EVENTS, FULL_RATE, HALF_RATE} traffic_e;

  traffic_e   traffic    = NO_EVENTS;
  bit         cuts_on    = 1'b0;
  bit         cut_forced = 1'b0;
  longint     sent     [COUNTERS];
  longint     offset   [COUNTERS];
  logic [3:0] rx_count [4];
  logic [3:0] tx_count [3];

  initial
    for (int c = 0; c < COUNTERS; c++) begin
      sent[c]   = 0;
      offset[c] = 0;
    end

  function automatic bit step_now();
    return traffic == FULL_RATE || (traffic == HALF_RATE && $urandom_range(1) == 1);
  endfunction

  always @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      for (int e = 0; e < 4; e++)
        rx_count[e] <= '0;
      rx_gray <= '0;
    end else
      for (int e = 0; e < 4; e++) begin
        if (step_now()) begin
          rx_count[e] <= rx_count[e] + 4'd1;
          sent[RX_COUNTER[e]]++;
        end
        rx_gray[4*e +: 4] <= rx_count[e] ^ (rx_count[e] >> 1);
      end

  always @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      for (int e = 0; e < 3; e++)
        tx_count[e] <= '0;
      tx_gray <= '0;
    end else
      for (int e = 0; e < 3; e++) begin
        if (step_now()) begin
          tx_count[e] <= tx_count[e] + 4'd1;
          sent[TX_COUNTER[e]]++;
        end
        tx_gray[4*e +: 4] <= tx_count[e] ^ (tx_count[e] >> 1);
      end

  always @(posedge clk) begin
    rx_cut_by_reset <= 1'b0;
    if (cut_forced || (!rst && cuts_on && $urandom_range(7) == 0)) begin
      rx_cut_by_reset <= 1'b1;
      sent[2]++;
    end
  end

  function automatic longint model(input int counter);
    return sent[counter] + offset[counter];
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [7:0] offset_in_port,
                            output logic [63:0] data, output reg_status_e status,
                            input logic [63:0] write_data = 64'h0);
    bit taken;
    @(negedge clk);
    req.write = write;
    req.addr  = REG_PORT_BASE + {24'h0, offset_in_port};
    req.wdata = write_data;
    req_valid = 1'b1;
    do begin
      taken = req_ready;
      @(negedge clk);
    end while (!taken);
    req_valid = 1'b0;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      rsp_ready = $urandom_range(3) != 0;
      if (rsp_valid && rsp_ready)
        break;
      if (wait_cycles == 40) begin
        check(1'b0, $sformatf("no answer to 0x%h within 40 cycles", offset_in_port));
        break;
      end
      @(negedge clk);
    end
    data   = rsp.rdata;
    status = rsp.status;
    @(posedge clk);
    #1;
    rsp_ready = 1'b1;
  endtask

  // Counters held in each half of a register, the same counter twice for a
  // 64-bit register
  function automatic void register_counters(input int index, output logic [7:0] address,
                                            output int low, output int high);
    case (index)
      0:       begin address = 8'h80; low = 0; high = 0; end
      1:       begin address = 8'h88; low = 1; high = 2; end
      2:       begin address = 8'h90; low = 5; high = 5; end
      3:       begin address = 8'h98; low = 6; high = 6; end
      default: begin address = 8'hA0; low = 3; high = 4; end
    endcase
  endfunction

  // The model is followed through every read, and the value must lie between
  // its lowest point, less the events still on their way, and its highest. A
  // torn 64-bit read is off by 2^32.
  localparam bit WIDE [COUNTERS] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};

  bit     following = 1'b0;
  longint window_base    [COUNTERS];
  longint window_lowest  [COUNTERS];
  longint window_highest [COUNTERS];

  function automatic longint distance(input int counter, input longint value);
    longint difference;
    difference = value - window_base[counter];
    return WIDE[counter] ? difference : longint'(int'(difference));
  endfunction

  function automatic void follow();
    longint moved;
    for (int c = 0; c < COUNTERS; c++) begin
      moved = distance(c, model(c));
      if (moved < window_lowest[c])
        window_lowest[c] = moved;
      if (moved > window_highest[c])
        window_highest[c] = moved;
    end
  endfunction

  always @(negedge clk)
    if (following)
      follow();

  function automatic bit in_window(input int counter, input longint value);
    longint moved;
    moved = distance(counter, value);
    return moved >= window_lowest[counter] - SLACK && moved <= window_highest[counter];
  endfunction

  task automatic read_and_check(input int index);
    logic [7:0]  address;
    int          low;
    int          high;
    logic [63:0] value;
    reg_status_e status;
    register_counters(index, address, low, high);
    for (int c = 0; c < COUNTERS; c++) begin
      window_base[c]    = model(c);
      window_lowest[c]  = 0;
      window_highest[c] = 0;
    end
    following = 1'b1;
    reg_access(1'b0, address, value, status);
    follow();
    following = 1'b0;
    check(status == REG_OK, $sformatf("status of 0x%h", address));
    if (low == high)
      check(in_window(low, longint'(value)),
            $sformatf("0x%h = 0x%h, model 0x%h", address, value, model(low)));
    else begin
      check(in_window(low, longint'(value[31:0])),
            $sformatf("0x%h low = 0x%h, model 0x%h", address, value[31:0], model(low)));
      check(in_window(high, longint'(value[63:32])),
            $sformatf("0x%h high = 0x%h, model 0x%h", address, value[63:32], model(high)));
    end
  endtask

  task automatic check_exact(input string when);
    logic [7:0]  address;
    int          low;
    int          high;
    logic [63:0] value;
    logic [63:0] wanted;
    reg_status_e status;
    for (int index = 0; index < 5; index++) begin
      register_counters(index, address, low, high);
      wanted = low == high ? 64'(model(low)) : {32'(model(high)), 32'(model(low))};
      reg_access(1'b0, address, value, status);
      check(status == REG_OK && value == wanted,
            $sformatf("%s: 0x%h = 0x%h, expected 0x%h", when, address, value, wanted));
    end
  endtask

  // ==========================================================================
  // Words set near a carry
  // ==========================================================================
  // A low word that has wrapped is set 64 below the carry again and its high
  // word moved back by one, so the count steps back by a few dozen events
  // and carries again a few visits later. A read across that carry sees only
  // counted events and must not come back torn. Words are written in slot 5,
  // when none of them is in flight, and the change goes to the model and to
  // the counters' own reference alike.
  bit presetting = 1'b0;
  int presets    = 0;

  task automatic preset(input int counter, input int word, input logic [31:0] low_word);
    logic [63:0] old;
    logic [63:0] value;
    if (dut.u_memory.memory[word] >= 32'h8000_0000)
      return;
    old   = WIDE[counter] ? {dut.u_memory.memory[word + 1], dut.u_memory.memory[word]}
                          : 64'(dut.u_memory.memory[word]);
    value = WIDE[counter] ? {dut.u_memory.memory[word + 1] - 32'd1, low_word} : 64'(low_word);
    dut.u_memory.memory[word] = value[31:0];
    if (WIDE[counter])
      dut.u_memory.memory[word + 1] = value[63:32];
    offset[counter] += value - old;
    dut.reference[counter] += value - old;
    presets++;
  endtask

  initial
    forever begin
      @(negedge clk);
      if (presetting && dut.slot == 4'd5 && $urandom_range(2) == 0) begin
        preset(0, 0, 32'hFFFF_FFC0);
        preset(1, 2, 32'hFFFF_FFC0);
        preset(5, 6, 32'hFFFF_FFC0);
        preset(6, 8, 32'hFFFF_FFC0);
      end
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_reset();
    @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    for (int c = 0; c < COUNTERS; c++)
      offset[c] = -sent[c];
    @(negedge clk);
    cut_forced = 1'b1;
    @(posedge clk);
    rst <= 1'b0;
    #1;
    cut_forced = 1'b0;
  endtask

  task automatic run_traffic(input traffic_e kind, input int reads, input bit near_carries);
    traffic = kind;
    cuts_on = 1'b1;
    presetting = near_carries;
    for (int r = 0; r < reads; r++)
      read_and_check($urandom_range(4));
    presetting = 1'b0;
    traffic    = NO_EVENTS;
    cuts_on    = 1'b0;
    repeat (60) @(posedge clk);
  endtask

  initial begin
    logic [63:0] value;
    reg_status_e status;

    repeat (3) @(posedge tx_clk);
    rx_rst = 1'b0;
    tx_rst = 1'b0;
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    // A read in the first cycle after reset waits for the sweep
    check_exact("first cycle after reset");
    $display("reset done: %0d passed, %0d failed", passed, failed);

    run_traffic(FULL_RATE, 400, 1'b0);
    check_exact("after traffic at the fastest rate");
    run_traffic(HALF_RATE, 400, 1'b0);
    check_exact("after random traffic");
    $display("traffic done: %0d passed, %0d failed", passed, failed);

    run_traffic(FULL_RATE, 1200, 1'b1);
    check_exact("after carries at the fastest rate");
    run_traffic(HALF_RATE, 800, 1'b1);
    check_exact("after carries with random traffic");
    check(presets > 400, $sformatf("%0d words set near a carry", presets));
    $display("carries done: %0d passed, %0d failed", passed, failed);

    // Source resets between bursts are not counted
    @(posedge rx_clk) rx_rst <= 1'b1;
    @(posedge tx_clk) tx_rst <= 1'b1;
    repeat (20) @(posedge clk);
    @(posedge rx_clk) rx_rst <= 1'b0;
    @(posedge tx_clk) tx_rst <= 1'b0;
    repeat (40) @(posedge clk);
    check_exact("after source resets");
    run_traffic(FULL_RATE, 200, 1'b0);
    check_exact("after traffic past source resets");
    $display("source resets done: %0d passed, %0d failed", passed, failed);

    // Core reset clears every counter, and a cut in the first cycle after it
    // is counted
    core_reset();
    check_exact("after a core reset");
    run_traffic(HALF_RATE, 200, 1'b1);
    check_exact("after traffic past a core reset");
    reg_access(1'b0, 8'hA8, value, status);
    check(status == REG_UNSUPPORTED && value == 64'h0, "read of an unused offset");
    reg_access(1'b1, 8'hA8, value, status, 64'hFFFF_FFFF_FFFF_FFFF);
    check(status == REG_UNSUPPORTED, "write to an unused offset");

    // Counters are read-only, so a write answers OK and changes nothing
    for (int index = 0; index < 5; index++) begin
      logic [7:0]  address;
      int          low;
      int          high;
      logic [63:0] previous;
      register_counters(index, address, low, high);
      reg_access(1'b0, address, previous, status);
      reg_access(1'b1, address, value, status, ~previous);
      check(status == REG_OK, $sformatf("write to a counter at 0x%h answers %s", address, status.name()));
      reg_access(1'b0, address, value, status);
      check(status == REG_OK && value == previous,
            $sformatf("write to a counter at 0x%h: 0x%h before, 0x%h after", address, previous, value));
    end
    check_exact("after writes to the counters");
    $display("core reset done: %0d passed, %0d failed", passed, failed);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "gmac counter test failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gmac counter test timed out");
  end

endmodule
