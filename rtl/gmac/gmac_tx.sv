// ============================================================================
// gmac_tx.sv : RGMII transmit path, PAUSE and FCS
// ============================================================================

module gmac_tx (
  input  logic                        tx_clk,
  input  logic                        tx_rst,
  input  logic                        tx90_clk,
  input  logic                        report_rst,

  output logic                        rgmii_txc,
  output logic                        rgmii_tx_ctl,
  output logic [3:0]                  rgmii_txd,

  input  logic [17:0]                 fifo_data,
  input  logic                        fifo_empty,
  output logic                        fifo_pop,
  input  logic                        core_flush,

  input  logic                        pause_request,
  input  logic                        pause_received,
  input  logic [15:0]                 pause_quanta,
  input  logic [47:0]                 source_address,

  output logic [3:0]                  good_gray,
  output logic [3:0]                  error_gray,
  output logic [3:0]                  pause_gray,
  output logic [1:0]                  report_toggle
);

  localparam logic [1:0] CODE_MID       = 2'd0;
  localparam logic [1:0] CODE_LAST_EVEN = 2'd1;
  localparam logic [1:0] CODE_LAST_ODD  = 2'd2;
  localparam logic [1:0] CODE_LAST_BAD  = 2'd3;
  localparam int         MIN_DATA       = 60;
  localparam int         GAP_CYCLES     = 11;

  logic [143:0] pause_header;

  assign pause_header = {48'h01_80_C2_00_00_01, source_address, 16'h8808, 16'h0001, 16'h0000};

  // ==========================================================================
  // Received PAUSE
  // ==========================================================================
  // The quanta settled through its synchronizer before the pulse arrived, and
  // is taken one cycle after it to leave a margin. The pulse synchronizer
  // restarts with the transmit reset and can then replay the last PAUSE, so
  // pulses in the first cycles after the reset are ignored.
  logic        pause_load;
  logic [15:0] hold_quanta;
  logic [5:0]  hold_prescale;
  logic        pause_hold;
  logic [2:0]  pause_settle;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      pause_load    <= 1'b0;
      hold_quanta   <= '0;
      hold_prescale <= '0;
      pause_settle  <= '1;
    end else begin
      pause_settle <= pause_settle - 3'(pause_settle != '0);
      pause_load   <= pause_received && pause_settle == '0;
      if (pause_load) begin
        hold_quanta   <= pause_quanta;
        hold_prescale <= '0;
      end else if (hold_quanta != '0) begin
        hold_prescale <= hold_prescale + 1'b1;
        if (hold_prescale == '1)
          hold_quanta <= hold_quanta - 1'b1;
      end
    end

  assign pause_hold = hold_quanta != '0;

  // ==========================================================================
  // Sender state
  // ==========================================================================
  // A serializer turns FIFO entries (or the PAUSE header) into registered
  // byte slots, one ahead of the framer. The framer adds preamble, padding
  // and FCS, deciding only on the registered serializer flags. The CRC is updated from
  // the registered framer output (stage 1), and the FCS bytes are put in at
  // the output register (stage 2), where the CRC of the last byte is
  // complete.
  typedef enum logic [2:0] {
    T_IDLE,
    T_PREAMBLE,
    T_DATA,
    T_PAD,
    T_FCS,
    T_GAP
  } state_e;

  state_e      state;
  logic [3:0]  step;
  logic [5:0]  pad_left;
  logic        from_pause;
  logic        quanta_on;
  logic        inverted;
  logic        discard_rest;
  logic        pause_pending;
  logic        request_seen;
  logic [13:0] refresh;
  logic        start_pause;
  logic        start_data;
  logic        short;
  logic        preamble_last;

  // ==========================================================================
  // Entry register
  // ==========================================================================
  // The core releases a frame only when it can be sent without a gap, so a
  // frame starts as soon as its first entry is here. A core reset empties the
  // crossing FIFO, and the entry held here goes with it.
  logic [17:0] entry;
  logic        entry_valid;
  logic        pop;

  assign fifo_pop = !fifo_empty && (!entry_valid || pop);

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)
      entry_valid <= 1'b0;
    else if (core_flush)
      entry_valid <= 1'b0;
    else if (fifo_pop)
      entry_valid <= 1'b1;
    else if (pop)
      entry_valid <= 1'b0;

  always_ff @(posedge tx_clk)
    if (fifo_pop)
      entry <= fifo_data;

  assign short = pad_left != '0;

  assign start_pause = state == T_IDLE && pause_pending;
  assign start_data  = state == T_IDLE && !pause_pending && !pause_hold && !discard_rest
                       && !pop && entry_valid;

  // ==========================================================================
  // Serializer
  // ==========================================================================
  logic [1:0] code;
  logic       entry_end;
  logic       run;
  logic       consume;
  logic       phase;
  logic [4:0] pause_index;
  logic [7:0] pause_byte;
  logic [7:0] serial_data;
  logic       serial_last;
  logic       serial_stop;
  logic       serial_bad;
  logic       serial_underrun;
  logic       serial_ends;

  assign code        = entry[17:16];
  assign entry_end   = code != CODE_MID;
  assign serial_ends = serial_last || serial_stop;
  assign run         = preamble_last || (state == T_DATA && !serial_ends);

  always_comb begin
    pause_byte = 8'h00;
    for (int i = 0; i < 18; i++)
      if (pause_index == 5'(i))
        pause_byte = pause_header[8*(17 - i) +: 8];
    if (pause_index >= 5'd16 && quanta_on)
      pause_byte = 8'hFF;
  end

  // An entry is decided on in its first phase and taken at the end of the
  // next cycle, when its second byte is used, so the entry register is
  // refilled from registered control only.
  always_comb
    if (run)
      consume = !from_pause && entry_valid && !phase;
    else
      consume = (state == T_IDLE || state == T_GAP) && discard_rest && entry_valid && !pop;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)
      pop <= 1'b0;
    else
      pop <= consume && !core_flush;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      phase           <= 1'b0;
      pause_index     <= '0;
      serial_last     <= 1'b0;
      serial_stop     <= 1'b0;
      serial_bad      <= 1'b0;
      serial_underrun <= 1'b0;
    end else if (!run) begin
      if (state == T_IDLE) begin
        phase       <= 1'b0;
        pause_index <= '0;
      end
      serial_last     <= 1'b0;
      serial_stop     <= 1'b0;
      serial_bad      <= 1'b0;
      serial_underrun <= 1'b0;
    end else if (from_pause) begin
      pause_index <= pause_index + 1'b1;
      serial_last <= pause_index == 5'd17;
    end else if (!entry_valid) begin
      serial_stop     <= 1'b1;
      serial_bad      <= 1'b1;
      serial_underrun <= 1'b1;
    end else if (!phase) begin
      phase       <= code == CODE_MID || code == CODE_LAST_EVEN;
      serial_last <= code == CODE_LAST_ODD || (code == CODE_LAST_BAD && entry[8]);
      serial_stop <= code == CODE_LAST_BAD && !entry[8];
      serial_bad  <= code == CODE_LAST_BAD;
    end else begin
      phase       <= 1'b0;
      serial_last <= code == CODE_LAST_EVEN;
    end

  always_ff @(posedge tx_clk)
    if (run)
      serial_data <= from_pause ? pause_byte : !phase ? entry[7:0] : entry[15:8];

  // ==========================================================================
  // Framer, stage 1
  // ==========================================================================
  logic [7:0] byte_value;
  logic       emit;
  logic       fcs_slot;
  logic       fcs_first;
  logic       counted;
  logic       pad_after;

  always_comb begin
    byte_value = 8'h00;
    emit       = 1'b0;
    fcs_slot   = 1'b0;
    fcs_first  = 1'b0;
    counted    = 1'b0;

    case (state)
      T_PREAMBLE: begin
        emit       = 1'b1;
        byte_value = step == 4'd7 ? 8'hD5 : 8'h55;
      end

      // A frame that ends without a byte in this slot goes on with padding
      // or its inverted FCS in the same cycle, so the wire never stalls.
      T_DATA: begin
        emit = 1'b1;
        if (!serial_stop) begin
          byte_value = serial_data;
          counted    = 1'b1;
        end else if (short)
          counted = 1'b1;
        else begin
          fcs_slot  = 1'b1;
          fcs_first = 1'b1;
        end
      end

      T_PAD: begin
        emit    = 1'b1;
        counted = 1'b1;
      end

      T_FCS: begin
        emit      = 1'b1;
        fcs_slot  = 1'b1;
        fcs_first = step == 4'd0;
      end

      default: ;
    endcase

    pad_after = pad_left > 6'(counted);
  end

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      state         <= T_IDLE;
      preamble_last <= 1'b0;
      step          <= '0;
      pad_left      <= '0;
      from_pause    <= 1'b0;
      quanta_on     <= 1'b0;
      inverted      <= 1'b0;
      discard_rest  <= 1'b0;
    end else begin
      preamble_last <= state == T_PREAMBLE && step == 4'd6;
      if (counted && short)
        pad_left <= pad_left - 1'b1;

      case (state)
        T_IDLE: begin
          step     <= '0;
          pad_left <= 6'(MIN_DATA);
          inverted <= 1'b0;
          if (start_pause || start_data) begin
            state      <= T_PREAMBLE;
            from_pause <= start_pause;
            quanta_on  <= pause_request;
          end
        end

        T_PREAMBLE: begin
          step <= step + 1'b1;
          if (step == 4'd7)
            state <= T_DATA;
        end

        T_DATA: begin
          if (serial_bad)
            inverted <= 1'b1;
          if (serial_stop && !short) begin
            state <= T_FCS;
            step  <= 4'd1;
          end else if (serial_ends) begin
            step  <= '0;
            state <= pad_after ? T_PAD : T_FCS;
          end
        end

        T_PAD: begin
          if (!pad_after)
            state <= T_FCS;
        end

        T_FCS: begin
          step <= step + 1'b1;
          if (step == 4'd3) begin
            state <= T_GAP;
            step  <= '0;
          end
        end

        T_GAP: begin
          step <= step + 1'b1;
          if (step == 4'(GAP_CYCLES - 1))
            state <= T_IDLE;
        end

        default: state <= T_IDLE;
      endcase

      if (core_flush)
        discard_rest <= 1'b0;
      else if (state == T_DATA && serial_underrun)
        discard_rest <= 1'b1;
      else if (!run && consume && entry_end)
        discard_rest <= 1'b0;
    end

  // ==========================================================================
  // CRC and FCS, stage 2
  // ==========================================================================
  logic        slot_en;
  logic        slot_crc;
  logic        slot_start;
  logic        slot_fcs;
  logic        slot_first;
  logic        slot_inverted;
  logic [7:0]  slot_byte;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] fcs_word;
  logic [23:0] fcs_rest;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      slot_en       <= 1'b0;
      slot_crc      <= 1'b0;
      slot_start    <= 1'b0;
      slot_fcs      <= 1'b0;
      slot_first    <= 1'b0;
      slot_inverted <= 1'b0;
    end else begin
      slot_en       <= emit;
      slot_crc      <= counted;
      slot_start    <= state == T_PREAMBLE;
      slot_fcs      <= fcs_slot;
      slot_first    <= fcs_first;
      slot_inverted <= inverted || (state == T_DATA && serial_bad);
    end

  always_ff @(posedge tx_clk)
    slot_byte <= byte_value;

  gmac_crc u_crc (.crc_in (crc), .data (slot_byte), .crc_out (crc_next));

  assign fcs_word = slot_inverted ? crc : ~crc;

  always_ff @(posedge tx_clk) begin
    if (slot_start)
      crc <= '1;
    else if (slot_crc)
      crc <= crc_next;

    if (slot_first)
      fcs_rest <= fcs_word[31:8];
    else
      fcs_rest <= {8'h00, fcs_rest[23:8]};
  end

  // ==========================================================================
  // PAUSE requests
  // ==========================================================================
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      pause_pending <= 1'b0;
      request_seen  <= 1'b0;
      refresh       <= '0;
    end else begin
      request_seen  <= pause_request;
      pause_pending <= (pause_pending && !start_pause)
                    || pause_request != request_seen
                    || (pause_request && refresh == '1);
      if (start_pause || !pause_request)
        refresh <= '0;
      else
        refresh <= refresh + 1'b1;
    end

  // ==========================================================================
  // Frame events
  // ==========================================================================
  logic       frame_done;
  logic [3:0] good_count;
  logic [3:0] error_count;
  logic [3:0] pause_count;

  assign frame_done = state == T_FCS && step == 4'd3;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      good_count  <= '0;
      error_count <= '0;
      pause_count <= '0;
      good_gray   <= '0;
      error_gray  <= '0;
      pause_gray  <= '0;
    end else begin
      good_count  <= good_count  + 4'(frame_done && !inverted);
      error_count <= error_count + 4'(frame_done && inverted);
      pause_count <= pause_count + 4'(frame_done && from_pause);
      good_gray   <= good_count  ^ (good_count  >> 1);
      error_gray  <= error_count ^ (error_count >> 1);
      pause_gray  <= pause_count ^ (pause_count >> 1);
    end

  // ==========================================================================
  // Frame reports
  // ==========================================================================
  // A buffered frame is reported once its last FCS byte has left the output
  // DDR register, by a toggle for good (bit 0) or bad (bit 1). The toggles
  // are cleared only with the core, so a transmit reset can drop the report
  // of a frame in flight but never makes one up.
  logic [4:0] finish_delay;
  logic [4:0] finish_bad;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      finish_delay <= '0;
      finish_bad   <= '0;
    end else begin
      finish_delay <= {finish_delay[3:0], frame_done && !from_pause};
      finish_bad   <= {finish_bad[3:0], inverted};
    end

  always_ff @(posedge tx_clk or posedge report_rst)
    if (report_rst)
      report_toggle <= '0;
    else if (finish_delay[4])
      report_toggle[finish_bad[4]] <= !report_toggle[finish_bad[4]];

  // ==========================================================================
  // RGMII output
  // ==========================================================================
  // TXC comes from the 90-degree clock, so its edges sit in the middle of
  // each data half-cycle at the pins.
  logic       out_en;
  logic [7:0] out_byte;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst)
      out_en <= 1'b0;
    else
      out_en <= slot_en;

  always_ff @(posedge tx_clk)
    if (!slot_fcs)
      out_byte <= slot_byte;
    else if (slot_first)
      out_byte <= fcs_word[7:0];
    else
      out_byte <= fcs_rest[7:0];

  ODDRX1F u_ctl_ddr (
    .SCLK (tx_clk), .RST (tx_rst), .D0 (out_en), .D1 (out_en), .Q (rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd_ddr (
      .SCLK (tx_clk), .RST (tx_rst), .D0 (out_byte[i]), .D1 (out_byte[i+4]), .Q (rgmii_txd[i])
    );
  end

  ODDRX1F u_txc_ddr (
    .SCLK (tx90_clk), .RST (1'b0), .D0 (1'b1), .D1 (1'b0), .Q (rgmii_txc)
  );

endmodule
