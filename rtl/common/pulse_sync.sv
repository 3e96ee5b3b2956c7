// ============================================================================
// pulse_sync.sv : single pulse across clocks, toggle handshake
// ============================================================================

// Pulses closer together than about three cycles of the slower clock merge.
// Users keep them apart or count them on the source side.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_q;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)
      src_toggle <= 1'b0;
    else if (src_pulse)
      src_toggle <= ~src_toggle;

  sync_bits u_sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .in  (src_toggle),
    .out (dst_toggle)
  );

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst)
      dst_toggle_q <= 1'b0;
    else
      dst_toggle_q <= dst_toggle;

  assign dst_pulse = dst_toggle ^ dst_toggle_q;

endmodule
