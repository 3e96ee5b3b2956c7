// ============================================================================
// link_dll_rx.sv : data link receive, framing, LCRC check, control words
// ============================================================================

module link_dll_rx (
  input  logic         clk,              // clk_core
  input  logic         rst,
  input  logic         phy_up,

  input  logic         fifo_empty,
  input  logic [108:0] fifo_column,      // {error, k[11:0], data[95:0]}
  output logic         fifo_pop,

  // Packet columns, with the verdict on the last one
  output logic         out_valid,
  input  logic         out_ready,
  output logic [95:0]  out_data,
  output logic         out_first,
  output logic         out_completion,   // first: type CPL or CPLE
  output logic         out_request,      // first: type MWR or MRD
  output logic         out_last,
  output logic         out_abort,        // the open packet ended without its END
  output logic         out_intact,       // last: LCRC and framing good
  output logic [11:0]  out_seq,

  // Control words, bytes 0 to 8 with byte 0 in bits 7:0
  output logic         control_valid,
  output logic [71:0]  control_bytes,
  output logic         control_bad
);

  localparam logic [7:0] SYM_STP = 8'hFB;   // K27.7
  localparam logic [7:0] SYM_SDP = 8'h5C;   // K28.2
  localparam logic [7:0] SYM_END = 8'hFD;   // K29.7
  localparam logic [7:0] SYM_PAD = 8'hF7;   // K23.7

  localparam logic [7:0] TYPE_MWR  = 8'h01;
  localparam logic [7:0] TYPE_MRD  = 8'h02;
  localparam logic [7:0] TYPE_CPL  = 8'h03;
  localparam logic [7:0] TYPE_CPLE = 8'h04;

  // The first column is checked as if lane 0 held a zero byte, from the
  // state that such a byte turns into 0xFFFFFFFF. The last column is checked
  // with its END and PAD lanes zeroed, against the residue 0xDEBB20E3 moved
  // on by that many zero bytes.
  localparam logic [31:0] CRC_FIRST = 32'hF095_8FD9;
  localparam logic [31:0] RESIDUE_1 = 32'h39DD_08E2;   // END in lane 11
  localparam logic [31:0] RESIDUE_5 = 32'h19F6_EB51;   // END in lane 7
  localparam logic [31:0] RESIDUE_9 = 32'hF08B_B97D;   // END in lane 3

  logic advance_front;
  logic advance_back;

  // ==========================================================================
  // Stage 0, column from the PHY
  // ==========================================================================
  logic         s0_valid;
  logic         in_packet;
  logic [108:0] s0_column;
  logic         s0_start;
  logic         s0_control;
  logic         s0_breaks;
  logic         s0_hold;
  logic         s0_load;

  // Stage 0 loads whenever it moves on, whatever the FIFO's empty flag is,
  // and the start and control decodes are registered with the column. Only
  // a start or control column inside a packet holds it, so the wide enable
  // comes from four registers of this stage. A link drop closes the packet
  // without a hold, because the column behind it would be dropped anyway.
  assign s0_hold  = in_packet && s0_valid && s0_breaks;
  assign s0_load  = advance_front && !s0_hold;
  assign fifo_pop = s0_load && !fifo_empty;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s0_valid <= 1'b0;
    else if (s0_load)
      s0_valid <= !fifo_empty;

  always_ff @(posedge clk)
    if (s0_load) begin
      s0_column  <= fifo_column;
      s0_start   <= fifo_column[96] && fifo_column[7:0] == SYM_STP;
      s0_control <= fifo_column[96] && fifo_column[7:0] == SYM_SDP;
      s0_breaks  <= fifo_column[96] && (fifo_column[7:0] == SYM_STP ||
                                        fifo_column[7:0] == SYM_SDP);
    end

  // ==========================================================================
  // Stage 0 to 1, framing
  // ==========================================================================
  logic [95:0]  data;
  logic [11:0]  k;
  logic         column_error;
  logic         is_start;
  logic         is_control;
  logic [12:0]  remain;               // symbols of the packet after this column
  logic [12:0]  first_remain;
  logic [12:0]  payload;
  logic [3:0]  end_lane;
  logic         last_column;
  logic         column_good;
  logic [11:0]  end_mask;
  logic [95:0]  crc_input;
  logic         abort_now;

  assign data         = s0_column[95:0];
  assign k            = s0_column[107:96];
  assign column_error = s0_column[108];
  assign is_start     = s0_start;
  assign is_control   = s0_control;

  // Payload bytes follow the type: MWR and CPL carry their length
  assign payload      = (data[31:24] == TYPE_MWR || data[31:24] == TYPE_CPL) ?
                        {data[44:40], data[55:48]} : 13'd0;
  logic [12:0] remain_update;
  logic        next_last;
  logic [3:0]  next_end_lane;
  logic [11:0] next_mask;

  assign first_remain = 13'd12 + payload;
  assign last_column  = !is_start && next_last;
  assign end_lane     = next_end_lane;
  assign end_mask     = next_mask;

  // The END position of the next column is worked out when the remaining
  // count changes, so the LCRC input mask comes from registers.
  assign remain_update = is_start ? first_remain : remain - 13'd12;

  always_ff @(posedge clk)
    if (advance_front && s0_valid && !abort_now && (is_start || in_packet)) begin
      next_last     <= remain_update[12:4] == '0 && remain_update[3:0] <= 4'd12;
      next_end_lane <= remain_update[3:0] - 4'd1;
      for (int lane = 0; lane < 12; lane++)
        next_mask[lane] <= 4'(lane) >= remain_update[3:0] - 4'd1;
    end

  // A column inside a packet carries no K symbol, except the END and the
  // PAD symbols after it in the last column.
  always_comb begin
    column_good = !column_error;
    if (is_control) begin
      if (k[11:1] != '0)
        column_good = 1'b0;
    end else if (is_start) begin
      if (k[11:1] != '0 || data[15:12] != 4'd0 || {data[44:40], data[55:48]} > 13'd4096 ||
          data[47:45] != 3'd0)
        column_good = 1'b0;
    end else if (last_column) begin
      if (k != end_mask || (end_lane != 4'd3 && end_lane != 4'd7 && end_lane != 4'd11))
        column_good = 1'b0;
      for (int lane = 0; lane < 12; lane++)
        if (4'(lane) == end_lane && data[8*lane +: 8] != SYM_END)
          column_good = 1'b0;
        else if (4'(lane) > end_lane && data[8*lane +: 8] != SYM_PAD)
          column_good = 1'b0;
    end else if (k != '0)
      column_good = 1'b0;
  end

  always_comb begin
    crc_input = data;
    if (is_start)
      crc_input[7:0] = 8'd0;
    else if (last_column)
      for (int lane = 0; lane < 12; lane++)
        if (end_mask[lane])
          crc_input[8*lane +: 8] = 8'd0;
  end

  // A start or control column inside a packet first closes it with an abort
  // beat and waits a cycle. A link drop closes the packet as well.
  assign abort_now = in_packet && ((s0_valid && (is_start || is_control)) || !phy_up);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && s0_valid &&
        (s0_start != (k[0] && data[7:0] == SYM_STP) ||
         s0_control != (k[0] && data[7:0] == SYM_SDP) ||
         s0_breaks != (s0_start || s0_control)))
      $error("link_dll_rx: registered column decode differs from the column");
`endif

  // The data term is split into the terms of lanes 0 to 5 and 6 to 11,
  // which add up in stage 2, so each parity tree is one level shallower
  logic [31:0] data_term_low;
  logic [31:0] data_term_high;

  link_crc32 #(.WIDTH(96)) u_data_term_low (
    .state (32'd0),
    .data  ({48'd0, crc_input[47:0]}),
    .next  (data_term_low)
  );

  link_crc32 #(.WIDTH(96)) u_data_term_high (
    .state (32'd0),
    .data  ({crc_input[95:48], 48'd0}),
    .next  (data_term_high)
  );

  // ==========================================================================
  // Stage 1
  // ==========================================================================
  logic        s1_valid;
  logic        s1_packet;
  logic        s1_control;
  logic        s1_abort;
  logic        s1_first;
  logic        s1_last;
  logic        s1_good;
  logic [3:0]  s1_end_lane;
  logic [95:0] s1_data;
  logic [31:0] s1_term_low;
  logic [31:0] s1_term_high;
  logic [11:0] s1_seq;
  logic [15:0] s1_control_crc;

  logic [15:0] control_crc;

  link_crc16 u_control_crc (
    .data (data[79:8]),
    .crc  (control_crc)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_valid  <= 1'b0;
      in_packet <= 1'b0;
      remain    <= '0;
    end else if (advance_front) begin
      s1_valid <= (s0_valid && (is_start || is_control || in_packet)) || abort_now;
      if (abort_now)
        in_packet <= 1'b0;
      else if (s0_valid && is_start) begin
        in_packet <= 1'b1;
        remain    <= remain_update;
      end else if (s0_valid && in_packet) begin
        remain <= remain_update;
        if (last_column)
          in_packet <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (advance_front) begin
      s1_abort       <= abort_now;
      s1_packet      <= abort_now || is_start || (in_packet && !is_control);
      s1_control     <= !abort_now && is_control;
      s1_first       <= !abort_now && is_start;
      s1_last        <= abort_now || (in_packet && last_column);
      s1_good        <= column_good && !abort_now;
      s1_end_lane    <= end_lane;
      s1_data        <= data;
      s1_term_low    <= data_term_low;
      s1_term_high   <= data_term_high;
      s1_control_crc <= control_crc;
      if (s0_valid && is_start)
        s1_seq <= {data[11:8], data[23:16]};
    end

  // ==========================================================================
  // Stage 2, LCRC state
  // ==========================================================================
  logic        s2_valid;
  logic        s2_packet;
  logic        s2_control;
  logic        s2_abort;
  logic        s2_first;
  logic        s2_last;
  logic        s2_intact;
  logic [3:0]  s2_end_lane;
  logic [95:0] s2_data;
  logic [11:0] s2_seq;
  logic        s2_control_good;
  logic [31:0] crc_state;
  logic [31:0] state_term;
  logic [31:0] first_term;
  logic        frame_intact;

  link_crc32 #(.WIDTH(96)) u_state_term (
    .state (crc_state),
    .data  (96'd0),
    .next  (state_term)
  );

  link_crc32 #(.WIDTH(96)) u_first_term (
    .state (CRC_FIRST),
    .data  (96'd0),
    .next  (first_term)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s2_valid     <= 1'b0;
      frame_intact <= 1'b0;
    end else if (advance_back) begin
      s2_valid <= s1_valid;
      if (s1_valid && s1_packet)
        frame_intact <= s1_first ? s1_good : (frame_intact && s1_good);
    end

  always_ff @(posedge clk)
    if (advance_back) begin
      if (s1_valid && s1_packet && !s1_abort)
        crc_state <= (s1_first ? first_term : state_term) ^ s1_term_low ^ s1_term_high;
      s2_packet       <= s1_packet;
      s2_control      <= s1_control;
      s2_abort        <= s1_abort;
      s2_first        <= s1_first;
      s2_last         <= s1_last;
      s2_intact       <= (s1_first ? s1_good : (frame_intact && s1_good)) && !s1_abort;
      s2_end_lane     <= s1_end_lane;
      s2_data         <= s1_data;
      s2_seq          <= s1_seq;
      s2_control_good <= s1_good && s1_data[7:0] == SYM_SDP &&
                         s1_control_crc == {s1_data[87:80], s1_data[95:88]};
    end

  // ==========================================================================
  // Stage 3, verdict
  // ==========================================================================
  logic        s3_valid;
  logic        s3_packet;
  logic        s3_control;
  logic        s3_control_good;
  logic [31:0] residue;

  always_comb begin
    unique case (s2_end_lane)
      4'd3:    residue = RESIDUE_9;
      4'd7:    residue = RESIDUE_5;
      default: residue = RESIDUE_1;
    endcase
  end

  // Stage 3 is a queue of two columns. A packet column that the transaction
  // layer does not take stays at its head; the pipeline pushes a column
  // whenever the queue is not full, and stops while it is. The full flag is
  // a register, so the pipeline's advance never waits on the transaction
  // layer's ready, and the columns are written only on a push, so that ready
  // reaches the queue's read side and count alone, not the enables of its
  // column registers.
  typedef struct packed {
    logic        packet;
    logic        control;
    logic        control_good;
    logic [95:0] data;
    logic        first;
    logic        completion;
    logic        request;
    logic        last;
    logic        aborted;
    logic        intact;
    logic [11:0] seq;
  } verdict_t;

  verdict_t       s3_next;
  verdict_t [1:0] slot;
  verdict_t       head;
  logic     [1:0] count;
  logic     [1:0] count_next;
  logic           write_select;
  logic           read_select;
  logic           full;
  logic           push;
  logic           pop;

  // The packet type is decoded here, so the transaction layer routes a
  // header column from a register and not from the data.
  assign s3_next = '{packet: s2_packet, control: s2_control, control_good: s2_control_good,
                     data: s2_data, first: s2_first,
                     completion: s2_data[31:24] == TYPE_CPL || s2_data[31:24] == TYPE_CPLE,
                     request: s2_data[31:24] == TYPE_MWR || s2_data[31:24] == TYPE_MRD,
                     last: s2_last, aborted: s2_abort,
                     intact: s2_intact && crc_state == residue, seq: s2_seq};

  assign head       = slot[read_select];
  assign s3_valid   = count != 2'd0;
  assign push       = s2_valid && !full;
  assign pop        = s3_valid && (!head.packet || out_ready);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count        <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_select <= ~write_select;
      if (pop)
        read_select <= ~read_select;
    end

  always_ff @(posedge clk)
    if (push)
      slot[write_select] <= s3_next;

  // The full flag is kept three times, for the queue, for stages 0 and 1 and
  // for stage 2, so no copy enables the whole pipeline. Each copy carries
  // keep, or synthesis merges them.
  logic stall_front;
  logic stall_back;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      full <= 1'b0;
    else
      full <= count_next == 2'd2;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stall_front <= 1'b0;
    else
      stall_front <= count_next == 2'd2;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stall_back <= 1'b0;
    else
      stall_back <= count_next == 2'd2;

  assign advance_front = !stall_front;
  assign advance_back  = !stall_back;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (stall_front != full || stall_back != full || full != (count == 2'd2)))
      $error("link_dll_rx: copies of the full flag differ");
`endif

  assign s3_packet       = head.packet;
  assign s3_control      = head.control;
  assign s3_control_good = head.control_good;
  assign out_data        = head.data;
  assign out_first       = head.first;
  assign out_completion  = head.completion;
  assign out_request     = head.request;
  assign out_last        = head.last;
  assign out_abort       = head.aborted;
  assign out_intact      = head.intact;
  assign out_seq         = head.seq;

  assign out_valid     = s3_valid && s3_packet;
  assign control_valid = s3_valid && s3_control && s3_control_good;
  assign control_bad   = s3_valid && s3_control && !s3_control_good;
  assign control_bytes = out_data[79:8];

endmodule
