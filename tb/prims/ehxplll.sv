// ============================================================================
// ehxplll.sv : ECP5 PLL model with internal or output feedback
// ============================================================================
`timescale 1ps / 1ps

// The VCO runs on a grid of ticks re-anchored at every phase detector edge,
// so every output keeps its exact ratio to the reference and to the others.
// When the reference stops the VCO free-runs at its last rate and LOCK falls.
// Text parameters are untyped, because Icarus cannot compare string
// parameters of unequal length.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter        CLKOP_ENABLE     = "ENABLED",
  parameter        CLKOS_ENABLE     = "DISABLED",
  parameter        CLKOS2_ENABLE    = "DISABLED",
  parameter        CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter        FEEDBK_PATH      = "CLKOP",
  parameter        CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter        CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter        OUTDIVIDER_MUXA  = "DIVA",
  parameter        OUTDIVIDER_MUXB  = "DIVB",
  parameter        OUTDIVIDER_MUXC  = "DIVC",
  parameter        OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter        STDBY_ENABLE     = "DISABLED",
  parameter        REFIN_RESET      = "DISABLED",
  parameter        SYNC_ENABLE      = "DISABLED",
  parameter        INT_LOCK_STICKY  = "ENABLED",
  parameter        DPHASE_SOURCE    = "DISABLED",
  parameter        PLLRST_ENA       = "DISABLED",
  parameter        INTFB_WAKE       = "DISABLED",
  parameter        ICP_CURRENT      = "",
  parameter        LPF_RESISTOR     = "",
  parameter        MFG_ENABLE_FILTEROPAMP = "",
  parameter        MFG_GMCREF_SEL   = "",
  parameter real   LOCK_TIME        = 5.0e6,
  parameter real   LOCK_TOLERANCE   = 1.0e-3
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Per-output settings, as functions because Icarus has no array parameters
  function automatic int divider(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic int coarse_phase(input int index);
    case (index)
      0:       return CLKOP_CPHASE;
      1:       return CLKOS_CPHASE;
      2:       return CLKOS2_CPHASE;
      default: return CLKOS3_CPHASE;
    endcase
  endfunction

  function automatic int fine_phase(input int index);
    case (index)
      0:       return CLKOP_FPHASE;
      1:       return CLKOS_FPHASE;
      2:       return CLKOS2_FPHASE;
      default: return CLKOS3_FPHASE;
    endcase
  endfunction

  localparam bit ENABLE_OP  = CLKOP_ENABLE == "ENABLED";
  localparam bit ENABLE_OS  = CLKOS_ENABLE == "ENABLED";
  localparam bit ENABLE_OS2 = CLKOS2_ENABLE == "ENABLED";
  localparam bit ENABLE_OS3 = CLKOS3_ENABLE == "ENABLED";

  localparam int FEEDBACK_INDEX = (FEEDBK_PATH == "INT_OS"  || FEEDBK_PATH == "CLKOS")  ? 1 :
                                  (FEEDBK_PATH == "INT_OS2" || FEEDBK_PATH == "CLKOS2") ? 2 :
                                  (FEEDBK_PATH == "INT_OS3" || FEEDBK_PATH == "CLKOS3") ? 3 : 0;
  localparam int TICKS_PER_PFD  = CLKFB_DIV * divider(FEEDBACK_INDEX);

  // ==========================================================================
  // Phase detector edges
  // ==========================================================================
  logic    halted;
  bit      running;
  real     anchor_time;
  real     anchor_tick;
  real     vco_period;
  real     last_interval;
  realtime lock_start;
  int      reference_count;
  int      epoch;
  bit      have_anchor;
  logic    locked;

  // The testbench can hold LOCK at lock_level while lock_held is set
  bit      lock_held;
  bit      lock_level;

  assign halted = RST | (STDBY & (STDBY_ENABLE == "ENABLED"));

  initial begin
    if (FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "CLKOP" && FEEDBACK_INDEX == 0)
      $fatal(1, "EHXPLLL %m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    running         = 1'b0;
    have_anchor     = 1'b0;
    reference_count = 0;
    epoch           = 0;
    vco_period      = 0.0;
    last_interval   = 0.0;
    locked          = 1'b0;
  end

  always @(posedge CLKI or posedge halted) begin
    if (halted) begin
      running         = 1'b0;
      have_anchor     = 1'b0;
      reference_count = 0;
      locked          = 1'b0;
      epoch++;
    end else begin
      reference_count++;
      if (reference_count % CLKI_DIV == 0)
        phase_detector_edge($realtime);
    end
  end

  function automatic void phase_detector_edge(input real now);
    real interval;
    if (!have_anchor) begin
      anchor_time = now;
      anchor_tick = 0.0;
      have_anchor = 1'b1;
      return;
    end
    interval = now - anchor_time;

    // A reference that comes back after a stop lands on the nearest tick
    if (running && interval > 1.5 * last_interval) begin
      anchor_tick = anchor_tick + $floor((now - anchor_time) / vco_period + 0.5);
      anchor_time = now;
      lock_start  = now;
      locked      = 1'b0;
      return;
    end

    if (last_interval > 0.0 && (interval - last_interval > LOCK_TOLERANCE * last_interval ||
                                last_interval - interval > LOCK_TOLERANCE * last_interval)) begin
      lock_start = now;
      locked     = 1'b0;
    end
    last_interval = interval;
    vco_period    = interval / TICKS_PER_PFD;
    anchor_tick   = anchor_tick + TICKS_PER_PFD;
    anchor_time   = now;
    if (!running) begin
      running    = 1'b1;
      lock_start = now;
    end
    if (!locked && now - lock_start >= LOCK_TIME)
      locked = 1'b1;
  endfunction

  // Lock is lost when no phase detector edge comes for twice its interval
  initial begin : reference_watch
    forever begin
      if (running && last_interval > 0.0) begin
        #(last_interval / 2.0);
        if (running && $realtime - anchor_time > 2.0 * last_interval)
          locked = 1'b0;
      end else
        @(posedge running);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  function automatic real tick_time(input real tick);
    return anchor_time + (tick - anchor_tick) * vco_period;
  endfunction

  function automatic real phase_ticks(input int index);
    real offset;
    offset = real'(coarse_phase(index) - (divider(index) - 1)) + real'(fine_phase(index)) / 8.0;
    return offset;
  endfunction

  logic [3:0] output_clock;

  for (genvar index = 0; index < 4; index++) begin : g_output
    initial begin : generator
      real first;
      real rise;
      real now_tick;
      int  my_epoch;
      output_clock[index] = 1'b0;
      forever begin
        if (!running) @(posedge running);
        my_epoch = epoch;
        first    = phase_ticks(index) - phase_ticks(FEEDBACK_INDEX);
        now_tick = anchor_tick + ($realtime - anchor_time) / vco_period;
        rise     = first + $ceil((now_tick - first) / divider(index)) * divider(index);
        while (running && epoch == my_epoch) begin
          if (tick_time(rise) > $realtime) #(tick_time(rise) - $realtime);
          if (!running || epoch != my_epoch) break;
          output_clock[index] = 1'b1;
          if (tick_time(rise + divider(index) / 2.0) > $realtime)
            #(tick_time(rise + divider(index) / 2.0) - $realtime);
          output_clock[index] = 1'b0;
          rise = rise + divider(index);
        end
        output_clock[index] = 1'b0;
      end
    end
  end

  assign CLKOP    = output_clock[0] & ENABLE_OP;
  assign CLKOS    = output_clock[1] & ENABLE_OS;
  assign CLKOS2   = output_clock[2] & ENABLE_OS2;
  assign CLKOS3   = output_clock[3] & ENABLE_OS3;
  assign CLKINTFB = output_clock[FEEDBACK_INDEX];
  assign LOCK     = lock_held ? lock_level : locked;
  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;

endmodule
