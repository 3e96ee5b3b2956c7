// ============================================================================
// merge_stream.sv : read frame out of a merge slot
// ============================================================================

module merge_stream
  import ie_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         command_valid,
  output logic         command_ready,
  input  logic [1:0]   command_slot,
  input  logic         command_block_size,
  input  logic         command_pi_format,
  input  logic [3:0]   command_block_count,
  input  logic [383:0] command_header,

  output logic         data_read,
  output logic [10:0]  data_address,
  input  logic [63:0]  data_word,
  output logic         pi_read,
  output logic [5:0]   pi_address,
  input  logic [63:0]  pi_word,

  output beat_t        beat,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         done,
  output logic [1:0]   done_slot
);

  typedef enum logic [1:0] {
    SOURCE_HEADER,
    SOURCE_DATA,
    SOURCE_PI
  } source_e;

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_HEADER,
    WALK_DATA,
    WALK_PI
  } walk_e;

  typedef struct packed {
    logic [63:0] word;
    logic [1:0]  last_beat;
    logic        last;
  } item_t;

  // ==========================================================================
  // Word walk
  // ==========================================================================
  walk_e        walk;
  logic [1:0]   slot;
  logic         block_size;
  logic         pi_format;
  logic [3:0]   blocks_left;
  logic [2:0]   header_pointer;
  logic [8:0]   data_pointer;
  logic [8:0]   block_word;
  logic [3:0]   pi_pointer;
  logic         pi_word_index;

  logic         stage_valid;
  source_e      stage_source;
  logic [1:0]   stage_last_beat;
  logic         stage_last;
  logic [63:0]  stage_header;
  logic         held_valid;
  source_e      held_source;
  logic [1:0]   held_last_beat;
  logic         held_last;
  logic [63:0]  held_header;
  logic         queue_valid;
  item_t        queue_item;

  logic [2:0]   fifo_level;
  logic         fifo_empty;
  // The issue count keeps the queue from ever filling
  /* verilator lint_off UNUSEDSIGNAL */
  logic         fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fifo_pop;
  item_t        fifo_head;
  item_t        fifo_in;

  logic         issue;
  logic [2:0]   words;
  logic [2:0]   words_next;
  logic         room;
  logic         last_block_word;
  logic         last_pi_word;
  logic         last_block;
  logic         walk_start;
  logic [63:0]  header_word;

  // A command is started from the register stage in front of it and taken
  // after its last header word is read, so the header stays in the stage
  assign walk_start      = command_valid && walk == WALK_IDLE;
  assign command_ready   = issue && walk == WALK_HEADER && header_pointer == 3'd5;
  assign issue           = walk != WALK_IDLE && room;
  assign last_block_word = block_word == (block_size ? 9'd511 : 9'd63);
  assign last_pi_word    = pi_word_index == pi_format;
  assign last_block      = blocks_left == 4'd1;

  always_comb
    case (header_pointer)
      3'd0:    header_word = command_header[0   +: 64];
      3'd1:    header_word = command_header[64  +: 64];
      3'd2:    header_word = command_header[128 +: 64];
      3'd3:    header_word = command_header[192 +: 64];
      3'd4:    header_word = command_header[256 +: 64];
      default: header_word = command_header[320 +: 64];
    endcase

  assign data_read    = issue && walk == WALK_DATA;
  assign data_address = {slot, data_pointer};
  assign pi_read      = issue && walk == WALK_PI;
  assign pi_address   = {slot, pi_pointer};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      walk          <= WALK_IDLE;
      slot          <= '0;
      block_size    <= 1'b0;
      pi_format     <= 1'b0;
      blocks_left   <= '0;
      header_pointer <= '0;
      data_pointer  <= '0;
      block_word    <= '0;
      pi_pointer    <= '0;
      pi_word_index <= 1'b0;
      stage_valid   <= 1'b0;
      stage_source  <= SOURCE_HEADER;
      stage_last_beat <= '0;
      stage_last    <= 1'b0;
      done          <= 1'b0;
      done_slot     <= '0;
    end else begin
      stage_valid <= issue;
      done        <= 1'b0;

      if (walk_start) begin
        walk          <= WALK_HEADER;
        slot          <= command_slot;
        block_size    <= command_block_size;
        pi_format     <= command_pi_format;
        blocks_left   <= command_block_count;
        header_pointer <= '0;
        data_pointer  <= '0;
        block_word    <= '0;
        pi_pointer    <= '0;
        pi_word_index <= 1'b0;
      end

      if (issue) begin
        stage_last_beat <= 2'd3;
        stage_last      <= 1'b0;
        case (walk)
          WALK_HEADER: begin
            stage_source <= SOURCE_HEADER;
            header_pointer <= header_pointer + 1'b1;
            // The 46-byte Ethernet and transport header ends 3 beats into word 5
            if (header_pointer == 3'd5) begin
              stage_last_beat <= 2'd2;
              walk            <= WALK_DATA;
            end
          end

          WALK_DATA: begin
            stage_source <= SOURCE_DATA;
            data_pointer <= data_pointer + 1'b1;
            block_word   <= block_word + 1'b1;
            if (last_block_word) begin
              block_word <= '0;
              walk       <= WALK_PI;
            end
          end

          WALK_PI: begin
            stage_source  <= SOURCE_PI;
            pi_pointer    <= pi_pointer + 1'b1;
            pi_word_index <= ~pi_word_index;
            if (last_pi_word) begin
              pi_word_index <= 1'b0;
              blocks_left   <= blocks_left - 1'b1;
              walk          <= WALK_DATA;
              if (last_block) begin
                stage_last <= 1'b1;
                walk       <= WALK_IDLE;
                done       <= 1'b1;
                done_slot  <= slot;
              end
            end
          end

          default: ;
        endcase
      end
    end

  always_ff @(posedge clk)
    if (issue)
      stage_header <= header_word;

  // ==========================================================================
  // Word queue and beat serializer
  // ==========================================================================
  // Words issued and not yet popped, the stages and the queue together. The
  // room flag is registered from the next count, so the read enables of the
  // block RAMs do not pass the queue level's adder.
  assign words_next = words + 3'(issue) - 3'(fifo_pop);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      words <= '0;
      room  <= 1'b1;
    end else begin
      words <= words_next;
      room  <= words_next < 3'd4;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && {1'b0, words} != {1'b0, fifo_level} + 4'(stage_valid) + 4'(held_valid) + 4'(queue_valid))
      $fatal(1, "merge_stream: word count %0d against the stages and queue level %0d", words, fifo_level);
