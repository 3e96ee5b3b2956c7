// ============================================================================
// ie_pkg.sv : shared types, formats and register map
// ============================================================================

package ie_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int PORTS          = 4;
  localparam int CTX_SETS       = 256;
  localparam int CTX_WAYS       = 4;
  localparam int LINK_LANES     = 12;
  localparam int BUF_SLOTS      = 3;        // split and merge frames per port
  localparam int RX_FIFO_DEPTH  = 8192;     // RX FIFO entries of two bytes per port
  localparam int PAGE_BYTES     = 4096;
  localparam int PL_LINE_WORDS  = 8;        // page-list entries per cache line
  localparam int DEV_MWR_MAX    = 1024;     // device write payload per packet
  localparam int SOC_MWR_MAX    = 256;      // SoC write payload per packet
  localparam int TABLE_WORDS    = 1 << 20;
  localparam int CTX_AREA_WORDS = 1 << 18;

  localparam logic [15:0] ETHERTYPE_TRANSPORT = 16'h88B5;
  localparam logic [3:0]  TRANSPORT_VERSION   = 4'd1;
  localparam logic [3:0]  TYPE_DATA           = 4'd1;
  localparam logic [3:0]  TYPE_CONTROL        = 4'd2;
  localparam int          TRANSPORT_HDR_BYTES = 32;
  localparam logic [15:0] GUARD_POLY          = 16'h8BB7;

  typedef logic [$clog2(RX_FIFO_DEPTH):0] rx_level_t;
  typedef logic [9:0]  slot_t;              // {set, way} of a pinned context
  typedef logic [15:0] context_id_t;
  typedef logic [19:0] table_word_t;

  // ==========================================================================
  // Context, 256 bits, bits 63:0 are table word 0
  // ==========================================================================
  typedef struct packed {
    logic [3:0]  reserved3;
    logic [23:0] md_list;
    logic [11:0] md_offset;
    logic [23:0] data_list;
    logic [3:0]  reserved2;
    logic [11:0] data_offset;
    logic [15:0] upgrade_seed_out;
    logic [31:0] length;
    logic [31:0] ref_seed_out;
    logic [31:0] ref_seed_in;
    logic [15:0] upgrade_seed_in;
    logic [15:0] app_mask;
    logic [15:0] app_tag;
    logic [4:0]  peer;
    logic [1:0]  out_action;
    logic        check_ref;
    logic        check_app;
    logic        check_guard;
    logic        pi_format;
    logic        block_size;
    logic [1:0]  port;
    logic        direction;
    logic        valid;
  } context_t;

  localparam logic DIR_WRITE = 1'b0;
  localparam logic DIR_READ  = 1'b1;

  localparam logic [1:0] ACTION_PASS   = 2'd0;
  localparam logic [1:0] ACTION_REMAP  = 2'd1;
  localparam logic [1:0] ACTION_INSERT = 2'd2;

  // ==========================================================================
  // Completion status
  // ==========================================================================
  typedef enum logic [3:0] {
    ST_GOOD       = 4'd0,
    ST_GUARD      = 4'd1,
    ST_APP_TAG    = 4'd2,
    ST_REF_TAG    = 4'd3,
    ST_ABORTED    = 4'd4,
    ST_BUSY       = 4'd5,
    ST_ACTIVE     = 4'd6,
    ST_INVALID    = 4'd7,
    ST_ECC        = 4'd8,
    ST_PORT_RESET = 4'd9,
    ST_TABLE_LOST = 4'd10,
    ST_LINK_RESET = 4'd11,
    ST_READ_ERROR = 4'd12,
    ST_MISS       = 4'd15     // internal: frame lookup found no active copy
  } status_e;

  // ==========================================================================
  // Port lane, 16 bits, data[7:0] is the earlier byte on the wire
  // ==========================================================================
  // RX (gmac to xport): frame from DA to the last byte before the FCS, which
  // is stripped. TX (xport to gmac): frame from DA to the last payload byte,
  // the MAC adds preamble, padding and FCS.
  typedef enum logic [1:0] {
    BEAT_GOOD  = 2'd0,
    BEAT_ERROR = 2'd1,        // RX: FCS or receive error; TX: send inverted FCS
    BEAT_CUT   = 2'd2         // RX: cut by a reset or a FIFO overflow
  } beat_status_e;

  typedef struct packed {
    logic [15:0]  data;
    logic         sop;
    logic         eop;
    logic         odd;        // at eop, only data[7:0] is valid
    beat_status_e status;     // meaningful at eop only
  } beat_t;

  // ==========================================================================
  // Protection lane block result
  // ==========================================================================
  typedef struct packed {
    logic [31:0] block;       // block index within the I/O
    status_e     status;      // GOOD, GUARD, APP_TAG or REF_TAG
  } block_result_t;

  // ==========================================================================
  // Context pipeline
  // ==========================================================================
  typedef enum logic [1:0] {
    CTX_START  = 2'd0,
    CTX_LOOKUP = 2'd1,
    CTX_TWRITE = 2'd2,
    CTX_UNPIN  = 2'd3
  } ctx_op_e;

  typedef struct packed {
    ctx_op_e     op;
    context_id_t context_id;
    logic [1:0]  port;        // START: the queue's port; LOOKUP: the receiving port
    logic        direction;   // LOOKUP: expected direction
    logic [1:0]  word;        // TWRITE: word within the context
    logic [63:0] wdata;       // TWRITE
    slot_t       slot;        // UNPIN
  } ctx_req_t;

  // START: GOOD (pinned, slot and fields valid), BUSY, ACTIVE, INVALID, ECC
  // LOOKUP: GOOD or MISS; TWRITE: GOOD or ACTIVE (refused); UNPIN: GOOD
  typedef struct packed {
    status_e     status;
    slot_t       slot;
    context_t    fields;
  } ctx_rsp_t;

  // ==========================================================================
  // Table requests, one in-order SDRAM queue
  // ==========================================================================
  typedef struct packed {
    logic        write;
    table_word_t word;
    logic [3:0]  count;       // read: words, 1 to 8; write: 1
    logic [63:0] wdata;
    logic [3:0]  tag;         // returned with the read data
  } table_req_t;

  typedef struct packed {
    logic [63:0] data;
    logic        ecc_error;   // uncorrectable, or table lost
    logic        last;
    logic [3:0]  tag;
  } table_rsp_t;

  // ==========================================================================
  // Resolver
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  port;
    slot_t       slot;
    logic        direction;
    logic        block_size;
    logic        pi_format;
    logic [11:0] data_offset;
    logic [11:0] md_offset;
    logic [23:0] data_list;
    logic [23:0] md_list;
    logic [31:0] first_block;
    logic [3:0]  block_count;   // 1 to 8
    logic [1:0]  buf_slot;
  } resolve_req_t;

  typedef enum logic [2:0] {
    SEG_WRITE_DATA = 3'd0,      // split buffer data to host
    SEG_WRITE_PI   = 3'd1,      // split buffer PI to host
    SEG_READ_DATA  = 3'd2,      // host data into a merge slot
    SEG_READ_PI    = 3'd3,      // host PI into a merge slot
    SEG_RING       = 3'd4,      // completion entry, its words follow
    SEG_CTRL_RX    = 3'd5,      // received control frame to the control ring
    SEG_RING_WORD  = 3'd6       // one 8-byte word of the completion entry ahead
  } seg_kind_e;

  // One host-page-bounded segment. buf_offset is a byte offset into the
  // slot's data (DATA kinds), into the slot's PI store (PI kinds), or into
  // the control staging buffer (SEG_CTRL_RX). A SEG_RING segment is followed
  // in its port's queue by two SEG_RING_WORD segments, which carry bytes 0 to
  // 7 and then 8 to 15 of the 16-byte entry in host_addr, byte 0 in [7:0];
  // their other fields are unused.
  typedef struct packed {
    seg_kind_e    kind;
    logic [63:0]  host_addr;
    logic [12:0]  length;       // 8 to 4096, a multiple of 8
    logic [1:0]   buf_slot;
    logic [12:0]  buf_offset;
    logic         frame_last;   // last segment of the slot's frame
    logic         error;        // resolver: page-list fill failed, no segment
  } seg_t;

  // ==========================================================================
  // Host link transaction layer and port buffers
  // ==========================================================================
  // Payload read from a port. Words carry byte 0 in [7:0].
  typedef enum logic [1:0] {
    SRC_SPLIT_DATA = 2'd0,
    SRC_SPLIT_PI   = 2'd1,
    SRC_CTRL       = 2'd2
  } payload_src_e;

  typedef struct packed {
    payload_src_e source;
    logic [1:0]   buf_slot;
    logic [12:0]  offset;
    logic [12:0]  length;
  } payload_req_t;

  // Completion payload into a merge slot, written only after its LCRC passed
  typedef struct packed {
    logic [1:0]   buf_slot;
    logic         region;       // 0 data, 1 PI
    logic [12:0]  offset;
    logic [63:0]  data;
  } merge_write_t;

  // ==========================================================================
  // Register bus, one response per accepted request, in order
  // ==========================================================================
  typedef struct packed {
    logic        write;
    logic [31:0] addr;          // byte address, 8-byte aligned
    logic [63:0] wdata;
  } reg_req_t;

  typedef enum logic [1:0] {
    REG_OK          = 2'd0,
    REG_UNSUPPORTED = 2'd1,
    REG_NOT_READY   = 2'd2,
    REG_ECC         = 2'd3
  } reg_status_e;

  typedef struct packed {
    logic [63:0] rdata;
    reg_status_e status;
  } reg_rsp_t;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [31:0] REG_ID_VERSION     = 32'h0000_0000;
  localparam logic [31:0] REG_STATUS         = 32'h0000_0008;
  localparam logic [31:0] REG_CONTROL        = 32'h0000_0010;
  localparam logic [31:0] REG_CPL_BASE       = 32'h0000_0018;
  localparam logic [31:0] REG_CPL_SIZE       = 32'h0000_0020;
  localparam logic [31:0] REG_CPL_HEAD       = 32'h0000_0028;
  localparam logic [31:0] REG_CPL_TAIL       = 32'h0000_0030;
  localparam logic [31:0] REG_CTRL_BASE      = 32'h0000_0038;
  localparam logic [31:0] REG_CTRL_SIZE      = 32'h0000_0040;
  localparam logic [31:0] REG_CTRL_HEAD      = 32'h0000_0048;
  localparam logic [31:0] REG_CTRL_TAIL      = 32'h0000_0050;
  localparam logic [31:0] REG_TRIAL_CONFIRM  = 32'h0000_0058;
  localparam logic [31:0] REG_TABLE_ERROR    = 32'h0000_0060;
  localparam logic [31:0] REG_ECC_COUNT      = 32'h0000_0068;
  localparam logic [31:0] REG_MDIO           = 32'h0000_0070;
  localparam logic [31:0] REG_RESET_REQUEST  = 32'h0000_0078;
  localparam logic [31:0] REG_PEER_MAC       = 32'h0000_0800;  // + 8 * entry, 32 entries
  localparam logic [31:0] REG_LINK_BASE      = 32'h0000_0100;  // to 0x1FF, hostlink
  localparam logic [31:0] REG_PORT_BASE      = 32'h0000_1000;  // + 0x100 * port
  localparam logic [31:0] REG_PORT_MAC       = 32'h0000_0080;  // port offset of MAC counters
  localparam logic [31:0] REG_CTRL_TX_BASE   = 32'h0000_2000;  // + 0x800 * port
  localparam logic [31:0] REG_FLASH_BASE     = 32'h0001_0000;
  localparam logic [31:0] REG_TABLE_BASE     = 32'h0100_0000;  // + 8 * table word

  // Port registers, offsets from REG_PORT_BASE + 0x100 * port
  localparam logic [7:0] PORT_CMD_START      = 8'h00;
  localparam logic [7:0] PORT_CMD_ABORT      = 8'h08;
  localparam logic [7:0] PORT_CMD_STATUS     = 8'h10;
  localparam logic [7:0] PORT_CTRL_TX_BELL   = 8'h18;
  localparam logic [7:0] PORT_COUNTERS       = 8'h20;
  localparam logic [7:0] PORT_OWN_MAC        = 8'h40;

  // Flash registers, offsets from REG_FLASH_BASE
  localparam logic [11:0] FLASH_CMD          = 12'h000;
  localparam logic [11:0] FLASH_STATUS       = 12'h008;
  localparam logic [11:0] FLASH_DATA         = 12'h100;

  // A register value travels with bits 63:56 in payload byte 0, and payload
  // words carry byte 0 in bits 7:0
  function automatic logic [63:0] byte_swap(input logic [63:0] word);
    for (int b = 0; b < 8; b++)
      byte_swap[8*b +: 8] = word[8*(7-b) +: 8];
  endfunction

  localparam logic [63:0] ID_VERSION_VALUE   = 64'h4945_0100_0100_0001;
  localparam logic [63:0] TRIAL_WORD         = 64'h5452_4941_4C31_0001;
  localparam logic [63:0] CONFIRM_WORD       = 64'h434F_4E46_4952_4D31;
  localparam logic [31:0] TRIAL_CONFIRM_KEY  = 32'h434F_4E46;

endpackage
