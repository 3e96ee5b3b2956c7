// ============================================================================
// spi_flash_model.sv : behavioural SPI NOR flash, mode 0
// ============================================================================

`timescale 1ns/1ps

// Only the opcodes the device may send are executed. Chip erase, status
// register writes, any command while an erase or program runs, and any
// program or erase touching the golden image or the jump-table sector are
// counted as errors, because the device must never send them.
module spi_flash_model #(
  parameter int unsigned SIZE_BYTES      = 32'h0100_0000,
  parameter real         T_PAGE_PROGRAM  = 5000.0,
  parameter real         T_SECTOR_ERASE  = 20000.0,
  parameter real         T_BLOCK_ERASE   = 50000.0,
  parameter real         T_CLQV          = 7.0,
  parameter real         T_SCK_PERIOD    = 40.0,
  parameter real         T_CS_SETUP      = 5.0,
  parameter real         T_DATA_SETUP    = 2.0,
  parameter logic [23:0] JEDEC_ID        = 24'hEF_4018
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;
  localparam logic [7:0] OP_READ_ID     = 8'h9F;
  localparam logic [7:0] OP_WRITE_EN    = 8'h06;
  localparam logic [7:0] OP_PROGRAM     = 8'h02;
  localparam logic [7:0] OP_SECTOR      = 8'h20;
  localparam logic [7:0] OP_BLOCK       = 8'hD8;

  bit [7:0]    memory [int unsigned];

  int          errors;
  int          commands;
  int          erases;
  int          programs;
  realtime     sector0_erased_at;
  string       first_error;

  logic [7:0]  shift_in;
  int          bit_count;
  int          byte_count;
  logic [7:0]  opcode;
  logic [23:0] address;
  logic [7:0]  page [256];
  int          page_bytes;
  logic [7:0]  shift_out;
  bit          sending;
  int unsigned read_address;
  int          id_index;
  bit          write_enable;
  realtime     busy_until;
  realtime     last_rise;
  realtime     select_time;
  realtime     mosi_change;

  // ==========================================================================
  // Errors and backdoor
  // ==========================================================================
  function automatic void fail(input string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 20)
      $display("[%0t] spi_flash_model: ERROR %s", $realtime, message);
  endfunction

  function automatic logic [7:0] peek(input int unsigned byte_address);
    return memory.exists(byte_address) ? memory[byte_address] : 8'hFF;
  endfunction

  function automatic void poke(input int unsigned byte_address, input logic [7:0] value);
    memory[byte_address] = value;
  endfunction

  function automatic void erase(input int unsigned first, input int unsigned bytes);
    for (int unsigned i = first; i < first + bytes; i++)
      if (memory.exists(i))
        memory.delete(i);
  endfunction

  function automatic bit busy();
    return $realtime < busy_until;
  endfunction

  function automatic bit protected_range(input int unsigned first, input int unsigned bytes);
    int unsigned last;
    last = first + bytes - 1;
    return (last >= 32'h40_0000 && first <= 32'h7F_FFFF) || last >= 32'hFF_0000;
  endfunction

  initial begin
    errors            = 0;
    commands          = 0;
    erases            = 0;
    programs          = 0;
    sector0_erased_at = 0;
    write_enable      = 0;
    busy_until        = 0;
    sending           = 0;
    miso              = 1'b1;
    last_rise         = -1.0e9;
    mosi_change       = 0;
  end

  // ==========================================================================
  // Bus
  // ==========================================================================
  always @(mosi)
    mosi_change = $realtime;

  always @(negedge cs_n) begin
    if (sck)
      fail("select with SCK high, mode 0 needs SCK low");
    select_time = $realtime;
    bit_count   = 0;
    byte_count  = 0;
    page_bytes  = 0;
    sending     = 0;
  end

  always @(posedge sck)
    if (!cs_n) begin
      if ($realtime - last_rise < T_SCK_PERIOD - 0.001)
        fail($sformatf("SCK period %.1f ns", $realtime - last_rise));
      if ($realtime - select_time < T_CS_SETUP)
        fail("select setup");
      if ($realtime - mosi_change < T_DATA_SETUP)
        fail("MOSI setup");
      last_rise = $realtime;
      shift_in  = {shift_in[6:0], mosi};
      bit_count++;
      if (bit_count == 8) begin
        bit_count = 0;
        take_byte(shift_in);
        byte_count++;
      end
    end

  always @(negedge sck)
    if (!cs_n && sending) begin
      miso <= #(T_CLQV) shift_out[7];
      shift_out = {shift_out[6:0], 1'b0};
      if (bit_count == 7)
        shift_out = next_out_byte();
    end

  function automatic logic [7:0] next_out_byte();
    logic [7:0] value;
    case (opcode)
      OP_READ: begin
        value        = peek(read_address % SIZE_BYTES);
        read_address = read_address + 1;
      end
      OP_READ_STATUS:
        value = {6'd0, write_enable, busy()};
      default: begin
        value    = 8'(JEDEC_ID >> (8 * (2 - (id_index % 3))));
        id_index = id_index + 1;
      end
    endcase
    return value;
  endfunction

  function automatic void take_byte(input logic [7:0] value);
    if (byte_count == 0) begin
      opcode = value;
      commands++;
      if (busy() && value != OP_READ_STATUS)
        fail($sformatf("opcode %02h while an erase or program runs", value));
      case (value)
        OP_READ_STATUS, OP_READ_ID: begin
          id_index  = 0;
          sending   = 1;
          shift_out = next_out_byte();
        end
        OP_READ, OP_WRITE_EN, OP_PROGRAM, OP_SECTOR, OP_BLOCK: ;
        default:
          fail($sformatf("opcode %02h must never reach the flash", value));
      endcase
    end else if (byte_count <= 3) begin
      address = {address[15:0], value};
      if (byte_count == 3 && opcode == OP_READ) begin
        read_address = int'(address);
        sending      = 1;
        shift_out    = next_out_byte();
      end
    end else if (opcode == OP_PROGRAM && page_bytes < 256) begin
      page[page_bytes] = value;
      page_bytes++;
    end
  endfunction

  // A command takes effect when the flash is deselected
  always @(posedge cs_n) begin
    if (!busy())
      case (opcode)
        OP_WRITE_EN:
          if (byte_count == 1)
            write_enable = 1;
        OP_PROGRAM:
          if (byte_count >= 5 && write_enable) begin
            programs++;
            if (protected_range({address[23:8], 8'h00}, 256))
              fail($sformatf("program in a protected range at %06h", address));
            for (int i = 0; i < page_bytes; i++) begin
              int unsigned target;
              target = {address[23:8], 8'(address[7:0] + i)};
              memory[target] = peek(target) & page[i];
            end
            write_enable = 0;
            busy_until   = $realtime + T_PAGE_PROGRAM;
          end
        OP_SECTOR, OP_BLOCK:
          if (byte_count == 4 && write_enable) begin
            int unsigned first;
            int unsigned bytes;
            erases++;
            bytes = (opcode == OP_SECTOR) ? 4096 : 65536;
            first = int'(address) & ~(bytes - 1);
            if (protected_range(first, bytes))
              fail($sformatf("erase in a protected range at %06h", first));
            erase(first, bytes);
            write_enable = 0;
            busy_until   = $realtime + ((opcode == OP_SECTOR) ? T_SECTOR_ERASE : T_BLOCK_ERASE);
            if (first == 0)
              sector0_erased_at = busy_until;
          end
        default: ;
      endcase
    if (bit_count != 0)
      fail("deselect in the middle of a byte");
    opcode  = 8'h00;
    sending = 0;
  end

endmodule
