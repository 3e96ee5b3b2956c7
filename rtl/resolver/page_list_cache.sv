// ============================================================================
// page_list_cache.sv : one page-list cache, entries and two tag copies
// ============================================================================

module page_list_cache (
  input  logic        clk,

  // lookup, data one cycle after the address
  input  logic [7:0]  lookup_line,
  input  logic [2:0]  lookup_word,
  output logic [19:0] lookup_tag,
  output logic [52:0] lookup_entry,

  // release sweep, data one cycle after the address
  input  logic [7:0]  sweep_line,
  output logic [19:0] sweep_tag,

  // tag write, both copies
  input  logic        tag_write,
  input  logic [7:0]  tag_write_line,
  input  logic [19:0] tag_write_data,

  // fill data
  input  logic        entry_write,
  input  logic [10:0] entry_write_addr,
  input  logic [52:0] entry_write_data
);

  // Tag word: valid, slot, line index bits 16:8. Entry: poison, page 63:12.
  cache_ram #(.WIDTH(20), .DEPTH(256)) lookup_tags (
    .clk          (clk),
    .write_enable (tag_write),
    .write_addr   (tag_write_line),
    .write_data   (tag_write_data),
    .read_addr    (lookup_line),
    .read_data    (lookup_tag)
  );

  cache_ram #(.WIDTH(20), .DEPTH(256)) sweep_tags (
    .clk          (clk),
    .write_enable (tag_write),
    .write_addr   (tag_write_line),
    .write_data   (tag_write_data),
    .read_addr    (sweep_line),
    .read_data    (sweep_tag)
  );

  cache_ram #(.WIDTH(53), .DEPTH(2048)) entries (
    .clk          (clk),
    .write_enable (entry_write),
    .write_addr   (entry_write_addr),
    .write_data   (entry_write_data),
    .read_addr    ({lookup_line, lookup_word}),
    .read_data    (lookup_entry)
  );

endmodule
