// ============================================================================
// soc_link_pkg.sv : host link codes, checks and packets for the SoC model
// ============================================================================
package soc_link_pkg;

  localparam int LANES = 12;

  // ==========================================================================
  // Control symbols and word kinds
  // ==========================================================================
  localparam logic [7:0] SYMBOL_COM = 8'hBC;    // K28.5
  localparam logic [7:0] SYMBOL_IDL = 8'h7C;    // K28.3
  localparam logic [7:0] SYMBOL_STP = 8'hFB;    // K27.7
  localparam logic [7:0] SYMBOL_SDP = 8'h5C;    // K28.2
  localparam logic [7:0] SYMBOL_END = 8'hFD;    // K29.7
  localparam logic [7:0] SYMBOL_PAD = 8'hF7;    // K23.7

  localparam logic [7:0] TS1_SYMBOL = 8'h4A;    // D10.2
  localparam logic [7:0] TS2_SYMBOL = 8'h45;    // D5.2

  localparam logic [7:0] WORD_ACK    = 8'h00;
  localparam logic [7:0] WORD_NAK    = 8'h10;
  localparam logic [7:0] WORD_UPDATE = 8'h20;
  localparam logic [7:0] WORD_INIT   = 8'h30;

  localparam logic [7:0] TLP_MWR  = 8'h01;
  localparam logic [7:0] TLP_MRD  = 8'h02;
  localparam logic [7:0] TLP_CPL  = 8'h03;
  localparam logic [7:0] TLP_CPLE = 8'h04;

  localparam logic [7:0] CPL_GOOD        = 8'd0;
  localparam logic [7:0] CPL_UNSUPPORTED = 8'd1;
  localparam logic [7:0] CPL_NOT_READY   = 8'd2;
  localparam logic [7:0] CPL_ECC         = 8'd3;

  // Statuses of the model's own requests beyond the link's codes
  localparam logic [7:0] REQUEST_LINK_RESET = 8'hFE;
  localparam logic [7:0] REQUEST_TIMEOUT    = 8'hFF;

  typedef struct packed {
    logic [LANES-1:0]      k;
    logic [LANES-1:0][7:0] data;
  } column_t;

  typedef struct packed {
    logic       code_error;
    logic       disparity_error;
    logic       k;
    logic [7:0] value;
  } decoded_t;

  // ==========================================================================
  // 8b/10b code
  // ==========================================================================
  // Sub-block forms are written in transmission order (abcdei, fghj) for a
  // running disparity of -1, so the literal's most significant bit is sent
  // first. The symbol returned has bit a, the first sent, in bit 0.
  localparam logic [5:0] CODE_5B6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };
  localparam logic [5:0] CODE_K28_6B = 6'b001111;
  localparam logic [3:0] CODE_3B4B [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };
  localparam logic [3:0] CODE_A7 = 4'b0111;
  localparam logic [3:0] CODE_K_3B4B [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111
  };

  function automatic bit is_k_code(logic [7:0] value);
    return value inside {8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                         8'hF7, 8'hFB, 8'hFD, 8'hFE};
  endfunction

  function automatic int ones_count(logic [9:0] bits, int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += int'(bits[i]);
    return count;
  endfunction

  // Running disparity is 0 for -1 and 1 for +1
  function automatic logic [5:0] sub_block6(logic [5:0] minus_form, inout bit running,
                                            input bit flip_balanced);
    int disparity = 2 * ones_count({4'b0, minus_form}, 6) - 6;
    logic [5:0] form = minus_form;
    if (running && (disparity != 0 || flip_balanced)) form = ~minus_form;
    if (disparity != 0) running = !running;
    return form;
  endfunction

  function automatic logic [3:0] sub_block4(logic [3:0] minus_form, inout bit running,
                                            input bit flip_balanced);
    int disparity = 2 * ones_count({6'b0, minus_form}, 4) - 4;
    logic [3:0] form = minus_form;
    if (running && (disparity != 0 || flip_balanced)) form = ~minus_form;
    if (disparity != 0) running = !running;
    return form;
  endfunction

  function automatic logic [9:0] encode_8b10b(logic [7:0] value, bit k, inout bit running);
    logic [4:0] low  = value[4:0];
    logic [2:0] high = value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] sent_order;
    logic [9:0] symbol;
    bit         alternate;

    if (k && low == 5'd28) six = sub_block6(CODE_K28_6B, running, 1'b0);
    else                   six = sub_block6(CODE_5B6B[low], running, low == 5'd7);

    if (k) begin
      four = sub_block4(CODE_K_3B4B[high], running, 1'b1);
    end else begin
      alternate = high == 3'd7 && ((!running && low inside {5'd17, 5'd18, 5'd20})
                                   || (running && low inside {5'd11, 5'd13, 5'd14}));
      four = sub_block4(alternate ? CODE_A7 : CODE_3B4B[high], running, high == 3'd3);
    end

    sent_order = {six, four};
    for (int i = 0; i < 10; i++) symbol[i] = sent_order[9 - i];
    return symbol;
  endfunction

  // Decode table indexed by {running, symbol}
  typedef struct packed {
    logic       valid;
    logic       k;
    logic [7:0] value;
    logic       running_after;
  } decode_entry_t;

  function automatic void build_decode_table(ref decode_entry_t table_out [2048]);
    bit running;
    logic [9:0] symbol;
    for (int i = 0; i < 2048; i++) table_out[i] = '0;
    for (int start = 0; start < 2; start++) begin
      for (int value = 0; value < 256; value++) begin
        for (int k = 0; k < 2; k++) begin
          if (k == 1 && !is_k_code(value[7:0])) continue;
          running = start[0];
          symbol = encode_8b10b(value[7:0], k[0], running);
          table_out[{start[0], symbol}] = '{1'b1, k[0], value[7:0], running};
        end
      end
    end
  endfunction

  function automatic decoded_t decode_8b10b(const ref decode_entry_t table_in [2048],
                                            input logic [9:0] symbol, inout bit running);
    decode_entry_t entry = table_in[{running, symbol}];
    decode_entry_t other = table_in[{!running, symbol}];
    int disparity;
    if (entry.valid) begin
      running = entry.running_after;
      return '{1'b0, 1'b0, entry.k, entry.value};
    end
    if (other.valid) begin
      running = other.running_after;
      return '{1'b0, 1'b1, other.k, other.value};
    end
    disparity = 2 * ones_count(symbol, 10) - 10;
    if (disparity > 0) running = 1'b1;
    else if (disparity < 0) running = 1'b0;
    return '{1'b1, 1'b0, 1'b0, 8'h00};
  endfunction

  // ==========================================================================
  // CRCs
  // ==========================================================================
  function automatic logic [31:0] lcrc_32(const ref byte unsigned data [$], input int first,
                                          input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'b0, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] control_crc_16(logic [8:0][7:0] content);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < 9; i++) begin
      crc ^= {content[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    return crc;
  endfunction

  // ==========================================================================
  // Sequence and credit arithmetic
  // ==========================================================================
  function automatic logic [11:0] sequence_distance(logic [11:0] later, logic [11:0] earlier);
    return later - earlier;
  endfunction

  // A transmitter may use credit up to the limit, comparing over half the range
  function automatic bit credit_fits(int limit, int consumed, int need, int width);
    int modulus = 1 << width;
    int headroom = (limit - consumed - need) & (modulus - 1);
    return headroom < modulus / 2;
  endfunction

  // ==========================================================================
  // Packets
  // ==========================================================================
  // A packet's bytes run from the sequence field to the LCRC, without STP
  // and END.
  class link_packet;
    logic [11:0]  sequence_number;
    logic [7:0]   kind;
    logic [7:0]   tag;
    int           length;
    longint       address;
    int           offset;
    logic [7:0]   status;
    bit           last;
    byte unsigned payload [$];
    byte unsigned bytes [$];
    int           handle;

    function new();
      handle = -1;
    endfunction

    function void build(logic [11:0] number);
      logic [31:0] crc;
      sequence_number = number;
      bytes.delete();
      bytes.push_back({4'b0, number[11:8]});
      bytes.push_back(number[7:0]);
      bytes.push_back(kind);
      bytes.push_back(tag);
      bytes.push_back(length[15:8]);
      bytes.push_back(length[7:0]);
      if (kind == TLP_MWR || kind == TLP_MRD) begin
        for (int i = 7; i >= 0; i--) bytes.push_back(address[8*i +: 8]);
      end else begin
        bytes.push_back(offset[15:8]);
        bytes.push_back(offset[7:0]);
        bytes.push_back(status);
        bytes.push_back({7'b0, last});
        repeat (4) bytes.push_back(8'h00);
      end
      repeat (4) bytes.push_back(8'h00);
      foreach (payload[i]) bytes.push_back(payload[i]);
      crc = lcrc_32(bytes, 0, bytes.size());
      for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    endfunction

    // Parses bytes into the fields and returns 0 when the LCRC is bad
    function bit parse();
      logic [31:0] crc;
      logic [31:0] sent;
      int size = bytes.size();
      if (size < 22) return 1'b0;
      crc = lcrc_32(bytes, 0, size - 4);
      sent = {bytes[size-1], bytes[size-2], bytes[size-3], bytes[size-4]};
      sequence_number = {bytes[0][3:0], bytes[1]};
      kind = bytes[2];
      tag = bytes[3];
      length = {16'b0, bytes[4], bytes[5]};
      address = 0;
      for (int i = 0; i < 8; i++) address = (address << 8) | longint'(bytes[6 + i]);
      offset = {16'b0, bytes[6], bytes[7]};
      status = bytes[8];
      last = bytes[9][0];
      payload.delete();
      for (int i = 22 - 4; i < size - 4; i++) payload.push_back(bytes[i]);
      return crc == sent;
    endfunction

    function int column_count();
      return (bytes.size() + 2 + LANES - 1) / LANES;
    endfunction

    function int data_units();
      return (length + 15) / 16;
    endfunction
  endclass

endpackage
