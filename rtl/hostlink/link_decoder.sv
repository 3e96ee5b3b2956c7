// ============================================================================
// link_decoder.sv : 8b/10b data decoder without error checks
// ============================================================================

// The receive lanes check code validity and disparity themselves, so this
// decoder only maps codes to bytes, and invalid codes give any value.
module link_decoder (
  input  logic [9:0] code,       // bit 9 is a, received first
  output logic [7:0] data,
  output logic       k
);

  // 6b/5b
  function automatic logic [4:0] decode6(input logic [5:0] code6);
    unique case (code6)
      6'b100111, 6'b011000: return 5'd0;
      6'b011101, 6'b100010: return 5'd1;
      6'b101101, 6'b010010: return 5'd2;
      6'b110001:            return 5'd3;
      6'b110101, 6'b001010: return 5'd4;
      6'b101001:            return 5'd5;
      6'b011001:            return 5'd6;
      6'b111000, 6'b000111: return 5'd7;
      6'b111001, 6'b000110: return 5'd8;
      6'b100101:            return 5'd9;
      6'b010101:            return 5'd10;
      6'b110100:            return 5'd11;
      6'b001101:            return 5'd12;
      6'b101100:            return 5'd13;
      6'b011100:            return 5'd14;
      6'b010111, 6'b101000: return 5'd15;
      6'b011011, 6'b100100: return 5'd16;
      6'b100011:            return 5'd17;
      6'b010011:            return 5'd18;
      6'b110010:            return 5'd19;
      6'b001011:            return 5'd20;
      6'b101010:            return 5'd21;
      6'b011010:            return 5'd22;
      6'b111010, 6'b000101: return 5'd23;
      6'b110011, 6'b001100: return 5'd24;
      6'b100110:            return 5'd25;
      6'b010110:            return 5'd26;
      6'b110110, 6'b001001: return 5'd27;
      6'b001110, 6'b001111,
      6'b110000:            return 5'd28;
      6'b101110, 6'b010001: return 5'd29;
      6'b011110, 6'b100001: return 5'd30;
      6'b101011, 6'b010100: return 5'd31;
      default:              return 5'd0;
    endcase
  endfunction

  // 4b/3b
  function automatic logic [2:0] decode4(input logic [3:0] code4);
    unique case (code4)
      4'b1011, 4'b0100: return 3'd0;
      4'b1001:          return 3'd1;
      4'b0101:          return 3'd2;
      4'b1100, 4'b0011: return 3'd3;
      4'b1101, 4'b0010: return 3'd4;
      4'b1010:          return 3'd5;
      4'b0110:          return 3'd6;
      default:          return 3'd7;
    endcase
  endfunction

  // The tables are filled during elaboration and indexed as plain logic.
  // A case statement on the code would become a ROM, and synthesis would
  // move the caller's code register behind it, into the same cycle as the
  // caller's lane select.
  typedef logic [4:0] table6_t [64];
  typedef logic [2:0] table4_t [16];

  function automatic table6_t fill6();
    table6_t entries;
    for (int i = 0; i < 64; i++)
      entries[i] = decode6(6'(i));
    return entries;
  endfunction

  function automatic table4_t fill4();
    table4_t entries;
    for (int i = 0; i < 16; i++)
      entries[i] = decode4(4'(i));
    return entries;
  endfunction

  // 6b codes of x = 23, 27, 29 and 30, which form K.x.7 with 0111 or 1000
  function automatic logic [63:0] fill_k7();
    logic [63:0] mask;
    for (int i = 0; i < 64; i++)
      mask[i] = decode6(6'(i)) inside {5'd23, 5'd27, 5'd29, 5'd30};
    return mask;
  endfunction

  localparam table6_t     TABLE6 = fill6();
  localparam table4_t     TABLE4 = fill4();
  localparam logic [63:0] K7     = fill_k7();

  logic [5:0] code6;
  logic [3:0] code4;
  logic [4:0] x;
  logic [2:0] y;

  assign code6 = code[9:4];
  assign code4 = code[3:0];
  assign x     = TABLE6[code6];

  // K28 after a negative 6b part carries complemented codes. Both tables
  // are read and the compare only selects, which keeps y three LUTs deep.
  assign y = (code6 == 6'b110000) ? TABLE4[~code4] : TABLE4[code4];

  // Taken from the code bits, not from x, to keep it three LUTs deep
  assign k = code6 == 6'b001111 || code6 == 6'b110000 ||
             ((code4 == 4'b0111 || code4 == 4'b1000) && K7[code6]);

  assign data = {y, x};

endmodule
