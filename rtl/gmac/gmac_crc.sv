// ============================================================================
// gmac_crc.sv : Ethernet CRC-32, one byte per cycle
// ============================================================================

// Reflected form (polynomial 0xEDB88320), bit 0 of the byte enters first.
module gmac_crc (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  always_comb begin
    crc_out = crc_in;
    for (int i = 0; i < 8; i++)
      crc_out = (crc_out >> 1) ^ ((crc_out[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0);
  end

endmodule
