// ============================================================================
// link_crc32.sv : LCRC-32 update over a whole number of bytes
// ============================================================================

// Reflected CRC-32 (polynomial 0x04C11DB7). Byte 0 of data sits in bits 7:0
// and goes first, least significant bit first. Each output bit is the parity
// of a fixed set of state and data bits, found at elaboration, so synthesis
// builds balanced trees. The update is linear, so a caller may split it into
// a data term and a state term.
module link_crc32 #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      state,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      next
);

  typedef logic [WIDTH+31:0] row_t;
  typedef row_t [31:0]       matrix_t;

  // Column j of the matrix is the serial update of input bit j alone
  function automatic matrix_t build();
    matrix_t     matrix;
    logic [31:0] crc;
    for (int i = 0; i < 32; i++)
      matrix[i] = '0;
    for (int j = 0; j < WIDTH + 32; j++) begin
      crc = (j < 32) ? (32'd1 << j) : 32'd0;
      for (int i = 0; i < WIDTH; i++)
        crc = (crc >> 1) ^ ((crc[0] ^ (i == j - 32)) ? 32'hEDB8_8320 : 32'd0);
      for (int i = 0; i < 32; i++)
        matrix[i][j] = crc[i];
    end
    return matrix;
  endfunction

  localparam matrix_t MATRIX = build();

  always_comb
    for (int i = 0; i < 32; i++)
      next[i] = ^({data, state} & MATRIX[i]);

endmodule
