// ============================================================================
// reset_ctrl.sv : per-domain resets and the session counter
// ============================================================================

// Runs on the reference clock, which only the board reset clears. Each
// domain's reset request is stretched to 32 reference cycles, so a request
// that resets the logic that made it is never cut short.
module reset_ctrl #(
  parameter int DOMAINS = 8
) (
  input  logic               clk_ref,
  input  logic               board_reset_n,
  input  logic               pll_a_lock,
  input  logic               pll_b_lock,

  input  logic               clk_core,
  input  logic               rst_core_board,     // board and PLL reset of clk_core only
  input  logic [DOMAINS-1:0] request_core,       // pulses in clk_core
  input  logic               session_advance,    // pulse in clk_core

  output logic [DOMAINS-1:0] reset_async,        // to each domain's reset_sync
  output logic               board_reset_async,  // board and PLL only
  output logic               link_eclk_stop,
  output logic               link_divider_reset,
  output logic [15:0]        session_seed
);

  localparam int CORE  = 0;
  localparam int LINK  = 6;
  localparam int SDRAM = 7;

  typedef enum logic [1:0] {LINK_HOLD, LINK_DIVIDE, LINK_START, LINK_RUN} link_step_e;

  link_step_e link_step;
  logic [2:0] link_count;

  // ==========================================================================
  // Board reset
  // ==========================================================================
  (* keep *) logic rst_ref;  // keeps its name for the crossing table

  reset_sync u_ref_reset (
    .clk       (clk_ref),
    .rst_async (~board_reset_n),
    .rst       (rst_ref)
  );

  // ==========================================================================
  // PLL lock hold
  // ==========================================================================
  // A PLL counts as locked once LOCK has stayed high for 64 cycles, and the
  // count restarts at every fall. PLL A's count runs on for four more cycles
  // before the port and link domains are let go, so the core leaves reset
  // first. The held flags take the synchronized LOCK directly, so a fall
  // asserts the resets without waiting for the count to clear.
  logic       lock_a;
  logic       lock_b;
  logic [6:0] hold_a;
  logic [6:0] hold_b;
  logic       held_a_core;
  logic       held_a_ports;
  logic       held_b;

  sync_bits #(.WIDTH(2)) u_lock (
    .clk (clk_ref),
    .rst (rst_ref),
    .in  ({pll_b_lock, pll_a_lock}),
    .out ({lock_b, lock_a})
  );

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      hold_a <= '0;
      hold_b <= '0;
    end else begin
      if (!lock_a)
        hold_a <= '0;
      else if (!(hold_a[6] && hold_a[2]))
        hold_a <= hold_a + 1'b1;

      if (!lock_b)
        hold_b <= '0;
      else if (!hold_b[6])
        hold_b <= hold_b + 1'b1;
    end

  assign held_a_core  = lock_a && hold_a[6];
  assign held_a_ports = lock_a && hold_a[6] && hold_a[2];
  assign held_b       = lock_b && hold_b[6];

  // ==========================================================================
  // Requests into the reference domain
  // ==========================================================================
  logic [DOMAINS-1:0] request_ref;
  logic [DOMAINS-1:0] stretching;
  logic [4:0]         stretch_count [DOMAINS];

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    pulse_sync u_request (
      .src_clk   (clk_core),
      .src_rst   (rst_core_board),
      .src_pulse (request_core[domain]),
      .dst_clk   (clk_ref),
      .dst_rst   (rst_ref),
      .dst_pulse (request_ref[domain])
    );

    always_ff @(posedge clk_ref or posedge rst_ref)
      if (rst_ref) begin
        stretching[domain]    <= 1'b0;
        stretch_count[domain] <= '0;
      end else if (request_ref[domain]) begin
        stretching[domain]    <= 1'b1;
        stretch_count[domain] <= '0;
      end else if (stretching[domain]) begin
        stretch_count[domain] <= stretch_count[domain] + 1'b1;
        if (stretch_count[domain] == '1)
          stretching[domain] <= 1'b0;
      end
  end

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  logic [DOMAINS-1:0] domain_hold;

  always_comb
    for (int domain = 0; domain < DOMAINS; domain++)
      if (domain == SDRAM)
        domain_hold[domain] = rst_ref | stretching[domain] | ~held_b;
      else if (domain == CORE)
        domain_hold[domain] = rst_ref | stretching[domain] | ~held_a_core;
      else
        domain_hold[domain] = rst_ref | stretching[domain] | ~held_a_ports;

  assign board_reset_async = rst_ref | ~held_a_core;

  logic [DOMAINS-1:0] reset_next;

  always_comb begin
    reset_next       = domain_hold;
    reset_next[LINK] = domain_hold[LINK] || link_step != LINK_RUN;
  end

  // Each domain's reset level leaves through two flip-flops of its own, kept
  // apart in synthesis, so the placer spreads the way from here to the
  // domain's synchronizer over three nets and the crossing into the domain is
  // only the last of them. The stages also keep decode glitches off the
  // synchronizers' asynchronous inputs. Board reset still asserts them at once.
  // Both stages start set, as the configured device does, so that a
  // simulation starts inside the board reset and the session counter sees
  // no reset edge at power-up.
  /* verilator lint_off PROCASSINIT */
  logic [DOMAINS-1:0] reset_stage = '1;
  logic [DOMAINS-1:0] reset_level = '1;
  /* verilator lint_on PROCASSINIT */

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_level
    (* keep *) always_ff @(posedge clk_ref or posedge rst_ref)
      if (rst_ref)
        reset_stage[domain] <= 1'b1;
      else
        reset_stage[domain] <= reset_next[domain];

    (* keep *) always_ff @(posedge clk_ref or posedge rst_ref)
      if (rst_ref)
        reset_level[domain] <= 1'b1;
      else
        reset_level[domain] <= reset_stage[domain];
  end

  assign reset_async = reset_level;

  // ==========================================================================
  // Edge-clock start sequence of the link
  // ==========================================================================
  // The dividers are released with their edge clocks stopped, and the edge
  // clocks started before the PHY resets end, so every gearbox starts on the
  // same edge-clock phase.
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      link_step  <= LINK_HOLD;
      link_count <= '0;
    end else if (domain_hold[LINK]) begin
      link_step  <= LINK_HOLD;
      link_count <= '0;
    end else begin
      link_count <= link_count + 1'b1;
      if (link_count == '1)
        case (link_step)
          LINK_HOLD:   link_step <= LINK_DIVIDE;
          LINK_DIVIDE: link_step <= LINK_START;
          default:     link_step <= LINK_RUN;
        endcase
    end

  // The edge-clock controls pass two stages as the domain resets do, so the
  // sequence keeps its order at the PHYs.
  logic [1:0] link_control_stage;
  logic [1:0] link_control;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      link_control_stage <= '1;
      link_control       <= '1;
    end else begin
      link_control_stage <= {link_step == LINK_HOLD || link_step == LINK_DIVIDE,
                             link_step == LINK_HOLD};
      link_control       <= link_control_stage;
    end

  assign link_eclk_stop     = link_control[1];
  assign link_divider_reset = link_control[0];

  // ==========================================================================
  // Session counter
  // ==========================================================================
  // Counts the starts of core resets, board resets and PLL A losses
  // included, so the link sees a new session after each one, and the
  // advances of the data link layer, so the next reset moves on from the
  // session in use. The counter and its edge detector have no reset and
  // start from their configuration values, because a board reset must move
  // the session on, not restart it. The core reset level is asserted
  // asynchronously by the board reset, so it passes two flip-flops before
  // its edge is taken.
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic core_reset_meta   = 1'b1;
  logic            core_reset_seen   = 1'b1;
  logic            core_reset_last   = 1'b1;
  logic [15:0]     session           = 16'd1;
  /* verilator lint_on PROCASSINIT */

  // The advance crossing is reset on this side for as long as its source
  // side is, so the source toggle clearing at a PLL A loss is not taken
  // for an advance.
  logic advance_reset;
  logic advance_ref;
  logic core_reset_start;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)
      advance_reset <= 1'b1;
    else
      advance_reset <= ~held_a_core;

  pulse_sync u_session_advance (
    .src_clk   (clk_core),
    .src_rst   (rst_core_board),
    .src_pulse (session_advance),
    .dst_clk   (clk_ref),
    .dst_rst   (advance_reset),
    .dst_pulse (advance_ref)
  );

  function automatic logic [15:0] next_session(input logic [15:0] value);
    return (value == 16'hFFFF) ? 16'd1 : value + 16'd1;
  endfunction

  assign core_reset_start = core_reset_seen && !core_reset_last;

  always_ff @(posedge clk_ref) begin
    core_reset_meta <= reset_level[CORE];
    core_reset_seen <= core_reset_meta;
    core_reset_last <= core_reset_seen;
    if (core_reset_start && advance_ref)
      session <= next_session(next_session(session));
    else if (core_reset_start || advance_ref)
      session <= next_session(session);
  end

  assign session_seed = session;

endmodule
