// ============================================================================
// link_tx_phy.sv : link transmit PHY, encoding, gearing and training sets
// ============================================================================

module link_tx_phy (
  input  logic         clk,             // clk_link_tx
  input  logic         eclk,            // eclk_link_tx
  input  logic         rst,

  input  logic         fifo_empty,
  input  logic [108:0] fifo_data,       // {open, k[11:0], data[95:0]}
  output logic         fifo_pop,

  input  logic         send_ts2,
  input  logic         count_ts2,
  input  logic         up,
  output logic         ts2_sent_enough,

  output logic [11:0]  link_tx,
  output logic         link_tx_clk
);

  localparam int LANES = 12;

  localparam logic [7:0] SYM_COM  = 8'hBC;  // K28.5
  localparam logic [7:0] SYM_IDL  = 8'h7C;  // K28.3
  localparam logic [7:0] SYM_TS1  = 8'h4A;  // D10.2
  localparam logic [7:0] SYM_TS2  = 8'h45;  // D5.2

  // A COM column is forced between packets once this many columns have gone
  // without one, which keeps the spacing under 1,024 with the longest packet.
  localparam int COM_DUE = 896;

  // ==========================================================================
  // Reset copies
  // ==========================================================================
  logic [1:0] rst_copy;
  logic       phy_rst;
  logic       oddr_rst;

  reset_fanout #(.COPIES(2)) u_reset_fanout (
    .clk      (clk),
    .rst      (rst),
    .rst_copy (rst_copy)
  );

  assign phy_rst  = rst_copy[0];
  assign oddr_rst = rst_copy[1];

  // ==========================================================================
  // Training levels
  // ==========================================================================
  // They come from the receive side through a synchronizer and are
  // registered again next to their users, which a cycle more does not harm.
  logic send_ts2_q;
  logic count_ts2_q;
  logic up_q;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      send_ts2_q  <= 1'b0;
      count_ts2_q <= 1'b0;
      up_q        <= 1'b0;
    end else begin
      send_ts2_q  <= send_ts2;
      count_ts2_q <= count_ts2;
      up_q        <= up;
    end

  // ==========================================================================
  // Column schedule
  // ==========================================================================
  // Two 10-bit symbols per lane leave in five 4-bit cycles, so a column is
  // fetched in phases 3 and 0.
  logic [2:0] phase;
  logic       fetch;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      phase <= '0;
      fetch <= 1'b1;
    end else begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
      fetch <= phase == 3'd2 || phase == 3'd4;
    end

  // ==========================================================================
  // Column source
  // ==========================================================================
  logic        sending_up;
  logic [1:0]  set_column;
  logic        set_is_ts2;
  logic [4:0]  ts2_count;
  logic [9:0]  com_gap;
  logic        packet_open;
  logic [95:0] column_data;
  logic [11:0] column_k;

  function automatic logic [95:0] fill(input logic [7:0] symbol);
    return {LANES{symbol}};
  endfunction

  function automatic logic [95:0] lane_numbers();
    logic [95:0] column;
    for (int lane = 0; lane < LANES; lane++)
      column[8*lane +: 8] = 8'(lane);
    return column;
  endfunction

  // The gap changes only in fetch cycles, which are at least two cycles
  // apart, so its registered compare is current at every fetch.
  logic        com_due;
  logic        com_forced;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      com_due <= 1'b0;
    else
      com_due <= com_gap >= 10'(COM_DUE);

  assign com_forced = com_due && !packet_open;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (fetch != (phase == 3'd3 || phase == 3'd0) ||
        (fetch && com_due != (com_gap >= 10'(COM_DUE))))
      $error("link_tx_phy: registered fetch or COM flag differs from its source");
`endif

  // One column waits in a stage register in front of the schedule. Columns
  // queued while the link is down are dropped, and the data link layer
  // replays what they carried.
  logic         staged_valid;
  logic [108:0] staged;
  logic         draining;
  logic         consume;
  logic         sending_up_next;
  logic         staged_valid_next;
  logic         stage_open_next;
  logic         stage_open_pop;
  logic [1:0]   stage_open_load;

  assign draining = !sending_up && !up_q;
  assign consume  = sending_up && up_q && fetch && !com_forced && staged_valid;
  assign fifo_pop = !fifo_empty && stage_open_pop;

  // The stage takes a column only while it is empty or draining, never in
  // the cycle that consumes it. The refill then lands a cycle later, still
  // before the next fetch, which is at least two cycles on, so the columns
  // on the wire are unchanged. Whether the stage is open is a register
  // formed from the next states, with its own copy for the pop and one for
  // each half of the stage's enables.
  assign sending_up_next   = (fetch && (!sending_up || !up_q)) ?
                             set_column == 2'd3 && !sending_up && up_q : sending_up;
  assign staged_valid_next = !draining && (fifo_pop || (staged_valid && !consume));
  assign stage_open_next   = (!sending_up_next && !up) || !staged_valid_next;

  pipe_register #(.RESET_VALUE(1'b1), .KEEP(1'b1)) u_stage_open_pop (
    .clk (clk),
    .rst (phy_rst),
    .in  (stage_open_next),
    .out (stage_open_pop)
  );

  for (genvar half = 0; half < 2; half++) begin : g_stage_open
    pipe_register #(.RESET_VALUE(1'b1), .KEEP(1'b1)) u_stage_open_load (
      .clk (clk),
      .rst (phy_rst),
      .in  (stage_open_next),
      .out (stage_open_load[half])
    );
  end

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      staged_valid <= 1'b0;
    else
      staged_valid <= staged_valid_next;

  // The stage loads whenever it is open, as a word taken from an empty FIFO
  // leaves it invalid
  always_ff @(posedge clk) begin
    if (stage_open_load[0])
      staged[54:0] <= fifo_data[54:0];
    if (stage_open_load[1])
      staged[108:55] <= fifo_data[108:55];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (stage_open_pop != (draining || !staged_valid))
      $error("link_tx_phy: registered stage open differs from the stage state");
`endif

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      sending_up  <= 1'b0;
      set_column  <= '0;
      set_is_ts2  <= 1'b0;
      ts2_count   <= '0;
      com_gap     <= '0;
      packet_open <= 1'b0;
    end else begin
      if (!count_ts2_q)
        ts2_count <= '0;

      if (fetch) begin
        if (!sending_up || !up_q) begin
          sending_up  <= 1'b0;
          set_column  <= set_column + 2'd1;
          com_gap     <= '0;
          packet_open <= 1'b0;
          if (set_column == 2'd0 || sending_up)
            set_is_ts2 <= send_ts2_q;
          if (sending_up)
            set_column <= 2'd1;

          // Count a TS2 when its last column leaves, and switch to the up_q
          // state only at an ordered-set boundary.
          if (set_column == 2'd3 && !sending_up) begin
            if (set_is_ts2 && count_ts2_q && ts2_count != 5'd16)
              ts2_count <= ts2_count + 5'd1;
            if (up_q)
              sending_up <= 1'b1;
          end
        end else if (com_forced) begin
          com_gap <= '0;
        end else begin
          com_gap <= com_gap + 10'd1;
          if (staged_valid)
            packet_open <= staged[108];
        end
      end
    end

  // Registered here, so that the flip-flop which launches the level toward
  // the receive clock's synchronizer has no logic in front of it and may sit
  // anywhere between the PHYs (the level is slow; a cycle more is harmless).
  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst)
      ts2_sent_enough <= 1'b0;
    else
      ts2_sent_enough <= ts2_count == 5'd16;

  always_ff @(posedge clk)
    if (fetch) begin
      if (!sending_up || !up_q) begin
        if (set_column == 2'd0 || sending_up) begin
          column_data <= fill(SYM_COM);
          column_k    <= '1;
        end else if (set_column == 2'd1) begin
          column_data <= lane_numbers();
          column_k    <= '0;
        end else begin
          column_data <= fill(set_is_ts2 ? SYM_TS2 : SYM_TS1);
          column_k    <= '0;
        end
      end else if (com_forced) begin
        column_data <= fill(SYM_COM);
        column_k    <= '1;
      end else if (staged_valid) begin
        column_data <= staged[95:0];
        column_k    <= staged[107:96];
      end else begin
        column_data <= fill(SYM_IDL);
        column_k    <= '1;
      end
    end

  // ==========================================================================
  // Encoders, gears and output registers
  // ==========================================================================
  // Each encoder serves an even and an odd lane. The lane's byte is
  // registered, then prepared, then finished with the running disparity, one
  // cycle each. The odd lanes run one cycle behind, four bit times later on
  // the wire, which the receiver's deskew absorbs.
  logic select_odd;
  logic finish_even;
  logic finish_odd;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      select_odd  <= 1'b0;
      finish_even <= 1'b0;
      finish_odd  <= 1'b0;
    end else begin
      select_odd  <= phase == 3'd4 || phase == 3'd1;
      finish_even <= phase == 3'd0 || phase == 3'd2;
      finish_odd  <= phase == 3'd1 || phase == 3'd3;
    end

  logic [9:0] lane_code [LANES];
  logic       lane_rd [LANES];

  for (genvar pair = 0; pair < LANES / 2; pair++) begin : g_pair
    logic [7:0]  pair_data;
    logic        pair_k;
    logic [17:0] prepared_next;
    logic [17:0] prepared;
    logic [9:0]  code_next;
    logic        rd_next;

    always_ff @(posedge clk) begin
      pair_data <= select_odd ? column_data[16*pair+8 +: 8] : column_data[16*pair +: 8];
      pair_k    <= select_odd ? column_k[2*pair+1] : column_k[2*pair];
      prepared  <= prepared_next;
    end

    link_encoder u_encoder (
      .data            (pair_data),
      .k               (pair_k),
      .prepared        (prepared_next),
      .finish_prepared (prepared),
      .rd_in           (finish_odd ? lane_rd[2*pair+1] : lane_rd[2*pair]),
      .code            (code_next),
      .rd_out          (rd_next)
    );

    always_ff @(posedge clk or posedge phy_rst)
      if (phy_rst) begin
        lane_rd[2*pair]   <= 1'b0;
        lane_rd[2*pair+1] <= 1'b0;
      end else if (finish_even) begin
        lane_rd[2*pair] <= rd_next;
      end else if (finish_odd) begin
        lane_rd[2*pair+1] <= rd_next;
      end

    always_ff @(posedge clk)
      if (finish_even)
        lane_code[2*pair] <= code_next;
      else if (finish_odd)
        lane_code[2*pair+1] <= code_next;
  end

  // The gear of an even lane loads in phases 2 and 4, of an odd lane in
  // phases 3 and 0
  logic [2:0] gear_even;
  logic [2:0] gear_odd;

  always_ff @(posedge clk or posedge phy_rst)
    if (phy_rst) begin
      gear_even <= 3'd3;
      gear_odd  <= 3'd2;
    end else begin
      gear_even <= (gear_even == 3'd4) ? 3'd0 : gear_even + 3'd1;
      gear_odd  <= (gear_odd == 3'd4) ? 3'd0 : gear_odd + 3'd1;
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] lane_phase;
    logic [9:0] code;
    logic [7:0] hold;
    logic [3:0] nibble;

    assign lane_phase = (lane % 2 == 1) ? gear_odd : gear_even;
    assign code       = lane_code[lane];

    always_ff @(posedge clk) begin
      unique case (lane_phase)
        3'd0: begin nibble <= code[9:6];              hold <= {code[5:0], 2'b00}; end
        3'd2: begin nibble <= {hold[7:6], code[9:8]}; hold <= code[7:0];          end
        default: begin nibble <= hold[7:4];           hold <= {hold[3:0], 4'b0000}; end
      endcase
    end

    ODDRX2F u_oddr (
      .SCLK (clk),
      .ECLK (eclk),
      .RST  (oddr_rst),
      .D0   (nibble[3]),
      .D1   (nibble[2]),
      .D2   (nibble[1]),
      .D3   (nibble[0]),
      .Q    (link_tx[lane])
    );
  end

  // Forwarded clock, edge aligned with the data
  ODDRX2F u_clock_oddr (
    .SCLK (clk),
    .ECLK (eclk),
    .RST  (oddr_rst),
    .D0   (1'b0),
    .D1   (1'b1),
    .D2   (1'b0),
    .D3   (1'b1),
    .Q    (link_tx_clk)
  );

endmodule
