// ============================================================================
// tb_table_ctrl.sv : smoke test of table_ctrl with SDRAM and flash models
// ============================================================================

`timescale 1ns/1ps

module tb_table_ctrl;
  import ie_pkg::*;

  parameter real BOARD = 3.5;

  localparam int          POWERUP       = 200;
  localparam longint      TRIAL         = 20000;
  localparam int unsigned PAGE_LIST     = 32'h4_0000;
  localparam logic [31:0] TABLE_BASE    = REG_TABLE_BASE;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core        = 1'b0;
  logic clk_sdram       = 1'b0;
  logic clk_sdram_shift = 1'b0;
  logic core_reset_in   = 1'b0;
  logic sdram_reset_in  = 1'b0;
  logic rst_core;
  logic rst_sdram;

  always #6.6667 clk_core  = ~clk_core;
  always #5.0    clk_sdram = ~clk_sdram;

  initial begin
    #7.03;
    forever #5.0 clk_sdram_shift = ~clk_sdram_shift;
  end

  reset_sync u_core_reset  (.clk (clk_core),  .rst_async (core_reset_in),  .rst (rst_core));
  reset_sync u_sdram_reset (.clk (clk_sdram), .rst_async (sdram_reset_in), .rst (rst_sdram));

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("[%0t] FAIL %s", $realtime, what);
    end
  endfunction

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                 reg_req_valid = 1'b0;
  logic                 reg_req_ready;
  reg_req_t             reg_req       = '0;
  logic                 reg_rsp_valid;
  reg_rsp_t             reg_rsp;

  reg_req_t             unit_reg_req;
  logic                 link_req_valid;
  logic                 link_req_ready;
  logic                 link_rsp_valid;
  reg_rsp_t             link_rsp;
  logic                 link_rsp_ready;
  logic [PORTS-1:0]     xport_req_valid;
  logic [PORTS-1:0]     xport_req_ready;
  logic [PORTS-1:0]     xport_rsp_valid;
  reg_rsp_t [PORTS-1:0] xport_rsp;
  logic [PORTS-1:0]     xport_rsp_ready;
  logic [PORTS-1:0]     gmac_req_valid;
  logic [PORTS-1:0]     gmac_req_ready;
  logic [PORTS-1:0]     gmac_rsp_valid;
  reg_rsp_t [PORTS-1:0] gmac_rsp;
  logic [PORTS-1:0]     gmac_rsp_ready;

  logic                 table_lost;
  logic [7:0]           reset_request;
  logic [63:0]          cpl_base;
  logic [3:0]           cpl_size;
  logic [11:0]          cpl_tail;
  logic                 cpl_tail_write;
  logic [63:0]          ctrl_base;
  logic [3:0]           ctrl_size;
  logic [7:0]           ctrl_tail;
  logic                 ctrl_tail_write;

  logic                 ctx_req_valid;
  logic                 ctx_req_ready = 1'b0;
  ctx_req_t             ctx_req;
  logic                 ctx_rsp_valid = 1'b0;
  ctx_rsp_t             ctx_rsp       = '0;

  logic [2:0]           table_req_valid;
  logic [2:0]           table_req_ready;
  table_req_t [2:0]     table_req;
  logic [2:0]           table_rsp_valid;
  table_rsp_t           table_rsp;

  logic                 sdram_clk;
  logic                 sdram_cke;
  logic                 sdram_cs_n;
  logic                 sdram_ras_n;
  logic                 sdram_cas_n;
  logic                 sdram_we_n;
  logic [12:0]          sdram_a;
  logic [1:0]           sdram_ba;
  logic [1:0]           sdram_dqm;
  wire  [15:0]          sdram_dq;
  logic                 flash_cs_n;
  logic                 flash_mosi;
  logic                 flash_miso;
  logic                 reconfig_n;
  logic                 phy_mdc;
  wire                  phy_mdio;

  table_ctrl #(
    .POWERUP_CYCLES  (POWERUP),
    .TRIAL_CYCLES    (TRIAL),
    .MDC_HALF_CYCLES (3)
  ) dut (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .clk_sdram           (clk_sdram),
    .rst_sdram           (rst_sdram),
    .clk_sdram_shift     (clk_sdram_shift),
    .reg_req_valid       (reg_req_valid),
    .reg_req_ready       (reg_req_ready),
    .reg_req             (reg_req),
    .reg_rsp_valid       (reg_rsp_valid),
    .reg_rsp_ready       (1'b1),
    .reg_rsp             (reg_rsp),
    .unit_reg_req        (unit_reg_req),
    .link_reg_req_valid  (link_req_valid),
    .link_reg_req_ready  (link_req_ready),
    .link_reg_rsp_valid  (link_rsp_valid),
    .link_reg_rsp        (link_rsp),
    .link_reg_rsp_ready  (link_rsp_ready),
    .xport_reg_req_valid (xport_req_valid),
    .xport_reg_req_ready (xport_req_ready),
    .xport_reg_rsp_valid (xport_rsp_valid),
    .xport_reg_rsp       (xport_rsp),
    .xport_reg_rsp_ready (xport_rsp_ready),
    .gmac_reg_req_valid  (gmac_req_valid),
    .gmac_reg_req_ready  (gmac_req_ready),
    .gmac_reg_rsp_valid  (gmac_rsp_valid),
    .gmac_reg_rsp        (gmac_rsp),
    .gmac_reg_rsp_ready  (gmac_rsp_ready),
    .link_up             (1'b1),
    .session_renewed     (1'b0),
    .table_lost          (table_lost),
    .reset_request       (reset_request),
    .cpl_base            (cpl_base),
    .cpl_size            (cpl_size),
    .cpl_tail            (cpl_tail),
    .cpl_tail_write      (cpl_tail_write),
    .cpl_head            (12'h123),
    .ctrl_base           (ctrl_base),
    .ctrl_size           (ctrl_size),
    .ctrl_tail           (ctrl_tail),
    .ctrl_tail_write     (ctrl_tail_write),
    .ctrl_head           (8'h45),
    .ctx_req_valid       (ctx_req_valid),
    .ctx_req_ready       (ctx_req_ready),
    .ctx_req             (ctx_req),
    .ctx_rsp_valid       (ctx_rsp_valid),
    .ctx_rsp             (ctx_rsp),
    .table_req_valid     (table_req_valid),
    .table_req_ready     (table_req_ready),
    .table_req           (table_req),
    .table_rsp_valid     (table_rsp_valid),
    .table_rsp           (table_rsp),
    .sdram_clk           (sdram_clk),
    .sdram_cke           (sdram_cke),
    .sdram_cs_n          (sdram_cs_n),
    .sdram_ras_n         (sdram_ras_n),
    .sdram_cas_n         (sdram_cas_n),
    .sdram_we_n          (sdram_we_n),
    .sdram_a             (sdram_a),
    .sdram_ba            (sdram_ba),
    .sdram_dqm           (sdram_dqm),
    .sdram_dq            (sdram_dq),
    .flash_cs_n          (flash_cs_n),
    .flash_mosi          (flash_mosi),
    .flash_miso          (flash_miso),
    .reconfig_n          (reconfig_n),
    .phy_mdc             (phy_mdc),
    .phy_mdio            (phy_mdio)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  sdram_model #(
    .T_BOARD   (BOARD),
    .T_POWERUP (POWERUP * 10.0 - 100.0)
  ) u_sdram (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .a     (sdram_a),
    .ba    (sdram_ba),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  logic flash_sck;

  assign flash_sck = dut.u_flash_clock.pin;

  spi_flash_model u_flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .mosi (flash_mosi),
    .miso (flash_miso)
  );

  // The DQ bus must never be driven from both ends
  int contention = 0;

  always @(u_sdram.drive or dut.u_phy.dq_release)
    if (u_sdram.drive && !dut.u_phy.dq_release)
      contention++;

  // ==========================================================================
  // Register targets
  // ==========================================================================
  int          target_writes     [9];
  logic [31:0] target_write_addr [9];
  logic [63:0] target_write_data [9];

  reg_target_stub #(.NUMBER(8'd0)) u_link (
    .clk (clk_core), .rst (rst_core),
    .req_valid (link_req_valid), .req_ready (link_req_ready), .req (unit_reg_req),
    .rsp_valid (link_rsp_valid), .rsp_ready (link_rsp_ready), .rsp (link_rsp),
    .write_count (target_writes[0]), .last_write_addr (target_write_addr[0]),
    .last_write_data (target_write_data[0])
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    reg_target_stub #(.NUMBER(8'(1 + p))) u_xport (
      .clk (clk_core), .rst (rst_core),
      .req_valid (xport_req_valid[p]), .req_ready (xport_req_ready[p]), .req (unit_reg_req),
      .rsp_valid (xport_rsp_valid[p]), .rsp_ready (xport_rsp_ready[p]), .rsp (xport_rsp[p]),
      .write_count (target_writes[1 + p]), .last_write_addr (target_write_addr[1 + p]),
      .last_write_data (target_write_data[1 + p])
    );

    reg_target_stub #(.NUMBER(8'(5 + p))) u_gmac (
      .clk (clk_core), .rst (rst_core),
      .req_valid (gmac_req_valid[p]), .req_ready (gmac_req_ready[p]), .req (unit_reg_req),
      .rsp_valid (gmac_rsp_valid[p]), .rsp_ready (gmac_rsp_ready[p]), .rsp (gmac_rsp[p]),
      .write_count (target_writes[5 + p]), .last_write_addr (target_write_addr[5 + p]),
      .last_write_data (target_write_data[5 + p])
    );
  end

  // ==========================================================================
  // MDIO PHY
  // ==========================================================================
  logic        phy_drive = 1'b0;
  logic        phy_bit   = 1'b1;
  int          phy_position = -1;
  int          phy_ones     = 0;
  logic [13:0] phy_header;
  logic [15:0] phy_written;
  logic [15:0] phy_read_value = 16'h1234;

  assign phy_mdio = phy_drive ? phy_bit : 1'bz;

  always @(posedge phy_mdc) begin
    if (phy_position < 0) begin
      if (phy_mdio == 1'b0 && phy_ones >= 32)
        phy_position = 32;
      phy_ones = phy_mdio ? phy_ones + 1 : 0;
    end else begin
      phy_position++;
    end
    if (phy_position >= 32 && phy_position <= 45)
      phy_header = {phy_header[12:0], phy_mdio};
    if (phy_position >= 48 && phy_header[11:10] == 2'b01)
      phy_written = {phy_written[14:0], phy_mdio};
    #20;
    if (phy_header[11:10] == 2'b10 && phy_position >= 46 && phy_position < 63) begin
      phy_drive = 1'b1;
      phy_bit   = (phy_position == 46) ? 1'b0 : phy_read_value[62 - phy_position];
    end else begin
      phy_drive = 1'b0;
    end
    if (phy_position == 63) begin
      phy_position = -1;
      phy_ones     = 0;
    end
  end

  // ==========================================================================
  // Table requesters and the expected responses
  // ==========================================================================
  typedef struct {
    logic [3:0]  tag;
    logic [63:0] data;
    logic        last;
    logic        bad;
  } expected_t;

  logic [63:0] shadow     [int unsigned];
  bit          bad_word   [int unsigned];
  bit          lost_window = 0;
  int          lost_words  = 0;
  int          table_lost_pulses = 0;
  int          stale_words = 0;
  realtime     accepted_at [3];

  function automatic logic [63:0] shadow_word(input int unsigned word);
    return shadow.exists(word) ? shadow[word] : 64'd0;
  endfunction

  always @(negedge clk_core) begin
    if (dut.window_req_valid && dut.window_req_ready && dut.window_req.write)
      shadow[dut.window_req.word] = dut.window_req.wdata;
    if (table_lost)
      table_lost_pulses++;
  end

  // One plain queue pair per requester, because arrays of queues lose
  // entries under Verilator 5.046. Handshakes are sampled on the falling
  // edge, and the requester drives its inputs just after the rising edge.
  for (genvar p = 0; p < 3; p++) begin : g_requester
    table_req_t requests [$];
    expected_t  words    [$];
    logic       valid = 1'b0;
    table_req_t current = '0;

    assign table_req_valid[p] = valid;
    assign table_req[p]       = current;

    always @(negedge clk_core) begin
      if (valid && table_req_ready[p]) begin
        accepted_at[p] = $realtime;
        if (current.write)
          shadow[current.word] = current.wdata;
        else
          for (int i = 0; i < current.count; i++) begin
            expected_t entry;
            entry.tag  = current.tag;
            entry.data = shadow_word(current.word + i);
            entry.last = i == current.count - 1;
            entry.bad  = bad_word.exists(current.word + i);
            words.push_back(entry);
          end
        void'(requests.pop_front());
      end

      if (table_rsp_valid[p]) begin
        if (words.size() == 0) begin
          stale_words++;
          check(0, $sformatf("port %0d response without a request", p));
        end else begin
          expected_t entry;
          entry = words.pop_front();
          check(table_rsp.tag == entry.tag && table_rsp.last == entry.last,
                $sformatf("port %0d tag or last", p));
          if (table_rsp.ecc_error) begin
            if (lost_window)
              lost_words++;
            else
              check(entry.bad, $sformatf("port %0d unexpected ecc_error", p));
          end else begin
            check(!entry.bad, $sformatf("port %0d missed ecc_error", p));
            if (!entry.bad)
              check(table_rsp.data == entry.data,
                    $sformatf("port %0d data %h, expected %h", p, table_rsp.data, entry.data));
          end
        end
      end

      @(posedge clk_core);
      #1;
      valid = !rst_core && requests.size() > 0;
      if (valid)
        current = requests[0];
    end
  end

  function automatic void queue_request(input int port, input table_req_t request);
    case (port)
      0:       g_requester[0].requests.push_back(request);
      1:       g_requester[1].requests.push_back(request);
      default: g_requester[2].requests.push_back(request);
    endcase
  endfunction

  function automatic void table_read(input int port, input int unsigned word, input int count,
                                     input logic [3:0] tag);
    table_req_t request;
    request       = '0;
    request.word  = 20'(word);
    request.count = 4'(count);
    request.tag   = tag;
    queue_request(port, request);
  endfunction

  function automatic int outstanding();
    return g_requester[0].requests.size() + g_requester[1].requests.size()
           + g_requester[2].requests.size() + g_requester[0].words.size()
           + g_requester[1].words.size() + g_requester[2].words.size();
  endfunction

  // ==========================================================================
  // Context pipeline stand-in
  // ==========================================================================
  // Table writes are answered GOOD well before their SDRAM write is queued,
  // the order that tests the window read interlock. Context 7 is active.
  ctx_req_t    twrite_queue [$];
  int          ctx_delay = 0;

  always @(negedge clk_core) begin
    if (ctx_req_valid && ctx_req_ready && !rst_core)
      twrite_queue.push_back(ctx_req);
    @(posedge clk_core);
    #1;
    if (rst_core) begin
      twrite_queue.delete();
      ctx_rsp_valid = 1'b0;
    end else begin
      ctx_rsp_valid = 1'b0;
      if (ctx_delay > 0)
        ctx_delay--;
      else if (twrite_queue.size() > 0) begin
        ctx_req_t   request;
        table_req_t write;
        request        = twrite_queue.pop_front();
        ctx_rsp        = '0;
        ctx_rsp_valid  = 1'b1;
        ctx_rsp.status = (request.context_id == 16'd7) ? ST_ACTIVE : ST_GOOD;
        if (request.context_id != 16'd7) begin
          write       = '0;
          write.write = 1'b1;
          write.word  = {2'b00, request.context_id, request.word};
          write.count = 4'd1;
          write.wdata = request.wdata;
          fork
            begin
              repeat (30) @(posedge clk_core);
              #1;
              queue_request(0, write);
            end
          join_none
        end
        ctx_delay = 6;
      end
    end
    ctx_req_ready = $urandom_range(0, 2) != 0;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_access(input bit write, input logic [31:0] addr, input logic [63:0] wdata,
                            output logic [63:0] rdata, output reg_status_e status);
    @(posedge clk_core);
    #1;
    reg_req_valid = 1'b1;
    reg_req.write = write;
    reg_req.addr  = addr;
    reg_req.wdata = wdata;
    do @(negedge clk_core); while (!reg_req_ready);
    @(posedge clk_core);
    #1;
    reg_req_valid = 1'b0;
    do @(negedge clk_core); while (!reg_rsp_valid);
    rdata  = reg_rsp.rdata;
    status = reg_rsp.status;
    @(posedge clk_core);
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [63:0] wdata);
    logic [63:0] rdata;
    reg_status_e status;
    reg_access(1'b1, addr, wdata, rdata, status);
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [63:0] rdata,
                          output reg_status_e status);
    reg_access(1'b0, addr, 64'd0, rdata, status);
  endtask

  function automatic logic [31:0] table_address(input int unsigned word);
    return TABLE_BASE + 32'(word) * 8;
  endfunction

  task automatic wait_idle_queues(input int limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (outstanding() != 0 && $realtime < limit)
      @(negedge clk_core);
    check($realtime < limit, "table requests drained in time");
  endtask

  task automatic wait_status_bit(input int index, input bit value, input int limit_us);
    logic [63:0] rdata;
    reg_status_e status;
    realtime     limit;
    limit = $realtime + limit_us * 1000.0;
    do begin
      reg_read(REG_STATUS, rdata, status);
      if (rdata[index] != value)
        #200;
    end while (rdata[index] != value && $realtime < limit);
    check(rdata[index] == value, $sformatf("STATUS bit %0d reached %0d", index, value));
  endtask

  task automatic flash_command(input logic [7:0] opcode, input logic [23:0] address,
                               input int bytes, output logic [63:0] flash_status);
    reg_status_e status;
    reg_write(REG_FLASH_BASE + 32'(FLASH_CMD),
              {1'b1, 22'd0, 9'(bytes), address, opcode});
    do begin
      #300;
      reg_read(REG_FLASH_BASE + 32'(FLASH_STATUS), flash_status, status);
    end while (flash_status[0]);
  endtask

  task automatic core_reset();
    #100;
    core_reset_in = 1'b1;
    #200;
    core_reset_in = 1'b0;
    g_requester[0].requests.delete();
    g_requester[1].requests.delete();
    g_requester[2].requests.delete();
    g_requester[0].words.delete();
    g_requester[1].words.delete();
    g_requester[2].words.delete();
    wait (!rst_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [63:0] rdata;
  reg_status_e status;
  logic [63:0] flash_status;
  logic [63:0] words [16];
  int          count_before;
  int          commands_before;
  realtime     ready_time;
  realtime     reconfig_time;

  initial begin
    // The resets rise at 1 ns so that every flop sees their edge
    #1;
    core_reset_in  = 1'b1;
    sdram_reset_in = 1'b1;

    // The first boot finds no trial record
    for (int i = 0; i < 32; i++)
      u_flash.poke(32'h10_0000 + i, 8'(8'hA0 + i));
    for (int i = 0; i < 16; i++)
      u_flash.poke(i, 8'(i));

    #100;
    sdram_reset_in = 1'b0;
    #50;
    core_reset_in  = 1'b0;

    // ------------------------------------------------------------------------
    // Initialization and global registers
    // ------------------------------------------------------------------------
    wait_status_bit(1, 1'b1, 50);
    check(u_sdram.mode_sets == 1 && u_sdram.refreshes >= 2, "SDRAM initialized once");

    reg_read(REG_ID_VERSION, rdata, status);
    check(rdata == ID_VERSION_VALUE && status == REG_OK, "ID_VERSION");

    reg_read(32'h0000_0400, rdata, status);
    check(status == REG_UNSUPPORTED, "unmapped read is unsupported");
    reg_write(32'h0000_0408, 64'd1);
    reg_read(REG_STATUS, rdata, status);
    check(rdata[6] == 1'b1, "unmapped write flagged");
    reg_write(REG_CONTROL, 64'h40);
    reg_read(REG_STATUS, rdata, status);
    check(rdata[6] == 1'b0 && rdata[3] == 1'b0, "flag cleared, no trial");

    // Read-only and unmapped writes in the flash block
    reg_read(REG_FLASH_BASE + 32'(FLASH_STATUS), flash_status, status);
    reg_access(1'b1, REG_FLASH_BASE + 32'(FLASH_STATUS), ~flash_status, rdata, status);
    check(status == REG_OK, "FLASH_STATUS write answers OK");
    reg_read(REG_STATUS, rdata, status);
    check(rdata[6] == 1'b0, "FLASH_STATUS write not counted as unmapped");
    reg_read(REG_FLASH_BASE + 32'(FLASH_STATUS), rdata, status);
    check(rdata == flash_status && status == REG_OK, "FLASH_STATUS unchanged by the write");
    reg_access(1'b1, REG_FLASH_BASE + 32'h018, 64'd1, rdata, status);
    check(status == REG_UNSUPPORTED, "unmapped flash write is unsupported");
    reg_read(REG_STATUS, rdata, status);
    check(rdata[6] == 1'b1, "unmapped flash write flagged");
    reg_write(REG_CONTROL, 64'h40);

    reg_write(REG_CPL_BASE, 64'h0000_0012_3456_7FFF);
    reg_read(REG_CPL_BASE, rdata, status);
    check(rdata == 64'h0000_0012_3456_7000 && cpl_base == rdata, "CPL_BASE aligned");
    reg_write(REG_CPL_SIZE, 64'd20);
    check(cpl_size == 4'd12, "CPL_SIZE clamped to 12");
    fork
      reg_write(REG_CPL_TAIL, 64'h0ABC);
      begin
        wait (cpl_tail_write);
        check(cpl_tail == 12'hABC, "CPL_TAIL pulse and value");
      end
    join
    reg_read(REG_CPL_HEAD, rdata, status);
    check(rdata == 64'h123, "CPL_HEAD from the ring logic");
    fork
      reg_write(REG_RESET_REQUEST, 64'h40);
      begin
        wait (reset_request != 8'd0);
        check(reset_request == 8'h40, "RESET_REQUEST pulse for the link");
      end
    join

    reg_read(32'h0000_1288, rdata, status);
    check(rdata == {8'd7, 24'd0, 32'h0000_1288}, "gmac 2 register read forwarded");
    reg_write(32'h0000_1100, 64'd33);
    check(target_writes[2] == 1 && target_write_data[2] == 64'd33, "xport 1 CMD_START forwarded");
    reg_write(32'h0000_3808, 64'h55);
    check(target_writes[4] == 1 && target_write_addr[4] == 32'h3808, "control window of port 3");
    reg_read(32'h0000_0130, rdata, status);
    check(rdata[63:56] == 8'd0 && status == REG_OK, "host link register forwarded");

    // Peer address table, read back right after each write
    reg_write(32'h0000_0818, 64'hFFFF_0A0B_0C0D_0E0F);
    reg_write(32'h0000_0820, 64'h0000_1112_1314_1516);
    reg_read(32'h0000_0818, rdata, status);
    check(status == REG_OK && rdata == 64'h0000_0A0B_0C0D_0E0F, "peer entry 3 read back");
    reg_read(32'h0000_0820, rdata, status);
    check(status == REG_OK && rdata == 64'h0000_1112_1314_1516, "peer entry 4 read back");
    reg_write(32'h0000_0818, 64'h0000_2122_2324_2526);
    reg_read(32'h0000_0818, rdata, status);
    check(status == REG_OK && rdata == 64'h0000_2122_2324_2526, "peer entry 3 rewritten");

    // ------------------------------------------------------------------------
    // MDIO
    // ------------------------------------------------------------------------
    reg_write(REG_MDIO, {32'd0, 1'b0, 4'd0, 1'b1, 5'd1, 5'd2, 16'd0});
    reg_read(REG_MDIO, rdata, status);
    check(rdata[31] == 1'b1, "MDIO busy");
    do reg_read(REG_MDIO, rdata, status); while (rdata[31]);
    check(rdata[15:0] == 16'h1234, $sformatf("MDIO read data %h", rdata[15:0]));
    reg_write(REG_MDIO, {32'd0, 1'b0, 4'd0, 1'b0, 5'd1, 5'd4, 16'hBEEF});
    do reg_read(REG_MDIO, rdata, status); while (rdata[31]);
    check(phy_written == 16'hBEEF, "MDIO write data");

    // ------------------------------------------------------------------------
    // Table window writes and reads
    // ------------------------------------------------------------------------
    for (int i = 0; i < 16; i++) begin
      words[i] = {$urandom(), $urandom()};
      reg_write(table_address(PAGE_LIST + 16 + i), words[i]);
    end
    for (int i = 0; i < 16; i++) begin
      reg_read(table_address(PAGE_LIST + 16 + i), rdata, status);
      check(status == REG_OK && rdata == words[i], $sformatf("window word %0d", i));
    end

    // Context word through the context pipeline, then read back at once
    reg_write(table_address(4 * 5 + 1), 64'hC0DE_0005_0001_F00D);
    reg_read(table_address(4 * 5 + 1), rdata, status);
    check(status == REG_OK && rdata == 64'hC0DE_0005_0001_F00D, "context word written and read");

    // Refused context write: SDRAM untouched, TABLE_ERROR and STATUS set
    reg_write(table_address(4 * 7 + 2), 64'h1111);
    reg_write(table_address(4 * 7 + 3), 64'h2222);
    repeat (40) @(posedge clk_core);
    reg_read(REG_STATUS, rdata, status);
    check(rdata[4] == 1'b1, "table write refused flagged");
    reg_read(REG_TABLE_ERROR, rdata, status);
    check(rdata == 64'(4 * 7 + 3), "TABLE_ERROR holds the refused word");
    reg_read(table_address(4 * 7 + 3), rdata, status);
    check(status == REG_OK && rdata == 64'd0, "refused write left SDRAM alone");
    reg_write(REG_CONTROL, 64'h10);

    // ------------------------------------------------------------------------
    // ECC: single-bit errors corrected, double-bit errors flagged
    // ------------------------------------------------------------------------
    reg_read(REG_ECC_COUNT, rdata, status);
    check(rdata == 64'd0, "ECC_COUNT starts at zero");

    u_sdram.poke(8 * (PAGE_LIST + 16) + 2, u_sdram.peek(8 * (PAGE_LIST + 16) + 2) ^ 16'h0020);
    reg_read(table_address(PAGE_LIST + 16), rdata, status);
    check(status == REG_OK && rdata == words[0], "single data bit corrected");

    u_sdram.poke(8 * (PAGE_LIST + 17) + 4, u_sdram.peek(8 * (PAGE_LIST + 17) + 4) ^ 16'h0008);
    reg_read(table_address(PAGE_LIST + 17), rdata, status);
    check(status == REG_OK && rdata == words[1], "single check bit corrected");

    u_sdram.poke(8 * (PAGE_LIST + 18), u_sdram.peek(8 * (PAGE_LIST + 18)) ^ 16'h0101);
    bad_word[PAGE_LIST + 18] = 1;
    reg_read(table_address(PAGE_LIST + 18), rdata, status);
    check(status == REG_ECC, "double bit error reported");

    reg_read(REG_ECC_COUNT, rdata, status);
    check(rdata == {32'd1, 32'd2}, $sformatf("ECC_COUNT %h", rdata));

    // ------------------------------------------------------------------------
    // Several requesters in one queue
    // ------------------------------------------------------------------------
    for (int k = 0; k < 6; k++) begin
      table_read(1, PAGE_LIST + 16, 8, 4'(k));
      table_read(2, PAGE_LIST + 24, 8, 4'(k + 8));
      table_read(0, 4 * 5, 4, 4'(k));
      reg_write(table_address(PAGE_LIST + 24 + k), {$urandom(), $urandom()});
    end
    // A line fill queued after a window write sees the written word
    reg_write(table_address(PAGE_LIST + 31), 64'hFEED_FACE_0000_0031);
    reg_write(REG_CPL_TAIL, 64'd1);
    table_read(2, PAGE_LIST + 24, 8, 4'd15);
    wait_idle_queues(100);

    // A read burst that runs on into the next SDRAM row
    for (int i = 0; i < 6; i++)
      reg_write(table_address(PAGE_LIST + 125 + i), {$urandom(), $urandom()});
    table_read(1, PAGE_LIST + 125, 6, 4'd3);
    table_read(2, PAGE_LIST + 127, 2, 4'd4);
    wait_idle_queues(100);
    check(u_sdram.errors == 0, "SDRAM model clean after mixed traffic");
    bad_word.delete();

    // ------------------------------------------------------------------------
    // SDRAM domain reset in mid-traffic
    // ------------------------------------------------------------------------
    for (int k = 0; k < 5; k++) begin
      table_read(1, PAGE_LIST + 8 * k, 8, 4'(k));
      table_read(2, PAGE_LIST + 64 + 8 * k, 8, 4'(k));
      table_read(0, 4 * k, 4, 4'(k));
    end
    #1500;
    lost_window   = 1;
    sdram_reset_in = 1'b1;
    #100;
    sdram_reset_in = 1'b0;
    wait_idle_queues(50);
    check(table_lost_pulses == 1, "one table_lost pulse");
    check(lost_words > 0, $sformatf("fills in flight failed (%0d words)", lost_words));

    reg_read(REG_STATUS, rdata, status);
    check(rdata[2] == 1'b1 && rdata[1] == 1'b0, "TABLE_LOST set, table not ready");
    reg_read(table_address(PAGE_LIST + 16), rdata, status);
    check(status == REG_NOT_READY, "window read during initialization is not ready");
    reg_write(table_address(PAGE_LIST + 40), 64'h0123_4567_89AB_CDEF);
    reg_read(REG_STATUS, rdata, status);
    check(status == REG_OK && rdata[1] == 1'b0, "other registers served while a table write waits");
    reg_write(REG_CPL_TAIL, 64'd2);
    ready_time = $realtime;
    check(dut.table_ready, "next register write taken only after initialization");
    lost_window = 0;

    reg_read(table_address(PAGE_LIST + 40), rdata, status);
    check(status == REG_OK && rdata == 64'h0123_4567_89AB_CDEF, "write held over the reset landed");
    reg_write(REG_CONTROL, 64'h4);
    reg_read(REG_STATUS, rdata, status);
    check(rdata[2] == 1'b0 && rdata[1] == 1'b1, "TABLE_LOST cleared");

    // First cycle after the next initialization ends
    // A read that waits through the initialization is taken in the first
    // cycle with the table ready
    lost_window    = 1;
    sdram_reset_in = 1'b1;
    #100;
    sdram_reset_in = 1'b0;
    wait (!dut.table_ready);
    lost_window = 0;

    // A reset during the initialization loses the table again
    reg_write(REG_CONTROL, 64'h4);
    reg_read(REG_STATUS, rdata, status);
    check(rdata[2] == 1'b0 && rdata[1] == 1'b0, "TABLE_LOST cleared during initialization");
    sdram_reset_in = 1'b1;
    #100;
    sdram_reset_in = 1'b0;
    reg_read(REG_STATUS, rdata, status);
    check(rdata[2] == 1'b1, "reset during initialization sets TABLE_LOST");

    table_read(1, PAGE_LIST + 40, 1, 4'd3);
    @(posedge dut.table_ready);
    ready_time = $realtime;
    wait_idle_queues(20);
    check(accepted_at[1] > ready_time && accepted_at[1] < ready_time + 13.4,
          "waiting read taken in the first cycle after initialization");
    check(u_sdram.errors == 0, $sformatf("SDRAM model clean after resets: %s", u_sdram.first_error));

    // ------------------------------------------------------------------------
    // Flash access and its rules
    // ------------------------------------------------------------------------
    flash_command(8'h9F, 24'd0, 3, flash_status);
    reg_read(REG_FLASH_BASE + 32'(FLASH_DATA), rdata, status);
    check(rdata[63:40] == 24'hEF_4018 && flash_status[2] && !flash_status[1], "RDID");

    flash_command(8'h03, 24'h10_0000, 20, flash_status);
    reg_read(REG_FLASH_BASE + 32'(FLASH_DATA), rdata, status);
    check(rdata == 64'hA0A1_A2A3_A4A5_A6A7, "READ word 0");
    reg_read(REG_FLASH_BASE + 32'(FLASH_DATA) + 16, rdata, status);
    check(rdata == 64'hB0B1_B2B3_0000_0000, "READ short last word");

    reg_write(REG_FLASH_BASE + 32'(FLASH_DATA), 64'h0001_0203_0405_0607);
    reg_write(REG_FLASH_BASE + 32'(FLASH_DATA) + 8, 64'h0809_0A0B_0C0D_0E0F);
    flash_command(8'h06, 24'd0, 0, flash_status);
    flash_command(8'h02, 24'h20_0010, 16, flash_status);
    do begin
      flash_command(8'h05, 24'd0, 1, flash_status);
      reg_read(REG_FLASH_BASE + 32'(FLASH_DATA), rdata, status);
    end while (rdata[56]);
    check(u_flash.peek(32'h20_0010) == 8'h00 && u_flash.peek(32'h20_001F) == 8'h0F, "page program");

    commands_before = u_flash.commands;
    flash_command(8'h06, 24'd0, 0, flash_status);
    flash_command(8'h20, 24'h40_1000, 0, flash_status);
    check(flash_status[1] && flash_status[15:8] == 8'h20, "golden-range erase refused");
    flash_command(8'hD8, 24'hFF_0000, 0, flash_status);
    check(flash_status[1], "jump-table block erase refused");
    flash_command(8'hC7, 24'd0, 0, flash_status);
    check(flash_status[1], "chip erase refused");
    flash_command(8'h01, 24'd0, 1, flash_status);
    check(flash_status[1], "status-register write refused");
    check(u_flash.commands == commands_before + 1, "refused commands sent nothing");
    check(u_flash.peek(32'h40_1000) == 8'hFF && u_flash.errors == 0, "flash model saw no forbidden command");

    // ------------------------------------------------------------------------
    // Trial image confirmed, with reads in flight across the core reset
    // ------------------------------------------------------------------------
    for (int i = 0; i < 8; i++)
      u_flash.poke(32'h3F_F000 + i, 8'(TRIAL_WORD >> (56 - 8 * i)));
    for (int k = 0; k < 4; k++)
      table_read(1, PAGE_LIST + 8 * k, 8, 4'(k));
    #600;
    core_reset();
    table_read(2, PAGE_LIST + 40, 1, 4'd1);
    table_read(2, PAGE_LIST + 41, 1, 4'd2);
    wait_idle_queues(20);
    check(stale_words == 0, "no stale table words after a core reset");

    wait_status_bit(3, 1'b1, 100);
    reg_write(REG_TRIAL_CONFIRM, 64'h434F_4E46);
    wait_status_bit(7, 1'b0, 200);
    reg_read(REG_STATUS, rdata, status);
    check(rdata[3] == 1'b0, "trial timer stopped by confirmation");
    for (int i = 0; i < 8; i++)
      check(u_flash.peek(32'h3F_F008 + i) == 8'(CONFIRM_WORD >> (56 - 8 * i)),
            $sformatf("confirm word byte %0d", i));
    #(TRIAL * 13.3333 + 20000);
    check(reconfig_n == 1'b1 && u_flash.peek(0) == 8'h00, "confirmed image keeps sector 0");

    // ------------------------------------------------------------------------
    // Trial timer expiry
    // ------------------------------------------------------------------------
    u_flash.erase(32'h3F_F008, 8);
    core_reset();
    wait_status_bit(3, 1'b1, 100);
    wait (reconfig_n == 1'b0);
    reconfig_time = $realtime;
    check(u_flash.sector0_erased_at > 0 && reconfig_time >= u_flash.sector0_erased_at,
          "sector 0 erased and finished before reconfig_n fell");
    check(u_flash.peek(0) == 8'hFF && u_flash.peek(32'h10_0000) == 8'hA0,
          "only sector 0 erased");
    check(u_flash.errors == 0, $sformatf("flash model clean: %s", u_flash.first_error));
    check(u_sdram.errors == 0, $sformatf("SDRAM model clean: %s", u_sdram.first_error));
    check(contention == 0, "SDRAM bus never driven from both ends");

    $display("SDRAM: %0d activates, %0d reads, %0d writes, %0d refreshes, %0d mode sets",
             u_sdram.activates, u_sdram.reads, u_sdram.writes, u_sdram.refreshes, u_sdram.mode_sets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "table_ctrl smoke test failed");
    $finish;
  end

  initial begin
    #8_000_000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "table_ctrl smoke test timed out");
  end

endmodule
