// ============================================================================
// gmac_rx.sv : RGMII receive path, FCS check and FIFO writer
// ============================================================================

// RX FIFO entries are {code[1:0], data[15:0]}, data[7:0] the earlier byte:
//   MID        two bytes, frame continues
//   LAST_EVEN  last two bytes of a good frame
//   LAST_ODD   last byte of a good frame in data[7:0]
//   LAST_BAD   data[7:0] one byte, data[9:8] BEAT_ERROR or BEAT_CUT
// A bad frame is shortened to an odd length at its end, which is harmless
// because the core drops it. A LAST_BAD word with CUT alone is the mark of
// frames that were dropped whole for lack of room.
module gmac_rx
  import ie_pkg::*;
#(
  parameter int          MAX_FRAME_BYTES = 4352,
  parameter int          FIFO_DEPTH      = 2048
) (
  input  logic                        rx_clk,
  input  logic                        rx_rst,
  input  logic                        rgmii_rx_ctl,
  input  logic [3:0]                  rgmii_rxd,
  input  logic [47:0]                 port_address,

  output logic                        push,
  output logic [17:0]                 push_data,
  output logic                        hold,
  output logic                        rewind,
  input  logic [$clog2(FIFO_DEPTH):0] write_level,
  input  logic                        write_flush,

  output logic [15:0]                 pause_quanta,
  output logic                        pause_received,

  output logic [3:0]                  good_gray,
  output logic [3:0]                  error_gray,
  output logic [3:0]                  cut_gray,
  output logic [3:0]                  pause_gray
);

  localparam logic [1:0]  CODE_MID       = 2'd0;
  localparam logic [1:0]  CODE_LAST_EVEN = 2'd1;
  localparam logic [1:0]  CODE_LAST_ODD  = 2'd2;
  localparam logic [1:0]  CODE_LAST_BAD  = 2'd3;
  localparam logic [31:0] CRC_RESIDUE    = 32'hDEBB_20E3;
  localparam logic [47:0] PAUSE_ADDRESS  = 48'h01_80_C2_00_00_01;
  localparam int          MIN_FRAME      = 64;

  // ==========================================================================
  // Input capture
  // ==========================================================================
  // The PHY delays RXC by 2 ns, so data is centred on both clock edges at
  // the pins and is captured with no fabric delay. Q0 holds the rising-edge
  // sample (RX_DV, low nibble) and Q1 the following falling-edge sample.
  logic       ctl_rise;
  logic       ctl_fall;
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;

  IDDRX1F u_ctl_ddr (
    .D (rgmii_rx_ctl), .SCLK (rx_clk), .RST (rx_rst), .Q0 (ctl_rise), .Q1 (ctl_fall)
  );

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_rxd_ddr (
      .D (rgmii_rxd[i]), .SCLK (rx_clk), .RST (rx_rst), .Q0 (rxd_rise[i]), .Q1 (rxd_fall[i])
    );
  end

  logic       in_dv;
  logic       in_er;
  logic       in_preamble;
  logic       in_sfd;
  logic [7:0] in_byte;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      in_dv       <= 1'b0;
      in_er       <= 1'b0;
      in_preamble <= 1'b0;
      in_sfd      <= 1'b0;
    end else begin
      in_dv       <= ctl_rise;
      in_er       <= ctl_rise ^ ctl_fall;
      in_preamble <= {rxd_fall, rxd_rise} == 8'h55;
      in_sfd      <= {rxd_fall, rxd_rise} == 8'hD5;
    end

  always_ff @(posedge rx_clk)
    in_byte <= {rxd_fall, rxd_rise};

  // The byte values that the header fields are compared with are matched as
  // the byte is captured, so the field flags take one-bit matches: the PAUSE
  // address bytes 01, 80, C2 and 00, and the type and opcode bytes 88, 08,
  // 00 and 01.
  logic in_is_01;
  logic in_is_80;
  logic in_is_c2;
  logic in_is_00;
  logic in_is_88;
  logic in_is_08;

  always_ff @(posedge rx_clk) begin
    in_is_01 <= {rxd_fall, rxd_rise} == 8'h01;
    in_is_80 <= {rxd_fall, rxd_rise} == 8'h80;
    in_is_c2 <= {rxd_fall, rxd_rise} == 8'hC2;
    in_is_00 <= {rxd_fall, rxd_rise} == 8'h00;
    in_is_88 <= {rxd_fall, rxd_rise} == 8'h88;
    in_is_08 <= {rxd_fall, rxd_rise} == 8'h08;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================
  typedef enum logic [2:0] {
    S_IDLE,
    S_PREAMBLE,
    S_FRAME,
    S_END,
    S_DROP
  } state_e;

  state_e      state;
  logic        sfd;
  logic        preamble_ok;
  logic        frame_byte;
  logic        preamble_error;

  assign preamble_ok    = in_dv && !in_er && (in_preamble || in_sfd);
  assign sfd            = (state == S_IDLE || state == S_PREAMBLE) && preamble_ok && in_sfd;
  assign preamble_error = (state == S_IDLE && in_dv && !preamble_ok)
                       || (state == S_PREAMBLE && !preamble_ok);
  assign frame_byte     = state == S_FRAME && in_dv;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst)
      state <= S_IDLE;
    else
      case (state)
        S_IDLE:     if (sfd)                 state <= S_FRAME;
                    else if (preamble_error) state <= S_DROP;
                    else if (in_dv)          state <= S_PREAMBLE;
        S_PREAMBLE: if (sfd)                 state <= S_FRAME;
                    else if (!in_dv)         state <= S_IDLE;
                    else if (preamble_error) state <= S_DROP;
        S_FRAME:    if (!in_dv)              state <= S_END;
        S_END:                               state <= S_IDLE;
        S_DROP:     if (!in_dv)              state <= S_IDLE;
        default:                             state <= S_IDLE;
      endcase

  // Byte position: a one-hot marker over the first 18 bytes, and flags for
  // the later limits, so no wide compare sits in the byte path.
  logic [12:0] index;
  logic [17:0] position;
  logic        past_fcs_delay;
  logic        min_length;
  logic        at_limit;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      index          <= '0;
      position       <= '0;
      past_fcs_delay <= 1'b0;
      min_length     <= 1'b0;
      at_limit       <= 1'b0;
    end else if (sfd) begin
      index          <= '0;
      position       <= 18'd1;
      past_fcs_delay <= 1'b0;
      min_length     <= 1'b0;
      at_limit       <= 1'b0;
    end else if (frame_byte) begin
      if (index != '1)
        index <= index + 1'b1;
      position <= position << 1;
      if (position[3])
        past_fcs_delay <= 1'b1;
      if (index == 13'(MIN_FRAME - 1))
        min_length <= 1'b1;
      at_limit <= index == 13'(MAX_FRAME_BYTES - 1);
    end

  // ==========================================================================
  // FCS and header fields
  // ==========================================================================
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_match;
  logic        er_seen;
  logic        pause_address;
  logic        station_address;
  logic [7:0]  field_high;
  logic        high_is_88;
  logic        high_is_00;
  logic        control;
  logic        pause_opcode;
  logic [15:0] quanta;

  gmac_crc u_crc (.crc_in (crc), .data (in_byte), .crc_out (crc_next));

  // Byte i of the PAUSE address (01-80-C2-00-00-01) against the frame byte
  logic [5:0] pause_match;

  assign pause_match = {in_is_01, in_is_00, in_is_00, in_is_c2, in_is_80, in_is_01};

  // The station address byte that the next frame byte is compared with is
  // chosen a byte ahead, so the compare does not wait on a byte multiplexer
  // after the address's crossing register.
  logic [7:0] station_byte;

  always_ff @(posedge rx_clk)
    if (sfd)
      station_byte <= port_address[47:40];
    else if (frame_byte)
      for (int i = 0; i < 5; i++)
        if (position[i])
          station_byte <= port_address[8*(4-i) +: 8];

  always_ff @(posedge rx_clk)
    if (sfd)
      crc <= '1;
    else if (frame_byte)
      crc <= crc_next;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      crc_match       <= 1'b0;
      er_seen         <= 1'b0;
      pause_address   <= 1'b0;
      station_address <= 1'b0;
      control         <= 1'b0;
      pause_opcode    <= 1'b0;
    end else begin
      crc_match <= crc == CRC_RESIDUE;
      if (sfd) begin
        er_seen         <= 1'b0;
        pause_address   <= 1'b1;
        station_address <= 1'b1;
        control         <= 1'b0;
        pause_opcode    <= 1'b0;
      end else if (frame_byte) begin
        if (in_er)
          er_seen <= 1'b1;
        if ((position[5:0] & ~pause_match) != '0)
          pause_address <= 1'b0;
        if (|position[5:0] && in_byte != station_byte)
          station_address <= 1'b0;
        if (position[13])
          control <= high_is_88 && in_is_08;
        if (position[15])
          pause_opcode <= high_is_00 && in_is_01;
      end
    end

  always_ff @(posedge rx_clk)
    if (frame_byte) begin
      field_high <= in_byte;
      high_is_88 <= in_is_88;
      high_is_00 <= in_is_00;
      if (position[17])
        quanta <= {field_high, in_byte};
    end

`ifndef SYNTHESIS
  always_ff @(posedge rx_clk)
    if (!rx_rst && frame_byte) begin
      for (int i = 0; i < 6; i++)
        if (pause_match[i] != (in_byte == PAUSE_ADDRESS[8*(5-i) +: 8]))
          $error("gmac_rx: PAUSE address match %0d differs from the byte", i);
      if (position[13] && (high_is_88 && in_is_08) != ({field_high, in_byte} == 16'h8808))
        $error("gmac_rx: type match differs from the bytes");
      if (position[15] && (high_is_00 && in_is_01) != ({field_high, in_byte} == 16'h0001))
        $error("gmac_rx: opcode match differs from the bytes");
    end
`endif

  // ==========================================================================
  // FIFO writer
  // ==========================================================================
  // The last four bytes are the FCS, so a byte is known to be data only when
  // the fourth byte after it arrives. One data word is then held back until
  // the next data byte shows it is not the last, so the last word can carry
  // the frame status. The writer works on registered events one cycle behind
  // the framing, and the frame type is acted on one byte after it arrives
  // (position 14).
  logic [31:0] delay_line;

  always_ff @(posedge rx_clk)
    if (frame_byte)
      delay_line <= {delay_line[23:0], in_byte};

  logic       event_start;
  logic       event_byte;
  logic [7:0] event_data;
  logic       event_long;
  logic       event_type;
  logic       event_end;
  logic       event_bad;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      event_start <= 1'b0;
      event_byte  <= 1'b0;
      event_long  <= 1'b0;
      event_type  <= 1'b0;
      event_end   <= 1'b0;
      event_bad   <= 1'b0;
    end else begin
      event_start <= sfd;
      event_byte  <= frame_byte && past_fcs_delay;
      event_long  <= frame_byte && at_limit;
      event_type  <= frame_byte && position[14];
      event_end   <= state == S_END;
      event_bad   <= !crc_match || er_seen || !min_length;
    end

  always_ff @(posedge rx_clk)
    event_data <= delay_line[31:24];

  logic [7:0] pend_low;
  logic [7:0] pend_high;
  logic [1:0] pend_count;
  logic       writing;
  logic       started;
  logic       discard;
  logic       cut;
  logic       too_long;
  logic       in_header;
  logic       has_room;
  logic       start_room;
  logic       dropped;
  logic       mark_owed;
  logic       mark_next;
  logic       active;
  logic       bad;
  logic       push_next;
  logic [17:0] push_data_next;
  logic       rewind_next;
  logic [$clog2(FIFO_DEPTH):0] level;

  assign active = writing && !discard;
  assign bad    = event_bad || too_long;

  // Every word but the last needs two free entries, so a frame that runs out
  // of room can still be ended with a CUT word. The level reaches the check
  // two cycles late and the push one more, so eight entries are kept in
  // reserve. The flush is taken a cycle late, which is harmless because the
  // FIFO refuses pushes while it lasts.
  logic flushed;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      flushed  <= 1'b1;
      level    <= '0;
      has_room <= 1'b0;
    end else begin
      flushed  <= write_flush;
      level    <= write_level;
      has_room <= !flushed && level <= ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH - 8);
    end

  // A frame dropped whole leaves no word behind, so the core could not tell
  // that an I/O lost it. A CUT mark is therefore owed and written between
  // frames once there is room, and no frame starts while it is owed, so the
  // mark keeps its place in frame order.
  assign start_room = has_room && !mark_owed;
  assign mark_next  = mark_owed && !writing && !event_start && has_room && !flushed;

  // The word is chosen without the push conditions, since it only matters
  // when a push happens.
  logic       bad_word;
  logic [1:0] bad_status;

  always_comb begin
    bad_word   = event_long || (event_byte && !has_room) || (event_end && bad);
    bad_status = event_byte && !has_room && !event_long ? BEAT_CUT : BEAT_ERROR;
    if (bad_word)
      push_data_next = {CODE_LAST_BAD, 6'd0, bad_status, pend_low};
    else if (!event_end)
      push_data_next = {CODE_MID, pend_high, pend_low};
    else if (pend_count == 2'd2)
      push_data_next = {CODE_LAST_EVEN, pend_high, pend_low};
    else
      push_data_next = {CODE_LAST_ODD, pend_high, pend_low};
  end

  always_comb begin
    push_next   = 1'b0;
    rewind_next = 1'b0;

    if (event_type && control)
      rewind_next = 1'b1;
    else if (active && !flushed) begin
      if (event_long)
        push_next = started;
      else if (event_byte && pend_count == 2'd2)
        push_next = start_room || started;
    end

    if (event_end && writing) begin
      if (in_header)
        rewind_next = 1'b1;
      else if (!discard && pend_count != 2'd0)
        push_next = 1'b1;
    end
  end

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      push   <= 1'b0;
      rewind <= 1'b0;
    end else begin
      push   <= push_next || mark_next;
      rewind <= rewind_next;
    end

  always_ff @(posedge rx_clk)
    push_data <= mark_next ? {CODE_LAST_BAD, 6'd0, 2'(BEAT_CUT), 8'h00} : push_data_next;

  // Entries stay unpublished until the rewind of a control frame has been
  // carried out.
  assign hold = in_header || rewind;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      pend_count <= '0;
      writing    <= 1'b0;
      started    <= 1'b0;
      discard    <= 1'b0;
      cut        <= 1'b0;
      dropped    <= 1'b0;
      mark_owed  <= 1'b0;
      too_long   <= 1'b0;
      in_header  <= 1'b0;
    end else if (event_start) begin
      pend_count <= '0;
      writing    <= 1'b1;
      started    <= 1'b0;
      discard    <= 1'b0;
      cut        <= 1'b0;
      dropped    <= 1'b0;
      too_long   <= 1'b0;
      in_header  <= 1'b1;
    end else begin
      if (event_type || event_end)
        in_header <= 1'b0;
      if (event_end)
        writing <= 1'b0;

      // Wire errors keep their own rule, and MAC control frames are no
      // transport frames
      if (event_end && writing && dropped && !control && !bad)
        mark_owed <= 1'b1;
      else if (mark_next)
        mark_owed <= 1'b0;

      if (active) begin
        if (flushed) begin
          discard <= 1'b1;
          cut     <= 1'b1;
        end else if (event_type && control) begin
          discard <= 1'b1;
        end else if (event_long) begin
          discard  <= 1'b1;
          too_long <= 1'b1;
        end else if (event_byte) begin
          case (pend_count)
            2'd0: pend_count <= 2'd1;
            2'd1: pend_count <= 2'd2;
            default:
              if (started ? has_room : start_room) begin
                started    <= 1'b1;
                pend_count <= 2'd1;
              end else begin
                discard <= 1'b1;
                cut     <= 1'b1;
                dropped <= !started;
              end
          endcase
        end
      end
    end

  always_ff @(posedge rx_clk)
    if (active && event_byte)
      case (pend_count)
        2'd0:    pend_low  <= event_data;
        2'd1:    pend_high <= event_data;
        default: pend_low  <= event_data;
      endcase

  // ==========================================================================
  // Frame events and received PAUSE
  // ==========================================================================
  logic count_good;
  logic count_error;
  logic count_cut;
  logic count_pause;
  logic end_error;
  logic pause_strobe;
  logic preamble_owed;

  always_comb begin
    count_good  = 1'b0;
    count_cut   = 1'b0;
    count_pause = 1'b0;
    end_error   = 1'b0;
    if (event_end && writing) begin
      if (control) begin
        end_error   = bad;
        count_good  = !bad;
        count_pause = !bad && pause_opcode && (pause_address || station_address);
      end else if (cut)
        count_cut = 1'b1;
      else if (bad)
        end_error = 1'b1;
      else
        count_good = 1'b1;
    end
    count_error = end_error || preamble_owed;
  end

  // A bad preamble is counted a cycle later, or two when a frame error is
  // counted in that cycle, so every count steps by at most one per cycle.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst)
      preamble_owed <= 1'b0;
    else
      preamble_owed <= preamble_error || (preamble_owed && end_error);

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      pause_quanta   <= '0;
      pause_strobe   <= 1'b0;
      pause_received <= 1'b0;
    end else begin
      if (count_pause)
        pause_quanta <= quanta;
      pause_strobe   <= count_pause;
      pause_received <= pause_strobe;
    end

  // Gray-coded event counts for the core, from registered events
  logic       counted_good;
  logic       counted_error;
  logic       counted_cut;
  logic       counted_pause;
  logic [3:0] good_count;
  logic [3:0] error_count;
  logic [3:0] cut_count;
  logic [3:0] pause_count;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      counted_good  <= 1'b0;
      counted_error <= 1'b0;
      counted_cut   <= 1'b0;
      counted_pause <= 1'b0;
      good_count  <= '0;
      error_count <= '0;
      cut_count   <= '0;
      pause_count <= '0;
      good_gray   <= '0;
      error_gray  <= '0;
      cut_gray    <= '0;
      pause_gray  <= '0;
    end else begin
      counted_good  <= count_good;
      counted_error <= count_error;
      counted_cut   <= count_cut;
      counted_pause <= count_pause;
      good_count  <= good_count  + 4'(counted_good);
      error_count <= error_count + 4'(counted_error);
      cut_count   <= cut_count   + 4'(counted_cut);
      pause_count <= pause_count + 4'(counted_pause);
      good_gray   <= good_count  ^ (good_count  >> 1);
      error_gray  <= error_count ^ (error_count >> 1);
      cut_gray    <= cut_count   ^ (cut_count   >> 1);
      pause_gray  <= pause_count ^ (pause_count >> 1);
    end

endmodule
