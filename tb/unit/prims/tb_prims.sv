// ============================================================================
// tb_prims.sv : self-check of the ECP5 primitive models
// ============================================================================
`timescale 1ps / 1ps

module tb_prims;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name, input string detail = "");
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endfunction

  // ==========================================================================
  // Reference, 25 MHz plus 30 ppm
  // ==========================================================================
  localparam real REFERENCE_PPM = 30.0;
  localparam real LOCK_TIME     = 5.0e6;

  real  reference_half;
  logic reference_clock;
  bit   reference_run;

  initial begin : reference_driver
    longint k = 0;
    real    start;
    reference_half  = 20000.0 / (1.0 + REFERENCE_PPM * 1.0e-6);
    reference_clock = 1'b0;
    reference_run   = 1'b1;
    start           = 0.0;
    forever begin
      #(start + (k + 1) * reference_half - $realtime);
      if (reference_run) reference_clock = ~reference_clock;
      k++;
    end
  end

  // ==========================================================================
  // PLL A and PLL B with the plan's settings
  // ==========================================================================
  logic pll_a_op, pll_a_os, pll_a_os2, pll_a_os3, pll_a_lock, pll_a_feedback;
  logic pll_b_op, pll_b_os, pll_b_lock, pll_b_feedback;
  logic pll_b_reset;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(3),   .CLKOP_CPHASE(2),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(6),   .CLKOS_CPHASE(5),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6),  .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(10), .CLKOS3_CPHASE(9), .CLKOS3_FPHASE(0),
    .LOCK_TIME(LOCK_TIME)
  ) pll_a (
    .CLKI(reference_clock), .CLKFB(pll_a_feedback), .CLKINTFB(pll_a_feedback),
    .CLKOP(pll_a_op), .CLKOS(pll_a_os), .CLKOS2(pll_a_os2), .CLKOS3(pll_a_os3),
    .LOCK(pll_a_lock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .INTLOCK(), .REFCLK()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("INT_OP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(7),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(12), .CLKOS_FPHASE(5),
    .LOCK_TIME(LOCK_TIME)
  ) pll_b (
    .CLKI(reference_clock), .CLKFB(pll_b_feedback), .CLKINTFB(pll_b_feedback),
    .CLKOP(pll_b_op), .CLKOS(pll_b_os), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_b_lock), .RST(pll_b_reset), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .INTLOCK(), .REFCLK()
  );

  // edge times of every PLL output, newest last
  realtime op_rise[$], os_rise[$], os2_rise[$], os3_rise[$], b_op_rise[$], b_os_rise[$];
  realtime lock_a_rise, lock_a_fall;

  always @(posedge pll_a_op)  op_rise.push_back($realtime);
  always @(posedge pll_a_os)  os_rise.push_back($realtime);
  always @(posedge pll_a_os2) os2_rise.push_back($realtime);
  always @(posedge pll_a_os3) os3_rise.push_back($realtime);
  always @(posedge pll_b_op)  b_op_rise.push_back($realtime);
  always @(posedge pll_b_os)  b_os_rise.push_back($realtime);
  always @(posedge pll_a_lock) lock_a_rise = $realtime;
  always @(negedge pll_a_lock) lock_a_fall = $realtime;

  function automatic real mean_frequency(const ref realtime edges[$], input realtime after);
    int first = -1;
    foreach (edges[i])
      if (first < 0 && edges[i] >= after) first = i;
    if (first < 0 || edges.size() - first < 3) return 0.0;
    return 1.0e12 * (edges.size() - 1 - first) / (edges[edges.size() - 1] - edges[first]);
  endfunction

  function automatic bit near(input real value, input real target, input real relative);
    return value >= target * (1.0 - relative) && value <= target * (1.0 + relative);
  endfunction

  // Lag of each edge of late after the newest edge of early at or before it
  function automatic real worst_lag_error(const ref realtime early[$], const ref realtime late[$],
                                          input realtime after, input real lag);
    real worst = 0.0;
    int  j = 0;
    foreach (late[i]) begin
      if (late[i] < after) continue;
      while (j + 1 < early.size() && early[j + 1] <= late[i]) j++;
      if (early[j] > late[i]) continue;
      if ((late[i] - early[j]) - lag > worst) worst = (late[i] - early[j]) - lag;
      if (lag - (late[i] - early[j]) > worst) worst = lag - (late[i] - early[j]);
    end
    return worst;
  endfunction

  task automatic test_pll();
    real     scale;
    realtime settled;
    int      count;

    scale = 1.0 + REFERENCE_PPM * 1.0e-6;
    wait (pll_a_lock);
    #1;
    check(lock_a_rise >= LOCK_TIME && lock_a_rise <= LOCK_TIME + 200000.0, "pll lock time",
          $sformatf("LOCK at %0.0f ps", lock_a_rise));
    settled = $realtime;
    #20us;

    check(near(mean_frequency(op_rise, settled),  250.0e6 * scale, 1.0e-6), "pll A CLKOP 250 MHz",
          $sformatf("%0.3f Hz", mean_frequency(op_rise, settled)));
    check(near(mean_frequency(os_rise, settled),  125.0e6 * scale, 1.0e-6), "pll A CLKOS 125 MHz");
    check(near(mean_frequency(os2_rise, settled), 125.0e6 * scale, 1.0e-6), "pll A CLKOS2 125 MHz");
    check(near(mean_frequency(os3_rise, settled), 75.0e6 * scale, 1.0e-6), "pll A CLKOS3 75 MHz",
          $sformatf("%0.3f Hz", mean_frequency(os3_rise, settled)));
    check(near(mean_frequency(b_op_rise, settled), 100.0e6 * scale, 1.0e-6), "pll B CLKOP 100 MHz");

    check(worst_lag_error(os_rise, os2_rise, settled, 2000.0) <= 2.0, "pll A CLKOS2 90 degrees",
          $sformatf("error %0.1f ps", worst_lag_error(os_rise, os2_rise, settled, 2000.0)));
    count = 0;
    foreach (os3_rise[i])
      if (os3_rise[i] >= settled)
        foreach (os_rise[j])
          if (os_rise[j] >= os3_rise[i] - 2.0 && os_rise[j] <= os3_rise[i] + 2.0) count++;
    check(count * 3 >= mean_frequency(os3_rise, settled) * 19.9e-6 &&
          count * 3 <= mean_frequency(os3_rise, settled) * 20.1e-6 + 3,
          "pll A every third CLKOS3 edge on a CLKOS edge", $sformatf("%0d shared edges", count));
    check(worst_lag_error(op_rise, os_rise, settled, 0.0) <= 2.0, "pll A CLKOS on CLKOP edges");
    check(worst_lag_error(b_op_rise, b_os_rise, settled, 7031.25) <= 2.0, "pll B CLKOS shift",
          $sformatf("error %0.1f ps", worst_lag_error(b_op_rise, b_os_rise, settled, 7031.25)));

    // Reference stops: lock drops, the VCO free-runs, lock returns
    reference_run = 1'b0;
    #1us;
    check(!pll_a_lock && lock_a_fall > settled, "pll lock lost without reference");
    count = op_rise.size();
    #200ns;
    check(op_rise.size() > count + 40, "pll free-runs without reference");
    reference_run = 1'b1;
    #1us;
    check(!pll_a_lock, "pll relock waits");
    #(LOCK_TIME);
    check(pll_a_lock === 1'b1, "pll relocks");

    // PLL reset stops the outputs
    pll_b_reset = 1'b1;
    #100ns;
    count = b_op_rise.size();
    #1us;
    check(b_op_rise.size() == count && !pll_b_lock, "pll reset stops outputs and lock");
    pll_b_reset = 1'b0;
    #(LOCK_TIME + 500000.0);
    check(pll_b_lock === 1'b1, "pll locks after reset");
  endtask

  // ==========================================================================
  // Clock buffers and the edge clock divider
  // ==========================================================================
  logic fast_clock, dcca_enable, dcca_out, stop, eclk, divider_reset, align, sclk;
  realtime fast_rise[$], eclk_rise[$], eclk_fall[$], sclk_rise[$], dcca_rise[$], dcca_fall[$];

  initial begin
    fast_clock = 1'b0;
    forever #2000 fast_clock = ~fast_clock;
  end

  DCCA      buffer  (.CLKI(fast_clock), .CE(dcca_enable), .CLKO(dcca_out));
  ECLKSYNCB sync    (.ECLKI(fast_clock), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(align), .CDIVX(sclk));

  always @(posedge fast_clock) fast_rise.push_back($realtime);
  always @(posedge eclk)       eclk_rise.push_back($realtime);
  always @(negedge eclk)       eclk_fall.push_back($realtime);
  always @(posedge sclk)       sclk_rise.push_back($realtime);
  always @(posedge dcca_out)   dcca_rise.push_back($realtime);
  always @(negedge dcca_out)   dcca_fall.push_back($realtime);

  function automatic real shortest_pulse(const ref realtime rise[$], const ref realtime fall[$]);
    real shortest = 1.0e9;
    foreach (rise[i])
      foreach (fall[j])
        if (fall[j] > rise[i]) begin
          if (fall[j] - rise[i] < shortest) shortest = fall[j] - rise[i];
          break;
        end
    return shortest;
  endfunction

  task automatic test_clock_buffers();
    int      count;
    realtime release_time;
    bit      aligned;

    // DCCA
    dcca_enable = 1'b1;
    #100ns;
    count = dcca_rise.size();
    #1001;
    dcca_enable = 1'b0;
    #100ns;
    check(dcca_rise.size() <= count + 1 && dcca_out == 1'b0, "dcca stops low");
    count = dcca_rise.size();
    #100ns;
    check(dcca_rise.size() == count, "dcca stays stopped");
    #1001;
    dcca_enable = 1'b1;
    #100ns;
    check(dcca_rise.size() > count + 20, "dcca restarts");
    check(shortest_pulse(dcca_rise, dcca_fall) >= 2000.0, "dcca no short pulse",
          $sformatf("%0.0f ps", shortest_pulse(dcca_rise, dcca_fall)));

    // ECLKSYNCB
    stop = 1'b0;
    #100ns;
    #999;
    stop = 1'b1;
    #20ns;
    count = eclk_rise.size();
    #100ns;
    check(eclk_rise.size() == count && eclk == 1'b0, "eclksyncb stop holds low");
    #1;
    stop = 1'b0;
    #20ns;
    check(eclk_rise.size() > count, "eclksyncb restarts");
    check(shortest_pulse(eclk_rise, eclk_fall) >= 2000.0, "eclksyncb no short pulse");

    // CLKDIVF: reset, first edge, period, alignment
    divider_reset = 1'b1;
    align         = 1'b0;
    #100ns;
    check(sclk == 1'b0, "clkdivf reset holds low");
    #777;
    divider_reset = 1'b0;
    release_time  = $realtime;
    @(posedge sclk);
    aligned = 1'b0;
    foreach (eclk_rise[i]) if (eclk_rise[i] == $realtime) aligned = 1'b1;
    check(aligned, "clkdivf rises on an eclk rise");
    check($realtime - release_time <= 4000.0, "clkdivf first edge on the first eclk rise",
          $sformatf("%0.0f ps", $realtime - release_time));
    #200ns;
    check(sclk_rise[sclk_rise.size() - 1] - sclk_rise[sclk_rise.size() - 2] == 8000.0,
          "clkdivf divides by two");

    // ALIGNWD holds the output one eclk cycle
    @(posedge sclk);
    release_time = $realtime;
    #1000 align = 1'b1;
    #20ns align = 1'b0;
    #100ns;
    check(int'((sclk_rise[sclk_rise.size() - 1] - release_time) / 1000.0) % 8 == 4,
          "clkdivf alignwd slips one eclk cycle");
  endtask

  // ==========================================================================
  // Single data rate registers of the ports
  // ==========================================================================
  logic x1_clock, x1_data, x1_reset, x1_q0, x1_q1, x1_d0, x1_d1, x1_out;
  logic [1:0] x1_pairs[$];

  IDDRX1F in_x1  (.D(x1_data), .SCLK(x1_clock), .RST(x1_reset), .Q0(x1_q0), .Q1(x1_q1));
  ODDRX1F out_x1 (.SCLK(x1_clock), .RST(x1_reset), .D0(x1_d0), .D1(x1_d1), .Q(x1_out));

  task automatic test_x1();
    logic [15:0] pattern;
    bit          good;
    int          errors;

    x1_clock = 1'b0;
    x1_data  = 1'b0;
    x1_reset = 1'b1;
    x1_d0    = 1'b0;
    x1_d1    = 1'b0;
    #20ns x1_reset = 1'b0;
    pattern = 16'b1011_0010_1110_0101;

    // bit 2k on a rising edge and 2k+1 on the falling edge after it
    fork
      for (int k = 0; k < 12; k++) begin
        #4000 x1_clock = 1'b1;
        #4000 x1_clock = 1'b0;
      end
      begin
        #2000;
        for (int k = 0; k < 8; k++) begin
          x1_data = pattern[2*k];
          #4000 x1_data = pattern[2*k+1];
          #4000;
        end
      end
      begin
        for (int k = 0; k < 12; k++) begin
          @(posedge x1_clock);
          #1 x1_pairs.push_back({x1_q1, x1_q0});
        end
      end
    join

    // pair k shows on the rising edge after the falling edge of bit 2k+1
    good = 1'b1;
    for (int k = 0; k < 7; k++)
      if (x1_pairs[k + 1] != {pattern[2*k+1], pattern[2*k]}) good = 1'b0;
    check(good, "iddrx1f Q0 rising bit, Q1 falling bit");

    // ODDRX1F: D0 on the high phase, D1 on the low phase
    errors = 0;
    fork
      for (int k = 0; k < 10; k++) begin
        #4000 x1_clock = 1'b1;
        #4000 x1_clock = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        x1_d0 = pattern[2*k];
        x1_d1 = pattern[2*k+1];
        @(posedge x1_clock);
        #2000 if (x1_out !== pattern[2*k]) errors++;
        #4000 if (x1_out !== pattern[2*k+1]) errors++;
      end
    join
    check(errors == 0, "oddrx1f D0 high phase, D1 low phase", $sformatf("%0d errors", errors));
  endtask

  // ==========================================================================
  // Four-bit gearing and the delay line
  // ==========================================================================
  logic x2_reset, x2_align, serial, delayed, delay_loadn, delay_move, delay_direction, delay_flag;
  logic drive_serial;
  logic [3:0] tx_word, rx_word;
  logic [3:0] rx_words[$];
  logic       direct_bit;

  ODDRX2F out_x2 (.SCLK(sclk), .ECLK(eclk), .RST(x2_reset),
                  .D0(tx_word[0]), .D1(tx_word[1]), .D2(tx_word[2]), .D3(tx_word[3]), .Q(serial));
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) lane_delay (
    .A(drive_serial ? direct_bit : serial), .LOADN(delay_loadn), .MOVE(delay_move),
    .DIRECTION(delay_direction), .Z(delayed), .CFLAG(delay_flag));
  IDDRX2F in_x2 (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(x2_reset), .ALIGNWD(x2_align),
                 .Q0(rx_word[0]), .Q1(rx_word[1]), .Q2(rx_word[2]), .Q3(rx_word[3]));

  always @(posedge sclk) rx_words.push_back(rx_word);

  function automatic logic [3:0] test_word(input int k);
    return 4'(k * 7 + 3) ^ 4'(k >> 2);
  endfunction

  task automatic measure_delay(output real delay);
    realtime launched;
    direct_bit = 1'b0;
    #5ns;
    launched   = $realtime;
    direct_bit = 1'b1;
    @(posedge delayed);
    delay = $realtime - launched;
    direct_bit = 1'b0;
    #5ns;
  endtask

  task automatic pulse_move(input logic direction, input int count);
    repeat (count) begin
      delay_direction = direction;
      #10ns delay_move = 1'b1;
      #10ns delay_move = 1'b0;
    end
    #10ns;
  endtask

  task automatic test_x2();
    real  delay;
    int   offset;
    bit   found;
    logic serial_sent[$];
    logic serial_seen[$];

    x2_reset        = 1'b1;
    x2_align        = 1'b0;
    delay_loadn     = 1'b1;
    delay_move      = 1'b0;
    delay_direction = 1'b0;
    drive_serial    = 1'b1;
    direct_bit      = 1'b0;
    tx_word         = '0;

    // DELAYF taps
    measure_delay(delay);
    check(delay == 1000.0, "delayf DEL_VALUE 40 taps", $sformatf("%0.0f ps", delay));
    pulse_move(1'b0, 3);
    measure_delay(delay);
    check(delay == 1075.0, "delayf DIRECTION 0 adds delay", $sformatf("%0.0f ps", delay));
    pulse_move(1'b1, 5);
    measure_delay(delay);
    check(delay == 950.0, "delayf DIRECTION 1 removes delay", $sformatf("%0.0f ps", delay));
    delay_loadn = 1'b0;
    #10ns delay_loadn = 1'b1;
    measure_delay(delay);
    check(delay == 1000.0, "delayf LOADN loads DEL_VALUE");
    pulse_move(1'b0, 87);
    check(delay_flag == 1'b0, "delayf no flag at the last tap");
    pulse_move(1'b0, 1);
    measure_delay(delay);
    check(delay_flag == 1'b1 && delay == 3175.0, "delayf flag past the last tap",
          $sformatf("flag %b, %0.0f ps", delay_flag, delay));
    pulse_move(1'b1, 1);
    check(delay_flag == 1'b0, "delayf flag clears on a step back");
    delay_loadn = 1'b0;
    #10ns delay_loadn = 1'b1;
    pulse_move(1'b1, 40);
    check(delay_flag == 1'b0, "delayf no flag at tap 0");
    pulse_move(1'b1, 1);
    measure_delay(delay);
    check(delay_flag == 1'b1 && delay == 0.0, "delayf flag below tap 0");
    delay_loadn = 1'b0;
    #10ns delay_loadn = 1'b1;

    // IDDRX2F alone: bits driven mid-way between eclk edges, Q0 the earliest
    delay_loadn = 1'b0;
    #1 delay_loadn = 1'b1;
    @(posedge sclk);
    x2_reset = 1'b0;

    // centred on the eclk edges after the 1 ns delay, first bit on an sclk edge
    #6000;
    fork
      for (int k = 0; k < 64; k++) begin
        direct_bit = test_word(k / 4)[k % 4];
        #2000;
      end
    join
    #20ns;
    found = 1'b0;
    for (int start = 0; start < rx_words.size() - 12 && !found; start++) begin
      bit same = 1'b1;
      for (int k = 0; k < 12; k++) if (rx_words[start + k] != test_word(k + 1)) same = 1'b0;
      found = same;
    end
    check(found, "iddrx2f Q0 earliest bit, word on the sclk edge");

    // ODDRX2F to IDDRX2F through the delay line, half a bit of delay
    drive_serial = 1'b0;
    rx_words.delete();
    fork
      for (int k = 0; k < 40; k++) begin
        @(negedge sclk);
        tx_word = test_word(k);
        for (int b = 0; b < 4; b++) serial_sent.push_back(test_word(k)[b]);
      end
    join
    repeat (4) @(posedge sclk);
    foreach (rx_words[i]) for (int b = 0; b < 4; b++) serial_seen.push_back(rx_words[i][b]);
    offset = -1;
    for (int shift = 0; shift < serial_seen.size() - 100 && offset < 0; shift++) begin
      bit same = 1'b1;
      for (int k = 0; k < 100; k++) if (serial_seen[shift + k] !== serial_sent[k]) same = 1'b0;
      if (same) offset = shift;
    end
    check(offset >= 0, "oddrx2f D0 first, bit stream through iddrx2f");

    // ALIGNWD moves the word boundary by one bit
    rx_words.delete();
    serial_seen.delete();
    serial_sent.delete();
    @(negedge sclk);
    x2_align = 1'b1;
    @(negedge sclk);
    x2_align = 1'b0;
    repeat (2) @(posedge sclk);
    rx_words.delete();
    fork
      for (int k = 0; k < 40; k++) begin
        @(negedge sclk);
        tx_word = test_word(k);
        for (int b = 0; b < 4; b++) serial_sent.push_back(test_word(k)[b]);
      end
    join
    repeat (4) @(posedge sclk);
    foreach (rx_words[i]) for (int b = 0; b < 4; b++) serial_seen.push_back(rx_words[i][b]);
    found = 1'b0;
    for (int shift = 0; shift < serial_seen.size() - 100 && !found; shift++) begin
      bit same = 1'b1;
      for (int k = 0; k < 100; k++) if (serial_seen[shift + k] !== serial_sent[k]) same = 1'b0;
      if (same) found = ((shift % 4) == ((offset + 3) % 4));
    end
    check(found, "iddrx2f alignwd slips one bit");

    // Sampling window: bits toggling with their edges at a fixed offset
    // from the eclk edges, adjacent samples must always differ when clean
    drive_serial = 1'b1;
    foreach (window_offsets[i]) begin
      int repeats;
      serial_seen.delete();
      sampling_window(window_offsets[i], serial_seen);
      repeats = 0;
      for (int k = 24; k < serial_seen.size() - 8; k++) if (serial_seen[k] == serial_seen[k + 1]) repeats++;
      if (window_offsets[i] > -320 && window_offsets[i] < 320)
        check(repeats > 0, $sformatf("iddrx2f edge %0d ps from eclk is unreliable", window_offsets[i]),
              "every sample clean");
      else
        check(repeats == 0 && serial_seen.size() > 100,
              $sformatf("iddrx2f edge %0d ps from eclk is clean", window_offsets[i]),
              $sformatf("%0d repeated samples of %0d", repeats, serial_seen.size()));
    end
  endtask

  int window_offsets [6] = '{-400, -300, 0, 300, 400, 1000};

  // The delay line holds 1000 ps, and the eclk edges fall on multiples of
  // 2000 ps.
  task automatic sampling_window(input int offset, ref logic seen[$]);
    rx_words.delete();
    @(posedge sclk);
    #(offset + 1000 + 4000);
    for (int k = 0; k < 128; k++) begin
      direct_bit = k[0];
      #2000;
    end
    foreach (rx_words[i]) for (int b = 0; b < 4; b++) seen.push_back(rx_words[i][b]);
  endtask

  // ==========================================================================
  // Bidirectional buffer and configuration clock
  // ==========================================================================
  logic bb_in, bb_tristate, bb_out, external_drive, external_value, user_clock, user_tristate;
  wire  bb_pad;

  BB      pad_buffer  (.I(bb_in), .T(bb_tristate), .O(bb_out), .B(bb_pad));
  USRMCLK flash_clock (.USRMCLKI(user_clock), .USRMCLKTS(user_tristate));

  assign bb_pad = external_drive ? external_value : 1'bz;

  task automatic test_pads();
    external_drive = 1'b0;
    external_value = 1'b0;
    bb_tristate    = 1'b0;
    bb_in          = 1'b1;
    #1ns;
    check(bb_pad === 1'b1 && bb_out === 1'b1, "bb drives I when T is 0");
    bb_in = 1'b0;
    #1ns;
    check(bb_pad === 1'b0 && bb_out === 1'b0, "bb drives 0");
    bb_tristate    = 1'b1;
    external_drive = 1'b1;
    external_value = 1'b1;
    #1ns;
    check(bb_out === 1'b1, "bb reads the pad when T is 1");
    external_value = 1'b0;
    bb_in          = 1'b1;
    #1ns;
    check(bb_out === 1'b0, "bb does not drive when T is 1");
    external_drive = 1'b0;

    user_tristate = 1'b0;
    user_clock    = 1'b1;
    #1ns;
    check(flash_clock.mclk === 1'b1, "usrmclk drives the pin");
    user_clock = 1'b0;
    #1ns;
    check(flash_clock.mclk === 1'b0, "usrmclk follows USRMCLKI");
    user_tristate = 1'b1;
    user_clock    = 1'b1;
    #1ns;
    check(flash_clock.mclk !== 1'b1, "usrmclk released by USRMCLKTS");
  endtask

  // ==========================================================================
  // Block RAM in the three shapes of synth_ecp5
  // ==========================================================================
  logic        ram_clock_a;
  logic        ram_clock_b;
  logic [13:0] ram_address_a [3];
  logic [13:0] ram_address_b [3];
  logic [17:0] ram_in_a [3];
  logic [17:0] ram_in_b [3];
  logic [17:0] ram_out_a [3];
  logic [17:0] ram_out_b [3];
  logic        ram_write_a [3];
  logic        ram_enable_b [3];

  localparam int RAM_WIDTH [3] = '{9, 18, 36};

  for (genvar r = 0; r < 3; r++) begin : g_ram
    DP16KD #(
      .DATA_WIDTH_A(RAM_WIDTH[r]), .DATA_WIDTH_B(RAM_WIDTH[r]),
      .WRITEMODE_A(r == 2 ? "NORMAL" : "READBEFOREWRITE"),
      .WRITEMODE_B(r == 2 ? "NORMAL" : "READBEFOREWRITE")
    ) ram (
      .CLKA(ram_clock_a), .CEA(1'b1), .OCEA(1'b1), .WEA(ram_write_a[r]), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .CLKB(ram_clock_b), .CEB(ram_enable_b[r]), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADA0(ram_address_a[r][0]), .ADA1(ram_address_a[r][1]), .ADA2(ram_address_a[r][2]),
      .ADA3(ram_address_a[r][3]), .ADA4(ram_address_a[r][4]), .ADA5(ram_address_a[r][5]),
      .ADA6(ram_address_a[r][6]), .ADA7(ram_address_a[r][7]), .ADA8(ram_address_a[r][8]),
      .ADA9(ram_address_a[r][9]), .ADA10(ram_address_a[r][10]), .ADA11(ram_address_a[r][11]),
      .ADA12(ram_address_a[r][12]), .ADA13(ram_address_a[r][13]),
      .ADB0(ram_address_b[r][0]), .ADB1(ram_address_b[r][1]), .ADB2(ram_address_b[r][2]),
      .ADB3(ram_address_b[r][3]), .ADB4(ram_address_b[r][4]), .ADB5(ram_address_b[r][5]),
      .ADB6(ram_address_b[r][6]), .ADB7(ram_address_b[r][7]), .ADB8(ram_address_b[r][8]),
      .ADB9(ram_address_b[r][9]), .ADB10(ram_address_b[r][10]), .ADB11(ram_address_b[r][11]),
      .ADB12(ram_address_b[r][12]), .ADB13(ram_address_b[r][13]),
      .DIA0(ram_in_a[r][0]), .DIA1(ram_in_a[r][1]), .DIA2(ram_in_a[r][2]), .DIA3(ram_in_a[r][3]),
      .DIA4(ram_in_a[r][4]), .DIA5(ram_in_a[r][5]), .DIA6(ram_in_a[r][6]), .DIA7(ram_in_a[r][7]),
      .DIA8(ram_in_a[r][8]), .DIA9(ram_in_a[r][9]), .DIA10(ram_in_a[r][10]), .DIA11(ram_in_a[r][11]),
      .DIA12(ram_in_a[r][12]), .DIA13(ram_in_a[r][13]), .DIA14(ram_in_a[r][14]), .DIA15(ram_in_a[r][15]),
      .DIA16(ram_in_a[r][16]), .DIA17(ram_in_a[r][17]),
      .DIB0(ram_in_b[r][0]), .DIB1(ram_in_b[r][1]), .DIB2(ram_in_b[r][2]), .DIB3(ram_in_b[r][3]),
      .DIB4(ram_in_b[r][4]), .DIB5(ram_in_b[r][5]), .DIB6(ram_in_b[r][6]), .DIB7(ram_in_b[r][7]),
      .DIB8(ram_in_b[r][8]), .DIB9(ram_in_b[r][9]), .DIB10(ram_in_b[r][10]), .DIB11(ram_in_b[r][11]),
      .DIB12(ram_in_b[r][12]), .DIB13(ram_in_b[r][13]), .DIB14(ram_in_b[r][14]), .DIB15(ram_in_b[r][15]),
      .DIB16(ram_in_b[r][16]), .DIB17(ram_in_b[r][17]),
      .DOA0(ram_out_a[r][0]), .DOA1(ram_out_a[r][1]), .DOA2(ram_out_a[r][2]), .DOA3(ram_out_a[r][3]),
      .DOA4(ram_out_a[r][4]), .DOA5(ram_out_a[r][5]), .DOA6(ram_out_a[r][6]), .DOA7(ram_out_a[r][7]),
      .DOA8(ram_out_a[r][8]), .DOA9(ram_out_a[r][9]), .DOA10(ram_out_a[r][10]), .DOA11(ram_out_a[r][11]),
      .DOA12(ram_out_a[r][12]), .DOA13(ram_out_a[r][13]), .DOA14(ram_out_a[r][14]), .DOA15(ram_out_a[r][15]),
      .DOA16(ram_out_a[r][16]), .DOA17(ram_out_a[r][17]),
      .DOB0(ram_out_b[r][0]), .DOB1(ram_out_b[r][1]), .DOB2(ram_out_b[r][2]), .DOB3(ram_out_b[r][3]),
      .DOB4(ram_out_b[r][4]), .DOB5(ram_out_b[r][5]), .DOB6(ram_out_b[r][6]), .DOB7(ram_out_b[r][7]),
      .DOB8(ram_out_b[r][8]), .DOB9(ram_out_b[r][9]), .DOB10(ram_out_b[r][10]), .DOB11(ram_out_b[r][11]),
      .DOB12(ram_out_b[r][12]), .DOB13(ram_out_b[r][13]), .DOB14(ram_out_b[r][14]), .DOB15(ram_out_b[r][15]),
      .DOB16(ram_out_b[r][16]), .DOB17(ram_out_b[r][17])
    );
  end

  task automatic ram_cycle();
    #2ns;
    ram_clock_a = 1'b1;
    ram_clock_b = 1'b1;
    #2ns;
    ram_clock_a = 1'b0;
    ram_clock_b = 1'b0;
  endtask

  task automatic test_ram();
    ram_clock_a = 1'b0;
    ram_clock_b = 1'b0;
    for (int r = 0; r < 3; r++) begin
      ram_write_a[r]  = 1'b0;
      ram_enable_b[r] = 1'b1;
      ram_in_a[r]     = '0;
      ram_in_b[r]     = '0;
    end

    // 9 bits: word 5 and word 4 share an 18-bit row
    ram_address_a[0] = 14'(5 << 3);
    ram_in_a[0]      = 18'h0_01A5;
    ram_write_a[0]   = 1'b1;
    ram_cycle();
    ram_address_a[0] = 14'(4 << 3);
    ram_in_a[0]      = 18'h0_005A;
    ram_address_b[0] = 14'(5 << 3);
    ram_cycle();
    check(ram_out_b[0][8:0] == 9'h1A5, "dp16kd x9 write and read", $sformatf("%h", ram_out_b[0]));
    check(ram_out_a[0][8:0] == 9'h000, "dp16kd x9 read before write", $sformatf("%h", ram_out_a[0]));
    ram_write_a[0]   = 1'b0;
    ram_address_b[0] = 14'(4 << 3);
    ram_cycle();
    check(ram_out_b[0][8:0] == 9'h05A, "dp16kd x9 neighbour word", $sformatf("%h", ram_out_b[0]));

    // 18 bits: byte enables on ADA1:0, read of the old word in the same edge
    ram_address_a[1] = 14'(7 << 4) | 14'b11;
    ram_in_a[1]      = 18'h2_5A5A;
    ram_write_a[1]   = 1'b1;
    ram_cycle();
    ram_address_a[1] = 14'(7 << 4) | 14'b01;
    ram_in_a[1]      = 18'h1_FFFF;
    ram_address_b[1] = 14'(7 << 4);
    ram_cycle();
    check(ram_out_b[1] == 18'h2_5A5A, "dp16kd x18 other port reads the old word", $sformatf("%h", ram_out_b[1]));
    ram_write_a[1] = 1'b0;
    ram_cycle();
    check(ram_out_b[1] == {9'h12D, 9'h1FF}, "dp16kd x18 byte enable", $sformatf("%h", ram_out_b[1]));
    ram_enable_b[1]  = 1'b0;
    ram_address_b[1] = 14'(8 << 4);
    ram_cycle();
    check(ram_out_b[1] == {9'h12D, 9'h1FF}, "dp16kd x18 output held without CEB", $sformatf("%h", ram_out_b[1]));

    // 36 bits: write on port A from DIA and DIB, read on port B onto DOA and DOB
    ram_address_a[2] = 14'(3 << 5) | 14'b1111;
    ram_in_a[2]      = 18'h1_2345;
    ram_in_b[2]      = 18'h3_6789;
    ram_write_a[2]   = 1'b1;
    ram_cycle();
    ram_address_a[2] = 14'(3 << 5) | 14'b0100;
    ram_in_b[2]      = 18'h0_0000;
    ram_address_b[2] = 14'(3 << 5);
    ram_cycle();
    ram_write_a[2] = 1'b0;
    ram_cycle();
    check(ram_out_a[2] == 18'h1_2345 && ram_out_b[2] == {9'h1B3, 9'h000}, "dp16kd x36 halves and byte enable",
          $sformatf("%h %h", ram_out_b[2], ram_out_a[2]));
  endtask

  // ==========================================================================
  // ram_sdp: a read of the address written in the same cycle is undefined.
  // The simulation model returns the inverted stored word, so that a unit
  // that consumes such a read fails its own bench; with unrelated clocks
  // (SAME_CLOCK = 0) no same-cycle comparison is made.
  // ==========================================================================
  logic        sdp_clock;
  logic        sdp_write;
  logic [3:0]  sdp_write_addr;
  logic [15:0] sdp_write_data;
  logic        sdp_read;
  logic [3:0]  sdp_read_addr;
  logic [15:0] sdp_same_out;
  logic [15:0] sdp_apart_out;

  ram_sdp #(.WIDTH(16), .DEPTH(16)) sdp_same (
    .write_clk(sdp_clock), .write_enable(sdp_write), .write_addr(sdp_write_addr),
    .write_data(sdp_write_data), .read_clk(sdp_clock), .read_enable(sdp_read),
    .read_addr(sdp_read_addr), .read_data(sdp_same_out)
  );

  ram_sdp #(.WIDTH(16), .DEPTH(16), .SAME_CLOCK(1'b0)) sdp_apart (
    .write_clk(sdp_clock), .write_enable(sdp_write), .write_addr(sdp_write_addr),
    .write_data(sdp_write_data), .read_clk(sdp_clock), .read_enable(sdp_read),
    .read_addr(sdp_read_addr), .read_data(sdp_apart_out)
  );

  task automatic sdp_cycle();
    #2ns sdp_clock = 1'b1;
    #2ns sdp_clock = 1'b0;
  endtask

  task automatic test_ram_sdp();
    sdp_clock      = 1'b0;
    sdp_read       = 1'b0;
    sdp_write      = 1'b1;
    sdp_write_addr = 4'd3;
    sdp_write_data = 16'h1234;
    sdp_cycle();
    sdp_write_addr = 4'd4;
    sdp_write_data = 16'h5678;
    sdp_read       = 1'b1;
    sdp_read_addr  = 4'd3;
    sdp_cycle();
    check(sdp_same_out == 16'h1234, "ram_sdp read beside a write", $sformatf("%h", sdp_same_out));
    sdp_write_addr = 4'd3;
    sdp_write_data = 16'h9ABC;
    sdp_cycle();
    check(sdp_same_out == ~16'h1234, "ram_sdp colliding read returns the inverted word",
          $sformatf("%h", sdp_same_out));
    check(sdp_apart_out == 16'h1234, "ram_sdp colliding read, unrelated clocks",
          $sformatf("%h", sdp_apart_out));
    sdp_write = 1'b0;
    sdp_cycle();
    check(sdp_same_out == 16'h9ABC, "ram_sdp read after the colliding write", $sformatf("%h", sdp_same_out));
    sdp_read       = 1'b0;
    sdp_read_addr  = 4'd4;
    sdp_cycle();
    check(sdp_same_out == 16'h9ABC, "ram_sdp output held without read enable",
          $sformatf("%h", sdp_same_out));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    pll_b_reset   = 1'b0;
    dcca_enable   = 1'b1;
    stop          = 1'b0;
    divider_reset = 1'b1;
    align         = 1'b0;
    fork
      test_pll();
      begin
        test_clock_buffers();
        test_x1();
        test_x2();
        test_pads();
        test_ram();
        test_ram_sdp();
      end
    join
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "primitive models failed");
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
