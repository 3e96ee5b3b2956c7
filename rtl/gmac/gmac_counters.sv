// ============================================================================
// gmac_counters.sv : MAC frame counters and their register target
// ============================================================================

// Each port clock domain keeps 4-bit Gray-coded event counts, which are
// synchronized here and added as differences. A source reset clears its
// counts, so differences are ignored while the reset is seen and for a few
// cycles after, and the counts pass one stage more than the reset flag.
module gmac_counters
  import ie_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_rst,
  input  logic        tx_rst,

  input  logic [15:0] rx_gray,
  input  logic [11:0] tx_gray,
  input  logic        rx_cut_by_reset,

  input  logic        req_valid,
  output logic        req_ready,
  // Only the offset within the port block is decoded, and no register here
  // takes write data.
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_req_t    req,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output reg_rsp_t    rsp
);

  localparam int RX_EVENTS = 4;
  localparam int TX_EVENTS = 3;

  // A count steps at most once per port cycle, so it moves by at most three
  // between two core samples and its two low binary bits are enough
  function automatic logic [1:0] low_bits(input logic [3:0] gray);
    return {^gray[3:1], ^gray[3:0]};
  endfunction

  // ==========================================================================
  // Event crossing
  // ==========================================================================
  logic [15:0] rx_gray_sync;
  logic [11:0] tx_gray_sync;
  logic        rx_reset_seen;
  logic        tx_reset_seen;

  sync_bits #(.WIDTH(16)) u_rx_events (.clk (clk), .rst (rst), .in (rx_gray), .out (rx_gray_sync));
  sync_bits #(.WIDTH(12)) u_tx_events (.clk (clk), .rst (rst), .in (tx_gray), .out (tx_gray_sync));

  sync_bits #(.RESET_VALUE(1'b1)) u_rx_reset (.clk (clk), .rst (rst), .in (rx_rst), .out (rx_reset_seen));
  sync_bits #(.RESET_VALUE(1'b1)) u_tx_reset (.clk (clk), .rst (rst), .in (tx_rst), .out (tx_reset_seen));

  logic        rx_cut_seen;
  logic [2:0]  rx_settle;
  logic [2:0]  tx_settle;
  logic [7:0]  rx_stage;
  logic [7:0]  rx_now;
  logic [7:0]  rx_last;
  logic [5:0]  tx_stage;
  logic [5:0]  tx_now;
  logic [5:0]  tx_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_cut_seen <= 1'b0;
      rx_settle <= '1;
      tx_settle <= '1;
      rx_stage  <= '0;
      rx_now    <= '0;
      rx_last   <= '0;
      tx_stage  <= '0;
      tx_now    <= '0;
      tx_last   <= '0;
    end else begin
      rx_cut_seen <= rx_cut_by_reset;
      rx_settle <= rx_reset_seen ? '1 : rx_settle - 3'(rx_settle != '0);
      tx_settle <= tx_reset_seen ? '1 : tx_settle - 3'(tx_settle != '0);
      for (int e = 0; e < RX_EVENTS; e++)
        rx_stage[2*e +: 2] <= low_bits(rx_gray_sync[4*e +: 4]);
      for (int e = 0; e < TX_EVENTS; e++)
        tx_stage[2*e +: 2] <= low_bits(tx_gray_sync[4*e +: 4]);
      rx_now  <= rx_stage;
      tx_now  <= tx_stage;
      rx_last <= rx_now;
      tx_last <= tx_now;
    end

  // ==========================================================================
  // Per-counter totals between visits
  // ==========================================================================
  localparam int COUNTERS = 7;
  localparam int WORDS    = 10;

  // A counter is visited every ten cycles (133 ns), and a Gray count steps at
  // most once per port cycle, so at most 18 steps and one cut by reset arrive
  // between two visits. After a core reset a counter's first visit can come
  // 18 cycles after its total clears, but the settle count holds the
  // differences at zero for the first 9 of them.
  localparam int TOTAL_BITS = 5;

  logic [1:0]            rx_delta   [RX_EVENTS];
  logic [1:0]            tx_delta   [TX_EVENTS];
  logic [TOTAL_BITS-1:0] delta      [COUNTERS];
  logic [TOTAL_BITS-1:0] total      [COUNTERS];
  logic [TOTAL_BITS-1:0] next_total [COUNTERS];
  logic                  take       [COUNTERS];
  logic                  restart;

  always_comb begin
    for (int e = 0; e < RX_EVENTS; e++)
      rx_delta[e] = rx_settle != '0 ? 2'd0 : rx_now[2*e +: 2] - rx_last[2*e +: 2];
    for (int e = 0; e < TX_EVENTS; e++)
      tx_delta[e] = tx_settle != '0 ? 2'd0 : tx_now[2*e +: 2] - tx_last[2*e +: 2];
  end

  // Counter order follows the words, so each register's two words are
  // written in consecutive cycles
  assign delta[0] = TOTAL_BITS'(rx_delta[0]);
  assign delta[1] = TOTAL_BITS'(rx_delta[1]);
  assign delta[2] = TOTAL_BITS'(rx_delta[2]) + TOTAL_BITS'(rx_cut_seen);
  assign delta[3] = TOTAL_BITS'(tx_delta[2]);
  assign delta[4] = TOTAL_BITS'(rx_delta[3]);
  assign delta[5] = TOTAL_BITS'(tx_delta[0]);
  assign delta[6] = TOTAL_BITS'(tx_delta[1]);

  always_comb
    for (int c = 0; c < COUNTERS; c++)
      next_total[c] = total[c] + delta[c];

  // Totals clear synchronously, so that a visit's clear uses the flip-flop
  // reset and no logic. The sequencer holds its first slot throughout reset
  // and in the first cycle after it, when every difference is still zero.
  always_ff @(posedge clk)
    for (int c = 0; c < COUNTERS; c++)
      if (take[c] || restart)
        total[c] <= '0;
      else
        total[c] <= next_total[c];

  // ==========================================================================
  // Read-modify-write sequencer
  // ==========================================================================
  // The counters are 32-bit words of one block RAM, read, added to and
  // written back one word per cycle in a fixed round of ten. Word map
  //   0 rx_frames low    1 rx_frames high   2 rx_errors   3 rx_cuts
  //   4 tx_pauses        5 rx_pauses        6 tx_frames low
  //   7 tx_frames high   8 tx_errors low    9 tx_errors high
  logic [3:0]  slot;
  logic        sweep;
  logic        low_word;
  logic [2:0]  counter;
  logic [3:0]  read_slot;
  logic        read_sweep;
  logic        read_started;
  logic [TOTAL_BITS-1:0] addend;
  logic [31:0] read_word;
  logic [32:0] sum;
  logic        write_enable;
  logic        write_live;
  logic [3:0]  write_slot;
  logic [31:0] write_word;

  always_comb begin
    low_word = 1'b1;
    counter  = '0;
    case (slot)
      4'd0:    counter = 3'd0;
      4'd2:    counter = 3'd1;
      4'd3:    counter = 3'd2;
      4'd4:    counter = 3'd3;
      4'd5:    counter = 3'd4;
      4'd6:    counter = 3'd5;
      4'd8:    counter = 3'd6;
      default: low_word = 1'b0;
    endcase
    for (int c = 0; c < COUNTERS; c++)
      take[c] = low_word && !sweep && counter == 3'(c);
    restart = sweep && slot == '0;
  end

  // The first round after reset writes zeros and takes no totals
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot         <= '0;
      sweep        <= 1'b1;
      read_slot    <= '0;
      read_sweep   <= 1'b1;
      read_started <= 1'b0;
      addend       <= '0;
      write_enable <= 1'b0;
      write_live   <= 1'b0;
      write_slot   <= '0;
    end else begin
      slot         <= slot == 4'(WORDS - 1) ? '0 : slot + 4'd1;
      sweep        <= sweep && slot != 4'(WORDS - 1);
      read_slot    <= slot;
      read_sweep   <= sweep;
      read_started <= 1'b1;
      addend       <= low_word ? next_total[counter] : TOTAL_BITS'(sum[32]);
      write_enable <= read_started;
      write_live   <= read_started && !read_sweep;
      write_slot   <= read_slot;
    end

  assign sum = {1'b0, read_word} + 33'(addend);

  always_ff @(posedge clk)
    write_word <= read_sweep ? '0 : sum[31:0];

  ram_sdp #(.WIDTH(32), .DEPTH(16)) u_memory (
    .write_clk    (clk),
    .write_enable (write_enable),
    .write_addr   (write_slot),
    .write_data   (write_word),
    .read_clk     (clk),
    .read_enable  (1'b1),
    .read_addr    (slot),
    .read_data    (read_word)
  );

  // ==========================================================================
  // Register target
  // ==========================================================================
  logic       pending;
  logic       low_taken;
  logic [2:0] wanted;
  logic [2:0] decoded;
  logic       known;

  always_comb begin
    known   = 1'b1;
    decoded = '0;
    case (req.addr[7:0])
      REG_PORT_MAC[7:0] + 8'h00: decoded = 3'd0;
      REG_PORT_MAC[7:0] + 8'h08: decoded = 3'd1;
      REG_PORT_MAC[7:0] + 8'h10: decoded = 3'd3;
      REG_PORT_MAC[7:0] + 8'h18: decoded = 3'd4;
      REG_PORT_MAC[7:0] + 8'h20: decoded = 3'd2;
      default:                   known   = 1'b0;
    endcase
  end

  assign req_ready = !pending && (!rsp_valid || rsp_ready);

  // The high word is always written in the cycle after the low word, so
  // taking it only after the low word keeps both halves from one round
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending   <= 1'b0;
      low_taken <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      low_taken <= pending && write_live && write_slot == {wanted, 1'b0};
      if (req_valid && req_ready) begin
        pending   <= !req.write && known;
        rsp_valid <= req.write || !known;
      end else if (low_taken) begin
        pending   <= 1'b0;
        rsp_valid <= 1'b1;
      end else if (rsp_ready)
        rsp_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (req_valid && req_ready) begin
      wanted     <= decoded;
      rsp.rdata  <= '0;
      rsp.status <= known ? REG_OK : REG_UNSUPPORTED;
    end else begin
      if (pending && write_live && write_slot == {wanted, 1'b0})
        rsp.rdata[31:0] <= write_word;
      if (low_taken)
        rsp.rdata[63:32] <= write_word;
    end

  // ==========================================================================
  // Lost-increment check
  // ==========================================================================
`ifndef SYNTHESIS
  // Reference counters take every difference in its own cycle. A visit must
  // write exactly the reference value that its total was taken against.
  logic [63:0] reference [COUNTERS];
  logic [63:0] expected  [COUNTERS];

  function automatic logic [2:0] word_counter(input logic [3:0] word);
    case (word)
      4'd0, 4'd1: return 3'd0;
      4'd2:       return 3'd1;
      4'd3:       return 3'd2;
      4'd4:       return 3'd3;
      4'd5:       return 3'd4;
      4'd6, 4'd7: return 3'd5;
      default:    return 3'd6;
    endcase
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int c = 0; c < COUNTERS; c++)
        reference[c] <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        reference[c] <= reference[c] + 64'(delta[c]);
        if (take[c])
          expected[c] <= reference[c] + 64'(delta[c]);
      end
    end

  always_ff @(posedge clk)
    if (!rst && write_live) begin
      logic [63:0] value;
      value = expected[word_counter(write_slot)];
      if (write_word != (write_slot inside {4'd1, 4'd7, 4'd9} ? value[63:32] : value[31:0]))
        $error("gmac_counters: word %0d written as 0x%h, reference 0x%h", write_slot,
               write_word, value);
    end
`endif

endmodule
