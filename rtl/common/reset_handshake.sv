// ============================================================================
// reset_handshake.sv : one side's reset exchange of a dual-clock FIFO
// ============================================================================

// A side whose far clock can stop (WAIT) keeps its level up after its reset
// until the far side has answered with its own level, and stays in clear
// until that answer falls again. A side whose own clock can stop (ANSWER)
// raises its level for as long as it sees the far level, so the answer only
// comes once it has been flushed. The far synchronizer of a WAIT side must
// reset to 0, or its reset value would pass for an answer.
module reset_handshake #(
  parameter bit WAIT   = 1'b0,
  parameter bit ANSWER = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic far_reset,  // far side's level through its synchronizer
  output logic level,      // to the far side's synchronizer only
  output logic clear
);

  logic waiting;

  if (WAIT) begin : g_wait
    always_ff @(posedge clk or posedge rst)
      if (rst)
        waiting <= 1'b1;
      else
        waiting <= waiting && !far_reset;
  end else begin : g_no_wait
    assign waiting = 1'b0;
  end

  // Kept apart from other flip-flops of the same clock and reset, because a
  // merged copy would put the crossing on a shared reset net
  (* keep *) always_ff @(posedge clk or posedge rst)
    if (rst)
      level <= 1'b1;
    else
      level <= (WAIT && waiting && !far_reset) || (ANSWER && far_reset);

  // Waiting falls only while the far level is up, so the clear has no gap
  assign clear = rst | waiting | far_reset;

`ifndef SYNTHESIS
  initial
    if (WAIT && ANSWER)
      $fatal(1, "reset_handshake: a side cannot both wait and answer");
`endif

endmodule
