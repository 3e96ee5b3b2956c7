// ============================================================================
// reset_launch.sv : a reset level registered for its crossing
// ============================================================================

// A reset level that another clock samples leaves from a flip-flop of its
// own, whose only load is the far side's synchronizer. The placer can then
// put it beside that synchronizer instead of at the root of a wide reset
// net. The level asserts with the reset and releases one edge after it. The
// flip-flop is kept apart from others of the same clock and reset, because a
// merged copy would bring back the shared net.
module reset_launch (
  input  logic clk,
  input  logic rst,
  output logic level
);

  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst)
      level <= 1'b1;
    else
      level <= 1'b0;

endmodule
