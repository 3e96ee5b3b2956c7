// ============================================================================
// iddrx1f.sv : ECP5 input DDR register, one bit pair per clock
// ============================================================================
`timescale 1ps / 1ps

// Q0 holds the bit sampled on a rising edge of SCLK and Q1 the bit sampled on
// the falling edge after it. Both appear together on the next rising edge.
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_sample;
  logic fall_sample;

  initial begin
    rise_sample = 1'b0;
    fall_sample = 1'b0;
    Q0          = 1'b0;
    Q1          = 1'b0;
  end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0          <= 1'b0;
      Q1          <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0          <= rise_sample;
      Q1          <= fall_sample;
    end

endmodule
