// ============================================================================
// register_bus.sv : register decoder, global registers and table window
// ============================================================================

// Targets: 0 host link, 1 to 4 transport of port 0 to 3, 5 to 8 MAC of port 0
// to 3, 9 flash access.
module register_bus
  import ie_pkg::*;
#(
  parameter int TARGETS = 10
) (
  input  logic                   clk,
  input  logic                   rst,

  // from the host link
  input  logic                   reg_req_valid,
  output logic                   reg_req_ready,
  input  reg_req_t               reg_req,
  output logic                   reg_rsp_valid,
  input  logic                   reg_rsp_ready,
  output reg_rsp_t               reg_rsp,

  // to the register targets
  output reg_req_t               target_req,
  output logic [TARGETS-1:0]     target_req_valid,
  input  logic [TARGETS-1:0]     target_req_ready,
  input  logic [TARGETS-1:0]     target_rsp_valid,
  input  reg_rsp_t [TARGETS-1:0] target_rsp,
  output logic [TARGETS-1:0]     target_rsp_ready,

  // table window, context area
  output logic                   ctx_req_valid,
  input  logic                   ctx_req_ready,
  output ctx_req_t               ctx_req,
  input  logic                   ctx_rsp_valid,
  input  ctx_rsp_t               ctx_rsp,

  // table window, table queue
  output logic                   window_req_valid,
  input  logic                   window_req_ready,
  output table_req_t             window_req,
  input  logic                   window_rsp_valid,
  input  table_rsp_t             window_rsp,
  input  logic                   window_rsp_lost,
  input  logic                   context_write_accepted,

  // status sources
  input  logic                   table_ready,
  input  logic                   table_lost,
  input  logic                   ecc_corrected,
  input  logic                   ecc_uncorrectable,
  input  logic                   link_up,
  input  logic                   session_renewed,
  input  logic                   trial_running,
  input  logic                   flash_busy,
  output logic                   trial_confirm,
  output logic [7:0]             reset_request,
  output logic                   peer_write,
  output logic [4:0]             peer_write_index,
  output logic [47:0]            peer_write_value,

  // completion and control receive rings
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

  // MDIO master
  output logic                   mdio_start,
  output logic                   mdio_read,
  output logic [4:0]             mdio_phy,
  output logic [4:0]             mdio_register,
  output logic [15:0]            mdio_wdata,
  input  logic                   mdio_busy,
  input  logic                   mdio_done,
  input  logic [15:0]            mdio_rdata
);

  localparam int TARGET_LINK  = 0;
  localparam int TARGET_XPORT = 1;
  localparam int TARGET_GMAC  = 5;
  localparam int TARGET_FLASH = 9;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_FORWARD,
    S_TARGET_WAIT,
    S_TABLE_ISSUE,
    S_TABLE_WAIT,
    S_RESPOND
  } state_e;

  state_e   state;
  reg_req_t current;

  // ==========================================================================
  // Address decode
  // ==========================================================================
  // The address is decoded while the bus waits in S_IDLE and the flags are
  // loaded with the request, so S_DECODE acts on registers only. Every flag
  // in S_DECODE is the decode of current.addr, which the simulation checks.
  typedef struct packed {
    logic       global_area;
    logic       peer_area;
    logic       target_area;
    logic       table_area;
    logic       context_area;
    logic [3:0] index;
  } decode_t;

  function automatic decode_t decode(input logic [31:3] addr);
    decode_t result;
    result.global_area  = addr[31:8] == 24'd0 && addr[7:3] <= 5'd15;
    result.peer_area    = addr[31:8] == 24'h000008;
    result.target_area  = 1'b1;
    result.index        = 4'(TARGET_FLASH);
    if (addr[31:8] == 24'h000001)
      result.index = 4'(TARGET_LINK);
    else if (addr[31:10] == 22'h4)
      result.index = addr[7] ? 4'(TARGET_GMAC) + 4'(addr[9:8])
                             : 4'(TARGET_XPORT) + 4'(addr[9:8]);
    else if (addr[31:13] == 19'h1)
      result.index = 4'(TARGET_XPORT) + 4'(addr[12:11]);
    else if (addr[31:12] != 20'h10)
      result.target_area = 1'b0;
    result.table_area   = addr[31:23] == 9'b0000_0001_0;
    result.context_area = addr[22:3] < 20'(CTX_AREA_WORDS);
    return result;
  endfunction

  decode_t     decoded;
  logic        is_global;
  logic        is_peer;
  logic        is_target;
  logic        is_table;
  logic        table_context;
  logic [3:0]  target_index;
  logic [19:0] table_word;

  always_ff @(posedge clk)
    if (state == S_IDLE)
      decoded <= decode(reg_req.addr[31:3]);

  assign is_global     = decoded.global_area;
  assign is_peer       = decoded.peer_area;
  assign is_target     = decoded.target_area;
  assign is_table      = decoded.table_area;
  assign table_context = decoded.context_area;
  assign target_index  = decoded.index;
  assign table_word    = current.addr[22:3];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == S_DECODE && decoded != decode(current.addr[31:3]))
      $error("register_bus: registered decode differs from the request address");
`endif

  // ==========================================================================
  // Posted table write
  // ==========================================================================
  // One table write is held here and answered at once. The next register
  // write is taken only when this one has entered the table queue, or when
  // the context pipeline has answered it, so writes keep their link order
  // although a register stage lies between the decoder and the pipeline.
  // Reads of other registers go on meanwhile.
  logic        holder_valid;
  logic        holder_context;
  logic [19:0] holder_word;
  logic [63:0] holder_data;
  logic        load_holder;
  logic        pending_full;
  logic        pending_empty;
  logic [19:0] pending_word;
  logic [3:0]  pending_level;
  logic [4:0]  context_writes;
  logic        ctx_accepted;
  logic        ctx_refused;
  logic        read_issue;

  assign ctx_req_valid = holder_valid && holder_context && !pending_full;
  assign ctx_accepted  = ctx_req_valid && ctx_req_ready;
  assign ctx_refused   = ctx_rsp_valid && !pending_empty && ctx_rsp.status == ST_ACTIVE;

  always_comb begin
    ctx_req            = '0;
    ctx_req.op         = CTX_TWRITE;
    ctx_req.context_id = holder_word[17:2];
    ctx_req.word       = holder_word[1:0];
    ctx_req.wdata      = holder_data;
  end

  logic holder_next;
  logic holder_context_next;

  assign holder_next = load_holder
                       || (holder_valid && !ctx_accepted
                           && !(window_req_valid && window_req_ready && window_req.write));
  assign holder_context_next = load_holder ? table_context : holder_context;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      holder_valid <= 1'b0;
    else
      holder_valid <= holder_next;

  always_ff @(posedge clk) begin
    holder_context <= holder_context_next;
    if (load_holder) begin
      holder_word <= table_word;
      holder_data <= current.wdata;
    end
  end

  // Word addresses of context writes waiting for the pipeline's answer
  fifo_sync #(
    .WIDTH (20),
    .DEPTH (8)
  ) u_pending (
    .clk       (clk),
    .rst       (rst),
    .push      (ctx_accepted),
    .push_data (holder_word),
    .full      (pending_full),
    .pop       (ctx_rsp_valid),
    .pop_data  (pending_word),
    .empty     (pending_empty),
    .level     (pending_level)
  );

  // A table-window read waits until every accepted context write has either
  // been refused or reached the table queue, so it cannot pass one of them.
  logic [5:0] writes_next;
  logic [4:0] context_writes_next;

  assign writes_next = {1'b0, context_writes} + (ctx_accepted ? 6'd1 : 6'd0)
                       - (ctx_refused ? 6'd1 : 6'd0) - (context_write_accepted ? 6'd1 : 6'd0);
  assign context_writes_next = writes_next[5] ? 5'd0 : writes_next[4:0];

  // The read issue needs only whether the count reaches zero. At most two
  // writes leave in a cycle, so that is decided from the count's low values
  // and the three events, without the adder.
  logic writes_none_next;

  always_comb
    case (context_writes)
      5'd0:    writes_none_next = !(ctx_accepted && !ctx_refused && !context_write_accepted);
      5'd1:    writes_none_next = ctx_accepted ? ctx_refused && context_write_accepted
                                               : ctx_refused || context_write_accepted;
      5'd2:    writes_none_next = !ctx_accepted && ctx_refused && context_write_accepted;
      default: writes_none_next = 1'b0;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst)
      context_writes <= '0;
    else
      context_writes <= context_writes_next;

`ifndef SYNTHESIS
  // The table queue reports a context write a cycle after it takes it, never
  // before the register bus has counted it
  always_ff @(posedge clk)
    if (!rst && (writes_next[5] || writes_none_next != (context_writes_next == '0)))
      $error("register_bus: more context writes left than were counted");
`endif

  // Window request flags
  // The window valid is taken from two registers, each loaded with the next
  // cycle's value of the condition it stands for, because the table queue's
  // arbiter and the ready of every requester follow it. The read flag leaves
  // out table_ready, which the queue's open flag already covers.
  logic write_waiting;
  logic read_waiting;
  logic issue_next;

  assign read_issue = read_waiting && table_ready;
  assign issue_next = (state == S_DECODE && !current.write && !is_global && !is_peer
                       && !is_target && is_table)
                      || (state == S_TABLE_ISSUE && table_ready && !(read_issue && window_req_ready));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_waiting <= 1'b0;
      read_waiting  <= 1'b0;
    end else begin
      write_waiting <= holder_next && !holder_context_next;
      read_waiting  <= issue_next && !holder_next && writes_none_next;
    end

  assign window_req_valid = write_waiting || read_waiting;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && (write_waiting != (holder_valid && !holder_context)
                 || read_waiting != (state == S_TABLE_ISSUE && !holder_valid && context_writes == '0)))
      $error("register_bus: window request flags differ from the holder and state");
`endif

  always_comb begin
    window_req       = '0;
    window_req.count = 4'd1;
    window_req.wdata = holder_data;
    window_req.write = holder_valid;
    window_req.word  = holder_valid ? holder_word : table_word;
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================
  logic        table_lost_flag;
  logic        table_refused;
  logic        session_flag;
  logic        unmapped_write;
  logic [19:0] table_error;
  logic [31:0] corrected_count;
  logic [31:0] uncorrectable_count;
  logic [15:0] mdio_data;
  logic [7:0]  status;
  logic [63:0] global_rdata;
  logic        global_write;
  logic        unmapped_seen;
  logic        unmapped_event;
  logic [63:0] wdata;
  logic [4:0]  global_index;

  assign wdata        = current.wdata;
  assign global_index = current.addr[7:3];
  assign global_write = state == S_DECODE && current.write && is_global;

  // ==========================================================================
  // Peer address table, copied into every port as it is written
  // ==========================================================================
  // The read copy is in block RAM. It is addressed with the request being
  // taken, so the word is there when the request is decoded, and a request
  // never reads the table in the cycle that another one writes it.
  logic [4:0]  peer_read_index;
  logic [47:0] peer_read_value;

  // The write leaves from registers, one cycle after S_DECODE, because the
  // port copies are far from the decoder. It lands while the response waits,
  // before the next request can address the read copy in S_IDLE.
  logic peer_write_decoded;

  assign peer_write_decoded = state == S_DECODE && current.write && is_peer;
  assign peer_read_index    = (state == S_IDLE) ? reg_req.addr[7:3] : current.addr[7:3];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      peer_write <= 1'b0;
    else
      peer_write <= peer_write_decoded;

  always_ff @(posedge clk) begin
    peer_write_index <= current.addr[7:3];
    peer_write_value <= current.wdata[47:0];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && peer_write && state == S_IDLE)
      $error("register_bus: peer table written in the cycle a request reads it");
`endif

  ram_sdp #(.WIDTH(48), .DEPTH(32)) u_peer_table (
    .write_clk    (clk),
    .write_enable (peer_write),
    .write_addr   (peer_write_index),
    .write_data   (peer_write_value),
    .read_clk     (clk),
    .read_enable  (1'b1),
    .read_addr    (peer_read_index),
    .read_data    (peer_read_value)
  );

  assign status = {flash_busy, unmapped_write, session_flag, table_refused, trial_running,
                   table_lost_flag, table_ready, link_up};

  // Read data, an AND-OR over the one-hot register select loaded in S_IDLE
  logic [15:0] global_read;

  always_comb begin
    global_rdata = '0;
    global_rdata |= {64{global_read[0]}}  & ID_VERSION_VALUE;
    global_rdata |= {64{global_read[1]}}  & {56'd0, status};
    global_rdata |= {64{global_read[3]}}  & cpl_base;
    global_rdata |= {64{global_read[4]}}  & {60'd0, cpl_size};
    global_rdata |= {64{global_read[5]}}  & {52'd0, cpl_head};
    global_rdata |= {64{global_read[6]}}  & {52'd0, cpl_tail};
    global_rdata |= {64{global_read[7]}}  & ctrl_base;
    global_rdata |= {64{global_read[8]}}  & {60'd0, ctrl_size};
    global_rdata |= {64{global_read[9]}}  & {56'd0, ctrl_head};
    global_rdata |= {64{global_read[10]}} & {56'd0, ctrl_tail};
    global_rdata |= {64{global_read[12]}} & {44'd0, table_error};
    global_rdata |= {64{global_read[13]}} & {uncorrectable_count, corrected_count};
    global_rdata |= {64{global_read[14]}} & {32'd0, mdio_busy, 4'd0, mdio_read, mdio_phy,
                                              mdio_register, mdio_data};
  end

  function automatic logic [3:0] clamp(input logic [63:0] value, input logic [3:0] low,
                                      input logic [3:0] high);
    if (value[63:4] != '0 || value[3:0] > high)
      return high;
    if (value[3:0] < low)
      return low;
    return value[3:0];
  endfunction

  // The write strobes and the clamped values are formed from the request
  // while the bus waits in S_IDLE, like the address decode, so the global
  // registers load in S_DECODE from registers only
  logic [15:0] global_select;
  logic [15:0] global_strobe;
  logic [3:0]  cpl_size_clamped;
  logic [3:0]  ctrl_size_clamped;
  logic        trial_key_match;

  always_ff @(posedge clk)
    if (state == S_IDLE) begin
      global_select     <= reg_req.write && decode(reg_req.addr[31:3]).global_area
                           ? 16'b1 << reg_req.addr[6:3] : 16'b0;
      global_read       <= 16'b1 << reg_req.addr[6:3];
      cpl_size_clamped  <= clamp(reg_req.wdata, 4'd4, 4'd12);
      ctrl_size_clamped <= clamp(reg_req.wdata, 4'd1, 4'd8);
      trial_key_match   <= reg_req.wdata[31:0] == TRIAL_CONFIRM_KEY;
    end

  assign global_strobe = state == S_DECODE ? global_select : 16'b0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == S_DECODE
        && (global_select != (global_write ? 16'b1 << global_index[3:0] : 16'b0)
            || (is_global && global_read != 16'b1 << global_index[3:0])
            || cpl_size_clamped != clamp(wdata, 4'd4, 4'd12)
            || ctrl_size_clamped != clamp(wdata, 4'd1, 4'd8)
            || trial_key_match != (wdata[31:0] == TRIAL_CONFIRM_KEY)))
      $error("register_bus: registered write strobes differ from the request");
`endif

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cpl_base        <= '0;
      cpl_size        <= 4'd4;
      cpl_tail        <= '0;
      cpl_tail_write  <= 1'b0;
      ctrl_base       <= '0;
      ctrl_size       <= 4'd1;
      ctrl_tail       <= '0;
      ctrl_tail_write <= 1'b0;
      trial_confirm   <= 1'b0;
      reset_request   <= '0;
      mdio_start      <= 1'b0;
      mdio_read       <= 1'b0;
      mdio_phy        <= '0;
      mdio_register   <= '0;
      mdio_data       <= '0;
    end else begin
      cpl_tail_write  <= 1'b0;
      ctrl_tail_write <= 1'b0;
      trial_confirm   <= 1'b0;
      reset_request   <= '0;
      mdio_start      <= 1'b0;

      if (mdio_done && mdio_read)
        mdio_data <= mdio_rdata;

      if (global_strobe[3])
        cpl_base <= {wdata[63:12], 12'd0};
      if (global_strobe[4])
        cpl_size <= cpl_size_clamped;
      if (global_strobe[6]) begin
        cpl_tail       <= wdata[11:0];
        cpl_tail_write <= 1'b1;
      end
      if (global_strobe[7])
        ctrl_base <= {wdata[63:12], 12'd0};
      if (global_strobe[8])
        ctrl_size <= ctrl_size_clamped;
      if (global_strobe[10]) begin
        ctrl_tail       <= wdata[7:0];
        ctrl_tail_write <= 1'b1;
      end
      if (global_strobe[11])
        trial_confirm <= trial_key_match;
      if (global_strobe[15])
        reset_request <= wdata[7:0];
      if (global_strobe[14] && !mdio_busy) begin
        mdio_start    <= 1'b1;
        mdio_read     <= wdata[26];
        mdio_phy      <= wdata[25:21];
        mdio_register <= wdata[20:16];
        mdio_data     <= wdata[15:0];
      end
    end

  assign mdio_wdata = mdio_data;

  // Sticky flags, cleared by writing 1 to their bit in CONTROL. A new event
  // in the same cycle wins over the clear.
  logic [6:0] clear;

  assign clear = global_strobe[2] ? wdata[6:0] : 7'd0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      table_lost_flag <= 1'b0;
      table_refused   <= 1'b0;
      session_flag    <= 1'b0;
      unmapped_write  <= 1'b0;
      table_error     <= '0;
    end else begin
      table_lost_flag <= table_lost      || (table_lost_flag && !clear[2]);
      table_refused   <= ctx_refused     || (table_refused   && !clear[4]);
      session_flag    <= session_renewed || (session_flag    && !clear[5]);
      unmapped_write  <= unmapped_event  || (unmapped_write  && !clear[6]);
      if (ctx_refused)
        table_error <= pending_word;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (ecc_corrected && corrected_count != '1)
        corrected_count <= corrected_count + 1'b1;
      if (ecc_uncorrectable && uncorrectable_count != '1)
        uncorrectable_count <= uncorrectable_count + 1'b1;
    end

  // ==========================================================================
  // Request sequence
  // ==========================================================================
  logic [63:0]  rsp_data;
  reg_status_e  rsp_status;
  logic [TARGETS-1:0] target;
  logic [63:0]        target_data;
  reg_status_e        target_status;
  logic               target_answered;

  // Nothing is taken while the bus is in reset
  logic running;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      running <= 1'b0;
    else
      running <= 1'b1;

  assign reg_req_ready = running && state == S_IDLE
                         && !(reg_req.write && (holder_valid || !pending_empty));
  assign load_holder   = state == S_DECODE && current.write && is_table;
  assign target_req    = current;

  // The target is held one-hot, so its answer is picked by an AND-OR tree
  assign target_req_valid = (state == S_FORWARD)     ? target : '0;
  assign target_rsp_ready = (state == S_TARGET_WAIT) ? target : '0;
  assign target_answered  = |(target & target_rsp_valid);

  // A write that a unit answers unsupported counts as unmapped too
  logic               unmapped_area;
  logic [TARGETS-1:0] target_unsupported;

  assign unmapped_area = !is_global && !is_peer && !is_target && !is_table;

  always_comb
    for (int i = 0; i < TARGETS; i++)
      target_unsupported[i] = target_rsp_valid[i] && target_rsp[i].status == REG_UNSUPPORTED;

  assign unmapped_seen = current.write
                         && ((state == S_DECODE && unmapped_area)
                          || (state == S_TARGET_WAIT && |(target & target_unsupported)));

  // The event reaches the sticky flag a cycle later, which no access can
  // see, because a STATUS read or a CONTROL clear is decoded at least two
  // cycles after the access that raised it
  always_ff @(posedge clk or posedge rst)
    if (rst)
      unmapped_event <= 1'b0;
    else
      unmapped_event <= unmapped_seen;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && state == S_DECODE && 32'($countones({is_global, is_peer, is_target, is_table})) > 1)
      $error("register_bus: decoded areas overlap");
`endif

  always_comb begin
    target_data   = '0;
    target_status = REG_OK;
    for (int i = 0; i < TARGETS; i++)
      if (target[i]) begin
        target_data   = target_data | target_rsp[i].rdata;
        target_status = reg_status_e'(target_status | target_rsp[i].status);
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= S_IDLE;
      current    <= '0;
      target     <= '0;
      rsp_data   <= '0;
      rsp_status <= REG_OK;
    end else begin
      case (state)
        S_IDLE:
          if (reg_req_valid && reg_req_ready) begin
            current <= reg_req;
            state   <= S_DECODE;
          end

        // The areas never overlap, so the answer is an AND-OR of the
        // flags rather than a priority chain
        S_DECODE: begin
          rsp_data   <= current.write ? 64'd0
                        : ({64{is_global}} & global_rdata)
                          | ({64{is_peer}} & {16'd0, peer_read_value});
          rsp_status <= unmapped_area ? REG_UNSUPPORTED : REG_OK;
          target     <= TARGETS'(1) << target_index;
          if (is_target)
            state <= S_FORWARD;
          else if (is_table && !current.write)
            state <= S_TABLE_ISSUE;
          else
            state <= S_RESPOND;
        end

        S_FORWARD:
          if (|(target & target_req_ready))
            state <= S_TARGET_WAIT;

        S_TARGET_WAIT:
          if (target_answered) begin
            rsp_data   <= target_data;
            rsp_status <= target_status;
            state      <= S_RESPOND;
          end

        S_TABLE_ISSUE:
          if (!table_ready) begin
            rsp_status <= REG_NOT_READY;
            state      <= S_RESPOND;
          end else if (read_issue && window_req_ready) begin
            state <= S_TABLE_WAIT;
          end

        S_TABLE_WAIT:
          if (window_rsp_valid) begin
            rsp_data   <= window_rsp.data;
            rsp_status <= window_rsp_lost     ? REG_NOT_READY :
                          window_rsp.ecc_error ? REG_ECC : REG_OK;
            state      <= S_RESPOND;
          end

        S_RESPOND:
          if (reg_rsp_ready)
            state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase
    end

  assign reg_rsp_valid  = state == S_RESPOND;
  assign reg_rsp.rdata  = rsp_data;
  assign reg_rsp.status = rsp_status;

  // The context pipeline's slot and fields are not needed for a table write
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_rsp;
  assign unused_rsp = ^{ctx_rsp.slot, ctx_rsp.fields, window_rsp.last, window_rsp.tag,
                        pending_level, clear[3], clear[1:0], global_strobe[13:12],
                        global_strobe[9], global_strobe[5], global_strobe[1:0],
                        global_read[15], global_read[11], global_read[2], global_index[4]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
