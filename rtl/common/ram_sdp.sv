// ============================================================================
// ram_sdp.sv : simple dual-port RAM, registered read
// ============================================================================
// A read of the address that is written in the same cycle returns undefined
// data, as the block RAM's two ports do. Yosys would otherwise build a
// collision bypass around every block RAM: a register on each data bit for
// the written word, a multiplexer after the RAM and an address comparator,
// all enabled by the read enable. The users of this RAM never consume such a
// read (see the unit that instantiates it), so no bypass is built.
//
// In simulation a colliding read returns the inverted stored word, so that a
// read a user does consume shows up as wrong data in its bench. SAME_CLOCK = 0
// marks a RAM whose ports run on unrelated clocks, where a same-cycle
// comparison means nothing; its users keep the two addresses apart by their
// own pointers.

module ram_sdp #(
  parameter int WIDTH      = 64,
  parameter int DEPTH      = 512,
  parameter bit SAME_CLOCK = 1'b1
) (
  input  logic                     write_clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  // Block RAM even when shallow. Synthesis would otherwise map a small depth
  // to LUT RAM at about six LUT sites per 64 bits.
  (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // The write data passes a gate with the write enable, so a register placed
  // beside the block RAM reaches the data pins through a LUT and not over one
  // short wire, which failed the hold check against the assumed clock skew.
  // The gate changes no written word.
  logic [WIDTH-1:0] write_word;

  assign write_word = write_data & {WIDTH{write_enable}};

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_addr] <= write_word;

`ifdef SYNTHESIS
  always_ff @(posedge read_clk)
    if (read_enable)
      read_data <= memory[read_addr];
`else
  always_ff @(posedge read_clk)
    if (read_enable) begin
      if (SAME_CLOCK && write_enable && write_addr == read_addr)
        read_data <= ~memory[read_addr];
      else
        read_data <= memory[read_addr];
    end
`endif

endmodule
