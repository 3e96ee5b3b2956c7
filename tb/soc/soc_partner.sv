// ============================================================================
// soc_partner.sv : SoC end of the host link, behavioural model
// ============================================================================
`timescale 1ps/1ps

module soc_partner
  import soc_link_pkg::*;
#(
  parameter bit          DEVICE_END           = 1'b0,
  parameter int          CLOCK_PPM            = 50,
  parameter int          START_DELAY_PS       = 1000,
  parameter logic [15:0] FIRST_SESSION        = 16'h5C01,
  parameter int          READ_LATENCY_NS      = 2000,
  parameter int          READ_JITTER_NS       = 0,
  parameter int          COMPLETION_BYTES     = 4096,
  parameter int          RX_SAMPLE_PS         = 1000,
  parameter bit          RX_EYE_SEARCH        = 1'b1,
  parameter int          POSTED_HEADERS       = 64,
  parameter int          POSTED_DATA_UNITS    = 1024,
  parameter int          NONPOSTED_HEADERS    = 32,
  parameter int          POSTED_DRAIN_NS      = 0,
  parameter int          ACK_DELAY_COLUMNS    = 160,
  parameter int          UPDATE_GAP_COLUMNS   = 16,
  parameter int          UPDATE_DELAY_COLUMNS = 160,
  parameter int          UPDATE_EVERY_COLUMNS = 1000,
  parameter int          COM_GAP_COLUMNS      = 512,
  parameter int          REPLAY_TIMEOUT_NS    = 54613,
  parameter int          REQUEST_TIMEOUT_NS   = 1000000,
  parameter int          TRAIN_TIMEOUT_NS     = 200000,
  parameter int unsigned SEED                 = 1
) (
  output logic [11:0] link_rx,
  output logic        link_rx_clk,
  input  logic [11:0] link_tx,
  input  logic        link_tx_clk
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int OCC_TRAIN   = 0;
  localparam int OCC_IDLE    = 1;
  localparam int OCC_COM     = 2;
  localparam int OCC_CONTROL = 3;
  localparam int OCC_PACKET  = 4;

  localparam int TX_MWR_BYTES   = DEVICE_END ? 1024 : 256;
  localparam int RX_MWR_BYTES   = DEVICE_END ? 256 : 1024;
  localparam int RING_COLUMNS   = 32;
  localparam int DESKEW_DEPTH   = 3;
  localparam int LANE_QUEUE_MAX = 16;
  localparam int INIT_GAP       = 64;
  localparam int COM_LIMIT      = 1024;
  localparam int UNACKED_MAX    = 2047;

  typedef enum int {TX_TRAIN, TX_DROP, TX_UP} tx_mode_t;

  typedef struct {
    longint unsigned address;
    int              length;
    longint unsigned time_ps;
  } host_write_t;

  class read_request;
    longint unsigned address;
    int              length;
    byte unsigned    data [$];
    logic [7:0]      status;
    bit              done;
  endclass

  class read_job;
    logic [7:0]      tag;
    longint unsigned address;
    int              length;
    byte unsigned    data [$];
    longint unsigned ready_ps;
  endclass

  class posted_entry;
    int              units;
    longint unsigned ready_ps;
  endclass

  // The next read that covers address is answered delay_ns late, with
  // good_bytes of good CPL (half the request when negative) and then one
  // failed completion for the rest: a CPLE, or a CPL with its payload and a
  // bad status
  typedef struct {
    longint unsigned address;
    logic [7:0]      kind;
    logic [7:0]      status;
    int              good_bytes;
    int              delay_ns;
  } read_fault_t;

  // A packet sent with a bad LCRC, with the completions sent new before it
  typedef struct {
    longint unsigned time_ps;
    logic [11:0]     sequence_number;
    logic [7:0]      kind;
    int              payload_bytes;
    int              columns;
    bit              replay;
    int unsigned     completions_before;
  } corrupted_t;

  // ==========================================================================
  // Settings, flags and counters read by the testbench
  // ==========================================================================
  bit              expect_clean_link = 1'b1;
  bit              hold_posted       = 1'b0;
  bit              link_up;
  bit              exchange_complete;
  logic [15:0]     own_session;
  logic [15:0]     peer_session;
  tx_mode_t        tx_mode;

  int unsigned     retrain_count;
  longint unsigned last_down_ps;
  longint unsigned last_up_ps;
  longint unsigned last_outage_ps;
  longint unsigned max_outage_ps;
  longint unsigned last_exchange_ps;

  int unsigned     protocol_errors;
  int unsigned     warnings;
  int unsigned     link_faults;

  longint unsigned tx_columns [5];
  longint unsigned rx_columns [5];

  longint unsigned tx_payload_bytes;
  longint unsigned rx_payload_bytes;
  int unsigned     tx_packets;
  int unsigned     tx_new_packets;
  int unsigned     tx_corrupted;
  int unsigned     tx_new_completions;
  int unsigned     tx_replayed_packets;
  int unsigned     tx_replayed_completions;
  corrupted_t      corrupted_log [$];
  int unsigned     rx_packets;
  int unsigned     rx_duplicates;
  int unsigned     rx_ahead;
  int unsigned     rx_bad_lcrc;
  int unsigned     rx_broken;
  int unsigned     rx_dropped;
  int unsigned     acks_sent;
  int unsigned     acks_received;
  int unsigned     naks_sent;
  int unsigned     naks_received;
  int unsigned     updates_sent;
  int unsigned     updates_received;
  int unsigned     inits_sent;
  int unsigned     inits_received;
  int unsigned     replays;
  int unsigned     replay_timeouts;
  int unsigned     session_clears;
  int unsigned     code_errors;
  int unsigned     control_crc_errors;
  int unsigned     train_timeouts;
  int unsigned     implicit_exchanges;

  byte unsigned    host_memory [longint unsigned];
  host_write_t     host_write_log [$];

  read_fault_t     read_faults [$];
  int unsigned     failed_completions;

  int              lane_delay_ps [LANES];
  int              rx_offset_ps [LANES];

  bit              last_write_ok;
  int              trace_columns;
  event            column_tick;

  // Run-time stress knobs, set before the board reset for the credit window
  bit              init_only_exchange = 1'b0;
  int              posted_window_headers = POSTED_HEADERS;
  int              posted_window_units = POSTED_DATA_UNITS;
  int              posted_drain_ns = POSTED_DRAIN_NS;
  longint unsigned clock_stop_until_ps;
  longint unsigned ack_drop_until_ps;
  int unsigned     acks_dropped;
  longint unsigned ack_loss_until_ps;
  int unsigned     acks_lost;

  // Start phase knobs: TS2 sets sent after eight TS2 have been received,
  // before the up state, so the peer can enter it first, and columns from
  // an up state to its first INIT (at most 64)
  int              ts2_extra_sets = 0;
  int              first_init_columns = 0;

  // ==========================================================================
  // Acknowledgement, INIT and refusal measurements
  // ==========================================================================
  // Latency runs from a packet's END column to the ACK or INIT that covers
  // it, in columns of our own transmitter. INIT gaps are counted in columns
  // received between two INITs while the link stays up after our exchange.
  int              nak_share_permille;
  int unsigned     refused_packets;
  logic [15:0]     last_init_session;
  logic [15:0]     last_init_peer;
  longint unsigned last_init_ps;
  longint unsigned sent_end_column [4096];
  longint unsigned ack_latency_max;
  logic [11:0]     ack_latency_max_sequence;
  int unsigned     ack_latency_count;
  longint unsigned rx_up_columns;
  longint unsigned init_column;
  bit              init_gap_armed;
  longint unsigned init_gap_max;
  longint unsigned init_gap_max_ps;
  int unsigned     init_gaps;

  // ==========================================================================
  // Internal state
  // ==========================================================================
  // transmit bit engine
  longint unsigned tx_half_fs;
  longint unsigned tx_origin_fs;
  longint unsigned tx_edge;
  longint unsigned lane_next_bit [LANES];
  logic [9:0]      tx_ring [RING_COLUMNS][LANES];
  bit              tx_running [LANES];
  longint unsigned tx_column_count;
  int unsigned     random_state;

  // training
  int              tx_set_column;
  bit              tx_set_is_ts2;
  int              ts2_sent;
  int              ts2_after_latch;
  int              ts2_received;
  bit              ts2_latched;
  int              ts_position;
  int              ts_kind;
  bit              rx_lanes_ok;
  longint unsigned drop_until_ps;
  bit              drop_constant;
  longint unsigned train_start_ps;

  // receive lanes
  decode_entry_t   decode_table [2048];
  logic [9:0]      rx_window [LANES];
  bit              rx_aligned [LANES];
  int              rx_bit_count [LANES];
  bit              rx_running [LANES];
  decoded_t        rx_queue [LANES][$];
  bit              rx_deskewed;
  longint unsigned rx_last_edge;
  longint unsigned rx_half_ps = 2000;
  int              rx_order [LANES];

  // eye search
  bit              eye_active;
  int              eye_count [LANES];
  longint          eye_reference [LANES];
  longint          eye_sum [LANES];
  int              eye_events;
  longint unsigned eye_start_ps;

  // receive framing in the up state
  bit              rx_in_packet;
  bit              rx_after_end;
  byte unsigned    rx_packet_bytes [$];
  int              up_ts_position;
  int              rx_columns_since_com;

  // transmit framing in the up state
  logic [8:0]      tx_stream [$];
  bit              tx_in_packet;
  int              tx_columns_since_com;
  int              tx_columns_since_init;
  int              tx_columns_since_update;
  bit              init_now;
  bit              corrupt_pending;
  bit              corrupt_completion_pending;
  int              corrupt_completion_min;
  int              corrupt_completion_max;
  int              planted_acks;

  // sessions
  bit              init_named_peer;
  bit              peer_spoke;
  bit              reboot_grace;

  // data link layer transmit
  link_packet      replay_buffer [$];
  int              send_index;
  logic [11:0]     next_sequence;
  int              replay_retries;
  longint unsigned replay_deadline_ps;
  logic [7:0]      tx_limit_ph;
  logic [11:0]     tx_limit_pd;
  logic [7:0]      tx_limit_nph;
  logic [7:0]      tx_used_ph;
  logic [11:0]     tx_used_pd;
  logic [7:0]      tx_used_nph;
  bit              prefer_completion;

  // data link layer receive
  logic [11:0]     expected_sequence;
  bit              nak_sent;
  bit              nak_due;
  bit              ack_now;
  int              ack_pending;
  longint unsigned ack_first_column;
  bit              loss_excused;
  logic [7:0]      rx_used_ph;
  logic [11:0]     rx_used_pd;
  logic [7:0]      rx_used_nph;
  logic [7:0]      rx_freed_ph;
  logic [11:0]     rx_freed_pd;
  logic [7:0]      rx_freed_nph;
  logic [7:0]      sent_limit_ph;
  logic [11:0]     sent_limit_pd;
  logic [7:0]      sent_limit_nph;
  bit              update_forced;
  longint unsigned update_moved_column;
  bit              update_moved;
  bit              com_gap_reported;

  // transaction layer
  link_packet      request_queue [$];
  link_packet      completion_queue [$];
  read_job         read_jobs [$];
  posted_entry     posted_pending [$];
  read_request     outstanding [int];
  int              handle_state [int];
  int              next_handle;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void protocol_error(string message);
    protocol_errors++;
    $error("%s", message);
  endfunction

  // Framing faults are expected while the link is disturbed on purpose
  function automatic void link_fault(string message);
    if (expect_clean_link) protocol_error(message);
    else link_faults++;
  endfunction

  function automatic void warning(string message);
    warnings++;
    $display("[%0t] %m warning: %s", $time, message);
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Transmit bit engine
  // ==========================================================================
  function automatic longint unsigned edge_time(longint unsigned index);
    return (tx_origin_fs + index * tx_half_fs) / 1000;
  endfunction

  initial begin : transmit_engine
    longint unsigned now;
    longint unsigned next;
    longint unsigned lane_time;
    longint unsigned index;

    tx_half_fs = longint'(2.0e6 / (1.0 + real'(CLOCK_PPM) * 1.0e-6) + 0.5);
    link_rx = '0;
    link_rx_clk = 1'b0;
    #(START_DELAY_PS);
    tx_origin_fs = $time * 1000;

    forever begin
      now = $time;
      next = edge_time(tx_edge);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_next_bit[lane] < tx_edge) begin
          lane_time = edge_time(lane_next_bit[lane]) + longint'(lane_delay_ps[lane]);
          if (lane_time < next) next = lane_time;
        end
      end
      if (next > now) #(next - now);
      now = $time;

      // clock edge, with a new column every tenth edge
      if (edge_time(tx_edge) <= now) begin
        if (tx_edge % 10 == 0) begin
          produce_column(int'((tx_edge / 10) % RING_COLUMNS));
          -> column_tick;
        end
        link_rx_clk = !tx_edge[0] && now >= clock_stop_until_ps;
        tx_edge++;
      end

      // data bits, each behind its lane delay
      for (int lane = 0; lane < LANES; lane++) begin
        while (lane_next_bit[lane] < tx_edge
               && edge_time(lane_next_bit[lane]) + longint'(lane_delay_ps[lane]) <= now) begin
          index = lane_next_bit[lane];
          link_rx[lane] = tx_ring[(index / 10) % RING_COLUMNS][lane][index % 10];
          lane_next_bit[lane]++;
        end
      end
    end
  end

  // ==========================================================================
  // Transmit columns
  // ==========================================================================
  function automatic column_t fill_column(logic [7:0] symbol);
    column_t column;
    column.k = '1;
    for (int lane = 0; lane < LANES; lane++) column.data[lane] = symbol;
    return column;
  endfunction

  function automatic column_t control_column(logic [8:0][7:0] content);
    column_t     column;
    logic [15:0] crc = control_crc_16(content);
    column.k = 12'b1;
    column.data[0] = SYMBOL_SDP;
    for (int i = 0; i < 9; i++) column.data[1 + i] = content[i];
    column.data[10] = crc[15:8];
    column.data[11] = crc[7:0];
    return column;
  endfunction

  function automatic void produce_column(int slot);
    column_t column;
    int      category;

    housekeeping();

    if (tx_mode == TX_DROP && $time >= drop_until_ps) begin
      tx_mode = TX_TRAIN;
      tx_set_column = 0;
    end
    if (tx_mode == TX_TRAIN && tx_set_column == 0 && ts2_latched && ts2_sent >= 16
        && ts2_after_latch >= ts2_extra_sets)
      enter_up();
    if (tx_mode == TX_TRAIN && !link_up && $time - train_start_ps > longint'(TRAIN_TIMEOUT_NS) * 1000) begin
      train_timeouts++;
      train_start_ps = $time;
      rx_restart();
    end

    // Garbage during a drop is raw bits, so the partner sees code errors
    if (tx_mode == TX_DROP) begin
      for (int lane = 0; lane < LANES; lane++) tx_ring[slot][lane] = drop_constant ? '0 : 10'(next_random() % 1024);
      tx_columns[OCC_TRAIN]++;
      tx_column_count++;
      return;
    end

    if (tx_mode == TX_UP) up_column(column, category);
    else begin
      column = training_column();
      category = OCC_TRAIN;
    end
    tx_columns[category]++;
    tx_column_count++;

    // Array elements are copied through a local because the inout of an
    // element is not written back by the simulator.
    for (int lane = 0; lane < LANES; lane++) begin
      bit running = tx_running[lane];
      tx_ring[slot][lane] = encode_8b10b(column.data[lane], column.k[lane], running);
      tx_running[lane] = running;
    end
  endfunction

  function automatic column_t training_column();
    column_t column;
    if (tx_set_column == 0) tx_set_is_ts2 = rx_lanes_ok;
    case (tx_set_column)
      0: column = fill_column(SYMBOL_COM);
      1: begin
        column.k = '0;
        for (int lane = 0; lane < LANES; lane++) column.data[lane] = 8'(lane);
      end
      default: begin
        column = fill_column(tx_set_is_ts2 ? TS2_SYMBOL : TS1_SYMBOL);
        column.k = '0;
      end
    endcase
    if (tx_set_column == 3 && tx_set_is_ts2) begin
      ts2_sent++;
      if (ts2_latched) ts2_after_latch++;
    end
    tx_set_column = (tx_set_column + 1) % 4;
    return column;
  endfunction

  // ==========================================================================
  // Link state
  // ==========================================================================
  function automatic void enter_up();
    tx_mode = TX_UP;
    link_up = 1'b1;
    last_up_ps = $time;
    if (retrain_count != 0) begin
      last_outage_ps = last_up_ps - last_down_ps;
      if (last_outage_ps > max_outage_ps) max_outage_ps = last_outage_ps;
    end

    // every up state starts a session exchange
    exchange_complete = 1'b0;
    init_named_peer = 1'b0;
    peer_spoke = 1'b0;
    init_now = first_init_columns <= 0;
    tx_in_packet = 1'b0;
    tx_stream.delete();
    tx_columns_since_com = 0;
    tx_columns_since_init = first_init_columns <= 0 ? 0 : INIT_GAP - first_init_columns;
    rx_in_packet = 1'b0;
    rx_after_end = 1'b0;
    up_ts_position = ts_position;
    rx_columns_since_com = 0;
    com_gap_reported = 1'b0;
    replay_retries = 0;
  endfunction

  function automatic void start_retrain(string reason);
    init_gap_armed = 1'b0;
    if (link_up) begin
      retrain_count++;
      last_down_ps = $time;
      $display("[%0t] %m: retrain, %s", $time, reason);
    end
    link_up = 1'b0;
    exchange_complete = 1'b0;
    if (tx_mode != TX_DROP) tx_mode = TX_TRAIN;
    tx_set_column = 0;
    ts2_sent = 0;
    ts2_received = 0;
    ts2_latched = 1'b0;
    tx_in_packet = 1'b0;
    tx_stream.delete();
    train_start_ps = $time;
    loss_excused = 1'b1;
    rx_restart();
  endfunction

  // ==========================================================================
  // Receive sampling and eye search
  // ==========================================================================
  function automatic void sort_offsets();
    int swap;
    for (int i = 0; i < LANES; i++) rx_order[i] = i;
    for (int i = 1; i < LANES; i++)
      for (int j = i; j > 0 && rx_offset_ps[rx_order[j]] < rx_offset_ps[rx_order[j-1]]; j--) begin
        swap = rx_order[j];
        rx_order[j] = rx_order[j-1];
        rx_order[j-1] = swap;
      end
  endfunction

  initial begin : receive_sampler
    longint unsigned edge_at;
    longint unsigned at;
    int              lane;
    forever begin
      @(link_tx_clk);
      edge_at = $time;
      if (edge_at > rx_last_edge && edge_at - rx_last_edge > 1500 && edge_at - rx_last_edge < 2500)
        rx_half_ps = edge_at - rx_last_edge;
      rx_last_edge = edge_at;
      for (int i = 0; i < LANES; i++) begin
        lane = rx_order[i];
        at = edge_at + longint'(rx_offset_ps[lane]);
        if (at > $time) #(at - $time);
        receive_bit(lane, link_tx[lane] === 1'b1);
      end
      assemble_columns();
    end
  end

  function automatic void eye_restart();
    if (!RX_EYE_SEARCH) return;
    for (int lane = 0; lane < LANES; lane++) begin
      eye_count[lane] = 0;
      eye_sum[lane] = 0;
    end
    eye_events = 0;
    eye_start_ps = $time;
    eye_active = 1'b1;
  endfunction

  // Each lane is sampled half a bit after its mean transition phase
  function automatic void eye_finish();
    longint half = longint'(rx_half_ps);
    longint centre;
    for (int lane = 0; lane < LANES; lane++) begin
      if (eye_count[lane] == 0) continue;
      centre = eye_reference[lane] + eye_sum[lane] / eye_count[lane] + half / 2;
      centre = ((centre % half) + half) % half;
      if (centre < 200) centre = 200;
      if (centre > half - 200) centre = half - 200;
      rx_offset_ps[lane] = int'(centre);
    end
    sort_offsets();
    eye_active = 1'b0;
    rx_reset_lanes();
  endfunction

  initial begin : eye_search
    logic [LANES-1:0] previous;
    logic [LANES-1:0] changed;
    longint           phase;
    longint           delta;
    longint           half;
    bit               enough;
    forever begin
      wait (eye_active);
      previous = link_tx;
      @(link_tx);
      if (!eye_active || $time - rx_last_edge > rx_half_ps + 100) continue;
      changed = link_tx ^ previous;
      half = longint'(rx_half_ps);
      phase = longint'($time - rx_last_edge) % half;
      for (int lane = 0; lane < LANES; lane++) begin
        if (changed[lane] !== 1'b1) continue;
        if (eye_count[lane] == 0) begin
          eye_reference[lane] = phase;
          eye_sum[lane] = 0;
        end else begin
          delta = phase - eye_reference[lane];
          if (delta > half / 2) delta -= half;
          if (delta <= -half / 2) delta += half;
          eye_sum[lane] += delta;
        end
        eye_count[lane]++;
      end
      eye_events++;
      enough = 1'b1;
      for (int lane = 0; lane < LANES; lane++) if (eye_count[lane] < 8) enough = 1'b0;
      if (enough || eye_events > 4000) eye_finish();
    end
  end

  // ==========================================================================
  // Receive lanes, decode and deskew
  // ==========================================================================
  function automatic void rx_reset_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_aligned[lane] = 1'b0;
      rx_bit_count[lane] = 0;
      rx_queue[lane].delete();
    end
    rx_deskewed = 1'b0;
    ts_position = 0;
    ts2_received = 0;
    ts2_latched = 1'b0;
    ts2_after_latch = 0;
    rx_lanes_ok = 1'b0;
  endfunction

  function automatic void rx_restart();
    rx_reset_lanes();
    eye_restart();
  endfunction

  function automatic void receive_bit(int lane, bit value);
    logic [9:0] window = {value, rx_window[lane][9:1]};
    bit         comma = window[6:0] == 7'b1111100 || window[6:0] == 7'b0000011;
    rx_window[lane] = window;

    if (!rx_aligned[lane]) begin
      if (comma) begin
        rx_aligned[lane] = 1'b1;
        rx_bit_count[lane] = 0;
        rx_running[lane] = window[0];
        push_symbol(lane, window);
      end
      return;
    end

    rx_bit_count[lane]++;
    if (rx_bit_count[lane] == 10) begin
      rx_bit_count[lane] = 0;
      push_symbol(lane, window);
    end else if (comma) begin
      lane_slip(lane);
    end
  endfunction

  // A comma off the symbol boundary means the lane slipped
  function automatic void lane_slip(int lane);
    if (link_up) begin
      code_errors++;
      link_fault($sformatf("comma off the symbol boundary on lane %0d", lane));
      start_retrain("lane slip");
      return;
    end
    rx_reset_lanes();
  endfunction

  function automatic void push_symbol(int lane, logic [9:0] symbol);
    bit running = rx_running[lane];
    decoded_t decoded = decode_8b10b(decode_table, symbol, running);
    rx_running[lane] = running;
    rx_queue[lane].push_back(decoded);
  endfunction

  function automatic bit is_com(decoded_t symbol);
    return symbol.k && symbol.value == SYMBOL_COM && !symbol.code_error && !symbol.disparity_error;
  endfunction

  function automatic void assemble_columns();
    bit       all_com;
    column_t  column;
    bit       error;
    decoded_t symbol;

    if (!rx_deskewed) begin
      all_com = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!rx_aligned[lane]) return;
        while (rx_queue[lane].size() > 0 && !is_com(rx_queue[lane][0])) void'(rx_queue[lane].pop_front());
        if (rx_queue[lane].size() == 0) all_com = 1'b0;
      end
      if (!all_com) begin
        for (int lane = 0; lane < LANES; lane++)
          if (rx_queue[lane].size() > DESKEW_DEPTH) void'(rx_queue[lane].pop_front());
        return;
      end
      rx_deskewed = 1'b1;
    end

    forever begin
      for (int lane = 0; lane < LANES; lane++) if (rx_queue[lane].size() == 0) return;
      error = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        symbol = rx_queue[lane][0];
        void'(rx_queue[lane].pop_front());
        column.k[lane] = symbol.k;
        column.data[lane] = symbol.value;
        if (symbol.code_error || symbol.disparity_error) error = 1'b1;
      end
      receive_column(column, error);
      if (!rx_deskewed) return;
      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_queue[lane].size() > LANE_QUEUE_MAX) begin
          if (link_up) begin
            link_fault("lane deskew lost");
            start_retrain("deskew failure");
          end else begin
            rx_reset_lanes();
          end
          return;
        end
      end
    end
  endfunction

  function automatic void receive_column(column_t column, bit error);
    int com_lanes = 0;
    if (trace_columns > 0) begin
      trace_columns--;
      $display("[%0t] %m rx k=%03h data=%024h error=%0d", $time, column.k, column.data, error);
    end

    if (error) begin
      code_errors++;
      if (link_up) begin
        rx_columns[OCC_TRAIN]++;
        link_fault("10b code or disparity error in the up state");
        start_retrain("code error");
      end else begin
        rx_columns[OCC_TRAIN]++;
        rx_reset_lanes();
        if (RX_EYE_SEARCH && !eye_active && $time - eye_start_ps > 10000000) eye_restart();
      end
      return;
    end

    for (int lane = 0; lane < LANES; lane++)
      if (column.k[lane] && column.data[lane] == SYMBOL_COM) com_lanes++;
    if (com_lanes != 0 && com_lanes != LANES) begin
      rx_columns[OCC_TRAIN]++;
      if (link_up) begin
        link_fault("COM column not on every lane");
        start_retrain("partial COM column");
      end else begin
        rx_reset_lanes();
      end
      return;
    end

    if (link_up) up_receive(column);
    else begin
      rx_columns[OCC_TRAIN]++;
      training_receive(column);
    end
  endfunction

  // ==========================================================================
  // Training receive
  // ==========================================================================
  function automatic bit lane_number_column(column_t column);
    for (int lane = 0; lane < LANES; lane++)
      if (column.k[lane] || column.data[lane] != 8'(lane)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_data(column_t column, logic [7:0] value);
    for (int lane = 0; lane < LANES; lane++)
      if (column.k[lane] || column.data[lane] != value) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void training_receive(column_t column);
    if (column.k[0] && column.data[0] == SYMBOL_COM) begin
      ts_position = 1;
      return;
    end
    case (ts_position)
      1: begin
        if (lane_number_column(column)) ts_position = 2;
        else begin
          ts_position = 0;
          ts2_received = 0;
          rx_lanes_ok = 1'b0;
        end
      end
      2: begin
        ts_position = 3;
        if (all_data(column, TS1_SYMBOL)) ts_kind = 1;
        else if (all_data(column, TS2_SYMBOL)) ts_kind = 2;
        else begin
          ts_position = 0;
          ts2_received = 0;
        end
      end
      3: begin
        ts_position = 0;
        if (ts_kind == 1 && all_data(column, TS1_SYMBOL)) begin
          rx_lanes_ok = 1'b1;
          ts2_received = 0;
        end else if (ts_kind == 2 && all_data(column, TS2_SYMBOL)) begin
          rx_lanes_ok = 1'b1;
          ts2_received++;
          if (ts2_received >= 8) ts2_latched = 1'b1;
        end else begin
          ts2_received = 0;
        end
      end
      default: ts2_received = 0;
    endcase
  endfunction

  // ==========================================================================
  // Receive framing in the up state
  // ==========================================================================
  function automatic void up_receive(column_t column);
    int first_lane = 0;

    rx_up_columns++;
    rx_columns_since_com++;
    if (rx_columns_since_com >= COM_LIMIT && !com_gap_reported) begin
      com_gap_reported = 1'b1;
      protocol_error($sformatf("no COM column for %0d columns", rx_columns_since_com));
    end

    if (!rx_in_packet) begin
      // ordered sets that arrive in the up state
      if (up_ts_position == 1 && lane_number_column(column)) begin
        up_ts_position = 2;
        rx_columns[OCC_TRAIN]++;
        return;
      end
      if (up_ts_position == 2) begin
        rx_columns[OCC_TRAIN]++;
        if (all_data(column, TS1_SYMBOL)) start_retrain("TS1 received in the up state");
        else if (all_data(column, TS2_SYMBOL)) up_ts_position = 3;
        else begin
          up_ts_position = 0;
          link_fault("broken ordered set in the up state");
        end
        return;
      end
      if (up_ts_position == 3) begin
        up_ts_position = 0;
        rx_columns[OCC_TRAIN]++;
        return;
      end
      up_ts_position = 0;

      if (!column.k[0]) begin
        rx_columns[OCC_IDLE]++;
        link_fault($sformatf("data symbol 0x%02x at a column start outside a packet", column.data[0]));
        return;
      end
      case (column.data[0])
        SYMBOL_COM: begin
          rx_columns[OCC_COM]++;
          rx_columns_since_com = 0;
          up_ts_position = 1;
          return;
        end
        SYMBOL_IDL: begin
          rx_columns[OCC_IDLE]++;
          for (int lane = 1; lane < LANES; lane++)
            if (!column.k[lane] || column.data[lane] != SYMBOL_IDL) begin
              link_fault("idle column with other symbols");
              break;
            end
          return;
        end
        SYMBOL_SDP: begin
          rx_columns[OCC_CONTROL]++;
          receive_control_word(column);
          return;
        end
        SYMBOL_STP: begin
          rx_in_packet = 1'b1;
          rx_after_end = 1'b0;
          rx_packet_bytes.delete();
          first_lane = 1;
        end
        default: begin
          rx_columns[OCC_IDLE]++;
          link_fault($sformatf("control symbol 0x%02x at a column start", column.data[0]));
          return;
        end
      endcase
    end

    rx_columns[OCC_PACKET]++;
    for (int lane = first_lane; lane < LANES; lane++) begin
      if (rx_after_end) begin
        if (!column.k[lane] || column.data[lane] != SYMBOL_PAD)
          link_fault($sformatf("lane %0d after END is not PAD", lane));
      end else if (!column.k[lane]) begin
        rx_packet_bytes.push_back(column.data[lane]);
        if (rx_packet_bytes.size() > 22 + 4096) begin
          rx_in_packet = 1'b0;
          packet_broken("packet longer than the largest payload");
          return;
        end
      end else if (column.data[lane] == SYMBOL_END) begin
        rx_after_end = 1'b1;
      end else begin
        rx_in_packet = 1'b0;
        packet_broken($sformatf("control symbol 0x%02x inside a packet", column.data[lane]));
        return;
      end
    end
    if (rx_after_end) begin
      rx_in_packet = 1'b0;
      rx_after_end = 1'b0;
      receive_packet();
    end
  endfunction

  function automatic void packet_broken(string reason);
    rx_broken++;
    link_fault(reason);
    loss_excused = 1'b1;
    if (exchange_complete) nak_once();
  endfunction

  function automatic void nak_once();
    if (!nak_sent) begin
      nak_sent = 1'b1;
      nak_due = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Control words received
  // ==========================================================================
  function automatic void receive_control_word(column_t column);
    logic [8:0][7:0] content;
    logic [15:0]     crc;
    for (int lane = 1; lane < LANES; lane++)
      if (column.k[lane]) begin
        link_fault($sformatf("control symbol in lane %0d of a link control word", lane));
        return;
      end
    for (int i = 0; i < 9; i++) content[i] = column.data[1 + i];
    crc = {column.data[10], column.data[11]};
    if (crc != control_crc_16(content)) begin
      control_crc_errors++;
      link_fault("link control word with a bad CRC-16");
      return;
    end
    for (int i = 7; i < 9; i++)
      if (content[i] != 0) protocol_error("link control word with nonzero unused bytes");

    // An INIT that matches both sessions in the up state only acknowledges,
    // so it is lost together with the ACKs, or it would stop the replay timer
    if ($time < ack_loss_until_ps && exchange_complete && peer_spoke
        && (content[0] == WORD_ACK
            || (content[0] == WORD_INIT && {content[1], content[2]} == peer_session
                && {content[3], content[4]} == own_session))) begin
      acks_lost++;
      return;
    end

    case (content[0])
      WORD_ACK: begin
        if (content[1][7:4] != 0) protocol_error("ACK with bits 15:12 set");
        if (accept_peer_traffic("ACK")) begin
          acks_received++;
          void'(purge_to({content[1][3:0], content[2]} + 12'd1, "ACK"));
          receive_limits("ACK", content[3], {content[4], content[5]}, content[6]);
        end
      end
      WORD_NAK: begin
        if (content[1][7:4] != 0) protocol_error("NAK with bits 15:12 set");
        for (int i = 3; i < 7; i++)
          if (content[i] != 0) protocol_error("NAK with nonzero unused bytes");
        if (accept_peer_traffic("NAK")) begin
          naks_received++;
          if (purge_to({content[1][3:0], content[2]} + 12'd1, "NAK") && replay_buffer.size() > 0)
            start_replay("NAK");
        end
      end
      WORD_UPDATE: begin
        for (int i = 5; i < 7; i++)
          if (content[i] != 0) protocol_error("UPDATE with nonzero unused bytes");
        if (accept_peer_traffic("UPDATE")) begin
          updates_received++;
          receive_limits("UPDATE", content[1], {content[2], content[3]}, content[4]);
        end
      end
      WORD_INIT: receive_init({content[1], content[2]}, {content[3], content[4]}, {content[5], content[6]});
      default: protocol_error($sformatf("unknown link control word 0x%02x", content[0]));
    endcase
  endfunction

  // ACK and UPDATE both carry the credit limits
  function automatic void receive_limits(string what, logic [7:0] ph, logic [15:0] pd, logic [7:0] nph);
    if (pd[15:12] != 0) protocol_error($sformatf("%s posted data limit wider than 12 bits", what));
    if (!credit_fits(ph, tx_limit_ph, 0, 8) || !credit_fits(pd[11:0], tx_limit_pd, 0, 12)
        || !credit_fits(nph, tx_limit_nph, 0, 8))
      protocol_error($sformatf("%s moves a limit back (%0d %0d %0d after %0d %0d %0d)", what,
                               ph, pd, nph, tx_limit_ph, tx_limit_pd, tx_limit_nph));
    tx_limit_ph = ph;
    tx_limit_pd = pd[11:0];
    tx_limit_nph = nph;
  endfunction

  // ==========================================================================
  // Sessions
  // ==========================================================================
  // Traffic other than INIT is legal only once the peer has completed its
  // exchange, which it can do only on an INIT of ours naming its session.
  function automatic bit accept_peer_traffic(string what);
    if (exchange_complete) begin
      peer_spoke = 1'b1;
      return 1'b1;
    end
    if (reboot_grace) begin
      rx_dropped++;
      loss_excused = 1'b1;
      return 1'b0;
    end
    if (!init_named_peer) begin
      rx_dropped++;
      loss_excused = 1'b1;
      protocol_error($sformatf("%s before the session exchange is complete", what));
      return 1'b0;
    end

    // A strict SoC completes on an INIT alone and drops traffic until then
    if (init_only_exchange) begin
      rx_dropped++;
      loss_excused = 1'b1;
      return 1'b0;
    end
    implicit_exchanges++;
    exchange_complete = 1'b1;
    peer_spoke = 1'b1;
    last_exchange_ps = $time;
    send_index = 0;
    update_forced = 1'b1;
    replay_deadline_ps = $time + longint'(REPLAY_TIMEOUT_NS) * 1000;
    return 1'b1;
  endfunction

  function automatic void receive_init(logic [15:0] own, logic [15:0] peer, logic [15:0] expected);
    inits_received++;
    reboot_grace = 1'b0;
    last_init_session = own;
    last_init_peer = peer;
    last_init_ps = $time;
    if (init_gap_armed && link_up) begin
      init_gaps++;
      if (rx_up_columns - init_column > init_gap_max) begin
        init_gap_max = rx_up_columns - init_column;
        init_gap_max_ps = $time;
      end
    end
    init_column = rx_up_columns;
    if (own == 0) protocol_error("INIT with session 0");
    if (expected[15:12] != 0) protocol_error("INIT expected sequence wider than 12 bits");

    if (own != peer_session || peer != own_session) begin
      clear_link_layer($sformatf("INIT %04x/%04x against %04x/%04x", own, peer, own_session, peer_session));
      peer_session = own;
      init_named_peer = 1'b0;
      init_now = 1'b1;
      if (peer == own_session) complete_exchange(expected[11:0]);
    end else if (!exchange_complete || !peer_spoke) begin
      complete_exchange(expected[11:0]);
    end else begin
      void'(purge_to(expected[11:0], "INIT"));
    end
    init_gap_armed = link_up && exchange_complete;
  endfunction

  // An INIT goes out at once, ahead of the first ACK or UPDATE, so a peer
  // that entered the up state after our last INIT can complete on it.
  function automatic void complete_exchange(logic [11:0] expected);
    void'(purge_to(expected, "INIT"));
    if (!exchange_complete) begin
      last_exchange_ps = $time;
      init_now = 1'b1;
    end
    exchange_complete = 1'b1;
    send_index = 0;
    update_forced = 1'b1;
    replay_deadline_ps = $time + longint'(REPLAY_TIMEOUT_NS) * 1000;
  endfunction

  function automatic void clear_link_layer(string reason);
    $display("[%0t] %m: data link layer cleared, %s", $time, reason);
    session_clears++;
    init_gap_armed = 1'b0;
    foreach (replay_buffer[i]) if (replay_buffer[i].handle >= 0) handle_state[replay_buffer[i].handle] = 2;
    replay_buffer.delete();
    send_index = 0;
    next_sequence = 0;
    replay_retries = 0;
    tx_limit_ph = 0;
    tx_limit_pd = 0;
    tx_limit_nph = 0;
    tx_used_ph = 0;
    tx_used_pd = 0;
    tx_used_nph = 0;

    expected_sequence = 0;
    nak_sent = 1'b0;
    nak_due = 1'b0;
    ack_now = 1'b0;
    ack_pending = 0;
    rx_used_ph = 0;
    rx_used_pd = 0;
    rx_used_nph = 0;
    rx_freed_ph = 0;
    rx_freed_pd = 0;
    rx_freed_nph = 0;
    sent_limit_ph = 0;
    sent_limit_pd = 0;
    sent_limit_nph = 0;
    update_moved = 1'b0;
    posted_pending.delete();

    foreach (outstanding[tag]) begin
      outstanding[tag].status = REQUEST_LINK_RESET;
      outstanding[tag].done = 1'b1;
    end
    outstanding.delete();
    read_jobs.delete();
    completion_queue.delete();
    for (int i = request_queue.size() - 1; i >= 0; i--)
      if (request_queue[i].kind == TLP_CPL || request_queue[i].kind == TLP_CPLE) request_queue.delete(i);

    exchange_complete = 1'b0;
    peer_spoke = 1'b0;
    loss_excused = 1'b1;
  endfunction

  function automatic logic [15:0] next_session(logic [15:0] session);
    logic [15:0] next = session + 16'd1;
    return next == 0 ? 16'd1 : next;
  endfunction

  // ==========================================================================
  // Acknowledgement and replay
  // ==========================================================================
  function automatic bit purge_to(logic [11:0] expected, string what);
    logic [11:0] oldest = next_sequence - 12'(replay_buffer.size());
    int          count = int'(sequence_distance(expected, oldest));
    if (count > replay_buffer.size()) begin
      protocol_error($sformatf("%s of sequence %0d never sent (oldest unacknowledged %0d, next %0d)",
                               what, expected - 12'd1, oldest, next_sequence));
      return 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      link_packet acknowledged = replay_buffer.pop_front();
      longint unsigned latency = tx_column_count - sent_end_column[acknowledged.sequence_number];
      if (acknowledged.handle >= 0) handle_state[acknowledged.handle] = 1;
      ack_latency_count++;
      if (latency > ack_latency_max) begin
        ack_latency_max = latency;
        ack_latency_max_sequence = acknowledged.sequence_number;
      end
    end
    send_index = send_index > count ? send_index - count : 0;
    if (count > 0) begin
      replay_retries = 0;
      replay_deadline_ps = $time + longint'(REPLAY_TIMEOUT_NS) * 1000;
    end
    return 1'b1;
  endfunction

  function automatic void start_replay(string reason);
    replays++;
    replay_retries++;
    replay_deadline_ps = $time + longint'(REPLAY_TIMEOUT_NS) * 1000;
    if (replay_retries >= 4) begin
      replay_retries = 0;
      start_retrain($sformatf("fourth replay without progress (%s)", reason));
      return;
    end
    send_index = 0;
  endfunction

  // ==========================================================================
  // Packets received
  // ==========================================================================
  function automatic void receive_packet();
    link_packet  packet = new;
    logic [11:0] distance;

    packet.bytes = rx_packet_bytes;
    if (!packet.parse()) begin
      rx_bad_lcrc++;
      link_fault("packet with a bad LCRC");
      loss_excused = 1'b1;
      if (exchange_complete) nak_once();
      return;
    end
    if (packet.bytes[0][7:4] != 0) protocol_error("sequence field with bits 15:12 set");
    if (!accept_peer_traffic("packet")) return;

    distance = sequence_distance(packet.sequence_number, expected_sequence);
    if (distance == 0 && nak_share_permille > 0 && int'(next_random() % 1000) < nak_share_permille) begin
      refused_packets++;
      loss_excused = 1'b1;
      nak_once();
      return;
    end
    if (distance == 0) begin
      rx_packets++;
      rx_payload_bytes += packet.payload.size();
      expected_sequence++;
      nak_sent = 1'b0;
      loss_excused = 1'b0;
      if (ack_pending == 0) ack_first_column = tx_column_count;
      ack_pending++;
      deliver(packet);
    end else if (distance < 2048) begin
      rx_ahead++;
      if (!loss_excused)
        protocol_error($sformatf("packet sequence %0d ahead of the expected %0d", packet.sequence_number,
                                 expected_sequence));
      nak_once();
    end else begin
      rx_duplicates++;
      ack_now = 1'b1;
    end
  endfunction

  function automatic void consume_credit(link_packet packet);
    if (packet.kind == TLP_MWR) begin
      if (!credit_fits(sent_limit_ph, rx_used_ph, 1, 8) || !credit_fits(sent_limit_pd, rx_used_pd, packet.data_units(), 12))
        protocol_error($sformatf("posted packet beyond the advertised credit (used %0d/%0d of %0d/%0d)",
                                 rx_used_ph, rx_used_pd, sent_limit_ph, sent_limit_pd));
      rx_used_ph++;
      rx_used_pd += 12'(packet.data_units());
    end else if (packet.kind == TLP_MRD) begin
      if (!credit_fits(sent_limit_nph, rx_used_nph, 1, 8))
        protocol_error($sformatf("non-posted packet beyond the advertised credit (used %0d of %0d)",
                                 rx_used_nph, sent_limit_nph));
      rx_used_nph++;
    end
  endfunction

  // ==========================================================================
  // Transaction layer receive
  // ==========================================================================
  function automatic void deliver(link_packet packet);
    consume_credit(packet);
    case (packet.kind)
      TLP_MWR: receive_write(packet);
      TLP_MRD: receive_read(packet);
      TLP_CPL, TLP_CPLE: receive_completion(packet);
      default: protocol_error($sformatf("unknown transaction type 0x%02x", packet.kind));
    endcase
  endfunction

  function automatic void receive_write(link_packet packet);
    posted_entry entry = new;
    longint unsigned last;
    if (packet.length != packet.payload.size())
      protocol_error($sformatf("MWR length %0d with %0d payload bytes", packet.length, packet.payload.size()));
    if (packet.length == 0 || packet.length % 8 != 0 || packet.length > RX_MWR_BYTES)
      protocol_error($sformatf("MWR length %0d", packet.length));
    if (packet.address % 8 != 0) protocol_error($sformatf("MWR address 0x%0h not 8-byte aligned", packet.address));
    last = packet.address + longint'(packet.payload.size()) - 1;
    if (!DEVICE_END && packet.payload.size() > 0 && packet.address / 1024 != last / 1024)
      protocol_error($sformatf("MWR 0x%0h+%0d crosses a 1,024-byte boundary", packet.address, packet.length));

    foreach (packet.payload[i]) host_memory[packet.address + longint'(i)] = packet.payload[i];
    host_write_log.push_back('{packet.address, packet.payload.size(), $time});

    entry.units = packet.data_units();
    entry.ready_ps = $time + longint'(posted_drain_ns) * 1000;
    posted_pending.push_back(entry);
  endfunction

  function automatic bit tag_in_use(logic [7:0] tag);
    foreach (read_jobs[i]) if (read_jobs[i].tag == tag) return 1'b1;
    foreach (completion_queue[i]) if (completion_queue[i].tag == tag) return 1'b1;
    foreach (request_queue[i])
      if (request_queue[i].kind == TLP_CPL && request_queue[i].tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void receive_read(link_packet packet);
    read_job job = new;
    longint unsigned last = packet.address + longint'(packet.length) - 1;
    if (packet.payload.size() != 0) protocol_error("MRD with a payload");
    if (packet.length == 0 || packet.length % 8 != 0 || packet.length > 4096)
      protocol_error($sformatf("MRD length %0d", packet.length));
    if (packet.address % 8 != 0) protocol_error($sformatf("MRD address 0x%0h not 8-byte aligned", packet.address));
    if (packet.length > 0 && packet.address / 4096 != last / 4096)
      protocol_error($sformatf("MRD 0x%0h+%0d crosses a 4 KiB page", packet.address, packet.length));

    if (tag_in_use(packet.tag))
      protocol_error($sformatf("MRD reuses tag %0d before its completions were sent", packet.tag));

    // The data is taken at arrival, so a read never sees a later write
    job.tag = packet.tag;
    job.address = packet.address;
    job.length = packet.length;
    for (int i = 0; i < packet.length; i++)
      job.data.push_back(host_memory.exists(packet.address + i) ? host_memory[packet.address + i] : 8'h00);
    job.ready_ps = $time + longint'(READ_LATENCY_NS) * 1000;
    if (READ_JITTER_NS > 0) job.ready_ps += longint'(next_random() % READ_JITTER_NS) * 1000;
    read_jobs.push_back(job);
  endfunction

  function automatic void receive_completion(link_packet packet);
    read_request request;
    if (!outstanding.exists(packet.tag)) begin
      protocol_error($sformatf("completion for tag %0d with no read outstanding", packet.tag));
      return;
    end
    request = outstanding[packet.tag];
    if (packet.kind == TLP_CPL) begin
      if (packet.length != packet.payload.size())
        protocol_error($sformatf("CPL length %0d with %0d payload bytes", packet.length, packet.payload.size()));
      if (packet.offset != request.data.size())
        protocol_error($sformatf("CPL offset %0d where %0d bytes have arrived", packet.offset, request.data.size()));
      if (request.data.size() + packet.payload.size() > request.length)
        protocol_error("CPL beyond the requested length");
      foreach (packet.payload[i]) request.data.push_back(packet.payload[i]);
      if (request.data.size() == request.length && !packet.last)
        protocol_error($sformatf("CPL for tag %0d completes the request but is not marked last", packet.tag));
    end else begin
      if (packet.payload.size() != 0) protocol_error("CPLE with a payload");
      if (packet.status == CPL_GOOD) protocol_error("CPLE with status good");
    end
    if (packet.status != CPL_GOOD) request.status = packet.status;
    if (packet.last) begin
      if (request.status == CPL_GOOD && request.data.size() != request.length)
        protocol_error($sformatf("last CPL after %0d of %0d bytes", request.data.size(), request.length));
      request.done = 1'b1;
      outstanding.delete(packet.tag);
    end
  endfunction

  // ==========================================================================
  // Per-column housekeeping
  // ==========================================================================
  function automatic void housekeeping();
    link_packet completion;
    int         chunk;

    // posted queue drain
    while (!hold_posted && posted_pending.size() > 0 && posted_pending[0].ready_ps <= $time) begin
      rx_freed_ph++;
      rx_freed_pd += 12'(posted_pending[0].units);
      void'(posted_pending.pop_front());
    end

    // reads whose latency has passed become completions
    for (int i = 0; i < read_jobs.size(); i++) begin
      int good_end;
      int fault;
      if (read_jobs[i].ready_ps > $time) continue;
      good_end = read_jobs[i].length;
      fault    = -1;
      foreach (read_faults[f])
        if (fault < 0 && read_faults[f].address >= read_jobs[i].address
            && read_faults[f].address < read_jobs[i].address + longint'(read_jobs[i].length))
          fault = f;
      if (fault >= 0) begin
        if (read_faults[fault].delay_ns > 0) begin
          read_jobs[i].ready_ps = $time + longint'(read_faults[fault].delay_ns) * 1000;
          read_faults[fault].delay_ns = 0;
          continue;
        end
        good_end = read_faults[fault].good_bytes < 0 ? read_jobs[i].length / 16 * 8
                                                     : read_faults[fault].good_bytes;
        if (good_end >= read_jobs[i].length) begin
          $error("%m: %0d good bytes of a %0d-byte read", good_end, read_jobs[i].length);
          good_end = 0;
        end
        $display("[%0t] link partner: read 0x%0h+%0d fails after %0d bytes", $time,
                 read_jobs[i].address, read_jobs[i].length, good_end);
      end
      for (int offset = 0; offset < good_end; offset += chunk) begin
        chunk = good_end - offset;
        if (chunk > COMPLETION_BYTES) chunk = COMPLETION_BYTES;
        completion = new;
        completion.kind = TLP_CPL;
        completion.tag = read_jobs[i].tag;
        completion.length = chunk;
        completion.offset = offset;
        completion.status = CPL_GOOD;
        completion.last = offset + chunk == read_jobs[i].length;
        for (int j = 0; j < chunk; j++) completion.payload.push_back(read_jobs[i].data[offset + j]);
        if (DEVICE_END) request_queue.push_back(completion);
        else completion_queue.push_back(completion);
      end

      // the failed completion covers the rest of the request and ends it
      if (fault >= 0) begin
        completion = new;
        completion.kind = read_faults[fault].kind;
        completion.tag = read_jobs[i].tag;
        completion.length = read_jobs[i].length - good_end;
        completion.offset = good_end;
        completion.status = read_faults[fault].status;
        completion.last = 1'b1;
        if (completion.kind == TLP_CPL)
          for (int j = good_end; j < read_jobs[i].length; j++) completion.payload.push_back(read_jobs[i].data[j]);
        if (DEVICE_END) request_queue.push_back(completion);
        else completion_queue.push_back(completion);
        failed_completions++;
        read_faults.delete(fault);
      end
      rx_freed_nph++;
      read_jobs.delete(i);
      i--;
    end

    // replay timer
    if (replay_buffer.size() == 0 || !exchange_complete || !link_up)
      replay_deadline_ps = $time + longint'(REPLAY_TIMEOUT_NS) * 1000;
    else if ($time >= replay_deadline_ps) begin
      replay_timeouts++;
      link_fault("replay timer expired, no ACK within the acknowledgement bound");
      start_replay("replay timer");
    end
  endfunction

  // ==========================================================================
  // Transmit scheduling in the up state
  // ==========================================================================
  function automatic logic [7:0] current_limit_ph();
    return rx_freed_ph + 8'(posted_window_headers);
  endfunction

  function automatic logic [11:0] current_limit_pd();
    return rx_freed_pd + 12'(posted_window_units);
  endfunction

  function automatic logic [7:0] current_limit_nph();
    return rx_freed_nph + 8'(NONPOSTED_HEADERS);
  endfunction

  function automatic bit limits_moved();
    return current_limit_ph() != sent_limit_ph || current_limit_pd() != sent_limit_pd
           || current_limit_nph() != sent_limit_nph;
  endfunction

  function automatic bit half_waiting();
    logic [7:0]  headers = current_limit_ph() - sent_limit_ph;
    logic [11:0] units = current_limit_pd() - sent_limit_pd;
    logic [7:0]  nonposted = current_limit_nph() - sent_limit_nph;
    return headers >= 8'(posted_window_headers / 2) || units >= 12'(posted_window_units / 2)
           || nonposted >= 8'(NONPOSTED_HEADERS / 2);
  endfunction

  function automatic void take_limits();
    sent_limit_ph = current_limit_ph();
    sent_limit_pd = current_limit_pd();
    sent_limit_nph = current_limit_nph();
    update_forced = 1'b0;
    update_moved = 1'b0;
    tx_columns_since_update = 0;
  endfunction

  function automatic bit has_credit(link_packet packet);
    if (packet.kind == TLP_MWR)
      return credit_fits(tx_limit_ph, tx_used_ph, 1, 8) && credit_fits(tx_limit_pd, tx_used_pd, packet.data_units(), 12);
    if (packet.kind == TLP_MRD) return credit_fits(tx_limit_nph, tx_used_nph, 1, 8);
    return 1'b1;
  endfunction

  // Completions may pass requests only at the SoC end
  function automatic link_packet pick_new_packet();
    bit         request_ready = request_queue.size() > 0 && has_credit(request_queue[0]);
    bit         completion_ready = completion_queue.size() > 0;
    link_packet packet;
    if (replay_buffer.size() >= UNACKED_MAX) return null;
    if (completion_ready && (!request_ready || prefer_completion)) begin
      packet = completion_queue.pop_front();
      prefer_completion = 1'b0;
    end else if (request_ready) begin
      packet = request_queue.pop_front();
      prefer_completion = 1'b1;
    end else begin
      return null;
    end

    if (packet.kind == TLP_MWR) begin
      tx_used_ph++;
      tx_used_pd += 12'(packet.data_units());
    end else if (packet.kind == TLP_MRD) begin
      tx_used_nph++;
    end
    packet.build(next_sequence);
    next_sequence++;
    replay_buffer.push_back(packet);
    tx_new_packets++;
    if (packet.kind == TLP_CPL || packet.kind == TLP_CPLE) tx_new_completions++;
    tx_payload_bytes += packet.payload.size();
    return packet;
  endfunction

  function automatic int next_packet_columns();
    int columns = 0;
    if (send_index < replay_buffer.size()) return replay_buffer[send_index].column_count();
    if (completion_queue.size() > 0) columns = (completion_queue[0].payload.size() + 24 + LANES - 1) / LANES;
    if (request_queue.size() > 0 && (request_queue[0].payload.size() + 24 + LANES - 1) / LANES > columns)
      columns = (request_queue[0].payload.size() + 24 + LANES - 1) / LANES;
    return columns;
  endfunction

  function automatic void start_packet(link_packet packet, bit replay);
    bit corrupt;
    corrupt = corrupt_pending || (corrupt_completion_pending && packet.kind == TLP_CPL
                                  && packet.payload.size() >= corrupt_completion_min
                                  && packet.payload.size() <= corrupt_completion_max);
    if (replay) begin
      tx_replayed_packets++;
      if (packet.kind == TLP_CPL) tx_replayed_completions++;
    end
    tx_stream.delete();
    tx_stream.push_back({1'b1, SYMBOL_STP});
    foreach (packet.bytes[i]) tx_stream.push_back({1'b0, packet.bytes[i]});
    if (corrupt) begin
      if (corrupt_pending) corrupt_pending = 1'b0;
      else corrupt_completion_pending = 1'b0;
      tx_corrupted++;
      tx_stream[tx_stream.size() - 1] ^= 9'h0A5;
      corrupted_log.push_back('{$time, packet.sequence_number, packet.kind, packet.payload.size(),
                                packet.column_count(), replay, tx_new_completions});
    end
    tx_stream.push_back({1'b1, SYMBOL_END});
    while (tx_stream.size() % LANES != 0) tx_stream.push_back({1'b1, SYMBOL_PAD});
    sent_end_column[packet.sequence_number] = tx_column_count + longint'(tx_stream.size() / LANES) - 1;
    tx_in_packet = 1'b1;
    tx_packets++;
  endfunction

  function automatic column_t packet_column();
    column_t column;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] symbol = tx_stream.pop_front();
      column.k[lane] = symbol[8];
      column.data[lane] = symbol[7:0];
    end
    if (tx_stream.size() == 0) tx_in_packet = 1'b0;
    return column;
  endfunction

  function automatic column_t word_column(logic [7:0] kind, logic [7:0] byte1, logic [7:0] byte2,
                                         logic [7:0] byte3, logic [7:0] byte4, logic [7:0] byte5,
                                         logic [7:0] byte6);
    logic [8:0][7:0] content = '0;
    content[0] = kind;
    content[1] = byte1;
    content[2] = byte2;
    content[3] = byte3;
    content[4] = byte4;
    content[5] = byte5;
    content[6] = byte6;
    return control_column(content);
  endfunction

  function automatic void up_column(output column_t column, output int category);
    logic [11:0] acknowledged = expected_sequence - 12'd1;
    link_packet  packet;
    int          needed;
    bit          update_due;
    bit          replay;

    tx_columns_since_com++;
    tx_columns_since_init++;
    tx_columns_since_update++;

    if (tx_in_packet) begin
      column = packet_column();
      category = OCC_PACKET;
      return;
    end

    category = OCC_CONTROL;
    needed = exchange_complete ? next_packet_columns() : 0;
    if (tx_columns_since_com >= COM_GAP_COLUMNS || tx_columns_since_com + needed >= COM_LIMIT - 4) begin
      column = fill_column(SYMBOL_COM);
      tx_columns_since_com = 0;
      category = OCC_COM;
      return;
    end

    if ((!exchange_complete || !peer_spoke) && (init_now || tx_columns_since_init >= INIT_GAP)) begin
      column = word_column(WORD_INIT, own_session[15:8], own_session[7:0], peer_session[15:8],
                           peer_session[7:0], {4'b0, expected_sequence[11:8]}, expected_sequence[7:0]);
      if (peer_session != 0) init_named_peer = 1'b1;
      init_now = 1'b0;
      tx_columns_since_init = 0;
      inits_sent++;
      return;
    end

    if (!exchange_complete) begin
      column = fill_column(SYMBOL_IDL);
      category = OCC_IDLE;
      return;
    end

    if (nak_due) begin
      column = word_column(WORD_NAK, {4'b0, acknowledged[11:8]}, acknowledged[7:0], 0, 0, 0, 0);
      nak_due = 1'b0;
      naks_sent++;
      return;
    end

    // Freed credit is gathered for UPDATE_DELAY_COLUMNS, or sent sooner once
    // half of a limit waits, and every limit is repeated now and then
    if (limits_moved() && !update_moved) begin
      update_moved = 1'b1;
      update_moved_column = tx_column_count;
    end
    update_due = update_forced || tx_columns_since_update >= UPDATE_EVERY_COLUMNS
                 || (update_moved && tx_columns_since_update >= UPDATE_GAP_COLUMNS
                     && (tx_column_count - update_moved_column >= longint'(UPDATE_DELAY_COLUMNS)
                         || half_waiting()));

    // Every ACK carries the limits, so credit due while packets wait to be
    // acknowledged goes out in an ACK
    if (ack_now || ack_pending >= 8 || (update_due && ack_pending > 0)
        || (ack_pending > 0 && tx_column_count - ack_first_column >= longint'(ACK_DELAY_COLUMNS))) begin
      take_limits();
      column = word_column(WORD_ACK, {4'b0, acknowledged[11:8]}, acknowledged[7:0], sent_limit_ph,
                           {4'b0, sent_limit_pd[11:8]}, sent_limit_pd[7:0], sent_limit_nph);
      ack_now = 1'b0;
      ack_pending = 0;
      acks_sent++;

      // an ACK lost on the way leaves an idle column
      if ($time < ack_drop_until_ps) begin
        column = fill_column(SYMBOL_IDL);
        category = OCC_IDLE;
        acks_dropped++;
      end
      return;
    end

    if (update_due) begin
      take_limits();
      column = word_column(WORD_UPDATE, sent_limit_ph, {4'b0, sent_limit_pd[11:8]}, sent_limit_pd[7:0],
                           sent_limit_nph, 0, 0);
      updates_sent++;
      return;
    end

    if (planted_acks > 0) begin
      logic [11:0] unsent = next_sequence + 12'd100;
      column = word_column(WORD_ACK, {4'b0, unsent[11:8]}, unsent[7:0], sent_limit_ph,
                           {4'b0, sent_limit_pd[11:8]}, sent_limit_pd[7:0], sent_limit_nph);
      planted_acks--;
      return;
    end

    replay = send_index < replay_buffer.size();
    if (replay) packet = replay_buffer[send_index];
    else packet = pick_new_packet();
    if (packet != null) begin
      send_index++;
      start_packet(packet, replay);
      column = packet_column();
      category = OCC_PACKET;
      return;
    end

    column = fill_column(SYMBOL_IDL);
    category = OCC_IDLE;
  endfunction

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    random_state = SEED == 0 ? 32'h1234_5678 : SEED;
    build_decode_table(decode_table);
    own_session = FIRST_SESSION == 0 ? 16'd1 : FIRST_SESSION;
    peer_session = 0;
    tx_mode = TX_TRAIN;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_offset_ps[lane] = RX_SAMPLE_PS;
      lane_delay_ps[lane] = 0;
    end
    sort_offsets();
    loss_excused = 1'b1;
    train_start_ps = 0;
    eye_restart();
  end

  // ==========================================================================
  // Testbench tasks
  // ==========================================================================
  task automatic set_lane_delay(input int lane, input int delay_ps);
    if (lane < 0 || lane >= LANES || delay_ps < 0 || delay_ps > 500000) begin
      $error("%m: set_lane_delay(%0d, %0d) out of range", lane, delay_ps);
      return;
    end
    lane_delay_ps[lane] = delay_ps;
  endtask

  task automatic set_sample_offset(input int lane, input int offset_ps);
    if (lane < 0 || lane >= LANES || offset_ps < 200 || offset_ps > 1800) begin
      $error("%m: set_sample_offset(%0d, %0d) out of range", lane, offset_ps);
      return;
    end
    rx_offset_ps[lane] = offset_ps;
    sort_offsets();
  endtask

  task automatic corrupt_next_packet();
    corrupt_pending = 1'b1;
  endtask

  // The next CPL sent, new or replayed, with min_bytes to max_bytes of payload
  task automatic corrupt_next_completion(input int min_bytes, input int max_bytes = 4096);
    corrupt_completion_min     = min_bytes;
    corrupt_completion_max     = max_bytes;
    corrupt_completion_pending = 1'b1;
  endtask

  // The next read that covers address fails, with or without its payload
  function automatic void fail_read(input longint unsigned address, input bit with_data,
                                    input logic [7:0] status, input int good_bytes = 0,
                                    input int delay_ns = 0);
    read_fault_t fault;
    fault.address    = address;
    fault.kind       = with_data ? TLP_CPL : TLP_CPLE;
    fault.status     = status;
    fault.good_bytes = good_bytes;
    fault.delay_ns   = delay_ns;
    read_faults.push_back(fault);
  endfunction

  task automatic drop_link(input int duration_ns, input bit constant = 1'b0);
    drop_until_ps = $time + longint'(duration_ns) * 1000;
    drop_constant = constant;
    tx_mode = TX_DROP;
    if (link_up) begin
      retrain_count++;
      last_down_ps = $time;
      $display("[%0t] %m: link dropped for %0d ns", $time, duration_ns);
    end
    link_up = 1'b0;
    start_retrain("drop");
  endtask

  task automatic retrain();
    start_retrain("requested");
  endtask

  task automatic stop_clock(input int duration_ns);
    clock_stop_until_ps = $time + longint'(duration_ns) * 1000;
    start_retrain($sformatf("forwarded clock stopped for %0d ns", duration_ns));
  endtask

  task automatic drop_acks(input int duration_ns);
    ack_drop_until_ps = $time + longint'(duration_ns) * 1000;
  endtask

  task automatic lose_peer_acks(input int duration_ns);
    ack_loss_until_ps = $time + longint'(duration_ns) * 1000;
  endtask

  task automatic reboot();
    own_session = next_session(own_session);
    peer_session = 0;
    clear_link_layer("reboot");
    reboot_grace = 1'b1;
    init_named_peer = 1'b0;
    init_now = 1'b1;
  endtask

  // State that a completed exchange with an earlier peer left behind: both
  // sessions, every packet before next_sent acknowledged, the next expected
  // sequence number, and credit totals of that peer. Called before the link
  // first comes up.
  task automatic resume_session(input logic [15:0] own, input logic [15:0] peer,
                                input logic [11:0] next_sent, input logic [11:0] expected);
    own_session = own;
    peer_session = peer;
    replay_buffer.delete();
    send_index = 0;
    next_sequence = next_sent;
    expected_sequence = expected;

    // totals of the earlier peer's limits and of our own use
    tx_used_ph = 8'h3C;
    tx_used_pd = 12'h2A0;
    tx_used_nph = 8'hE7;
    tx_limit_ph = tx_used_ph + 8'd16;
    tx_limit_pd = tx_used_pd + 12'd224;
    tx_limit_nph = tx_used_nph + 8'd4;
    rx_used_ph = 8'h81;
    rx_used_pd = 12'h9C4;
    rx_used_nph = 8'h2D;
    rx_freed_ph = rx_used_ph;
    rx_freed_pd = rx_used_pd;
    rx_freed_nph = rx_used_nph;
    sent_limit_ph = current_limit_ph();
    sent_limit_pd = current_limit_pd();
    sent_limit_nph = current_limit_nph();
  endtask

  // A read sent to the earlier peer and acknowledged, whose completion is
  // still due. It waits under its tag like a read of read_bytes.
  task automatic held_read(input logic [7:0] tag, input longint unsigned address, input int length,
                           output logic [7:0] status);
    read_request     request;
    longint unsigned deadline;

    request  = new;
    deadline = $time + longint'(REQUEST_TIMEOUT_NS) * 1000;
    request.address = address;
    request.length = length;
    request.status = CPL_GOOD;
    outstanding[tag] = request;
    while (!request.done && $time < deadline) @(column_tick);
    if (!request.done) begin
      if (outstanding.exists(tag) && outstanding[tag] == request) outstanding.delete(tag);
      warning($sformatf("held read of 0x%0h not ended in time", address));
      status = REQUEST_TIMEOUT;
      return;
    end
    status = request.status;
  endtask

  task automatic plant_bad_ack();
    planted_acks++;
  endtask

  // Refuses that share of the peer's packets in sequence with a NAK, as if
  // their LCRC had failed
  task automatic set_nak_share(input int permille);
    nak_share_permille = permille;
  endtask

  task automatic clear_link_measures();
    ack_latency_max   = 0;
    ack_latency_count = 0;
    init_gap_max      = 0;
    init_gaps         = 0;
    refused_packets   = 0;
  endtask

  // Columns since the END of the oldest packet still unacknowledged, 0 when
  // none waits
  function automatic longint unsigned oldest_unacknowledged_columns();
    if (replay_buffer.size() == 0 || send_index == 0) return 0;
    return tx_column_count - sent_end_column[replay_buffer[0].sequence_number];
  endfunction

  task automatic set_posted_hold(input bit hold);
    hold_posted = hold;
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 5; i++) begin
      tx_columns[i] = 0;
      rx_columns[i] = 0;
    end
    tx_payload_bytes = 0;
    rx_payload_bytes = 0;
    host_write_log.delete();
  endtask

  task automatic wait_link_ready(input int timeout_ns, output bit ready);
    longint unsigned deadline = $time + longint'(timeout_ns) * 1000;
    while (!(link_up && exchange_complete && peer_spoke) && $time < deadline) @(column_tick);
    ready = link_up && exchange_complete && peer_spoke;
  endtask

  task automatic write_bytes(input longint unsigned address, input byte unsigned data [$],
                             input bit wait_ack = 1'b1);
    int              handles [$];
    int              offset = 0;
    int              chunk;
    longint unsigned deadline;
    link_packet      packet;

    // The simulator may keep locals of an automatic task between calls
    handles.delete();
    offset = 0;
    while (offset < data.size()) begin
      chunk = TX_MWR_BYTES - int'((address + longint'(offset)) % TX_MWR_BYTES);
      if (chunk > data.size() - offset) chunk = data.size() - offset;
      packet = new;
      packet.kind = TLP_MWR;
      packet.length = chunk;
      packet.address = address + longint'(offset);
      for (int i = 0; i < chunk; i++) packet.payload.push_back(data[offset + i]);
      packet.handle = next_handle++;
      handle_state[packet.handle] = 0;
      handles.push_back(packet.handle);
      request_queue.push_back(packet);
      offset += chunk;
    end

    last_write_ok = 1'b1;
    if (!wait_ack) return;
    deadline = $time + longint'(REQUEST_TIMEOUT_NS) * 1000;
    foreach (handles[i]) begin
      while (handle_state[handles[i]] == 0 && $time < deadline) @(column_tick);
      if (handle_state[handles[i]] == 0) warning($sformatf("write to 0x%0h not acknowledged in time", address));
      if (handle_state[handles[i]] != 1) last_write_ok = 1'b0;
      handle_state.delete(handles[i]);
    end
  endtask

  task automatic read_bytes(input longint unsigned address, input int length,
                            output byte unsigned data [$], output logic [7:0] status);
    read_request     request;
    link_packet      packet;
    int              tag;
    longint unsigned deadline;

    request  = new;
    packet   = new;
    tag      = -1;
    deadline = $time + longint'(REQUEST_TIMEOUT_NS) * 1000;
    data.delete();

    while (tag < 0) begin
      for (int candidate = 0; candidate < 256; candidate++)
        if (!outstanding.exists(candidate)) begin
          tag = candidate;
          break;
        end
      if (tag < 0) @(column_tick);
    end
    request.address = address;
    request.length = length;
    request.status = CPL_GOOD;
    outstanding[tag] = request;

    packet.kind = TLP_MRD;
    packet.tag = 8'(tag);
    packet.length = length;
    packet.address = address;
    request_queue.push_back(packet);

    while (!request.done && $time < deadline) @(column_tick);
    if (!request.done) begin
      if (outstanding.exists(tag) && outstanding[tag] == request) outstanding.delete(tag);
      warning($sformatf("read of 0x%0h not completed in time", address));
      status = REQUEST_TIMEOUT;
      data.delete();
      return;
    end
    status = request.status;
    data = request.data;
  endtask

  task automatic reg_write(input longint unsigned address, input logic [63:0] value);
    byte unsigned data [$];
    // The simulator keeps this queue between calls, so it is emptied here
    data.delete();
    for (int i = 7; i >= 0; i--) data.push_back(value[8*i +: 8]);
    write_bytes(address, data, 1'b1);
  endtask

  task automatic reg_read(input longint unsigned address, output logic [63:0] value,
                          output logic [7:0] status);
    byte unsigned data [$];
    data.delete();
    read_bytes(address, 8, data, status);
    value = '0;
    if (data.size() == 8) foreach (data[i]) value = {value[55:0], data[i]};
  endtask

  // ==========================================================================
  // Host memory access for the testbench
  // ==========================================================================
  function automatic void mem_write(longint unsigned address, byte unsigned data [$]);
    foreach (data[i]) host_memory[address + longint'(i)] = data[i];
  endfunction

  function automatic byte unsigned mem_byte(longint unsigned address);
    return host_memory.exists(address) ? host_memory[address] : 8'h00;
  endfunction

  function automatic logic [63:0] mem_word(longint unsigned address);
    logic [63:0] value = '0;
    for (int i = 0; i < 8; i++) value = {value[55:0], mem_byte(address + longint'(i))};
    return value;
  endfunction

endmodule
