// ============================================================================
// split_merge.sv : per-port split, merge and control staging buffers
// ============================================================================

module split_merge
  import ie_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Split slot writes from the receive lane
  input  logic         split_start,
  input  logic [1:0]   split_slot,
  input  logic         split_valid,
  input  logic         split_pi,
  input  logic [15:0]  split_data,

  // Control frame staging writes
  input  logic         staging_start,
  input  logic         staging_valid,
  input  logic [15:0]  staging_data,

  // Payload reads from the host link
  input  payload_req_t payload_req,
  input  logic         payload_req_valid,
  output logic         payload_req_ready,
  output logic [63:0]  payload_data,
  output logic         payload_valid,
  input  logic         payload_ready,

  // Read completions from the host link, no ready
  input  merge_write_t merge_write,
  input  logic         merge_write_valid,
  input  logic         read_error_valid,
  input  logic [1:0]   read_error_slot,
  input  logic [9:0]   read_error_words,

  // Merge slot accounting from the builder
  input  logic         merge_open_valid,
  input  logic [1:0]   merge_open_slot,
  input  logic         merge_expect_valid,
  input  logic [1:0]   merge_expect_slot,
  input  logic [9:0]   merge_expect_words,
  input  logic         merge_expect_final,
  output logic [2:0]   merge_complete,
  output logic [2:0]   merge_failed,

  // Frame out of a merge slot
  input  logic         stream_valid,
  output logic         stream_ready,
  input  logic [1:0]   stream_slot,
  input  logic         stream_block_size,
  input  logic         stream_pi_format,
  input  logic [3:0]   stream_block_count,
  input  logic [383:0] stream_header,
  output beat_t        stream_beat,
  output logic         stream_beat_valid,
  input  logic         stream_beat_ready,
  output logic         stream_done,
  output logic [1:0]   stream_done_slot
);

  // ==========================================================================
  // Split writes, four beats gathered into one word
  // ==========================================================================
  logic [1:0]  write_slot;
  logic [10:0] data_beats;
  logic [5:0]  pi_beats;
  logic [47:0] data_gather;
  logic [47:0] pi_gather;

  logic        split_data_write;
  logic [10:0] split_data_address;
  logic [63:0] split_data_word;
  logic        split_pi_write;
  logic [5:0]  split_pi_address;
  logic [63:0] split_pi_word;

  assign split_data_write   = split_valid && !split_pi && data_beats[1:0] == 2'd3;
  assign split_data_address = {write_slot, data_beats[10:2]};
  assign split_data_word    = {split_data, data_gather};
  assign split_pi_write     = split_valid && split_pi && pi_beats[1:0] == 2'd3;
  assign split_pi_address   = {write_slot, pi_beats[5:2]};
  assign split_pi_word      = {split_data, pi_gather};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_slot <= '0;
      data_beats <= '0;
      pi_beats   <= '0;
    end else if (split_start) begin
      write_slot <= split_slot;
      data_beats <= '0;
      pi_beats   <= '0;
    end else if (split_valid) begin
      if (split_pi)
        pi_beats <= pi_beats + 1'b1;
      else
        data_beats <= data_beats + 1'b1;
    end

  always_ff @(posedge clk)
    if (split_valid) begin
      if (split_pi)
        pi_gather[16 * pi_beats[1:0] +: 16] <= split_data;
      else
        data_gather[16 * data_beats[1:0] +: 16] <= split_data;
    end

  // ==========================================================================
  // Control staging writes, one 32-bit row per two beats
  // ==========================================================================
  logic [10:0] staging_beats;
  logic [10:0] staging_index;
  logic [15:0] staging_low;
  logic        staging_write;
  logic        staged_start;
  logic        staged_valid;
  logic [15:0] staged_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      staged_start <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      staged_start <= staging_start;
      staged_valid <= staging_valid;
    end

  always_ff @(posedge clk)
    staged_data <= staging_data;

  // A frame's first beat comes with its start. Beats past 2,048 bytes are
  // not stored, the frame is then dropped as too long.
  assign staging_index = staged_start ? '0 : staging_beats;
  assign staging_write = staged_valid && !staging_index[10];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      staging_beats <= '0;
    else if (staging_write)
      staging_beats <= staging_index + 1'b1;
    else if (staged_start)
      staging_beats <= '0;

  always_ff @(posedge clk)
    if (staging_write && !staging_index[0])
      staging_low <= staged_data;

  // ==========================================================================
  // Buffers
  // ==========================================================================
  logic        payload_data_read;
  logic [10:0] payload_data_address;
  logic [63:0] payload_data_word;
  logic        payload_pi_read;
  logic [5:0]  payload_pi_address;
  logic [63:0] payload_pi_word;
  logic        payload_staging_read;
  logic [8:0]  payload_staging_address;
  logic [31:0] payload_staging_word;

  // One bank per slot. A single 1,536-word memory maps to the same six EBR
  // but keeps the static placer from spreading them.
  logic [2:0][63:0] split_bank_word;
  logic [1:0]       split_bank_read;

  for (genvar b = 0; b < 3; b++) begin : g_split_data
    ram_sdp #(.WIDTH(64), .DEPTH(512)) u_bank (
      .write_clk    (clk),
      .write_enable (split_data_write && split_data_address[10:9] == 2'(b)),
      .write_addr   (split_data_address[8:0]),
      .write_data   (split_data_word),
      .read_clk     (clk),
      .read_enable  (payload_data_read && payload_data_address[10:9] == 2'(b)),
      .read_addr    (payload_data_address[8:0]),
      .read_data    (split_bank_word[b])
    );
  end

  always_ff @(posedge clk)
    if (payload_data_read)
      split_bank_read <= payload_data_address[10:9];

  assign payload_data_word = split_bank_word[split_bank_read];

  ram_sdp #(.WIDTH(64), .DEPTH(48)) u_split_pi (
    .write_clk    (clk),
    .write_enable (split_pi_write),
    .write_addr   (split_pi_address),
    .write_data   (split_pi_word),
    .read_clk     (clk),
    .read_enable  (payload_pi_read),
    .read_addr    (payload_pi_address),
    .read_data    (payload_pi_word)
  );

  ram_sdp #(.WIDTH(32), .DEPTH(512)) u_staging (
    .write_clk    (clk),
    .write_enable (staging_write),
    .write_addr   (staging_index[9:1]),
    .write_data   (staging_index[0] ? {staged_data, staging_low} : {16'h0000, staged_data}),
    .read_clk     (clk),
    .read_enable  (payload_staging_read),
    .read_addr    (payload_staging_address),
    .read_data    (payload_staging_word)
  );

  // Completions are registered once on the way in
  merge_write_t merge_held;
  logic         merge_held_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      merge_held_valid <= 1'b0;
    else
      merge_held_valid <= merge_write_valid;

  // Loaded on the port's own valid: the completion bus is the same for all
  // four ports, and a register loaded on every cycle would be merged by
  // synthesis into one copy driving the block RAMs of every port.
  always_ff @(posedge clk)
    if (merge_write_valid)
      merge_held <= merge_write;

  logic        stream_data_read;
  logic [10:0] stream_data_address;
  logic [63:0] stream_data_word;
  logic        stream_pi_read;
  logic [5:0]  stream_pi_address;
  logic [63:0] stream_pi_word;

  logic [2:0][63:0] merge_bank_word;
  logic [1:0]       merge_bank_read;

  for (genvar b = 0; b < 3; b++) begin : g_merge_data
    ram_sdp #(.WIDTH(64), .DEPTH(512)) u_bank (
      .write_clk    (clk),
      .write_enable (merge_held_valid && !merge_held.region && merge_held.buf_slot == 2'(b)),
      .write_addr   (merge_held.offset[11:3]),
      .write_data   (merge_held.data),
      .read_clk     (clk),
      .read_enable  (stream_data_read && stream_data_address[10:9] == 2'(b)),
      .read_addr    (stream_data_address[8:0]),
      .read_data    (merge_bank_word[b])
    );
  end

  always_ff @(posedge clk)
    if (stream_data_read)
      merge_bank_read <= stream_data_address[10:9];

  // Each bank's output is registered beside it, because the banks lie apart
  // and their 5 ns clock-to-output left too little of the period for the
  // route and the multiplexers to the stream's queue
  logic [2:0][63:0] merge_bank_held;
  logic [1:0]       merge_bank_held_read;
  logic [63:0]      stream_pi_held;

  always_ff @(posedge clk) begin
    merge_bank_held      <= merge_bank_word;
    merge_bank_held_read <= merge_bank_read;
    stream_pi_held       <= stream_pi_word;
  end

  assign stream_data_word = merge_bank_held[merge_bank_held_read];

  ram_sdp #(.WIDTH(64), .DEPTH(48)) u_merge_pi (
    .write_clk    (clk),
    .write_enable (merge_held_valid && merge_held.region),
    .write_addr   ({merge_held.buf_slot, merge_held.offset[6:3]}),
    .write_data   (merge_held.data),
    .read_clk     (clk),
    .read_enable  (stream_pi_read),
    .read_addr    (stream_pi_address),
    .read_data    (stream_pi_word)
  );

  // ==========================================================================
  // Payload reads
  // ==========================================================================
  payload_src_e read_source;
  logic [1:0]   read_slot;
  logic [9:0]   read_pointer;
  logic [9:0]   words_left;
  logic         read_high;
  logic         reading;
  logic [2:0]   queued;
  logic         room;

  logic         returned;
  payload_src_e returned_source;
  logic         returned_high;
  logic [31:0]  returned_low;
  logic         selected_push;
  logic [63:0]  selected_word;

  logic [2:0]   out_level;
  logic         out_empty;
  logic         out_push;
  logic [63:0]  out_word;
  logic         issue;
  logic         word_issued;

  // Request copy
  // A request is held in a register beside the read engine, so the link's
  // request buffer reaches only this copy. The next request is copied while
  // the current one is read, so only a request after an idle gap waits a
  // cycle longer.
  payload_req_t request;
  logic         request_valid;
  logic         request_take;

  assign payload_req_ready = !request_valid;
  assign request_take      = request_valid && !reading;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      request_valid <= 1'b0;
    else if (request_valid)
      request_valid <= reading;
    else
      request_valid <= payload_req_valid;

  always_ff @(posedge clk)
    if (!request_valid)
      request <= payload_req;

  // A word is issued when its first read goes out, and counted until it
  // leaves the queue. Block RAM output is registered once before the queue.
  // The count's room flag is registered from the next count, so the read
  // enables of the block RAMs are one LUT from registers.
  assign issue       = reading && (read_high || room);
  assign word_issued = issue && (read_source != SRC_CTRL || read_high);

  assign payload_data_read       = issue && read_source == SRC_SPLIT_DATA;
  assign payload_data_address    = {read_slot, read_pointer[8:0]};
  assign payload_pi_read         = issue && read_source == SRC_SPLIT_PI;
  assign payload_pi_address      = {read_slot, read_pointer[3:0]};
  assign payload_staging_read    = issue && read_source == SRC_CTRL;
  assign payload_staging_address = {read_pointer[7:0], read_high};

  logic [2:0] queued_next;

  assign queued_next = queued + 3'(issue && !read_high) - 3'(payload_valid && payload_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reading         <= 1'b0;
      read_source     <= SRC_SPLIT_DATA;
      read_slot       <= '0;
      read_pointer    <= '0;
      words_left      <= '0;
      read_high       <= 1'b0;
      queued          <= '0;
      room            <= 1'b1;
      returned        <= 1'b0;
      returned_source <= SRC_SPLIT_DATA;
      returned_high   <= 1'b0;
    end else begin
      returned <= issue;
      if (issue) begin
        returned_source <= read_source;
        returned_high   <= read_high;
      end

      queued <= queued_next;
      room   <= queued_next < 3'd4;

      if (request_take) begin
        reading      <= 1'b1;
        read_source  <= request.source;
        read_slot    <= request.buf_slot;
        words_left   <= request.length[12:3];
        read_high    <= 1'b0;
        case (request.source)
          SRC_SPLIT_PI: read_pointer <= {6'd0, request.offset[6:3]};
          SRC_CTRL:     read_pointer <= {2'd0, request.offset[10:3]};
          default:      read_pointer <= {1'b0, request.offset[11:3]};
        endcase
      end else if (issue) begin
        if (read_source == SRC_CTRL)
          read_high <= ~read_high;
        if (word_issued) begin
          read_pointer <= read_pointer + 1'b1;
          words_left   <= words_left - 1'b1;
          if (words_left == 10'd1)
            reading <= 1'b0;
        end
      end
    end

  always_ff @(posedge clk)
    if (returned && !returned_high)
      returned_low <= payload_staging_word;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      selected_push <= 1'b0;
    else
      selected_push <= out_push;

  always_ff @(posedge clk)
    selected_word <= out_word;

  always_comb begin
    out_push = returned;
    case (returned_source)
      SRC_SPLIT_PI: out_word = payload_pi_word;
      SRC_CTRL: begin
        out_word = {payload_staging_word, returned_low};
        out_push = returned && returned_high;
      end
      default:      out_word = payload_data_word;
    endcase
  end

  // Issue stops at four words queued or in flight, so the queue never fills
  logic out_full;

  fifo_sync #(.WIDTH(64), .DEPTH(4)) u_payload_out (
    .clk       (clk),
    .rst       (rst),
    .push      (selected_push),
    .push_data (selected_word),
    .full      (out_full),
    .pop       (payload_valid && payload_ready),
    .pop_data  (payload_data),
    .empty     (out_empty),
    .level     (out_level)
  );

  assign payload_valid = !out_empty;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && (queued > 3'd4 || queued < out_level || (selected_push && out_full)))
      $fatal(1, "split_merge: payload count %0d against queue level %0d", queued, out_level);
`endif

  // ==========================================================================
  // Merge slot accounting
  // ==========================================================================
  logic [2:0][9:0] received;
  logic [2:0][9:0] expected;
  logic [2:0]      final_seen;
  logic            error_held_valid;
  logic [1:0]      error_held_slot;
  logic [9:0]      error_held_words;

  // A failed completion counts its words as arrived, so the slot settles
  // once the other requests of its frame have ended too
  always_ff @(posedge clk or posedge rst)
    if (rst)
      error_held_valid <= 1'b0;
    else
      error_held_valid <= read_error_valid;

  // Loaded on the port's own valid, for the same reason as merge_held
  always_ff @(posedge clk)
    if (read_error_valid) begin
      error_held_slot  <= read_error_slot;
      error_held_words <= read_error_words;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      received       <= '0;
      expected       <= '0;
      final_seen     <= '0;
      merge_complete <= '0;
      merge_failed   <= '0;
    end else
      for (int s = 0; s < 3; s++) begin
        if (merge_open_valid && merge_open_slot == 2'(s)) begin
          received[s]     <= '0;
          expected[s]     <= '0;
          final_seen[s]   <= 1'b0;
          merge_failed[s] <= 1'b0;
        end else begin
          received[s] <= received[s] + 10'(merge_held_valid && merge_held.buf_slot == 2'(s))
                      + (error_held_valid && error_held_slot == 2'(s) ? error_held_words : 10'd0);
          if (error_held_valid && error_held_slot == 2'(s))
            merge_failed[s] <= 1'b1;
          if (merge_expect_valid && merge_expect_slot == 2'(s)) begin
            expected[s] <= expected[s] + merge_expect_words;
            if (merge_expect_final)
              final_seen[s] <= 1'b1;
          end
        end
        merge_complete[s] <= final_seen[s] && received[s] == expected[s]
                          && !(merge_open_valid && merge_open_slot == 2'(s));
      end

  // ==========================================================================
  // Frame streaming
  // ==========================================================================
  merge_stream u_stream (
    .clk                 (clk),
    .rst                 (rst),
    .command_valid       (stream_valid),
    .command_ready       (stream_ready),
    .command_slot        (stream_slot),
    .command_block_size  (stream_block_size),
    .command_pi_format   (stream_pi_format),
    .command_block_count (stream_block_count),
    .command_header      (stream_header),
    .data_read           (stream_data_read),
    .data_address        (stream_data_address),
    .data_word           (stream_data_word),
    .pi_read             (stream_pi_read),
    .pi_address          (stream_pi_address),
    .pi_word             (stream_pi_held),
    .beat                (stream_beat),
    .beat_valid          (stream_beat_valid),
    .beat_ready          (stream_beat_ready),
    .done                (stream_done),
    .done_slot           (stream_done_slot)
  );

endmodule
