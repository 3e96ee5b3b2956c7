// ============================================================================
// dcca.sv : ECP5 primary clock buffer with glitchless enable
// ============================================================================
`timescale 1ps / 1ps

module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  logic enable;

  // The enable changes only while the clock is low
  initial enable = 1'b1;
  always @(negedge CLKI or negedge CE)
    if (!CLKI) enable <= CE;

  assign CLKO = CLKI & enable;

endmodule
