// ============================================================================
// link_rx_lane.sv : one receive lane, delay, capture, alignment, checks
// ============================================================================

module link_rx_lane (
  input  logic        clk,              // clk_link_rx
  input  logic        eclk,             // eclk_link_rx
  input  logic        rst,
  input  logic        pin,

  input  logic        tap_load,         // pulse: delay back to tap 0
  input  logic        tap_move,         // pulse: one tap more delay

  input  logic        realign,          // follow the comma to a new bit phase
  output logic        code_valid,
  output logic [10:0] code,             // {error, 10-bit code with a first}
  output logic        misaligned,       // comma seen at another bit phase
  output logic        locked,

  input  logic        window_open,
  output logic        window_good,
  output logic [3:0]  phase
);

  localparam logic [9:0] COM_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COM_POSITIVE = 10'b1100000101;

  // ==========================================================================
  // Delay control
  // ==========================================================================
  logic [1:0] load_hold;
  logic [1:0] move_hold;
  logic       delayed;
  logic       delay_limit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      load_hold <= '0;
      move_hold <= '0;
    end else begin
      if (tap_load)
        load_hold <= 2'd2;
      else if (load_hold != 2'd0)
        load_hold <= load_hold - 2'd1;
      if (tap_move)
        move_hold <= 2'd2;
      else if (move_hold != 2'd0)
        move_hold <= move_hold - 2'd1;
    end

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) u_delay (
    .A         (pin),
    .LOADN     (load_hold == 2'd0),
    .MOVE      (move_hold != 2'd0),
    .DIRECTION (1'b0),
    .Z         (delayed),
    .CFLAG     (delay_limit)
  );

  // ==========================================================================
  // Capture
  // ==========================================================================
  logic [3:0]  captured;
  logic [15:0] history;
  logic [3:0]  position;

  IDDRX2F u_iddr (
    .D       (delayed),
    .SCLK    (clk),
    .ECLK    (eclk),
    .RST     (rst),
    .ALIGNWD (1'b0),
    .Q0      (captured[3]),
    .Q1      (captured[2]),
    .Q2      (captured[1]),
    .Q3      (captured[0])
  );

  // The oldest bit sits highest. The four newest bits have stream positions
  // position to position + 3, counted modulo one symbol.
  always_ff @(posedge clk)
    history <= {history[11:0], captured};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      position <= '0;
    else
      position <= (position >= 4'd6) ? position - 4'd6 : position + 4'd4;

  // ==========================================================================
  // Comma search and symbol selection
  // ==========================================================================
  // The search result is registered and acts one cycle later. Its bit phase
  // is absolute, so it is still valid then. The emit offset is
  // mod10(phase + 10 - position), kept in a register. A comma taken in
  // candidate j gives offset j + 2 two cycles later, whether or not the
  // phase changes.
  logic [9:0] candidate [4];
  logic [3:0] comma_at;
  logic       comma_found;
  logic [3:0] comma_phase;
  logic [1:0] comma_slot;
  logic [3:0] emit_offset;
  logic [9:0] raw;
  logic       raw_valid;
  logic       realigned;

  function automatic logic [3:0] mod10(input logic [4:0] value);
    return (value >= 5'd10) ? 4'(value - 5'd10) : value[3:0];
  endfunction

  always_comb
    for (int j = 0; j < 4; j++) begin
      candidate[j] = history[12-j -: 10];
      comma_at[j]  = candidate[j][9:3] == 7'b0011111 || candidate[j][9:3] == 7'b1100000;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      comma_found <= 1'b0;
    else
      comma_found <= comma_at != '0;

  // The lowest candidate wins. Without a comma the result is not used, so
  // it loads in every cycle.
  always_ff @(posedge clk) begin
    comma_phase <= mod10(5'(position) + 5'd3);
    comma_slot  <= 2'd3;
    for (int j = 2; j >= 0; j--)
      if (comma_at[j]) begin
        comma_phase <= mod10(5'(position) + 5'(j));
        comma_slot  <= 2'(j);
      end
  end

  // The lane keeps its own copy of realign, because the training state
  // sits away from the pads. Following the comma starts and stops a cycle
  // later, which lock, with four commas in a row, never notices.
  (* keep *) logic realign_local;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      realign_local <= 1'b0;
    else
      realign_local <= realign;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      phase       <= '0;
      emit_offset <= '0;
      raw_valid   <= 1'b0;
      realigned   <= 1'b0;
      misaligned  <= 1'b0;
    end else begin
      raw_valid   <= emit_offset <= 4'd3;
      realigned   <= 1'b0;
      misaligned  <= 1'b0;
      emit_offset <= (emit_offset >= 4'd4) ? emit_offset - 4'd4 : emit_offset + 4'd6;
      if (comma_found && realign_local)
        emit_offset <= 4'(comma_slot) + 4'd2;
      if (comma_found && comma_phase != phase) begin
        if (realign_local) begin
          phase     <= comma_phase;
          realigned <= 1'b1;
        end else begin
          misaligned <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && emit_offset != mod10(5'(phase) + 5'd10 - 5'(position)))
      $error("link_rx_lane: emit offset differs from the phase and position");
`endif

  always_ff @(posedge clk)
    raw <= candidate[emit_offset[1:0]];

  // ==========================================================================
  // Code and disparity check
  // ==========================================================================
  // Every 6b code of weight 2, 3 or 4 is valid except 000011 and 111100, and
  // every 4b code except 0000 and 1111. Only the 4b codes 0111, 1000, 1110
  // and 0001 are restricted in their pairing, by the last two bits of the 6b
  // code, its weight and K28. Pairings that are wrong only in disparity are
  // left to the disparity check. The sub-block classes are registered first,
  // so the running disparity loop is short. The running disparity follows
  // the received sub-blocks, so it recovers after an error.
  //
  // The 6b classes come from a table filled during elaboration, which maps
  // to three LUT levels where the weight adder took five:
  // {invalid, positive, negative, 111000, 000111, and the pairings that fail
  // with 0111, 1000, 1110 and 0001 (A7 and P7 forms of D.x.7 and K.x.7)}.
  function automatic logic [8:0] classify6(input logic [5:0] code6);
    int ones;
    ones = 0;
    for (int i = 0; i < 6; i++)
      ones += int'(code6[i]);
    return {ones < 2 || ones > 4 || code6 == 6'b000011 || code6 == 6'b111100,
            ones == 4, ones == 2, code6 == 6'b111000, code6 == 6'b000111,
            !(code6[1:0] == 2'b11 || (code6[1:0] == 2'b01 && ones == 2) || code6 == 6'b110000),
            !(code6[1:0] == 2'b00 || (code6[1:0] == 2'b10 && ones == 4) || code6 == 6'b001111),
            code6[1:0] == 2'b11 || code6 == 6'b110000,
            code6[1:0] == 2'b00 || code6 == 6'b001111};
  endfunction

  typedef logic [8:0] class_table_t [64];

  function automatic class_table_t fill_classes();
    class_table_t entries;
    for (int i = 0; i < 64; i++)
      entries[i] = classify6(6'(i));
    return entries;
  endfunction

  localparam class_table_t CLASS6 = fill_classes();

  logic [8:0] class6;
  logic       invalid6;
  logic       pairs_0111;
  logic       pairs_1000;
  logic       pairs_1110;
  logic       pairs_0001;
  logic       invalid_code;
  logic [3:0] pairs;
  logic [3:0] pair_code;
  logic       class_com;
  logic       code_com;
  logic       class_valid;
  logic [9:0] class_raw;
  logic       positive6;
  logic       negative6;
  logic       positive4;
  logic       negative4;
  logic       invalid;
  logic       balanced_high6;                // 111000, only after a negative part
  logic       balanced_low6;                 // 000111, only after a positive part
  logic       balanced_high4;                // 1100
  logic       balanced_low4;                 // 0011
  logic       rd;
  logic       rd6;
  logic       rd_next;
  logic       disparity_error;

  assign class6 = CLASS6[raw[9:4]];
  assign {invalid6, pairs_0111, pairs_1000, pairs_1110, pairs_0001} =
         {class6[8], class6[3:0]};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      class_valid <= 1'b0;
    else
      class_valid <= raw_valid;

  always_ff @(posedge clk) begin
    class_raw      <= raw;
    positive6      <= class6[7];
    negative6      <= class6[6];
    positive4      <= raw[3:0] inside {4'b0111, 4'b1011, 4'b1101, 4'b1110};
    negative4      <= raw[3:0] inside {4'b1000, 4'b0100, 4'b0010, 4'b0001};
    invalid_code   <= invalid6 || raw[3:0] == 4'b0000 || raw[3:0] == 4'b1111;
    pairs          <= {pairs_0111, pairs_1000, pairs_1110, pairs_0001};
    pair_code      <= {raw[3:0] == 4'b0111, raw[3:0] == 4'b1000, raw[3:0] == 4'b1110,
                       raw[3:0] == 4'b0001};
    class_com      <= raw == COM_NEGATIVE || raw == COM_POSITIVE;
    balanced_high6 <= class6[5];
    balanced_low6  <= class6[4];
    balanced_high4 <= raw[3:0] == 4'b1100;
    balanced_low4  <= raw[3:0] == 4'b0011;
  end

  assign invalid = invalid_code || (pairs & pair_code) != '0;

  assign rd6     = positive6 ? 1'b1 : negative6 ? 1'b0 : rd;
  assign rd_next = positive4 ? 1'b1 : negative4 ? 1'b0 : rd6;

  assign disparity_error = (positive6 && rd) || (negative6 && !rd) ||
                           (balanced_high6 && rd) || (balanced_low6 && !rd) ||
                           (positive4 && rd6) || (negative4 && !rd6) ||
                           (balanced_high4 && rd6) || (balanced_low4 && !rd6);

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd         <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      code_valid <= class_valid;
      if (class_valid)
        rd <= rd_next;
    end

  (* keep *)
  always_ff @(posedge clk)
    if (class_valid) begin
      code     <= {invalid || disparity_error, class_raw};
      code_com <= class_com;
    end

  // The lock and window checks take copies of the valid and error flags,
  // because the code register is pulled toward the deskew buffers. The
  // copies and the registers they copy carry keep, or synthesis merges
  // them.
  logic code_valid_local;
  logic code_error_local;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      code_valid_local <= 1'b0;
    else
      code_valid_local <= class_valid;

  (* keep *)
  always_ff @(posedge clk)
    if (class_valid)
      code_error_local <= invalid || disparity_error;

  // ==========================================================================
  // Lock and tap judgement
  // ==========================================================================
  // Lock is four clean commas in a row at one bit phase. A tap is good when
  // its window saw a clean comma, no bad code and no change of bit phase.
  logic       clean_comma;
  logic       bad_symbol;
  logic [2:0] comma_run;
  logic       window_error;
  logic       window_comma;
  logic [3:0] window_phase;

  assign clean_comma = code_valid_local && !code_error_local && code_com;
  assign bad_symbol  = code_valid_local && code_error_local;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (code_valid_local != code_valid || (code_valid && code_error_local != code[10]))
      $error("link_rx_lane: copied code flags differ from the code");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst)
      comma_run <= '0;
    else if (realigned || misaligned || bad_symbol)
      comma_run <= '0;
    else if (clean_comma && comma_run != 3'd4)
      comma_run <= comma_run + 3'd1;

  assign locked = comma_run == 3'd4;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_error <= 1'b0;
      window_comma <= 1'b0;
      window_phase <= '0;
    end else if (window_open) begin
      window_error <= 1'b0;
      window_comma <= 1'b0;
      window_phase <= phase;
    end else begin
      if (realigned || misaligned || bad_symbol || delay_limit)
        window_error <= 1'b1;
      if (clean_comma)
        window_comma <= 1'b1;
    end

  assign window_good = window_comma && !window_error && window_phase == phase;

endmodule
