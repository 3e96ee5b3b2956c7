// ============================================================================
// skid_buffer.sv : registered valid, ready and data between units
// ============================================================================

// FULL_RATE 1 keeps two entries and passes one transfer per cycle. FULL_RATE
// 0 keeps one entry and passes one transfer every second cycle, without the
// data multiplexer. Both drive out_valid, out_data and in_ready from
// registers only. A flush drops every entry not marked keep, including one
// taken in the same cycle. SPLIT_ENABLE gives every slice of about 48 data
// bits its own copies of the flags behind its enables and select.
module skid_buffer #(
  parameter int WIDTH        = 8,
  parameter bit FULL_RATE    = 1'b1,
  parameter bit SPLIT_ENABLE = 1'b0
) (
  input  logic             clk,
  // also sampled by the simulation-only checks of the split copies
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst,
  /* verilator lint_on SYNCASYNCNET */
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

  localparam int COPIES = (WIDTH + 47) / 48;

  if (FULL_RATE && !SPLIT_ENABLE) begin : g_two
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
  end else if (FULL_RATE) begin : g_two_split
    logic             skid_valid;
    logic             skid_keep;
    logic             out_stays;
    logic             skid_stays;
    logic             out_free;
    logic             out_valid_next;
    logic             skid_valid_next;

    assign out_stays  = out_valid && !out_ready && (!flush || out_keep);
    assign skid_stays = skid_valid && (!flush || skid_keep);
    assign out_free   = !out_stays;

    always_comb
      if (out_free) begin
        out_valid_next  = skid_stays || in_stays;
        skid_valid_next = skid_stays && in_stays;
      end else begin
        out_valid_next  = out_valid;
        skid_valid_next = skid_stays || in_stays;
      end

    // kept apart from the slice copies, which synthesis would merge
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        out_valid  <= 1'b0;
        skid_valid <= 1'b0;
        in_ready   <= 1'b0;
      end else begin
        out_valid  <= out_valid_next;
        skid_valid <= skid_valid_next;
        in_ready   <= out_free ? !(skid_stays && in_stays) : !(skid_stays || in_stays);
      end

    always_ff @(posedge clk) begin
      if (out_free)
        out_keep <= skid_stays ? skid_keep : in_keep;
      if (!skid_valid || out_free)
        skid_keep <= in_keep;
    end

    // Each slice repeats the entry flags in its own registers, loaded with
    // the same next values, and forms its enables and select from them.
    for (genvar k = 0; k < COPIES; k++) begin : g_slice
      localparam int LOW  = k * WIDTH / COPIES;
      localparam int HIGH = (k + 1) * WIDTH / COPIES - 1;

      logic                out_valid_copy;
      logic                skid_valid_copy;
      logic                out_keep_copy;
      logic                skid_keep_copy;
      logic [HIGH:LOW]     skid_data;
      logic                slice_free;
      logic                slice_skid;

      (* keep *)
      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          out_valid_copy  <= 1'b0;
          skid_valid_copy <= 1'b0;
        end else begin
          out_valid_copy  <= out_valid_next;
          skid_valid_copy <= skid_valid_next;
        end

      assign slice_free = !(out_valid_copy && !out_ready && (!flush || out_keep_copy));
      assign slice_skid = skid_valid_copy && (!flush || skid_keep_copy);

      (* keep *)
      always_ff @(posedge clk) begin
        if (slice_free)
          out_keep_copy <= slice_skid ? skid_keep_copy : in_keep;
        if (!skid_valid_copy || slice_free)
          skid_keep_copy <= in_keep;
      end

      always_ff @(posedge clk) begin
        if (slice_free)
          out_data[HIGH:LOW] <= slice_skid ? skid_data : in_data[HIGH:LOW];
        if (!skid_valid_copy || slice_free)
          skid_data <= in_data[HIGH:LOW];
      end

`ifndef SYNTHESIS
      always_ff @(posedge clk)
        if (!rst && (out_valid_copy != out_valid || skid_valid_copy != skid_valid
                     || (out_valid && out_keep_copy != out_keep)
                     || (skid_valid && skid_keep_copy != skid_keep)))
          $error("skid_buffer: slice %0d flags differ from the entry flags", k);
`endif
    end
  end else if (!SPLIT_ENABLE) begin : g_one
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
  end else begin : g_one_split
    logic in_ready_next;

    assign in_ready_next = !(in_stays || (out_valid && !out_ready && (!flush || out_keep)));

    // kept apart from the slice copies, which synthesis would merge
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        out_valid <= 1'b0;
        in_ready  <= 1'b0;
      end else begin
        out_valid <= in_stays || (out_valid && !out_ready && (!flush || out_keep));
        in_ready  <= in_ready_next;
      end

    always_ff @(posedge clk)
      if (in_ready)
        out_keep <= in_keep;

    // Each slice of the data loads from its own copy of in_ready
    for (genvar k = 0; k < COPIES; k++) begin : g_slice
      localparam int LOW  = k * WIDTH / COPIES;
      localparam int HIGH = (k + 1) * WIDTH / COPIES - 1;

      logic empty;

      (* keep *)
      always_ff @(posedge clk or posedge rst)
        if (rst)
          empty <= 1'b0;
        else
          empty <= in_ready_next;

      always_ff @(posedge clk)
        if (empty)
          out_data[HIGH:LOW] <= in_data[HIGH:LOW];

`ifndef SYNTHESIS
      always_ff @(posedge clk)
        if (!rst && empty != in_ready)
          $error("skid_buffer: slice %0d load flag differs from in_ready", k);
`endif
    end
  end

endmodule
