// ============================================================================
// table_model.sv : in-order table queue model with ECC and delay
// ============================================================================

`timescale 1ns / 1ps

module table_model
  import ie_pkg::*;
  import ctx_tb_pkg::*;
(
  input  logic       clk,
  input  logic       req_valid,
  output logic       req_ready,
  input  table_req_t req,
  output logic       rsp_valid,
  output table_rsp_t rsp
);

  // ==========================================================================
  // Settings and counters
  // ==========================================================================
  int delay         = 6;      // cycles from acceptance to the first word
  int stall_percent = 0;      // chance of not ready per cycle
  bit hold          = 1'b0;   // not ready, as during an SDRAM initialization
  int reads         = 0;
  int writes        = 0;
  int corrected     = 0;
  int uncorrectable = 0;

  // Stored codewords: data in 63:0, check bits in 71:64
  logic [71:0] store [int];

  // ==========================================================================
  // Reads in flight, each word taken from the table when the read is
  // accepted, so a read never sees a later write
  // ==========================================================================
  typedef struct {
    longint      due;
    int          count;
    logic [3:0]  tag;
    logic [71:0] words [8];
    bit          lost;
  } read_t;

  read_t  pending [$];
  longint now = 0;
  int     served = 0;

  function automatic logic [71:0] codeword(input int word);
    if (store.exists(word))
      return store[word];
    return {secded_check(64'd0), 64'd0};
  endfunction

  task automatic write_word(input int word, input logic [63:0] data);
    store[word] = {secded_check(data), data};
  endtask

  function automatic logic [63:0] peek(input int word);
    logic [63:0] data;
    void'(secded_read(codeword(word)[63:0], codeword(word)[71:64], data));
    return data;
  endfunction

  task automatic flip(input int word, input int bit_index);
    logic [71:0] value = codeword(word);
    value[bit_index] = !value[bit_index];
    store[word] = value;
  endtask

  // Reads already accepted complete with an error, as after an SDRAM reset
  task automatic lose();
    foreach (pending[i])
      pending[i].lost = 1'b1;
  endtask

  always @(posedge clk)
    req_ready <= !hold && ($urandom_range(99) >= stall_percent);

  initial begin
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp       = '0;
  end

  always @(posedge clk) begin
    now++;

    // Accept
    if (req_valid && req_ready) begin
      if (req.write) begin
        write_word(int'(req.word), req.wdata);
        writes++;
      end else begin
        read_t entry;
        entry.due   = now + longint'(delay);
        entry.count = req.count == 0 ? 1 : int'(req.count);
        entry.tag   = req.tag;
        entry.lost  = 1'b0;
        for (int i = 0; i < entry.count; i++)
          entry.words[i] = codeword(int'(req.word) + i);
        pending.push_back(entry);
        reads++;
      end
    end

    // Serve one word per cycle
    rsp_valid <= 1'b0;
    if (pending.size() != 0 && pending[0].due <= now) begin
      logic [63:0]  data;
      word_status_e status;
      status = secded_read(pending[0].words[served][63:0], pending[0].words[served][71:64], data);
      if (pending[0].lost) begin
        data   = '0;
        status = WORD_UNCORRECTABLE;
      end else if (status == WORD_CORRECTED)
        corrected++;
      else if (status == WORD_UNCORRECTABLE)
        uncorrectable++;
      rsp_valid     <= 1'b1;
      rsp.data      <= data;
      rsp.ecc_error <= status == WORD_UNCORRECTABLE;
      rsp.last      <= served == pending[0].count - 1;
      rsp.tag       <= pending[0].tag;
      served++;
      if (served == pending[0].count) begin
        served = 0;
        void'(pending.pop_front());
      end
    end
  end

endmodule
