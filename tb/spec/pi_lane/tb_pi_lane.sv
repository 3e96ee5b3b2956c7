// ============================================================================
// tb_pi_lane.sv : protection lane against model frames
// ============================================================================
`timescale 1ns / 1ps

module tb_pi_lane;
  import ie_pkg::*;

  localparam int MAX_FRAMES   = 1024;
  localparam int IDLE_TIMEOUT = 20000;

  typedef struct {
    int          header_beats;
    logic        stop;
    logic        block_size;
    logic        pi_format;
    logic        check_guard;
    logic        check_app;
    logic        check_ref;
    logic [1:0]  action;
    logic [15:0] app_tag;
    logic [15:0] app_mask;
    logic [31:0] seed_in;
    logic [31:0] seed_out;
    logic [31:0] first_block;
    logic [3:0]  block_count;
    logic [1:0]  in_status;
    logic [1:0]  out_status;
    int          in_beats;
    int          out_beats;
    int          results;
    int          in_start;
    int          out_start;
    int          result_start;
  } frame_t;

  frame_t      frames [MAX_FRAMES];
  int          frame_count;
  logic [15:0] in_words  [$];
  logic [15:0] out_words [$];
  logic [31:0] result_block  [$];
  logic [3:0]  result_status [$];
  int          out_frame     [$];
  int          result_frame  [$];

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic          setup_valid = 1'b0;
  logic          setup_ready;
  logic [4:0]    setup_header_beats;
  logic          setup_stop_on_error;
  logic          setup_block_size;
  logic          setup_pi_format;
  logic          setup_check_guard;
  logic          setup_check_app;
  logic          setup_check_ref;
  logic [1:0]    setup_out_action;
  logic [15:0]   setup_app_tag;
  logic [15:0]   setup_app_mask;
  logic [31:0]   setup_ref_seed_in;
  logic [31:0]   setup_ref_seed_out;
  logic [31:0]   setup_first_block;
  logic [3:0]    setup_block_count;
  beat_t         in_beat;
  logic          in_valid = 1'b0;
  logic          in_ready;
  beat_t         out_beat;
  logic          out_valid;
  logic          out_ready = 1'b0;
  logic [1:0]    out_kind;
  logic          out_complete;
  block_result_t result;
  logic          result_valid;

  pi_lane dut (.*);

  // ==========================================================================
  // Vector file
  // ==========================================================================
  task automatic read_words(int file, string key, int count, ref logic [15:0] words [$]);
    string  token;
    int     value;
    int     got = 0;
    while (got < count) begin
      if ($fscanf(file, "%s", token) != 1) $fatal(1, "vectors end inside %s beats", key);
      if (token != key) begin
        if ($sscanf(token, "%h", value) != 1) $fatal(1, "bad beat token %s", token);
        words.push_back(value[15:0]);
        got++;
      end
    end
  endtask

  task automatic read_frame(int file);
    int f [19];
    if (frame_count == MAX_FRAMES) $fatal(1, "more than %0d frames", MAX_FRAMES);
    for (int i = 0; i < 19; i++)
      if ($fscanf(file, "%h", f[i]) != 1) $fatal(1, "short F record %0d", frame_count);
    frames[frame_count] = '{
      header_beats: f[0], stop: f[1][0], block_size: f[2][0], pi_format: f[3][0],
      check_guard: f[4][0], check_app: f[5][0], check_ref: f[6][0], action: f[7][1:0],
      app_tag: f[8][15:0], app_mask: f[9][15:0], seed_in: f[10], seed_out: f[11],
      first_block: f[12], block_count: f[13][3:0], in_status: f[14][1:0],
      out_status: f[15][1:0], in_beats: f[16], out_beats: f[17], results: f[18],
      in_start: in_words.size(), out_start: out_words.size(),
      result_start: result_block.size()};
    read_words(file, "I", f[16], in_words);
    read_words(file, "O", f[17], out_words);
    for (int i = 0; i < f[17]; i++) out_frame.push_back(frame_count);
    for (int i = 0; i < f[18]; i++) begin
      int block;
      int status;
      if ($fscanf(file, " R %h %h", block, status) != 2)
        $fatal(1, "short R record in frame %0d", frame_count);
      result_block.push_back(block);
      result_status.push_back(status[3:0]);
      result_frame.push_back(frame_count);
    end
    frame_count++;
  endtask

  task automatic load(string path);
    int    file;
    string key;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    frame_count = 0;
    key = "";
    while (key != "END") begin
      if ($fscanf(file, "%s", key) != 1) $fatal(1, "vectors end without END");
      if (key == "F") read_frame(file);
      else if (key != "END") $fatal(1, "unexpected record %s", key);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Stall patterns, chosen per frame
  // ==========================================================================
  int in_hold [MAX_FRAMES];
  int out_hold [MAX_FRAMES];

  function automatic logic chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // ==========================================================================
  // Setup and input driver
  // ==========================================================================
  int driven_frames = 0;

  // Inputs change at the falling edge, and a handshake is judged 1 ns before
  // the rising edge that takes it, so the testbench never races the DUT.
  task automatic drive_frame(int n);
    frame_t frame = frames[n];
    int     position;
    logic   accepted;

    while (chance(in_hold[n])) @(negedge clk);
    setup_valid         = 1'b1;
    setup_header_beats  = frame.header_beats[4:0];
    setup_stop_on_error = frame.stop;
    setup_block_size    = frame.block_size;
    setup_pi_format     = frame.pi_format;
    setup_check_guard   = frame.check_guard;
    setup_check_app     = frame.check_app;
    setup_check_ref     = frame.check_ref;
    setup_out_action    = frame.action;
    setup_app_tag       = frame.app_tag;
    setup_app_mask      = frame.app_mask;
    setup_ref_seed_in   = frame.seed_in;
    setup_ref_seed_out  = frame.seed_out;
    setup_first_block   = frame.first_block;
    setup_block_count   = frame.block_count;
    accepted = 1'b0;
    while (!accepted) begin
      #4;
      accepted = setup_ready;
      @(negedge clk);
    end
    setup_valid        = 1'b0;
    setup_header_beats = 'x;
    setup_app_tag      = 'x;
    setup_ref_seed_in  = 'x;
    setup_first_block  = 'x;

    position = 0;
    while (position < frame.in_beats) begin
      if (chance(in_hold[n])) begin
        in_valid = 1'b0;
        in_beat  = 'x;
      end else begin
        in_valid       = 1'b1;
        in_beat.data   = in_words[frame.in_start + position];
        in_beat.sop    = position == 0;
        in_beat.eop    = position == frame.in_beats - 1;
        in_beat.odd    = 1'b0;
        in_beat.status = position == frame.in_beats - 1 ? beat_status_e'(frame.in_status)
                                                         : BEAT_GOOD;
        #4;
        if (in_ready) position++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_beat  = 'x;
    driven_frames++;
  endtask

  // ==========================================================================
  // Output and result monitors
  // ==========================================================================
  int   out_seen    = 0;
  int   result_seen = 0;
  int   extra_out   = 0;
  int   extra_result = 0;
  int   reports     = 0;
  bit   frame_bad [MAX_FRAMES];
  int   last_progress = 0;
  int   cycle = 0;

  function automatic void report(int n, string text);
    frame_bad[n] = 1'b1;
    if (reports < 30) begin
      frame_t frame = frames[n];
      $display("MISMATCH frame %0d (bs %0d pf %0d checks g%0d a%0d r%0d action %0d stop %0d first %h count %0d): %s",
               n, frame.block_size, frame.pi_format, frame.check_guard, frame.check_app,
               frame.check_ref, frame.action, frame.stop, frame.first_block, frame.block_count,
               text);
    end
    reports++;
  endfunction

  always @(negedge clk) begin
    #4;
    cycle++;
    if (!rst && ((in_valid && in_ready) || (setup_valid && setup_ready))) last_progress = cycle;
    if (!rst && out_valid && out_ready) begin
      last_progress = cycle;
      if (out_seen >= out_words.size()) begin
        extra_out++;
        if (extra_out <= 5) $display("MISMATCH unexpected output beat %h after the last frame",
                                     out_beat.data);
      end else begin
        int   n;
        int   index;
        logic last;
        n     = out_frame[out_seen];
        index = out_seen - frames[n].out_start;
        last  = index == frames[n].out_beats - 1;
        if (out_beat.data !== out_words[out_seen])
          report(n, $sformatf("beat %0d data %h, expected %h", index, out_beat.data,
                              out_words[out_seen]));
        if (out_beat.sop !== (index == 0) || out_beat.eop !== last)
          report(n, $sformatf("beat %0d sop %b eop %b, expected %b %b", index, out_beat.sop,
                              out_beat.eop, index == 0, last));
        if (last && (out_beat.odd !== 1'b0 || out_beat.status !== frames[n].out_status))
          report(n, $sformatf("end odd %b status %0d, expected 0 %0d", out_beat.odd,
                              out_beat.status, frames[n].out_status));
        out_seen++;
      end
    end

    if (!rst && result_valid) begin
      last_progress = cycle;
      if (result_seen >= result_block.size()) begin
        extra_result++;
        if (extra_result <= 5)
          $display("MISMATCH unexpected result block %h status %0d", result.block, result.status);
      end else begin
        int n;
        n = result_frame[result_seen];
        if (result.block !== result_block[result_seen] ||
            result.status !== result_status[result_seen])
          report(n, $sformatf("result %0d block %h status %0d, expected %h %0d",
                              result_seen - frames[n].result_start, result.block, result.status,
                              result_block[result_seen], result_status[result_seen]));
        result_seen++;
      end
    end
  end

  // Output ready follows the hold rate of the frame at the head of the output
  always @(negedge clk) begin
    int n;
    n = out_seen < out_words.size() ? out_frame[out_seen] : 0;
    out_ready = !chance(out_hold[n]);
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string path;
    int    passed = 0;
    int    failed = 0;
    int    holds [4] = '{0, 0, 30, 70};

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= file given");
    load(path);
    if (frame_count == 0) $fatal(1, "no frames in %s", path);
    for (int n = 0; n < frame_count; n++) begin
      in_hold[n]  = holds[$urandom % 4];
      out_hold[n] = holds[$urandom % 4];
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;

    // A lane that stops taking input must not hang the run, so a watchdog
    // ends it after a long time without any handshake.
    last_progress = cycle;
    fork
      begin
        for (int n = 0; n < frame_count; n++) drive_frame(n);
        while (out_seen < out_words.size() || result_seen < result_block.size())
          @(posedge clk);
      end
      while (cycle - last_progress < IDLE_TIMEOUT) @(posedge clk);
    join_any
    disable fork;
    if (driven_frames < frame_count)
      $display("MISMATCH input stalled in frame %0d for %0d cycles", driven_frames, IDLE_TIMEOUT);
    repeat (200) @(posedge clk);

    // frames whose beats or results never arrived
    for (int i = out_seen; i < out_words.size(); i++)
      if (!frame_bad[out_frame[i]])
        report(out_frame[i], $sformatf("output stopped at beat %0d of %0d",
                                       i - frames[out_frame[i]].out_start,
                                       frames[out_frame[i]].out_beats));
    for (int i = result_seen; i < result_block.size(); i++)
      if (!frame_bad[result_frame[i]])
        report(result_frame[i], $sformatf("result %0d missing",
                                          i - frames[result_frame[i]].result_start));

    for (int n = 0; n < frame_count; n++)
      if (frame_bad[n]) failed++;
      else passed++;
    if (extra_out != 0 || extra_result != 0 || driven_frames < frame_count) failed++;
    $display("pi_lane: %0d frames, %0d output beats, %0d results checked, %0d mismatches",
             frame_count, out_seen, result_seen, reports);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
