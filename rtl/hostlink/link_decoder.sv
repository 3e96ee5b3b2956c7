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

  logic [5:0] code6;
  logic [3:0] code4;
  logic [3:0] code4_k28;
  logic [4:0] x;
  logic [2:0] y;

  assign code6 = code[9:4];
  assign code4 = code[3:0];

  // 6b/5b
  always_comb begin
    unique case (code6)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110, 6'b001111,
      6'b110000:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      default:              x = 'x;
    endcase
  end

  // 4b/3b, K28 after a negative 6b part carries complemented codes
  assign code4_k28 = (code6 == 6'b110000) ? ~code4 : code4;

  always_comb begin
    unique case (code4_k28)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
  end

  assign k = code6 == 6'b001111 || code6 == 6'b110000 ||
             ((code4 == 4'b0111 || code4 == 4'b1000) &&
              (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30));

  assign data = {y, x};

endmodule
