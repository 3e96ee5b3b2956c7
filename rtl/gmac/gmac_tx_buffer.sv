// ============================================================================
// gmac_tx_buffer.sv : TX frame buffer in block RAM, core clock
// ============================================================================

// Frames are released to the transmitter one at a time, once the frame is
// complete or START_LEVEL entries of it are buffered. A released frame then
// leaves at up to one entry per core cycle, which is 150 MB/s against the
// 125 MB/s of the wire. The block RAM stays in the core clock, where its
// clock-to-output time fits.
module gmac_tx_buffer #(
  parameter int DEPTH       = 2048,
  parameter int START_LEVEL = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        push,
  input  logic [17:0] push_data,
  output logic        full,

  output logic        out_valid,
  output logic [17:0] out_data,
  input  logic        out_ready
);

  localparam int AW = $clog2(DEPTH);

  typedef logic [AW:0] pointer_t;

  // ==========================================================================
  // Storage
  // ==========================================================================
  pointer_t    write_ptr;
  pointer_t    read_ptr;
  pointer_t    out_count;
  pointer_t    level;
  pointer_t    ends_written;
  pointer_t    ends_out;
  logic        write_enable;
  logic        fetch;
  logic        move;
  logic        take;
  logic        ram_valid;
  logic        head_valid;
  logic [17:0] ram_data;

  // Full is registered from the level a cycle before and set one entry
  // early, so the writer's ready comes from registers. The buffer can then
  // refuse a push with DEPTH - 1 entries held, and never takes more than
  // DEPTH.
  logic full_early;

  assign level        = write_ptr - out_count;
  assign full         = flush || full_early;
  assign write_enable = push && !full;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      full_early <= 1'b0;
    else if (flush)
      full_early <= 1'b0;
    else
      full_early <= level >= pointer_t'(DEPTH - 1);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && write_enable && level >= pointer_t'(DEPTH))
      $error("gmac_tx_buffer: write into a full buffer");
`endif

  ram_sdp #(.WIDTH(18), .DEPTH(DEPTH)) u_ram (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_ptr[AW-1:0]),
    .write_data   (push_data),
    .read_clk     (clk),
    .read_enable  (fetch),
    .read_addr    (read_ptr[AW-1:0]),
    .read_data    (ram_data)
  );

  // ==========================================================================
  // Prefetch and release
  // ==========================================================================
  logic released;
  logic start;

  assign take  = out_valid && out_ready;
  assign move  = ram_valid && (!head_valid || take);
  assign fetch = write_ptr != read_ptr && (!ram_valid || move);
  assign start = !released && (ends_written != ends_out || level >= pointer_t'(START_LEVEL));

  assign out_valid = head_valid && released;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      out_count    <= '0;
      ends_written <= '0;
      ends_out     <= '0;
      ram_valid    <= 1'b0;
      head_valid   <= 1'b0;
      released     <= 1'b0;
    end else if (flush) begin
      write_ptr    <= '0;
      read_ptr     <= '0;
      out_count    <= '0;
      ends_written <= '0;
      ends_out     <= '0;
      ram_valid    <= 1'b0;
      head_valid   <= 1'b0;
      released     <= 1'b0;
    end else begin
      if (write_enable) begin
        write_ptr <= write_ptr + 1'b1;
        if (push_data[17:16] != 2'd0)
          ends_written <= ends_written + 1'b1;
      end
      if (fetch)
        read_ptr <= read_ptr + 1'b1;
      if (fetch)
        ram_valid <= 1'b1;
      else if (move)
        ram_valid <= 1'b0;
      if (move)
        head_valid <= 1'b1;
      else if (take)
        head_valid <= 1'b0;
      if (take) begin
        out_count <= out_count + 1'b1;
        if (out_data[17:16] != 2'd0)
          ends_out <= ends_out + 1'b1;
      end
      if (take && out_data[17:16] != 2'd0)
        released <= 1'b0;
      else if (start)
        released <= 1'b1;
    end

  always_ff @(posedge clk)
    if (move)
      out_data <= ram_data;

endmodule
