// ============================================================================
// cache_ram.sv : page-list cache RAM, registered read
// ============================================================================

module cache_ram #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 256
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  // A read of the address written in the same cycle returns undefined data.
  // The resolver discards every such read, so the collision bypass that Yosys
  // adds by default is turned off here.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  // Write data gated with the write enable, for hold (see ram_sdp.sv)
  logic [WIDTH-1:0] write_word;

  assign write_word = write_data & {WIDTH{write_enable}};

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_addr] <= write_word;

`ifdef SYNTHESIS
  always_ff @(posedge clk)
    read_data <= memory[read_addr];
`else
  // Simulation returns the neighbouring word on a collision, which for a tag
  // is often a valid line of the same slot, so a read that the resolver
  // fails to discard shows up in the testbench.
  always_ff @(posedge clk)
    if (write_enable && write_addr == read_addr)
      read_data <= memory[read_addr ^ 1];
    else
      read_data <= memory[read_addr];
`endif

endmodule
