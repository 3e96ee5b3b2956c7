// ============================================================================
// table_queue.sv : in-order table request queue and its clock crossings
// ============================================================================

// Requesters: 0 context cache, 1 write resolver, 2 read resolver, 3 table
// window. Only requesters 0 and 3 write; the resolvers' write bit is ignored.
module table_queue
  import ie_pkg::*;
#(
  parameter int REQUEST_DEPTH  = 16,
  parameter int RESPONSE_DEPTH = 16,
  parameter int TRACK_DEPTH    = 16
) (
  // ==========================================================================
  // Core side
  // ==========================================================================
  input  logic                clk_core,
  input  logic                rst_core,

  input  logic [3:0]          request_valid,
  output logic [3:0]          request_ready,
  input  table_req_t [3:0]    request,

  output logic [3:0]          response_valid,
  output table_rsp_t          response,
  output logic                response_lost,

  output logic                table_ready,
  output logic                table_lost,
  output logic                ecc_corrected,
  output logic                ecc_uncorrectable,
  output logic                context_write_accepted,

  // ==========================================================================
  // SDRAM side
  // ==========================================================================
  input  logic                clk_sdram,
  input  logic                rst_sdram,
  input  logic                init_done,
  output logic                core_in_reset,

  output logic                request_empty,
  input  logic                request_pop,
  output logic                request_write,
  output logic [19:0]         request_word,
  output logic [3:0]          request_count,
  output logic [63:0]         request_wdata,

  input  logic                response_push,
  input  logic [63:0]         response_data,
  input  logic                response_corrected,
  input  logic                response_uncorrectable,
  output logic [$clog2(RESPONSE_DEPTH):0] response_level
);

  localparam int REQUEST_BITS  = 1 + 20 + 4 + 64;
  localparam int RESPONSE_BITS = 64 + 2;
  localparam int TRACK_BITS    = 2 + 4 + 4;

  // ==========================================================================
  // SDRAM state seen from the core
  // ==========================================================================
  // TABLE_LOST is raised when the SDRAM domain enters reset or when its
  // initialization is undone, whichever the core sees first.
  logic ready_sync;
  logic ready_before;
  logic sdram_in_reset;
  logic reset_before;
  logic lost_event;
  logic draining;

  sync_bits u_ready_sync (
    .clk (clk_core),
    .rst (rst_core),
    .in  (init_done),
    .out (ready_sync)
  );

  sync_bits #(.RESET_VALUE(1'b1)) u_reset_sync (
    .clk (clk_core),
    .rst (rst_core),
    .in  (rst_sdram),
    .out (sdram_in_reset)
  );

  sync_bits #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk (clk_sdram),
    .rst (rst_sdram),
    .in  (rst_core),
    .out (core_in_reset)
  );

  assign lost_event = (ready_before && !ready_sync) || (sdram_in_reset && !reset_before);

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      ready_before <= 1'b0;
      reset_before <= 1'b1;
      table_lost   <= 1'b0;
    end else begin
      ready_before <= ready_sync;
      reset_before <= sdram_in_reset;
      table_lost   <= lost_event;
    end

  assign table_ready = ready_sync && !sdram_in_reset;

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // The winner goes into a staging register and is pushed into the crossing
  // on a later cycle, so no port's valid reaches the FIFO write. The room
  // check is registered, with a place kept for the push under way; the
  // table-ready flag is a register already and opens the queue in its first
  // cycle. Every requester's valid is a register, so the grant is two LUTs
  // deep.
  logic [REQUEST_BITS-1:0]        request_in;
  logic [REQUEST_BITS-1:0]        request_out;
  logic [$clog2(REQUEST_DEPTH):0] request_level;
  logic                           request_full;
  logic [$clog2(TRACK_DEPTH):0]   track_level;
  logic [3:0]                     grant;
  logic [1:0]                     last_grant;
  logic                           open;
  logic                           room;
  logic                           chosen_write;
  logic [1:0]                     chosen_port;
  logic                           stage_valid;
  logic                           stage_write;
  logic [19:0]                    stage_word;
  logic [3:0]                     stage_count;
  logic [3:0]                     stage_words;
  logic [3:0]                     stage_tag;
  logic [1:0]                     stage_port;
  logic [63:0]                    stage_wdata;
  logic                           push;
  logic                           stage_drop;
  logic                           take;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      room <= 1'b0;
    else
      room <= !draining && !lost_event
              && request_level <= ($bits(request_level))'(REQUEST_DEPTH - 2)
              && track_level <= ($bits(track_level))'(TRACK_DEPTH - 2);

  assign open = room && table_ready;

  // Round robin, the first valid port after the last grant. Each port's
  // grant is its own valid and those of the ports between the last grant
  // and it, six inputs, and the fields are an AND-OR over the one-hot grant,
  // so neither waits for the port number.
  function automatic logic [3:0] passed(input logic [1:0] last, input int port);
    logic [3:0] mask     = '0;
    int         distance = (port - int'(last) + 3) % 4 + 1;
    for (int step = 1; step < 4; step++)
      if (step < distance)
        mask[2'(int'(last) + step)] = 1'b1;
    return mask;
  endfunction

  logic [19:0] chosen_word;
  logic [3:0]  chosen_count;
  logic [3:0]  chosen_tag;
  logic [63:0] chosen_wdata;

  always_comb begin
    for (int port = 0; port < 4; port++)
      grant[port] = request_valid[port] && !(|(request_valid & passed(last_grant, port)));
    chosen_port  = {grant[2] || grant[3], grant[1] || grant[3]};
    chosen_write = (grant[0] && request[0].write) || (grant[3] && request[3].write);
    chosen_wdata = grant[0] ? request[0].wdata : request[3].wdata;
    chosen_word  = '0;
    chosen_count = '0;
    chosen_tag   = '0;
    for (int port = 0; port < 4; port++) begin
      chosen_word  |= {20{grant[port]}} & request[port].word;
      chosen_count |= {4{grant[port]}} & request[port].count;
      chosen_tag   |= {4{grant[port]}} & request[port].tag;
    end
  end

  assign request_ready = open ? grant : 4'b0000;
  assign take          = open && |request_valid;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      last_grant <= '0;
    else if (take)
      last_grant <= chosen_port;

  // Registered, so the register bus counts each context write out a cycle
  // late, which only holds a table-window read back by that cycle
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      context_write_accepted <= 1'b0;
    else
      context_write_accepted <= request_ready[0] && request[0].write;

  // A staged request is pushed while the queue is open. After an SDRAM reset
  // it is dropped instead, and a staged read joins the reads to be failed.
  assign push       = stage_valid && open;
  assign stage_drop = stage_valid && draining;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      stage_valid <= 1'b0;
    else if (take)
      stage_valid <= 1'b1;
    else if (push || stage_drop)
      stage_valid <= 1'b0;

  // The stage is free whenever the queue is open, because a staged request
  // is pushed then. Its fields load in every open cycle, granted or not, so
  // that no valid reaches their enable.
  always_ff @(posedge clk_core)
    if (open) begin
      stage_write <= chosen_write;
      stage_port  <= chosen_port;
      stage_word  <= chosen_word;
      stage_count <= chosen_count;
      stage_tag   <= chosen_tag;
      stage_wdata <= chosen_wdata;
    end

