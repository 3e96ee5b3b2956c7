// ============================================================================
// pi_guard.sv : format 1 guard CRC-16, two bytes per cycle
// ============================================================================

module pi_guard
  import ie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        restart,
  input  logic [15:0] data,
  output logic [15:0] guard
);

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      if (next[15] ^ value[i])
        next = {next[14:0], 1'b0} ^ GUARD_POLY;
      else
        next = {next[14:0], 1'b0};
    end
    return next;
  endfunction

  // data[7:0] is the earlier byte on the wire
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] value);
    return crc_byte(crc_byte(crc, value[7:0]), value[15:8]);
  endfunction

  // Taps of each guard bit on the old guard and the data. The CRC is linear,
  // so each bit is written as one parity, which maps to a balanced tree
  // rather than the bit-serial chain of the loop.
  typedef logic [15:0][31:0] taps_t;

  function automatic taps_t crc_taps();
    taps_t       taps;
    logic [15:0] column;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      column = i < 16 ? crc_word(16'(1) << i, 16'h0000) : crc_word(16'h0000, 16'(1) << (i - 16));
      for (int j = 0; j < 16; j++)
        taps[j][i] = column[j];
    end
    return taps;
  endfunction

  localparam taps_t TAPS = crc_taps();

  logic [31:0] crc_in;
  logic [15:0] guard_next;

  assign crc_in = {data, restart ? 16'h0000 : guard};

  always_comb
    for (int j = 0; j < 16; j++)
      guard_next[j] = ^(crc_in & TAPS[j]);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      guard <= '0;
    else if (enable)
      guard <= guard_next;

`ifndef SYNTHESIS
  always @(posedge clk or posedge rst)
    if (!rst && enable && guard_next != crc_word(restart ? 16'h0000 : guard, data))
      $fatal(1, "pi_guard: parity form differs from the bitwise CRC");
`endif

endmodule
