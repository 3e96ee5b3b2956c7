// ============================================================================
// tb_fifo_reset.sv : dual-clock FIFO resets with a stopped far clock
// ============================================================================
`timescale 1ns / 1ps

module tb_fifo_reset;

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
  // Clocks
  // ==========================================================================
  // The outside clock (125 MHz) can be stopped, the core clock (75 MHz) runs
  logic outside_run = 1'b1;
  logic outside_clk = 1'b0;
  logic core_clk    = 1'b0;

  always #4.0 if (outside_run) outside_clk = ~outside_clk; else outside_clk = 1'b0;
  always #6.667 core_clk = ~core_clk;

  logic outside_rst = 1'b1;
  logic core_rst    = 1'b1;

  // ==========================================================================
  // MAC receive FIFO, outside to core
  // ==========================================================================
  logic        mac_push = 1'b0;
  logic [17:0] mac_push_data = '0;
  logic        mac_pop;
  logic [17:0] mac_pop_data;
  logic        mac_pop_valid;
  logic        mac_read_flush;
  logic        mac_write_flush;
  logic [6:0]  mac_write_level;

  gmac_rx_fifo #(.WIDTH(18), .DEPTH(64)) u_mac_fifo (
    .write_clk   (outside_clk),
    .write_rst   (outside_rst),
    .push        (mac_push),
    .push_data   (mac_push_data),
    .hold        (1'b0),
    .rewind      (1'b0),
    .write_level (mac_write_level),
    .write_flush (mac_write_flush),
    .read_clk    (core_clk),
    .read_rst    (core_rst),
    .pop         (mac_pop),
    .pop_data    (mac_pop_data),
    .pop_valid   (mac_pop_valid),
    .read_flush  (mac_read_flush)
  );

  // ==========================================================================
  // Common FIFO, outside to core (link receive) and core to outside
  // ==========================================================================
  logic       in_push = 1'b0;
  logic [7:0] in_push_data = '0;
  logic       in_full;
  logic       in_pop = 1'b0;
  logic [7:0] in_pop_data;
  logic       in_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(8), .DEPTH(16), .WRITE_STOPS(1'b1)) u_in_fifo (
    .write_clk   (outside_clk),
    .write_rst   (outside_rst),
    .push        (in_push),
    .push_data   (in_push_data),
    .full        (in_full),
    .write_level (),
    .read_clk    (core_clk),
    .read_rst    (core_rst),
    .pop         (in_pop),
    .pop_data    (in_pop_data),
    .empty       (in_empty)
  );

  logic       out_push = 1'b0;
  logic [7:0] out_push_data = '0;
  logic       out_full;
  logic       out_pop = 1'b0;
  logic [7:0] out_pop_data;
  logic       out_empty;

  async_fifo #(.WIDTH(8), .DEPTH(16), .READ_STOPS(1'b1)) u_out_fifo (
    .write_clk   (core_clk),
    .write_rst   (core_rst),
    .push        (out_push),
    .push_data   (out_push_data),
    .full        (out_full),
    .write_level (),
    .read_clk    (outside_clk),
    .read_rst    (outside_rst),
    .pop         (out_pop),
    .pop_data    (out_pop_data),
    .empty       (out_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Read side of the MAC FIFO
  // ==========================================================================
  // Pops whenever an entry is shown and records it
  logic [17:0] mac_seen [$];

  assign mac_pop = mac_pop_valid;

  always @(posedge core_clk)
    if (mac_pop_valid && !core_rst)
      mac_seen.push_back(mac_pop_data);

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic mac_write(input int count, input int base);
    for (int i = 0; i < count; i++) begin
      @(posedge outside_clk);
      #1;
      mac_push      = 1'b1;
      mac_push_data = 18'(base + i);
      @(posedge outside_clk);
      #1;
      mac_push      = 1'b0;
    end
  endtask

  task automatic in_write(input int count, input int base);
    for (int i = 0; i < count; i++) begin
      @(posedge outside_clk);
      while (in_full) @(posedge outside_clk);
      #1;
      in_push      = 1'b1;
      in_push_data = 8'(base + i);
      @(posedge outside_clk);
      #1;
      in_push      = 1'b0;
    end
  endtask

  task automatic in_read(input int count, input int base, input string name);
    bit good = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      while (in_empty) @(negedge core_clk);
      if (in_pop_data != 8'(base + i))
        good = 1'b0;
      in_pop = 1'b1;
      @(negedge core_clk);
      in_pop = 1'b0;
    end
    check(good, name);
  endtask

  task automatic out_write(input int count, input int base);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      while (out_full) @(negedge core_clk);
      out_push      = 1'b1;
      out_push_data = 8'(base + i);
      @(negedge core_clk);
      out_push      = 1'b0;
    end
  endtask

  task automatic out_read(input int count, input int base, input string name);
    bit good = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(negedge outside_clk);
      while (out_empty) @(negedge outside_clk);
      if (out_pop_data != 8'(base + i))
        good = 1'b0;
      out_pop = 1'b1;
      @(negedge outside_clk);
      out_pop = 1'b0;
    end
    check(good, name);
  endtask

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst = 1'b1;
    #1000;
    @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  // Watches the core sides while the outside clock is stopped
  task automatic watch_stopped(input realtime span, input string name);
    bit quiet = 1'b1;
    realtime stop_at = $realtime + span;
    while ($realtime < stop_at) begin
      @(negedge core_clk);
      if (mac_pop_valid || !in_empty || !out_full)
        quiet = 1'b0;
    end
    check(quiet, {name, ": core sides empty and not ready while the outside clock is stopped"});
  endtask

  function automatic bit mac_received(input int count, input int base);
    if (mac_seen.size() != count)
      return 1'b0;
    for (int i = 0; i < count; i++)
      if (mac_seen[i] != 18'(base + i))
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    #1;
    core_rst    = 1'b1;
    outside_rst = 1'b1;
    #200;
    core_rst    = 1'b0;
    outside_rst = 1'b0;
    #500;

    // Traffic before any reset
    mac_write(10, 'h100);
    in_write(5, 'h10);
    out_write(5, 'h20);
    in_read(5, 'h10, "link-in FIFO: first entries");
    out_read(5, 'h20, "link-out FIFO: first entries");
    #500;
    check(mac_received(10, 'h100), "MAC FIFO: first entries");
    mac_seen.delete();

    // Core reset with the outside clock stopped
    outside_run = 1'b0;
    #100;
    pulse_core_reset();
    watch_stopped(3000, "core reset");
    outside_run = 1'b1;
    #1000;
    check(mac_seen.size() == 0, "MAC FIFO: nothing taken before the reset comes back");
    check(in_empty, "link-in FIFO: nothing taken before the reset comes back");
    mac_write(3, 'h200);
    in_write(3, 'h30);
    out_write(3, 'h40);
    in_read(3, 'h30, "link-in FIFO: new entries after the reset");
    out_read(3, 'h40, "link-out FIFO: new entries after the reset");
    #500;
    check(mac_received(3, 'h200), "MAC FIFO: only new entries after the reset");
    check(in_empty && out_empty, "link FIFOs empty after the new entries");
    mac_seen.delete();

    // Outside reset with the core running, entries left unread
    in_write(4, 'h50);
    out_write(4, 'h60);
    #300;
    @(negedge outside_clk);
    outside_rst = 1'b1;
    #1000;
    @(negedge outside_clk);
    outside_rst = 1'b0;
    #1000;
    check(in_empty, "link-in FIFO: outside reset flushes the core side");
    check(out_empty, "link-out FIFO: outside reset flushes the outside side");
    mac_write(2, 'h300);
    in_write(2, 'h70);
    out_write(2, 'h80);
    in_read(2, 'h70, "link-in FIFO: entries after the outside reset");
    out_read(2, 'h80, "link-out FIFO: entries after the outside reset");
    #500;
    check(mac_received(2, 'h300), "MAC FIFO: entries after the outside reset");
    mac_seen.delete();

    // Both resets at once, then a core reset while the outside is in reset
    // and its clock stopped
    @(negedge core_clk);
    core_rst    = 1'b1;
    outside_rst = 1'b1;
    #500;
    core_rst    = 1'b0;
    outside_rst = 1'b0;
    #1000;
    mac_write(2, 'h400);
    in_write(2, 'h90);
    in_read(2, 'h90, "link-in FIFO: entries after both resets");
    #500;
    check(mac_received(2, 'h400), "MAC FIFO: entries after both resets");
    mac_seen.delete();

    outside_run = 1'b0;
    outside_rst = 1'b1;
    pulse_core_reset();
    #2000;
    outside_rst = 1'b0;
    watch_stopped(2000, "core and outside resets");
    outside_run = 1'b1;
    #1000;
    mac_write(2, 'h500);
    in_write(2, 'hA0);
    out_write(2, 'hB0);
    in_read(2, 'hA0, "link-in FIFO: entries after the stopped outside reset");
    out_read(2, 'hB0, "link-out FIFO: entries after the stopped outside reset");
    #500;
    check(mac_received(2, 'h500), "MAC FIFO: entries after the stopped outside reset");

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
