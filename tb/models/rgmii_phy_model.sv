// ============================================================================
// rgmii_phy_model.sv : RGMII PHY model with its own drifting clock
// ============================================================================

`timescale 1ns / 1ps

// Data changes on the PHY's internal clock edges and RXC follows RX_DELAY
// later, as from a PHY with its receive clock delay turned on.
module rgmii_phy_model #(
  parameter real PPM         = 0.0,
  parameter real START_PHASE = 0.0,
  parameter real RX_DELAY    = 2.0
) (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  localparam int FCS_GOOD     = 0;
  localparam int FCS_INVERTED = 1;
  localparam int FCS_BAD      = 2;

  // ==========================================================================
  // CRC-32
  // ==========================================================================
  function automatic logic [31:0] crc32(input logic [7:0] data[$]);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hEDB8_8320 : 32'h0);
    return crc;
  endfunction

  // ==========================================================================
  // Receive direction, toward the MAC
  // ==========================================================================
  real        half_period;
  logic [7:0] symbol_byte[$];
  logic       symbol_dv[$];
  logic       symbol_er[$];

  // RXC held low, as from a PHY without link; no symbol is sent meanwhile
  bit         rxc_stopped = 1'b0;

  initial begin
    half_period  = 4.0 / (1.0 + PPM * 1.0e-6);
    rgmii_rxc    = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
  end

  // Edges are placed on absolute times, so the ppm offset does not round away
  initial begin : data_driver
    longint     k = 0;
    logic [7:0] value = 8'h00;
    logic       dv = 1'b0;
    logic       er = 1'b0;
    forever begin
      #(START_PHASE + k * half_period - $realtime);
      if (k % 2 == 0) begin
        value = 8'h00;
        dv    = 1'b0;
        er    = 1'b0;
        if (symbol_byte.size() != 0 && !rxc_stopped) begin
          value = symbol_byte.pop_front();
          dv    = symbol_dv.pop_front();
          er    = symbol_er.pop_front();
        end
        rgmii_rx_ctl = dv;
        rgmii_rxd    = value[3:0];
      end else begin
        rgmii_rx_ctl = dv ^ er;
        rgmii_rxd    = value[7:4];
      end
      k++;
    end
  end

  initial begin : clock_driver
    longint k = 0;
    forever begin
      #(START_PHASE + RX_DELAY + k * half_period - $realtime);
      rgmii_rxc = k % 2 == 0 && !rxc_stopped;
      k++;
    end
  end

  function automatic void put_symbol(input logic [7:0] value, input logic dv, input logic er);
    symbol_byte.push_back(value);
    symbol_dv.push_back(dv);
    symbol_er.push_back(er);
  endfunction

  // Frame from DA to the end of its payload, FCS added here
  task automatic queue_frame(input logic [7:0] frame[$], input int gap = 12,
                             input bit bad_fcs = 1'b0, input int error_at = -1,
                             input int preamble = 7);
    logic [31:0] fcs;
    for (int i = 0; i < gap; i++)
      put_symbol(8'h00, 1'b0, 1'b0);
    for (int i = 0; i < preamble; i++)
      put_symbol(8'h55, 1'b1, 1'b0);
    put_symbol(8'hD5, 1'b1, 1'b0);
    foreach (frame[i])
      put_symbol(frame[i], 1'b1, i == error_at);
    fcs = ~crc32(frame);
    if (bad_fcs)
      fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++)
      put_symbol(fcs[8*i +: 8], 1'b1, 1'b0);
  endtask

  task automatic wait_sent();
    while (symbol_byte.size() != 0)
      @(posedge rgmii_rxc);
    repeat (2) @(posedge rgmii_rxc);
  endtask

  task automatic send_frame(input logic [7:0] frame[$], input int gap = 12,
                            input bit bad_fcs = 1'b0, input int error_at = -1);
    queue_frame(frame, gap, bad_fcs, error_at);
    wait_sent();
  endtask

  function automatic int pending_symbols();
    return symbol_byte.size();
  endfunction

  // ==========================================================================
  // Transmit direction, from the MAC
  // ==========================================================================
  // Captured frames wait here, oldest first, until get_frame takes them
  logic [7:0] captured_data[$];
  int         captured_length[$];
  int         captured_fcs[$];
  bit         captured_preamble_ok[$];
  int         captured_gap[$];
  realtime    captured_start[$];
  realtime    captured_end[$];
  int         captured_errors = 0;

  logic [7:0] wire_bytes[$];
  logic       rise_en;
  logic [3:0] rise_data;
  int         idle_bytes = 1000;
  realtime    frame_start;

  always @(posedge rgmii_txc) begin
    rise_en   = rgmii_tx_ctl;
    rise_data = rgmii_txd;
  end

  always @(negedge rgmii_txc) begin
    if (rise_en != rgmii_tx_ctl)
      captured_errors++;
    if (rise_en) begin
      if (wire_bytes.size() == 0)
        frame_start = $realtime;
      wire_bytes.push_back({rgmii_txd, rise_data});
    end else if (wire_bytes.size() != 0) begin
      finish_frame();
      idle_bytes = 1;
    end else
      idle_bytes++;
  end

  function automatic void finish_frame();
    logic [7:0]  payload[$];
    logic [31:0] fcs;
    logic [31:0] crc;
    bit          preamble_ok = wire_bytes.size() >= 12;
    for (int i = 0; i < 8 && i < wire_bytes.size(); i++)
      if (wire_bytes[i] != (i == 7 ? 8'hD5 : 8'h55))
        preamble_ok = 1'b0;
    if (wire_bytes.size() >= 12) begin
      for (int i = 8; i < wire_bytes.size() - 4; i++)
        payload.push_back(wire_bytes[i]);
      for (int i = 0; i < 4; i++)
        fcs[8*i +: 8] = wire_bytes[wire_bytes.size() - 4 + i];
    end
    crc = crc32(payload);
    foreach (payload[i])
      captured_data.push_back(payload[i]);
    captured_length.push_back(payload.size());
    captured_fcs.push_back(fcs == ~crc ? FCS_GOOD : fcs == crc ? FCS_INVERTED : FCS_BAD);
    captured_preamble_ok.push_back(preamble_ok);
    captured_gap.push_back(idle_bytes);
    captured_start.push_back(frame_start);
    captured_end.push_back($realtime);
    wire_bytes.delete();
  endfunction

  function automatic int captured_frames();
    return captured_length.size();
  endfunction

  function automatic bit receiving();
    return wire_bytes.size() != 0;
  endfunction

  // Oldest captured frame: payload without FCS, FCS kind, idle bytes before
  // it, and its first and last byte times
  task automatic get_frame(output logic [7:0] frame[$], output int fcs_kind,
                           output int gap, output realtime start_time,
                           output realtime end_time, output bit preamble_ok);
    int length;
    wait (captured_length.size() != 0);
    length = captured_length.pop_front();
    frame.delete();
    for (int i = 0; i < length; i++)
      frame.push_back(captured_data.pop_front());
    fcs_kind    = captured_fcs.pop_front();
    gap         = captured_gap.pop_front();
    start_time  = captured_start.pop_front();
    end_time    = captured_end.pop_front();
    preamble_ok = captured_preamble_ok.pop_front();
  endtask

endmodule
