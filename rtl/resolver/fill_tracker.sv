// ============================================================================
// fill_tracker.sv : outstanding page-list line fills
// ============================================================================

module fill_tracker
  import ie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // allocation and consumption by the last pipeline stage
  input  logic [1:0]            stage_port,
  input  logic [1:0]            alloc,
  input  logic [1:0][7:0]       alloc_line,
  input  logic [1:0][8:0]       alloc_high,
  input  logic [1:0][19:0]      alloc_word,
  input  slot_t                 alloc_slot,
  input  logic [1:0]            consume,

  // release and flush
  input  logic                  release_mark,
  input  slot_t                 release_mark_slot,
  input  logic                  flush_mark,
  output logic                  marked_pending,

  // line held by another port's fill, for the port one stage behind
  input  logic [1:0]            ahead_port,
  input  logic [1:0][7:0]       ahead_line,
  output logic [1:0]            held,

  // entry status, entry index {cache, port}
  output logic [PORTS-1:0]      port_pending,

  // fill data into the entry RAMs, an address copy per cache
  output logic [1:0]            entry_write,
  output logic [1:0][10:0]      entry_write_addr,
  output logic [52:0]           entry_write_data,

  // finished line, tag write request per cache
  output logic [1:0]            finish_write,
  output logic [7:0]            finish_line,
  output logic [19:0]           finish_tag,

  // table port
  output logic                  table_req_valid,
  input  logic                  table_req_ready,
  output table_req_t            table_req,
  input  logic                  table_rsp_valid,
  input  table_rsp_t            table_rsp
);

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    PENDING  = 2'd1,
    RETURNED = 2'd2
  } fill_state_e;

  fill_state_e      state [8];
  logic [7:0]       sent;
  logic [7:0]       drop;
  logic [7:0]       mark;
  logic [7:0][2:0]  count;
  logic [7:0][7:0]  line;
  logic [7:0][8:0]  high;
  slot_t [7:0]      slot;
  logic [7:0][19:0] word;

  // ==========================================================================
  // Status
  // ==========================================================================
  logic [7:0] pending;
  logic [7:0] busy;

  always_comb
    for (int e = 0; e < 8; e++) begin
      pending[e] = state[e] == PENDING;
      busy[e]    = state[e] != FREE;
    end

  assign marked_pending = |(mark & pending);

  always_comb
    for (int p = 0; p < PORTS; p++)
      port_pending[p] = pending[p] || pending[4 + p];

  // ==========================================================================
  // Fill data
  // ==========================================================================
  logic       response_valid;
  table_rsp_t response;
  logic [2:0] response_entry;
  logic [7:0] take;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= table_rsp_valid;

  // Both resolvers take the same answer bus, so synthesis would merge their
  // copies of this register into one that drives both across the die
  (* keep *)
  always_ff @(posedge clk)
    response <= table_rsp;

  assign response_entry = response.tag[2:0];

  // per entry, so no path selects the state or count of the response's entry
  always_comb
    for (int e = 0; e < 8; e++)
      take[e] = response_valid && response_entry == 3'(e) && pending[e];

  // Entry RAM writes leave from registers a cycle later, with the enable
  // and address kept apart for each cache. A word is still written a cycle
  // before the line's tag.
  for (genvar c = 0; c < 2; c++) begin : write_port
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)
        entry_write[c] <= 1'b0;
      else
        entry_write[c] <= |take[4 * c +: 4];

    (* keep *)
    always_ff @(posedge clk)
      entry_write_addr[c] <= {line[response_entry], count[response_entry]};
  end

  always_ff @(posedge clk)
    entry_write_data <= {response.ecc_error, response.data[63:12]};

  // The tag write lands two cycles after the last word, on the same edge as
  // the entry turns RETURNED, so a woken port never reads the old tag.
  logic       finish_valid;
  logic [2:0] finish_entry;
  logic [7:0] finish_hot;
  logic       settle_valid;
  logic [2:0] settle_entry;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      finish_valid <= 1'b0;
      finish_hot   <= '0;
      settle_valid <= 1'b0;
    end else begin
      finish_valid <= 1'b0;
      for (int e = 0; e < 8; e++) begin
        finish_hot[e] <= take[e] && count[e] == 3'd7;
        if (take[e] && count[e] == 3'd7)
          finish_valid <= 1'b1;
      end
      settle_valid <= finish_valid;
    end

  always_ff @(posedge clk) begin
    finish_entry <= response_entry;
    settle_entry <= finish_entry;
  end

  // The finishing entry is decoded ahead, so the tag write request is two
  // LUTs from registers and not a select of the drop flags.
  always_comb
    for (int c = 0; c < 2; c++)
      finish_write[c] = |(finish_hot[4 * c +: 4] & ~drop[4 * c +: 4]);

  assign finish_line  = line[finish_entry];
  assign finish_tag   = {1'b1, slot[finish_entry], high[finish_entry]};

  // ==========================================================================
  // Fill requests
  // ==========================================================================
  // The next entry to send is picked one cycle ahead, so at most one request
  // leaves every two cycles. A fill takes eight response cycles anyway.
  logic       send_found;
  logic [2:0] send_entry;
  logic       pick_valid;
  logic [2:0] pick_entry;
  logic       send_load;

  always_comb begin
    send_found = 1'b0;
    send_entry = '0;
    for (int e = 7; e >= 0; e--)
      if (pending[e] && !sent[e]) begin
        send_found = 1'b1;
        send_entry = 3'(e);
      end
  end

  assign send_load = !table_req_valid || table_req_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick_valid      <= 1'b0;
      table_req_valid <= 1'b0;
    end else begin
      if (send_load)
        table_req_valid <= pick_valid;
      if (!pick_valid)
        pick_valid <= send_found;
      else if (send_load)
        pick_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (!pick_valid)
      pick_entry <= send_entry;
    if (send_load) begin
      table_req.write <= 1'b0;
      table_req.word  <= word[pick_entry];
      table_req.count <= 4'd8;
      table_req.wdata <= '0;
      table_req.tag   <= {1'b0, pick_entry};
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int e = 0; e < 8; e++)
        state[e] <= FREE;
      sent  <= '0;
      drop  <= '0;
      mark  <= '0;
      count <= '0;
    end else
      for (int e = 0; e < 8; e++) begin
        if (consume[e / 4] && stage_port == 2'(e % 4) && state[e] == RETURNED)
          state[e] <= FREE;

        if (settle_valid && settle_entry == 3'(e)) begin
          if (drop[e])
            state[e] <= FREE;
          else
            state[e] <= RETURNED;
        end

        if (take[e])
          count[e] <= count[e] + 3'd1;

        if (pick_valid && send_load && pick_entry == 3'(e))
          sent[e] <= 1'b1;

        if (release_mark)
          mark[e] <= pending[e] && slot[e] == release_mark_slot;
        if (release_mark && pending[e] && slot[e] == release_mark_slot)
          drop[e] <= 1'b1;
        if (flush_mark && pending[e])
          drop[e] <= 1'b1;

        if (alloc[e / 4] && stage_port == 2'(e % 4)) begin
          state[e] <= PENDING;
          sent[e]  <= 1'b0;
          drop[e]  <= 1'b0;
          mark[e]  <= 1'b0;
          count[e] <= '0;
        end
      end

  // The fields of an entry load whenever its port is in the last stage and
  // the entry is free or consumed there, which covers every allocation. The
  // enable is then a few registers and not the allocation decision.
  always_ff @(posedge clk)
    for (int e = 0; e < 8; e++)
      if (stage_port == 2'(e % 4) && (state[e] == FREE || consume[e / 4])) begin
        line[e] <= alloc_line[e / 4];
        high[e] <= alloc_high[e / 4];
        word[e] <= alloc_word[e / 4];
        slot[e] <= alloc_slot;
      end

  // ==========================================================================
  // Held lines
  // ==========================================================================
  // The check for the port one stage behind is formed a cycle early from the
  // entries' values after this edge. Only an allocation in this cycle is left
  // to the next one, as its flag and a registered compare of its line, so the
  // allocation decision stays two LUTs from registers.
  logic [7:0] at_stage;
  logic [7:0] load;
  logic [7:0] busy_kept;
  logic [7:0] match_next;
  logic [1:0] held_kept;
  logic [1:0] held_new;
  logic [1:0] alloc_seen;

  always_comb
    for (int e = 0; e < 8; e++) begin
      at_stage[e]   = stage_port == 2'(e % 4);
      load[e]       = at_stage[e] && (state[e] == FREE || consume[e / 4]);
      busy_kept[e]  = settle_valid && settle_entry == 3'(e)
                    ? !drop[e]
                    : busy[e] && !(consume[e / 4] && at_stage[e] && state[e] == RETURNED);
      match_next[e] = load[e] ? alloc_line[e / 4] == ahead_line[e / 4]
                              : line[e] == ahead_line[e / 4];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_kept  <= '0;
      held_new   <= '0;
      alloc_seen <= '0;
    end else
      for (int c = 0; c < 2; c++) begin
        held_kept[c] <= 1'b0;
        held_new[c]  <= 1'b0;
        for (int q = 0; q < PORTS; q++)
          if (2'(q) != ahead_port) begin
            if (busy_kept[4 * c + q] && match_next[4 * c + q])
              held_kept[c] <= 1'b1;
            if (at_stage[4 * c + q] && match_next[4 * c + q])
              held_new[c] <= 1'b1;
          end
        alloc_seen[c] <= alloc[c];
      end

  assign held = held_kept | (alloc_seen & held_new);

`ifndef SYNTHESIS
  // the stage behind must bring the port and line that the check was formed for
  logic [1:0] held_direct;

  always_comb
    for (int c = 0; c < 2; c++) begin
      held_direct[c] = 1'b0;
      for (int q = 0; q < PORTS; q++)
        if (2'(q) != stage_port && busy[4 * c + q] && line[4 * c + q] == alloc_line[c])
          held_direct[c] = 1'b1;
    end

  always_ff @(posedge clk)
    if (!rst && held != held_direct)
      $error("fill_tracker: held line check formed ahead differs from the entries");
`endif

  // response fields not used: last (eight words are counted) and tag bit 3
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_response;
  assign unused_response = response.last ^ response.tag[3] ^ ^response.data[11:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
