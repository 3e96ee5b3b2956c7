// ============================================================================
// link_rx_words.sv : packet columns to 64-bit payload words
// ============================================================================

// The payload of a packet starts at lane 7 of its second column, so its
// words start at lanes 7, 3 and 11 in turn. From the third column on, every
// even column completes two words and every odd column one.
module link_rx_words (
  input  logic        clk,              // clk_core
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_data,
  input  logic        in_first,         // header column of a packet

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  logic [95:56] previous;
  logic [1:0]  column_index;            // 0 header, 1 payload start, 2 even, 3 odd
  logic        second_pending;
  logic [63:0] second_word;
  logic        accept;

  assign in_ready = !second_pending && (!out_valid || out_ready);
  assign accept   = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      column_index   <= '0;
      second_pending <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      if (out_valid && out_ready)
        out_valid <= 1'b0;

      if (second_pending && (!out_valid || out_ready)) begin
        out_valid      <= 1'b1;
        second_pending <= 1'b0;
      end

      if (accept) begin
        if (in_first)
          column_index <= 2'd1;
        else if (column_index == 2'd1 || column_index == 2'd3) begin
          column_index <= 2'd2;
          if (column_index == 2'd3)
            out_valid <= 1'b1;
        end else if (column_index == 2'd2) begin
          column_index   <= 2'd3;
          out_valid      <= 1'b1;
          second_pending <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk) begin
    if (second_pending && (!out_valid || out_ready))
      out_data <= second_word;

    if (accept) begin
      previous <= in_data[95:56];
      if (column_index == 2'd2) begin
        out_data    <= {in_data[23:0], previous[95:56]};
        second_word <= in_data[87:24];
      end else if (column_index == 2'd3) begin
        out_data <= {in_data[55:0], previous[95:88]};
      end
    end
  end

endmodule
