// ============================================================================
// stand_ins.sv : fabric stand-ins for I/O and clock cells, timing only
// ============================================================================

// nextpnr places DDR, delay and edge-clock cells only next to a pin, so an
// out-of-context run uses these instead. Each DDR cell is a fabric register
// on its system clock, which keeps the unit's own paths to and from the I/O
// boundary. The edge clock and the divided clock become one net, timed at
// the divided clock's target. These are never read by device synthesis.

module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= D;
      Q1 <= Q0;
    end

endmodule

module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic [1:0] word;

  always_ff @(posedge SCLK or posedge RST)
    if (RST)
      word <= '0;
    else
      word <= {D1, D0};

  assign Q = ^word;

endmodule

module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ECLK,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic [3:0] word;

  always_ff @(posedge SCLK or posedge RST)
    if (RST)
      word <= '0;
    else
      word <= ALIGNWD ? {word[0], word[3:1]} : {D, word[3:1]};

  assign {Q3, Q2, Q1, Q0} = word;

endmodule

module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ECLK,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  logic [3:0] word;

  always_ff @(posedge SCLK or posedge RST)
    if (RST)
      word <= '0;
    else
      word <= {D3, D2, D1, D0};

  assign Q = ^word;

endmodule

module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  assign Z     = A;
  assign CFLAG = LOADN & MOVE & DIRECTION;

endmodule

module ECLKSYNCB (
  input  logic ECLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic STOP,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic ECLKO
);

  assign ECLKO = ECLKI;

endmodule

module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic RST,
  input  logic ALIGNWD,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CDIVX
);

  assign CDIVX = CLKI;

endmodule

// A reset put onto the primary network stays a fabric net out of context,
// so its release is timed over general routing there
module DCCA (
  input  logic CLKI,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic CE,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic CLKO
);

  assign CLKO = CLKI;

endmodule

// The configuration clock cell has no pin of its own, so it stays
(* blackbox *)
module USRMCLK (
  input  logic USRMCLKI,
  input  logic USRMCLKTS
);
endmodule
