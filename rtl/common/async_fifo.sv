// ============================================================================
// async_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

// Either side's reset flushes both sides, so neither side accepts a transfer
// while the other is in reset. Both resets must stay asserted for at least
// four cycles of the slower clock so that the flush reaches the far side.
// Where a side's clock can stop while its logic is out of reset, that side
// answers the other's reset and the other waits for the answer
// (rtl/common/reset_handshake.sv), so the flush holds with the clock stopped.
// The read pointer is converted to binary one cycle after it is synchronized,
// which keeps the write level off the Gray decode and only makes it later.
// Both flags are registered, and each flush sets its own flag, so no reset
// net reaches the flag logic. Full therefore stays up for the first cycle
// after a write flush, which only delays the first push. Otherwise both
// flags equal the level compares in every cycle.
module async_fifo #(
  parameter int WIDTH       = 32,
  parameter int DEPTH       = 16,
  parameter bit WRITE_STOPS = 1'b0,  // write clock can stop out of reset
  parameter bit READ_STOPS  = 1'b0   // read clock can stop out of reset
) (
  // Each reset is also sampled by the other side's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic [$clog2(DEPTH):0] write_level,

  input  logic             read_clk,
  input  logic             read_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int AW = $clog2(DEPTH);

  // ==========================================================================
  // Reset crossing
  // ==========================================================================
  logic read_in_reset_w;
  logic write_in_reset_r;
  logic write_flush;
  logic read_flush;

  // Each side's reset level crosses from a flip-flop of its own
  logic write_rst_level;
  logic read_rst_level;

  sync_bits #(.RESET_VALUE(!READ_STOPS)) u_read_reset_to_write (
    .clk (write_clk), .rst (write_rst), .in (read_rst_level), .out (read_in_reset_w)
  );

  sync_bits #(.RESET_VALUE(!WRITE_STOPS)) u_write_reset_to_read (
    .clk (read_clk), .rst (read_rst), .in (write_rst_level), .out (write_in_reset_r)
  );

  reset_handshake #(.WAIT(READ_STOPS), .ANSWER(WRITE_STOPS)) u_write_handshake (
    .clk       (write_clk),
    .rst       (write_rst),
    .far_reset (read_in_reset_w),
    .level     (write_rst_level),
    .clear     (write_flush)
  );

  reset_handshake #(.WAIT(WRITE_STOPS), .ANSWER(READ_STOPS)) u_read_handshake (
    .clk       (read_clk),
    .rst       (read_rst),
    .far_reset (write_in_reset_r),
    .level     (read_rst_level),
    .clear     (read_flush)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [WIDTH-1:0] memory [DEPTH];
  logic [AW:0]      write_bin, write_gray;
  logic [AW:0]      read_bin,  read_gray;
  logic [AW:0]      read_gray_w, write_gray_r;
  logic [AW:0]      read_bin_w,  write_bin_r;

  always_ff @(posedge write_clk)
    if (push && !full)
      memory[write_bin[AW-1:0]] <= push_data;

  assign pop_data = memory[read_bin[AW-1:0]];

  // ==========================================================================
  // Write side
  // ==========================================================================
  function automatic logic [AW:0] gray_to_bin(input logic [AW:0] gray);
    logic [AW:0] bin;
    bin[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // The full flag is registered like the empty flag of the read side. In
  // the Gray code a full FIFO shows the far pointer with its two top bits
  // inverted.
  logic [AW:0] write_gray_next;
  logic [AW:0] read_gray_full;
  logic        write_full;
  logic        write_take;

  // The flush holds the pointers in reset, so their enables leave it out
  assign write_take = push && !write_full;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush) begin
      write_bin       <= '0;
      write_gray      <= '0;
      write_gray_next <= (AW + 1)'(1);
    end else if (write_take) begin
      write_bin       <= write_bin + 1'b1;
      write_gray      <= write_gray_next;
      write_gray_next <= (write_bin + (AW + 1)'(2)) ^ ((write_bin + (AW + 1)'(2)) >> 1);
    end

  sync_bits #(.WIDTH(AW + 1)) u_read_ptr_to_write (
    .clk (write_clk), .rst (write_flush), .in (read_gray), .out (read_gray_w)
  );

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush)
      read_bin_w <= '0;
    else
      read_bin_w <= gray_to_bin(read_gray_w);

  assign read_gray_full = read_gray_w ^ ((AW + 1)'(3) << (AW - 1));

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush)
      write_full <= 1'b1;
    else if (write_take)
      write_full <= write_gray_next == read_gray_full;
    else
      write_full <= write_gray == read_gray_full;

  assign write_level = write_bin - read_bin_w;
  assign full        = write_full;

`ifndef SYNTHESIS
  // Full must equal the level compare, except in the cycle after a flush
  logic write_after_flush;

  always_ff @(posedge write_clk or posedge write_flush)
    if (write_flush)
      write_after_flush <= 1'b1;
    else
      write_after_flush <= 1'b0;

  always_ff @(posedge write_clk)
    if (!write_flush && full != (write_after_flush || write_level == DEPTH[AW:0]))
      $error("async_fifo: registered full flag differs from the pointers");
`endif

  // ==========================================================================
  // Read side
  // ==========================================================================
  // The empty flag is registered. Both outcomes of a pop are compared in
  // the Gray code ahead of the pop, so a late pop only selects one of them.
  // The flag equals write_bin_r == read_bin in every cycle.
  logic [AW:0] read_gray_next;
  // Starts empty, as the configured device does, so that a simulation in
  // which the resets arrive after the first read clock starts consistent
  /* verilator lint_off PROCASSINIT */
  logic        read_empty = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic        read_take;

  assign read_take = pop && !empty;

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush) begin
      read_bin       <= '0;
      read_gray      <= '0;
      read_gray_next <= (AW + 1)'(1);
    end else if (read_take) begin
      read_bin       <= read_bin + 1'b1;
      read_gray      <= read_gray_next;
      read_gray_next <= (read_bin + (AW + 1)'(2)) ^ ((read_bin + (AW + 1)'(2)) >> 1);
    end

  sync_bits #(.WIDTH(AW + 1)) u_write_ptr_to_read (
    .clk (read_clk), .rst (read_flush), .in (write_gray), .out (write_gray_r)
  );

  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush)
      read_empty <= 1'b1;
    else if (read_take)
      read_empty <= write_gray_r == read_gray_next;
    else
      read_empty <= write_gray_r == read_gray;

  // The flush sets the flag itself
  assign empty = read_empty;

`ifndef SYNTHESIS
  always_ff @(posedge read_clk or posedge read_flush)
    if (read_flush)
      write_bin_r <= '0;
    else
      write_bin_r <= gray_to_bin(write_gray_r);

  always_ff @(posedge read_clk)
    if (!read_flush && read_empty != (write_bin_r == read_bin))
      $error("async_fifo: registered empty flag differs from the pointers");
`endif

endmodule
