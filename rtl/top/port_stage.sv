// ============================================================================
// port_stage.sv : register stage between a transport and its buffers
// ============================================================================

// Each stage is reset with the unit that receives from it. A slot's open and
// its completion flag each take one cycle more, so the transport sees a
// stale flag for two cycles after an open. It cannot act on it, because it
// looks at a slot's flag only after the slot's final resolver answer, which
// comes back at least six cycles after the open.
module port_stage
  import ie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_transport,
  input  logic         rst_buffer,

  // Transport side
  input  logic         split_start,
  input  logic [1:0]   split_slot,
  input  logic         split_valid,
  input  logic         split_pi,
  input  logic [15:0]  split_data,
  input  logic         staging_start,
  input  logic         staging_valid,
  input  logic [15:0]  staging_data,
  input  logic         merge_open_valid,
  input  logic [1:0]   merge_open_slot,
  input  logic         merge_expect_valid,
  input  logic [1:0]   merge_expect_slot,
  input  logic [9:0]   merge_expect_words,
  input  logic         merge_expect_final,
  output logic [2:0]   merge_complete,
  output logic [2:0]   merge_failed,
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
  output logic [1:0]   stream_done_slot,

  // Buffer side
  output logic         buffer_split_start,
  output logic [1:0]   buffer_split_slot,
  output logic         buffer_split_valid,
  output logic         buffer_split_pi,
  output logic [15:0]  buffer_split_data,
  output logic         buffer_staging_start,
  output logic         buffer_staging_valid,
  output logic [15:0]  buffer_staging_data,
  output logic         buffer_merge_open_valid,
  output logic [1:0]   buffer_merge_open_slot,
  output logic         buffer_merge_expect_valid,
  output logic [1:0]   buffer_merge_expect_slot,
  output logic [9:0]   buffer_merge_expect_words,
  output logic         buffer_merge_expect_final,
  input  logic [2:0]   buffer_merge_complete,
  input  logic [2:0]   buffer_merge_failed,
  output logic         buffer_stream_valid,
  input  logic         buffer_stream_ready,
  output logic [1:0]   buffer_stream_slot,
  output logic         buffer_stream_block_size,
  output logic         buffer_stream_pi_format,
  output logic [3:0]   buffer_stream_block_count,
  output logic [383:0] buffer_stream_header,
  input  beat_t        buffer_stream_beat,
  input  logic         buffer_stream_beat_valid,
  output logic         buffer_stream_beat_ready,
  input  logic         buffer_stream_done,
  input  logic [1:0]   buffer_stream_done_slot
);

  // ==========================================================================
  // Transport to buffers
  // ==========================================================================
  pipe_register #(.WIDTH(1 + 2 + 1 + 1 + 16)) u_split (
    .clk (clk),
    .rst (rst_buffer),
    .in  ({split_start, split_slot, split_valid, split_pi, split_data}),
    .out ({buffer_split_start, buffer_split_slot, buffer_split_valid, buffer_split_pi,
           buffer_split_data})
  );

  pipe_register #(.WIDTH(1 + 1 + 16)) u_staging (
    .clk (clk),
    .rst (rst_buffer),
    .in  ({staging_start, staging_valid, staging_data}),
    .out ({buffer_staging_start, buffer_staging_valid, buffer_staging_data})
  );

  pipe_register #(.WIDTH(1 + 2 + 1 + 2 + 10 + 1)) u_merge (
    .clk (clk),
    .rst (rst_buffer),
    .in  ({merge_open_valid, merge_open_slot, merge_expect_valid, merge_expect_slot,
           merge_expect_words, merge_expect_final}),
    .out ({buffer_merge_open_valid, buffer_merge_open_slot, buffer_merge_expect_valid,
           buffer_merge_expect_slot, buffer_merge_expect_words, buffer_merge_expect_final})
  );

  // The streamer takes a command only once it has read the frame's header
  // out of it, so the header needs no copy of its own
  localparam int COMMAND_BITS = 2 + 1 + 1 + 4 + 384;

  skid_buffer #(.WIDTH(COMMAND_BITS), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_stream_command (
    .clk       (clk),
    .rst       (rst_buffer),
    .flush     (1'b0),
    .in_valid  (stream_valid),
    .in_ready  (stream_ready),
    .in_data   ({stream_slot, stream_block_size, stream_pi_format, stream_block_count,
                 stream_header}),
    .in_keep   (1'b1),
    .out_valid (buffer_stream_valid),
    .out_ready (buffer_stream_ready),
    .out_data  ({buffer_stream_slot, buffer_stream_block_size, buffer_stream_pi_format,
                 buffer_stream_block_count, buffer_stream_header})
  );

  // ==========================================================================
  // Buffers to transport
  // ==========================================================================
  // A failed slot is reported in the same cycle as its completion
  pipe_register #(.WIDTH(3 + 3)) u_complete (
    .clk (clk),
    .rst (rst_transport),
    .in  ({buffer_merge_complete, buffer_merge_failed}),
    .out ({merge_complete, merge_failed})
  );

  pipe_register #(.WIDTH(1 + 2)) u_done (
    .clk (clk),
    .rst (rst_transport),
    .in  ({buffer_stream_done, buffer_stream_done_slot}),
    .out ({stream_done, stream_done_slot})
  );

  skid_buffer #(.WIDTH($bits(beat_t))) u_stream_beat (
    .clk       (clk),
    .rst       (rst_transport),
    .flush     (1'b0),
    .in_valid  (buffer_stream_beat_valid),
    .in_ready  (buffer_stream_beat_ready),
    .in_data   (buffer_stream_beat),
    .in_keep   (1'b1),
    .out_valid (stream_beat_valid),
    .out_ready (stream_beat_ready),
    .out_data  (stream_beat)
  );

endmodule
