// ============================================================================
// port_pair.sv : one port's xport and split_merge, for tests and timing
// ============================================================================

module port_pair
  import ie_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,

  // MAC
  input  beat_t        rx_beat,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  rx_level_t    rx_level,
  input  logic         rx_flush,
  input  logic         link_pause,
  output logic         pause_request,
  output beat_t        tx_beat,
  output logic         tx_valid,
  input  logic         tx_ready,
  input  logic         port_tx_reset,
  input  logic         tx_report_valid,
  input  logic         tx_report_good,
  input  logic         tx_report_flush,

  // Context cache
  output ctx_req_t     ctx_req,
  output logic         ctx_req_valid,
  input  logic         ctx_req_ready,
  input  ctx_rsp_t     ctx_rsp,
  input  logic         ctx_rsp_valid,
  output logic         ctx_rsp_ready,

  // Write resolver
  output resolve_req_t write_req,
  output logic         write_req_valid,
  input  logic         write_req_ready,
  input  seg_t         write_answer,
  input  logic         write_answer_valid,
  output logic         write_answer_ready,
  output slot_t        write_release,
  output logic         write_release_valid,
  input  logic         write_release_ready,
  input  slot_t        write_released,
  input  logic         write_released_valid,
  output logic         write_released_ready,

  // Read resolver
  output resolve_req_t read_req,
  output logic         read_req_valid,
  input  logic         read_req_ready,
  input  seg_t         read_answer,
  input  logic         read_answer_valid,
  output logic         read_answer_ready,
  output slot_t        read_release,
  output logic         read_release_valid,
  input  logic         read_release_ready,
  input  slot_t        read_released,
  input  logic         read_released_valid,
  output logic         read_released_ready,

  // Host link queue of this port
  output seg_t         seg,
  output logic         seg_valid,
  input  logic         seg_ready,
  input  logic         slot_free_valid,
  input  logic [1:0]   slot_free_slot,

  // Host link payload reads and read completions
  input  payload_req_t payload_req,
  input  logic         payload_req_valid,
  output logic         payload_req_ready,
  output logic [63:0]  payload_data,
  output logic         payload_valid,
  input  logic         payload_ready,
  input  merge_write_t merge_write,
  input  logic         merge_write_valid,
  input  logic         read_error_valid,
  input  logic [1:0]   read_error_slot,
  input  logic [9:0]   read_error_words,

  // Completion and control receive rings
  output logic         entry_request,
  input  logic         entry_grant,
  input  logic [63:0]  entry_address,
  input  logic         entry_phase,
  output logic         control_request,
  input  logic         control_grant,
  input  logic [63:0]  control_address,
  input  logic [7:0]   control_index,

  // Link and table events
  input  logic         peer_write,
  input  logic [4:0]    peer_write_index,
  input  logic [47:0]   peer_write_value,
  input  logic         session_renewed,
  input  logic         table_lost,
  output logic         link_failed_io,

  // Port registers and control transmit window
  input  reg_req_t     reg_req,
  input  logic         reg_req_valid,
  output logic         reg_req_ready,
  output reg_rsp_t     reg_rsp,
  output logic         reg_rsp_valid,
  input  logic         reg_rsp_ready
);

  logic          split_start;
  logic [1:0]    split_slot;
  logic          split_valid;
  logic          split_pi;
  logic [15:0]   split_data;
  logic          staging_start;
  logic          staging_valid;
  logic [15:0]   staging_data;
  logic          merge_open_valid;
  logic [1:0]    merge_open_slot;
  logic          merge_expect_valid;
  logic [1:0]    merge_expect_slot;
  logic [9:0]    merge_expect_words;
  logic          merge_expect_final;
  logic [2:0]    merge_complete;
  logic [2:0]    merge_failed;
  logic          stream_valid;
  logic          stream_ready;
  logic [1:0]    stream_slot;
  logic          stream_block_size;
  logic          stream_pi_format;
  logic [3:0]    stream_block_count;
  logic [383:0]  stream_header;
  beat_t         stream_beat;
  logic          stream_beat_valid;
  logic          stream_beat_ready;
  logic          stream_done;
  logic [1:0]    stream_done_slot;

  logic          buffer_split_start;
  logic [1:0]    buffer_split_slot;
  logic          buffer_split_valid;
  logic          buffer_split_pi;
  logic [15:0]   buffer_split_data;
  logic          buffer_staging_start;
  logic          buffer_staging_valid;
  logic [15:0]   buffer_staging_data;
  logic          buffer_merge_open_valid;
  logic [1:0]    buffer_merge_open_slot;
  logic          buffer_merge_expect_valid;
  logic [1:0]    buffer_merge_expect_slot;
  logic [9:0]    buffer_merge_expect_words;
  logic          buffer_merge_expect_final;
  logic [2:0]    buffer_merge_complete;
  logic [2:0]    buffer_merge_failed;
  logic          buffer_stream_valid;
  logic          buffer_stream_ready;
  logic [1:0]    buffer_stream_slot;
  logic          buffer_stream_block_size;
  logic          buffer_stream_pi_format;
  logic [3:0]    buffer_stream_block_count;
  logic [383:0]  buffer_stream_header;
  beat_t         buffer_stream_beat;
  logic          buffer_stream_beat_valid;
  logic          buffer_stream_beat_ready;
  logic          buffer_stream_done;
  logic [1:0]    buffer_stream_done_slot;

  // The unit's reset copies are one net here
  logic          rst_queue, rst_receive, rst_build;
  assign {rst_queue, rst_receive, rst_build} = {3{rst}};

  // The MAC's copy of PORT_OWN_MAC, not used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]   station_address;
  /* verilator lint_on UNUSEDSIGNAL */

  xport #(.PORT(PORT)) u_xport (.*);

  port_stage u_port_stage (
    .clk                        (clk),
    .rst_transport              (rst),
    .rst_buffer                 (rst),
    .split_start                (split_start),
    .split_slot                 (split_slot),
    .split_valid                (split_valid),
    .split_pi                   (split_pi),
    .split_data                 (split_data),
    .staging_start              (staging_start),
    .staging_valid              (staging_valid),
    .staging_data               (staging_data),
    .merge_open_valid           (merge_open_valid),
    .merge_open_slot            (merge_open_slot),
    .merge_expect_valid         (merge_expect_valid),
    .merge_expect_slot          (merge_expect_slot),
    .merge_expect_words         (merge_expect_words),
    .merge_expect_final         (merge_expect_final),
    .merge_complete             (merge_complete),
    .merge_failed               (merge_failed),
    .stream_valid               (stream_valid),
    .stream_ready               (stream_ready),
    .stream_slot                (stream_slot),
    .stream_block_size          (stream_block_size),
    .stream_pi_format           (stream_pi_format),
    .stream_block_count         (stream_block_count),
    .stream_header              (stream_header),
    .stream_beat                (stream_beat),
    .stream_beat_valid          (stream_beat_valid),
    .stream_beat_ready          (stream_beat_ready),
    .stream_done                (stream_done),
    .stream_done_slot           (stream_done_slot),
    .buffer_split_start         (buffer_split_start),
    .buffer_split_slot          (buffer_split_slot),
    .buffer_split_valid         (buffer_split_valid),
    .buffer_split_pi            (buffer_split_pi),
    .buffer_split_data          (buffer_split_data),
    .buffer_staging_start       (buffer_staging_start),
    .buffer_staging_valid       (buffer_staging_valid),
    .buffer_staging_data        (buffer_staging_data),
    .buffer_merge_open_valid    (buffer_merge_open_valid),
    .buffer_merge_open_slot     (buffer_merge_open_slot),
    .buffer_merge_expect_valid  (buffer_merge_expect_valid),
    .buffer_merge_expect_slot   (buffer_merge_expect_slot),
    .buffer_merge_expect_words  (buffer_merge_expect_words),
    .buffer_merge_expect_final  (buffer_merge_expect_final),
    .buffer_merge_complete      (buffer_merge_complete),
    .buffer_merge_failed        (buffer_merge_failed),
    .buffer_stream_valid        (buffer_stream_valid),
    .buffer_stream_ready        (buffer_stream_ready),
    .buffer_stream_slot         (buffer_stream_slot),
    .buffer_stream_block_size   (buffer_stream_block_size),
    .buffer_stream_pi_format    (buffer_stream_pi_format),
    .buffer_stream_block_count  (buffer_stream_block_count),
    .buffer_stream_header       (buffer_stream_header),
    .buffer_stream_beat         (buffer_stream_beat),
    .buffer_stream_beat_valid   (buffer_stream_beat_valid),
    .buffer_stream_beat_ready   (buffer_stream_beat_ready),
    .buffer_stream_done         (buffer_stream_done),
    .buffer_stream_done_slot    (buffer_stream_done_slot)
  );

  split_merge u_split_merge (
    .clk                 (clk),
    .rst                 (rst),
    .payload_req         (payload_req),
    .payload_req_valid   (payload_req_valid),
    .payload_req_ready   (payload_req_ready),
    .payload_data        (payload_data),
    .payload_valid       (payload_valid),
    .payload_ready       (payload_ready),
    .merge_write         (merge_write),
    .merge_write_valid   (merge_write_valid),
    .read_error_valid    (read_error_valid),
    .read_error_slot     (read_error_slot),
    .read_error_words    (read_error_words),
    .split_start         (buffer_split_start),
    .split_slot          (buffer_split_slot),
    .split_valid         (buffer_split_valid),
    .split_pi            (buffer_split_pi),
    .split_data          (buffer_split_data),
    .staging_start       (buffer_staging_start),
    .staging_valid       (buffer_staging_valid),
    .staging_data        (buffer_staging_data),
    .merge_open_valid    (buffer_merge_open_valid),
    .merge_open_slot     (buffer_merge_open_slot),
    .merge_expect_valid  (buffer_merge_expect_valid),
    .merge_expect_slot   (buffer_merge_expect_slot),
    .merge_expect_words  (buffer_merge_expect_words),
    .merge_expect_final  (buffer_merge_expect_final),
    .merge_complete      (buffer_merge_complete),
    .merge_failed        (buffer_merge_failed),
    .stream_valid        (buffer_stream_valid),
    .stream_ready        (buffer_stream_ready),
    .stream_slot         (buffer_stream_slot),
    .stream_block_size   (buffer_stream_block_size),
    .stream_pi_format    (buffer_stream_pi_format),
    .stream_block_count  (buffer_stream_block_count),
    .stream_header       (buffer_stream_header),
    .stream_beat         (buffer_stream_beat),
    .stream_beat_valid   (buffer_stream_beat_valid),
    .stream_beat_ready   (buffer_stream_beat_ready),
    .stream_done         (buffer_stream_done),
    .stream_done_slot    (buffer_stream_done_slot)
  );

endmodule
