// ============================================================================
// context_ram.sv : one context word per way, 1,024 x 72
// ============================================================================

module context_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [9:0]  write_slot,
  input  logic [71:0] write_data,
  input  logic        read_enable,
  input  logic [9:0]  read_slot,
  output logic [71:0] read_data
);

  // A read of a row in the cycle it is written may return either value. The
  // pipeline never uses such a read, so no collision logic is built.
  (* no_rw_check *) logic [71:0] memory [1024];

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_slot] <= write_data;

  always_ff @(posedge clk)
    if (read_enable)
      read_data <= memory[read_slot];

endmodule
