// ============================================================================
// ie_top.sv : integrity engine top level
// ============================================================================

module ie_top
  import ie_pkg::*;
(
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
  // Clocks
  // ==========================================================================
  logic clk_ref;
  logic pll_link_250;
  logic clk_port_tx;
  logic clk_port_tx90;
  logic clk_core;
  logic clk_sdram;
  logic clk_sdram_shift;
  logic pll_a_lock;
  logic pll_b_lock;

  clock_gen u_clock_gen (
    .ref_clk_25      (ref_clk_25),
    .clk_ref         (clk_ref),
    .pll_link_250    (pll_link_250),
    .clk_port_tx     (clk_port_tx),
    .clk_port_tx90   (clk_port_tx90),
    .clk_core        (clk_core),
    .pll_a_lock      (pll_a_lock),
    .clk_sdram       (clk_sdram),
    .clk_sdram_shift (clk_sdram_shift),
    .pll_b_lock      (pll_b_lock)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Domain order of RESET_REQUEST: core, port transmit, port receive 0 to 3,
  // link, SDRAM
  logic [7:0]  reset_request;
  logic [7:0]  reset_async;
  logic        board_reset_async;
  logic        link_eclk_stop;
  logic        link_divider_reset;
  logic [15:0] session_seed;
  logic        session_advance;

  logic        rst_core;
  logic        rst_core_board;
  logic        rst_port_tx;
  logic [3:0]  rst_port_rx;
  logic        rst_sdram;

  reset_sync u_core_board_reset (.clk(clk_core), .rst_async(board_reset_async), .rst(rst_core_board));
  reset_sync u_core_reset       (.clk(clk_core), .rst_async(reset_async[0]),    .rst(rst_core));
  reset_sync u_port_tx_reset    (.clk(clk_port_tx), .rst_async(reset_async[1]), .rst(rst_port_tx));
  reset_sync u_sdram_reset      (.clk(clk_sdram), .rst_async(reset_async[7]),   .rst(rst_sdram));

  for (genvar port = 0; port < PORTS; port++) begin : g_rx_reset
    reset_sync u_port_rx_reset (
      .clk       (rgmii_rxc[port]),
      .rst_async (reset_async[2 + port]),
      .rst       (rst_port_rx[port])
    );
  end

  reset_ctrl u_reset_ctrl (
    .clk_ref            (clk_ref),
    .board_reset_n      (board_reset_n),
    .pll_a_lock         (pll_a_lock),
    .pll_b_lock         (pll_b_lock),
    .clk_core           (clk_core),
    .rst_core_board     (rst_core_board),
    .request_core       (reset_request),
    .session_advance    (session_advance),
    .reset_async        (reset_async),
    .board_reset_async  (board_reset_async),
    .link_eclk_stop     (link_eclk_stop),
    .link_divider_reset (link_divider_reset),
    .session_seed       (session_seed)
  );

  // Unit reset indices. The core units keep their own names for their reset,
  // but all of them take the one core reset of the primary network below.
  localparam int UNIT_CACHE          = 0;
  localparam int UNIT_TABLE          = 1;
  localparam int UNIT_WRITE_RESOLVER = 2;
  localparam int UNIT_READ_RESOLVER  = 3;
  localparam int UNIT_HOSTLINK       = 4;
  localparam int UNIT_RING           = 5;
  localparam int UNIT_GMAC           = 6;
  localparam int UNIT_XPORT          = UNIT_GMAC + PORTS;
  localparam int UNIT_SPLIT_MERGE    = UNIT_XPORT + PORTS;
  localparam int UNIT_PORT_STAGE     = UNIT_SPLIT_MERGE + PORTS;
  localparam int UNIT_WINDOW_STAGE   = UNIT_PORT_STAGE + PORTS;
  localparam int UNIT_XPORT_QUEUE    = UNIT_WINDOW_STAGE + 1;
  localparam int UNIT_XPORT_RECEIVE  = UNIT_XPORT_QUEUE + PORTS;
  localparam int UNIT_XPORT_BUILD    = UNIT_XPORT_RECEIVE + PORTS;
  localparam int CORE_UNITS          = UNIT_XPORT_BUILD + PORTS;

  logic [CORE_UNITS-1:0] rst_core_unit;
  logic [PORTS-1:0]      rst_port_tx_unit;
  logic [PORTS-1:0]      rst_port_rx_unit;
  logic                  rst_sdram_unit;

  // The core reset leaves one kept chain onto a primary clock network through
  // its own DCCA, and every core unit takes it from there. Registered copies
  // per unit were still die-wide nets, because several units spread over most
  // of the die, and their release took 13 to 18 ns of routing on the routes.
  logic rst_core_chain, rst_core_global;

  reset_fanout #(.COPIES(1)) u_core_fanout (
    .clk (clk_core), .rst (rst_core), .rst_copy (rst_core_chain)
  );

  DCCA u_core_reset_buffer (.CLKI(rst_core_chain), .CE(1'b1), .CLKO(rst_core_global));

  assign rst_core_unit = {CORE_UNITS{rst_core_global}};

  reset_fanout #(.COPIES(PORTS)) u_port_tx_fanout (
    .clk (clk_port_tx), .rst (rst_port_tx), .rst_copy (rst_port_tx_unit)
  );
  reset_fanout #(.COPIES(1)) u_sdram_fanout (
    .clk (clk_sdram), .rst (rst_sdram), .rst_copy (rst_sdram_unit)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_rx_fanout
    reset_fanout #(.COPIES(1)) u_port_rx_fanout (
      .clk (rgmii_rxc[port]), .rst (rst_port_rx[port]), .rst_copy (rst_port_rx_unit[port])
    );
  end

  // PHYs come out of reset with the core
  always_ff @(posedge clk_core or posedge rst_core_unit[UNIT_GMAC])
    if (rst_core_unit[UNIT_GMAC])
      phy_reset_n <= '0;
    else
      phy_reset_n <= '1;

  // ==========================================================================
  // Shared status
  // ==========================================================================
  // Status lines between units pass one register, and each line reaches
  // all its units in the same cycle.
  logic        link_up_link, link_up;
  logic        pause_request_link;
  logic        session_renewed_link, session_renewed;
  logic        table_lost_table, table_lost;
  logic [7:0]  reset_request_table;
  logic        peer_write_table;
  logic [4:0]  peer_write_index_table;
  logic [47:0] peer_write_value_table;

  // The ports register their lines of these in g_port, in the same cycle
  pipe_register #(.WIDTH(2)) u_link_status (
    .clk (clk_core),
    .rst (rst_core_unit[UNIT_HOSTLINK]),
    .in  ({link_up_link, session_renewed_link}),
    .out ({link_up, session_renewed})
  );

  pipe_register #(.WIDTH(8)) u_table_status (
    .clk (clk_core),
    .rst (rst_core_unit[UNIT_TABLE]),
    .in  (reset_request_table),
    .out (reset_request)
  );

  // The table-lost flush takes a kept copy per reader, as the ports' copies
  // below, because synthesis merged this one into a port's copy on the far
  // side of the die
  pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_cache_lost_copy (
    .clk (clk_core),
    .rst (rst_core_unit[UNIT_TABLE]),
    .in  (table_lost_table),
    .out (table_lost)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================
  logic     soc_req_valid, soc_req_ready, soc_rsp_valid;
  reg_req_t soc_req;
  reg_rsp_t soc_rsp;

  logic     ring_req_valid, ring_req_ready, ring_rsp_valid;
  reg_req_t ring_req;
  reg_rsp_t ring_rsp;
  logic     main_req_valid, main_req_ready, main_rsp_valid;
  reg_req_t main_req;
  reg_rsp_t main_rsp;

  reg_split u_reg_split (
    .clk            (clk_core),
    .rst            (rst_core_unit[UNIT_RING]),
    .req_valid      (soc_req_valid),
    .req_ready      (soc_req_ready),
    .req            (soc_req),
    .rsp_valid      (soc_rsp_valid),
    .rsp            (soc_rsp),
    .ring_req_valid (ring_req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req       (ring_req),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp       (ring_rsp),
    .main_req_valid (main_req_valid),
    .main_req_ready (main_req_ready),
    .main_req       (main_req),
    .main_rsp_valid (main_rsp_valid),
    .main_rsp       (main_rsp)
  );

  // Decoded accesses to the units. Each unit has its own request and answer
  // register, and the decoder takes one access at a time, so the one-entry
  // stages cost no throughput. Target 0 is the host link, 1 to 4 the
  // transports and 5 to 8 the MACs.
  localparam int REG_TARGETS = 1 + 2 * PORTS;

  reg_req_t                   unit_reg_req;
  logic     [REG_TARGETS-1:0] decoder_req_valid, decoder_req_ready;
  logic     [REG_TARGETS-1:0] decoder_rsp_valid, decoder_rsp_ready;
  reg_rsp_t [REG_TARGETS-1:0] decoder_rsp;
  logic     [REG_TARGETS-1:0] target_req_valid, target_req_ready;
  reg_req_t [REG_TARGETS-1:0] target_req;
  logic     [REG_TARGETS-1:0] target_rsp_valid, target_rsp_ready;
  reg_rsp_t [REG_TARGETS-1:0] target_rsp;
  logic     [REG_TARGETS-1:0] target_reset;

  logic     link_reg_req_valid, link_reg_req_ready, link_reg_rsp_valid, link_reg_rsp_ready;
  reg_rsp_t link_reg_rsp;
  logic     [PORTS-1:0] xport_reg_req_valid, xport_reg_req_ready, xport_reg_rsp_valid;
  logic     [PORTS-1:0] xport_reg_rsp_ready;
  reg_rsp_t [PORTS-1:0] xport_reg_rsp;
  logic     [PORTS-1:0] gmac_reg_req_valid, gmac_reg_req_ready, gmac_reg_rsp_valid;
  logic     [PORTS-1:0] gmac_reg_rsp_ready;
  reg_rsp_t [PORTS-1:0] gmac_reg_rsp;

  assign decoder_req_valid = {gmac_reg_req_valid, xport_reg_req_valid, link_reg_req_valid};
  assign decoder_rsp_ready = {gmac_reg_rsp_ready, xport_reg_rsp_ready, link_reg_rsp_ready};
  assign {gmac_reg_req_ready, xport_reg_req_ready, link_reg_req_ready} = decoder_req_ready;
  assign {gmac_reg_rsp_valid, xport_reg_rsp_valid, link_reg_rsp_valid} = decoder_rsp_valid;
  assign {gmac_reg_rsp, xport_reg_rsp, link_reg_rsp}                   = decoder_rsp;
  assign target_reset = {rst_core_unit[UNIT_GMAC +: PORTS], rst_core_unit[UNIT_XPORT +: PORTS],
                         rst_core_unit[UNIT_HOSTLINK]};

  for (genvar target = 0; target < REG_TARGETS; target++) begin : g_reg_target
    skid_buffer #(.WIDTH($bits(reg_req_t)), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_request (
      .clk       (clk_core),
      .rst       (target_reset[target]),
      .flush     (1'b0),
      .in_valid  (decoder_req_valid[target]),
      .in_ready  (decoder_req_ready[target]),
      .in_data   (unit_reg_req),
      .in_keep   (1'b1),
      .out_valid (target_req_valid[target]),
      .out_ready (target_req_ready[target]),
      .out_data  (target_req[target])
    );

    skid_buffer #(.WIDTH($bits(reg_rsp_t)), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_answer (
      .clk       (clk_core),
      .rst       (rst_core_unit[UNIT_TABLE]),
      .flush     (1'b0),
      .in_valid  (target_rsp_valid[target]),
      .in_ready  (target_rsp_ready[target]),
      .in_data   (target_rsp[target]),
      .in_keep   (1'b1),
      .out_valid (decoder_rsp_valid[target]),
      .out_ready (decoder_rsp_ready[target]),
      .out_data  (decoder_rsp[target])
    );
  end

`ifndef SYNTHESIS
  // The host link target answers without a ready, which is safe because
  // the decoder has one access outstanding and the answer stage is empty
  always @(posedge clk_core)
    if (target_rsp_valid[0] && !target_rsp_ready[0])
      $fatal(1, "ie_top: host link register answer dropped");
`endif

  // ==========================================================================
  // Context cache and table controller
  // ==========================================================================
  // Requesters 0 to 3 are the ports, requester 4 is the table window. The
  // cache answers every requester without back-pressure, because each one
  // takes its answer in the cycle it arrives.
  localparam int WINDOW = PORTS;

  logic     [PORTS:0] unit_ctx_req_valid, unit_ctx_req_ready;
  ctx_req_t [PORTS:0] unit_ctx_req;
  logic     [PORTS:0] cache_req_valid, cache_req_ready, cache_rsp_valid;
  ctx_req_t [PORTS:0] cache_req;
  ctx_rsp_t           cache_rsp;
  logic     [PORTS:0] ctx_rsp_valid;
  ctx_rsp_t           ctx_rsp;
  logic     [PORTS:0] ctx_request_reset;

  assign ctx_request_reset = {rst_core_unit[UNIT_WINDOW_STAGE], rst_core_unit[UNIT_PORT_STAGE +: PORTS]};

  for (genvar requester = 0; requester <= PORTS; requester++) begin : g_ctx_request
    skid_buffer #(.WIDTH($bits(ctx_req_t)), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_request (
      .clk       (clk_core),
      .rst       (ctx_request_reset[requester]),
      .flush     (1'b0),
      .in_valid  (unit_ctx_req_valid[requester]),
      .in_ready  (unit_ctx_req_ready[requester]),
      .in_data   (unit_ctx_req[requester]),
      .in_keep   (1'b1),
      .out_valid (cache_req_valid[requester]),
      .out_ready (cache_req_ready[requester]),
      .out_data  (cache_req[requester])
    );
  end

  pipe_register #(.WIDTH(PORTS + 1)) u_ctx_answer_valid (
    .clk (clk_core),
    .rst (rst_core_unit[UNIT_CACHE]),
    .in  (cache_rsp_valid),
    .out (ctx_rsp_valid)
  );

  always_ff @(posedge clk_core)
    if (|cache_rsp_valid)
      ctx_rsp <= cache_rsp;

  // Fills and writes of the cache, page-list fills of the write and the read
  // resolver, one shared answer bus without back-pressure
  logic       [2:0] unit_table_req_valid, unit_table_req_ready;
  table_req_t [2:0] unit_table_req;
  logic       [2:0] table_req_valid, table_req_ready, table_rsp_valid_table, table_rsp_valid;
  table_req_t [2:0] table_req;
  table_rsp_t       table_rsp_table, table_rsp;
  logic       [2:0] table_request_reset;

  assign table_request_reset = {rst_core_unit[UNIT_READ_RESOLVER], rst_core_unit[UNIT_WRITE_RESOLVER],
                                rst_core_unit[UNIT_CACHE]};

  for (genvar requester = 0; requester < 3; requester++) begin : g_table_request
    skid_buffer #(.WIDTH($bits(table_req_t)), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_request (
      .clk       (clk_core),
      .rst       (table_request_reset[requester]),
      .flush     (1'b0),
      .in_valid  (unit_table_req_valid[requester]),
      .in_ready  (unit_table_req_ready[requester]),
      .in_data   (unit_table_req[requester]),
      .in_keep   (1'b1),
      .out_valid (table_req_valid[requester]),
      .out_ready (table_req_ready[requester]),
      .out_data  (table_req[requester])
    );
  end

  pipe_register #(.WIDTH(3)) u_table_answer_valid (
    .clk (clk_core),
    .rst (rst_core_unit[UNIT_TABLE]),
    .in  (table_rsp_valid_table),
    .out (table_rsp_valid)
  );

  always_ff @(posedge clk_core)
    if (|table_rsp_valid_table)
      table_rsp <= table_rsp_table;

  ctx_cache u_ctx_cache (
    .clk               (clk_core),
    .rst               (rst_core_unit[UNIT_CACHE]),
    .req_valid         (cache_req_valid),
    .req_ready         (cache_req_ready),
    .req               (cache_req),
    .rsp_valid         (cache_rsp_valid),
    .rsp_ready         ('1),
    .rsp               (cache_rsp),
    .table_req_valid   (unit_table_req_valid[0]),
    .table_req_ready   (unit_table_req_ready[0]),
    .table_req         (unit_table_req[0]),
    .table_rsp_valid   (table_rsp_valid[0]),
    .table_rsp         (table_rsp),
    .flush             (table_lost),
    .ecc_corrected     (),
    .ecc_uncorrectable ()
  );

  table_ctrl u_table_ctrl (
    .clk_core            (clk_core),
    .rst_core            (rst_core_unit[UNIT_TABLE]),
    .clk_sdram           (clk_sdram),
    .rst_sdram           (rst_sdram_unit),
    .clk_sdram_shift     (clk_sdram_shift),
    .reg_req_valid       (main_req_valid),
    .reg_req_ready       (main_req_ready),
    .reg_req             (main_req),
    .reg_rsp_valid       (main_rsp_valid),
    .reg_rsp_ready       (1'b1),
    .reg_rsp             (main_rsp),
    .unit_reg_req        (unit_reg_req),
    .link_reg_req_valid  (link_reg_req_valid),
    .link_reg_req_ready  (link_reg_req_ready),
    .link_reg_rsp_valid  (link_reg_rsp_valid),
    .link_reg_rsp        (link_reg_rsp),
    .link_reg_rsp_ready  (link_reg_rsp_ready),
    .xport_reg_req_valid (xport_reg_req_valid),
    .xport_reg_req_ready (xport_reg_req_ready),
    .xport_reg_rsp_valid (xport_reg_rsp_valid),
    .xport_reg_rsp       (xport_reg_rsp),
    .xport_reg_rsp_ready (xport_reg_rsp_ready),
    .gmac_reg_req_valid  (gmac_reg_req_valid),
    .gmac_reg_req_ready  (gmac_reg_req_ready),
    .gmac_reg_rsp_valid  (gmac_reg_rsp_valid),
    .gmac_reg_rsp        (gmac_reg_rsp),
    .gmac_reg_rsp_ready  (gmac_reg_rsp_ready),
    .link_up             (link_up),
    .session_renewed     (session_renewed),
    .table_lost          (table_lost_table),
    .reset_request       (reset_request_table),
    .peer_write          (peer_write_table),
    .peer_write_index    (peer_write_index_table),
    .peer_write_value    (peer_write_value_table),
    .cpl_base            (),
    .cpl_size            (),
    .cpl_tail            (),
    .cpl_tail_write      (),
    .cpl_head            ('0),
    .ctrl_base           (),
    .ctrl_size           (),
    .ctrl_tail           (),
    .ctrl_tail_write     (),
    .ctrl_head           ('0),
    .ctx_req_valid       (unit_ctx_req_valid[WINDOW]),
    .ctx_req_ready       (unit_ctx_req_ready[WINDOW]),
    .ctx_req             (unit_ctx_req[WINDOW]),
    .ctx_rsp_valid       (ctx_rsp_valid[WINDOW]),
    .ctx_rsp             (ctx_rsp),
    .table_req_valid     (table_req_valid),
    .table_req_ready     (table_req_ready),
    .table_req           (table_req),
    .table_rsp_valid     (table_rsp_valid_table),
    .table_rsp           (table_rsp_table),
    .sdram_clk           (sdram_clk),
    .sdram_cke           (sdram_cke),
    .sdram_cs_n          (sdram_cs_n),
    .sdram_ras_n         (sdram_ras_n),
    .sdram_cas_n         (sdram_cas_n),
    .sdram_we_n          (sdram_we_n),
    .sdram_a             (sdram_a),
    .sdram_ba            (sdram_ba),
    .sdram_dqm           (sdram_dqm),
    .sdram_dq            (sdram_dq),
    .flash_cs_n          (flash_cs_n),
    .flash_mosi          (flash_mosi),
    .flash_miso          (flash_miso),
    .reconfig_n          (reconfig_n),
    .phy_mdc             (phy_mdc),
    .phy_mdio            (phy_mdio)
  );

  // ==========================================================================
  // Resolvers
  // ==========================================================================
  // Index 0 is the write resolver, 1 the read resolver. Requests, answers
  // and releases pass one-entry stages, because a port sends one request
  // per frame and the resolver answers a few segments per frame.
  logic         [1:0][PORTS-1:0] port_resolve_valid, port_resolve_ready;
  resolve_req_t [1:0][PORTS-1:0] port_resolve;
  logic         [1:0][PORTS-1:0] resolver_request_valid, resolver_request_ready;
  resolve_req_t [1:0][PORTS-1:0] resolver_request;
  logic         [1:0][PORTS-1:0] resolver_seg_valid, resolver_seg_ready;
  seg_t         [1:0][PORTS-1:0] resolver_seg;
  logic         [1:0][PORTS-1:0] port_answer_valid, port_answer_ready;
  seg_t         [1:0][PORTS-1:0] port_answer;
  logic         [1:0][PORTS-1:0] port_release_valid, port_release_ready;
  slot_t        [1:0][PORTS-1:0] port_release;
  logic         [1:0][PORTS-1:0] resolver_release_valid, resolver_release_ready;
  slot_t        [1:0][PORTS-1:0] resolver_release;
  logic         [1:0][PORTS-1:0] resolver_released_valid, port_released_valid;
  slot_t        [1:0][PORTS-1:0] resolver_released, port_released;

  for (genvar direction = 0; direction < 2; direction++) begin : g_resolver
    localparam int UNIT = direction == 0 ? UNIT_WRITE_RESOLVER : UNIT_READ_RESOLVER;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      skid_buffer #(.WIDTH($bits(resolve_req_t)), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_request (
        .clk       (clk_core),
        .rst       (rst_core_unit[UNIT]),
        .flush     (1'b0),
        .in_valid  (port_resolve_valid[direction][port]),
        .in_ready  (port_resolve_ready[direction][port]),
        .in_data   (port_resolve[direction][port]),
        .in_keep   (1'b1),
        .out_valid (resolver_request_valid[direction][port]),
        .out_ready (resolver_request_ready[direction][port]),
        .out_data  (resolver_request[direction][port])
      );

      skid_buffer #(.WIDTH($bits(seg_t)), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_answer (
        .clk       (clk_core),
        .rst       (rst_core_unit[UNIT_PORT_STAGE + port]),
        .flush     (1'b0),
        .in_valid  (resolver_seg_valid[direction][port]),
        .in_ready  (resolver_seg_ready[direction][port]),
        .in_data   (resolver_seg[direction][port]),
        .in_keep   (1'b1),
        .out_valid (port_answer_valid[direction][port]),
        .out_ready (port_answer_ready[direction][port]),
        .out_data  (port_answer[direction][port])
      );

      skid_buffer #(.WIDTH($bits(slot_t)), .FULL_RATE(1'b0)) u_release (
        .clk       (clk_core),
        .rst       (rst_core_unit[UNIT]),
        .flush     (1'b0),
        .in_valid  (port_release_valid[direction][port]),
        .in_ready  (port_release_ready[direction][port]),
        .in_data   (port_release[direction][port]),
        .in_keep   (1'b1),
        .out_valid (resolver_release_valid[direction][port]),
        .out_ready (resolver_release_ready[direction][port]),
        .out_data  (resolver_release[direction][port])
      );

      pipe_register #(.WIDTH(1 + $bits(slot_t))) u_released (
        .clk (clk_core),
        .rst (rst_core_unit[UNIT_PORT_STAGE + port]),
        .in  ({resolver_released_valid[direction][port], resolver_released[direction][port]}),
        .out ({port_released_valid[direction][port], port_released[direction][port]})
      );
    end

    logic resolver_lost;

    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_lost_copy (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_TABLE]),
      .in  (table_lost_table),
      .out (resolver_lost)
    );

    resolver #(.DIRECTION(direction == 0 ? DIR_WRITE : DIR_READ)) u_resolver (
      .clk             (clk_core),
      .rst             (rst_core_unit[UNIT]),
      .request_valid   (resolver_request_valid[direction]),
      .request_ready   (resolver_request_ready[direction]),
      .request         (resolver_request[direction]),
      .seg_valid       (resolver_seg_valid[direction]),
      .seg_ready       (resolver_seg_ready[direction]),
      .seg             (resolver_seg[direction]),
      .release_valid   (resolver_release_valid[direction]),
      .release_ready   (resolver_release_ready[direction]),
      .release_slot    (resolver_release[direction]),
      .released_valid  (resolver_released_valid[direction]),
      .released_slot   (resolver_released[direction]),
      .flush_all       (resolver_lost),
      .table_req_valid (unit_table_req_valid[1 + direction]),
      .table_req_ready (unit_table_req_ready[1 + direction]),
      .table_req       (unit_table_req[1 + direction]),
      .table_rsp_valid (table_rsp_valid[1 + direction]),
      .table_rsp_ready (),
      .table_rsp       (table_rsp)
    );
  end

  // ==========================================================================
  // Host link
  // ==========================================================================
  logic         [PORTS-1:0] port_seg_valid, port_seg_ready, port_seg_keep;
  seg_t         [PORTS-1:0] port_seg;
  logic         [PORTS-1:0] link_seg_valid, link_seg_ready;
  seg_t                     link_seg [PORTS];
  logic         [PORTS-1:0] link_payload_req_valid, link_payload_req_ready;
  payload_req_t             link_payload_req [PORTS];
  logic         [PORTS-1:0] buffer_payload_req_valid, buffer_payload_req_ready;
  payload_req_t [PORTS-1:0] buffer_payload_req;
  logic         [PORTS-1:0] buffer_payload_valid, buffer_payload_ready;
  logic         [PORTS-1:0][63:0] buffer_payload_data;
  logic         [PORTS-1:0] link_payload_valid, link_payload_ready;
  logic         [63:0]      link_payload_data [PORTS];
  logic         [PORTS-1:0] link_slot_free_valid, slot_free_valid;
  logic         [1:0]       link_slot_free_slot [PORTS];
  logic         [PORTS-1:0][1:0] slot_free_slot;
  logic         [PORTS-1:0] link_merge_valid, merge_valid;
  merge_write_t             link_merge_write [PORTS];
  merge_write_t [PORTS-1:0] merge_write;
  logic         [PORTS-1:0] link_read_error_valid, read_error_valid;
  logic         [1:0]       link_read_error_slot [PORTS];
  logic         [9:0]       link_read_error_words [PORTS];
  logic         [PORTS-1:0][1:0] read_error_slot;
  logic         [PORTS-1:0][9:0] read_error_words;
  logic         [PORTS-1:0] port_failed_io, link_failed_io;

  // A session change drops every segment still queued for the old session,
  // on the cycle the host link renews it and on the cycle the ports see it.
  // Control frames are kept, because only the link frees their staging
  // buffer.
  logic seg_flush;

  assign seg_flush = session_renewed_link || session_renewed;

  for (genvar port = 0; port < PORTS; port++) begin : g_link_port
    assign port_seg_keep[port] = port_seg[port].kind == SEG_CTRL_RX;

    // One entry, because a port sends a few segments per frame
    skid_buffer #(.WIDTH($bits(seg_t)), .FULL_RATE(1'b0), .SPLIT_ENABLE(1'b1)) u_seg (
      .clk       (clk_core),
      .rst       (rst_core_unit[UNIT_HOSTLINK]),
      .flush     (seg_flush),
      .in_valid  (port_seg_valid[port]),
      .in_ready  (port_seg_ready[port]),
      .in_data   (port_seg[port]),
      .in_keep   (port_seg_keep[port]),
      .out_valid (link_seg_valid[port]),
      .out_ready (link_seg_ready[port]),
      .out_data  (link_seg[port])
    );

    skid_buffer #(.WIDTH($bits(payload_req_t)), .FULL_RATE(1'b0)) u_payload_request (
      .clk       (clk_core),
      .rst       (rst_core_unit[UNIT_SPLIT_MERGE + port]),
      .flush     (1'b0),
      .in_valid  (link_payload_req_valid[port]),
      .in_ready  (link_payload_req_ready[port]),
      .in_data   (link_payload_req[port]),
      .in_keep   (1'b1),
      .out_valid (buffer_payload_req_valid[port]),
      .out_ready (buffer_payload_req_ready[port]),
      .out_data  (buffer_payload_req[port])
    );

    skid_buffer #(.WIDTH(64)) u_payload (
      .clk       (clk_core),
      .rst       (rst_core_unit[UNIT_HOSTLINK]),
      .flush     (1'b0),
      .in_valid  (buffer_payload_valid[port]),
      .in_ready  (buffer_payload_ready[port]),
      .in_data   (buffer_payload_data[port]),
      .in_keep   (1'b1),
      .out_valid (link_payload_valid[port]),
      .out_ready (link_payload_ready[port]),
      .out_data  (link_payload_data[port])
    );

    pipe_register #(.WIDTH(1 + 2)) u_slot_free (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_XPORT + port]),
      .in  ({link_slot_free_valid[port], link_slot_free_slot[port]}),
      .out ({slot_free_valid[port], slot_free_slot[port]})
    );

    pipe_register #(.WIDTH(1)) u_failed_io (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_HOSTLINK]),
      .in  (port_failed_io[port]),
      .out (link_failed_io[port])
    );

    pipe_register #(.WIDTH(1)) u_merge_valid (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_SPLIT_MERGE + port]),
      .in  (link_merge_valid[port]),
      .out (merge_valid[port])
    );

    // A failed completion keeps its place among the merge writes
    pipe_register #(.WIDTH(1)) u_read_error_valid (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_SPLIT_MERGE + port]),
      .in  (link_read_error_valid[port]),
      .out (read_error_valid[port])
    );

    always_ff @(posedge clk_core) begin
      merge_write[port]      <= link_merge_write[port];
      read_error_slot[port]  <= link_read_error_slot[port];
      read_error_words[port] <= link_read_error_words[port];
    end
  end

  hostlink u_hostlink (
    .link_tx           (link_tx),
    .link_tx_clk       (link_tx_clk),
    .link_rx           (link_rx),
    .link_rx_clk       (link_rx_clk),
    .pll_link_250      (pll_link_250),
    .link_tx_eclk_stop (link_eclk_stop),
    .link_tx_div_reset (link_divider_reset),
    .link_rx_eclk_stop (link_eclk_stop),
    .link_rx_div_reset (link_divider_reset),
    .rst_link_async    (reset_async[6]),
    .clk_link_tx       (),
    .rst_link_tx       (),
    .clk_link_rx       (),
    .rst_link_rx       (),
    .clk_core          (clk_core),
    .rst_core          (rst_core_unit[UNIT_HOSTLINK]),
    .session_seed      (session_seed),
    .session_advance   (session_advance),
    .seg_valid         (link_seg_valid),
    .seg_ready         (link_seg_ready),
    .seg               (link_seg),
    .payload_req_valid (link_payload_req_valid),
    .payload_req_ready (link_payload_req_ready),
    .payload_req       (link_payload_req),
    .payload_valid     (link_payload_valid),
    .payload_ready     (link_payload_ready),
    .payload_data      (link_payload_data),
    .slot_free_valid   (link_slot_free_valid),
    .slot_free_kind    (),
    .slot_free_slot    (link_slot_free_slot),
    .merge_valid       (link_merge_valid),
    .merge_write       (link_merge_write),
    .read_error_valid  (link_read_error_valid),
    .read_error_slot   (link_read_error_slot),
    .read_error_words  (link_read_error_words),
    .failed_io         (link_failed_io),
    .reg_req_valid     (soc_req_valid),
    .reg_req_ready     (soc_req_ready),
    .reg_req           (soc_req),
    .reg_rsp_valid     (soc_rsp_valid),
    .reg_rsp           (soc_rsp),
    .target_req_valid  (target_req_valid[0]),
    .target_req_ready  (target_req_ready[0]),
    .target_req        (target_req[0]),
    .target_rsp_valid  (target_rsp_valid[0]),
    .target_rsp        (target_rsp[0]),
    .link_up           (link_up_link),
    .pause_request     (pause_request_link),
    .session_renewed   (session_renewed_link)
  );

  // ==========================================================================
  // Completion and control rings
  // ==========================================================================
  // The ring block grants one port per cycle and hands it the entry address
  // in the same cycle. grant_stage registers both ways and keeps the
  // address with the grant.
  logic [PORTS-1:0] entry_request, entry_grant, control_request, control_grant;
  logic [PORTS-1:0] ring_entry_request, ring_entry_grant, ring_control_request, ring_control_grant;
  logic [63:0]      entry_address, control_address, ring_entry_address, ring_control_address;
  logic             entry_phase, ring_entry_phase;
  logic [7:0]       control_index, ring_control_index;

  grant_stage #(.REQUESTERS(PORTS), .WIDTH(64 + 1)) u_entry_grant (
    .clk             (clk_core),
    .rst             (rst_core_unit[UNIT_RING]),
    .unit_request    (entry_request),
    .unit_grant      (entry_grant),
    .unit_value      ({entry_address, entry_phase}),
    .arbiter_request (ring_entry_request),
    .arbiter_grant   (ring_entry_grant),
    .arbiter_value   ({ring_entry_address, ring_entry_phase})
  );

  grant_stage #(.REQUESTERS(PORTS), .WIDTH(64 + 8)) u_control_grant (
    .clk             (clk_core),
    .rst             (rst_core_unit[UNIT_RING]),
    .unit_request    (control_request),
    .unit_grant      (control_grant),
    .unit_value      ({control_address, control_index}),
    .arbiter_request (ring_control_request),
    .arbiter_grant   (ring_control_grant),
    .arbiter_value   ({ring_control_address, ring_control_index})
  );

  cpl_ring u_cpl_ring (
    .clk             (clk_core),
    .rst             (rst_core_unit[UNIT_RING]),
    .reg_req         (ring_req),
    .reg_req_valid   (ring_req_valid),
    .reg_req_ready   (ring_req_ready),
    .reg_rsp         (ring_rsp),
    .reg_rsp_valid   (ring_rsp_valid),
    .reg_rsp_ready   (1'b1),
    .entry_request   (ring_entry_request),
    .entry_grant     (ring_entry_grant),
    .entry_address   (ring_entry_address),
    .entry_phase     (ring_entry_phase),
    .control_request (ring_control_request),
    .control_grant   (ring_control_grant),
    .control_address (ring_control_address),
    .control_index   (ring_control_index)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    localparam int GMAC        = UNIT_GMAC + port;
    localparam int XPORT       = UNIT_XPORT + port;
    localparam int SPLIT_MERGE = UNIT_SPLIT_MERGE + port;

    logic         mac_rx_valid, mac_rx_ready, mac_tx_valid, mac_tx_ready;
    beat_t        mac_rx_beat, mac_tx_beat;
    rx_level_t    mac_rx_level;
    logic         mac_rx_flush, pause_request_xport, pause_request_mac;
    logic         rx_valid, rx_ready, tx_valid, tx_ready;
    beat_t        rx_beat, tx_beat;
    logic         ctx_rsp_ready;

    // The port's status lines. Synthesis merges the wide copies across the
    // ports, because copies kept apart cost more wire than they saved
    // (runs/pnr). The renewal and the table loss each start a sweep of the
    // command queue, so every port keeps its own flip-flop of those two.
    logic         session_renewed_port, table_lost_port, pause_request_port;
    logic         peer_write_port;
    logic [4:0]   peer_write_index_port;
    logic [47:0]  peer_write_value_port;
    ctx_rsp_t     ctx_rsp_port;

    pipe_register #(.WIDTH(1)) u_link_status_copy (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_HOSTLINK]),
      .in  (pause_request_link),
      .out (pause_request_port)
    );

    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_renewed_copy (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_HOSTLINK]),
      .in  (session_renewed_link),
      .out (session_renewed_port)
    );

    pipe_register #(.WIDTH(1 + 5 + 48)) u_table_status_copy (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_TABLE]),
      .in  ({peer_write_table, peer_write_index_table, peer_write_value_table}),
      .out ({peer_write_port, peer_write_index_port, peer_write_value_port})
    );

    pipe_register #(.WIDTH(1), .KEEP(1'b1)) u_lost_copy (
      .clk (clk_core),
      .rst (rst_core_unit[UNIT_TABLE]),
      .in  (table_lost_table),
      .out (table_lost_port)
    );

    assign ctx_rsp_port = ctx_rsp;

    logic         split_start, split_valid, split_pi;
    logic [1:0]   split_slot;
    logic [15:0]  split_data;
    logic         staging_start, staging_valid;
    logic [15:0]  staging_data;
    logic         merge_open_valid, merge_expect_valid, merge_expect_final;
    logic [1:0]   merge_open_slot, merge_expect_slot;
    logic [9:0]   merge_expect_words;
    logic [2:0]   merge_complete, merge_failed;
    logic         mac_report_valid, mac_report_good, mac_report_flush;
    logic         tx_report_valid, tx_report_good, tx_report_flush;
    logic         stream_valid, stream_ready, stream_block_size, stream_pi_format;
    logic [1:0]   stream_slot;
    logic [3:0]   stream_block_count;
    logic [383:0] stream_header;
    beat_t        stream_beat;
    logic         stream_beat_valid, stream_beat_ready, stream_done;
    logic [1:0]   stream_done_slot;

    logic         buffer_split_start, buffer_split_valid, buffer_split_pi;
    logic [1:0]   buffer_split_slot;
    logic [15:0]  buffer_split_data;
    logic         buffer_staging_start, buffer_staging_valid;
    logic [15:0]  buffer_staging_data;
    logic         buffer_merge_open_valid, buffer_merge_expect_valid;
    logic         buffer_merge_expect_final;
    logic [1:0]   buffer_merge_open_slot, buffer_merge_expect_slot;
    logic [9:0]   buffer_merge_expect_words;
    logic [2:0]   buffer_merge_complete, buffer_merge_failed;
    logic         buffer_stream_valid, buffer_stream_ready;
    logic         buffer_stream_block_size, buffer_stream_pi_format;
    logic [1:0]   buffer_stream_slot;
    logic [3:0]   buffer_stream_block_count;
    logic [383:0] buffer_stream_header;
    beat_t        buffer_stream_beat;
    logic         buffer_stream_beat_valid, buffer_stream_beat_ready, buffer_stream_done;
    logic [1:0]   buffer_stream_done_slot;

    // Received beats pass two stages, one beside the MAC and one beside the
    // transport, because the transport's receive decode is six LUTs deep
    // from its input and the two units lie far apart on the die
    logic  rx_stage_valid, rx_stage_ready;
    beat_t rx_stage_beat;

    skid_buffer #(.WIDTH($bits(beat_t))) u_rx_beat (
      .clk       (clk_core),
      .rst       (rst_core_unit[XPORT]),
      .flush     (1'b0),
      .in_valid  (mac_rx_valid),
      .in_ready  (mac_rx_ready),
      .in_data   (mac_rx_beat),
      .in_keep   (1'b1),
      .out_valid (rx_stage_valid),
      .out_ready (rx_stage_ready),
      .out_data  (rx_stage_beat)
    );

    skid_buffer #(.WIDTH($bits(beat_t))) u_rx_beat_near (
      .clk       (clk_core),
      .rst       (rst_core_unit[XPORT]),
      .flush     (1'b0),
      .in_valid  (rx_stage_valid),
      .in_ready  (rx_stage_ready),
      .in_data   (rx_stage_beat),
      .in_keep   (1'b1),
      .out_valid (rx_valid),
      .out_ready (rx_ready),
      .out_data  (rx_beat)
    );

    // The stage, the MAC and the transport share the MAC's own view of the
    // transmit reset. The stage empties with the MAC's buffer, and the
    // transport sees the reset one cycle later, so every frame end it hands
    // over before then is taken as lost and none after it is.
    skid_buffer #(.WIDTH($bits(beat_t))) u_tx_beat (
      .clk       (clk_core),
      .rst       (rst_core_unit[GMAC]),
      .flush     (mac_report_flush),
      .in_valid  (tx_valid),
      .in_ready  (tx_ready),
      .in_data   (tx_beat),
      .in_keep   (1'b0),
      .out_valid (mac_tx_valid),
      .out_ready (mac_tx_ready),
      .out_data  (mac_tx_beat)
    );

    pipe_register #(.WIDTH(3), .RESET_VALUE(3'b001)) u_tx_report (
      .clk (clk_core),
      .rst (rst_core_unit[XPORT]),
      .in  ({mac_report_valid, mac_report_good, mac_report_flush}),
      .out ({tx_report_valid, tx_report_good, tx_report_flush})
    );

    // The request's only load is the MAC's synchronizer, so this stage is
    // placed beside the MAC and keeps the crossing's route short
    pipe_register #(.WIDTH(1)) u_pause_request (
      .clk (clk_core),
      .rst (rst_core_unit[XPORT]),
      .in  (pause_request_xport),
      .out (pause_request_mac)
    );

