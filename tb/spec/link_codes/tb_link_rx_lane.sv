// ============================================================================
// tb_link_rx_lane.sv : receive lane code and disparity error flags
// ============================================================================
`timescale 1ps / 1ps

module tb_link_rx_lane;

  localparam int BIT_PS        = 2000;
  localparam int SETTLE_CODES  = 40;
  localparam int MATCH_CODES   = 16;
  localparam int LOCK_TIMEOUT  = 4000;

  // ==========================================================================
  // Clocks, the serial edge sits half a bit after the sampling edges
  // ==========================================================================
  logic eclk = 1'b0;
  logic clk  = 1'b0;
  logic rst  = 1'b1;
  logic pin  = 1'b0;

  always #(BIT_PS) eclk = ~eclk;
  always @(posedge eclk) clk <= ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        tap_load = 1'b0;
  logic        tap_move = 1'b0;
  logic        realign  = 1'b1;
  logic        code_valid;
  logic [10:0] code;
  logic        misaligned;
  logic        locked;
  logic        window_open = 1'b0;
  logic        window_good;
  logic [3:0]  phase;

  link_rx_lane dut (.*);

  // ==========================================================================
  // Stream
  // ==========================================================================
  logic [9:0] sent_code  [$];
  int         sent_error [$];   // 2: either flag is accepted
  int         sent_kind  [$];

  task automatic load(string path);
    int    file;
    string key;
    int    symbol;
    int    error;
    int    kind;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    key = "";
    while (key != "END") begin
      if ($fscanf(file, "%s", key) != 1) $fatal(1, "%s ends without END", path);
      if (key == "Y") begin
        if ($fscanf(file, "%h %h %h", symbol, error, kind) != 3) $fatal(1, "short Y record");
        sent_code.push_back(symbol[9:0]);
        sent_error.push_back(error);
        sent_kind.push_back(kind);
      end else if (key != "END") begin
        $fatal(1, "unknown record %s", key);
      end
    end
    $fclose(file);
  endtask

  bit serial_done = 0;

  initial begin : serializer
    string path;
    if (!$value$plusargs("stream=%s", path)) $fatal(1, "no +stream= file given");
    load(path);
    if (sent_code.size() == 0) $fatal(1, "empty stream");
    #(BIT_PS / 2);
    foreach (sent_code[i])
      for (int b = 9; b >= 0; b--) begin
        pin = sent_code[i][b];
        #(BIT_PS);
      end
    serial_done = 1;
  end

  // ==========================================================================
  // Received codes, taken at the falling edge of clk
  // ==========================================================================
  logic [9:0] got_code  [$];
  logic       got_error [$];
  int         lock_index = -1;

  int  lock_drops = 0;
  bit  was_locked = 0;
  logic locked_before = 1'b0;

  always @(negedge clk) begin
    if (!rst && locked_before && !locked) lock_drops++;
    locked_before = locked;
    if (locked) was_locked = 1;
  end

  always @(negedge clk)
    if (!rst && code_valid) begin
      if (locked && lock_index < 0) lock_index = got_code.size();
      got_code.push_back(code[9:0]);
      got_error.push_back(code[10]);
    end

  // ==========================================================================
  // Run
  // ==========================================================================
  int passed  = 0;
  int failed  = 0;
  int reports = 0;
  int flagged = 0;
  int cycles  = 0;

  function automatic void verdict(bit good, string text);
    if (good) passed++;
    else begin
      failed++;
      if (reports++ < 60) $display("MISMATCH %s", text);
    end
  endfunction

  initial begin
    int start;
    int offset;
    int errors_sent = 0;
    int decided     = 0;

    repeat (8) @(posedge clk);
    rst = 1'b0;
    @(negedge clk);
    tap_load = 1'b1;
    @(negedge clk);
    tap_load = 1'b0;

    while (!was_locked && cycles < LOCK_TIMEOUT) begin
      @(negedge clk);
      #1;
      cycles++;
    end
    if (was_locked) begin
      realign = 1'b0;
      wait (serial_done);
      repeat (20) @(negedge clk);
    end

    // The training sets repeat, so the received codes are placed in the sent
    // stream by the first window after lock that matches in one place only.
    offset = -1;
    if (was_locked) begin
      start = lock_index + SETTLE_CODES;
      for (int probe = start; offset < 0 && probe + MATCH_CODES <= got_code.size(); probe++) begin
        int found;
        int places;
        places = 0;
        for (int first = 0; first + MATCH_CODES <= sent_code.size(); first++) begin
          int same;
          same = 1;
          for (int i = 0; i < MATCH_CODES; i++)
            if (sent_code[first + i] != got_code[probe + i]) same = 0;
          if (same) begin
            found = first;
            places++;
          end
        end
        if (places == 1 && found - (probe - start) >= 0) offset = found - (probe - start);
      end
    end

    if (!was_locked) begin
      verdict(0, $sformatf("lane never locked on %0d symbols", sent_code.size()));
    end else if (offset < 0) begin
      verdict(0, "received codes after lock are not found in the stream");
    end else begin
      // every code and its error flag from there on
      for (int i = start; i < got_code.size() && offset + i - start < sent_code.size(); i++) begin
        int position;
        position = offset + i - start;
        if (sent_kind[position] != 0) errors_sent++;
        if (sent_error[position] != 2) decided++;
        if (got_error[i]) flagged++;
        verdict(got_code[i] === sent_code[position]
                && (sent_error[position] == 2 || got_error[i] === sent_error[position][0]),
                $sformatf("symbol %0d kind %0d: code %b error %b, expected %b error %0d",
                          position, sent_kind[position], got_code[i], got_error[i],
                          sent_code[position], sent_error[position]));
      end
      if (got_code.size() - start < sent_code.size() - offset - 4)
        verdict(0, $sformatf("lane delivered %0d of %0d symbols after lock",
                             got_code.size() - start, sent_code.size() - offset));
    end

    $display("link_rx_lane: locked after %0d cycles, %0d symbols compared, %0d with a decided flag",
             cycles, passed + failed, decided);
    $display("link_rx_lane: %0d errors sent, %0d symbols flagged, lock lost %0d times",
             errors_sent, flagged, lock_drops);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
