// ============================================================================
// usrmclk_model.sv : USRMCLK model for the table_ctrl smoke test
// ============================================================================

// The configuration clock pin has no port; the testbench reads pin below.
module USRMCLK (
  input  logic USRMCLKI,
  input  logic USRMCLKTS
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic pin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pin = USRMCLKTS ? 1'b0 : USRMCLKI;

endmodule
