// ============================================================================
// link_crc16.sv : CRC-16 of a link control word
// ============================================================================

// Polynomial 0x1021, initial value 0xFFFF, most significant bit of each byte
// first. Byte 0 sits in bits 7:0. Each output bit is the parity of a fixed
// set of data bits, found at elaboration, plus the effect of the initial
// value.
module link_crc16 (
  input  logic [71:0] data,
  output logic [15:0] crc
);

  typedef logic [71:0] row_t;
  typedef row_t [15:0] matrix_t;

  function automatic logic [15:0] serial(input logic [71:0] bits, input logic [15:0] start);
    logic [15:0] value;
    value = start;
    for (int byte_index = 0; byte_index < 9; byte_index++)
      for (int bit_index = 7; bit_index >= 0; bit_index--)
        value = {value[14:0], 1'b0} ^
                ((value[15] ^ bits[8*byte_index + bit_index]) ? 16'h1021 : 16'd0);
    return value;
  endfunction

  function automatic matrix_t build();
    matrix_t     matrix;
    logic [15:0] value;
    for (int j = 0; j < 72; j++) begin
      value = serial(72'd1 << j, 16'd0);
      for (int i = 0; i < 16; i++)
        matrix[i][j] = value[i];
    end
    return matrix;
  endfunction

  localparam matrix_t     MATRIX  = build();
  localparam logic [15:0] INITIAL = serial(72'd0, 16'hFFFF);

  always_comb
    for (int i = 0; i < 16; i++)
      crc[i] = ^(data & MATRIX[i]) ^ INITIAL[i];

endmodule
