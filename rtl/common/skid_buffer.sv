// ============================================================================
// skid_buffer.sv : registered valid, ready and data between units
// ============================================================================

// FULL_RATE 1 keeps two entries and passes one transfer per cycle. FULL_RATE
// 0 keeps one entry and passes one transfer every second cycle, without the
// data multiplexer. Both drive out_valid, out_data and in_ready from
// registers only. A flush drops every entry not marked keep, including one
// taken in the same cycle.
module skid_buffer #(
  parameter int WIDTH     = 8,
  parameter bit FULL_RATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_keep,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic out_keep;
  logic in_take;
  logic in_stays;

  assign in_take  = in_valid && in_ready;
  assign in_stays = in_take && (!flush || in_keep);

  if (FULL_RATE) begin : g_two
    logic             skid_valid;
    logic             skid_keep;
    logic [WIDTH-1:0] skid_data;
    logic             out_stays;
    logic             skid_stays;
    logic             out_free;

    assign out_stays  = out_valid && !out_ready && (!flush || out_keep);
    assign skid_stays = skid_valid && (!flush || skid_keep);
    assign out_free   = !out_stays;

    // Ready is low only while the skid entry is held
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
        in_ready   <= 1'b0;
      end else begin
        if (out_free) begin
          out_valid  <= skid_stays || in_stays;
          skid_valid <= skid_stays && in_stays;
        end else
          skid_valid <= skid_stays || in_stays;
        in_ready <= out_free ? !(skid_stays && in_stays) : !(skid_stays || in_stays);
      end

    // The data registers load whenever their entry is free to take a value,
    // whatever in_valid is, so that in_valid reaches no enable of a data
    // register. An entry left invalid holds a value nobody reads.
    always_ff @(posedge clk) begin
      if (out_free) begin
        out_data <= skid_stays ? skid_data : in_data;
        out_keep <= skid_stays ? skid_keep : in_keep;
      end

      if (!skid_valid || out_free) begin
        skid_data <= in_data;
        skid_keep <= in_keep;
      end
    end
  end else begin : g_one
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        out_valid <= 1'b0;
        in_ready  <= 1'b0;
      end else begin
        out_valid <= in_stays || (out_valid && !out_ready && (!flush || out_keep));
        in_ready  <= !(in_stays || (out_valid && !out_ready && (!flush || out_keep)));
      end

    // in_ready is high exactly while the entry is empty, so the data
    // register loads then, whatever in_valid is
    always_ff @(posedge clk)
      if (in_ready) begin
        out_data <= in_data;
        out_keep <= in_keep;
      end
  end

endmodule