`endif

  // The block RAM words are registered beside their banks before they come
  // here, so the stage's fields wait one cycle to meet them
  always_ff @(posedge clk or posedge rst)
    if (rst)
      held_valid <= 1'b0;
    else
      held_valid <= stage_valid;

  always_ff @(posedge clk) begin
    held_source    <= stage_source;
    held_last_beat <= stage_last_beat;
    held_last      <= stage_last;
    held_header    <= stage_header;
  end

  always_comb begin
    fifo_in.last_beat = held_last_beat;
    fifo_in.last      = held_last;
    case (held_source)
      SOURCE_DATA: fifo_in.word = data_word;
      SOURCE_PI:   fifo_in.word = pi_word;
      default:     fifo_in.word = held_header;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      queue_valid <= 1'b0;
    else
      queue_valid <= held_valid;

  always_ff @(posedge clk)
    queue_item <= fifo_in;

  fifo_sync #(
    .WIDTH ($bits(item_t)),
    .DEPTH (4)
  ) u_words (
    .clk       (clk),
    .rst       (rst),
    .push      (queue_valid),
    .push_data (queue_item),
    .full      (fifo_full),
    .pop       (fifo_pop),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .level     (fifo_level)
  );

  // Beats leave through a register
  logic [1:0] beat_index;
  logic       in_frame;
  logic       beat_load;
  logic       beat_take;
  logic       last_of_word;

  assign beat_load    = !beat_valid || beat_ready;
  assign beat_take    = !fifo_empty && beat_load;
  assign last_of_word = beat_index == fifo_head.last_beat;
  assign fifo_pop     = beat_take && last_of_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_valid <= 1'b0;
      beat_index <= '0;
      in_frame   <= 1'b0;
    end else begin
      if (beat_load)
        beat_valid <= !fifo_empty;
      if (beat_take) begin
        beat_index <= last_of_word ? 2'd0 : beat_index + 1'b1;
        in_frame   <= !(fifo_head.last && last_of_word);
      end
    end

  always_ff @(posedge clk)
    if (beat_take) begin
      beat.data   <= fifo_head.word[16 * beat_index +: 16];
      beat.sop    <= !in_frame;
      beat.eop    <= fifo_head.last && last_of_word;
      beat.odd    <= 1'b0;
      beat.status <= BEAT_GOOD;
    end

endmodule
