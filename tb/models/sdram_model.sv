// ============================================================================
// sdram_model.sv : behavioural x16 SDR SDRAM with timing checks
// ============================================================================

`timescale 1ns/1ps

// Read data is driven T_BOARD later than the SDRAM pins would drive it,
// which stands for the flight time out and back and the device's output
// delay on the forwarded clock. Between the hold time of one word and the
// access time of the next the bus carries garbage, so a capture outside the
// valid window reads wrong data. Every violation increments errors and is
// printed once per kind.
module sdram_model #(
  parameter int  BANK_BITS     = 2,
  parameter int  ROW_BITS      = 13,
  parameter int  COLUMN_BITS   = 10,
  parameter real T_CK          = 10.0,
  parameter real T_AC          = 5.4,
  parameter real T_OH          = 2.7,
  parameter real T_LZ          = 1.0,
  parameter real T_HZ          = 5.4,
  parameter real T_BOARD       = 3.5,
  parameter real T_IS          = 1.5,
  parameter real T_IH          = 0.8,
  parameter real T_RCD         = 20.0,
  parameter real T_RP          = 20.0,
  parameter real T_RAS         = 44.0,
  parameter real T_RC          = 66.0,
  parameter real T_RFC         = 66.0,
  parameter real T_WR          = 15.0,
  parameter int  T_MRD_CYCLES  = 2,
  parameter real T_POWERUP     = 200000.0,
  parameter real T_REFI        = 7812.5,
  parameter int  MAX_POSTPONED = 8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [12:0] a,
  input  logic [1:0]  ba,
  input  logic [1:0]  dqm,
  inout  wire  [15:0] dq
);

  localparam int BANKS = 1 << BANK_BITS;

  // ==========================================================================
  // State
  // ==========================================================================
  bit [15:0] memory [int unsigned];

  int        errors;
  int        activates;
  int        reads;
  int        writes;
  int        precharges;
  int        refreshes;
  int        mode_sets;
  string     first_error;

  bit        bank_open   [BANKS];
  int        bank_row    [BANKS];
  realtime   last_active [BANKS];
  realtime   last_close  [BANKS];
  realtime   last_written[BANKS];
  realtime   last_refresh;
  longint    mode_edge;
  bit        mode_set;
  int        init_refreshes;
  bit        started;
  int        cas_latency;
  int        burst_length;
  int        refresh_debt;
  bit        reinit;
  realtime   last_command;
  longint    edge_count;
  realtime   last_edge;
  realtime   last_command_change;
  realtime   last_data_change;
  realtime   last_write_sample;

  // Read beats by the edge that launches them, 64 edges ahead at most
  bit          launch_valid   [64];
  int unsigned launch_address [64];

  // Write burst in progress
  bit          write_active;
  int          write_bank;
  int unsigned write_base;
  int          write_beat;

  // Output drive
  logic        drive;
  logic [15:0] drive_value;
  logic        beat_now;
  logic        beat_before;
  logic [15:0] beat_data;

  assign dq = drive ? drive_value : 16'bz;

  // ==========================================================================
  // Errors and backdoor
  // ==========================================================================
  function automatic void fail(input string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 20)
      $display("[%0t] sdram_model: ERROR %s", $realtime, message);
  endfunction

  function automatic int unsigned location(input int bank, input int row, input int column);
    return (32'(bank) << (ROW_BITS + COLUMN_BITS)) | (32'(row) << COLUMN_BITS)
           | 32'(column);
  endfunction

  function automatic logic [15:0] peek(input int unsigned address);
    return memory.exists(address) ? memory[address] : 16'h0000;
  endfunction

  function automatic void poke(input int unsigned address, input logic [15:0] value);
    memory[address] = value;
  endfunction

  function automatic logic [15:0] garbage(input logic [15:0] value);
    return value ^ 16'(($urandom() & 16'hFFFF) | 16'h0001);
  endfunction

  initial begin
    errors         = 0;
    activates      = 0;
    reads          = 0;
    writes         = 0;
    precharges     = 0;
    refreshes      = 0;
    mode_sets      = 0;
    mode_set       = 0;
    init_refreshes = 0;
    started        = 0;
    cas_latency    = 3;
    burst_length   = 8;
    refresh_debt   = 0;
    reinit         = 0;
    last_command   = 0;
    edge_count     = 0;
    last_edge      = 0;
    last_refresh   = -1.0e9;
    last_command_change = 0;
    last_data_change    = 0;
    last_write_sample   = -1.0e9;
    mode_edge      = -100;
    write_active   = 0;
    drive          = 1'b0;
    drive_value    = '0;
    beat_now       = 1'b0;
    beat_before    = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b]    = 0;
      last_active[b]  = -1.0e9;
      last_close[b]   = -1.0e9;
      last_written[b] = -1.0e9;
    end
    for (int e = 0; e < 64; e++)
      launch_valid[e] = 0;
    if (T_BOARD + T_AC >= T_CK || T_BOARD + T_HZ >= T_CK)
      fail("T_BOARD plus the access or high-Z time must stay below T_CK");
  end

  // ==========================================================================
  // Refresh rate
  // ==========================================================================
  initial
    forever begin
      #(T_REFI);
      if (mode_set)
        refresh_debt++;
    end

  // ==========================================================================
  // Input setup and hold
  // ==========================================================================
  always @(cke or cs_n or ras_n or cas_n or we_n or a or ba or dqm) begin
    if (started && $realtime - last_edge < T_IH)
      fail($sformatf("command input hold %.2f ns", $realtime - last_edge));
    last_command_change = $realtime;
  end

  always @(dq)
    if (!drive) begin
      if (started && $realtime - last_write_sample < T_IH)
        fail($sformatf("write data hold %.2f ns", $realtime - last_write_sample));
      last_data_change = $realtime;
    end

  // ==========================================================================
  // Commands
  // ==========================================================================
  function automatic bit banks_idle();
    for (int b = 0; b < BANKS; b++)
      if (bank_open[b])
        return 0;
    return 1;
  endfunction

  function automatic void check_since(input realtime since, input realtime limit, input string what);
    if ($realtime - since < limit - 0.001)
      fail($sformatf("%s violated: %.2f ns < %.2f ns", what, $realtime - since, limit));
  endfunction

  function automatic void sample_write(input int unsigned address, input int bank);
    logic [15:0] old;
    old = peek(address);
    if (!dqm[0]) old[7:0]  = dq[7:0];
    if (!dqm[1]) old[15:8] = dq[15:8];
    memory[address]    = old;
    last_written[bank] = $realtime;
    last_write_sample  = $realtime;
    if ($realtime - last_data_change < T_IS)
      fail($sformatf("write data setup %.2f ns", $realtime - last_data_change));
  endfunction

  function automatic int unsigned burst_address(input int unsigned base, input int beat);
    int unsigned mask;
    mask = 32'(burst_length - 1);
    return (base & ~mask) | ((base + 32'(beat)) & mask);
  endfunction

  function automatic bit reads_pending();
    for (int e = 0; e < 64; e++)
      if (launch_valid[e])
        return 1;
    return 0;
  endfunction

  function automatic void cut_reads(input longint first_edge);
    for (longint e = first_edge; e < edge_count + 64; e++)
      launch_valid[e % 64] = 0;
  endfunction

  always @(posedge clk) begin : command
    logic [3:0]  code;
    int          bank;
    int          row;
    int          column;
    bit          column_command;

    edge_count++;
    last_edge = $realtime;
    code      = {cs_n, ras_n, cas_n, we_n};
    bank      = int'(ba);
    column_command = 0;

    if (cs_n == 1'b0 && code[2:0] != 3'b111) begin
      if (!started && $realtime < T_POWERUP)
        fail($sformatf("command before the power-up wait, at %.0f ns", $realtime));
      if (!started && code[2:0] != 3'b010)
        fail("first command after power-up is not PRECHARGE");
      started = 1;
      if (!cke)
        fail("command with CKE low");
      if ($realtime - last_command_change < T_IS)
        fail($sformatf("command setup %.2f ns", $realtime - last_command_change));
    end

    if (cs_n == 1'b0)
      case (code[2:0])
        3'b011: begin
          activates++;
          row = int'(a);
          if (!mode_set)
            fail("ACTIVE before the mode register was set");
          if (bank_open[bank])
            fail("ACTIVE to an open bank");
          if (refresh_debt > MAX_POSTPONED)
            fail($sformatf("refresh rate: %0d refreshes owed", refresh_debt));
          check_since(last_close[bank], T_RP, "tRP");
          check_since(last_active[bank], T_RC, "tRC");
          check_since(last_refresh, T_RFC, "tRFC");
          if (edge_count - mode_edge < T_MRD_CYCLES)
            fail("tMRD violated");
          bank_open[bank]   = 1;
          bank_row[bank]    = row;
          last_active[bank] = $realtime;
        end

        3'b101, 3'b100: begin
          column         = int'(a[COLUMN_BITS-1:0]);
          column_command = 1;
          if (!bank_open[bank])
            fail("READ or WRITE to a closed bank");
          if (a[10])
            fail("auto precharge is not used by this controller");
          if (refresh_debt > MAX_POSTPONED)
            fail($sformatf("refresh rate: %0d refreshes owed", refresh_debt));
          check_since(last_active[bank], T_RCD, "tRCD");
          write_active = 0;
          if (code[0]) begin
            reads++;
            cut_reads(edge_count + cas_latency - 1);
            for (int j = 0; j < burst_length; j++) begin
              launch_valid[(edge_count + cas_latency - 1 + j) % 64] = 1;
              launch_address[(edge_count + cas_latency - 1 + j) % 64] =
                burst_address(location(bank, bank_row[bank], column), j);
            end
          end else begin
            writes++;
            if (beat_now || reads_pending())
              fail("WRITE while read data is still on the bus");
            cut_reads(edge_count);
            write_active = 1;
            write_bank   = bank;
            write_base   = location(bank, bank_row[bank], column);
            write_beat   = 0;
            sample_write(burst_address(write_base, 0), bank);
            write_beat   = 1;
          end
        end

        3'b010: begin
          precharges++;
          // A precharge after a silence longer than both the power-up wait
          // and the longest legal refresh gap starts a new initialization
          if ($realtime - last_command >= T_POWERUP
              && $realtime - last_command >= (MAX_POSTPONED + 1) * T_REFI)
            reinit = 1;
          for (int b = 0; b < BANKS; b++)
            if (a[10] || b == bank) begin
              if (bank_open[b]) begin
                check_since(last_active[b], T_RAS, "tRAS");
                check_since(last_written[b], T_WR, "tWR");
              end
              if (write_active && write_bank == b)
                write_active = 0;
              bank_open[b]  = 0;
              last_close[b] = $realtime;
            end
          cut_reads(edge_count + cas_latency - 1);
        end

        3'b001: begin
          refreshes++;
          if (!banks_idle())
            fail("AUTO REFRESH with a bank open");
          for (int b = 0; b < BANKS; b++)
            check_since(last_close[b], T_RP, "tRP before refresh");
          check_since(last_refresh, T_RFC, "tRFC");
          if (mode_set && !reinit && refresh_debt > MAX_POSTPONED)
            fail($sformatf("refresh rate: %0d refreshes owed", refresh_debt));
          last_refresh = $realtime;
          if (refresh_debt > -MAX_POSTPONED)
            refresh_debt--;
          if (!mode_set || init_refreshes < 2)
            init_refreshes++;
        end

        3'b000: begin
          mode_sets++;
          if (!banks_idle())
            fail("LOAD MODE with a bank open");
          if (init_refreshes < 2)
            fail("LOAD MODE before two refreshes");
          for (int b = 0; b < BANKS; b++)
            check_since(last_close[b], T_RP, "tRP before load mode");
          check_since(last_refresh, T_RFC, "tRFC before load mode");
          cas_latency = int'(a[6:4]);
          case (a[2:0])
            3'b000:  burst_length = 1;
            3'b001:  burst_length = 2;
            3'b010:  burst_length = 4;
            3'b011:  burst_length = 8;
            default: fail("full-page bursts are not modelled");
          endcase
          if (cas_latency != 2 && cas_latency != 3)
            fail("CAS latency must be 2 or 3");
          if (a[3] || a[9] || a[8:7] != 2'b00 || a[12:10] != 3'b000)
            fail("unsupported mode register value");
          // A new initialization restarts the refresh account
          mode_set     = 1;
          reinit       = 0;
          mode_edge    = edge_count;
          refresh_debt = 0;
        end

        3'b110: begin
          cut_reads(edge_count + cas_latency - 1);
          write_active = 0;
        end

        default: ;
      endcase

    if (write_active && !column_command) begin
      sample_write(burst_address(write_base, write_beat), write_bank);
      write_beat++;
      if (write_beat == burst_length)
        write_active = 0;
    end

    if (cs_n == 1'b0 && code[2:0] != 3'b111)
      last_command = $realtime;

    beat_before = beat_now;
    beat_now    = launch_valid[edge_count % 64];
    if (beat_now)
      beat_data = peek(launch_address[edge_count % 64]);
    launch_valid[edge_count % 64] = 0;
  end

  // ==========================================================================
  // Read data on the bus
  // ==========================================================================
  always @(posedge clk) begin
    #(T_BOARD + T_LZ);
    if (beat_now && !beat_before) begin
      drive       = 1'b1;
      drive_value = garbage(beat_data);
    end
  end

  always @(posedge clk) begin
    #(T_BOARD + T_OH);
    if (beat_before)
      drive_value = garbage(drive_value);
  end

  always @(posedge clk) begin
    #(T_BOARD + T_AC);
    if (beat_now) begin
      drive       = 1'b1;
      drive_value = beat_data;
    end
  end

  always @(posedge clk) begin
    #(T_BOARD + T_HZ + 0.001);
    if (beat_before && !beat_now)
      drive = 1'b0;
  end

endmodule
