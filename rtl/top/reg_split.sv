// ============================================================================
// reg_split.sv : register accesses to the ring block or the decoder
// ============================================================================

// One access is outstanding at a time, so answers stay in request order.
module reg_split
  import ie_pkg::*;
(
  input  logic     clk,
  input  logic     rst,

  input  logic     req_valid,
  output logic     req_ready,
  // The targets take the request bus itself, only the address decides here
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_req_t req,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic     rsp_valid,
  output reg_rsp_t rsp,

  output logic     ring_req_valid,
  input  logic     ring_req_ready,
  input  logic     ring_rsp_valid,
  input  reg_rsp_t ring_rsp,

  output logic     main_req_valid,
  input  logic     main_req_ready,
  input  logic     main_rsp_valid,
  input  reg_rsp_t main_rsp
);

  logic waiting;
  logic to_ring;

  assign to_ring        = req.addr >= REG_CPL_BASE && req.addr <= REG_CTRL_TAIL;
  assign ring_req_valid = req_valid && !waiting && to_ring;
  assign main_req_valid = req_valid && !waiting && !to_ring;
  assign req_ready      = !waiting && (to_ring ? ring_req_ready : main_req_ready);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      waiting <= 1'b0;
    else if (req_valid && req_ready)
      waiting <= 1'b1;
    else if (rsp_valid)
      waiting <= 1'b0;

  assign rsp_valid = ring_rsp_valid || main_rsp_valid;
  assign rsp       = ring_rsp_valid ? ring_rsp : main_rsp;

endmodule
