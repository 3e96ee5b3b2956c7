// ============================================================================
// gmac_tx_write.sv : core beats to TX buffer entries
// ============================================================================

// TX buffer entries are {code[1:0], data[15:0]}, data[7:0] the earlier byte:
//   MID        two bytes, frame continues
//   LAST_EVEN  last two bytes, good FCS
//   LAST_ODD   last byte in data[7:0], good FCS
//   LAST_BAD   inverted FCS, data[8] set when data[7:0] is a last byte
// An even-length frame with an inverted FCS takes one extra entry (a MID
// word, then LAST_BAD without a byte), which costs the core one cycle.
module gmac_tx_write
  import ie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  beat_t       beat,

  output logic        push,
  output logic [17:0] push_data,
  input  logic        full,
  input  logic        write_flush
);

  localparam logic [1:0] CODE_MID       = 2'd0;
  localparam logic [1:0] CODE_LAST_EVEN = 2'd1;
  localparam logic [1:0] CODE_LAST_ODD  = 2'd2;
  localparam logic [1:0] CODE_LAST_BAD  = 2'd3;

  logic aligned;
  logic marker_pending;
  logic accept;
  logic bad;

  // After a flush the rest of the cut frame is dropped up to the next sop.
  assign beat_ready = !write_flush && !full && !marker_pending;
  assign accept     = beat_valid && beat_ready && (aligned || beat.sop);
  assign bad        = beat.status != BEAT_GOOD;

  always_comb begin
    push      = accept || (marker_pending && !full);
    push_data = {CODE_MID, beat.data};
    if (marker_pending)
      push_data = {CODE_LAST_BAD, 16'h0000};
    else if (beat.eop && !bad)
      push_data = {beat.odd ? CODE_LAST_ODD : CODE_LAST_EVEN, beat.data};
    else if (beat.eop && beat.odd)
      push_data = {CODE_LAST_BAD, 7'd0, 1'b1, beat.data[7:0]};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aligned        <= 1'b0;
      marker_pending <= 1'b0;
    end else if (write_flush) begin
      aligned        <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      if (marker_pending && !full)
        marker_pending <= 1'b0;
      if (accept) begin
        aligned <= 1'b1;
        if (beat.eop && bad && !beat.odd)
          marker_pending <= 1'b1;
      end
    end

endmodule
