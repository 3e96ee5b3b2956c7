// ============================================================================
// bb.sv : ECP5 bidirectional buffer
// ============================================================================
`timescale 1ps / 1ps

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
