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
  always_ff @(posedge clk or posedge rst)
    if (rst)
      guard <= '0;
    else if (enable)
      guard <= crc_byte(crc_byte(restart ? 16'h0000 : guard, data[7:0]), data[15:8]);

endmodule
