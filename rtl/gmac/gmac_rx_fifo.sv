// ============================================================================
// gmac_rx_fifo.sv : RX frame FIFO in block RAM, two clocks
// ============================================================================

// The common async_fifo reads its storage combinationally and so cannot use
// block RAM. This FIFO keeps the same Gray-pointer crossing and reset rules
// (either side's reset flushes both) around a registered-read ram_sdp, with a
// two-register prefetch on the read side. The receive clock comes from the
// PHY and can stop, so the write side answers the read side's reset and the
// read side waits for that answer.
//
// Entries pushed while hold is high stay unpublished, and rewind drops them
// again. The published pointer then catches up one entry at a time, so it
// never changes by more than one Gray step.
module gmac_rx_fifo #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 2048
) (
  input  logic                   write_clk,
  input  logic                   write_rst,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   hold,
  input  logic                   rewind,
  output logic [$clog2(DEPTH):0] write_level,
  output logic                   write_flush,

  input  logic                   read_clk,
  input  logic                   read_rst,
  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic                   pop_valid,
  output logic                   read_flush,
  output logic [$clog2(DEPTH):0] read_level
);

  localparam int AW = $clog2(DEPTH);

  typedef logic [AW:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t bin);
    return bin ^ (bin >> 1);
  endfunction

  // Each bit is its own XOR reduction, which keeps the conversion two LUTs
  // deep instead of a ripple through all bits.
  function automatic pointer_t to_bin(input pointer_t gray);
    pointer_t bin;
    for (int i = 0; i <= AW; i++)
      bin[i] = ^(gray >> i);
    return bin;
  endfunction

  // ==========================================================================
  // Reset crossing
  // ==========================================================================
  logic read_in_reset_w;
  logic write_in_reset_r;

  // Each side's reset level crosses from a flip-flop of its own
  logic write_rst_level;
  logic read_rst_level;
  logic write_clear;
  logic read_clear;

  sync_bits #(.RESET_VALUE(1'b1)) u_read_reset_to_write (
    .clk (write_clk), .rst (write_rst), .in (read_rst_level), .out (read_in_reset_w)
  );

  sync_bits #(.RESET_VALUE(1'b0)) u_write_reset_to_read (
    .clk (read_clk), .rst (read_rst), .in (write_rst_level), .out (write_in_reset_r)
  );

  reset_handshake #(.ANSWER(1'b1)) u_write_handshake (
    .clk       (write_clk),
    .rst       (write_rst),
    .far_reset (read_in_reset_w),
    .level     (write_rst_level),
    .clear     (write_clear)
  );

  reset_handshake #(.WAIT(1'b1)) u_read_handshake (
    .clk       (read_clk),
    .rst       (read_rst),
    .far_reset (write_in_reset_r),
    .level     (read_rst_level),
    .clear     (read_clear)
  );

  // The writer registers its flush as data. The read flush leaves as a
  // flip-flop that the clear sets, so the core reset reaches only reset pins,
  // and it ends a cycle after the clear, while the FIFO still shows empty.
  assign write_flush = write_clear;

  always_ff @(posedge read_clk or posedge read_clear)
    if (read_clear)
      read_flush <= 1'b1;
    else
      read_flush <= 1'b0;

  // ==========================================================================
  // Write side
  // ==========================================================================
  pointer_t write_ptr;
  pointer_t write_next;
  pointer_t start_ptr;
  pointer_t commit_ptr;
  pointer_t limit;
  pointer_t commit_gray;
  pointer_t read_gray_w;
  pointer_t read_bin_w;
  logic     write_enable;

  // Full is registered one entry early, so it stays safe with a push in the
  // cycle it is computed in. A flush holds the pointers in reset, so it
  // needs no term in the write enable.
  logic full_early;

  assign write_level  = write_ptr - read_bin_w;
  assign write_enable = push && !full_early && !rewind;

  always_ff @(posedge write_clk or posedge write_clear)
    if (write_clear)
      full_early <= 1'b0;
    else
      full_early <= write_level >= pointer_t'(DEPTH - 1);

  always_comb begin
    write_next = write_ptr;
    if (rewind)
      write_next = start_ptr;
    else if (write_enable)
      write_next = write_ptr + 1'b1;
  end

  // The published pointer is compared in one cycle and stepped in the next,
  // so it catches up at one entry every two cycles, which is the rate of the
  // writer. The limit is one cycle late. That is safe because hold rises
  // before the first push of a frame and stays up through its rewind.
  logic commit_step;
  logic commit_behind;

  always_ff @(posedge write_clk or posedge write_clear)
    if (write_clear) begin
      limit         <= '0;
      commit_ptr    <= '0;
      commit_step   <= 1'b0;
      commit_behind <= 1'b0;
    end else begin
      limit       <= hold ? start_ptr : write_ptr;
      commit_step <= !commit_step;
      if (commit_step) begin
        commit_ptr    <= commit_ptr + pointer_t'(commit_behind);
        commit_behind <= 1'b0;
      end else
        commit_behind <= commit_ptr != limit;
    end

  always_ff @(posedge write_clk or posedge write_clear)
    if (write_clear) begin
      write_ptr   <= '0;
      start_ptr   <= '0;
      commit_gray <= '0;
      read_bin_w  <= '0;
    end else begin
      write_ptr   <= write_next;
      commit_gray <= to_gray(commit_ptr);
      read_bin_w  <= to_bin(read_gray_w);
      if (!hold)
        start_ptr <= write_next;
    end

  // ==========================================================================
  // Storage
  // ==========================================================================
  pointer_t         read_ptr;
  logic             fetch;
  logic [WIDTH-1:0] ram_data;

  ram_sdp #(.WIDTH(WIDTH), .DEPTH(DEPTH), .SAME_CLOCK(1'b0)) u_ram (
    .write_clk    (write_clk),
    .write_enable (write_enable),
    .write_addr   (write_ptr[AW-1:0]),
    .write_data   (push_data),
    .read_clk     (read_clk),
    .read_enable  (fetch),
    .read_addr    (read_ptr[AW-1:0]),
    .read_data    (ram_data)
  );

  // ==========================================================================
  // Pointer crossing
  // ==========================================================================
  pointer_t read_gray;
  pointer_t commit_gray_r;

  sync_bits #(.WIDTH(AW + 1)) u_read_ptr_to_write (
    .clk (write_clk), .rst (write_clear), .in (read_gray), .out (read_gray_w)
  );

  sync_bits #(.WIDTH(AW + 1)) u_commit_ptr_to_read (
    .clk (read_clk), .rst (read_clear), .in (commit_gray), .out (commit_gray_r)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================
  pointer_t write_bin_r;
  logic     ram_valid;
  logic     move;

  assign move  = ram_valid && (!pop_valid || pop);
  assign fetch = write_bin_r != read_ptr && (!ram_valid || move);

  always_ff @(posedge read_clk or posedge read_clear)
    if (read_clear) begin
      write_bin_r <= '0;
      read_ptr    <= '0;
      read_gray   <= '0;
      ram_valid   <= 1'b0;
      pop_valid   <= 1'b0;
    end else begin
      write_bin_r <= to_bin(commit_gray_r);
      if (fetch) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
      end
      if (fetch)
        ram_valid <= 1'b1;
      else if (move)
        ram_valid <= 1'b0;
      if (move)
        pop_valid <= 1'b1;
      else if (pop)
        pop_valid <= 1'b0;
    end

  always_ff @(posedge read_clk)
    if (move)
      pop_data <= ram_data;

  // Committed entries not yet fetched
  always_ff @(posedge read_clk or posedge read_clear)
    if (read_clear)
      read_level <= '0;
    else
      read_level <= write_bin_r - read_ptr;

`ifndef SYNTHESIS
  always_ff @(posedge read_clk)
    if (read_flush != read_clear && (ram_valid || pop_valid))
      $error("gmac_rx_fifo: registered read flush differs from the clear with an entry out");
`endif

endmodule
