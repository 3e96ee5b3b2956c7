// ============================================================================
// flash_access.sv : flash registers, access rules and trial boot
// ============================================================================

module flash_access
  import ie_pkg::*;
#(
  parameter longint unsigned TRIAL_CYCLES = 64'h1_0000_0000,
  parameter int              HALF_CYCLES  = 2
) (
  input  logic     clk,
  input  logic     rst,

  // register target
  input  logic     req_valid,
  output logic     req_ready,
  input  reg_req_t req,
  output logic     rsp_valid,
  input  logic     rsp_ready,
  output reg_rsp_t rsp,

  input  logic     trial_confirm,
  output logic     trial_running,
  output logic     busy,

  // pins
  output logic     flash_sck,
  output logic     flash_cs_n,
  output logic     flash_mosi,
  input  logic     flash_miso,
  output logic     reconfig_n
);

  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;
  localparam logic [7:0] OP_READ_ID     = 8'h9F;
  localparam logic [7:0] OP_WRITE_EN    = 8'h06;
  localparam logic [7:0] OP_PROGRAM     = 8'h02;
  localparam logic [7:0] OP_SECTOR      = 8'h20;
  localparam logic [7:0] OP_BLOCK       = 8'hD8;

  localparam logic [23:0] BOOT_RECORD   = 24'h3F_F000;
  localparam logic [23:0] CONFIRM_SLOT  = 24'h3F_F008;

  localparam int TIMER_BITS = $clog2(TRIAL_CYCLES);

  // ==========================================================================
  // SPI engine
  // ==========================================================================
  logic        engine_start;
  logic [7:0]  engine_opcode;
  logic        engine_with_address;
  logic [23:0] engine_address;
  logic [8:0]  engine_count;
  logic        engine_read;
  logic        engine_busy;
  logic        engine_done;
  logic [8:0]  next_index;
  logic [7:0]  tx_data;
  logic        rx_valid;
  logic [8:0]  rx_index;
  logic [7:0]  rx_data;

  spi_master #(
    .HALF_CYCLES (HALF_CYCLES)
  ) u_spi (
    .clk          (clk),
    .rst          (rst),
    .start        (engine_start),
    .opcode       (engine_opcode),
    .with_address (engine_with_address),
    .address      (engine_address),
    .data_count   (engine_count),
    .data_read    (engine_read),
    .busy         (engine_busy),
    .done         (engine_done),
    .next_index   (next_index),
    .tx_data      (tx_data),
    .rx_valid     (rx_valid),
    .rx_index     (rx_index),
    .rx_data      (rx_data),
    .sck          (flash_sck),
    .cs_n         (flash_cs_n),
    .mosi         (flash_mosi),
    .miso         (flash_miso)
  );

  // ==========================================================================
  // Trial boot sequence
  // ==========================================================================
  typedef enum logic [3:0] {
    T_READ_RECORD,
    T_READ_START,
    T_IDLE,
    T_CONFIRM_ENABLE,
    T_CONFIRM_PROGRAM,
    T_CONFIRM_POLL,
    T_EXPIRE_ENABLE,
    T_EXPIRE_ERASE,
    T_EXPIRE_POLL,
    T_RECONFIGURE
  } trial_e;

  trial_e                trial_state;
  logic                  internal_start;
  logic                  internal_wait;
  logic                  trial_word_seen;
  logic                  confirm_erased;
  logic                  start_erased;
  logic [7:0]            trial_byte;
  logic                  write_in_progress;
  logic                  confirm_pending;
  logic                  expire_pending;
  logic [TIMER_BITS-1:0] trial_timer;
  logic                  soc_owns;
  logic                  soc_request;
  logic                  command_pending;
  logic                  command_checked;
  logic                  cmd_write;
  logic                  soc_start;
  logic                  is_trial;

  // The internal sequence waits for a SoC command in progress to end
  assign internal_start = trial_state != T_IDLE && trial_state != T_RECONFIGURE
                          && !engine_busy && !internal_wait;

  // The boot record is checked byte by byte as it arrives. Its words are
  // stored most significant byte first, so they read as ASCII in the flash.
  assign trial_byte = 8'(TRIAL_WORD >> (6'd56 - {rx_index[2:0], 3'b000}));
  assign is_trial   = trial_word_seen && confirm_erased && !start_erased;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trial_word_seen <= 1'b1;
      confirm_erased  <= 1'b1;
      start_erased    <= 1'b1;
    end else if (rx_valid && !soc_owns) begin
      if (trial_state == T_READ_RECORD && !rx_index[3] && rx_data != trial_byte)
        trial_word_seen <= 1'b0;
      if (trial_state == T_READ_RECORD && rx_index[3] && rx_data != 8'hFF)
        confirm_erased <= 1'b0;
      if (trial_state == T_READ_START && rx_data != 8'hFF)
        start_erased <= 1'b0;
    end

  always_ff @(posedge clk)
    if (rx_valid && !soc_owns && rx_index == 9'd0)
      write_in_progress <= rx_data[0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trial_state     <= T_READ_RECORD;
      internal_wait   <= 1'b0;
      trial_running   <= 1'b0;
      confirm_pending <= 1'b0;
      expire_pending  <= 1'b0;
      trial_timer     <= '0;
      reconfig_n      <= 1'b1;
    end else begin
      if (internal_start)
        internal_wait <= 1'b1;
      if (engine_done && !soc_owns)
        internal_wait <= 1'b0;

      if (trial_confirm && trial_running) begin
        trial_running   <= 1'b0;
        confirm_pending <= 1'b1;
      end else if (trial_running) begin
        trial_timer <= trial_timer - 1'b1;
        if (trial_timer == '0) begin
          trial_running  <= 1'b0;
          expire_pending <= 1'b1;
        end
      end

      if (engine_done && !soc_owns)
        case (trial_state)
          T_READ_RECORD:     trial_state <= T_READ_START;
          T_READ_START: begin
            trial_state   <= T_IDLE;
            trial_running <= is_trial;
            trial_timer   <= TIMER_BITS'(TRIAL_CYCLES - 1);
          end
          T_CONFIRM_ENABLE:  trial_state <= T_CONFIRM_PROGRAM;
          T_CONFIRM_PROGRAM: trial_state <= T_CONFIRM_POLL;
          T_CONFIRM_POLL:    if (!write_in_progress) trial_state <= T_IDLE;
          T_EXPIRE_ENABLE:   trial_state <= T_EXPIRE_ERASE;
          T_EXPIRE_ERASE:    trial_state <= T_EXPIRE_POLL;
          T_EXPIRE_POLL:     if (!write_in_progress) trial_state <= T_RECONFIGURE;
          default: ;
        endcase

      if (!busy && !(cmd_write && req_ready)) begin
        if (confirm_pending) begin
          confirm_pending <= 1'b0;
          trial_state     <= T_CONFIRM_ENABLE;
        end else if (expire_pending) begin
          expire_pending <= 1'b0;
          trial_state    <= T_EXPIRE_ENABLE;
        end
      end

      if (trial_state == T_RECONFIGURE)
        reconfig_n <= 1'b0;
    end

  // ==========================================================================
  // Request copy
  // ==========================================================================
  // The register bus holds a request for a cycle before it asserts valid, so
  // the request is copied every cycle and its offset decoded into flags
  // beside the copy. The command and window decisions then start from
  // flip-flops, two LUTs after the bus's far request register.
  reg_req_t    request;
  logic        request_command;
  logic        request_at_command;
  logic        request_at_status;
  logic        request_data;
  logic [8:0]  request_count;
  logic [7:0]  cmd_opcode;
  logic [23:0] cmd_address;
  logic [8:0]  cmd_count;
  logic [11:0] offset;

  always_ff @(posedge clk) begin
    request            <= req;
    request_command    <= req.write && req.addr[11:0] == FLASH_CMD && req.wdata[63];
    request_at_command <= req.addr[11:0] == FLASH_CMD;
    request_at_status  <= req.addr[11:0] == FLASH_STATUS;
    request_data       <= req.addr[11:8] == 4'h1;
    request_count      <= (req.wdata[40:32] > 9'd256) ? 9'd256 : req.wdata[40:32];
  end

  assign offset      = request.addr[11:0];
  assign cmd_opcode  = request.wdata[7:0];
  assign cmd_address = request.wdata[31:8];
  assign cmd_count   = request_count;
  assign cmd_write   = req_valid && request_command;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && req_valid
        && (request != req
            || request_command != (request.write && offset == FLASH_CMD && request.wdata[63])
            || request_at_command != (offset == FLASH_CMD)
            || request_at_status != (offset == FLASH_STATUS)
            || request_data != (offset[11:8] == 4'h1)
            || request_count != ((request.wdata[40:32] > 9'd256) ? 9'd256 : request.wdata[40:32])))
      $error("flash_access: request copy or its flags differ from the register request");
`endif

  // ==========================================================================
  // Access rules
  // ==========================================================================
  // Erase ranges never span more than one 64 KiB block, and both protected
  // ranges are whole blocks, so the block of the address decides. A program
  // is judged by both ends of its byte range, so one that would wrap within
  // its page into the golden range is refused as well.
  logic [7:0]  start_opcode;
  logic [23:0] start_address;
  logic [8:0]  start_count;
  logic        cmd_allowed;
  logic        cmd_modifies;
  logic        cmd_protected;

  always_comb begin
    cmd_allowed  = 1'b0;
    cmd_modifies = 1'b0;
    case (start_opcode)
      OP_READ, OP_READ_STATUS, OP_READ_ID, OP_WRITE_EN:
        cmd_allowed = 1'b1;
      OP_PROGRAM, OP_SECTOR, OP_BLOCK: begin
        cmd_allowed  = 1'b1;
        cmd_modifies = 1'b1;
      end
      default: ;
    endcase
  end

  // Only the block bits of the last byte take part in the check
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] cmd_last;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cmd_last      = {1'b0, start_address} + 25'(start_count) - 25'(start_count != 9'd0);
  assign cmd_protected = cmd_modifies && (start_address[23:22] == 2'b01 || start_address[23:16] == 8'hFF
                         || (start_opcode == OP_PROGRAM && (cmd_last[24:22] == 3'b001
                                                            || cmd_last[24:16] == 9'h0FF)));

  // ==========================================================================
  // Register access
  // ==========================================================================
  logic        ram_write;
  logic [4:0]  ram_write_address;
  logic [63:0] ram_write_data;
  logic [4:0]  ram_read_address;
  logic [63:0] ram_read_data;
  logic [55:0] assembly;
  logic [63:0] shifted;
  logic [2:0]  flush_left;
  logic [4:0]  word_index;
  logic        soc_byte;
  logic [8:0]  soc_count;
  logic        status_refused;
  logic        status_done;
  logic [7:0]  last_opcode;
  logic        read_pending;
  logic        data_access;

  assign busy        = engine_busy || command_pending || command_checked || trial_state != T_IDLE;
  assign data_access = request_data;
  assign soc_request = cmd_write && req_ready && !busy;

  // A command is taken into registers, checked from them in the next cycle,
  // and started or refused in the cycle after, so the range check's carry
  // chain ends at start_allowed and never reaches the engine or the trial
  // sequence in the cycle it is decided. The engine's fields for the command
  // are formed in the check cycle too.
  logic       start_allowed;
  logic       start_with_address;
  logic       start_read;
  logic [8:0] start_engine_count;
  logic       cmd_read;

  assign cmd_read = start_opcode == OP_READ || start_opcode == OP_READ_STATUS
                    || start_opcode == OP_READ_ID;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_pending <= 1'b0;
      command_checked <= 1'b0;
    end else begin
      command_pending <= soc_request;
      command_checked <= command_pending;
    end

  always_ff @(posedge clk)
    if (soc_request) begin
      start_opcode  <= cmd_opcode;
      start_address <= cmd_address;
      start_count   <= cmd_count;
    end

  always_ff @(posedge clk)
    if (command_pending) begin
      start_allowed      <= cmd_allowed && !cmd_protected;
      start_with_address <= start_opcode == OP_READ || cmd_modifies;
      start_read         <= cmd_read;
      start_engine_count <= (cmd_read || start_opcode == OP_PROGRAM) ? start_count : 9'd0;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && command_checked
        && (start_allowed != (cmd_allowed && !cmd_protected)
            || start_with_address != (start_opcode == OP_READ || cmd_modifies)
            || start_read != cmd_read
            || start_engine_count != ((cmd_read || start_opcode == OP_PROGRAM) ? start_count : 9'd0)))
      $error("flash_access: registered range check differs from the command");
`endif

  assign soc_start = command_checked && start_allowed;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && soc_start && (internal_start || engine_busy))
      $error("flash_access: SoC command started beside another engine command");
`endif

  // Received bytes of a SoC command shift into a word from the bottom, so
  // byte 0 ends in bits 63:56. After the last byte of a short read, zero
  // bytes are shifted in until the word is complete; the engine's closing
  // gap is longer than that.
  assign soc_byte = rx_valid && soc_owns;
  assign shifted  = {assembly, (flush_left != 3'd0) ? 8'h00 : rx_data};

  always_ff @(posedge clk)
    if (soc_byte || flush_left != 3'd0)
      assembly <= shifted[55:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush_left <= '0;
      word_index <= '0;
    end else if (soc_byte) begin
      word_index <= rx_index[7:3];
      if (rx_index + 1'b1 == soc_count)
        flush_left <= 3'd7 - rx_index[2:0];
    end else if (flush_left != 3'd0) begin
      flush_left <= flush_left - 1'b1;
    end

  always_comb begin
    ram_write         = 1'b0;
    ram_write_address = request.addr[7:3];
    ram_write_data    = request.wdata;
    if (soc_byte || flush_left != 3'd0) begin
      ram_write         = (soc_byte && rx_index[2:0] == 3'd7) || flush_left == 3'd1;
      ram_write_address = soc_byte ? rx_index[7:3] : word_index;
      ram_write_data    = shifted;
    end else if (req_valid && req_ready && request.write && data_access && !busy) begin
      ram_write = 1'b1;
    end
  end

  assign ram_read_address = busy ? next_index[7:3] : request.addr[7:3];

  // The engine and the register side never touch one word in the same cycle
  (* ram_style = "block", no_rw_check *) logic [63:0] buffer [32];

  always_ff @(posedge clk)
    if (ram_write)
      buffer[ram_write_address] <= ram_write_data;

  always_ff @(posedge clk)
    ram_read_data <= buffer[ram_read_address];

  // The next byte is registered; the engine takes it a whole byte time
  // after its index is known. The confirm word is programmed most
  // significant byte first.
  always_ff @(posedge clk)
    if (soc_owns)
      tx_data <= ram_read_data[8*(3'd7 - next_index[2:0]) +: 8];
    else
      tx_data <= 8'(CONFIRM_WORD >> (6'd56 - {next_index[2:0], 3'b000}));

  // ==========================================================================
  // Engine command
  // ==========================================================================
  always_comb begin
    engine_start        = 1'b0;
    engine_opcode       = start_opcode;
    engine_with_address = 1'b0;
    engine_address      = start_address;
    engine_count        = 9'd0;
    engine_read         = 1'b0;

    if (soc_start) begin
      engine_start        = 1'b1;
      engine_with_address = start_with_address;
      engine_read         = start_read;
      engine_count        = start_engine_count;
    end else if (internal_start) begin
      engine_start = 1'b1;
      case (trial_state)
        T_READ_RECORD: begin
          engine_opcode       = OP_READ;
          engine_with_address = 1'b1;
          engine_address      = BOOT_RECORD;
          engine_count        = 9'd16;
          engine_read         = 1'b1;
        end
        T_READ_START: begin
          engine_opcode       = OP_READ;
          engine_with_address = 1'b1;
          engine_address      = 24'd0;
          engine_count        = 9'd16;
          engine_read         = 1'b1;
        end
        T_CONFIRM_ENABLE, T_EXPIRE_ENABLE:
          engine_opcode = OP_WRITE_EN;
        T_CONFIRM_PROGRAM: begin
          engine_opcode       = OP_PROGRAM;
          engine_with_address = 1'b1;
          engine_address      = CONFIRM_SLOT;
          engine_count        = 9'd8;
        end
        T_EXPIRE_ERASE: begin
          engine_opcode       = OP_SECTOR;
          engine_with_address = 1'b1;
          engine_address      = 24'd0;
        end
        default: begin
          engine_opcode = OP_READ_STATUS;
          engine_count  = 9'd1;
          engine_read   = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      soc_owns       <= 1'b0;
      soc_count      <= '0;
      status_refused <= 1'b0;
      status_done    <= 1'b0;
      last_opcode    <= '0;
    end else begin
      if (soc_start) begin
        soc_owns       <= 1'b1;
        soc_count      <= engine_count;
        status_refused <= 1'b0;
        status_done    <= 1'b0;
      end else if (engine_done && soc_owns) begin
        soc_owns    <= 1'b0;
        status_done <= 1'b1;
      end

      if (command_checked && !start_allowed)
        status_refused <= 1'b1;

      if (cmd_write && req_ready) begin
        last_opcode <= cmd_opcode;
        if (busy)
          status_refused <= 1'b1;
      end
    end

  // ==========================================================================
  // Register responses
  // ==========================================================================
  // A data-window read while a command runs completes not ready, because
  // the engine owns the buffer's read port. Writes to it are then dropped.
  assign req_ready = !rsp_valid && !read_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rsp_valid    <= 1'b0;
      read_pending <= 1'b0;
      rsp          <= '0;
    end else begin
      if (rsp_valid && rsp_ready)
        rsp_valid <= 1'b0;

      if (read_pending) begin
        read_pending <= 1'b0;
        rsp_valid    <= 1'b1;
        rsp.rdata    <= ram_read_data;
      end

      if (req_valid && req_ready) begin
        rsp.status <= REG_OK;
        rsp.rdata  <= 64'd0;
        if (!request.write && data_access && !busy) begin
          read_pending <= 1'b1;
        end else begin
          rsp_valid <= 1'b1;
          if (!request.write) begin
            if (request_at_status)
              rsp.rdata <= {48'd0, last_opcode, 5'd0, status_done, status_refused, busy};
            else if (data_access)
              rsp.status <= REG_NOT_READY;
            else if (!request_at_command)
              rsp.status <= REG_UNSUPPORTED;
          end else if (!request_at_command && !request_at_status && !data_access) begin
            rsp.status <= REG_UNSUPPORTED;
          end
        end
      end
    end

  // The SoC's byte count is meaningless for a command without data
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_request;
  assign unused_request = ^{request.addr[31:12], request.addr[2:0], request.wdata[62:41], next_index[8]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
