// ============================================================================
// mdio_master.sv : clause 22 MDIO read and write frames
// ============================================================================

module mdio_master #(
  parameter int HALF_CYCLES = 15
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic        done,
  output logic [15:0] rdata,

  // pins
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;

  // A read frame hands the line to the PHY after the register address
  localparam int READ_DRIVEN = 46;

  logic [FRAME_BITS-1:0]        frame;
  logic [$clog2(FRAME_BITS):0]  bit_count;
  logic [$clog2(HALF_CYCLES):0] timer;
  logic                         reading;
  logic                         high_phase;
  logic                         mdio_in_q;

  always_ff @(posedge clk)
    mdio_in_q <= mdio_in;

  // Each bit is a low MDC phase, at whose start MDIO changes, then a high
  // phase, at whose start the bit is sampled.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      rdata      <= '0;
      mdc        <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
      frame      <= '0;
      bit_count  <= '0;
      timer      <= '0;
      reading    <= 1'b0;
      high_phase <= 1'b0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy       <= 1'b1;
          reading    <= read;
          frame      <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                         read ? 2'b11 : 2'b10, read ? 16'hFFFF : wdata};
          bit_count  <= '0;
          timer      <= '0;
          high_phase <= 1'b1;
        end
      end else if (timer != '0) begin
        timer <= timer - 1'b1;
      end else begin
        timer <= ($bits(timer))'(HALF_CYCLES - 1);
        if (high_phase) begin
          mdc        <= 1'b0;
          high_phase <= 1'b0;
          if (bit_count == ($bits(bit_count))'(FRAME_BITS)) begin
            busy       <= 1'b0;
            done       <= 1'b1;
            mdio_drive <= 1'b0;
            mdio_out   <= 1'b1;
          end else begin
            mdio_out   <= frame[FRAME_BITS-1];
            mdio_drive <= !reading || bit_count < ($bits(bit_count))'(READ_DRIVEN);
            frame      <= {frame[FRAME_BITS-2:0], 1'b1};
          end
        end else begin
          mdc        <= 1'b1;
          high_phase <= 1'b1;
          bit_count  <= bit_count + 1'b1;
          if (reading && bit_count >= ($bits(bit_count))'(FRAME_BITS - 16))
            rdata <= {rdata[14:0], mdio_in_q};
        end
      end
    end

endmodule
