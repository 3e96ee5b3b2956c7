// ============================================================================
// tb_port.sv : port smoke test, write, corrupt guard and read
// ============================================================================

`timescale 1ns/1ps

module tb_port;
  import ie_pkg::*;

  localparam int          PORT        = 0;
  localparam logic [31:0] PORT_BASE   = REG_PORT_BASE + 32'h100 * PORT;
  localparam logic [63:0] RING_BASE   = 64'h0000_0000_8000_0000;
  localparam logic [63:0] CONTROL_BASE = 64'h0000_0000_9000_0000;
  localparam int          TIMEOUT     = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.667 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  beat_t        rx_beat;
  logic         rx_valid = 1'b0;
  logic         rx_ready;
  rx_level_t    rx_level = '0;
  logic         rx_flush = 1'b0;
  logic         link_pause = 1'b0;
  logic         pause_request;
  beat_t        tx_beat;
  logic         tx_valid;
  logic         tx_ready;
  logic         port_tx_reset = 1'b0;
  logic         tx_report_valid = 1'b0;
  logic         tx_report_good = 1'b0;
  logic         tx_report_flush = 1'b0;
  ctx_req_t     ctx_req;
  logic         ctx_req_valid;
  logic         ctx_req_ready;
  ctx_rsp_t     ctx_rsp;
  logic         ctx_rsp_valid = 1'b0;
  logic         ctx_rsp_ready;
  resolve_req_t write_req;
  logic         write_req_valid;
  logic         write_req_ready;
  seg_t         write_answer;
  logic         write_answer_valid = 1'b0;
  logic         write_answer_ready;
  slot_t        write_release;
  logic         write_release_valid;
  logic         write_release_ready;
  slot_t        write_released;
  logic         write_released_valid = 1'b0;
  logic         write_released_ready;
  resolve_req_t read_req;
  logic         read_req_valid;
  logic         read_req_ready;
  seg_t         read_answer;
  logic         read_answer_valid = 1'b0;
  logic         read_answer_ready;
  slot_t        read_release;
  logic         read_release_valid;
  logic         read_release_ready;
  slot_t        read_released;
  logic         read_released_valid = 1'b0;
  logic         read_released_ready;
  seg_t         seg;
  logic         seg_valid;
  logic         seg_ready;
  logic         slot_free_valid = 1'b0;
  logic [1:0]   slot_free_slot;
  payload_req_t payload_req;
  logic         payload_req_valid = 1'b0;
  logic         payload_req_ready;
  logic [63:0]  payload_data;
  logic         payload_valid;
  logic         payload_ready;
  merge_write_t merge_write;
  logic         merge_write_valid = 1'b0;
  logic         read_error_valid = 1'b0;
  logic [1:0]   read_error_slot = '0;
  logic [9:0]   read_error_words = '0;
  logic         entry_request;
  logic         entry_grant;
  logic [63:0]  entry_address;
  logic         entry_phase;
  logic         control_request;
  logic         control_grant;
  logic [63:0]  control_address;
  logic [7:0]   control_index;
  logic         session_renewed = 1'b0;
  logic         peer_write = 1'b0;
  logic [4:0]   peer_write_index = '0;
  logic [47:0]  peer_write_value = '0;
  logic         table_lost = 1'b0;
  logic         link_failed_io;
  reg_req_t     reg_req;
  logic         reg_req_valid = 1'b0;
  logic         reg_req_ready;
  reg_rsp_t     reg_rsp;
  logic         reg_rsp_valid;
  logic         reg_rsp_ready;

  port_pair #(.PORT(PORT)) dut (.*);

  reg_req_t   ring_reg_req;
  logic       ring_reg_req_valid = 1'b0;
  logic       ring_reg_req_ready;
  reg_rsp_t   ring_reg_rsp;
  logic       ring_reg_rsp_valid;
  logic [3:0] ring_entry_grant;
  logic [3:0] ring_control_grant;

  cpl_ring u_ring (
    .clk             (clk),
    .rst             (rst),
    .reg_req         (ring_reg_req),
    .reg_req_valid   (ring_reg_req_valid),
    .reg_req_ready   (ring_reg_req_ready),
    .reg_rsp         (ring_reg_rsp),
    .reg_rsp_valid   (ring_reg_rsp_valid),
    .reg_rsp_ready   (1'b1),
    .entry_request   ({3'b000, entry_request}),
    .entry_grant     (ring_entry_grant),
    .entry_address   (entry_address),
    .entry_phase     (entry_phase),
    .control_request ({3'b000, control_request}),
    .control_grant   (ring_control_grant),
    .control_address (control_address),
    .control_index   (control_index)
  );

  int failed_io = 0;

  always @(posedge clk)
    if (link_failed_io)
      failed_io <= failed_io + 1;

  assign entry_grant   = ring_entry_grant[PORT];
  assign control_grant = ring_control_grant[PORT];
  assign reg_rsp_ready = 1'b1;

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %s (cycle %0d)", name, cycle);
    end
  endtask

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] c = crc;
    for (int i = 7; i >= 0; i--)
      c = (c[15] ^ value[i]) ? {c[14:0], 1'b0} ^ 16'h8BB7 : {c[14:0], 1'b0};
    return c;
  endfunction

  // ==========================================================================
  // Contexts and their data
  // ==========================================================================
  context_t contexts [int];
  bit       pinned [int];

  function automatic logic [7:0] data_byte(input int context_id, input int block, input int index);
    logic [31:0] mix;
    mix = 32'(context_id) * 32'h9E37_79B1 ^ 32'(block) * 32'h85EB_CA6B ^ 32'(index) * 32'hC2B2_AE35;
    return mix[23:16] ^ mix[7:0];
  endfunction

  function automatic logic [15:0] block_guard(input int context_id, input int block, input int size);
    logic [15:0] crc = '0;
    for (int j = 0; j < size; j++)
      crc = crc_byte(crc, data_byte(context_id, block, j));
    return crc;
  endfunction

  function automatic logic [63:0] data_address(input context_t c, input int block);
    return ({40'd0, c.data_list} << 16) + 64'(block) * (c.block_size ? 64'd4096 : 64'd512);
  endfunction

  function automatic logic [63:0] pi_address(input context_t c, input int block);
    return ({40'd0, c.md_list} << 16) + 64'(block) * 64'd8;
  endfunction

  // PI bytes of a block as 64 bits, byte 0 first in bits 7:0
  function automatic logic [63:0] pi_bytes(input logic [15:0] guard, input logic [15:0] app,
                                           input logic [31:0] reference);
    return {reference[7:0], reference[15:8], reference[23:16], reference[31:24],
            app[7:0], app[15:8], guard[7:0], guard[15:8]};
  endfunction

  // ==========================================================================
  // Host memory
  // ==========================================================================
  logic [7:0] host_memory [logic [63:0]];
  bit         host_written [logic [63:0]];

  function automatic bit host_equal(input logic [63:0] address, input logic [7:0] value);
    return host_written.exists(address) && host_memory[address] == value;
  endfunction

  // ==========================================================================
  // Context cache stand-in, three cycles per answer
  // ==========================================================================
  typedef struct {
    ctx_rsp_t rsp;
    int       due;
  } ctx_pending_t;

  ctx_pending_t ctx_pending [$];

  assign ctx_req_ready = 1'b1;

  always @(posedge clk) begin
    ctx_rsp_valid <= 1'b0;
    if (ctx_req_valid && ctx_req_ready) begin
      ctx_pending_t p;
      int id;
      id = int'(ctx_req.context_id);
      p.rsp = '0;
      p.due = cycle + 3;
      p.rsp.status = ST_GOOD;
      case (ctx_req.op)
        CTX_START:
          if (!contexts.exists(id) || !contexts[id].valid || contexts[id].port != ctx_req.port)
            p.rsp.status = ST_INVALID;
          else if (pinned.exists(id) && pinned[id])
            p.rsp.status = ST_ACTIVE;
          else begin
            pinned[id]    = 1'b1;
            p.rsp.slot    = {ctx_req.context_id[7:0], 2'b00};
            p.rsp.fields  = contexts[id];
          end
        CTX_LOOKUP:
          if (contexts.exists(id) && pinned.exists(id) && pinned[id]
              && contexts[id].port == ctx_req.port
              && contexts[id].direction == ctx_req.direction) begin
            p.rsp.slot   = {ctx_req.context_id[7:0], 2'b00};
            p.rsp.fields = contexts[id];
          end else
            p.rsp.status = ST_MISS;
        CTX_UNPIN:
          foreach (pinned[k])
            if (k[7:0] == ctx_req.slot[9:2])
              pinned[k] = 1'b0;
        default: ;
      endcase
      ctx_pending.push_back(p);
    end
    if (ctx_pending.size() > 0 && ctx_pending[0].due <= cycle) begin
      ctx_rsp       <= ctx_pending[0].rsp;
      ctx_rsp_valid <= 1'b1;
      void'(ctx_pending.pop_front());
    end
  end

  // ==========================================================================
  // Resolver stand-ins: one data segment per block, one PI segment per frame
  // ==========================================================================
  seg_t write_answers [$];
  seg_t read_answers [$];
  int   write_release_due = -1;
  int   read_release_due  = -1;

  function automatic void resolve(input resolve_req_t r, input logic read_side);
    int   block_bytes;
    int   pi_size;
    seg_t s;
    block_bytes = r.block_size ? 4096 : 512;
    pi_size     = r.pi_format ? 16 : 8;
    for (int k = 0; k < int'(r.block_count); k++) begin
      s            = '0;
      s.kind       = read_side ? SEG_READ_DATA : SEG_WRITE_DATA;
      s.host_addr  = ({40'd0, r.data_list} << 16) + 64'(int'(r.first_block) + k) * 64'(block_bytes);
      s.length     = 13'(block_bytes);
      s.buf_slot   = r.buf_slot;
      s.buf_offset = 13'(k * block_bytes);
      if (read_side) read_answers.push_back(s); else write_answers.push_back(s);
    end
    s            = '0;
    s.kind       = read_side ? SEG_READ_PI : SEG_WRITE_PI;
    s.host_addr  = ({40'd0, r.md_list} << 16) + 64'(r.first_block) * 64'(pi_size);
    s.length     = 13'(int'(r.block_count) * pi_size);
    s.buf_slot   = r.buf_slot;
    s.frame_last = 1'b1;
    if (read_side) read_answers.push_back(s); else write_answers.push_back(s);
  endfunction

  assign write_req_ready     = write_answers.size() == 0;
  assign read_req_ready      = read_answers.size() == 0;
  assign write_release_ready = 1'b1;
  assign read_release_ready  = 1'b1;

  always @(posedge clk) begin
    if (write_answer_valid && write_answer_ready)
      void'(write_answers.pop_front());
    if (read_answer_valid && read_answer_ready)
      void'(read_answers.pop_front());
    if (write_req_valid && write_req_ready)
      resolve(write_req, 1'b0);
    if (read_req_valid && read_req_ready)
      resolve(read_req, 1'b1);
    write_answer_valid <= write_answers.size() > 0;
    if (write_answers.size() > 0)
      write_answer <= write_answers[0];
    read_answer_valid <= read_answers.size() > 0;
    if (read_answers.size() > 0)
      read_answer <= read_answers[0];

    if (write_release_valid && write_release_ready)
      write_release_due = cycle + 5;
    if (read_release_valid && read_release_ready)
      read_release_due = cycle + 5;
    if (write_released_valid && write_released_ready)
      write_released_valid <= 1'b0;
    if (read_released_valid && read_released_ready)
      read_released_valid <= 1'b0;
    if (write_release_due == cycle) begin
      write_released_valid <= 1'b1;
      write_released       <= write_release;
    end
    if (read_release_due == cycle) begin
      read_released_valid <= 1'b1;
      read_released       <= read_release;
    end
  end

  // ==========================================================================
  // Host link stand-in: payload reads, ring entries, read completions
  // ==========================================================================
  seg_t         link_queue [$];
  seg_t         segments_seen [$];
  logic [127:0] ring_entries [$];
  logic [63:0]  ring_addresses [$];
  logic [127:0] ring_assembled [$];
  seg_t         ring_open;
  logic [127:0] ring_bytes;
  int           ring_words_taken = -1;
  seg_t         link_current;
  int           link_words;
  int           link_index;
  int           link_state = 0;

  typedef struct {
    seg_t seg;
    int   due;
  } read_pending_t;

  read_pending_t read_pending [$];
  int            read_index = 0;
  bit            drop_reads = 1'b0;
  logic [63:0]   fail_address = '1;
  bit            hold_payload = 1'b0;
  bit            hold_ring = 1'b0;
  bit            hold_writes = 1'b0;

  // As in the link, no word is taken in the cycle of a session change
  assign seg_ready     = !(hold_ring && seg.kind == SEG_RING) &&
                         !(session_renewed && seg.kind == SEG_RING_WORD) &&
                         !(hold_writes && (seg.kind == SEG_WRITE_DATA || seg.kind == SEG_WRITE_PI));
  assign payload_ready = (cycle % 5) != 3;

  // An entry goes to the host once both of its words have followed it, low
  // word first, with no other segment between. A session change drops an
  // entry still open, as the link does.
  always @(posedge clk) begin
    if (session_renewed)
      ring_words_taken = -1;
    if (seg_valid && seg_ready) begin
      segments_seen.push_back(seg);
      if (seg.kind == SEG_RING_WORD) begin
        if (ring_words_taken < 0) begin
          check(1'b0, $sformatf("ring word %h follows its entry", seg.host_addr));
        end else begin
          ring_bytes[64 * ring_words_taken +: 64] = seg.host_addr;
          ring_words_taken++;
          if (ring_words_taken == 2) begin
            link_queue.push_back(ring_open);
            ring_assembled.push_back(ring_bytes);
            ring_words_taken = -1;
          end
        end
      end else begin
        if (ring_words_taken >= 0) begin
          ring_words_taken = -1;
          check(1'b0, $sformatf("entry %h followed by its two words, not kind %0d",
                                ring_open.host_addr, seg.kind));
        end
        if (seg.kind == SEG_RING) begin
          ring_open        = seg;
          ring_words_taken = 0;
        end else
          link_queue.push_back(seg);
      end
    end
  end

  always @(posedge clk) begin
    slot_free_valid <= 1'b0;

    case (link_state)
      0:
        if (link_queue.size() > 0 && !hold_payload) begin
          link_current = link_queue.pop_front();
          case (link_current.kind)
            SEG_RING: begin
              ring_entries.push_back(ring_assembled.pop_front());
              ring_addresses.push_back(link_current.host_addr);
            end
            SEG_READ_DATA, SEG_READ_PI: begin
              read_pending_t p;
              p.seg = link_current;
              p.due = cycle + 30;
              read_pending.push_back(p);
            end
            default: begin
              payload_req.source   <= link_current.kind == SEG_WRITE_DATA ? SRC_SPLIT_DATA
                                    : link_current.kind == SEG_WRITE_PI   ? SRC_SPLIT_PI : SRC_CTRL;
              payload_req.buf_slot <= link_current.buf_slot;
              payload_req.offset   <= link_current.buf_offset;
              payload_req.length   <= link_current.length;
              payload_req_valid    <= 1'b1;
              link_words = int'(link_current.length) / 8;
              link_index = 0;
              link_state = 1;
            end
          endcase
        end
      1:
        if (payload_req_valid && payload_req_ready) begin
          payload_req_valid <= 1'b0;
          link_state = 2;
        end
      default:
        if (payload_valid && payload_ready) begin
          for (int b = 0; b < 8; b++) begin
            host_memory[link_current.host_addr + 64'(8 * link_index + b)]  = payload_data[8 * b +: 8];
            host_written[link_current.host_addr + 64'(8 * link_index + b)] = 1'b1;
          end
          link_index++;
          if (link_index == link_words) begin
            link_state = 0;
            if (link_current.frame_last) begin
              slot_free_valid <= 1'b1;
              slot_free_slot  <= link_current.buf_slot;
            end
          end
        end
    endcase

    // Completions return newest first, so a slot fills out of order. A new
    // link session drops the old session's completions.
    merge_write_valid <= 1'b0;
    read_error_valid  <= 1'b0;
    if (drop_reads) begin
      read_pending.delete();
      read_index = 0;
      for (int k = link_queue.size() - 1; k >= 0; k--)
        if (link_queue[k].kind == SEG_READ_DATA || link_queue[k].kind == SEG_READ_PI)
          link_queue.delete(k);
    end else if (read_pending.size() > 0 && read_pending[read_pending.size() - 1].due <= cycle) begin
      read_pending_t p;
      logic [63:0]   word;
      p = read_pending[read_pending.size() - 1];
      // A request at the failing address is answered by one failed completion
      if (p.seg.host_addr == fail_address && read_index == 0) begin
        read_error_valid <= 1'b1;
        read_error_slot  <= p.seg.buf_slot;
        read_error_words <= 10'(int'(p.seg.length) / 8);
        void'(read_pending.pop_back());
      end else begin
      for (int b = 0; b < 8; b++)
        word[8 * b +: 8] = host_memory.exists(p.seg.host_addr + 64'(8 * read_index + b))
                         ? host_memory[p.seg.host_addr + 64'(8 * read_index + b)] : 8'h00;
      merge_write.buf_slot <= p.seg.buf_slot;
      merge_write.region   <= p.seg.kind == SEG_READ_PI;
      merge_write.offset   <= p.seg.buf_offset + 13'(8 * read_index);
      merge_write.data     <= word;
      merge_write_valid    <= 1'b1;
      read_index++;
      if (read_index == int'(p.seg.length) / 8) begin
        read_index = 0;
        void'(read_pending.pop_back());
      end
      end
    end
  end

  // ==========================================================================
  // MAC stand-ins
  // ==========================================================================
  beat_t      rx_queue [$];
  logic [7:0] tx_frame [$];
  logic [7:0] tx_last [$];
  beat_status_e tx_last_status;
  int         tx_frames = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_ready) begin
      if (rx_queue.size() > 0)
        rx_beat <= rx_queue.pop_front();
      else
        rx_valid <= 1'b0;
    end else if (!rx_valid && rx_queue.size() > 0) begin
      rx_beat  <= rx_queue.pop_front();
      rx_valid <= 1'b1;
    end
  end

  assign tx_ready = (cycle % 7) != 5;

  always @(posedge clk)
    if (tx_valid && tx_ready) begin
      tx_frame.push_back(tx_beat.data[7:0]);
      if (!(tx_beat.eop && tx_beat.odd))
        tx_frame.push_back(tx_beat.data[15:8]);
      if (tx_beat.eop) begin
        tx_last        = tx_frame;
        tx_last_status = tx_beat.status;
        tx_frame.delete();
        tx_frames++;
      end
    end

  // Every frame handed over is reported in order 40 cycles after its end
  typedef struct {
    int due;
    bit good;
  } report_t;

  report_t report_queue [$];
  bit      hold_reports = 1'b0;
  bit      spoil_report = 1'b0;
  int      spoil_next   = 0;

  always @(posedge clk) begin
    tx_report_valid <= 1'b0;
    if (tx_valid && tx_ready && tx_beat.eop)
      report_queue.push_back('{due: cycle + 40, good: tx_beat.status == BEAT_GOOD});
    if (tx_report_flush)
      report_queue.delete();
    else if (!hold_reports && report_queue.size() > 0 && report_queue[0].due <= cycle) begin
      tx_report_valid <= 1'b1;
      tx_report_good  <= report_queue[0].good && !spoil_report && spoil_next == 0;
      if (spoil_next > 0)
        spoil_next--;
      void'(report_queue.pop_front());
    end
  end

  logic [7:0]  frame [$];
  logic [15:0] wire_guard_flip = '0;

  task automatic send_frame(input beat_status_e status);
    beat_t b;
    for (int i = 0; i < frame.size(); i += 2) begin
      b        = '0;
      b.sop    = i == 0;
      b.eop    = i + 2 >= frame.size();
      b.odd    = i + 1 == frame.size();
      b.data   = {i + 1 < frame.size() ? frame[i + 1] : 8'h00, frame[i]};
      b.status = b.eop ? status : BEAT_GOOD;
      rx_queue.push_back(b);
    end
  endtask

  localparam logic [47:0] OUR_ADDRESS     = 48'h02_11_22_33_44_55;
  localparam logic [47:0] PARTNER_ADDRESS = 48'h02_AA_BB_CC_DD_EE;
  localparam logic [47:0] SECOND_PARTNER  = 48'h02_11_22_33_44_55;

  // Data frame with good PI, or a flipped guard bit in one block
  task automatic build_data_frame(input int context_id, input int first, input int count,
                                  input int corrupt);
    context_t c;
    logic [15:0] guard;
    logic [63:0] pi;
    c = contexts[context_id];
    frame.delete();
    for (int k = 5; k >= 0; k--) frame.push_back(OUR_ADDRESS[8 * k +: 8]);
    for (int k = 5; k >= 0; k--) frame.push_back(PARTNER_ADDRESS[8 * k +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    frame.push_back(8'h11);
    frame.push_back({6'd0, c.pi_format, 1'b0});
    frame.push_back(8'h00);
    frame.push_back(8'(count));
    frame.push_back(8'(context_id >> 8));
    frame.push_back(8'(context_id));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    for (int k = 3; k >= 0; k--) frame.push_back(8'(first >> (8 * k)));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(c.app_tag[15:8]);
    frame.push_back(c.app_tag[7:0]);
    for (int k = 0; k < 16; k++) frame.push_back(8'h00);
    for (int b = first; b < first + count; b++) begin
      for (int j = 0; j < 512; j++) frame.push_back(data_byte(context_id, b, j));
      guard = block_guard(context_id, b, 512) ^ wire_guard_flip
            ^ (b == corrupt ? 16'h0001 : 16'h0000);
      pi    = pi_bytes(guard, c.app_tag, c.ref_seed_in + 32'(b));
      for (int k = 0; k < 8; k++) frame.push_back(pi[8 * k +: 8]);
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  // Accesses run from a clocked process, so handshakes are seen as the RTL sees them
  reg_req_t reg_operations [$];
  reg_rsp_t reg_answers [$];
  int       reg_state = 0;
  bit       reg_to_ring;

  always @(posedge clk)
    case (reg_state)
      0:
        if (reg_operations.size() > 0) begin
          reg_req_t operation;
          operation   = reg_operations.pop_front();
          reg_to_ring = operation.addr < 32'h0000_1000;
          if (reg_to_ring) begin
            ring_reg_req       <= operation;
            ring_reg_req_valid <= 1'b1;
          end else begin
            reg_req       <= operation;
            reg_req_valid <= 1'b1;
          end
          reg_state = 1;
        end
      1:
        if (reg_to_ring ? ring_reg_req_valid && ring_reg_req_ready : reg_req_valid && reg_req_ready) begin
          ring_reg_req_valid <= 1'b0;
          reg_req_valid      <= 1'b0;
          reg_state = 2;
        end
      default:
        if (reg_to_ring ? ring_reg_rsp_valid : reg_rsp_valid) begin
          reg_answers.push_back(reg_to_ring ? ring_reg_rsp : reg_rsp);
          reg_state = 0;
        end
    endcase

  task automatic reg_access(input logic write, input logic [31:0] address, input logic [63:0] data,
                            output reg_rsp_t answer);
    reg_operations.push_back('{write: write, addr: address, wdata: data});
    while (reg_answers.size() == 0)
      @(posedge clk);
    answer = reg_answers.pop_front();
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [63:0] data);
    reg_rsp_t answer;
    reg_access(1'b1, address, data, answer);
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [63:0] data);
    reg_rsp_t answer;
    reg_access(1'b0, address, '0, answer);
    data = answer.rdata;
  endtask

  task automatic wait_until(input int count, input string what, ref int counter);
    int start = cycle;
    while (counter < count && cycle - start < TIMEOUT)
      @(posedge clk);
    check(counter >= count, {"wait for ", what});
  endtask

  task automatic wait_entries(input int count);
    int start = cycle;
    while (ring_entries.size() < count && cycle - start < TIMEOUT)
      @(posedge clk);
    check(ring_entries.size() >= count, $sformatf("completion entry %0d written", count));
  endtask

  task automatic wait_started(input int count);
    logic [63:0] status;
    int start = cycle;
    do reg_read(PORT_BASE + 32'(PORT_CMD_STATUS), status);
    while (status[6:0] != 7'(count) && cycle - start < TIMEOUT);
    check(status[6:0] == 7'(count), $sformatf("%0d started I/Os held", count));
  endtask

  // Completion entry fields, big-endian in the ring
  task automatic check_entry(input int index, input int context_id, input status_e status,
                             input logic direction, input int block, input int done,
                             input string name);
    logic [127:0] e;
    logic [7:0]   byte_at [16];
    e = ring_entries[index];
    for (int k = 0; k < 16; k++) byte_at[k] = e[8 * k +: 8];
    check({byte_at[0], byte_at[1]} == 16'(context_id), {name, ": entry context"});
    check(byte_at[2] == 8'(status), {name, $sformatf(": entry status %0d", byte_at[2])});
    check(byte_at[3] == {4'd0, direction, 2'(PORT), 1'b1}, {name, ": entry flags"});
    check({byte_at[4], byte_at[5], byte_at[6], byte_at[7]} == 32'(block),
          {name, $sformatf(": entry block %0d", {byte_at[4], byte_at[5], byte_at[6], byte_at[7]})});
    check({byte_at[8], byte_at[9], byte_at[10], byte_at[11]} == 32'(done),
          {name, $sformatf(": entry blocks done %0d", {byte_at[8], byte_at[9], byte_at[10], byte_at[11]})});
    check(ring_addresses[index] == RING_BASE + 64'(16 * index), {name, ": entry address"});
  endtask

  // A write I/O ended PORT_RESET after the given blocks, its entry found
  // among those written since first
  task automatic check_lost(input int first, input int context_id, input int done,
                            input string name);
    int index;
    index = -1;
    for (int k = first; k < ring_entries.size(); k++)
      if ({ring_entries[k][7:0], ring_entries[k][15:8]} == 16'(context_id))
        index = k;
    check(index >= 0, {name, ": entry written"});
    if (index >= 0)
      check_fields(ring_entries[index], ST_PORT_RESET, done, name);
  endtask

  // Status, direction, port, block and blocks done of a write I/O's entry
  task automatic check_fields(input logic [127:0] e, input status_e status, input int done,
                              input string name);
    check(e[23:16] == 8'(status) && e[31:25] == {4'd0, DIR_WRITE, 2'(PORT)}
          && {e[39:32], e[47:40], e[55:48], e[63:56]} == 32'(done)
          && {e[71:64], e[79:72], e[87:80], e[95:88]} == 32'(done),
          $sformatf("%s: entry status %0d, %0d blocks expected (%h)", name, status, done, e));
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================
  function automatic context_t make_context(input int context_id, input logic direction,
                                            input logic [1:0] action, input int length);
    context_t c;
    c              = '0;
    c.valid        = 1'b1;
    c.direction    = direction;
    c.port         = 2'(PORT);
    c.block_size   = 1'b0;
    c.pi_format    = 1'b0;
    c.check_guard  = 1'b1;
    c.check_app    = 1'b1;
    c.check_ref    = 1'b1;
    c.out_action   = action;
    c.app_tag      = 16'h1200 + 16'(context_id);
    c.app_mask     = 16'hFFFF;
    c.ref_seed_in  = 32'h0000_0100 * 32'(context_id);
    c.ref_seed_out = 32'hA000_0000 + 32'(context_id);
    c.length       = 32'(length);
    c.data_list    = 24'(context_id);
    c.md_list      = 24'h10_0000 + 24'(context_id);
    return c;
  endfunction

  logic [63:0] value;
  int          segment_mark;
  int          entries_before;
  context_t    c;
  bit          same;
  bit          untouched;
  logic [63:0] ignored_before;
  int          waited_from;
  int          abort_pair [2] = '{16'h0E12, 16'h0F13};

  initial begin
    // Guard self-check against the specification's check value
    begin
      logic [15:0] crc = '0;
      string text = "123456789";
      for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text[i]);
      check(crc == 16'hD0DB, "guard check value 0xD0DB");
    end

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    reg_write(REG_CPL_BASE, RING_BASE);
    reg_write(REG_CPL_SIZE, 64'd4);
    reg_write(REG_CTRL_BASE, CONTROL_BASE);
    reg_write(REG_CTRL_SIZE, 64'd2);

    contexts[16'h0105] = make_context(16'h0105, DIR_WRITE, ACTION_INSERT, 8);
    contexts[16'h0105].check_guard = 1'b0;
    contexts[16'h0206] = make_context(16'h0206, DIR_WRITE, ACTION_PASS, 16);
    contexts[16'h0307] = make_context(16'h0307, DIR_READ, ACTION_REMAP, 8);
    contexts[16'h0408] = make_context(16'h0408, DIR_READ, ACTION_PASS, 8);
    contexts[16'h0408].peer = 5'd1;

    // Read frames are addressed from the peer table and the port's own address.
    // Context 0x0408 names entry 1, so its frame follows one of entry 0.
    @(posedge clk);
    peer_write       <= 1'b1;
    peer_write_index <= 5'd0;
    peer_write_value <= PARTNER_ADDRESS;
    @(posedge clk);
    peer_write_index <= 5'd1;
    peer_write_value <= SECOND_PARTNER;
    @(posedge clk);
    peer_write       <= 1'b0;
    reg_write(PORT_BASE + 32'(PORT_OWN_MAC), {16'd0, OUR_ADDRESS});

    // ------------------------------------------------------------------------
    // Write of one frame of eight 512-byte blocks, PI inserted over wrong
    // guards that are not checked
    // ------------------------------------------------------------------------
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0105);
    wait_started(1);
    segment_mark = segments_seen.size();
    wire_guard_flip = 16'h5A5A;
    build_data_frame(16'h0105, 0, 8, -1);
    wire_guard_flip = 16'h0000;
    send_frame(BEAT_GOOD);
    wait_entries(1);

    check(segments_seen.size() - segment_mark == 12, "write: twelve segments");
    for (int k = 0; k < 8; k++)
      check(segments_seen[segment_mark + k].kind == SEG_WRITE_DATA
            && segments_seen[segment_mark + k].buf_offset == 13'(512 * k)
            && !segments_seen[segment_mark + k].frame_last,
            $sformatf("write: data segment %0d", k));
    check(segments_seen[segment_mark + 8].kind == SEG_WRITE_PI
          && segments_seen[segment_mark + 8].length == 13'd64
          && segments_seen[segment_mark + 8].frame_last, "write: PI segment last");
    check(segments_seen[segment_mark + 9].kind == SEG_RING, "write: entry behind the data");
    check(segments_seen[segment_mark + 10].kind == SEG_RING_WORD
          && segments_seen[segment_mark + 11].kind == SEG_RING_WORD
          && segments_seen[segment_mark + 10].host_addr == ring_entries[0][63:0]
          && segments_seen[segment_mark + 11].host_addr == ring_entries[0][127:64],
          "write: two entry words right behind the entry");
    check_entry(0, 16'h0105, ST_GOOD, DIR_WRITE, 8, 8, "write");

    c = contexts[16'h0105];
    for (int b = 0; b < 8; b++) begin
      same = 1'b1;
      for (int j = 0; j < 512; j++)
        if (!host_equal(data_address(c, b) + 64'(j), data_byte(16'h0105, b, j)))
          same = 1'b0;
      check(same, $sformatf("write: block %0d data in host memory", b));
      value = pi_bytes(block_guard(16'h0105, b, 512), c.app_tag, c.ref_seed_out + 32'(b));
      same = 1'b1;
      for (int k = 0; k < 8; k++)
        if (!host_equal(pi_address(c, b) + 64'(k), value[8 * k +: 8]))
          same = 1'b0;
      check(same, $sformatf("write: block %0d inserted PI in host memory", b));
    end

    // ------------------------------------------------------------------------
    // Corrupt guard in block 3 of the first frame
    // ------------------------------------------------------------------------
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0206);
    wait_started(1);
    build_data_frame(16'h0206, 0, 8, 3);
    send_frame(BEAT_GOOD);
    wait_entries(2);
    check_entry(1, 16'h0206, ST_GUARD, DIR_WRITE, 3, 0, "guard");

    c = contexts[16'h0206];
    for (int b = 0; b < 8; b++) begin
      same = 1'b1;
      untouched = 1'b1;
      for (int j = 0; j < 512; j++) begin
        if (!host_equal(data_address(c, b) + 64'(j), data_byte(16'h0206, b, j)))
          same = 1'b0;
        if (host_written.exists(data_address(c, b) + 64'(j)))
          untouched = 1'b0;
      end
      for (int k = 0; k < 8; k++)
        if (host_written.exists(pi_address(c, b) + 64'(k)))
          untouched = 1'b0;
      // the frame holding the failing block is not committed at all
      check(untouched, $sformatf("guard: block %0d not written", b));
    end

    // The I/O has ended, so its next frame is dropped and counted
    build_data_frame(16'h0206, 8, 8, -1);
    send_frame(BEAT_GOOD);
    repeat (3000) @(posedge clk);
    reg_read(PORT_BASE + 32'h20, value);
    check(value[31:0] == 32'd1, $sformatf("guard: later frame unmatched (%0d)", value[31:0]));

    // ------------------------------------------------------------------------
    // Read of one frame out of the merge buffer, reference tag remapped
    // ------------------------------------------------------------------------
    c = contexts[16'h0307];
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 512; j++)
        host_memory[data_address(c, b) + 64'(j)] = data_byte(16'h0307, b, j);
      value = pi_bytes(block_guard(16'h0307, b, 512), c.app_tag, c.ref_seed_in + 32'(b));
      for (int k = 0; k < 8; k++)
        host_memory[pi_address(c, b) + 64'(k)] = value[8 * k +: 8];
    end

    entries_before = tx_frames;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0307);
    wait_until(entries_before + 1, "read frame", tx_frames);
    wait_entries(3);
    check_entry(2, 16'h0307, ST_GOOD, DIR_READ, 8, 8, "read");
    check(tx_last_status == BEAT_GOOD, "read: frame sent with a good FCS");
    check(tx_last.size() == 46 + 8 * 520, $sformatf("read: frame length %0d", tx_last.size()));
    if (tx_last.size() == 46 + 8 * 520) begin
      same = 1'b1;
      for (int k = 0; k < 6; k++)
        if (tx_last[k] != PARTNER_ADDRESS[8 * (5 - k) +: 8] || tx_last[6 + k] != OUR_ADDRESS[8 * (5 - k) +: 8])
          same = 1'b0;
      check(same, "read: addresses from the peer table and PORT_OWN_MAC");
      check(tx_last[12] == 8'h88 && tx_last[13] == 8'hB5 && tx_last[14] == 8'h11,
            "read: EtherType and version");
      check(tx_last[15] == 8'h01, "read: last-frame flag");
      check({tx_last[16], tx_last[17]} == 16'd8 && {tx_last[18], tx_last[19]} == 16'h0307,
            "read: block count and context");
      check({tx_last[22], tx_last[23], tx_last[24], tx_last[25]} == 32'd0
            && {tx_last[28], tx_last[29]} == c.app_tag, "read: first block and io_tag");
      for (int b = 0; b < 8; b++) begin
        same = 1'b1;
        for (int j = 0; j < 512; j++)
          if (tx_last[46 + 520 * b + j] != data_byte(16'h0307, b, j))
            same = 1'b0;
        value = pi_bytes(block_guard(16'h0307, b, 512), c.app_tag, c.ref_seed_out + 32'(b));
        for (int k = 0; k < 8; k++)
          if (tx_last[46 + 520 * b + 512 + k] != value[8 * k +: 8])
            same = 1'b0;
        check(same, $sformatf("read: block %0d data and remapped PI", b));
      end
    end

    // ------------------------------------------------------------------------
    // Read with a corrupt guard in block 5: the frame ends there, inverted FCS
    // ------------------------------------------------------------------------
    c = contexts[16'h0408];
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 512; j++)
        host_memory[data_address(c, b) + 64'(j)] = data_byte(16'h0408, b, j);
      value = pi_bytes(block_guard(16'h0408, b, 512) ^ (b == 5 ? 16'h8000 : 16'h0000),
                       c.app_tag, c.ref_seed_in + 32'(b));
      for (int k = 0; k < 8; k++)
        host_memory[pi_address(c, b) + 64'(k)] = value[8 * k +: 8];
    end

    entries_before = tx_frames;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0408);
    wait_until(entries_before + 1, "failing read frame", tx_frames);
    wait_entries(4);
    check(tx_last_status == BEAT_ERROR, "read guard: frame ends with an inverted FCS");
    check(tx_last.size() == 46 + 6 * 520, $sformatf("read guard: cut after block 5 (%0d bytes)",
                                                   tx_last.size()));
    check_entry(3, 16'h0408, ST_GUARD, DIR_READ, 5, 0, "read guard");
    same = 1'b1;
    for (int k = 0; k < 6; k++)
      if (tx_last[k] != SECOND_PARTNER[8 * (5 - k) +: 8])
        same = 1'b0;
    check(same, "read guard: destination from peer entry 1");

    // ------------------------------------------------------------------------
    // Control frame to the control receive ring
    // ------------------------------------------------------------------------
    segment_mark = segments_seen.size();
    frame.delete();
    for (int k = 5; k >= 0; k--) frame.push_back(8'hFF);
    for (int k = 5; k >= 0; k--) frame.push_back(PARTNER_ADDRESS[8 * k +: 8]);
    frame.push_back(8'h08);
    frame.push_back(8'h06);
    for (int k = 0; k < 47; k++) frame.push_back(8'(k * 3 + 1));
    send_frame(BEAT_GOOD);
    wait_entries(5);
    check(segments_seen[segment_mark].kind == SEG_CTRL_RX
          && segments_seen[segment_mark].host_addr == CONTROL_BASE
          && segments_seen[segment_mark].length == 13'd64, "control: frame to ring slot 0");
    same = 1'b1;
    for (int k = 0; k < 61; k++)
      if (!host_equal(CONTROL_BASE + 64'(k), frame[k]))
        same = 1'b0;
    check(same, "control: frame bytes in host memory");
    begin
      logic [127:0] e;
      e = ring_entries[4];
      check(e[31:24] == {3'd0, 1'b1, 1'b0, 2'(PORT), 1'b1} && {e[103:96], e[111:104]} == 16'd61,
            "control: entry of kind control with its length");
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    reg_read(PORT_BASE + 32'h28, value);
    check(value == 64'd30, $sformatf("blocks checked %0d", value));
    reg_read(PORT_BASE + 32'h30, value);
    check(value[15:0] == 16'd2 && value[47:16] == '0, $sformatf("check errors %h", value));

    // ------------------------------------------------------------------------
    // Refused start of a context the cache does not hold
    // ------------------------------------------------------------------------
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0999);
    wait_entries(6);
    check_entry(5, 16'h0999, ST_INVALID, DIR_WRITE, 0, 0, "refused");
    wait_started(0);

    // ------------------------------------------------------------------------
    // Abort after one good frame, then a second abort that is ignored
    // ------------------------------------------------------------------------
    contexts[16'h050A] = make_context(16'h050A, DIR_WRITE, ACTION_PASS, 16);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h050A);
    wait_started(1);
    build_data_frame(16'h050A, 0, 8, -1);
    send_frame(BEAT_GOOD);
    repeat (2500) @(posedge clk);
    reg_write(PORT_BASE + 32'(PORT_CMD_ABORT), 64'h050A);
    wait_entries(7);
    check_entry(6, 16'h050A, ST_ABORTED, DIR_WRITE, 8, 8, "abort");
    reg_write(PORT_BASE + 32'(PORT_CMD_ABORT), 64'h050A);
    repeat (100) @(posedge clk);
    reg_read(PORT_BASE + 32'h38, value);
    check(value == 64'd1, $sformatf("abort: second abort ignored and counted (%0d)", value));

    // ------------------------------------------------------------------------
    // Receive cut by a port reset fails the frame's I/O
    // ------------------------------------------------------------------------
    contexts[16'h060B] = make_context(16'h060B, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h060B);
    wait_started(1);
    build_data_frame(16'h060B, 0, 8, -1);
    frame = frame[0:1999];
    send_frame(BEAT_CUT);
    wait_entries(8);
    check_entry(7, 16'h060B, ST_PORT_RESET, DIR_WRITE, 0, 0, "cut");

    // ------------------------------------------------------------------------
    // Control frame from the transmit window
    // ------------------------------------------------------------------------
    frame.delete();
    for (int k = 0; k < 61; k++) frame.push_back(8'(k * 7 + 5));
    for (int w = 0; w < 8; w++) begin
      value = '0;
      for (int k = 0; k < 8; k++)
        if (8 * w + k < 61) value[8 * (7 - k) +: 8] = frame[8 * w + k];
      reg_write(REG_CTRL_TX_BASE + 32'h800 * PORT + 32'(8 * w), value);
    end
    entries_before = tx_frames;
    reg_write(PORT_BASE + 32'(PORT_CTRL_TX_BELL), 64'd61);
    wait_until(entries_before + 1, "control transmit frame", tx_frames);
    check(tx_last.size() == 61 && tx_last_status == BEAT_GOOD, "control transmit: length and FCS");
    same = 1'b1;
    foreach (tx_last[k])
      if (k < 61 && tx_last[k] != frame[k])
        same = 1'b0;
    check(same, "control transmit: window bytes sent");
    reg_read(PORT_BASE + 32'(PORT_CMD_STATUS), value);
    check(value[8] == 1'b0, "control transmit: busy cleared");

    // ------------------------------------------------------------------------
    // Session renewal fails an active I/O without an entry
    // ------------------------------------------------------------------------
    contexts[16'h070C] = make_context(16'h070C, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h070C);
    wait_started(1);
    failed_io = 0;
    @(posedge clk);
    session_renewed <= 1'b1;
    @(posedge clk);
    session_renewed <= 1'b0;
    wait_started(0);
    repeat (200) @(posedge clk);
    check(failed_io == 1, "session: one I/O failed and counted");
    check(ring_entries.size() == 8, "session: no completion entry");
    check(!pinned[16'h070C], "session: context unpinned");

    // A read whose completions belong to the previous session, which the link
    // drops, still ends and frees its merge slot
    c = contexts[16'h0307];
    contexts[16'h080D] = make_context(16'h080D, DIR_READ, ACTION_PASS, 8);
    contexts[16'h080D].data_list = c.data_list;
    contexts[16'h080D].md_list   = c.md_list;
    entries_before = tx_frames;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h080D);
    while (read_pending.size() == 0)
      @(posedge clk);
    session_renewed <= 1'b1;
    drop_reads      <= 1'b1;
    @(posedge clk);
    session_renewed <= 1'b0;
    drop_reads      <= 1'b0;
    wait_started(0);
    repeat (200) @(posedge clk);
    check(failed_io == 2, "session: read with reads outstanding failed and counted");
    check(ring_entries.size() == 8 && tx_frames == entries_before,
          "session: no entry and no frame for the dropped read");

    // The merge slots are free again, so a later read still runs
    entries_before = tx_frames;
    pinned[16'h0307] = 1'b0;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0307);
    wait_until(entries_before + 1, "read after the session change", tx_frames);
    wait_entries(9);
    check_entry(8, 16'h0307, ST_GOOD, DIR_READ, 8, 8, "read after session");

    // ------------------------------------------------------------------------
    // Four write frames back to back while the host link holds its payload
    // reads, so the fourth waits for a split slot and must not overwrite one
    // whose payload is still unread
    // ------------------------------------------------------------------------
    contexts[16'h0509] = make_context(16'h0509, DIR_WRITE, ACTION_PASS, 32);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0509);
    wait_started(1);
    hold_payload = 1'b1;
    fork
      for (int f = 0; f < 4; f++) begin
        build_data_frame(16'h0509, 8 * f, 8, -1);
        send_frame(BEAT_GOOD);
      end
      begin
        repeat (30000) @(posedge clk);
        hold_payload = 1'b0;
      end
    join
    wait_entries(10);
    check_entry(9, 16'h0509, ST_GOOD, DIR_WRITE, 32, 32, "four frames");
    c = contexts[16'h0509];
    for (int b = 0; b < 32; b++) begin
      same = 1'b1;
      for (int j = 0; j < 512; j++)
        if (!host_equal(data_address(c, b) + 64'(j), data_byte(16'h0509, b, j)))
          same = 1'b0;
      check(same, $sformatf("four frames: block %0d data in host memory", b));
    end

    // ------------------------------------------------------------------------
    // Read completion errors: the second frame's PI read fails, then the only
    // frame's PI read (its last segment) fails
    // ------------------------------------------------------------------------
    reg_write(REG_CPL_TAIL, 64'd10);
    contexts[16'h0A0E] = make_context(16'h0A0E, DIR_READ, ACTION_PASS, 16);
    contexts[16'h0B0F] = make_context(16'h0B0F, DIR_READ, ACTION_PASS, 8);
    foreach (contexts[id])
      if (id == 16'h0A0E || id == 16'h0B0F) begin
        c = contexts[id];
        for (int b = 0; b < int'(c.length); b++) begin
          for (int j = 0; j < 512; j++)
            host_memory[data_address(c, b) + 64'(j)] = data_byte(id, b, j);
          value = pi_bytes(block_guard(id, b, 512), c.app_tag, c.ref_seed_in + 32'(b));
          for (int k = 0; k < 8; k++)
            host_memory[pi_address(c, b) + 64'(k)] = value[8 * k +: 8];
        end
      end

    entries_before = tx_frames;
    fail_address = pi_address(contexts[16'h0A0E], 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0A0E);
    wait_entries(11);
    check_entry(10, 16'h0A0E, ST_READ_ERROR, DIR_READ, 8, 8, "read error");
    check(tx_frames == entries_before + 1 && tx_last_status == BEAT_GOOD
          && tx_last.size() == 46 + 8 * 520, "read error: only the first frame sent, good");

    entries_before = tx_frames;
    fail_address = pi_address(contexts[16'h0B0F], 0);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0B0F);
    wait_entries(12);
    check_entry(11, 16'h0B0F, ST_READ_ERROR, DIR_READ, 0, 0, "poisoned last segment");
    check(tx_frames == entries_before, "poisoned last segment: no frame sent");
    fail_address = '1;

    // The merge slots are free again
    entries_before = tx_frames;
    pinned[16'h0307] = 1'b0;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0307);
    wait_entries(13);
    check_entry(12, 16'h0307, ST_GOOD, DIR_READ, 8, 8, "read after read errors");
    check(tx_frames == entries_before + 1, "read after read errors: frame sent");

    // ------------------------------------------------------------------------
    // MAC reports: a frame reported with a bad FCS, then a frame lost to a
    // transmit reset before its report
    // ------------------------------------------------------------------------
    spoil_report = 1'b1;
    pinned[16'h0307] = 1'b0;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0307);
    wait_entries(14);
    spoil_report = 1'b0;
    check_entry(13, 16'h0307, ST_PORT_RESET, DIR_READ, 0, 0, "frame reported bad");

    entries_before = tx_frames;
    hold_reports = 1'b1;
    pinned[16'h0307] = 1'b0;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0307);
    wait_until(entries_before + 1, "frame before the transmit reset", tx_frames);
    repeat (500) @(posedge clk);
    check(ring_entries.size() == 14, "no entry while the frame waits for its report");
    tx_report_flush <= 1'b1;
    repeat (4) @(posedge clk);
    tx_report_flush <= 1'b0;
    hold_reports = 1'b0;
    wait_entries(15);
    check_entry(14, 16'h0307, ST_PORT_RESET, DIR_READ, 0, 0, "frame lost before its report");

    // The first frame is reported bad while the second is passing to the
    // MAC, so the second is cut at once with an inverted FCS
    reg_write(REG_CPL_TAIL, 64'd15);
    entries_before = tx_frames;
    hold_reports   = 1'b1;
    spoil_next     = 1;
    pinned[16'h0A0E] = 1'b0;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0A0E);
    wait_until(entries_before + 1, "first frame before the bad report", tx_frames);
    while (tx_frame.size() < 200 && tx_frames == entries_before + 1)
      @(posedge clk);
    hold_reports = 1'b0;
    wait_entries(16);
    check_entry(15, 16'h0A0E, ST_PORT_RESET, DIR_READ, 0, 0, "frame passing at the failure");
    check(tx_frames == entries_before + 2 && tx_last_status == BEAT_ERROR
          && tx_last.size() >= 200 && tx_last.size() < 46 + 8 * 520,
          $sformatf("frame passing at the failure: %0d frames, the second cut after %0d bytes",
                    tx_frames - entries_before, tx_last.size()));

    // ------------------------------------------------------------------------
    // Session renewal with an I/O's entry waiting for the link, and with an
    // end under way: neither entry reaches the old ring
    // ------------------------------------------------------------------------
    contexts[16'h0C10] = make_context(16'h0C10, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0C10);
    wait_started(1);
    entries_before = ring_entries.size();
    failed_io      = 0;
    hold_ring      = 1'b1;
    build_data_frame(16'h0C10, 0, 8, -1);
    send_frame(BEAT_GOOD);
    begin
      int start = cycle;
      while (!(seg_valid && seg.kind == SEG_RING) && cycle - start < TIMEOUT)
        @(posedge clk);
    end
    check(seg_valid && seg.kind == SEG_RING, "session: entry waits for the link");
    @(posedge clk);
    session_renewed <= 1'b1;
    @(posedge clk);
    session_renewed <= 1'b0;
    hold_ring       <= 1'b0;
    begin
      int start = cycle;
      while ((link_queue.size() > 0 || link_state != 0) && cycle - start < TIMEOUT)
        @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check(ring_entries.size() == entries_before, "session: waiting entry dropped");

    contexts[16'h0D11] = make_context(16'h0D11, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0D11);
    wait_started(1);
    entries_before = ring_entries.size();
    failed_io      = 0;
    build_data_frame(16'h0D11, 0, 8, -1);
    fork
      send_frame(BEAT_GOOD);
      begin
        int start = cycle;
        while (dut.u_xport.u_queue.end_state != dut.u_xport.u_queue.END_UNPINNED &&
               cycle - start < TIMEOUT)
          @(posedge clk);
        session_renewed <= 1'b1;
        @(posedge clk);
        session_renewed <= 1'b0;
      end
    join
    wait_started(0);
    begin
      int start = cycle;
      while ((link_queue.size() > 0 || link_state != 0) && cycle - start < TIMEOUT)
        @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check(ring_entries.size() == entries_before && failed_io == 1,
          "session: end under way gives no entry and is counted");

    // ------------------------------------------------------------------------
    // Two aborts back to back while a frame's search holds the queue, so the
    // second is written before the first abort's own search has started
    // ------------------------------------------------------------------------
    contexts[16'h0E12] = make_context(16'h0E12, DIR_WRITE, ACTION_PASS, 16);
    contexts[16'h0F13] = make_context(16'h0F13, DIR_WRITE, ACTION_PASS, 16);
    contexts[16'h1014] = make_context(16'h1014, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0E12);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h0F13);
    wait_started(2);
    build_data_frame(16'h0E12, 0, 8, -1);
    send_frame(BEAT_GOOD);
    build_data_frame(16'h0F13, 0, 8, -1);
    send_frame(BEAT_GOOD);
    repeat (6000) @(posedge clk);
    reg_read(PORT_BASE + 32'h38, ignored_before);
    entries_before = ring_entries.size();

    // A frame of a context that is not started searches all 16 rows
    build_data_frame(16'h1014, 0, 8, -1);
    send_frame(BEAT_GOOD);
    // The start cycle is assigned, not given as a block variable's initial
    // value, because the simulator evaluates that again on every loop pass
    waited_from = cycle;
    while (!dut.u_xport.u_receive.search_valid && cycle - waited_from < 20000)
      @(posedge clk);
    check(dut.u_xport.u_receive.search_valid, "two aborts: frame search requested");
    fork
      begin
        reg_write(PORT_BASE + 32'(PORT_CMD_ABORT), 64'h0E12);
        reg_write(PORT_BASE + 32'(PORT_CMD_ABORT), 64'h0F13);
      end
      begin
        while (!(dut.u_xport.abort_valid && dut.u_xport.abort_context == 16'h0F13)
               && cycle - waited_from < 20000)
          @(posedge clk);
        check(dut.u_xport.abort_valid
              && dut.u_xport.u_queue.abort_state == dut.u_xport.u_queue.ABORT_REQUEST,
              "two aborts: second written while the first waits for its search");
      end
    join

    waited_from = cycle;
    while (ring_entries.size() < entries_before + 2 && cycle - waited_from < 20000)
      @(posedge clk);
    check(ring_entries.size() == entries_before + 2,
          $sformatf("two aborts: two entries written (%0d)", ring_entries.size() - entries_before));
    foreach (abort_pair[i]) begin
      int index;
      index = -1;
      for (int k = entries_before; k < ring_entries.size(); k++)
        if ({ring_entries[k][7:0], ring_entries[k][15:8]} == abort_pair[i])
          index = k;
      check(index >= 0, $sformatf("two aborts: entry of context %04h", abort_pair[i]));
      if (index >= 0) begin
        logic [127:0] e;
        e = ring_entries[index];
        check(e[23:16] == 8'(ST_ABORTED) && e[31:25] == {4'd0, DIR_WRITE, 2'(PORT)}
              && {e[39:32], e[47:40], e[55:48], e[63:56]} == 32'd8
              && {e[71:64], e[79:72], e[87:80], e[95:88]} == 32'd8,
              $sformatf("two aborts: context %04h ABORTED after its 8 blocks (status %0d)",
                        abort_pair[i], e[23:16]));
      end
    end

    repeat (200) @(posedge clk);
    reg_read(PORT_BASE + 32'h38, value);
    check(value == ignored_before, $sformatf("two aborts: ABORTS_IGNORED %0d, was %0d",
                                             value, ignored_before));
    reg_read(PORT_BASE + 32'(PORT_CMD_STATUS), value);
    check(value[6:0] == 7'd0, $sformatf("two aborts: %0d started I/Os held", value[6:0]));
    check(!pinned[16'h0E12] && !pinned[16'h0F13], "two aborts: both contexts unpinned");

    // ------------------------------------------------------------------------
    // Completion entry held at the head of the queue: its words wait behind it
    // ------------------------------------------------------------------------
    contexts[16'h1115] = make_context(16'h1115, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h1115);
    wait_started(1);
    entries_before = ring_entries.size();
    hold_ring      = 1'b1;
    build_data_frame(16'h1115, 0, 8, -1);
    send_frame(BEAT_GOOD);
    waited_from = cycle;
    while (!(seg_valid && seg.kind == SEG_RING) && cycle - waited_from < TIMEOUT)
      @(posedge clk);
    segment_mark = segments_seen.size();
    repeat (300) @(posedge clk);
    check(seg_valid && seg.kind == SEG_RING && segments_seen.size() == segment_mark,
          "held entry: waits at the head with nothing taken");
    hold_ring = 1'b0;
    wait_entries(entries_before + 1);
    begin
      logic [127:0] e;
      e = ring_entries[entries_before];
      check(segments_seen.size() - segment_mark == 3 && {e[7:0], e[15:8]} == 16'h1115
            && e[23:16] == 8'(ST_GOOD) && e[31:25] == {4'd0, DIR_WRITE, 2'(PORT)}
            && {e[39:32], e[47:40], e[55:48], e[63:56]} == 32'd8
            && {e[71:64], e[79:72], e[87:80], e[95:88]} == 32'd8,
            $sformatf("held entry: released with its two words, GOOD after its 8 blocks (%h)", e));
    end

    // ------------------------------------------------------------------------
    // PAUSE request: the link's condition, the FIFO level marks, a frame
    // waiting for a split slot, and busy slots after a link hold
    // ------------------------------------------------------------------------
    link_pause = 1'b1;
    repeat (6) @(posedge clk);
    check(pause_request, "backlog: link condition requests PAUSE");
    link_pause = 1'b0;
    repeat (6) @(posedge clk);
    check(!pause_request, "backlog: idle port requests no PAUSE");
    rx_level = 14'd1535;
    repeat (8) @(posedge clk);
    check(!pause_request, "backlog: FIFO level below the high mark");
    rx_level = 14'd1536;
    repeat (8) @(posedge clk);
    check(pause_request, "backlog: FIFO level at the high mark");
    rx_level = 14'd128;
    repeat (8) @(posedge clk);
    check(pause_request, "backlog: FIFO level at the low mark keeps the request");
    rx_level = 14'd127;
    repeat (8) @(posedge clk);
    check(!pause_request, "backlog: FIFO level below the low mark ends the request");
    rx_level = '0;

    contexts[16'h1216] = make_context(16'h1216, DIR_WRITE, ACTION_PASS, 32);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h1216);
    wait_started(1);
    entries_before = ring_entries.size();
    hold_payload   = 1'b1;
    for (int f = 0; f < 3; f++) begin
      build_data_frame(16'h1216, 8 * f, 8, -1);
      send_frame(BEAT_GOOD);
    end
    waited_from = cycle;
    while ((dut.u_xport.u_receive.slot_used | dut.u_xport.u_receive.slot_pending) != 3'b111
           && cycle - waited_from < TIMEOUT)
      @(posedge clk);
    repeat (200) @(posedge clk);
    check(!pause_request, "backlog: three busy slots with no frame waiting request no PAUSE");
    build_data_frame(16'h1216, 24, 8, -1);
    send_frame(BEAT_GOOD);
    waited_from = cycle;
    while (!dut.u_xport.u_receive.slot_wait && cycle - waited_from < TIMEOUT)
      @(posedge clk);
    rx_level = 14'd767;
    repeat (8) @(posedge clk);
    check(!pause_request, "backlog: waiting frame below the wait mark");
    rx_level = 14'd768;
    repeat (8) @(posedge clk);
    check(pause_request, "backlog: waiting frame at the wait mark requests PAUSE");
    rx_level = '0;
    repeat (8) @(posedge clk);
    check(!pause_request, "backlog: request ends with the wait mark");
    link_pause = 1'b1;
    repeat (6) @(posedge clk);
    link_pause = 1'b0;
    repeat (20) @(posedge clk);
    check(pause_request, "backlog: busy slots at a link hold keep the request after it");
    hold_payload = 1'b0;
    wait_entries(entries_before + 1);
    check_fields(ring_entries[entries_before], ST_GOOD, 32, "backlog");
    repeat (20) @(posedge clk);
    check(!pause_request, "backlog: request ends once the slots drain");

    // ------------------------------------------------------------------------
    // A frame cut inside its header fails every write I/O of the port, each
    // after the blocks of its frames committed before
    // ------------------------------------------------------------------------
    contexts[16'h1317] = make_context(16'h1317, DIR_WRITE, ACTION_PASS, 16);
    contexts[16'h1418] = make_context(16'h1418, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h1317);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h1418);
    wait_started(2);
    entries_before = ring_entries.size();
    build_data_frame(16'h1317, 0, 8, -1);
    send_frame(BEAT_GOOD);
    build_data_frame(16'h1317, 8, 8, -1);
    frame = frame[0:39];
    send_frame(BEAT_CUT);
    wait_entries(entries_before + 2);
    check_lost(entries_before, 16'h1317, 8, "header cut, frame's own I/O");
    check_lost(entries_before, 16'h1418, 0, "header cut, other write I/O");

    // ------------------------------------------------------------------------
    // A receive flush fails every write I/O of the port and no read I/O
    // ------------------------------------------------------------------------
    contexts[16'h1519] = make_context(16'h1519, DIR_WRITE, ACTION_PASS, 8);
    contexts[16'h161A] = make_context(16'h161A, DIR_READ, ACTION_PASS, 8);
    c = contexts[16'h161A];
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 512; j++)
        host_memory[data_address(c, b) + 64'(j)] = data_byte(16'h161A, b, j);
      value = pi_bytes(block_guard(16'h161A, b, 512), c.app_tag, c.ref_seed_in + 32'(b));
      for (int k = 0; k < 8; k++)
        host_memory[pi_address(c, b) + 64'(k)] = value[8 * k +: 8];
    end
    hold_payload = 1'b1;
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h1519);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h161A);
    wait_started(2);
    entries_before = ring_entries.size();
    @(posedge clk) rx_flush <= 1'b1;
    repeat (4) @(posedge clk);
    rx_flush <= 1'b0;
    repeat (200) @(posedge clk);
    hold_payload = 1'b0;
    wait_entries(entries_before + 2);
    check_lost(entries_before, 16'h1519, 0, "receive flush, write I/O");
    begin
      int index;
      index = -1;
      for (int k = entries_before; k < ring_entries.size(); k++)
        if ({ring_entries[k][7:0], ring_entries[k][15:8]} == 16'h161A)
          index = k;
      check(index >= 0 && ring_entries[index][23:16] == 8'(ST_GOOD),
            "receive flush: read I/O of the port ends GOOD");
    end

    // ------------------------------------------------------------------------
    // SDRAM reset while a write frame is on its way to the link and a second
    // waits behind it: the first is written whole, data and PI, and counted,
    // the second writes nothing
    // ------------------------------------------------------------------------
    reg_write(REG_CPL_TAIL, 64'(ring_entries.size()));
    contexts[16'h171B] = make_context(16'h171B, DIR_WRITE, ACTION_PASS, 24);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h171B);
    wait_started(1);
    entries_before = ring_entries.size();
    segment_mark   = segments_seen.size();
    hold_writes    = 1'b1;
    for (int f = 0; f < 2; f++) begin
      build_data_frame(16'h171B, 8 * f, 8, -1);
      send_frame(BEAT_GOOD);
    end
    waited_from = cycle;
    while (!(dut.u_xport.u_receive.forwarded_any && !dut.u_xport.u_receive.waiting_empty)
           && cycle - waited_from < TIMEOUT)
      @(posedge clk);
    check(dut.u_xport.u_receive.forwarded_any && !dut.u_xport.u_receive.waiting_empty,
          "table lost: first frame begun, second committed behind it");
    table_lost = 1'b1;
    repeat (300) @(posedge clk);
    hold_writes = 1'b0;
    wait_entries(entries_before + 1);
    table_lost = 1'b0;
    check_fields(ring_entries[entries_before], ST_TABLE_LOST, 8, "table lost");
    check(segments_seen.size() - segment_mark == 12,
          $sformatf("table lost: nine write segments and the entry (%0d segments)",
                    segments_seen.size() - segment_mark));
    c = contexts[16'h171B];
    for (int b = 0; b < 16; b++) begin
      same      = 1'b1;
      untouched = 1'b1;
      value     = pi_bytes(block_guard(16'h171B, b, 512), c.app_tag, c.ref_seed_in + 32'(b));
      for (int j = 0; j < 512; j++) begin
        if (!host_equal(data_address(c, b) + 64'(j), data_byte(16'h171B, b, j)))
          same = 1'b0;
        if (host_written.exists(data_address(c, b) + 64'(j)))
          untouched = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        if (!host_equal(pi_address(c, b) + 64'(k), value[8 * k +: 8]))
          same = 1'b0;
        if (host_written.exists(pi_address(c, b) + 64'(k)))
          untouched = 1'b0;
      end
      if (b < 8)
        check(same, $sformatf("table lost: block %0d data and PI in host memory", b));
      else
        check(untouched, $sformatf("table lost: block %0d not written", b));
    end

    // A session renewal in the same place drops the frame whole, without an
    // entry
    contexts[16'h181C] = make_context(16'h181C, DIR_WRITE, ACTION_PASS, 8);
    reg_write(PORT_BASE + 32'(PORT_CMD_START), 64'h181C);
    wait_started(1);
    entries_before = ring_entries.size();
    failed_io      = 0;
    hold_writes    = 1'b1;
    build_data_frame(16'h181C, 0, 8, -1);
    send_frame(BEAT_GOOD);
    waited_from = cycle;
    while (!dut.u_xport.u_receive.forwarded_any && cycle - waited_from < TIMEOUT)
      @(posedge clk);
    repeat (20) @(posedge clk);
    session_renewed <= 1'b1;
    @(posedge clk);
    session_renewed <= 1'b0;
    hold_writes     = 1'b0;
    wait_started(0);
    waited_from = cycle;
    while ((link_queue.size() > 0 || link_state != 0) && cycle - waited_from < TIMEOUT)
      @(posedge clk);
    repeat (200) @(posedge clk);
    check(ring_entries.size() == entries_before && failed_io == 1,
          "session mid-frame: no entry, the I/O counted");
    c = contexts[16'h181C];
    untouched = 1'b1;
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 512; j++)
        if (host_written.exists(data_address(c, b) + 64'(j)))
          untouched = 1'b0;
      for (int k = 0; k < 8; k++)
        if (host_written.exists(pi_address(c, b) + 64'(k)))
          untouched = 1'b0;
    end
    check(untouched, "session mid-frame: nothing of the frame written");

    // Every split slot is free once the port is idle, including those of
    // frames that were dropped or failed
    repeat (200) @(posedge clk);
    check(dut.u_xport.u_receive.slot_used == '0 && dut.u_xport.u_receive.slot_pending == '0,
          "idle: every split slot free");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    #(13.333 * 400000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
