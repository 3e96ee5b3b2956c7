// ============================================================================
// reg_target_stub.sv : register target stand-in for the table_ctrl test
// ============================================================================

`timescale 1ns/1ps

// Takes a request after a random wait and answers two cycles later. A read
// returns the target number in bits 63:56 and the address in bits 31:0.
// Handshakes are sampled on the falling edge, outputs change just after the
// rising edge.
module reg_target_stub
  import ie_pkg::*;
#(
  parameter logic [7:0] NUMBER = 8'd0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_valid,
  output logic        req_ready,
  input  reg_req_t    req,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output reg_rsp_t    rsp,

  output int          write_count,
  output logic [31:0] last_write_addr,
  output logic [63:0] last_write_data
);

  int delay;

  initial begin
    write_count = 0;
    req_ready   = 1'b0;
    rsp_valid   = 1'b0;
    rsp         = '0;
    delay       = -1;
  end

  always @(negedge clk) begin
    bit taken;
    bit accepted;
    taken    = rsp_valid && rsp_ready;
    accepted = req_valid && req_ready;
    @(posedge clk);
    #1;
    if (rst) begin
      req_ready = 1'b0;
      rsp_valid = 1'b0;
      delay     = -1;
    end else begin
      if (taken)
        rsp_valid = 1'b0;

      if (accepted) begin
        if (req.write) begin
          write_count++;
          last_write_addr = req.addr;
          last_write_data = req.wdata;
          rsp.rdata       = '0;
        end else begin
          rsp.rdata = {NUMBER, 24'd0, req.addr};
        end
        rsp.status = REG_OK;
        delay      = 2;
      end

      if (delay == 0)
        rsp_valid = 1'b1;
      if (delay >= 0)
        delay--;

      req_ready = !rsp_valid && delay < 0 && !accepted && ($urandom_range(0, 1) == 1);
    end
  end

endmodule
