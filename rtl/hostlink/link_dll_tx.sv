// ============================================================================
// link_dll_tx.sv : data link transmit, framing, replay buffer, sending
// ============================================================================

module link_dll_tx (
  input  logic         clk,              // clk_core
  input  logic         rst,

  // Packets from the transaction layer, header words first
  input  logic         tlp_valid,
  output logic         tlp_ready,
  input  logic [63:0]  tlp_data,
  input  logic         tlp_first,
  input  logic         tlp_last,
  input  logic [12:0]  tlp_payload,
  input  logic         start_allowed,    // session up and credit available
  output logic         packet_start,     // a packet took its sequence number

  // Sequence numbers and replay
  input  logic         clear,            // new session: forget everything
  input  logic         clear_next,       // clear in the next cycle
  input  logic         purge,
  input  logic [11:0]  purge_to,         // next sequence number the peer expects
  output logic         purge_progress,
  input  logic         replay,
  input  logic         send_enable,       // packets and all control words
  input  logic         send_enable_any,   // INIT while the exchange runs
  output logic         replay_empty,

  // Control words, bytes 0 to 8
  input  logic         control_valid,
  input  logic         control_hold,      // a word is wanted, start no packet
  input  logic [71:0]  control_bytes,
  output logic         control_taken,

  // Columns to the transmit PHY
  output logic         column_push,
  output logic [108:0] column_data,      // {open, k[11:0], data[95:0]}
  input  logic [4:0]   column_level
);

  localparam logic [7:0] SYM_STP = 8'hFB;
  localparam logic [7:0] SYM_SDP = 8'h5C;
  localparam logic [7:0] SYM_END = 8'hFD;
  localparam logic [7:0] SYM_PAD = 8'hF7;

  localparam int WINDOW = 63;            // unacknowledged packets at most

  logic [11:0] next_seq;
  logic [11:0] oldest_seq;
  logic [11:0] outstanding;              // next_seq - oldest_seq

  // ==========================================================================
  // Replay buffer
  // ==========================================================================
  // Counts run modulo 1,024 over the 512 columns, so a full buffer differs
  // from an empty one. Packets are sent only once complete.
  logic [9:0]   tail;                     // next column written
  logic [9:0]   commit;                   // end of the last complete packet
  logic [9:0]   head;                     // first column of the oldest packet
  logic [9:0]   send;                     // next column sent
  logic         ram_write;
  logic [107:0] ram_write_data;
  logic         ram_read;
  logic [107:0] ram_read_data;
  logic [9:0]   start_table [64];

  ram_sdp #(.WIDTH(108), .DEPTH(512)) u_replay (
    .write_clk    (clk),
    .write_enable (ram_write),
    .write_addr   (tail[8:0]),
    .write_data   (ram_write_data),
    .read_clk     (clk),
    .read_enable  (ram_read),
    .read_addr    (send[8:0]),
    .read_data    (ram_read_data)
  );

  // ==========================================================================
  // Framing
  // ==========================================================================
  // Payload words start at lanes 3, 11 and 7 of the columns in turn, after
  // STP and the two sequence bytes.
  typedef enum logic [1:0] {
    A_IDLE,
    A_WORDS,
    A_TAIL,
    A_SECOND
  } assemble_e;

  assemble_e    assemble;
  logic [1:0]   word_phase;
  logic [95:0]  column;
  logic [11:0]  column_k;
  logic [31:0]  crc;
  logic [31:0]  crc_start;
  logic [31:0]  crc_next;
  logic [31:0]  lcrc;
  logic         discard;
  logic         start_ok;
  logic [9:0]   space_needed;
  logic         word_accept;

  // Sequence bytes go first into the LCRC
  link_crc32 #(.WIDTH(16)) u_crc_sequence (
    .state (32'hFFFF_FFFF),
    .data  ({next_seq[7:0], 4'd0, next_seq[11:8]}),
    .next  (crc_start)
  );

  link_crc32 #(.WIDTH(64)) u_crc_word (
    .state (assemble == A_IDLE ? crc_start : crc),
    .data  (tlp_data),
    .next  (crc_next)
  );

  assign lcrc         = ~crc;
  // The start decision is registered from a header that the transaction
  // layer holds, so a packet starts in the second cycle it is offered. Room
  // and credit only grow meanwhile, except through its own start or a clear.
  logic start_ok_next;

  assign space_needed  = 10'(tlp_payload >> 3) + 10'd3;
  assign start_ok_next = start_allowed &&
                         (10'd512 - (tail - head)) >= space_needed &&
                         outstanding < 12'(WINDOW);

  // A clear due in the next cycle is folded in as well, so a registered
  // start_ok alone accepts the header. The header it was judged on stays in
  // the slice, because nothing else takes a word in the idle state.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      start_ok <= 1'b0;
    else
      start_ok <= start_ok_next && tlp_valid && tlp_first && assemble == A_IDLE &&
                  !discard && !packet_start && !clear && !clear_next;

  always_comb begin
    if (discard)
      tlp_ready = 1'b1;
    else if (assemble == A_IDLE)
      tlp_ready = start_ok;
    else
      tlp_ready = assemble == A_WORDS;
  end

  // A discard only happens in the idle state
  always_comb begin
    if (assemble == A_IDLE)
      word_accept = start_ok;
    else
      word_accept = assemble == A_WORDS && tlp_valid;
  end

  assign packet_start = start_ok && assemble == A_IDLE;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (word_accept != (tlp_valid && tlp_ready && !discard) ||
                 (start_ok && (!tlp_valid || !tlp_first || discard || clear))))
      $error("link_dll_tx: registered start differs from the offered header");
`endif

  function automatic logic [95:0] place(input logic [95:0] base, input int lane,
                                        input logic [63:0] bytes, input int count);
    logic [95:0] result;
    result = base;
    for (int i = 0; i < count; i++)
      result[8*(lane + i) +: 8] = bytes[8*i +: 8];
    return result;
  endfunction

  always_comb begin
    ram_write      = 1'b0;
    ram_write_data = {column_k, column};
    unique case (assemble)
      A_WORDS:
        if (word_accept && word_phase == 2'd1) begin
          ram_write      = 1'b1;
          ram_write_data = {column_k, place(column, 11, tlp_data, 1)};
        end else if (word_accept && word_phase == 2'd2) begin
          ram_write      = 1'b1;
          ram_write_data = {column_k, place(column, 7, tlp_data, 5)};
        end
      A_TAIL: begin
        ram_write = 1'b1;
        if (word_phase == 2'd0)
          ram_write_data = {12'hF80, SYM_PAD, SYM_PAD, SYM_PAD, SYM_PAD, SYM_END, lcrc,
                            column[23:0]};
        else if (word_phase == 2'd1)
          ram_write_data = {column_k, lcrc[7:0], column[87:0]};
        else
          ram_write_data = {12'h800, SYM_END, lcrc, column[55:0]};
      end
      A_SECOND: begin
        ram_write      = 1'b1;
        ram_write_data = {12'hFF8, {8{SYM_PAD}}, SYM_END, lcrc[31:8]};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      assemble   <= A_IDLE;
      word_phase <= '0;
      discard    <= 1'b0;
    end else begin
      // The packet open at a clear is dropped up to its last word, also one
      // whose header still waits for its start in the slice in front
      if (clear) begin
        assemble <= A_IDLE;
        discard  <= tlp_valid ? !tlp_last : (assemble == A_WORDS || discard);
      end else if (discard) begin
        if (tlp_valid && tlp_last)
          discard <= 1'b0;
      end else begin
        unique case (assemble)
          A_IDLE:
            if (word_accept) begin
              word_phase <= 2'd1;
              assemble   <= tlp_last ? A_TAIL : A_WORDS;
            end
          A_WORDS:
            if (word_accept) begin
              word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
              if (tlp_last)
                assemble <= A_TAIL;
            end
          A_TAIL:
            assemble <= (word_phase == 2'd1) ? A_SECOND : A_IDLE;
          default:
            assemble <= A_IDLE;
        endcase
      end
    end

  always_ff @(posedge clk) begin
    if (word_accept)
      crc <= crc_next;
    if (word_accept && assemble == A_IDLE) begin
      column   <= place({8'd0, 64'd0, next_seq[7:0], 4'd0, next_seq[11:8], SYM_STP}, 3, tlp_data, 8);
      column_k <= 12'h001;
    end else if (word_accept) begin
      unique case (word_phase)
        2'd0:    column <= place(column, 3, tlp_data, 8);
        2'd1:    begin column <= {40'd0, tlp_data[63:8]};  column_k <= '0; end
        default: begin column <= {72'd0, tlp_data[63:40]}; column_k <= '0; end
      endcase
    end
  end

  // ==========================================================================
  // Sequence numbers and pointers
  // ==========================================================================
  logic [11:0] purge_count;
  logic        purge_valid;
  logic [9:0]  purge_head;

  // A purge is registered before it acts, so it follows its word by a cycle
  logic        purge_q;
  logic [11:0] purge_to_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      purge_q <= 1'b0;
    else
      purge_q <= purge && !clear;

  // The purge count is taken against the oldest number as it will be when
  // the purge acts, and the unacknowledged count is kept as a register, so
  // the purge decision is a single compare.
  logic [11:0] oldest_next;

  assign oldest_next = purge_valid ? purge_to_q : oldest_seq;

  always_ff @(posedge clk) begin
    purge_to_q  <= purge_to;
    purge_count <= purge_to - oldest_next;
  end

  assign purge_valid    = purge_q && purge_count <= outstanding;
  assign purge_progress = purge_valid && purge_count != 12'd0;
  assign purge_head     = (purge_to_q == next_seq) ? tail : start_table[purge_to_q[5:0]];
  assign replay_empty   = outstanding == 12'd0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (outstanding != 12'(next_seq - oldest_seq) ||
                 (purge_q && purge_count != 12'(purge_to_q - oldest_seq))))
      $error("link_dll_tx: registered sequence counts differ from the numbers");
`endif

  always_ff @(posedge clk)
    if (packet_start)
      start_table[next_seq[5:0]] <= tail;

  // ==========================================================================
  // Sending
  // ==========================================================================
  // Reads of a packet's columns are issued back to back and the block RAM
  // output is registered, so a column is seen two cycles after its read.
  // When the last column of a packet is seen, the read behind it is dropped
  // and sending resumes after it. Between packets a waiting control word
  // goes first, and a requested replay restarts from the head.
  logic         sending;
  logic         read1_valid;
  logic [9:0]   read1_address;
  logic         read2_valid;
  logic [9:0]   read2_address;
  logic [107:0] read2_column;
  logic         read2_last;
  logic         boundary;
  logic         replay_pending;
  logic         level_ok;
  logic [15:0]  control_crc;

  link_crc16 u_control_crc (
    .data (control_bytes),
    .crc  (control_crc)
  );

  assign read2_last    = read2_valid && read2_column[107:97] != '0;
  assign boundary      = !sending && !read1_valid && !read2_valid;
  assign control_taken = boundary && control_valid && level_ok && send_enable_any;
  assign ram_read      = level_ok && send != commit && send_enable && !clear && !read2_last &&
                         (sending || (boundary && !control_hold && !replay_pending &&
                                      $signed(send - head) >= 0));

  always_ff @(posedge clk)
    read2_column <= ram_read_data;

  // The FIFO level is compared a cycle early. At most one column is pushed
  // a cycle, so a limit one lower gives the same bound as before.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      level_ok <= 1'b0;
    else
      level_ok <= column_level < 5'd12;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && level_ok && column_level > 5'd12)
      $error("link_dll_tx: FIFO level above the read limit while reads are allowed");

  always_ff @(posedge clk)
    if (column_push && column_level >= 5'd16)
      $error("link_dll_tx: column pushed into a full transmit FIFO");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tail           <= '0;
      commit         <= '0;
      head           <= '0;
      send           <= '0;
      next_seq       <= '0;
      oldest_seq     <= '0;
      outstanding    <= '0;
      sending        <= 1'b0;
      read1_valid    <= 1'b0;
      read1_address  <= '0;
      read2_valid    <= 1'b0;
      read2_address  <= '0;
      replay_pending <= 1'b0;
    end else if (clear) begin
      tail           <= '0;
      commit         <= '0;
      head           <= '0;
      send           <= '0;
      next_seq       <= '0;
      oldest_seq     <= '0;
      outstanding    <= '0;
      sending        <= 1'b0;
      read1_valid    <= 1'b0;
      read2_valid    <= 1'b0;
      replay_pending <= 1'b0;
    end else begin
      if (ram_write)
        tail <= tail + 10'd1;
      if ((assemble == A_TAIL && word_phase != 2'd1) || assemble == A_SECOND)
        commit <= tail + 10'd1;
      if (packet_start)
        next_seq <= next_seq + 12'd1;
      outstanding <= (purge_valid ? 12'(next_seq - purge_to_q) : outstanding) + 12'(packet_start);

      if (replay)
        replay_pending <= 1'b1;

      if (purge_valid) begin
        oldest_seq <= purge_to_q;
        head       <= purge_head;
      end

      // Read pipeline. A packet cut by a link drop is abandoned, and the
      // peer drops it.
      read1_valid   <= ram_read;
      read1_address <= send;
      read2_valid   <= read1_valid && !read2_last;
      read2_address <= read1_address;

      if (!send_enable) begin
        sending <= 1'b0;
      end else if (read2_last) begin
        sending <= 1'b0;
        send    <= read2_address + 10'd1;
      end else if (ram_read) begin
        sending <= 1'b1;
        send    <= send + 10'd1;
      end else if (boundary && replay_pending && !control_valid) begin
        send           <= purge_valid ? purge_head : head;
        replay_pending <= 1'b0;
      end else if (boundary && $signed(send - head) < 0) begin
        send <= head;
      end
    end

  // Columns to the PHY
  always_comb begin
    column_push = 1'b0;
    column_data = '0;
    if (read2_valid) begin
      column_push = 1'b1;
      column_data = {!read2_last, read2_column};
    end else if (control_taken) begin
      column_push = 1'b1;
      column_data = {1'b0, 12'h001, control_crc[7:0], control_crc[15:8], control_bytes, SYM_SDP};
    end
  end

endmodule
