// ============================================================================
// table_ctrl.sv : SDRAM tables, register bus, flash and MDIO access
// ============================================================================

module table_ctrl
  import ie_pkg::*;
#(
  parameter int              POWERUP_CYCLES  = 20000,
  parameter int              REFRESH_CYCLES  = 750,
  parameter int              T_RCD           = 3,
  parameter int              T_RP            = 3,
  parameter int              T_RAS           = 5,
  parameter int              T_RC            = 7,
  parameter int              T_WR            = 2,
  parameter int              T_RFC           = 7,
  parameter int              T_MRD           = 2,
  parameter int              READ_LATENCY    = 5,
  parameter longint unsigned TRIAL_CYCLES    = 64'h1_0000_0000,
  parameter int              SPI_HALF_CYCLES = 2,
  parameter int              MDC_HALF_CYCLES = 15
) (
  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Each reset level is also sampled, through sync_bits, by the other
  // domain of the table queue
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   clk_core,
  input  logic                   rst_core,
  input  logic                   clk_sdram,
  input  logic                   rst_sdram,
  input  logic                   clk_sdram_shift,
  /* verilator lint_on SYNCASYNCNET */

  // ==========================================================================
  // Register bus from the host link
  // ==========================================================================
  input  logic                   reg_req_valid,
  output logic                   reg_req_ready,
  input  reg_req_t               reg_req,
  output logic                   reg_rsp_valid,
  input  logic                   reg_rsp_ready,
  output reg_rsp_t               reg_rsp,

  // ==========================================================================
  // Register targets, one request bus for all
  // ==========================================================================
  output reg_req_t               unit_reg_req,

  output logic                   link_reg_req_valid,
  input  logic                   link_reg_req_ready,
  input  logic                   link_reg_rsp_valid,
  input  reg_rsp_t               link_reg_rsp,
  output logic                   link_reg_rsp_ready,

  output logic [PORTS-1:0]       xport_reg_req_valid,
  input  logic [PORTS-1:0]       xport_reg_req_ready,
  input  logic [PORTS-1:0]       xport_reg_rsp_valid,
  input  reg_rsp_t [PORTS-1:0]   xport_reg_rsp,
  output logic [PORTS-1:0]       xport_reg_rsp_ready,

  output logic [PORTS-1:0]       gmac_reg_req_valid,
  input  logic [PORTS-1:0]       gmac_reg_req_ready,
  input  logic [PORTS-1:0]       gmac_reg_rsp_valid,
  input  reg_rsp_t [PORTS-1:0]   gmac_reg_rsp,
  output logic [PORTS-1:0]       gmac_reg_rsp_ready,

  // ==========================================================================
  // Status and completion rings
  // ==========================================================================
  input  logic                   link_up,
  input  logic                   session_renewed,
  output logic                   table_lost,
  output logic [7:0]             reset_request,
  output logic                   peer_write,
  output logic [4:0]             peer_write_index,
  output logic [47:0]            peer_write_value,

  output logic [63:0]            cpl_base,
  output logic [3:0]             cpl_size,
  output logic [11:0]            cpl_tail,
  output logic                   cpl_tail_write,
  input  logic [11:0]            cpl_head,
  output logic [63:0]            ctrl_base,
  output logic [3:0]             ctrl_size,
  output logic [7:0]             ctrl_tail,
  output logic                   ctrl_tail_write,
  input  logic [7:0]             ctrl_head,

  // ==========================================================================
  // Context pipeline, table writes of the context area
  // ==========================================================================
  output logic                   ctx_req_valid,
  input  logic                   ctx_req_ready,
  output ctx_req_t               ctx_req,
  input  logic                   ctx_rsp_valid,
  input  ctx_rsp_t               ctx_rsp,

  // ==========================================================================
  // Table requesters: 0 context cache, 1 write resolver, 2 read resolver
  // ==========================================================================
  input  logic [2:0]             table_req_valid,
  output logic [2:0]             table_req_ready,
  input  table_req_t [2:0]       table_req,
  output logic [2:0]             table_rsp_valid,
  output table_rsp_t             table_rsp,

  // ==========================================================================
  // SDRAM pins
  // ==========================================================================
  output logic                   sdram_clk,
  output logic                   sdram_cke,
  output logic                   sdram_cs_n,
  output logic                   sdram_ras_n,
  output logic                   sdram_cas_n,
  output logic                   sdram_we_n,
  output logic [12:0]            sdram_a,
  output logic [1:0]             sdram_ba,
  output logic [1:0]             sdram_dqm,
  inout  wire  [15:0]            sdram_dq,

  // ==========================================================================
  // Flash, reconfiguration and MDIO pins
  // ==========================================================================
  output logic                   flash_cs_n,
  output logic                   flash_mosi,
  input  logic                   flash_miso,
  output logic                   reconfig_n,
  output logic                   phy_mdc,
  inout  wire                    phy_mdio
);

  localparam int TARGETS = 10;

  // ==========================================================================
  // Table queue
  // ==========================================================================
  logic [3:0]       queue_valid;
  logic [3:0]       queue_ready;
  table_req_t [3:0] queue_req;
  logic [3:0]       queue_rsp_valid;
  table_rsp_t       queue_rsp;
  logic             queue_rsp_lost;
  logic             window_req_valid;
  logic             window_req_ready;
  table_req_t       window_req;
  logic             table_ready;
  logic             ecc_corrected;
  logic             ecc_uncorrectable;
  logic             context_write_accepted;

  logic             init_done;
  logic             core_in_reset;
  logic             request_empty;
  logic             request_pop;
  logic             request_write;
  logic [19:0]      request_word;
  logic [3:0]       request_count;
  logic [63:0]      request_wdata;
  logic             response_push;
  logic [63:0]      response_data;
  logic             response_corrected;
  logic             response_uncorrectable;
  logic [4:0]       response_level;

  assign queue_valid      = {window_req_valid, table_req_valid};
  assign queue_req        = {window_req, table_req};
  assign table_req_ready  = queue_ready[2:0];
  assign window_req_ready = queue_ready[3];
  assign table_rsp_valid  = queue_rsp_valid[2:0];
  assign table_rsp        = queue_rsp;

  table_queue u_queue (
    .clk_core               (clk_core),
    .rst_core               (rst_core),
    .request_valid          (queue_valid),
    .request_ready          (queue_ready),
    .request                (queue_req),
    .response_valid         (queue_rsp_valid),
    .response               (queue_rsp),
    .response_lost          (queue_rsp_lost),
    .table_ready            (table_ready),
    .table_lost             (table_lost),
    .ecc_corrected          (ecc_corrected),
    .ecc_uncorrectable      (ecc_uncorrectable),
    .context_write_accepted (context_write_accepted),
    .clk_sdram              (clk_sdram),
    .rst_sdram              (rst_sdram),
    .init_done              (init_done),
    .core_in_reset          (core_in_reset),
    .request_empty          (request_empty),
    .request_pop            (request_pop),
    .request_write          (request_write),
    .request_word           (request_word),
    .request_count          (request_count),
    .request_wdata          (request_wdata),
    .response_push          (response_push),
    .response_data          (response_data),
    .response_corrected     (response_corrected),
    .response_uncorrectable (response_uncorrectable),
    .response_level         (response_level)
  );

  // ==========================================================================
  // SDRAM
  // ==========================================================================
  logic        command_cke;
  logic        command_cs_n;
  logic        command_ras_n;
  logic        command_cas_n;
  logic        command_we_n;
  logic [12:0] command_a;
  logic [1:0]  command_ba;
  logic [1:0]  command_dqm;
  logic [15:0] dq_out;
  logic        dq_drive;
  logic [15:0] dq_in;

  sdram_sequencer #(
    .POWERUP_CYCLES (POWERUP_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES),
    .T_RCD          (T_RCD),
    .T_RP           (T_RP),
    .T_RAS          (T_RAS),
    .T_RC           (T_RC),
    .T_WR           (T_WR),
    .T_RFC          (T_RFC),
    .T_MRD          (T_MRD),
    .READ_LATENCY   (READ_LATENCY)
  ) u_sequencer (
    .clk                    (clk_sdram),
    .rst                    (rst_sdram),
    .core_in_reset          (core_in_reset),
    .request_empty          (request_empty),
    .request_write          (request_write),
    .request_word           (request_word),
    .request_count          (request_count),
    .request_wdata          (request_wdata),
    .request_pop            (request_pop),
    .response_push          (response_push),
    .response_data          (response_data),
    .response_corrected     (response_corrected),
    .response_uncorrectable (response_uncorrectable),
    .response_level         (response_level),
    .init_done              (init_done),
    .sdram_cke              (command_cke),
    .sdram_cs_n             (command_cs_n),
    .sdram_ras_n            (command_ras_n),
    .sdram_cas_n            (command_cas_n),
    .sdram_we_n             (command_we_n),
    .sdram_a                (command_a),
    .sdram_ba               (command_ba),
    .sdram_dqm              (command_dqm),
    .dq_out                 (dq_out),
    .dq_drive               (dq_drive),
    .dq_in                  (dq_in)
  );

  sdram_phy u_phy (
    .clk         (clk_sdram),
    .clk_shift   (clk_sdram_shift),
    .cke         (command_cke),
    .cs_n        (command_cs_n),
    .ras_n       (command_ras_n),
    .cas_n       (command_cas_n),
    .we_n        (command_we_n),
    .a           (command_a),
    .ba          (command_ba),
    .dqm         (command_dqm),
    .dq_out      (dq_out),
    .dq_drive    (dq_drive),
    .dq_in       (dq_in),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_a     (sdram_a),
    .sdram_ba    (sdram_ba),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  // ==========================================================================
  // Register bus
  // ==========================================================================
  logic [TARGETS-1:0]     target_req_valid;
  logic [TARGETS-1:0]     target_req_ready;
  logic [TARGETS-1:0]     target_rsp_valid;
  reg_rsp_t [TARGETS-1:0] target_rsp;
  logic [TARGETS-1:0]     target_rsp_ready;
  logic                   flash_req_valid;
  logic                   flash_req_ready;
  logic                   flash_rsp_valid;
  logic                   flash_rsp_ready;
  reg_rsp_t               flash_rsp;
  logic                   trial_confirm;
  logic                   trial_running;
  logic                   flash_busy;
  logic                   mdio_start;
  logic                   mdio_read;
  logic [4:0]             mdio_phy;
  logic [4:0]             mdio_register;
  logic [15:0]            mdio_wdata;
  logic                   mdio_busy;
  logic                   mdio_done;
  logic [15:0]            mdio_rdata;

  assign {flash_req_valid, gmac_reg_req_valid, xport_reg_req_valid, link_reg_req_valid} = target_req_valid;
  assign {flash_rsp_ready, gmac_reg_rsp_ready, xport_reg_rsp_ready, link_reg_rsp_ready} = target_rsp_ready;
  assign target_req_ready = {flash_req_ready, gmac_reg_req_ready, xport_reg_req_ready, link_reg_req_ready};
  assign target_rsp_valid = {flash_rsp_valid, gmac_reg_rsp_valid, xport_reg_rsp_valid, link_reg_rsp_valid};
  assign target_rsp       = {flash_rsp, gmac_reg_rsp, xport_reg_rsp, link_reg_rsp};

  register_bus #(
    .TARGETS (TARGETS)
  ) u_registers (
    .clk                    (clk_core),
    .rst                    (rst_core),
    .reg_req_valid          (reg_req_valid),
    .reg_req_ready          (reg_req_ready),
    .reg_req                (reg_req),
    .reg_rsp_valid          (reg_rsp_valid),
    .reg_rsp_ready          (reg_rsp_ready),
    .reg_rsp                (reg_rsp),
    .target_req             (unit_reg_req),
    .target_req_valid       (target_req_valid),
    .target_req_ready       (target_req_ready),
    .target_rsp_valid       (target_rsp_valid),
    .target_rsp             (target_rsp),
    .target_rsp_ready       (target_rsp_ready),
    .ctx_req_valid          (ctx_req_valid),
    .ctx_req_ready          (ctx_req_ready),
    .ctx_req                (ctx_req),
    .ctx_rsp_valid          (ctx_rsp_valid),
    .ctx_rsp                (ctx_rsp),
    .window_req_valid       (window_req_valid),
    .window_req_ready       (window_req_ready),
    .window_req             (window_req),
    .window_rsp_valid       (queue_rsp_valid[3]),
    .window_rsp             (queue_rsp),
    .window_rsp_lost        (queue_rsp_lost),
    .context_write_accepted (context_write_accepted),
    .table_ready            (table_ready),
    .table_lost             (table_lost),
    .ecc_corrected          (ecc_corrected),
    .ecc_uncorrectable      (ecc_uncorrectable),
    .link_up                (link_up),
    .session_renewed        (session_renewed),
    .trial_running          (trial_running),
    .flash_busy             (flash_busy),
    .trial_confirm          (trial_confirm),
    .reset_request          (reset_request),
    .peer_write             (peer_write),
    .peer_write_index       (peer_write_index),
    .peer_write_value       (peer_write_value),
    .cpl_base               (cpl_base),
    .cpl_size               (cpl_size),
    .cpl_tail               (cpl_tail),
    .cpl_tail_write         (cpl_tail_write),
    .cpl_head               (cpl_head),
    .ctrl_base              (ctrl_base),
    .ctrl_size              (ctrl_size),
    .ctrl_tail              (ctrl_tail),
    .ctrl_tail_write        (ctrl_tail_write),
    .ctrl_head              (ctrl_head),
    .mdio_start             (mdio_start),
    .mdio_read              (mdio_read),
    .mdio_phy               (mdio_phy),
    .mdio_register          (mdio_register),
    .mdio_wdata             (mdio_wdata),
    .mdio_busy              (mdio_busy),
    .mdio_done              (mdio_done),
    .mdio_rdata             (mdio_rdata)
  );

  // ==========================================================================
  // Flash access
  // ==========================================================================
  logic flash_sck;

  flash_access #(
    .TRIAL_CYCLES (TRIAL_CYCLES),
    .HALF_CYCLES  (SPI_HALF_CYCLES)
  ) u_flash (
    .clk           (clk_core),
    .rst           (rst_core),
    .req_valid     (flash_req_valid),
    .req_ready     (flash_req_ready),
    .req           (unit_reg_req),
    .rsp_valid     (flash_rsp_valid),
    .rsp_ready     (flash_rsp_ready),
    .rsp           (flash_rsp),
    .trial_confirm (trial_confirm),
    .trial_running (trial_running),
    .busy          (flash_busy),
    .flash_sck     (flash_sck),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .reconfig_n    (reconfig_n)
  );

  // The configuration clock pin is reached only through USRMCLK
  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_sck),
    .USRMCLKTS (1'b0)
  );

  // ==========================================================================
  // MDIO
  // ==========================================================================
  logic mdio_out;
  logic mdio_drive;
  logic mdio_in;

  mdio_master #(
    .HALF_CYCLES (MDC_HALF_CYCLES)
  ) u_mdio (
    .clk        (clk_core),
    .rst        (rst_core),
    .start      (mdio_start),
    .read       (mdio_read),
    .phy        (mdio_phy),
    .register   (mdio_register),
    .wdata      (mdio_wdata),
    .busy       (mdio_busy),
    .done       (mdio_done),
    .rdata      (mdio_rdata),
    .mdc        (phy_mdc),
    .mdio_out   (mdio_out),
    .mdio_drive (mdio_drive),
    .mdio_in    (mdio_in)
  );

  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;
  assign mdio_in  = phy_mdio;

endmodule
