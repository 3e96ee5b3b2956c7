// ============================================================================
// delayf.sv : ECP5 input delay line with dynamic tap control
// ============================================================================
`timescale 1ps / 1ps

// The delay is INTRINSIC_PS plus TAP_PS for each of the 128 taps. LOADN low
// loads DEL_VALUE. Each falling edge of MOVE steps one tap, DIRECTION 0 to a
// longer delay and 1 to a shorter one. A step past either end leaves the tap
// where it is and raises CFLAG, which falls at the next step that moves the
// tap or at LOADN.
module DELAYF #(
  parameter string DEL_MODE     = "USER_DEFINED",
  parameter int    DEL_VALUE    = 0,
  parameter int    TAP_PS       = 25,
  parameter int    INTRINSIC_PS = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam int LAST_TAP = 127;

  int tap;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF %m: DEL_MODE %s is not modelled", DEL_MODE);
    tap   = DEL_VALUE;
    CFLAG = 1'b0;
    Z     = 1'b0;
  end

  always @(negedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      tap   = DEL_VALUE;
      CFLAG = 1'b0;
    end else if (!DIRECTION) begin
      if (tap == LAST_TAP) CFLAG = 1'b1;
      else begin
        tap++;
        CFLAG = 1'b0;
      end
    end else begin
      if (tap == 0) CFLAG = 1'b1;
      else begin
        tap--;
        CFLAG = 1'b0;
      end
    end
  end

  // transport delay, every edge kept
  always @(A) Z <= #(INTRINSIC_PS + tap * TAP_PS) A;

endmodule
