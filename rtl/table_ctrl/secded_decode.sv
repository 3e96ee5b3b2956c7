// ============================================================================
// secded_decode.sv : two-stage SECDED check and correction
// ============================================================================

module secded_decode (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_check,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_corrected,
  output logic        out_uncorrectable
);

  // Codeword position of each data bit, powers of two skipped
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions;
    int               index;
    positions = '0;
    index     = 0;
    for (int position = 3; position < 72; position++)
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITIONS = data_positions();

  // ==========================================================================
  // Stage 1: syndrome and overall parity
  // ==========================================================================
  logic [7:0]  expected;
  logic        stage1_valid;
  logic [63:0] stage1_data;
  logic [6:0]  syndrome;
  logic        odd;

  secded_encode u_encode (
    .data  (in_data),
    .check (expected)
  );

  // Only the seven Hamming bits of the expected code are compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_overall;
  assign unused_overall = expected[7];
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;

  always_ff @(posedge clk) begin
    stage1_data <= in_data;
    syndrome    <= expected[6:0] ^ in_check[6:0];
    odd         <= ^{in_data, in_check};
  end

  // ==========================================================================
  // Stage 2: correction
  // ==========================================================================
  logic [63:0] flip;
  logic        single;
  logic        beyond;

  assign single = odd && syndrome != 7'd0;
  assign beyond = syndrome > 7'd71;

  always_comb
    for (int i = 0; i < 64; i++)
      flip[i] = single && syndrome == POSITIONS[i];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= stage1_valid;

  // An odd error count with a syndrome beyond position 71 means three or more
  // flipped bits, so it is reported as uncorrectable like a double error.
  always_ff @(posedge clk) begin
    out_data          <= stage1_data ^ flip;
    out_corrected     <= odd && !beyond;
    out_uncorrectable <= (!odd && syndrome != 7'd0) || (odd && beyond);
  end

endmodule
