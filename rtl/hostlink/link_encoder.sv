// ============================================================================
// link_encoder.sv : 8b/10b encoder for one lane, split around the disparity
// ============================================================================

// The prepare half looks only at the byte and is registered by the caller.
// The finish half applies the running disparity, so the disparity loop is a
// single gate.
module link_encoder (
  input  logic [7:0]  data,
  input  logic        k,
  output logic [17:0] prepared,

  input  logic [17:0] finish_prepared,
  input  logic        rd_in,           // running disparity, 1 positive
  output logic [9:0]  code,            // bit 9 is a, sent first
  output logic        rd_out
);

  // ==========================================================================
  // Prepare
  // ==========================================================================
  // {table6, flip6, unbalanced6, alternate_low, alternate_high, k28}, the
  // 6b code in the negative-disparity column. The A7 forms of D.x.7 are
  // settled in the finish half.
  function automatic logic [10:0] prepare6(input logic control, input logic [4:0] x);
    logic [5:0] table6;
    logic       flip6;
    flip6 = 1'b1;
    unique case (x)
      5'd0:  table6 = 6'b100111;
      5'd1:  table6 = 6'b011101;
      5'd2:  table6 = 6'b101101;
      5'd3:  begin table6 = 6'b110001; flip6 = 1'b0; end
      5'd4:  table6 = 6'b110101;
      5'd5:  begin table6 = 6'b101001; flip6 = 1'b0; end
      5'd6:  begin table6 = 6'b011001; flip6 = 1'b0; end
      5'd7:  table6 = 6'b111000;
      5'd8:  table6 = 6'b111001;
      5'd9:  begin table6 = 6'b100101; flip6 = 1'b0; end
      5'd10: begin table6 = 6'b010101; flip6 = 1'b0; end
      5'd11: begin table6 = 6'b110100; flip6 = 1'b0; end
      5'd12: begin table6 = 6'b001101; flip6 = 1'b0; end
      5'd13: begin table6 = 6'b101100; flip6 = 1'b0; end
      5'd14: begin table6 = 6'b011100; flip6 = 1'b0; end
      5'd15: table6 = 6'b010111;
      5'd16: table6 = 6'b011011;
      5'd17: begin table6 = 6'b100011; flip6 = 1'b0; end
      5'd18: begin table6 = 6'b010011; flip6 = 1'b0; end
      5'd19: begin table6 = 6'b110010; flip6 = 1'b0; end
      5'd20: begin table6 = 6'b001011; flip6 = 1'b0; end
      5'd21: begin table6 = 6'b101010; flip6 = 1'b0; end
      5'd22: begin table6 = 6'b011010; flip6 = 1'b0; end
      5'd23: table6 = 6'b111010;
      5'd24: table6 = 6'b110011;
      5'd25: begin table6 = 6'b100110; flip6 = 1'b0; end
      5'd26: begin table6 = 6'b010110; flip6 = 1'b0; end
      5'd27: table6 = 6'b110110;
      5'd28: if (control) table6 = 6'b001111;
             else begin table6 = 6'b001110; flip6 = 1'b0; end
      5'd29: table6 = 6'b101110;
      5'd30: table6 = 6'b011110;
      default: table6 = 6'b101011;
    endcase
    // D.07 is balanced in both columns
    return {table6, flip6, flip6 && x != 5'd7,
            control || x == 5'd17 || x == 5'd18 || x == 5'd20,
            control || x == 5'd11 || x == 5'd13 || x == 5'd14,
            control && x == 5'd28};
  endfunction

  // {table4, flip4, unbalanced4, seven}, D.x.3 balanced in both columns
  function automatic logic [6:0] prepare4(input logic [2:0] y);
    logic [3:0] table4;
    logic       flip4;
    flip4 = 1'b1;
    unique case (y)
      3'd0: table4 = 4'b1011;
      3'd1: begin table4 = 4'b1001; flip4 = 1'b0; end
      3'd2: begin table4 = 4'b0101; flip4 = 1'b0; end
      3'd3: table4 = 4'b1100;
      3'd4: table4 = 4'b1101;
      3'd5: begin table4 = 4'b1010; flip4 = 1'b0; end
      3'd6: begin table4 = 4'b0110; flip4 = 1'b0; end
      default: table4 = 4'b1110;
    endcase
    return {table4, flip4, flip4 && y != 3'd3, y == 3'd7};
  endfunction

  // The 6b half is a table over {k, x} filled during elaboration. Written
  // as a case on the byte it mapped to five LUT levels, as a table to three.
  typedef logic [10:0] table6_t [64];

  function automatic table6_t fill6();
    table6_t entries;
    for (int i = 0; i < 64; i++)
      entries[i] = prepare6(i[5], i[4:0]);
    return entries;
  endfunction

  localparam table6_t TABLE6 = fill6();

  logic [10:0] part6;
  logic [6:0]  part4;
  logic        k28;

  assign part6 = TABLE6[{k, data[4:0]}];
  assign part4 = prepare4(data[7:5]);
  assign k28   = part6[0];

  // {table6, flip6, unbalanced6, table4, flip4, unbalanced4, seven,
  //  k28_balanced, alternate_low, alternate_high}
  assign prepared = {part6[10:3], part4, k28 && !part4[2], part6[2:1]};

  // ==========================================================================
  // Finish
  // ==========================================================================
  logic [5:0] p_table6;
  logic       p_flip6;
  logic       p_unbalanced6;
  logic [3:0] p_table4;
  logic       p_flip4;
  logic       p_unbalanced4;
  logic       p_seven;
  logic       p_k28_balanced;
  logic       p_alternate_low;
  logic       p_alternate_high;
  logic       rd6;
  logic [3:0] code4;
  logic       alternate;

  assign {p_table6, p_flip6, p_unbalanced6, p_table4, p_flip4, p_unbalanced4, p_seven,
          p_k28_balanced, p_alternate_low, p_alternate_high} = finish_prepared;

  assign rd6       = rd_in ^ p_unbalanced6;
  assign alternate = p_seven && (rd6 ? p_alternate_high : p_alternate_low);

  // K28 complements its balanced 3b/4b codes after a negative 6b part
  always_comb begin
    if (p_seven)
      code4 = (alternate ? 4'b0111 : 4'b1110) ^ {4{rd6}};
    else if (p_flip4)
      code4 = p_table4 ^ {4{rd6}};
    else
      code4 = p_table4 ^ {4{p_k28_balanced && !rd6}};
  end

  assign code   = {p_table6 ^ {6{p_flip6 && rd_in}}, code4};
  assign rd_out = rd6 ^ p_unbalanced4;

endmodule
