// ============================================================================
// gmac_rx_read.sv : RX FIFO entries to core beats
// ============================================================================

module gmac_rx_read
  import ie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [17:0] entry,
  input  logic        entry_valid,
  input  logic        read_flush,
  output logic        pop,

  output logic        beat_valid,
  input  logic        beat_ready,
  output beat_t       beat,

  output logic        cut_by_reset
);

  logic in_frame;
  logic cutting;

  // A receive reset flushes the FIFO under a frame the core has started, so
  // the frame is closed here with a CUT beat.
  assign cutting = read_flush && in_frame;

  always_comb begin
    beat.data   = entry[15:0];
    beat.sop    = !in_frame;
    beat.eop    = entry[17:16] != 2'd0;
    beat.odd    = entry[17];
    beat.status = entry[17:16] == 2'd3 ? beat_status_e'(entry[9:8]) : BEAT_GOOD;
    if (entry[17:16] == 2'd3)
      beat.data[15:8] = 8'h00;
    if (cutting) begin
      beat.data   = '0;
      beat.sop    = 1'b0;
      beat.eop    = 1'b1;
      beat.odd    = 1'b1;
      beat.status = BEAT_CUT;
    end
  end

  assign beat_valid   = cutting || entry_valid;
  assign pop          = !cutting && entry_valid && beat_ready;
  assign cut_by_reset = cutting && beat_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      in_frame <= 1'b0;
    else if (beat_valid && beat_ready)
      in_frame <= !beat.eop;

endmodule
