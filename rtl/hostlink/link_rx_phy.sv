// ============================================================================
// link_rx_phy.sv : link receive PHY, tap sweep, deskew and training
// ============================================================================

module link_rx_phy (
  input  logic         clk,               // clk_link_rx
  input  logic         eclk,              // eclk_link_rx
  input  logic         rst,
  input  logic [11:0]  link_rx,

  input  logic         ts2_sent_enough,
  output logic         send_ts2,
  output logic         count_ts2,
  output logic         up,
  input  logic         retrain_request,

  input  logic         restore_empty,
  input  logic [11:0]  restore_data,      // {valid, lane, tap}
  output logic         restore_pop,

  output logic         report_push,
  output logic [12:0]  report_data,       // {kind, value}
  input  logic         report_full,

  output logic         column_push,
  output logic [108:0] column_data,       // {error, k[11:0], data[95:0]}
  input  logic         column_overflow    // a column met the full FIFO
);

  localparam int LANES = 12;

  localparam logic [7:0] SYM_COM = 8'hBC;
  localparam logic [7:0] SYM_IDL = 8'h7C;
  localparam logic [7:0] SYM_TS1 = 8'h4A;
  localparam logic [7:0] SYM_TS2 = 8'h45;

  // Quick retrain limit, 20 us at 125 MHz
  localparam int TRAIN_LIMIT = 2500;

  typedef enum logic [3:0] {
    ST_RESTORE = 4'd0,
    ST_SWEEP   = 4'd1,
    ST_LOAD    = 4'd2,
    ST_ALIGN   = 4'd3,
    ST_DESKEW  = 4'd4,
    ST_TS1     = 4'd5,
    ST_TS2     = 4'd6,
    ST_UP      = 4'd7
  } state_e;

  localparam logic [1:0] REPORT_STATE = 2'd0;
  localparam logic [1:0] REPORT_TAP   = 2'd1;
  localparam logic [1:0] REPORT_ERROR = 2'd2;

  (* fsm_encoding = "one-hot" *)
  state_e state;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  // The reset comes over the primary network, so every lane takes it as it is
  logic [LANES:0] rst_copy;
  logic           phy_rst;

  assign rst_copy = {(LANES + 1){rst}};

  assign phy_rst = rst_copy[LANES];

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0] tap_move;
  logic [6:0]       good_tap [LANES];
  logic [LANES-1:0] lane_code_valid;
  logic [10:0]      lane_code [LANES];
  logic [LANES-1:0] lane_misaligned;
  logic [LANES-1:0] lane_locked;
  logic [LANES-1:0] lane_window_good;
  logic [3:0]       lane_phase [LANES];
  logic             realign;
  logic             tap_load_early;
  logic             window_open_early;
  logic [LANES-1:0] window_open;

  // The tap load and the window start reach the lanes over two registers,
  // one per group of four lanes and one per lane, so that no net runs from
  // the training logic to lanes far apart. Both are formed a cycle early
  // for it. The copies carry keep, or synthesis merges them.
  localparam int GROUPS = LANES / 4;

  logic [GROUPS-1:0] group_tap_load;
  logic [GROUPS-1:0] group_window_open;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *)
    always_ff @(posedge clk or posedge phy_rst)
      if (phy_rst) begin
        group_tap_load[group]    <= 1'b0;
        group_window_open[group] <= 1'b0;
      end else begin
        group_tap_load[group]    <= tap_load_early;
        group_window_open[group] <= window_open_early;
      end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic tap_load;

    (* keep *)
    always_ff @(posedge clk or posedge phy_rst)
      if (phy_rst) begin
        tap_load          <= 1'b0;
        window_open[lane] <= 1'b0;
      end else begin
        tap_load          <= group_tap_load[lane / 4];
        window_open[lane] <= group_window_open[lane / 4];
      end

    link_rx_lane u_lane (
      .clk          (clk),
      .eclk         (eclk),
      .rst          (rst_copy[lane]),
      .pin          (link_rx[lane]),
      .tap_load     (tap_load),
      .tap_move     (tap_move[lane]),
      .realign      (realign),
      .code_valid   (lane_code_valid[lane]),
      .code         (lane_code[lane]),
      .misaligned   (lane_misaligned[lane]),
      .locked       (lane_locked[lane]),
      .window_open  (window_open[lane]),
      .window_good  (lane_window_good[lane]),
      .phase        (lane_phase[lane])
    );
  end

  // ==========================================================================
  // Deskew buffers
  // ==========================================================================
  // Each lane queues its codes. While deskewing, a lane drops codes until a
  // COM is at its head, and once every head is a COM the lanes are read in
  // step, at most every other cycle. A lane that overflows has more skew than
  // the buffer holds. Each entry carries a COM flag formed on the way in, so
  // the head needs no compare, and the buffers follow the deskew states one
  // cycle late.
  localparam logic [9:0] COM_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COM_POSITIVE = 10'b1100000101;

  logic             deskew_enable;
  logic             deskew_on;
  logic             lockstep;
  logic [LANES-1:0] lane_empty;
  logic [LANES-1:0] lane_overflow;
  logic [LANES-1:0] lane_at_com;
  logic [LANES-1:0] lane_pop;
  logic [10:0]      lane_head [LANES];
  logic             column_pop;
  logic             pop_gap;
  logic             all_at_com;
  logic [LANES-1:0] at_com;

  // The lane levels are registered. A pop is followed by a gap cycle, so the
  // registered view is never stale by a pop.
  logic all_ready;

  assign column_pop = lockstep && all_ready && !pop_gap;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_deskew
    logic [11:0] memory [8];
    logic [3:0]  write_ptr;
    logic [3:0]  read_ptr;
    logic        full;
    logic        head_com;

    assign lane_empty[lane]    = write_ptr == read_ptr;
    assign full                = (write_ptr - read_ptr) == 4'd8;
    assign {head_com, lane_head[lane]} = memory[read_ptr[2:0]];
    assign lane_at_com[lane]   = !lane_empty[lane] && head_com;
    assign lane_pop[lane]      = lockstep ? column_pop : (!lane_empty[lane] && !head_com);
    assign lane_overflow[lane] = lane_code_valid[lane] && full && deskew_on;

    always_ff @(posedge clk)
      if (lane_code_valid[lane] && !full)
        memory[write_ptr[2:0]] <= {lane_code[lane][9:0] == COM_NEGATIVE ||
                                   lane_code[lane][9:0] == COM_POSITIVE, lane_code[lane]};

    always_ff @(posedge clk or posedge phy_rst)
      if (phy_rst) begin
        write_ptr <= '0;
        read_ptr  <= '0;
      end else if (!deskew_on) begin
        write_ptr <= '0;
        read_ptr  <= '0;
      end else begin
        if (lane_code_valid[lane] && !full)
          write_ptr <= write_ptr + 4'd1;
        if (lane_pop[lane])
          read_ptr <= read_ptr + 4'd1;
      end
  end

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      deskew_on  <= 1'b0;
      all_at_com <= 1'b0;
      at_com     <= '0;
      pop_gap    <= 1'b0;
      all_ready  <= 1'b0;
    end else begin
      deskew_on  <= deskew_enable;
      at_com     <= lane_at_com;
      all_at_com <= deskew_on && !lockstep && at_com == '1;
      pop_gap    <= column_pop;
      all_ready  <= lane_empty == '0;
    end

  // ==========================================================================
  // Decode
  // ==========================================================================
  // Six decoders serve the twelve lanes, lanes 0 to 5 in the second cycle
  // after the pop and lanes 6 to 11 in the third. Each decoder's output is
  // registered beside it, lanes 0 to 5 are then held a cycle, and lanes 6 to
  // 11 go to the column straight from the decoder registers.
  logic [10:0] raw_column [LANES];
  logic        raw_first;
  logic        raw_second;
  logic        raw_third;
  logic [95:0] column_bytes;
  logic [11:0] column_k;
  logic        column_error;
  logic        column_valid;

  always_ff @(posedge clk)
    if (column_pop)
      for (int lane = 0; lane < LANES; lane++)
        raw_column[lane] <= lane_head[lane];

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      raw_first    <= 1'b0;
      raw_second   <= 1'b0;
      raw_third    <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      raw_first    <= column_pop;
      raw_second   <= raw_first;
      raw_third    <= raw_second;
      column_valid <= raw_third;
    end

  for (genvar slot = 0; slot < LANES / 2; slot++) begin : g_decode
    logic [9:0] code;
    logic [7:0] data;
    logic       k;

    always_ff @(posedge clk)
      code <= raw_first ? raw_column[slot][9:0] : raw_column[slot + LANES / 2][9:0];

    link_decoder u_decoder (
      .code (code),
      .data (data),
      .k    (k)
    );

    logic [7:0] decoded_data;
    logic       decoded_k;

    always_ff @(posedge clk) begin
      decoded_data <= data;
      decoded_k    <= k;
    end

    always_ff @(posedge clk)
      if (raw_third) begin
        column_bytes[8*slot +: 8] <= decoded_data;
        column_k[slot]            <= decoded_k;
      end

    assign column_bytes[8*(slot + LANES / 2) +: 8] = decoded_data;
    assign column_k[slot + LANES / 2]              = decoded_k;
  end

  always_ff @(posedge clk)
    if (raw_second) begin
      column_error <= 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (raw_column[lane][10])
          column_error <= 1'b1;
    end

  // ==========================================================================
  // Column checks
  // ==========================================================================
  // The checks compare the raw codes with both disparity forms of each
  // expected symbol, while the decoders work, so they are ready with the
  // decoded column.
  logic [9:0]  form_code [LANES + 4][2];
  logic [7:0]  form_data [LANES + 4];
  logic        form_k [LANES + 4];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      form_data[lane] = 8'(lane);
      form_k[lane]    = 1'b0;
    end
    form_data[LANES]     = SYM_COM;
    form_k[LANES]        = 1'b1;
    form_data[LANES + 1] = SYM_IDL;
    form_k[LANES + 1]    = 1'b1;
    form_data[LANES + 2] = SYM_TS1;
    form_k[LANES + 2]    = 1'b0;
    form_data[LANES + 3] = SYM_TS2;
    form_k[LANES + 3]    = 1'b0;
  end

  for (genvar form = 0; form < LANES + 4; form++) begin : g_form
    for (genvar rd = 0; rd < 2; rd++) begin : g_rd
      logic [17:0] prepared;
      /* verilator lint_off UNUSEDSIGNAL */
      logic        rd_out;                // only the code of the reference is used
      /* verilator lint_on UNUSEDSIGNAL */

      link_encoder u_reference (
        .data            (form_data[form]),
        .k               (form_k[form]),
        .prepared        (prepared),
        .finish_prepared (prepared),
        .rd_in           (rd == 1),
        .code            (form_code[form][rd]),
        .rd_out          (rd_out)
      );
    end
  end

  function automatic logic is_form(input logic [9:0] code, input logic [3:0] form);
    return code == form_code[form][0] || code == form_code[form][1];
  endfunction

  logic        all_com;
  logic        any_com;
  logic        all_idl;
  logic        lane_numbers;
  logic        all_ts1;
  logic        all_ts2;
  logic [1:0]  set_column;
  logic        set_is_ts2;
  logic        ts1_received;
  logic        ts2_received;
  logic        lane_number_error;
  logic        skip_column;

  // Per-lane matches in the second cycle, their combination in the third.
  // COM and the lane numbers are checked on every lane, IDL and the TS
  // symbols on lane 0, since a lane that differs there also breaks lock.
  logic [LANES-1:0] match_com;
  logic [LANES-1:0] match_number;
  logic             match_idl;
  logic             match_ts1;
  logic             match_ts2;

  always_ff @(posedge clk)
    if (raw_second) begin
      for (int lane = 0; lane < LANES; lane++) begin
        match_com[lane]    <= is_form(raw_column[lane][9:0], 4'(LANES));
        match_number[lane] <= is_form(raw_column[lane][9:0], 4'(lane));
      end
      match_idl <= is_form(raw_column[0][9:0], 4'(LANES + 1));
      match_ts1 <= is_form(raw_column[0][9:0], 4'(LANES + 2));
      match_ts2 <= is_form(raw_column[0][9:0], 4'(LANES + 3));
    end

  always_ff @(posedge clk)
    if (raw_third) begin
      all_com      <= match_com == '1;
      any_com      <= match_com != '0;
      all_idl      <= match_idl;
      lane_numbers <= match_number == '1;
      all_ts1      <= match_ts1;
      all_ts2      <= match_ts2;
    end

  // Ordered-set tracking: set_column counts the columns seen after a COM
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      set_column        <= '0;
      set_is_ts2        <= 1'b0;
      ts1_received      <= 1'b0;
      ts2_received      <= 1'b0;
      lane_number_error <= 1'b0;
    end else begin
      ts1_received      <= 1'b0;
      ts2_received      <= 1'b0;
      lane_number_error <= 1'b0;
      if (!lockstep)
        set_column <= '0;
      else if (column_valid) begin
        if (all_com)
          set_column <= 2'd1;
        else if (set_column == 2'd1) begin
          set_column <= lane_numbers ? 2'd2 : 2'd0;
          lane_number_error <= !lane_numbers && !column_k[0] && state != ST_UP;
        end else if (set_column == 2'd2) begin
          set_column <= (all_ts1 || all_ts2) ? 2'd3 : 2'd0;
          set_is_ts2 <= all_ts2;
        end else if (set_column == 2'd3) begin
          set_column   <= '0;
          ts1_received <= all_ts1 && !set_is_ts2;
          ts2_received <= all_ts2 && set_is_ts2;
        end
      end
    end

  assign skip_column = all_com || all_idl || (set_column == 2'd1 && lane_numbers) ||
                       set_column == 2'd2 || set_column == 2'd3;

  // Whether a column goes to the core is decided from the matches a cycle
  // ahead. The set position cannot change in between, because columns are
  // at least two cycles apart.
  logic column_keep;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      column_keep <= 1'b0;
    else
      column_keep <= raw_third && !(match_com == '1 || match_idl ||
                                    (set_column == 2'd1 && match_number == '1) ||
                                    set_column == 2'd2 || set_column == 2'd3);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (state == ST_UP && column_keep != (column_valid && !skip_column))
      $error("link_rx_phy: registered column decision differs from the checks");
`endif

  // ==========================================================================
  // Lock loss
  // ==========================================================================
  // The faults of each lane are registered first and then combined, so the
  // state machine sees a lane's loss two cycles late
  logic [LANES-1:0] lane_bad;
  logic [LANES-1:0] lane_fault;
  logic             symbol_error;
  logic             lock_lost;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      lane_bad     <= '0;
      lane_fault   <= '0;
      symbol_error <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bad[lane]   <= lane_code_valid[lane] && lane_code[lane][10];
        lane_fault[lane] <= (lane_code_valid[lane] && lane_code[lane][10]) ||
                            lane_misaligned[lane] || lane_overflow[lane];
      end
      symbol_error <= lane_bad != '0;
    end

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      lock_lost <= 1'b0;
    else
      lock_lost <= lane_fault != '0 || (column_valid && any_com && !all_com) || lane_number_error;

  // ==========================================================================
  // Training state machine
  // ==========================================================================
  logic [5:0]  step_timer;
  logic [11:0] train_timer;
  logic [7:0]  sweep_tap;
  logic [7:0]  load_step;
  logic [8:0]  restore_timer;
  logic [3:0]  restore_count;
  logic        good_valid;
  logic        restore_bad;
  logic [3:0]  rx_ts2_count;
  logic [1:0]  good_sets;
  logic        ts2_seen;
  logic        retrain;
  logic        sweep_start;
  logic        sweep_start_next;
  logic        load_start;
  logic        load_start_next;
  logic        train_expired;
  logic        restore_expired;
  logic        sweep_judged;
  logic        sweep_found;
  logic        judge_end;
  logic        load_end;
  logic        restore_done;
  logic        sweep_pass;
  logic        sweep_fail;
  logic        window_close;
  logic        step_now;
  logic        all_locked;

  assign realign       = state == ST_ALIGN || state == ST_SWEEP;
  assign deskew_enable = state == ST_DESKEW || state == ST_TS1 || state == ST_TS2 || state == ST_UP;
  assign send_ts2      = state == ST_TS2 || state == ST_UP;
  assign count_ts2     = state == ST_TS2 && ts2_seen;
  assign up            = state == ST_UP;

  // Sweep: each tap settles for 12 cycles and is judged over a 40-cycle window.
  // Both window edges are registered, the close formed a cycle ahead and the
  // start two, as it passes the group copies. In the sweep the step timer
  // restarts only at step 55 or with a new sweep or load, so the early forms
  // are exact.
  assign window_open_early = state == ST_SWEEP && sweep_tap[7] == 1'b0 && step_timer == 6'd10 &&
                             !load_start && !sweep_start && !sweep_start_next;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      window_close <= 1'b0;
    else
      window_close <= state == ST_SWEEP && sweep_tap[7] == 1'b0 && step_timer == 6'd51 && !sweep_start;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (window_open != {LANES{state == ST_SWEEP && sweep_tap[7] == 1'b0 && step_timer == 6'd12}} ||
        window_close != (state == ST_SWEEP && sweep_tap[7] == 1'b0 && step_timer == 6'd52))
      $error("link_rx_phy: registered window edge differs from the step timer");
`endif

  assign step_now     = step_timer == 6'd55;

  // Each lane's tap move is registered from the step a cycle before it.
  // Neither the sweep tap nor the load step nor a lane's tap changes in that
  // cycle, and a sweep or load start clears the step timer.
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      tap_move <= '0;
    else
      for (int lane = 0; lane < LANES; lane++)
        tap_move[lane] <= !load_start && !sweep_start &&
                          ((state == ST_SWEEP && step_timer == 6'd54 && sweep_tap < 8'd127) ||
                           (state == ST_LOAD && step_timer[1:0] == 2'd2 && step_timer[5:2] != 4'd0 &&
                            load_step < {1'b0, good_tap[lane]}));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      if (tap_move[lane] != ((state == ST_SWEEP && step_now && sweep_tap < 8'd127) ||
                             (state == ST_LOAD && step_timer[1:0] == 2'd3 &&
                              step_timer[5:2] != 4'd0 && load_step < {1'b0, good_tap[lane]})))
        $error("link_rx_phy: registered tap move of lane %0d differs from the step", lane);
`endif

  // Restore entries are registered before use
  logic        restore_valid;
  logic [11:0] restore_entry;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      restore_valid <= 1'b0;
    else
      restore_valid <= !restore_empty;

  always_ff @(posedge clk)
    restore_entry <= restore_data;

  assign restore_pop = !restore_empty;
  assign restore_bad = restore_entry[11] == 1'b0;

  // Lock of every lane, registered because the lanes spread over the side
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      all_locked <= 1'b0;
    else
      all_locked <= lane_locked == '1;

  // The last step of the tap load is registered from the step before it,
  // in which the load step does not change
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      load_end <= 1'b0;
    else
      load_end <= state == ST_LOAD && !load_start && !sweep_start && step_timer == 6'd62 &&
                  load_step[7];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (load_end != (state == ST_LOAD && step_timer == 6'd63 && load_step[7]))
      $error("link_rx_phy: registered load end differs from the step");
`endif

  // Every sweep and every tap load starts from tap 0
  assign tap_load_early = load_start_next || sweep_start_next;

  // A retrain in the up state starts the quick path with the current taps.
  // Its causes are registered, so it acts a cycle late.
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      retrain <= 1'b0;
    else
      retrain <= state == ST_UP && !retrain &&
                 (lock_lost || ts1_received || retrain_request || column_overflow);

  // Registered, so a sweep or a tap load starts a cycle after its cause. The
  // timer limits are registered as well and act a cycle later.
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      train_expired   <= 1'b0;
      restore_expired <= 1'b0;
    end else begin
      train_expired   <= train_timer == 12'(TRAIN_LIMIT) && state != ST_TS2 && state != ST_UP &&
                         state != ST_SWEEP;
      restore_expired <= restore_timer == 9'd511;
    end

  assign sweep_start_next = !sweep_start &&
                            ((state == ST_RESTORE && !load_start &&
                              ((restore_valid && restore_bad) || (!restore_valid && restore_expired))) ||
                             train_expired || sweep_fail);

  // The restore sends exactly twelve entries, so none arrives in the cycle
  // before the load starts
  assign load_start_next = !load_start && (restore_done || sweep_pass);

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      sweep_start <= 1'b0;
      load_start  <= 1'b0;
    end else begin
      sweep_start <= sweep_start_next;
      load_start  <= load_start_next;
    end

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      state         <= ST_RESTORE;
      step_timer    <= '0;
      train_timer   <= '0;
      sweep_tap     <= '0;
      load_step     <= '0;
      restore_timer <= '0;
      restore_count <= '0;
      good_valid    <= 1'b0;
      lockstep      <= 1'b0;
      rx_ts2_count  <= '0;
      good_sets     <= '0;
      ts2_seen      <= 1'b0;
    end else begin
      step_timer <= step_timer + 6'd1;

      if (state == ST_LOAD || state == ST_ALIGN || state == ST_DESKEW || state == ST_TS1)
        train_timer <= train_timer + 12'd1;

      unique case (state)
        ST_RESTORE: begin
          restore_timer <= restore_timer + 9'd1;
          if (restore_valid && !restore_bad)
            restore_count <= restore_count + 4'd1;
        end

        ST_SWEEP: begin
          if (step_now) begin
            step_timer <= '0;
            if (!sweep_tap[7])
              sweep_tap <= sweep_tap + 8'd1;
          end
        end

        ST_LOAD: begin
          if (step_timer == 6'd63)
            load_step <= load_step + 8'd16;
          if (load_end) begin
            state    <= ST_ALIGN;
            lockstep <= 1'b0;
          end
          if (step_timer[1:0] == 2'd3 && step_timer[5:2] != 4'd0 && !load_step[7])
            load_step <= load_step + 8'd1;
        end

        ST_ALIGN: begin
          if (all_locked)
            state <= ST_DESKEW;
        end

        ST_DESKEW: begin
          if (lock_lost)
            state <= ST_ALIGN;
          else if (all_at_com) begin
            lockstep  <= 1'b1;
            good_sets <= '0;
            state     <= ST_TS1;
          end
        end

        ST_TS1: begin
          if (lock_lost) begin
            state    <= ST_ALIGN;
            lockstep <= 1'b0;
          end else if (ts1_received || ts2_received) begin
            good_sets <= good_sets + 2'd1;
            if (good_sets == 2'd1) begin
              state        <= ST_TS2;
              rx_ts2_count <= '0;
              ts2_seen     <= 1'b0;
            end
          end
        end

        ST_TS2: begin
          if (lock_lost) begin
            state       <= ST_ALIGN;
            lockstep    <= 1'b0;
            train_timer <= '0;
          end else begin
            if (ts2_received) begin
              ts2_seen <= 1'b1;
              if (rx_ts2_count != 4'd8)
                rx_ts2_count <= rx_ts2_count + 4'd1;
            end else if (ts1_received && rx_ts2_count != 4'd8)
              rx_ts2_count <= '0;
            if (rx_ts2_count == 4'd8 && ts2_sent_enough)
              state <= ST_UP;
          end
        end

        default: begin
          if (retrain) begin
            state       <= ST_ALIGN;
            lockstep    <= 1'b0;
            train_timer <= '0;
          end
        end
      endcase

      if (state != ST_RESTORE)
        restore_count <= '0;

      if (load_start) begin
        good_valid  <= 1'b1;
        state       <= ST_LOAD;
        step_timer  <= '0;
        load_step   <= '0;
        train_timer <= '0;
      end

      // A quick retrain that has not locked in time falls back to a sweep
      if (sweep_start) begin
        state       <= ST_SWEEP;
        step_timer  <= '0;
        sweep_tap   <= '0;
        lockstep    <= 1'b0;
        train_timer <= '0;
      end
    end

  // ==========================================================================
  // Tap sweep judgement
  // ==========================================================================
  // One shared judge walks the lanes after each window, keeping every lane's
  // current and widest run of good taps in a small table. A run must keep one
  // bit phase. After the last tap it writes each lane's centre.
  typedef enum logic [1:0] {
    J_IDLE,
    J_CLEAR,
    J_UPDATE,
    J_CENTRE
  } judge_e;

  judge_e           judge;
  logic [3:0]       judge_lane;
  logic [LANES-1:0] snapshot_good;
  logic [3:0]       snapshot_phase [LANES];
  logic [6:0]       snapshot_tap;
  logic [33:0]      run_table [16];
  logic [33:0]      entry;
  logic [7:0]       run_length;
  logic [6:0]       run_start;
  logic [3:0]       run_phase;
  logic [7:0]       best_length;
  logic [6:0]       best_start;
  logic [7:0]       new_length;
  logic [6:0]       new_start;
  logic [3:0]       new_phase;
  logic             lane_good;
  logic [3:0]       lane_run_phase;
  logic             table_write;
  logic [33:0]      table_data;
  logic [LANES-2:0] centre_found;

  // An update takes three cycles: read the entry, form the new run, then
  // compare with the widest and write. A centre takes three as well: read
  // the entry, form the centre, then write the tap.
  logic [1:0] judge_step;
  logic [6:0] centre;

  always_ff @(posedge clk) begin
    entry          <= run_table[judge_lane];
    lane_good      <= snapshot_good[0];
    lane_run_phase <= snapshot_phase[0];
  end

  always_ff @(posedge clk)
    if (table_write)
      run_table[judge_lane] <= table_data;

  // The snapshot moves down a lane as the judge moves on, so the judged
  // lane is always at index 0 and no lane multiplexer feeds the judge
  always_ff @(posedge clk)
    if (window_close) begin
      snapshot_good <= lane_window_good;
      snapshot_tap  <= sweep_tap[6:0];
      for (int lane = 0; lane < LANES; lane++)
        snapshot_phase[lane] <= lane_phase[lane];
    end else if (judge == J_UPDATE && judge_step == 2'd2) begin
      snapshot_good <= snapshot_good >> 1;
      for (int lane = 0; lane < LANES - 1; lane++)
        snapshot_phase[lane] <= snapshot_phase[lane + 1];
    end

`ifndef SYNTHESIS
  logic [LANES-1:0] window_good_check;

  always_ff @(posedge clk)
    if (window_close)
      window_good_check <= lane_window_good;

  always_ff @(posedge clk)
    if (judge == J_UPDATE && snapshot_good[0] != window_good_check[judge_lane])
      $error("link_rx_phy: shifted snapshot differs from the judged lane");
`endif

  always_comb begin
    {run_length, run_start, run_phase, best_length, best_start} = entry;
    if (!lane_good) begin
      new_length = '0;
      new_start  = run_start;
      new_phase  = run_phase;
    end else if (run_length != 8'd0 && run_phase == lane_run_phase) begin
      new_length = run_length + 8'd1;
      new_start  = run_start;
      new_phase  = run_phase;
    end else begin
      new_length = 8'd1;
      new_start  = snapshot_tap;
      new_phase  = lane_run_phase;
    end
  end

  logic [7:0] held_length;
  logic [6:0] held_start;
  logic [3:0] held_phase;

  always_ff @(posedge clk) begin
    held_length <= new_length;
    held_start  <= new_start;
    held_phase  <= new_phase;
    centre      <= best_start + 7'((best_length - 8'd1) >> 1);
  end

  always_comb begin
    table_write = 1'b0;
    table_data  = '0;
    if (judge == J_CLEAR)
      table_write = 1'b1;
    else if (judge == J_UPDATE && judge_step == 2'd2) begin
      table_write = 1'b1;
      if (held_length > best_length)
        table_data = {held_length, held_start, held_phase, held_length, held_start};
      else
        table_data = {held_length, held_start, held_phase, best_length, best_start};
    end
  end

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      judge        <= J_IDLE;
      judge_lane   <= '0;
      judge_step   <= '0;
      sweep_judged <= 1'b0;
      sweep_found  <= 1'b0;
      centre_found <= '0;
    end else begin
      sweep_judged <= 1'b0;
      unique case (judge)
        J_IDLE: begin
          judge_lane   <= '0;
          judge_step   <= '0;
          if (sweep_start)
            judge <= J_CLEAR;
          else if (window_close)
            judge <= J_UPDATE;
          else if (state == ST_SWEEP && sweep_tap[7] && step_timer == 6'd8)
            judge <= J_CENTRE;
        end
        J_CLEAR: begin
          judge_lane <= judge_lane + 4'd1;
          if (judge_lane == 4'(LANES - 1))
            judge <= J_IDLE;
        end
        J_UPDATE: begin
          judge_step <= (judge_step == 2'd2) ? 2'd0 : judge_step + 2'd1;
          if (judge_step == 2'd2) begin
            judge_lane <= judge_lane + 4'd1;
            if (judge_lane == 4'(LANES - 1))
              judge <= J_IDLE;
          end
        end
        default: begin
          judge_step <= (judge_step == 2'd2) ? 2'd0 : judge_step + 2'd1;
          if (judge_step == 2'd2) begin
            centre_found <= {centre_found[LANES-3:0], best_length >= 8'd4};
            judge_lane   <= judge_lane + 4'd1;
          end
          if (judge_step == 2'd2 && judge_lane == 4'(LANES - 1)) begin
            judge        <= J_IDLE;
            sweep_judged <= 1'b1;
            sweep_found  <= best_length >= 8'd4 && centre_found == '1;
          end
        end
      endcase
    end

  assign judge_end = judge == J_CENTRE && judge_step == 2'd2 && judge_lane == 4'(LANES - 1);

  // The last restore entry and the sweep verdict are registered from their
  // causes a cycle ahead, so the load start comes from three registers. A
  // state that a start leaves is not the state of the next cycle.
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      restore_done <= 1'b0;
      sweep_pass   <= 1'b0;
      sweep_fail   <= 1'b0;
    end else begin
      restore_done <= state == ST_RESTORE && !load_start && !sweep_start &&
                      !restore_empty && restore_data[11] &&
                      restore_count == ((restore_valid && !restore_bad) ? 4'd10 : 4'd11);
      sweep_pass   <= state == ST_SWEEP && !load_start && !sweep_start && judge_end &&
                      best_length >= 8'd4 && centre_found == '1;
      sweep_fail   <= state == ST_SWEEP && !load_start && !sweep_start && judge_end &&
                      !(best_length >= 8'd4 && centre_found == '1);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (restore_done != (state == ST_RESTORE && restore_valid && !restore_bad &&
                         restore_count == 4'd11) ||
        sweep_pass != (state == ST_SWEEP && sweep_judged && sweep_found) ||
        sweep_fail != (state == ST_SWEEP && sweep_judged && !sweep_found))
      $error("link_rx_phy: registered restore or sweep outcome differs from its cause");
`endif

  // Last good taps, kept across retrains
  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++)
      if (state == ST_RESTORE && restore_valid && !restore_bad &&
          restore_entry[10:7] == 4'(lane))
        good_tap[lane] <= restore_entry[6:0];
      else if (judge == J_CENTRE && judge_step == 2'd2 && judge_lane == 4'(lane))
        good_tap[lane] <= centre;

  // ==========================================================================
  // Columns to the core
  // ==========================================================================
  // The column leaves flip-flops, because the receive FIFO is placed away
  // from the lanes. A column kept in the last cycle of the up state is still
  // pushed in the cycle after.
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      column_push <= 1'b0;
    else
      column_push <= state == ST_UP && column_keep;

  always_ff @(posedge clk)
    column_data <= {column_error, column_k, column_bytes};

  // ==========================================================================
  // Reports to the core
  // ==========================================================================
  // The report queue reopens after a reset of either side, and the state and
  // taps are then sent again so the core's copies are current.
  state_e     reported_state;
  logic       taps_pending;
  logic       error_pending;
  logic       state_pending;
  logic [3:0] report_lane;
  logic       report_full_q;
  logic       tap_ready;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      reported_state <= ST_RESTORE;
      state_pending  <= 1'b1;
      taps_pending   <= 1'b0;
      error_pending  <= 1'b0;
      report_lane    <= '0;
      report_full_q  <= 1'b1;
    end else begin
      report_full_q <= report_full;
      if (state != reported_state) begin
        reported_state <= state;
        state_pending  <= 1'b1;
      end
      if (load_end) begin
        taps_pending <= 1'b1;
        report_lane  <= '0;
      end
      if (state == ST_UP && symbol_error)
        error_pending <= 1'b1;
      if (report_full_q && !report_full) begin
        state_pending <= 1'b1;
        taps_pending  <= good_valid;
        report_lane   <= '0;
      end

      if (!report_full) begin
        if (error_pending)
          error_pending <= 1'b0;
        else if (state_pending)
          state_pending <= 1'b0;
        else if (taps_pending && tap_ready) begin
          report_lane <= report_lane + 4'd1;
          if (report_lane == 4'd11)
            taps_pending <= 1'b0;
        end
      end
    end

  // The tap of the reported lane is read into a register, so the report
  // queue's data comes from registers. A tap is sent only when neither the
  // lane number nor any tap moved in the cycle before, so taps leave every
  // other cycle.
  logic [6:0] tap_word;
  logic       tap_write;

  assign tap_write = (state == ST_RESTORE && restore_valid && !restore_bad) ||
                     (judge == J_CENTRE && judge_step == 2'd2);

  always_ff @(posedge clk)
    tap_word <= good_tap[report_lane];

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      tap_ready <= 1'b0;
    else
      tap_ready <= !tap_write && !load_end &&
                   !(report_full_q && !report_full) &&
                   !(!report_full && !error_pending && !state_pending && taps_pending &&
                     tap_ready);

`ifndef SYNTHESIS
  // The lane count runs on to 12 after the last report, so the tap is only
  // compared while taps are pending and the lane is a real one
  always_ff @(posedge clk)
    if (taps_pending && (report_lane >= 4'(LANES) ||
                         (tap_ready && tap_word != good_tap[report_lane])))
      $error("link_rx_phy: registered tap differs from the reported lane's tap");
`endif

  assign report_push = !report_full &&
                       (error_pending || state_pending || (taps_pending && tap_ready));

  always_comb begin
    if (error_pending)
      report_data = {REPORT_ERROR, 11'd0};
    else if (state_pending)
      report_data = {REPORT_STATE, 7'd0, reported_state};
    else
      report_data = {REPORT_TAP, report_lane, tap_word};
  end

endmodule
