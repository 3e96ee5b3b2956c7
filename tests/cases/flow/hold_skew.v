// ============================================================================
// hold_skew.v : register pair for the hold check, capture clock skewable
// ============================================================================
module hold_skew (
  input  wire clk,
  input  wire data_in,
  input  wire enable,
  output wire data_out
);

  // --------------------------------------------------------------------------
  // Capture clock
  // --------------------------------------------------------------------------
  wire clk_capture;

`ifndef DELAY_STAGES
  `define DELAY_STAGES 6
`endif

`ifdef FABRIC_CLOCK
  // A chain of LUTs and their fabric routes delays the capture clock by
  // nanoseconds, far more than the one direct route from launch to capture.
  wire [`DELAY_STAGES:0] clk_chain;

  assign clk_chain[0] = clk;

  genvar stage;
  generate
    for (stage = 0; stage < `DELAY_STAGES; stage = stage + 1) begin : g_delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) u_delay (
        .A (clk_chain[stage]), .B (1'b0), .C (1'b0), .D (1'b0), .Z (clk_chain[stage + 1])
      );
    end
  endgenerate

  assign clk_capture = clk_chain[`DELAY_STAGES];
`else
  assign clk_capture = clk;
`endif

  // --------------------------------------------------------------------------
  // Launch and capture
  // --------------------------------------------------------------------------
  reg launch;
  reg capture;

  always @(posedge clk)
    launch <= data_in;

  always @(posedge clk_capture)
    capture <= launch;

  // --------------------------------------------------------------------------
  // Counter, distributed RAM and block RAM on the same clock
  // --------------------------------------------------------------------------
  reg [7:0] count;

  always @(posedge clk)
    if (!data_in)
      count <= 8'd0;
    else if (enable)
      count <= count + 8'd1;

  reg [3:0] small [0:15];
  reg [3:0] small_q;

  always @(posedge clk) begin
    if (enable)
      small[count[3:0]] <= count[7:4];
    small_q <= small[count[7:4]];
  end

  reg [7:0] table_ram [0:511];
  reg [7:0] table_q;

  always @(posedge clk) begin
    if (enable)
      table_ram[{count, data_in}] <= count;
    table_q <= table_ram[{count[6:0], launch, capture}];
  end

  reg result;

  always @(posedge clk)
    result <= ^table_q ^ ^small_q ^ capture;

  assign data_out = result;

endmodule
