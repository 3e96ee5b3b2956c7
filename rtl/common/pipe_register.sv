// ============================================================================
// pipe_register.sv : one register stage without back-pressure
// ============================================================================

// KEEP 1 marks the register as one of several copies of the same value, one
// beside each unit that reads it. Synthesis merges registers with the same
// inputs, which would leave one register driving every copy's loads across
// the die; the keep attribute holds the copies apart.
module pipe_register #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter bit               KEEP        = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (KEEP) begin : g_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)
        out <= RESET_VALUE;
      else
        out <= in;
  end else begin : g_plain
    always_ff @(posedge clk or posedge rst)
      if (rst)
        out <= RESET_VALUE;
      else
        out <= in;
  end

endmodule
