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

  // One slot stays empty, so a full ring is told apart from an empty one.
  // Whether each ring is full is kept in a register, formed for the head
  // that the grant of the cycle leaves, so a grant waits on no pointer sum.
  // A ring register write can move the head, the tail or the size, so the
  // cycle after any write grants nothing while the flag is formed again.
  logic [11:0] cpl_after;
  logic [7:0]  ctrl_after;
  logic        cpl_full_held;
  logic        ctrl_full_held;
  logic        ring_written;

  assign cpl_after  = (cpl_head + 12'd2) & cpl_mask;
  assign ctrl_after = (ctrl_head + 8'd2) & ctrl_mask;
  assign cpl_full   = cpl_full_held || ring_written;
  assign ctrl_full  = ctrl_full_held || ring_written;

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

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cpl_full_held  <= 1'b0;
      ctrl_full_held <= 1'b0;
    end else begin
      cpl_full_held  <= (entry_grant != '0)   ? cpl_after == cpl_tail   : cpl_next == cpl_tail;
      ctrl_full_held <= (control_grant != '0) ? ctrl_after == ctrl_tail : ctrl_next == ctrl_tail;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && !ring_written &&
        (cpl_full_held != (cpl_next == cpl_tail) || ctrl_full_held != (ctrl_next == ctrl_tail)))
      $error("cpl_ring: registered full flags differ from the pointers");
`endif

  // ==========================================================================
  // Register access copy and decode
  // ==========================================================================
  // An access is copied beside the ring block, decoded from the copy in the
  // next cycle and carried out from the decoded code in the one after. The
  // request then lands in registers and reaches the pointers through no
  // address compare, at two cycles more per ring register access.
  reg_req_t   access;
  logic       access_copied;
  logic       access_decoded;
  logic       access_act;
  logic [3:0] access_code;
  logic [3:0] cpl_size_clamped;
  logic [3:0] ctrl_size_clamped;

  function automatic logic [3:0] register_code(input logic [31:0] addr);
    return (addr[31:7] == '0 && addr[2:0] == '0) ? addr[6:3] : 4'd0;
  endfunction

  function automatic logic [3:0] clamp(input logic [11:0] value, input logic [3:0] low,
                                       input logic [3:0] high);
    return value < 12'(low) ? low : value > 12'(high) ? high : value[3:0];
  endfunction

  assign reg_req_ready = !access_copied && !access_decoded;
  assign access_act    = access_decoded && (!reg_rsp_valid || reg_rsp_ready);

  always_ff @(posedge clk)
    if (reg_req_ready)
      access <= reg_req;

  always_ff @(posedge clk)
    if (access_copied) begin
      access_code       <= register_code(access.addr);
      cpl_size_clamped  <= clamp(access.wdata[11:0], 4'd4, 4'd12);
      ctrl_size_clamped <= clamp(access.wdata[11:0], 4'd1, 4'd8);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (access_decoded &&
        (access_code != register_code(access.addr) ||
         cpl_size_clamped != clamp(access.wdata[11:0], 4'd4, 4'd12) ||
         ctrl_size_clamped != clamp(access.wdata[11:0], 4'd1, 4'd8)))
      $error("cpl_ring: decoded access differs from its copy");
`endif

  // ==========================================================================
  // Register access and pointer updates
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cpl_base       <= '0;
      cpl_size       <= 4'd4;
      cpl_head       <= '0;
      cpl_tail       <= '0;
      cpl_phase      <= 1'b1;
      ctrl_base      <= '0;
      ctrl_size      <= 4'd1;
      ctrl_head      <= '0;
      ctrl_tail      <= '0;
      entry_last     <= 2'd3;
      control_last   <= 2'd3;
      access_copied  <= 1'b0;
      access_decoded <= 1'b0;
      ring_written   <= 1'b0;
      reg_rsp_valid  <= 1'b0;
      reg_rsp        <= '0;
    end else begin
      access_copied <= reg_req_valid && reg_req_ready;
      ring_written  <= access_act && access.write;
      if (access_copied)
        access_decoded <= 1'b1;
      else if (access_act)
        access_decoded <= 1'b0;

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

      if (access_act) begin
        reg_rsp_valid  <= 1'b1;
        reg_rsp.status <= REG_OK;
        reg_rsp.rdata  <= '0;
        case (access_code)
          REG_CPL_BASE[6:3]: begin
            reg_rsp.rdata <= {cpl_base, 12'd0};
            if (access.write) begin
              cpl_base  <= access.wdata[63:12];
              cpl_head  <= '0;
              cpl_tail  <= '0;
              cpl_phase <= 1'b1;
            end
          end
          REG_CPL_SIZE[6:3]: begin
            reg_rsp.rdata <= {60'd0, cpl_size};
            if (access.write) begin
              cpl_size  <= cpl_size_clamped;
              cpl_head  <= '0;
              cpl_tail  <= '0;
              cpl_phase <= 1'b1;
            end
          end
          REG_CPL_HEAD[6:3]:
            reg_rsp.rdata <= {52'd0, cpl_head};
          REG_CPL_TAIL[6:3]: begin
            reg_rsp.rdata <= {52'd0, cpl_tail};
            if (access.write)
              cpl_tail <= access.wdata[11:0] & cpl_mask;
          end
          REG_CTRL_BASE[6:3]: begin
            reg_rsp.rdata <= {ctrl_base, 11'd0};
            if (access.write) begin
              ctrl_base <= {access.wdata[63:12], 1'b0};
              ctrl_head <= '0;
              ctrl_tail <= '0;
            end
          end
          REG_CTRL_SIZE[6:3]: begin
            reg_rsp.rdata <= {60'd0, ctrl_size};
            if (access.write) begin
              ctrl_size <= ctrl_size_clamped;
              ctrl_head <= '0;
              ctrl_tail <= '0;
            end
          end
          REG_CTRL_HEAD[6:3]:
            reg_rsp.rdata <= {56'd0, ctrl_head};
          REG_CTRL_TAIL[6:3]: begin
            reg_rsp.rdata <= {56'd0, ctrl_tail};
            if (access.write)
              ctrl_tail <= access.wdata[7:0] & ctrl_mask;
          end
          default:
            reg_rsp.status <= REG_UNSUPPORTED;
        endcase
      end
    end

endmodule
