// ============================================================================
// tb_value_sync.sv : held-value crossing with a stopping destination clock
// ============================================================================
`timescale 1ns / 1ps

module tb_value_sync;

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
  localparam realtime SOURCE_PERIOD = 13.333;

  logic dst_run = 1'b1;
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;

  always #6.667 src_clk = ~src_clk;
  always #4.0 if (dst_run) dst_clk = ~dst_clk; else dst_clk = 1'b0;

  logic        src_rst = 1'b1;
  logic        dst_rst = 1'b1;
  logic [47:0] src_value = 48'h02_00_00_00_00_01;
  logic [47:0] dst_value;

  value_sync #(.WIDTH(48)) u_dut (.*);

  // Every value the destination shows must be one the source had, or 0
  logic [47:0] offered [$];
  bit          only_offered = 1'b1;

  always @(posedge dst_clk) begin
    bit known = dst_value == '0;
    foreach (offered[i])
      if (dst_value == offered[i])
        known = 1'b1;
    if (!known)
      only_offered = 1'b0;
  end

  task automatic set_value(input logic [47:0] value);
    @(posedge src_clk);
    #1;
    src_value = value;
    offered.push_back(value);
  endtask

  task automatic wait_value(input logic [47:0] value, input realtime limit, input string name);
    realtime start = $realtime;
    while (dst_value != value && $realtime - start < limit)
      @(posedge dst_clk);
    check(dst_value == value, name);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    offered.push_back(src_value);
    #100;
    src_rst = 1'b0;
    dst_rst = 1'b0;
    check(dst_value == '0, "destination holds 0 before its first value");
    wait_value(48'h02_00_00_00_00_01, 40 * SOURCE_PERIOD, "first value arrives");

    set_value(48'h02_11_22_33_44_55);
    wait_value(48'h02_11_22_33_44_55, 40 * SOURCE_PERIOD, "a change arrives within 40 source cycles");

    // Two changes with the destination clock stopped
    dst_run = 1'b0;
    set_value(48'h0A_0B_0C_0D_0E_0F);
    #(20 * SOURCE_PERIOD);
    set_value(48'h12_34_56_78_9A_BC);
    #(37 * SOURCE_PERIOD);
    dst_run = 1'b1;
    wait_value(48'h12_34_56_78_9A_BC, 40 * SOURCE_PERIOD, "latest value after the clock restarts");

    // Destination reset
    @(posedge dst_clk);
    dst_rst = 1'b1;
    #100;
    check(dst_value == '0, "destination reset clears the value");
    dst_rst = 1'b0;
    wait_value(48'h12_34_56_78_9A_BC, 40 * SOURCE_PERIOD, "value back after the destination reset");

    // Source reset keeps the destination's value
    @(posedge src_clk);
    src_rst = 1'b1;
    set_value(48'h02_00_00_00_00_02);
    #500;
    check(dst_value == 48'h12_34_56_78_9A_BC, "source reset leaves the destination's value");
    src_rst = 1'b0;
    wait_value(48'h02_00_00_00_00_02, 40 * SOURCE_PERIOD, "value after the source reset");

    // A new value every few cycles
    for (int i = 0; i < 50; i++) begin
      set_value({8'h02, 40'(i * 7919)});
      #($urandom_range(5, 60) * SOURCE_PERIOD);
    end
    wait_value(src_value, 40 * SOURCE_PERIOD, "last of many changes arrives");
    check(only_offered, "destination shows only values the source had");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
