// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_async,
  output logic rst
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge rst_async)
    if (rst_async)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule
