// ============================================================================
// pin_check_top.sv : ie_top pin and clock fixture for the pack check
// ============================================================================

module ie_top (
  input  logic        ref_clk_25,
  input  logic        board_reset_n,

  // RGMII, port p on bits [4p+3:4p]
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic [3:0]  phy_reset_n,

  // host link
  output logic [11:0] link_tx,
  output logic        link_tx_clk,
  input  logic [11:0] link_rx,
  input  logic        link_rx_clk,

  // SDR SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reconfig_n
);

  // ==========================================================================
  // Clock generation
  // ==========================================================================

  logic clk_core, clk_port_tx, clk_port_tx90;
  logic eclk_link_tx, clk_link_tx, eclk_link_rx, clk_link_rx;
  logic clk_sdram, clk_sdram_shift;
  logic pll_a_clkop, pll_a_feedback, pll_a_lock;
  logic clk_ref;
  logic pll_b_feedback, pll_b_lock;

  // Reference for fabric and PLL B through its own buffer. PLL A alone keeps
  // the dedicated input path, which nextpnr gives up once the pin net itself
  // feeds fabric clocks.
  DCCA ref_buffer (.CLKI(ref_clk_25), .CE(1'b1), .CLKO(clk_ref));

  // PLL A, lower left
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
    .CLKOP        (pll_a_clkop),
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

  // PLL B, lower right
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

  // link transmit edge clock, left side
  ECLKSYNCB link_tx_sync (.ECLKI(pll_a_clkop), .STOP(1'b0), .ECLKO(eclk_link_tx));
  CLKDIVF #(.DIV("2.0")) link_tx_divider (
    .CLKI(eclk_link_tx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link_tx)
  );

  // link receive edge clock, right side
  ECLKSYNCB link_rx_sync (.ECLKI(link_rx_clk), .STOP(1'b0), .ECLKO(eclk_link_rx));
  CLKDIVF #(.DIV("2.0")) link_rx_divider (
    .CLKI(eclk_link_rx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_link_rx)
  );

  // ==========================================================================
  // Domain resets
  // ==========================================================================

  logic pll_a_ready, pll_b_ready;
  logic core_reset, port_tx_reset, link_tx_reset, link_rx_reset, sdram_reset;
  logic [3:0] port_rx_reset;
  logic [4:0] ref_count;

  // reference-clock domain, cleared by the board reset only
  always_ff @(posedge clk_ref or negedge board_reset_n)
    if (!board_reset_n)       ref_count <= '0;
    else if (ref_count != '1) ref_count <= ref_count + 1'b1;

  assign pll_a_ready = (ref_count == '1) & pll_a_lock;
  assign pll_b_ready = (ref_count == '1) & pll_b_lock;

  pin_check_reset core_reset_sync    (.clk(clk_core),     .ready(pll_a_ready), .reset(core_reset));
  pin_check_reset port_tx_reset_sync (.clk(clk_port_tx),  .ready(pll_a_ready), .reset(port_tx_reset));
  pin_check_reset link_tx_reset_sync (.clk(clk_link_tx),  .ready(pll_a_ready), .reset(link_tx_reset));
  pin_check_reset link_rx_reset_sync (.clk(clk_link_rx),  .ready(pll_a_ready), .reset(link_rx_reset));
  pin_check_reset sdram_reset_sync   (.clk(clk_sdram),    .ready(pll_b_ready), .reset(sdram_reset));

  // ==========================================================================
  // RGMII
  // ==========================================================================

  logic [4:0]  port_rx_sum [4];
  logic [4:0]  port_rx_seen [4];
  logic [15:0] port_pattern;

  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [9:0] rx_pair;
    logic [1:0] seen_sync;

    pin_check_reset rx_reset_sync (.clk(rgmii_rxc[port]), .ready(pll_a_ready), .reset(port_rx_reset[port]));

    // receive capture
    IDDRX1F rx_ctl_in (.D(rgmii_rx_ctl[port]), .SCLK(rgmii_rxc[port]), .RST(port_rx_reset[port]),
                       .Q0(rx_pair[0]), .Q1(rx_pair[1]));
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rxd
      IDDRX1F rxd_in (.D(rgmii_rxd[4*port+bit_index]), .SCLK(rgmii_rxc[port]), .RST(port_rx_reset[port]),
                      .Q0(rx_pair[2*bit_index+2]), .Q1(rx_pair[2*bit_index+3]));
    end

    always_ff @(posedge rgmii_rxc[port] or posedge port_rx_reset[port])
      if (port_rx_reset[port]) port_rx_sum[port] <= '0;
      else                     port_rx_sum[port] <= port_rx_sum[port] ^ rx_pair[9:5] ^ rx_pair[4:0];

    // into clk_port_tx
    always_ff @(posedge clk_port_tx) port_rx_seen[port] <= port_rx_sum[port];

    // transmit launch
    ODDRX1F tx_ctl_out (.SCLK(clk_port_tx), .RST(port_tx_reset),
                        .D0(port_pattern[port]), .D1(port_rx_seen[port][0]), .Q(rgmii_tx_ctl[port]));
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_txd
      ODDRX1F txd_out (.SCLK(clk_port_tx), .RST(port_tx_reset),
                       .D0(port_pattern[4*port+bit_index]), .D1(port_rx_seen[port][bit_index+1]),
                       .Q(rgmii_txd[4*port+bit_index]));
    end

    // forwarded transmit clock, 90 degrees after the data
    ODDRX1F txc_out (.SCLK(clk_port_tx90), .RST(port_tx_reset), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc[port]));
  end

  always_ff @(posedge clk_port_tx or posedge port_tx_reset)
    if (port_tx_reset) port_pattern <= 16'h0001;
    else               port_pattern <= {port_pattern[14:0], port_pattern[15] ^ port_pattern[13]};

  // ==========================================================================
  // PHY management and resets
  // ==========================================================================

  logic [5:0] mdio_count;
  logic       mdio_drive, mdio_out, mdio_in;

  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;
  assign phy_mdc  = mdio_count[5];

  always_ff @(posedge clk_core or posedge core_reset)
    if (core_reset) begin
      mdio_count  <= '0;
      mdio_drive  <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_in     <= 1'b1;
      phy_reset_n <= '0;
    end else begin
      mdio_count  <= mdio_count + 1'b1;
      mdio_drive  <= mdio_count[5:4] != 2'b11;
      mdio_out    <= mdio_in ^ mdio_count[3];
      mdio_in     <= phy_mdio;
      phy_reset_n <= '1;
    end

  // ==========================================================================
  // Host link transmit
  // ==========================================================================

  logic [15:0] link_tx_pattern;
  logic [11:0] link_rx_seen;

  always_ff @(posedge clk_link_tx or posedge link_tx_reset)
    if (link_tx_reset) link_tx_pattern <= 16'h0001;
    else               link_tx_pattern <= {link_tx_pattern[14:0], link_tx_pattern[15] ^ link_tx_pattern[12]};

  for (genvar lane = 0; lane < 12; lane++) begin : g_tx_lane
    ODDRX2F lane_out (
      .SCLK(clk_link_tx), .ECLK(eclk_link_tx), .RST(link_tx_reset),
      .D0(link_tx_pattern[lane]), .D1(link_tx_pattern[lane+1]),
      .D2(link_tx_pattern[lane+2]), .D3(link_tx_pattern[lane+3] ^ link_rx_seen[lane]),
      .Q(link_tx[lane])
    );
  end

  ODDRX2F clock_out (
    .SCLK(clk_link_tx), .ECLK(eclk_link_tx), .RST(link_tx_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(link_tx_clk)
  );

  // ==========================================================================
  // Host link receive
  // ==========================================================================

  logic [11:0] link_rx_delayed, link_rx_limit, link_rx_sum;
  logic [6:0]  tap_count;
  logic        tap_move;

  always_ff @(posedge clk_link_rx or posedge link_rx_reset)
    if (link_rx_reset) begin
      tap_count <= '0;
      tap_move  <= 1'b0;
    end else begin
      tap_count <= tap_count + 1'b1;
      tap_move  <= tap_count == '1;
    end

  for (genvar lane = 0; lane < 12; lane++) begin : g_rx_lane
    logic [3:0] word;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) lane_delay (
      .A(link_rx[lane]), .LOADN(~link_rx_reset), .MOVE(tap_move), .DIRECTION(1'b0),
      .Z(link_rx_delayed[lane]), .CFLAG(link_rx_limit[lane])
    );
    IDDRX2F lane_in (
      .D(link_rx_delayed[lane]), .SCLK(clk_link_rx), .ECLK(eclk_link_rx), .RST(link_rx_reset),
      .ALIGNWD(1'b0), .Q0(word[0]), .Q1(word[1]), .Q2(word[2]), .Q3(word[3])
    );

    always_ff @(posedge clk_link_rx or posedge link_rx_reset)
      if (link_rx_reset) link_rx_sum[lane] <= 1'b0;
      else               link_rx_sum[lane] <= link_rx_sum[lane] ^ (^word) ^ link_rx_limit[lane];
  end

  // into clk_link_tx
  always_ff @(posedge clk_link_tx) link_rx_seen <= link_rx_sum;

  // ==========================================================================
  // SDRAM
  // ==========================================================================

  logic [15:0] sdram_out, sdram_in;
  logic        sdram_drive;
  logic [3:0]  sdram_step;

  assign sdram_dq = sdram_drive ? sdram_out : 16'bz;

  // forwarded clock from the shifted copy
  ODDRX1F sdram_clock_out (.SCLK(clk_sdram_shift), .RST(sdram_reset), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  always_ff @(posedge clk_sdram or posedge sdram_reset)
    if (sdram_reset) begin
      sdram_step  <= '0;
      sdram_cke   <= 1'b0;
      sdram_cs_n  <= 1'b1;
      sdram_ras_n <= 1'b1;
      sdram_cas_n <= 1'b1;
      sdram_we_n  <= 1'b1;
      sdram_a     <= '0;
      sdram_ba    <= '0;
      sdram_dqm   <= '1;
      sdram_drive <= 1'b0;
      sdram_out   <= '0;
      sdram_in    <= '0;
    end else begin
      sdram_step  <= sdram_step + 1'b1;
      sdram_cke   <= 1'b1;
      sdram_cs_n  <= sdram_step[0];
      sdram_ras_n <= sdram_step[1];
      sdram_cas_n <= sdram_step[2];
      sdram_we_n  <= sdram_step[3];
      sdram_a     <= {sdram_in[12:4], sdram_step};
      sdram_ba    <= sdram_in[14:13];
      sdram_dqm   <= {2{sdram_step == 4'hf}};
      sdram_drive <= sdram_step[3];
      sdram_out   <= sdram_in + 1'b1;
      sdram_in    <= sdram_dq;
    end

  // ==========================================================================
  // Configuration flash and reconfiguration
  // ==========================================================================

  logic [1:0] flash_phase;
  logic       flash_sck, flash_data;

  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  always_ff @(posedge clk_core or posedge core_reset)
    if (core_reset) begin
      flash_phase <= '0;
      flash_sck   <= 1'b0;
      flash_cs_n  <= 1'b1;
      flash_mosi  <= 1'b0;
      flash_data  <= 1'b0;
    end else begin
      flash_phase <= flash_phase + 1'b1;
      flash_sck   <= flash_phase[1];
      flash_cs_n  <= 1'b0;
      if (flash_phase == 2'd0) flash_mosi <= flash_data;
      if (flash_phase == 2'd3) flash_data <= flash_miso;
    end

  // released, the LPF makes the pin open-drain
  assign reconfig_n = 1'b1;

endmodule

// ============================================================================
// Reset synchronizer of the fixture
// ============================================================================

module pin_check_reset (
  input  logic clk,
  input  logic ready,
  output logic reset
);
  logic [1:0] stage;

  always_ff @(posedge clk or negedge ready)
    if (!ready) stage <= 2'b11;
    else        stage <= {stage[0], 1'b0};

  assign reset = stage[1];
endmodule
