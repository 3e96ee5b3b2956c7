// ============================================================================
// eclksyncb.sv : ECP5 edge clock synchronizer with stop
// ============================================================================
`timescale 1ps / 1ps

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stop_first;
  logic stopped;

  // STOP passes two falling edges, so the output stops and restarts low and
  // never shortens a pulse
  initial begin
    stop_first = 1'b0;
    stopped    = 1'b0;
  end

  always @(negedge ECLKI) begin
    stop_first <= STOP;
    stopped    <= stop_first;
  end

  assign ECLKO = ECLKI & ~stopped;

endmodule
