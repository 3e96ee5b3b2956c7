// ============================================================================
// tb_link_rate.sv : host link layers at the full column rate
// ============================================================================

`timescale 1ps/1ps

// The receive FIFO, data link layer, receive stage and transaction layer
// receive side of the host link, wired as in hostlink, without the PHYs.
// The testbench writes the FIFO at most two columns in every five receive
// cycles, with the forwarded clock 200 ppm fast and the core clock 25 ppm
// slow, and keeps to the credit that the device last sent.
module tb_link_rate;
  import ie_pkg::*;
  import soc_link_pkg::*;

  localparam time CORE_PERIOD = 13334;
  localparam int  ACK_COLUMNS = 256;

  int passed;
  int failed;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    $fflush();
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core;
  logic clk_link_rx;
  logic rst_core;
  logic rst_link_rx;

  initial begin
    clk_core    = 1'b0;
    clk_link_rx = 1'b0;
    fork
      forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
      #333 forever begin
        repeat (4) begin
          #4000 clk_link_rx = 1'b1;
          #3998 clk_link_rx = 1'b0;
        end
        #4000 clk_link_rx = 1'b1;
        #4000 clk_link_rx = 1'b0;
      end
    join_none
  end

  // ==========================================================================
  // Receive chain of the host link, wired as in hostlink
  // ==========================================================================
  logic         push;
  logic [108:0] push_data;
  logic         rx_fifo_full;
  logic         rx_fifo_empty;
  logic [108:0] rx_fifo_out;
  logic         rx_fifo_pop;
  logic         phy_up;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(109), .DEPTH(16)) u_rx_fifo (
    .write_clk   (clk_link_rx),
    .write_rst   (rst_link_rx),
    .push        (push),
    .push_data   (push_data),
    .full        (rx_fifo_full),
    .write_level (),
    .read_clk    (clk_core),
    .read_rst    (rst_core),
    .pop         (rx_fifo_pop),
    .pop_data    (rx_fifo_out),
    .empty       (rx_fifo_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic         tx_push;
  logic [108:0] tx_data;
  logic         packet_valid;
  logic         packet_ready;
  logic [95:0]  packet_data;
  logic         packet_first;
  logic         packet_completion;
  logic         packet_request;
  logic         packet_last;
  logic         packet_good;
  logic         packet_abort;
  logic         free_posted;
  logic [8:0]   free_posted_units;
  logic         free_nonposted;
  logic         session_clear;
  logic         retrain_request;
  logic         pause_request;
  logic [15:0]  own_session;
  logic [15:0]  peer_session;
  logic         count_nak;
  logic         count_replay;
  logic         count_bad_control;

  logic [4:0]   tx_level;
  logic         tlp_valid;
  logic         tlp_ready;
  logic [63:0]  tlp_data;
  logic         tlp_first;
  logic         tlp_last;

  link_dll u_dll (
    .clk               (clk_core),
    .rst               (rst_core),
    .session_seed      (16'h1001),
    .phy_up            (phy_up),
    .tx_push           (tx_push),
    .tx_data           (tx_data),
    .tx_level          (tx_level),
    .rx_empty          (rx_fifo_empty),
    .rx_column         (rx_fifo_out),
    .rx_pop            (rx_fifo_pop),
    .tlp_valid         (tlp_valid),
    .tlp_ready         (tlp_ready),
    .tlp_data          (tlp_data),
    .tlp_first         (tlp_first),
    .tlp_last          (tlp_last),
    .tlp_class         (2'd0),
    .tlp_payload       (13'd1024),
    .tlp_units         (9'd64),
    .rx_valid          (packet_valid),
    .rx_ready          (packet_ready),
    .rx_data           (packet_data),
    .rx_first          (packet_first),
    .rx_completion     (packet_completion),
    .rx_request        (packet_request),
    .rx_last           (packet_last),
    .rx_good           (packet_good),
    .rx_abort          (packet_abort),
    .free_posted       (free_posted),
    .free_posted_units (free_posted_units),
    .free_nonposted    (free_nonposted),
    .session_clear     (session_clear),
    .session_advance   (),
    .retrain_request   (retrain_request),
    .pause_request     (pause_request),
    .own_session       (own_session),
    .peer_session      (peer_session),
    .count_nak         (count_nak),
    .count_replay      (count_replay),
    .count_bad_control (count_bad_control)
  );

  logic         rx_valid;
  logic         rx_ready;
  logic [101:0] rx_stage_out;
  logic [95:0]  rx_data;
  logic         rx_first;
  logic         rx_completion;
  logic         rx_request;
  logic         rx_last;
  logic         rx_good;
  logic         rx_abort;

  skid_buffer #(.WIDTH(102), .SPLIT_ENABLE(1'b1)) u_rx_stage (
    .clk       (clk_core),
    .rst       (rst_core),
    .flush     (1'b0),
    .in_valid  (packet_valid),
    .in_ready  (packet_ready),
    .in_data   ({packet_data, packet_first, packet_completion, packet_request,
                 packet_last, packet_good, packet_abort}),
    .in_keep   (1'b0),
    .out_valid (rx_valid),
    .out_ready (rx_ready),
    .out_data  (rx_stage_out)
  );

  assign {rx_data, rx_first, rx_completion, rx_request, rx_last, rx_good, rx_abort} = rx_stage_out;

  logic [PORTS-1:0] merge_valid;
  merge_write_t     merge_write [PORTS];
  logic [PORTS-1:0] read_error_valid;
  logic [1:0]       read_error_slot [PORTS];
  logic [9:0]       read_error_words [PORTS];
  logic             reg_req_valid;
  reg_req_t         reg_req;
  logic             reg_rsp_valid;
  reg_rsp_t         reg_rsp;
  logic             reg_cpl_valid;
  logic [7:0]       reg_cpl_tag;
  logic [1:0]       reg_cpl_status;
  logic [63:0]      reg_cpl_data;
  logic             tag_release;
  logic [5:0]       tag_release_index;

  // Register completions leave at once
  link_tl_rx u_tl_rx (
    .clk               (clk_core),
    .rst               (rst_core),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_data           (rx_data),
    .rx_first          (rx_first),
    .rx_completion     (rx_completion),
    .rx_request        (rx_request),
    .rx_last           (rx_last),
    .rx_good           (rx_good),
    .rx_abort          (rx_abort),
    .free_posted       (free_posted),
    .free_posted_units (free_posted_units),
    .free_nonposted    (free_nonposted),
    .reg_req_valid     (reg_req_valid),
    .reg_req_ready     (1'b1),
    .reg_req           (reg_req),
    .reg_rsp_valid     (reg_rsp_valid),
    .reg_rsp           (reg_rsp),
    .reg_cpl_valid     (reg_cpl_valid),
    .reg_cpl_ready     (reg_cpl_valid),
    .reg_cpl_tag       (reg_cpl_tag),
    .reg_cpl_status    (reg_cpl_status),
    .reg_cpl_data      (reg_cpl_data),
    .tag_write         (1'b0),
    .tag_write_index   ('0),
    .tag_write_base    ('0),
    .tag_release       (tag_release),
    .tag_release_index (tag_release_index),
    .merge_valid       (merge_valid),
    .merge_write       (merge_write),
    .read_error_valid  (read_error_valid),
    .read_error_slot   (read_error_slot),
    .read_error_words  (read_error_words),
    .session_clear     (session_clear)
  );

  // ==========================================================================
  // Transmit FIFO and PHY
  // ==========================================================================
  // The transmit PHY takes two columns in every three core cycles, as the
  // two clocks come from one PLL, and forces a COM column between packets
  // after 896 columns without one. The FIFO's level is seen at once.
  logic [108:0] tx_fifo [$];
  int           tx_phase;
  int           wire_columns;
  int           com_gap;
  bit           tx_open;
  longint       last_init;
  int           init_gap_worst;
  int           init_late;
  int           inits_seen;
  bit           measure_init;

  initial begin
    tx_phase       = 0;
    wire_columns   = 0;
    com_gap        = 0;
    tx_open        = 1'b0;
    last_init      = -1;
    init_gap_worst = 0;
    init_late      = 0;
    inits_seen     = 0;
    measure_init   = 1'b0;
  end

  assign tx_level = 5'(tx_fifo.size());

  always @(posedge clk_core) begin
    if (tx_push)
      tx_fifo.push_back(tx_data);
    tx_phase <= (tx_phase == 2) ? 0 : tx_phase + 1;
    if (tx_phase != 0) begin
      logic [108:0] column;
      wire_columns++;
      if (com_gap >= 896 && !tx_open)
        com_gap = 0;
      else begin
        com_gap++;
        if (tx_fifo.size() != 0) begin
          column  = tx_fifo.pop_front();
          tx_open = column[108];
          if (column[96] && column[7:0] == 8'h5C && column[15:8] == 8'h30) begin
            if (measure_init && last_init >= 0) begin
              inits_seen++;
              if (wire_columns - last_init > init_gap_worst)
                init_gap_worst = int'(wire_columns - last_init);
              if (wire_columns - last_init > 1024)
                init_late++;
            end
            last_init = wire_columns;
          end
        end
      end
    end
  end

  // Device packets of 1,024 bytes (88 columns), back to back
  int tlp_word;

  initial begin
    tlp_valid = 1'b0;
    tlp_word  = 0;
  end

  assign tlp_first = tlp_word == 0;
  assign tlp_last  = tlp_word == 129;
  assign tlp_data  = (tlp_word == 0) ? 64'h0100_0400_0000_0000 : 64'(tlp_word);

  always @(posedge clk_core)
    if (tlp_valid && tlp_ready)
      tlp_word <= (tlp_word == 129) ? 0 : tlp_word + 1;

  // ==========================================================================
  // Register bus, one cycle an access, writes logged
  // ==========================================================================
  typedef struct {
    logic [31:0] addr;
    logic [63:0] data;
  } write_record_t;

  write_record_t writes [$];
  write_record_t expected [$];
  int            reads;

  always @(posedge clk_core) begin
    reg_rsp_valid <= reg_req_valid;
    if (reg_req_valid) begin
      reg_rsp.status <= REG_OK;
      reg_rsp.rdata  <= {32'hFEED_0000, reg_req.addr};
      if (reg_req.write)
        writes.push_back('{addr: reg_req.addr, data: reg_req.wdata});
      else
        reads++;
    end
  end

  // ==========================================================================
  // Columns into the receive FIFO
  // ==========================================================================
  // The PHY writes at most two columns in five receive cycles, and the
  // testbench writes exactly that whenever a column waits. The level counts
  // from push to pop, across the FIFO's crossing.
  logic [108:0] columns [$];
  int           rx_phase;
  int           overflows;
  int           fifo_level;
  int           fifo_peak;
  int           pushed;
  int           popped;

  initial begin
    push      = 1'b0;
    push_data = '0;
    rx_phase  = 0;
    overflows = 0;
    pushed    = 0;
    popped    = 0;
    fifo_peak = 0;
  end

  always @(posedge clk_link_rx) begin
    if (push && rx_fifo_full)
      overflows++;
    if (push)
      pushed++;
    rx_phase <= (rx_phase == 4) ? 0 : rx_phase + 1;
    if ((rx_phase == 1 || rx_phase == 3) && columns.size() != 0) begin
      push      <= 1'b1;
      push_data <= columns.pop_front();
    end else
      push <= 1'b0;
  end

  always @(posedge clk_core) begin
    if (rx_fifo_pop && !rx_fifo_empty)
      popped++;
    fifo_level = pushed - popped;
    if (fifo_level > fifo_peak)
      fifo_peak = fifo_level;
  end

  task automatic send_symbols(input logic [7:0] symbols [$], input bit k [$]);
    logic [108:0] column;
    while (symbols.size() % 12 != 0) begin
      symbols.push_back(8'hF7);
      k.push_back(1'b1);
    end
    for (int c = 0; c < symbols.size() / 12; c++) begin
      column = '0;
      for (int lane = 0; lane < 12; lane++) begin
        column[8*lane +: 8] = symbols[12*c + lane];
        column[96 + lane]   = k[12*c + lane];
      end
      columns.push_back(column);
    end
  endtask

  task automatic send_control(input logic [8:0][7:0] content);
    logic [7:0]  symbols [$];
    bit          k [$];
    logic [15:0] crc;
    crc = control_crc_16(content);
    symbols.push_back(8'h5C);
    k.push_back(1'b1);
    for (int i = 0; i < 9; i++) begin
      symbols.push_back(content[i]);
      k.push_back(1'b0);
    end
    symbols.push_back(crc[15:8]);
    symbols.push_back(crc[7:0]);
    k.push_back(1'b0);
    k.push_back(1'b0);
    send_symbols(symbols, k);
  endtask

  task automatic send_packet(input link_packet packet);
    logic [7:0] symbols [$];
    bit         k [$];
    symbols.push_back(8'hFB);
    k.push_back(1'b1);
    foreach (packet.bytes[i]) begin
      symbols.push_back(packet.bytes[i]);
      k.push_back(1'b0);
    end
    symbols.push_back(8'hFD);
    k.push_back(1'b1);
    send_symbols(symbols, k);
  endtask

  // ==========================================================================
  // Acknowledgement of every accepted packet
  // ==========================================================================
  // The data link layer's verdicts and its ACK and INIT words, as it hands
  // them to the transmit FIFO, in core cycles. 256 columns are 384 cycles.
  longint      core_cycle;
  longint      verdict_cycle [int];
  int          accepted_count;
  int          ack_late;
  int          ack_worst;

  initial begin
    core_cycle     = 0;
    accepted_count = 0;
    ack_late       = 0;
    ack_worst      = 0;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (u_dll.verdict && u_dll.accept) begin
      verdict_cycle[accepted_count] = core_cycle;
      accepted_count++;
    end
    if (tx_push && tx_data[96] &&
        tx_data[7:0] == 8'h5C &&
        (tx_data[15:8] == 8'h00 || tx_data[15:8] == 8'h30)) begin
      int covered;
      int done [$];
      covered = (tx_data[15:8] == 8'h00) ?
                int'({tx_data[19:16], tx_data[31:24]}) + 1 :
                int'({tx_data[51:48], tx_data[63:56]});
      foreach (verdict_cycle[number])
        if (number < covered) begin
          if (int'(core_cycle - verdict_cycle[number]) > ack_worst)
            ack_worst = int'(core_cycle - verdict_cycle[number]);
          done.push_back(number);
        end
      foreach (done[i])
        verdict_cycle.delete(done[i]);
    end
    foreach (verdict_cycle[number])
      if (core_cycle - verdict_cycle[number] == longint'(ACK_COLUMNS * 3 / 2)) begin
        ack_late++;
        $display("  packet %0d not acknowledged %0d cycles after its verdict", number,
                 ACK_COLUMNS * 3 / 2);
      end
  end

  // ==========================================================================
  // Sender, within the credit the device last advertised
  // ==========================================================================
  int          next_seq;
  int          used_headers;
  int          used_units;
  int          used_nonposted;
  int          sent_writes;
  int          sent_reads;
  int          sent_bytes;
  bit          stalled;

  function automatic bit fits(input link_packet packet);
    logic [31:0] limits;
    limits = u_dll.advertised_sent;
    if (packet.kind == TLP_MWR)
      return credit_fits(int'(limits[31:24]), used_headers, 1, 8) &&
             credit_fits(int'(limits[23:12]), used_units, packet.data_units(), 12);
    return credit_fits(int'(limits[7:0]), used_nonposted, 1, 8);
  endfunction

  task automatic send_request(input bit read, input longint address, input int length,
                              input bit corrupt = 1'b0);
    link_packet packet;
    packet         = new();
    packet.kind    = read ? TLP_MRD : TLP_MWR;
    packet.tag     = 8'(next_seq);
    packet.length  = length;
    packet.address = address;
    if (!read)
      for (int i = 0; i < length; i++)
        packet.payload.push_back(8'($urandom));
    packet.build(12'(next_seq));

    // Waits for credit with the FIFO drained of earlier columns only, so a
    // packet goes out right behind the one before it whenever credit allows
    // A lost packet never returns its credit, so the sender gives up
    for (int wait_cycles = 0; !fits(packet); wait_cycles++) begin
      if (wait_cycles == 20000) begin
        stalled = 1'b1;
        return;
      end
      @(posedge clk_core);
    end
    // A packet with a bad LCRC is NAKed and sent again at once, as a replay
    if (corrupt) begin
      packet.bytes[packet.bytes.size() - 1] ^= 8'h01;
      send_packet(packet);
      packet.bytes[packet.bytes.size() - 1] ^= 8'h01;
    end
    send_packet(packet);
    next_seq++;
    if (read) begin
      used_nonposted = (used_nonposted + 1) & 8'hFF;
      sent_reads++;
    end else begin
      used_headers = (used_headers + 1) & 8'hFF;
      used_units   = (used_units + packet.data_units()) & 12'hFFF;
      sent_writes++;
      sent_bytes += length;
      for (int i = 0; i < length / 8; i++) begin
        logic [63:0] word;
        for (int b = 0; b < 8; b++)
          word[8*(7-b) +: 8] = packet.payload[8*i + b];
        expected.push_back('{addr: 32'(address) + 32'(8 * i), data: word});
      end
    end
  endtask

  function automatic bit same_writes();
    if (writes.size() != expected.size()) begin
      $display("  %0d writes, %0d expected", writes.size(), expected.size());
      return 1'b0;
    end
    foreach (expected[i])
      if (writes[i].addr !== expected[i].addr || writes[i].data !== expected[i].data) begin
        $display("  write %0d: %h %h, expected %h %h", i, writes[i].addr, writes[i].data,
                 expected[i].addr, expected[i].data);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [8:0][7:0] init;
    logic [15:0]     device_session;
    int              lengths [$];
    time             start_time;

    passed         = 0;
    failed         = 0;
    reads          = 0;
    next_seq       = 0;
    used_headers   = 0;
    used_units     = 0;
    used_nonposted = 0;
    sent_writes    = 0;
    sent_reads     = 0;
    sent_bytes     = 0;
    phy_up         = 1'b0;
    rst_core       = 1'b1;
    rst_link_rx    = 1'b1;
    #200ns;
    rst_core       = 1'b0;
    rst_link_rx    = 1'b0;
    #2us;
    phy_up = 1'b1;

    // Session exchange: a first INIT that names no session, then one that
    // names the device's session once the device holds the partner's
    repeat (200) @(posedge clk_core);
    init    = '0;
    init[0] = 8'h30;
    init[1] = 8'h70;
    init[2] = 8'h01;
    send_control(init);
    fork
      wait (peer_session == 16'h7001);
      #20us;
    join_any
    device_session = own_session;
    init[3] = device_session[15:8];
    init[4] = device_session[7:0];
    send_control(init);
    fork
      wait (u_dll.phase == 2'd2);
      #20us;
    join_any
    check(u_dll.phase == 2'd2, "session exchange completes");

    // Two 8-byte MWRs after an idle link, the second sent 200 to 300 cycles
    // after the first one's verdict in steps of one cycle, so that its
    // verdict meets the coalesced ACK of the first in every cycle around it
    for (int delay = 200; delay <= 300; delay++) begin
      int count_before;
      count_before = accepted_count;
      send_request(1'b0, 64'h0000_4000, 8);
      wait (accepted_count > count_before);
      repeat (delay) @(posedge clk_core);
      send_request(1'b0, 64'h0000_4008, 8);
      repeat (900) @(posedge clk_core);
    end
    check(ack_late == 0 && verdict_cycle.size() == 0 && same_writes(),
          "a packet accepted around an ACK's departure is acknowledged within 256 columns");

    // Back-to-back MWRs of 8 to 256 bytes, in rounds of every length in turn
    // and of random lengths, with register reads mixed in
    for (int round = 0; round < 4; round++)
      for (int length = 8; length <= 256; length += 8)
        lengths.push_back(length);
    repeat (300)
      lengths.push_back(8 * $urandom_range(1, 32));
    repeat (64)
      lengths.push_back(24);
    repeat (64)
      lengths.push_back(8);
    repeat (40)
      lengths.push_back(256);

    start_time = $time;
    stalled = 1'b0;
    foreach (lengths[i]) begin
      if (stalled)
        break;
      send_request(1'b0, 64'h0001_0000 + 64'(8 * (i % 512)), lengths[i]);
      if (i % 37 == 5 && sent_reads < 40)
        send_request(1'b1, 64'h0000_2000 + 64'(8 * i), 8);
    end
    fork
      wait (writes.size() >= expected.size() && columns.size() == 0 &&
            rx_fifo_empty);
      #1ms;
    join_any
    repeat (800) @(posedge clk_core);

    // The device sends packets of 88 columns back to back while the sender
    // keeps ACK, UPDATE and NAK words due: writes of the burst's mix, every
    // 33rd with a bad LCRC, and ACKs and credit for the device's packets
    measure_init = 1'b1;
    tlp_valid    = 1'b1;
    fork
      begin
        for (int i = 0; i < 400 && !stalled; i++) begin
          send_request(1'b0, 64'h0002_0000 + 64'(8 * (i % 256)), 8 * $urandom_range(1, 32),
                       i % 33 == 32);
          repeat ($urandom_range(0, 200)) @(posedge clk_core);
        end
      end
      begin
        repeat (300) begin
          logic [8:0][7:0] ack;
          logic [11:0]     acked;
          logic [7:0]      headers;
          logic [11:0]     units;
          repeat (100) @(posedge clk_core);
          acked   = u_dll.u_tx.next_seq - 12'd1;
          headers = u_dll.used_headers + 8'd100;
          units   = u_dll.used_units + 12'd1000;
          ack     = '0;
          ack[1]  = {4'd0, acked[11:8]};
          ack[2]  = acked[7:0];
          ack[3]  = headers;
          ack[4]  = {4'd0, units[11:8]};
          ack[5]  = units[7:0];
          ack[6]  = 8'd100;
          send_control(ack);
        end
      end
    join
    tlp_valid = 1'b0;
    repeat (1000) @(posedge clk_core);
    check(inits_seen > 10 && init_late == 0,
          $sformatf("INIT at most 1,024 columns apart on the wire (%0d INITs, longest gap %0d)",
                    inits_seen, init_gap_worst));

    $display("  %0d writes (%0d bytes) and %0d reads in %0t, receive FIFO peak %0d columns",
             sent_writes, sent_bytes, sent_reads, $time - start_time, fifo_peak);
    $display("  longest wait for an ACK %0d core cycles (%0d columns)", ack_worst,
             ack_worst * 2 / 3);
    check(overflows == 0, $sformatf("no column meets a full receive FIFO (%0d did)", overflows));
    check(!stalled, "the sender never waits 20,000 cycles for credit");
    check(same_writes(), "every register write arrives once and in order");
    check(reads == sent_reads, "every register read reaches the bus");
    check(ack_late == 0 && verdict_cycle.size() == 0,
          "every accepted packet is acknowledged within 256 columns");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link rate test failed");
    $finish;
  end

  initial begin
    #40ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "link rate test timed out");
  end

endmodule
