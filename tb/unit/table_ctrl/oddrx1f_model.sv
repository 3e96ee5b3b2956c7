// ============================================================================
// oddrx1f_model.sv : ODDRX1F model for the table_ctrl smoke test
// ============================================================================

// Both inputs are taken at the rising edge; D0 drives the pin while SCLK is
// high and D1 while it is low.
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high_value;
  logic low_value;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      high_value <= 1'b0;
      low_value  <= 1'b0;
    end else begin
      high_value <= D0;
      low_value  <= D1;
    end

  assign Q = SCLK ? high_value : low_value;

endmodule
