// ============================================================================
// value_sync.sv : slowly changing value sent to another clock
// ============================================================================

// The source copies its value into a holding register and toggles a strobe
// one cycle later, every 16 source cycles whether the value changed or not.
// The destination takes the holding register a cycle after it sees the
// strobe change, and the register then stays stable for 15 more source
// cycles. The repeat lets a destination whose clock stopped, or which was
// reset, take the current value within 16 source cycles of running again,
// where a single strobe per change could merge with the next and be lost.
// The destination holds 0 from its reset until its first strobe.
module value_sync #(
  parameter int WIDTH = 48
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value
);

  // ==========================================================================
  // Source
  // ==========================================================================
  logic [3:0]       refresh;
  logic [WIDTH-1:0] held;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)
      refresh <= '0;
    else
      refresh <= refresh + 1'b1;

  // No reset, so a source reset never changes the register under a load
  always_ff @(posedge src_clk)
    if (refresh == 4'd6)
      held <= src_value;

  // ==========================================================================
  // Destination
  // ==========================================================================
  logic             arrived;
  logic             take;
  logic [WIDTH-1:0] held_sync;

  pulse_sync u_strobe (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_pulse (refresh == 4'd7),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_pulse (arrived)
  );

  sync_bits #(.WIDTH(WIDTH)) u_value (
    .clk (dst_clk), .rst (dst_rst), .in (held), .out (held_sync)
  );

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      take      <= 1'b0;
      dst_value <= '0;
    end else begin
      take <= arrived;
      if (take)
        dst_value <= held_sync;
    end

endmodule