`ifndef SYNTHESIS
  // Round robin in its plain form, the nearest valid port after the last
  // grant, against the port number formed above
  logic [3:0] grant_check;

  always_comb begin
    grant_check = '0;
    for (int step = 4; step >= 1; step--)
      if (request_valid[2'(int'(last_grant) + step)])
        grant_check = 4'b0001 << 2'(int'(last_grant) + step);
  end

  always_ff @(posedge clk_core)
    if (!rst_core && (grant != grant_check || |request_ready != take))
      $error("table_queue: grant differs from the round robin");
`endif

  // ==========================================================================
  // Request crossing
  // ==========================================================================
  // A count of zero reads one word. It is mapped after the stage, which
  // keeps the map off the path from the grant.
  assign stage_words = (stage_count == 4'd0) ? 4'd1 : stage_count;
  assign request_in  = {stage_write, stage_word, stage_words, stage_wdata};

  async_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (REQUEST_DEPTH)
  ) u_request_fifo (
    .write_clk   (clk_core),
    .write_rst   (rst_core),
    .push        (push),
    .push_data   (request_in),
    .full        (request_full),
    .write_level (request_level),
    .read_clk    (clk_sdram),
    .read_rst    (rst_sdram),
    .pop         (request_pop),
    .pop_data    (request_out),
    .empty       (request_empty)
  );

  assign {request_write, request_word, request_count, request_wdata} = request_out;

  // ==========================================================================
  // Reads in flight
  // ==========================================================================
  logic                  track_empty;
  logic                  track_full;
  logic                  track_pop;
  logic [TRACK_BITS-1:0] track_out;
  logic [1:0]            head_port;
  logic [3:0]            head_tag;
  logic [3:0]            head_count;
  logic [3:0]            delivered;
  logic                  head_last;

  fifo_sync #(
    .WIDTH (TRACK_BITS),
    .DEPTH (TRACK_DEPTH)
  ) u_track (
    .clk       (clk_core),
    .rst       (rst_core),
    .push      ((push || stage_drop) && !stage_write),
    .push_data ({stage_port, stage_tag, stage_words}),
    .full      (track_full),
    .pop       (track_pop),
    .pop_data  (track_out),
    .empty     (track_empty),
    .level     (track_level)
  );

  assign {head_port, head_tag, head_count} = track_out;
  assign head_last = delivered + 1'b1 == head_count;

  // ==========================================================================
  // Response crossing
  // ==========================================================================
  logic                     response_empty;
  logic [RESPONSE_BITS-1:0] response_out;
  logic [63:0]              word_data;
  logic                     word_corrected;
  logic                     word_uncorrectable;
  logic                     serve;
  logic                     response_full;

  async_fifo #(
    .WIDTH (RESPONSE_BITS),
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_fifo (
    .write_clk   (clk_sdram),
    .write_rst   (rst_sdram),
    .push        (response_push),
    .push_data   ({response_data, response_corrected, response_uncorrectable}),
    .full        (response_full),
    .write_level (response_level),
    .read_clk    (clk_core),
    .read_rst    (rst_core),
    .pop         (!response_empty),
    .pop_data    (response_out),
    .empty       (response_empty)
  );

  assign {word_data, word_corrected, word_uncorrectable} = response_out;

  // The queues' levels stand in for their full flags, and the sequencer
  // reserves response space before it reads
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_levels;
  assign unused_levels = ^{request_full, track_full, response_full};
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Delivery
  // ==========================================================================
  // A word that arrives with no read waiting for it, or while the reads in
  // flight are being failed, is dropped. After an SDRAM reset every read in
  // flight completes word by word with ecc_error set.
  assign serve     = !track_empty && (draining || !response_empty);
  assign track_pop = serve && head_last;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      draining <= 1'b0;
    else if (lost_event)
      draining <= 1'b1;
    else if (track_empty && !stage_valid)
      draining <= 1'b0;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)
      delivered <= '0;
    else if (serve)
      delivered <= head_last ? 4'd0 : delivered + 1'b1;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      response_valid    <= '0;
      response_lost     <= 1'b0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      response_valid    <= serve ? 4'b0001 << head_port : 4'b0000;
      response_lost     <= draining;
      ecc_corrected     <= serve && !draining && word_corrected;
      ecc_uncorrectable <= serve && !draining && word_uncorrectable;
    end

  always_ff @(posedge clk_core) begin
    response.data      <= draining ? 64'd0 : word_data;
    response.ecc_error <= draining || word_uncorrectable;
    response.last      <= head_last;
    response.tag       <= head_tag;
  end

endmodule
