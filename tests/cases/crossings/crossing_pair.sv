// ============================================================================
// crossing_pair.sv : two-clock design for the crossing check
// ============================================================================

module crossing_pair (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic reset_n,
  output logic fast_out,
  output logic slow_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic rst_fast;
  logic rst_slow;

  reset_sync u_fast_reset (.clk(clk_fast), .rst_async(!reset_n), .rst(rst_fast));
  reset_sync u_slow_reset (.clk(clk_slow), .rst_async(!reset_n), .rst(rst_slow));

  // ==========================================================================
  // Slow side source
  // ==========================================================================
  logic [15:0] pattern;
  logic        push;
  logic        full;
  logic        strobe;

  always_ff @(posedge clk_slow or posedge rst_slow)
    if (rst_slow)
      pattern <= 16'h1;
    else
      pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};

  assign push   = pattern[0] && !full;
  assign strobe = pattern[3] && pattern[7];

  // ==========================================================================
  // Crossings, slow to fast
  // ==========================================================================
  logic [7:0] pop_data;
  logic       empty;
  logic       strobe_fast;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(8), .DEPTH(16)) u_fifo (
    .write_clk   (clk_slow),
    .write_rst   (rst_slow),
    .push        (push),
    .push_data   (pattern[15:8]),
    .full        (full),
    .write_level (),
    .read_clk    (clk_fast),
    .read_rst    (rst_fast),
    .pop         (!empty),
    .pop_data    (pop_data),
    .empty       (empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  pulse_sync u_strobe (
    .src_clk   (clk_slow),
    .src_rst   (rst_slow),
    .src_pulse (strobe),
    .dst_clk   (clk_fast),
    .dst_rst   (rst_fast),
    .dst_pulse (strobe_fast)
  );

  // ==========================================================================
  // PLL lock into the slow side
  // ==========================================================================
  // The PLL runs from the slow clock and only its LOCK output is used
  logic pll_feedback;
  logic pll_lock;
  logic lock_slow;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .FEEDBK_PATH  ("INT_OP"),
    .CLKOP_ENABLE ("ENABLED"), .CLKOP_DIV (8), .CLKOP_CPHASE (7), .CLKOP_FPHASE (0)
  ) u_pll (
    .CLKI         (clk_slow),
    .CLKFB        (pll_feedback),
    .CLKINTFB     (pll_feedback),
    .CLKOP        (),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .INTLOCK      (),
    .REFCLK       ()
  );

  sync_bits u_lock (.clk(clk_slow), .rst(rst_slow), .in(pll_lock), .out(lock_slow));

  // ==========================================================================
  // Fast side sink, and a level back to the slow side
  // ==========================================================================
  logic [7:0] sum;
  logic       parity_fast;
  logic       parity_slow;

  always_ff @(posedge clk_fast or posedge rst_fast)
    if (rst_fast) begin
      sum         <= '0;
      parity_fast <= 1'b0;
    end else begin
      if (!empty)
        sum <= sum + pop_data;
      parity_fast <= ^sum ^ strobe_fast;
    end

  sync_bits u_parity (.clk(clk_slow), .rst(rst_slow), .in(parity_fast), .out(parity_slow));

  assign fast_out = parity_fast;

`ifdef UNSYNCHRONIZED
  // The slow side samples the fast sum directly, without a synchronizer
  logic raw_slow;

  always_ff @(posedge clk_slow)
    raw_slow <= ^sum;

  assign slow_out = parity_slow ^ lock_slow ^ raw_slow;
`else
  assign slow_out = parity_slow ^ lock_slow;
`endif

endmodule
