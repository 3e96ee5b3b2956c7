// ============================================================================
// oddrx2f.sv : ECP5 output DDR register, four bits per clock
// ============================================================================
`timescale 1ps / 1ps

// The word taken on a rising edge of SCLK leaves on the four ECLK edges that
// follow that edge, D0 first. SCLK comes from ECLK through CLKDIVF and shares
// its edge times, so the word is loaded only at an ECLK edge later than the
// SCLK edge that took it.
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic   [3:0] word;
  logic   [3:0] shift;
  longint       word_time;
  bit           pending;
  int           position;

  initial begin
    word      = '0;
    shift     = '0;
    word_time = -1;
    pending   = 1'b0;
    position  = 4;
    Q         = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      pending = 1'b0;
    end else begin
      word      = {D3, D2, D1, D0};
      word_time = $time;
      pending   = 1'b1;
    end

  always @(ECLK)
    if (RST) begin
      Q        = 1'b0;
      position = 4;
    end else begin
      if (pending && word_time < $time) begin
        shift    = word;
        position = 0;
        pending  = 1'b0;
      end
      if (position < 4) begin
        Q = shift[position];
        position++;
      end else
        Q = 1'b0;
    end

endmodule
