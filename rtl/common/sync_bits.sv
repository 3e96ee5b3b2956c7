// ============================================================================
// sync_bits.sv : two-flop synchronizer for independent bits
// ============================================================================

module sync_bits #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* keep *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta <= RESET_VALUE;
      out  <= RESET_VALUE;
    end else begin
      meta <= in;
      out  <= meta;
    end

endmodule
