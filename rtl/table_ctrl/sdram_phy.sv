// ============================================================================
// sdram_phy.sv : SDRAM I/O registers and forwarded clock
// ============================================================================

// Every output and input register sits in its I/O cell on clk_sdram. The SDRAM clock is forwarded from clk_sdram_shift, which lags
// clk_sdram, so the SDRAM samples late in each command window and a read
// word returns in time for a clk_sdram edge. The I/O registers carry no
// reset because an I/O cell shares one reset among its registers; they
// follow the sequencer's reset values one cycle later.
module sdram_phy (
  input  logic        clk,
  input  logic        clk_shift,

  // from the sequencer
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [12:0] a,
  input  logic [1:0]  ba,
  input  logic [1:0]  dqm,
  input  logic [15:0] dq_out,
  input  logic        dq_drive,
  output logic [15:0] dq_in,

  // pins
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq
);

  // ==========================================================================
  // Forwarded clock
  // ==========================================================================
  ODDRX1F u_clock (
    .SCLK (clk_shift),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // ==========================================================================
  // Command and address
  // ==========================================================================
  (* syn_useioff *) logic        cke_q;
  (* syn_useioff *) logic        cs_n_q;
  (* syn_useioff *) logic        ras_n_q;
  (* syn_useioff *) logic        cas_n_q;
  (* syn_useioff *) logic        we_n_q;
  (* syn_useioff *) logic [12:0] a_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [1:0]  dqm_q;

  always_ff @(posedge clk) begin
    cke_q   <= cke;
    cs_n_q  <= cs_n;
    ras_n_q <= ras_n;
    cas_n_q <= cas_n;
    we_n_q  <= we_n;
    a_q     <= a;
    ba_q    <= ba;
    dqm_q   <= dqm;
  end

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cs_n_q;
  assign sdram_ras_n = ras_n_q;
  assign sdram_cas_n = cas_n_q;
  assign sdram_we_n  = we_n_q;
  assign sdram_a     = a_q;
  assign sdram_ba    = ba_q;
  assign sdram_dqm   = dqm_q;

  // ==========================================================================
  // Data
  // ==========================================================================
  // The output enable is one fabric register for all sixteen pins, because
  // synthesis merges identical per-pin copies and an I/O cell cannot share
  // its enable register. The bus turnaround leaves a cycle for its route.
  (* syn_useioff *) logic [15:0] dq_out_q;
  (* syn_useioff *) logic [15:0] dq_in_q;
  logic                          dq_release;
  logic [15:0]                   dq_from_pin;

  always_ff @(posedge clk) begin
    dq_out_q   <= dq_out;
    dq_release <= !dq_drive;
    dq_in_q    <= dq_from_pin;
  end

  assign sdram_dq    = dq_release ? 16'bz : dq_out_q;
  assign dq_from_pin = sdram_dq;

  assign dq_in = dq_in_q;

endmodule
