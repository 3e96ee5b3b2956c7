// ============================================================================
// clkdivf.sv : ECP5 edge clock divider by two
// ============================================================================
`timescale 1ps / 1ps

// While RST is high the output is held low. The first rising edge of CLKI
// after its release raises CDIVX, so every rising edge of CDIVX falls on a
// rising edge of the edge clock. A rising ALIGNWD holds the output for one
// more edge clock cycle.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  logic align_seen;
  logic slip;

  initial begin
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF %m: DIV %s is not modelled", DIV);
    CDIVX      = 1'b0;
    align_seen = 1'b0;
    slip       = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX      <= 1'b0;
      align_seen <= 1'b0;
      slip       <= 1'b0;
    end else begin
      align_seen <= ALIGNWD;
      if (slip) slip  <= 1'b0;
      else      CDIVX <= ~CDIVX;
      if (ALIGNWD && !align_seen) slip <= 1'b1;
    end
  end

endmodule
