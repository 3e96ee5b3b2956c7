// ============================================================================
// soc_partner_tb.sv : two link partner models back to back
// ============================================================================
`timescale 1ps/1ps

module soc_partner_tb;
  import soc_link_pkg::*;

  wire [11:0] soc_lanes;
  wire        soc_clock;
  wire [11:0] device_lanes;
  wire        device_clock;

  soc_partner #(
    .CLOCK_PPM        (50),
    .FIRST_SESSION    (16'h5C01),
    .READ_LATENCY_NS  (2000),
    .READ_JITTER_NS   (1500),
    .COMPLETION_BYTES (1024),
    .SEED             (11)
  ) soc (
    .link_rx     (soc_lanes),
    .link_rx_clk (soc_clock),
    .link_tx     (device_lanes),
    .link_tx_clk (device_clock)
  );

  soc_partner #(
    .DEVICE_END       (1'b1),
    .CLOCK_PPM        (-30),
    .START_DELAY_PS   (1733),
    .FIRST_SESSION    (16'hD701),
    .READ_LATENCY_NS  (150),
    .SEED             (23)
  ) device (
    .link_rx     (device_lanes),
    .link_rx_clk (device_clock),
    .link_tx     (soc_lanes),
    .link_tx_clk (soc_clock)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("[%0t] pass  %s", $time, name);
    end else begin
      failed++;
      $display("[%0t] FAIL  %s", $time, name);
    end
  endtask

  function automatic bit memory_matches(longint unsigned address, byte unsigned data [$]);
    foreach (data[i]) if (soc.mem_byte(address + longint'(i)) != data[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void random_bytes(int count, output byte unsigned data [$]);
    data.delete();
    for (int i = 0; i < count; i++) data.push_back(8'($urandom));
  endfunction

  task automatic both_ready(input int timeout_ns, output bit ready);
    bit soc_ready;
    bit device_ready;
    fork
      soc.wait_link_ready(timeout_ns, soc_ready);
      device.wait_link_ready(timeout_ns, device_ready);
    join
    ready = soc_ready && device_ready;
  endtask

  // ==========================================================================
  // Model vectors
  // ==========================================================================
  task automatic vector_checks(input string path);
    int          file;
    string       record;
    int          code_errors = 0;
    int          codes = 0;
    int          packet_errors = 0;
    int          packets = 0;
    int          word_errors = 0;
    int          words = 0;
    int          running;
    int          is_k;
    int          value;
    int          symbol;
    int          after;
    bit          running_bit;
    logic [9:0]  encoded;
    decoded_t    decoded;
    int          fields [8];
    longint      address;
    int          count;
    int          item;
    link_packet  packet;
    column_t     column;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("vector file %s opens", path));
      return;
    end
    forever begin
      if ($fscanf(file, " %s", record) != 1) break;
      if (record == "END") break;
      if (record == "E") begin
        void'($fscanf(file, " %h %h %h %h %h", running, is_k, value, symbol, after));
        running_bit = running[0];
        encoded = encode_8b10b(value[7:0], is_k[0], running_bit);
        if (encoded != symbol[9:0] || running_bit != after[0]) code_errors++;
        running_bit = running[0];
        decoded = decode_8b10b(soc.decode_table, symbol[9:0], running_bit);
        if (decoded.code_error || decoded.disparity_error || decoded.value != value[7:0]
            || decoded.k != is_k[0] || running_bit != after[0]) code_errors++;
        codes++;
      end else if (record == "P") begin
        packet = new;
        void'($fscanf(file, " %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                      address, fields[5], fields[6], fields[7]));
        packet.kind = fields[1][7:0];
        packet.tag = fields[2][7:0];
        packet.length = fields[3];
        packet.address = address;
        packet.offset = fields[5];
        packet.status = fields[6][7:0];
        packet.last = fields[7][0];
        void'($fscanf(file, " %h", count));
        for (int i = 0; i < count; i++) begin
          void'($fscanf(file, " %h", item));
          packet.payload.push_back(item[7:0]);
        end
        packet.build(fields[0][11:0]);
        void'($fscanf(file, " %h", count));
        if (count != packet.bytes.size()) packet_errors++;
        for (int i = 0; i < count; i++) begin
          void'($fscanf(file, " %h", item));
          if (i < packet.bytes.size() && packet.bytes[i] != item[7:0]) packet_errors++;
        end
        if (!packet.parse()) packet_errors++;
        packets++;
      end else if (record == "W") begin
        void'($fscanf(file, " %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                      fields[4], fields[5], fields[6]));
        column = soc.word_column(fields[0][7:0], fields[1][7:0], fields[2][7:0], fields[3][7:0],
                                 fields[4][7:0], fields[5][7:0], fields[6][7:0]);
        void'($fscanf(file, " %h", count));
        for (int i = 0; i < count; i++) begin
          void'($fscanf(file, " %h", item));
          if (column.data[1 + i] != item[7:0] || column.k[1 + i]) word_errors++;
        end
        if (!column.k[0] || column.data[0] != SYMBOL_SDP) word_errors++;
        words++;
      end else begin
        check(1'b0, $sformatf("vector record %s parses", record));
        break;
      end
    end
    $fclose(file);
    check(codes == 2 * 268 && code_errors == 0,
          $sformatf("8b/10b encode and decode match the model (%0d codes, %0d errors)", codes, code_errors));
    check(packets > 0 && packet_errors == 0,
          $sformatf("packet bytes and LCRC match the model (%0d packets, %0d errors)", packets, packet_errors));
    check(words > 0 && word_errors == 0,
          $sformatf("control words and CRC-16 match the model (%0d words, %0d errors)", words, word_errors));
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================
  localparam int SOC_DELAYS [12]    = '{0, 700, 1400, 2300, 3100, 4600, 250, 5200, 1800, 3700, 900, 2600};
  localparam int DEVICE_DELAYS [12] = '{300, 300, 1900, 0, 2500, 600, 3300, 1200, 150, 4100, 800, 2200};

  logic [63:0]  value;
  logic [7:0]   status;
  bit           ready;
  byte unsigned data [$];
  byte unsigned bulk [$];
  byte unsigned reply [$];
  int           mark [8];
  longint       start_ps;
  string        vectors;

  function automatic int expected_offset(int delay);
    int centre = (delay + 1000) % 2000;
    return centre < 200 ? 200 : centre > 1800 ? 1800 : centre;
  endfunction

  initial begin
    if ($test$plusargs("trace")) forever begin
      #(500ns);
      $display("[%0t] soc mode %0d up %0d ex %0d ts2 %0d/%0d ok %0d desk %0d al %b | dev mode %0d up %0d ex %0d ts2 %0d/%0d ok %0d desk %0d al %b eye %0d",
        $time, soc.tx_mode, soc.link_up, soc.exchange_complete, soc.ts2_received, soc.ts2_sent, soc.rx_lanes_ok, soc.rx_deskewed,
        {soc.rx_aligned[0], soc.rx_aligned[5], soc.rx_aligned[11]},
        device.tx_mode, device.link_up, device.exchange_complete, device.ts2_received, device.ts2_sent, device.rx_lanes_ok,
        device.rx_deskewed, {device.rx_aligned[0], device.rx_aligned[5], device.rx_aligned[11]}, device.eye_active);
    end
  end

  initial begin
    #(1ms);
    $display("watchdog expired");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "watchdog");
  end

  initial begin
    bit offsets_ok;
    int order_changes;
    longint finish [4];

    if (!$value$plusargs("vectors=%s", vectors)) vectors = "vectors.txt";
    #(1ns);
    vector_checks(vectors);

    for (int lane = 0; lane < 12; lane++) begin
      soc.set_lane_delay(lane, SOC_DELAYS[lane]);
      device.set_lane_delay(lane, DEVICE_DELAYS[lane]);
    end

    // training from skewed lanes
    both_ready(100000, ready);
    check(ready, $sformatf("training from skewed lanes and session exchange, up after %0t", $time));
    check(soc.peer_session == device.own_session && device.peer_session == soc.own_session,
          $sformatf("sessions exchanged (%04x, %04x)", soc.own_session, device.own_session));
    offsets_ok = 1'b1;
    for (int lane = 0; lane < 12; lane++) begin
      int error;
      error = device.rx_offset_ps[lane] - expected_offset(SOC_DELAYS[lane]);
      if (error > 30 || error < -30) begin
        offsets_ok = 1'b0;
        $display("lane %0d sampled at %0d ps, expected %0d", lane, device.rx_offset_ps[lane],
                 expected_offset(SOC_DELAYS[lane]));
      end
    end
    check(offsets_ok, "device end eye search centres every skewed lane");

    // register writes and reads
    soc.reg_write(64'h0018, 64'h0123_4567_89AB_CDEF);
    soc.reg_write(64'h0100_0040, 64'hFEDC_BA98_7654_3210);
    check(soc.last_write_ok, "register writes acknowledged");
    check(device.mem_word(64'h0018) == 64'h0123_4567_89AB_CDEF, "register write lands big-endian");
    soc.reg_read(64'h0018, value, status);
    check(status == CPL_GOOD && value == 64'h0123_4567_89AB_CDEF,
          $sformatf("register read returns 0x%016h status %0d", value, status));
    soc.reg_read(64'h0100_0040, value, status);
    check(status == CPL_GOOD && value == 64'hFEDC_BA98_7654_3210,
          $sformatf("second register read returns 0x%016h", value));

    // packets both ways, split and reordered completions
    random_bytes(3000, bulk);
    device.write_bytes(64'h0001_0028, bulk, 1'b1);
    check(device.last_write_ok && memory_matches(64'h0001_0028, bulk), "device writes 3,000 bytes to host memory");
    check(soc.host_write_log.size() >= 3 && soc.host_write_log[soc.host_write_log.size() - 1].length <= 1024,
          $sformatf("host write log holds %0d writes of at most 1,024 bytes", soc.host_write_log.size()));
    random_bytes(4 * 4096, data);
    soc.mem_write(64'h0020_0000, data);
    start_ps = $time;
    fork
      begin
        byte unsigned page [$];
        logic [7:0]   page_status;
        device.read_bytes(64'h0020_0000, 4096, page, page_status);
        finish[0] = $time;
        check(page_status == CPL_GOOD && page == data[0:4095], "4 KiB read 0 returns host memory");
      end
      begin
        byte unsigned page [$];
        logic [7:0]   page_status;
        device.read_bytes(64'h0020_1000, 4096, page, page_status);
        finish[1] = $time;
        check(page_status == CPL_GOOD && page == data[4096:8191], "4 KiB read 1 returns host memory");
      end
      begin
        byte unsigned page [$];
        logic [7:0]   page_status;
        device.read_bytes(64'h0020_2000, 4096, page, page_status);
        finish[2] = $time;
        check(page_status == CPL_GOOD && page == data[8192:12287], "4 KiB read 2 returns host memory");
      end
      begin
        byte unsigned page [$];
        logic [7:0]   page_status;
        device.read_bytes(64'h0020_3008, 2040, page, page_status);
        finish[3] = $time;
        check(page_status == CPL_GOOD && page == data[12296:14335], "2,040-byte read 3 returns host memory");
      end
    join
    order_changes = 0;
    for (int i = 1; i < 4; i++) if (finish[i] < finish[i-1]) order_changes++;
    $display("read finish times (ns): %0d %0d %0d %0d", (finish[0] - start_ps) / 1000,
             (finish[1] - start_ps) / 1000, (finish[2] - start_ps) / 1000, (finish[3] - start_ps) / 1000);
    check(order_changes > 0, "completions return out of request order");
    check(soc.acks_sent > 0 && soc.acks_received > 0 && device.acks_sent > 0 && device.acks_received > 0,
          $sformatf("ACKs both ways (soc %0d/%0d, device %0d/%0d)", soc.acks_sent, soc.acks_received,
                    device.acks_sent, device.acks_received));

    // corrupted packet replayed, each way
    device.expect_clean_link = 1'b0;
    mark[0] = device.rx_bad_lcrc;
    mark[1] = device.naks_sent;
    mark[2] = soc.replays;
    mark[3] = soc.replay_timeouts;
    start_ps = $time;
    soc.corrupt_next_packet();
    soc.reg_write(64'h0020, 64'h1111_2222_3333_4444);
    mark[4] = int'(($time - start_ps) / 1000);
    soc.reg_read(64'h0020, value, status);
    check(value == 64'h1111_2222_3333_4444 && device.rx_bad_lcrc == mark[0] + 1
          && device.naks_sent == mark[1] + 1 && soc.replays == mark[2] + 1
          && soc.replay_timeouts == mark[3] && mark[4] < 5000,
          $sformatf("SoC packet with a bad LCRC is NAKed and replayed (acknowledged after %0d ns)", mark[4]));
    device.expect_clean_link = 1'b1;

    soc.expect_clean_link = 1'b0;
    mark[0] = soc.rx_bad_lcrc;
    mark[1] = device.replays;
    mark[2] = device.replay_timeouts;
    start_ps = $time;
    random_bytes(512, bulk);
    device.corrupt_next_packet();
    device.write_bytes(64'h0003_0000, bulk, 1'b1);
    check(memory_matches(64'h0003_0000, bulk) && soc.rx_bad_lcrc == mark[0] + 1 && device.replays == mark[1] + 1
          && device.replay_timeouts == mark[2] && $time - start_ps < 5000000,
          $sformatf("device packet with a bad LCRC is NAKed and replayed (acknowledged after %0d ns)",
                    ($time - start_ps) / 1000));
    soc.expect_clean_link = 1'b1;

    // link drop in mid-transfer
    device.expect_clean_link = 1'b0;
    mark[0] = soc.retrain_count;
    mark[1] = device.retrain_count;
    random_bytes(40 * 1024, bulk);
    fork
      device.write_bytes(64'h0040_0000, bulk, 1'b1);
      begin
        for (int i = 0; i < 16; i++) soc.reg_write(64'h0200 + 8 * i, {32'hC0DE_0000, i});
      end
      begin
        #(12us);
        soc.drop_link(3000);
      end
    join
    check(device.last_write_ok && memory_matches(64'h0040_0000, bulk), "40 KiB written across a link drop");
    value = 0;
    for (int i = 0; i < 16; i++) if (device.mem_word(64'h0200 + 8 * i) != {32'hC0DE_0000, i}) value++;
    check(soc.last_write_ok && value == 0, "SoC register writes across a link drop all land");
    check(soc.retrain_count == mark[0] + 1 && device.retrain_count >= mark[1] + 1,
          $sformatf("both ends retrained (outage %0d ns)", soc.last_outage_ps / 1000));
    device.expect_clean_link = 1'b1;

    // lane delay that moves after training
    device.expect_clean_link = 1'b0;
    mark[0] = device.retrain_count;
    soc.set_lane_delay(5, SOC_DELAYS[5] + 1100);
    soc.reg_write(64'h0300, 64'hA5A5_0000_0000_5A5A);
    soc.reg_read(64'h0300, value, status);
    check(value == 64'hA5A5_0000_0000_5A5A && device.retrain_count == mark[0] + 1
          && device.rx_offset_ps[5] == expected_offset(SOC_DELAYS[5] + 1100),
          $sformatf("moved lane delay retrains and is found again (lane 5 sampled at %0d ps)", device.rx_offset_ps[5]));
    device.expect_clean_link = 1'b1;

    // posted credit withheld by the SoC end
    soc.set_posted_hold(1'b1);
    random_bytes(24 * 1024, bulk);
    mark[0] = soc.host_write_log.size();
    fork
      device.write_bytes(64'h0060_0000, bulk, 1'b1);
      begin
        #(40us);
        mark[1] = soc.host_write_log.size() - mark[0];
        soc.set_posted_hold(1'b0);
      end
    join
    check(mark[1] == 1024 / 64 && memory_matches(64'h0060_0000, bulk) && soc.protocol_errors == 0,
          $sformatf("device stops at the advertised posted credit (%0d headers) and resumes", mark[1]));

    // reboot of the SoC end, then of the device end with the PHY up
    mark[0] = device.session_clears;
    value = soc.own_session;
    soc.reboot();
    both_ready(50000, ready);
    soc.reg_read(64'h0018, value, status);
    check(ready && status == CPL_GOOD && value == 64'h0123_4567_89AB_CDEF && device.session_clears == mark[0] + 1
          && device.peer_session == soc.own_session && soc.next_sequence < 8,
          $sformatf("SoC reboot renews its session (%04x) and the device clears", soc.own_session));
    mark[0] = soc.session_clears;
    device.reboot();
    both_ready(50000, ready);
    soc.reg_read(64'h0018, value, status);
    check(ready && status == CPL_GOOD && soc.session_clears == mark[0] + 1 && soc.peer_session == device.own_session,
          $sformatf("device reboot with the PHY up completes the exchange (%04x)", device.own_session));

    check(soc.implicit_exchanges == 0 && device.implicit_exchanges == 0,
          $sformatf("every exchange completed on an INIT (%0d, %0d exchanges by traffic)", soc.implicit_exchanges,
                    device.implicit_exchanges));

    // protocol checker on a planted message
    check(soc.protocol_errors == 0 && device.protocol_errors == 0,
          $sformatf("no protocol errors so far (%0d, %0d)", soc.protocol_errors, device.protocol_errors));
    device.plant_bad_ack();
    soc.reg_read(64'h0018, value, status);
    #(2us);
    check(soc.protocol_errors == 1 && status == CPL_GOOD, "checker fires once on an ACK of an unsent sequence");

    // occupancy counters against the far end's own count
    soc.clear_counters();
    device.clear_counters();
    random_bytes(8192, bulk);
    fork
      device.write_bytes(64'h0050_0000, bulk, 1'b1);
      soc.reg_read(64'h0018, value, status);
    join
    #(3us);
    offsets_ok = 1'b1;
    for (int i = 0; i < 5; i++) begin
      longint difference;
      difference = longint'(device.tx_columns[i]) - longint'(soc.rx_columns[i]);
      if (difference > 4 || difference < -4) offsets_ok = 1'b0;
    end
    $display("device to soc columns: idle %0d com %0d control %0d packet %0d (sent %0d %0d %0d %0d)",
             soc.rx_columns[1], soc.rx_columns[2], soc.rx_columns[3], soc.rx_columns[4],
             device.tx_columns[1], device.tx_columns[2], device.tx_columns[3], device.tx_columns[4]);
    check(offsets_ok && soc.rx_columns[4] > 8192 / 12, "occupancy counted alike at both ends");

    $display("simulated %0d ns", $time / 1000);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "failures");
    $finish;
  end

endmodule
