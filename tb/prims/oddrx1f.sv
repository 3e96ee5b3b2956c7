// ============================================================================
// oddrx1f.sv : ECP5 output DDR register, one bit pair per clock
// ============================================================================
`timescale 1ps / 1ps

// The pair taken on a rising edge of SCLK leaves at once, D0 while SCLK is
// high and D1 while it is low.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high_bit;
  logic low_bit;

  initial begin
    high_bit = 1'b0;
    low_bit  = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_bit <= 1'b0;
      low_bit  <= 1'b0;
    end else begin
      high_bit <= D0;
      low_bit  <= D1;
    end

  assign Q = RST ? 1'b0 : SCLK ? high_bit : low_bit;

endmodule
