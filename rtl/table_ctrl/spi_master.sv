// ============================================================================
// spi_master.sv : SPI mode 0 byte engine for the configuration flash
// ============================================================================

module spi_master #(
  parameter int HALF_CYCLES = 2,
  parameter int GAP_CYCLES  = 8
) (
  input  logic        clk,
  input  logic        rst,

  // command
  input  logic        start,
  input  logic [7:0]  opcode,
  input  logic        with_address,
  input  logic [23:0] address,
  input  logic [8:0]  data_count,
  input  logic        data_read,
  output logic        busy,
  output logic        done,

  // data bytes
  output logic [8:0]  next_index,
  input  logic [7:0]  tx_data,
  output logic        rx_valid,
  output logic [8:0]  rx_index,
  output logic [7:0]  rx_data,

  // pins
  output logic        sck,
  output logic        cs_n,
  output logic        mosi,
  input  logic        miso
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_SELECT,
    S_SHIFT,
    S_DESELECT,
    S_GAP
  } state_e;

  state_e      state;
  logic [$clog2(HALF_CYCLES + GAP_CYCLES)-1:0] timer;
  logic [6:0]  shift_out;
  logic [6:0]  shift_in;
  logic [2:0]  bit_count;
  logic [9:0]  byte_number;
  logic [9:0]  total;
  logic [2:0]  header;
  logic        reading;
  logic [23:0] address_q;
  (* syn_useioff *) logic miso_q;
  (* syn_useioff *) logic mosi_q;
  (* syn_useioff *) logic cs_n_q;
  logic [7:0]  received;
  logic [9:0]  following;
  logic [7:0]  following_byte;

  assign received  = {shift_in[6:0], miso_q};
  assign following = byte_number + 1'b1;

  always_comb begin
    next_index = 9'(following - 10'(header));
    case (following)
      10'd1:   following_byte = address_q[23:16];
      10'd2:   following_byte = address_q[15:8];
      10'd3:   following_byte = address_q[7:0];
      default: following_byte = 8'h00;
    endcase
    if (following >= 10'(header))
      following_byte = reading ? 8'h00 : tx_data;
  end

  // MISO is registered once in its I/O cell; the sample is taken as SCK
  // falls, a full SCK phase after the flash drove the bit.
  always_ff @(posedge clk)
    miso_q <= miso;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= S_IDLE;
      timer       <= '0;
      sck         <= 1'b0;
      cs_n_q      <= 1'b1;
      mosi_q      <= 1'b0;
      shift_out   <= '0;
      shift_in    <= '0;
      bit_count   <= '0;
      byte_number <= '0;
      total       <= '0;
      header      <= '0;
      reading     <= 1'b0;
      address_q   <= '0;
      done        <= 1'b0;
      rx_valid    <= 1'b0;
      rx_index    <= '0;
      rx_data     <= '0;
    end else begin
      done     <= 1'b0;
      rx_valid <= 1'b0;

      if (timer != '0)
        timer <= timer - 1'b1;

      case (state)
        S_IDLE:
          if (start) begin
            header      <= with_address ? 3'd4 : 3'd1;
            total       <= (with_address ? 10'd4 : 10'd1) + 10'(data_count);
            reading     <= data_read;
            address_q   <= address;
            shift_out   <= opcode[6:0];
            mosi_q      <= opcode[7];
            byte_number <= '0;
            bit_count   <= '0;
            cs_n_q      <= 1'b0;
            timer       <= ($bits(timer))'(HALF_CYCLES - 1);
            state       <= S_SELECT;
          end

        S_SELECT:
          if (timer == '0) begin
            timer <= ($bits(timer))'(HALF_CYCLES - 1);
            state <= S_SHIFT;
          end

        S_SHIFT:
          if (timer == '0) begin
            timer <= ($bits(timer))'(HALF_CYCLES - 1);
            if (!sck) begin
              sck <= 1'b1;
            end else begin
              sck      <= 1'b0;
              shift_in <= received[6:0];
              if (bit_count == 3'd7) begin
                if (reading && byte_number >= 10'(header)) begin
                  rx_valid <= 1'b1;
                  rx_index <= 9'(byte_number - 10'(header));
                  rx_data  <= received;
                end
                if (following == total) begin
                  state <= S_DESELECT;
                end else begin
                  byte_number <= following;
                  shift_out   <= following_byte[6:0];
                  mosi_q      <= following_byte[7];
                end
              end else begin
                shift_out <= {shift_out[5:0], 1'b0};
                mosi_q    <= shift_out[6];
              end
              bit_count <= bit_count + 1'b1;
            end
          end

        S_DESELECT:
          if (timer == '0) begin
            cs_n_q <= 1'b1;
            timer  <= ($bits(timer))'(GAP_CYCLES - 1);
            state <= S_GAP;
          end

        S_GAP:
          if (timer == '0) begin
            done  <= 1'b1;
            state <= S_IDLE;
          end

        default:
          state <= S_IDLE;
      endcase
    end

  assign busy = state != S_IDLE;
  assign mosi = mosi_q;
  assign cs_n = cs_n_q;

endmodule
