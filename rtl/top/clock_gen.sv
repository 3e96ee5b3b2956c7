// ============================================================================
// clock_gen.sv : reference buffer and the two PLLs
// ============================================================================

module clock_gen (
  input  logic ref_clk_25,

  output logic clk_ref,
  output logic pll_link_250,
  output logic clk_port_tx,
  output logic clk_port_tx90,
  output logic clk_core,
  output logic pll_a_lock,
  output logic clk_sdram,
  output logic clk_sdram_shift,
  output logic pll_b_lock
);

  logic pll_a_feedback;
  logic pll_b_feedback;

  // Fabric and PLL B take the reference through their own buffer. PLL A
  // keeps the dedicated input path, which nextpnr gives up once the pin net
  // itself also feeds fabric clocks.
  DCCA ref_buffer (.CLKI(ref_clk_25), .CE(1'b1), .CLKO(clk_ref));

  // ==========================================================================
  // PLL A, lower left, VCO 750 MHz
  // ==========================================================================
  // CLKOP 250 MHz, CLKOS 125 MHz, CLKOS2 125 MHz 2.0 ns later, CLKOS3 75 MHz
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (10),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"), .CLKOP_DIV  (3),  .CLKOP_CPHASE  (2), .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"), .CLKOS_DIV  (6),  .CLKOS_CPHASE  (5), .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"), .CLKOS2_DIV (6),  .CLKOS2_CPHASE (6), .CLKOS2_FPHASE (4),
    .CLKOS3_ENABLE ("ENABLED"), .CLKOS3_DIV (10), .CLKOS3_CPHASE (9), .CLKOS3_FPHASE (0)
  ) pll_a (
    .CLKI         (ref_clk_25),
    .CLKFB        (pll_a_feedback),
    .CLKINTFB     (pll_a_feedback),
    .CLKOP        (pll_link_250),
    .CLKOS        (clk_port_tx),
    .CLKOS2       (clk_port_tx90),
    .CLKOS3       (clk_core),
    .LOCK         (pll_a_lock),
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

  // ==========================================================================
  // PLL B, lower right, VCO 800 MHz
  // ==========================================================================
  // CLKOP 100 MHz, CLKOS 100 MHz 7.03 ns later for the SDRAM clock pin
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("INT_OP"),
    .CLKOP_ENABLE  ("ENABLED"), .CLKOP_DIV  (8),  .CLKOP_CPHASE  (7),  .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"), .CLKOS_DIV  (8),  .CLKOS_CPHASE  (12), .CLKOS_FPHASE  (5)
  ) pll_b (
    .CLKI         (clk_ref),
    .CLKFB        (pll_b_feedback),
    .CLKINTFB     (pll_b_feedback),
    .CLKOP        (clk_sdram),
    .CLKOS        (clk_sdram_shift),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_lock),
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

endmodule
