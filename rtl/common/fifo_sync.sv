// ============================================================================
// fifo_sync.sv : single-clock FIFO, first-word fall-through
// ============================================================================

module fifo_sync #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   full,
  input  logic                   pop,
  output logic [WIDTH-1:0]       pop_data,
  output logic                   empty,
  output logic [$clog2(DEPTH):0] level
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] memory [DEPTH];
  logic [AW:0]      write_ptr;
  logic [AW:0]      read_ptr;

  assign level    = write_ptr - read_ptr;
  assign full     = level == DEPTH[AW:0];
  assign empty    = write_ptr == read_ptr;
  assign pop_data = memory[read_ptr[AW-1:0]];

  always_ff @(posedge clk)
    if (push && !full)
      memory[write_ptr[AW-1:0]] <= push_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && !full)
        write_ptr <= write_ptr + 1'b1;
      if (pop && !empty)
        read_ptr <= read_ptr + 1'b1;
    end

endmodule
