// ============================================================================
// usrmclk.sv : ECP5 user access to the configuration clock pin
// ============================================================================
`timescale 1ps / 1ps

// The configuration clock pin has no port of the top level, so the pin is
// kept here as mclk for the flash model to reach by name.
module USRMCLK (
  input  logic USRMCLKI,
  input  logic USRMCLKTS
);

  wire mclk;

  assign mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
