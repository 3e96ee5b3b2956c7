// ============================================================================
// line_sweep.sv : slot release and flush of cached lines
// ============================================================================

module line_sweep
  import ie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // releases from the ports
  input  logic [PORTS-1:0]      release_valid,
  output logic [PORTS-1:0]      release_ready,
  input  slot_t [PORTS-1:0]     release_slot,
  output logic [PORTS-1:0]      released_valid,
  output slot_t [PORTS-1:0]     released_slot,

  input  logic                  flush_all,

  // fill tracker
  output logic                  release_mark,
  output slot_t                 release_mark_slot,
  input  logic                  marked_pending,

  output logic                  lookup_block,

  // sweep copies of the tag RAMs, one per cache
  output logic [7:0]            sweep_line,
  input  logic [1:0][19:0]      sweep_tag,
  output logic [1:0]            invalidate,
  output logic [7:0]            invalidate_line,
  input  logic [1:0]            invalidate_grant
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    ARM  = 2'd1,
    WAIT = 2'd2,
    RUN  = 2'd3
  } sweep_state_e;

  // ==========================================================================
  // Release arbitration
  // ==========================================================================
  // While no release is active, ready turns round the ports once per cycle,
  // so ready never depends on valid. Each port's ready is a register loaded
  // with its next value, so the active flag stays beside the sweep and does
  // not reach across the die to the ports' release stages.
  logic       active;
  logic       swept;
  logic [1:0] owner;
  slot_t      slot;
  logic [1:0] turn;
  logic       accept;
  logic       done;
  logic       active_next;
  logic [1:0] turn_next;

  assign accept      = !active && release_valid[turn];
  assign active_next = accept || (active && !done);
  assign turn_next   = active ? turn : turn + 2'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      release_ready <= PORTS'(1);
    else
      for (int p = 0; p < PORTS; p++)
        release_ready[p] <= !active_next && turn_next == 2'(p);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (!rst && release_ready[p] != (!active && turn == 2'(p)))
        $error("line_sweep: registered release ready differs from the turn");
`endif

  // ==========================================================================
  // Sweep
  // ==========================================================================
  // A line is read from the sweep copy of the tags, compared with the slot
  // and then invalidated through the tag write port, one stage each.
  sweep_state_e     state;
  logic             flush_pending;
  logic             flush_mode;
  logic             covers;
  logic [7:0]       read_line;
  logic             read_more;
  logic             fetched_valid;
  logic [7:0]       fetched_line;
  logic             compare_valid;
  logic [7:0]       compare_line;
  logic [1:0][19:0] compare_tag;
  logic [1:0]       compare_match;
  logic             write_valid;
  logic [7:0]       write_line;
  logic [1:0]       write_match;
  logic             lost;
  logic             finish;

  assign lookup_block = flush_pending || flush_mode;
  assign sweep_line   = read_line;

  for (genvar c = 0; c < 2; c++) begin : compare
    assign compare_match[c] = flush_mode || (compare_tag[c][19] && compare_tag[c][18:9] == slot);
  end

  assign invalidate      = state == RUN && write_valid ? write_match : 2'b00;
  assign invalidate_line = write_line;
  assign lost            = |(invalidate & ~invalidate_grant);
  assign finish          = state == RUN && write_valid && write_line == 8'hFF && !lost;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      flush_pending <= 1'b1;
      flush_mode    <= 1'b0;
      covers        <= 1'b0;
      read_line     <= '0;
      read_more     <= 1'b0;
      fetched_valid <= 1'b0;
      compare_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      flush_pending <= flush_all;

      case (state)
        IDLE:
          if (active && !swept) begin
            state  <= ARM;
            covers <= 1'b1;
          end

        // A fill that finished as its slot was marked writes its tag up to
        // two cycles after the mark, so the first read waits two cycles.
        ARM:
          state <= WAIT;

        WAIT: begin
          state         <= RUN;
          read_line     <= '0;
          read_more     <= 1'b1;
          fetched_valid <= 1'b0;
          compare_valid <= 1'b0;
          write_valid   <= 1'b0;
        end

        default:
          if (lost) begin
            // rewind to the line whose invalidation lost the write port
            read_line     <= write_line;
            read_more     <= 1'b1;
            fetched_valid <= 1'b0;
            compare_valid <= 1'b0;
            write_valid   <= 1'b0;
          end else begin
            fetched_valid <= read_more;
            compare_valid <= fetched_valid;
            write_valid   <= compare_valid;
            if (read_more) begin
              read_line <= read_line + 8'd1;
              read_more <= read_line != 8'hFF;
            end
            if (finish) begin
              state      <= IDLE;
              flush_mode <= 1'b0;
              covers     <= 1'b0;
            end
          end
      endcase

      // A flush restarts the sweep over every line. A release counts a run
      // only if it was accepted before that run started.
      if (flush_pending) begin
        state      <= ARM;
        flush_mode <= 1'b1;
        covers     <= active;
      end
    end

  always_ff @(posedge clk) begin
    fetched_line <= read_line;
    if (!lost) begin
      compare_line <= fetched_line;
      compare_tag  <= sweep_tag;
      write_line   <= compare_line;
      write_match  <= compare_match;
    end
  end

  // ==========================================================================
  // Release state and answer
  // ==========================================================================
  assign done = active && swept && !marked_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active         <= 1'b0;
      swept          <= 1'b0;
      turn           <= '0;
      release_mark   <= 1'b0;
      released_valid <= '0;
    end else begin
      released_valid <= '0;
      release_mark   <= accept;

      turn <= turn_next;

      if (accept) begin
        active <= 1'b1;
        swept  <= 1'b0;
      end

      if (finish && covers && !flush_pending)
        swept <= 1'b1;

      if (done) begin
        active                <= 1'b0;
        swept                 <= 1'b0;
        released_valid[owner] <= 1'b1;
      end
    end

  // The slot and owner load in every cycle without an active release, so
  // their enable is the active flag alone and not the acceptance. Both are
  // read only while a release is active, and the slot also in the cycle
  // after, when its answer leaves.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      owner <= '0;
    else if (!active)
      owner <= turn;

  // The sweep compare, the fill tracker's marks and the answer to the ports
  // each take their own copy of the slot, so the compare registers are not
  // pulled toward the ports.
  slot_t answer_slot;

  (* keep *)
  always_ff @(posedge clk)
    if (!active)
      slot <= release_slot[turn];

  // the fill tracker marks the slot's fills a cycle after the acceptance
  (* keep *)
  always_ff @(posedge clk)
    if (!active)
      release_mark_slot <= release_slot[turn];

  (* keep *)
  always_ff @(posedge clk)
    if (!active)
      answer_slot <= release_slot[turn];

  always_comb
    for (int p = 0; p < PORTS; p++)
      released_slot[p] = answer_slot;

endmodule