`ifndef SYNTHESIS
    always @(posedge clk_core)
      if (ctx_rsp_valid[port] && !ctx_rsp_ready)
        $fatal(1, "ie_top: port %0d did not take its context answer", port);
`endif

    logic [47:0] station_address;

    gmac u_gmac (
      .clk_core      (clk_core),
      .rst_core      (rst_core_unit[GMAC]),
      .clk_port_tx   (clk_port_tx),
      .rst_port_tx   (rst_port_tx_unit[port]),
      .clk_port_tx90 (clk_port_tx90),
      .rgmii_rxc     (rgmii_rxc[port]),
      .rst_port_rx   (rst_port_rx_unit[port]),
      .rgmii_rx_ctl  (rgmii_rx_ctl[port]),
      .rgmii_rxd     (rgmii_rxd[4*port +: 4]),
      .rgmii_txc     (rgmii_txc[port]),
      .rgmii_tx_ctl  (rgmii_tx_ctl[port]),
      .rgmii_txd     (rgmii_txd[4*port +: 4]),
      .rx_valid      (mac_rx_valid),
      .rx_ready      (mac_rx_ready),
      .rx_beat       (mac_rx_beat),
      .rx_level      (mac_rx_level),
      .rx_flush      (mac_rx_flush),
      .tx_valid      (mac_tx_valid),
      .tx_ready      (mac_tx_ready),
      .tx_beat       (mac_tx_beat),
      .tx_report_valid (mac_report_valid),
      .tx_report_good  (mac_report_good),
      .tx_report_flush (mac_report_flush),
      .pause_request (pause_request_mac),
      .station_address (station_address),
      .reg_req_valid (target_req_valid[1 + PORTS + port]),
      .reg_req_ready (target_req_ready[1 + PORTS + port]),
      .reg_req       (target_req[1 + PORTS + port]),
      .reg_rsp_valid (target_rsp_valid[1 + PORTS + port]),
      .reg_rsp_ready (target_rsp_ready[1 + PORTS + port]),
      .reg_rsp       (target_rsp[1 + PORTS + port])
    );

    xport #(.PORT(port)) u_xport (
      .clk                  (clk_core),
      .rst                  (rst_core_unit[XPORT]),
      .rst_queue            (rst_core_unit[UNIT_XPORT_QUEUE + port]),
      .rst_receive          (rst_core_unit[UNIT_XPORT_RECEIVE + port]),
      .rst_build            (rst_core_unit[UNIT_XPORT_BUILD + port]),
      .rx_beat              (rx_beat),
      .rx_valid             (rx_valid),
      .rx_ready             (rx_ready),
      .rx_level             (mac_rx_level),
      .rx_flush             (mac_rx_flush),
      .link_pause           (pause_request_port),
      .pause_request        (pause_request_xport),
      .tx_beat              (tx_beat),
      .tx_valid             (tx_valid),
      .tx_ready             (tx_ready),
      .port_tx_reset        (tx_report_flush),
      .tx_report_valid      (tx_report_valid),
      .tx_report_good       (tx_report_good),
      .tx_report_flush      (tx_report_flush),
      .station_address      (station_address),
      .ctx_req              (unit_ctx_req[port]),
      .ctx_req_valid        (unit_ctx_req_valid[port]),
      .ctx_req_ready        (unit_ctx_req_ready[port]),
      .ctx_rsp              (ctx_rsp_port),
      .ctx_rsp_valid        (ctx_rsp_valid[port]),
      .ctx_rsp_ready        (ctx_rsp_ready),
      .write_req            (port_resolve[0][port]),
      .write_req_valid      (port_resolve_valid[0][port]),
      .write_req_ready      (port_resolve_ready[0][port]),
      .write_answer         (port_answer[0][port]),
      .write_answer_valid   (port_answer_valid[0][port]),
      .write_answer_ready   (port_answer_ready[0][port]),
      .write_release        (port_release[0][port]),
      .write_release_valid  (port_release_valid[0][port]),
      .write_release_ready  (port_release_ready[0][port]),
      .write_released       (port_released[0][port]),
      .write_released_valid (port_released_valid[0][port]),
      .write_released_ready (),
      .read_req             (port_resolve[1][port]),
      .read_req_valid       (port_resolve_valid[1][port]),
      .read_req_ready       (port_resolve_ready[1][port]),
      .read_answer          (port_answer[1][port]),
      .read_answer_valid    (port_answer_valid[1][port]),
      .read_answer_ready    (port_answer_ready[1][port]),
      .read_release         (port_release[1][port]),
      .read_release_valid   (port_release_valid[1][port]),
      .read_release_ready   (port_release_ready[1][port]),
      .read_released        (port_released[1][port]),
      .read_released_valid  (port_released_valid[1][port]),
      .read_released_ready  (),
      .seg                  (port_seg[port]),
      .seg_valid            (port_seg_valid[port]),
      .seg_ready            (port_seg_ready[port]),
      .slot_free_valid      (slot_free_valid[port]),
      .slot_free_slot       (slot_free_slot[port]),
      .split_start          (split_start),
      .split_slot           (split_slot),
      .split_valid          (split_valid),
      .split_pi             (split_pi),
      .split_data           (split_data),
      .staging_start        (staging_start),
      .staging_valid        (staging_valid),
      .staging_data         (staging_data),
      .merge_open_valid     (merge_open_valid),
      .merge_open_slot      (merge_open_slot),
      .merge_expect_valid   (merge_expect_valid),
      .merge_expect_slot    (merge_expect_slot),
      .merge_expect_words   (merge_expect_words),
      .merge_expect_final   (merge_expect_final),
      .merge_complete       (merge_complete),
      .merge_failed         (merge_failed),
      .stream_valid         (stream_valid),
      .stream_ready         (stream_ready),
      .stream_slot          (stream_slot),
      .stream_block_size    (stream_block_size),
      .stream_pi_format     (stream_pi_format),
      .stream_block_count   (stream_block_count),
      .stream_header        (stream_header),
      .stream_beat          (stream_beat),
      .stream_beat_valid    (stream_beat_valid),
      .stream_beat_ready    (stream_beat_ready),
      .stream_done          (stream_done),
      .stream_done_slot     (stream_done_slot),
      .entry_request        (entry_request[port]),
      .entry_grant          (entry_grant[port]),
      .entry_address        (entry_address),
      .entry_phase          (entry_phase),
      .control_request      (control_request[port]),
      .control_grant        (control_grant[port]),
      .control_address      (control_address),
      .control_index        (control_index),
      .peer_write           (peer_write_port),
      .peer_write_index     (peer_write_index_port),
      .peer_write_value     (peer_write_value_port),
      .session_renewed      (session_renewed_port),
      .table_lost           (table_lost_port),
      .link_failed_io       (port_failed_io[port]),
      .reg_req              (target_req[1 + port]),
      .reg_req_valid        (target_req_valid[1 + port]),
      .reg_req_ready        (target_req_ready[1 + port]),
      .reg_rsp              (target_rsp[1 + port]),
      .reg_rsp_valid        (target_rsp_valid[1 + port]),
      .reg_rsp_ready        (target_rsp_ready[1 + port])
    );

    port_stage u_port_stage (
      .clk                       (clk_core),
      .rst_transport             (rst_core_unit[XPORT]),
      .rst_buffer                (rst_core_unit[SPLIT_MERGE]),
      .split_start               (split_start),
      .split_slot                (split_slot),
      .split_valid               (split_valid),
      .split_pi                  (split_pi),
      .split_data                (split_data),
      .staging_start             (staging_start),
      .staging_valid             (staging_valid),
      .staging_data              (staging_data),
      .merge_open_valid          (merge_open_valid),
      .merge_open_slot           (merge_open_slot),
      .merge_expect_valid        (merge_expect_valid),
      .merge_expect_slot         (merge_expect_slot),
      .merge_expect_words        (merge_expect_words),
      .merge_expect_final        (merge_expect_final),
      .merge_complete            (merge_complete),
      .merge_failed              (merge_failed),
      .stream_valid              (stream_valid),
      .stream_ready              (stream_ready),
      .stream_slot               (stream_slot),
      .stream_block_size         (stream_block_size),
      .stream_pi_format          (stream_pi_format),
      .stream_block_count        (stream_block_count),
      .stream_header             (stream_header),
      .stream_beat               (stream_beat),
      .stream_beat_valid         (stream_beat_valid),
      .stream_beat_ready         (stream_beat_ready),
      .stream_done               (stream_done),
      .stream_done_slot          (stream_done_slot),
      .buffer_split_start        (buffer_split_start),
      .buffer_split_slot         (buffer_split_slot),
      .buffer_split_valid        (buffer_split_valid),
      .buffer_split_pi           (buffer_split_pi),
      .buffer_split_data         (buffer_split_data),
      .buffer_staging_start      (buffer_staging_start),
      .buffer_staging_valid      (buffer_staging_valid),
      .buffer_staging_data       (buffer_staging_data),
      .buffer_merge_open_valid   (buffer_merge_open_valid),
      .buffer_merge_open_slot    (buffer_merge_open_slot),
      .buffer_merge_expect_valid (buffer_merge_expect_valid),
      .buffer_merge_expect_slot  (buffer_merge_expect_slot),
      .buffer_merge_expect_words (buffer_merge_expect_words),
      .buffer_merge_expect_final (buffer_merge_expect_final),
      .buffer_merge_complete     (buffer_merge_complete),
      .buffer_merge_failed       (buffer_merge_failed),
      .buffer_stream_valid       (buffer_stream_valid),
      .buffer_stream_ready       (buffer_stream_ready),
      .buffer_stream_slot        (buffer_stream_slot),
      .buffer_stream_block_size  (buffer_stream_block_size),
      .buffer_stream_pi_format   (buffer_stream_pi_format),
      .buffer_stream_block_count (buffer_stream_block_count),
      .buffer_stream_header      (buffer_stream_header),
      .buffer_stream_beat        (buffer_stream_beat),
      .buffer_stream_beat_valid  (buffer_stream_beat_valid),
      .buffer_stream_beat_ready  (buffer_stream_beat_ready),
      .buffer_stream_done        (buffer_stream_done),
      .buffer_stream_done_slot   (buffer_stream_done_slot)
    );

    split_merge u_split_merge (
      .clk                 (clk_core),
      .rst                 (rst_core_unit[SPLIT_MERGE]),
      .split_start         (buffer_split_start),
      .split_slot          (buffer_split_slot),
      .split_valid         (buffer_split_valid),
      .split_pi            (buffer_split_pi),
      .split_data          (buffer_split_data),
      .staging_start       (buffer_staging_start),
      .staging_valid       (buffer_staging_valid),
      .staging_data        (buffer_staging_data),
      .payload_req         (buffer_payload_req[port]),
      .payload_req_valid   (buffer_payload_req_valid[port]),
      .payload_req_ready   (buffer_payload_req_ready[port]),
      .payload_data        (buffer_payload_data[port]),
      .payload_valid       (buffer_payload_valid[port]),
      .payload_ready       (buffer_payload_ready[port]),
      .merge_write         (merge_write[port]),
      .merge_write_valid   (merge_valid[port]),
      .read_error_valid    (read_error_valid[port]),
      .read_error_slot     (read_error_slot[port]),
      .read_error_words    (read_error_words[port]),
      .merge_open_valid    (buffer_merge_open_valid),
      .merge_open_slot     (buffer_merge_open_slot),
      .merge_expect_valid  (buffer_merge_expect_valid),
      .merge_expect_slot   (buffer_merge_expect_slot),
      .merge_expect_words  (buffer_merge_expect_words),
      .merge_expect_final  (buffer_merge_expect_final),
      .merge_complete      (buffer_merge_complete),
      .merge_failed        (buffer_merge_failed),
      .stream_valid        (buffer_stream_valid),
      .stream_ready        (buffer_stream_ready),
      .stream_slot         (buffer_stream_slot),
      .stream_block_size   (buffer_stream_block_size),
      .stream_pi_format    (buffer_stream_pi_format),
      .stream_block_count  (buffer_stream_block_count),
      .stream_header       (buffer_stream_header),
      .stream_beat         (buffer_stream_beat),
      .stream_beat_valid   (buffer_stream_beat_valid),
      .stream_beat_ready   (buffer_stream_beat_ready),
      .stream_done         (buffer_stream_done),
      .stream_done_slot    (buffer_stream_done_slot)
    );
  end

endmodule
