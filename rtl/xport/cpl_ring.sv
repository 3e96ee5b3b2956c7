// ============================================================================
// cpl_ring.sv : completion and control receive ring pointers
// ============================================================================

module cpl_ring
  import ie_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Ring registers
  input  reg_req_t         reg_req,
  input  logic             reg_req_valid,
  output logic             reg_req_ready,
  output reg_rsp_t         reg_rsp,
  output logic             reg_rsp_valid,
  input  logic             reg_rsp_ready,

  // Completion entries, one request line per port
  input  logic [PORTS-1:0] entry_request,
  output logic [PORTS-1:0] entry_grant,
  output logic [63:0]      entry_address,
  output logic             entry_phase,

  // Control receive ring slots
  input  logic [PORTS-1:0] control_request,
  output logic [PORTS-1:0] control_grant,
  output logic [63:0]      control_address,
  output logic [7:0]       control_index
);

  // ==========================================================================
  // Ring state
  // ==========================================================================
  logic [51:0] cpl_base;
  logic [3:0]  cpl_size;
  logic [11:0] cpl_head;
  logic [11:0] cpl_tail;
  logic        cpl_phase;
  logic [11:0] cpl_mask;
  logic [11:0] cpl_next;
  logic        cpl_full;

  logic [52:0] ctrl_base;
  logic [3:0]  ctrl_size;
  logic [7:0]  ctrl_head;
  logic [7:0]  ctrl_tail;
  logic [7:0]  ctrl_mask;
  logic [7:0]  ctrl_next;
  logic        ctrl_full;

  assign cpl_mask  = 12'((13'd1 << cpl_size) - 13'd1);
  assign cpl_next  = (cpl_head + 1'b1) & cpl_mask;
  assign ctrl_mask = 8'((9'd1 << ctrl_size) - 9'd1);
  assign ctrl_next = (ctrl_head + 1'b1) & ctrl_mask;

  // One slot stays empty, so a full ring is told apart from an empty one
  assign cpl_full  = cpl_next == cpl_tail;
  assign ctrl_full = ctrl_next == ctrl_tail;

  assign entry_address   = {cpl_base, 12'd0} + {48'd0, cpl_head, 4'd0};
  assign entry_phase     = cpl_phase;
  assign control_address = {ctrl_base, 11'd0} + {45'd0, ctrl_head, 11'd0};
  assign control_index   = ctrl_head;

  // ==========================================================================
  // Round-robin grants
  // ==========================================================================
  logic [1:0] entry_last;
  logic [1:0] control_last;

  function automatic logic [PORTS-1:0] pick(input logic [PORTS-1:0] request,
                                            input logic [1:0] last);
    logic [PORTS-1:0] grant;
    logic [1:0]       index;
    grant = '0;
    for (int i = PORTS; i >= 1; i--) begin
      index = last + 2'(i);
      if (request[index])
        grant = 4'b0001 << index;
    end
    return grant;
  endfunction

  assign entry_grant   = cpl_full  ? '0 : pick(entry_request, entry_last);
  assign control_grant = ctrl_full ? '0 : pick(control_request, control_last);

  // ==========================================================================
  // Register access and pointer updates
  // ==========================================================================
  logic        reg_take;
  logic [11:0] size_request;
  logic [3:0]  cpl_size_clamped;
  logic [3:0]  ctrl_size_clamped;

  assign reg_req_ready = !reg_rsp_valid || reg_rsp_ready;
  assign reg_take      = reg_req_valid && reg_req_ready;
  assign size_request  = reg_req.wdata[11:0];

  always_comb begin
    cpl_size_clamped  = size_request < 12'd4 ? 4'd4 : size_request > 12'd12 ? 4'd12
                      : size_request[3:0];
    ctrl_size_clamped = size_request < 12'd1 ? 4'd1 : size_request > 12'd8 ? 4'd8
                      : size_request[3:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cpl_base      <= '0;
      cpl_size      <= 4'd4;
      cpl_head      <= '0;
      cpl_tail      <= '0;
      cpl_phase     <= 1'b1;
      ctrl_base     <= '0;
      ctrl_size     <= 4'd1;
      ctrl_head     <= '0;
      ctrl_tail     <= '0;
      entry_last    <= 2'd3;
      control_last  <= 2'd3;
      reg_rsp_valid <= 1'b0;
      reg_rsp       <= '0;
    end else begin
      if (entry_grant != '0) begin
        cpl_head <= cpl_next;
        if (cpl_next == '0)
          cpl_phase <= ~cpl_phase;
        for (int p = 0; p < PORTS; p++)
          if (entry_grant[p])
            entry_last <= 2'(p);
      end

      if (control_grant != '0) begin
        ctrl_head <= ctrl_next;
        for (int p = 0; p < PORTS; p++)
          if (control_grant[p])
            control_last <= 2'(p);
      end

      if (reg_rsp_valid && reg_rsp_ready)
        reg_rsp_valid <= 1'b0;

      if (reg_take) begin
        reg_rsp_valid  <= 1'b1;
        reg_rsp.status <= REG_OK;
        reg_rsp.rdata  <= '0;
        case (reg_req.addr)
          REG_CPL_BASE: begin
            reg_rsp.rdata <= {cpl_base, 12'd0};
            if (reg_req.write) begin
              cpl_base  <= reg_req.wdata[63:12];
              cpl_head  <= '0;
              cpl_tail  <= '0;
              cpl_phase <= 1'b1;
            end
          end
          REG_CPL_SIZE: begin
            reg_rsp.rdata <= {60'd0, cpl_size};
            if (reg_req.write) begin
              cpl_size  <= cpl_size_clamped;
              cpl_head  <= '0;
              cpl_tail  <= '0;
              cpl_phase <= 1'b1;
            end
          end
          REG_CPL_HEAD:
            reg_rsp.rdata <= {52'd0, cpl_head};
          REG_CPL_TAIL: begin
            reg_rsp.rdata <= {52'd0, cpl_tail};
            if (reg_req.write)
              cpl_tail <= reg_req.wdata[11:0] & cpl_mask;
          end
          REG_CTRL_BASE: begin
            reg_rsp.rdata <= {ctrl_base, 11'd0};
            if (reg_req.write) begin
              ctrl_base <= {reg_req.wdata[63:12], 1'b0};
              ctrl_head <= '0;
              ctrl_tail <= '0;
            end
          end
          REG_CTRL_SIZE: begin
            reg_rsp.rdata <= {60'd0, ctrl_size};
            if (reg_req.write) begin
              ctrl_size <= ctrl_size_clamped;
              ctrl_head <= '0;
              ctrl_tail <= '0;
            end
          end
          REG_CTRL_HEAD:
            reg_rsp.rdata <= {56'd0, ctrl_head};
          REG_CTRL_TAIL: begin
            reg_rsp.rdata <= {56'd0, ctrl_tail};
            if (reg_req.write)
              ctrl_tail <= reg_req.wdata[7:0] & ctrl_mask;
          end
          default:
            reg_rsp.status <= REG_UNSUPPORTED;
        endcase
      end
    end

endmodule
