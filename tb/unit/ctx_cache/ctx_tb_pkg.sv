// ============================================================================
// ctx_tb_pkg.sv : SECDED and context utilities for the context cache test
// ============================================================================

package ctx_tb_pkg;
  import ie_pkg::*;

  // ==========================================================================
  // SECDED of a table word, from the specification's code definition
  // ==========================================================================
  typedef enum int { WORD_CLEAN, WORD_CORRECTED, WORD_UNCORRECTABLE } word_status_e;

  // Codeword position of data bit k: the (k+1)-th position from 3 up that is
  // not a power of two
  function automatic logic [63:0][6:0] data_positions();
    logic [63:0][6:0] positions = '0;
    int               k         = 0;
    for (int position = 3; position < 72; position++)
      if ((position & (position - 1)) != 0) begin
        positions[k] = 7'(position);
        k++;
      end
    return positions;
  endfunction

  localparam logic [63:0][6:0] POSITIONS = data_positions();

  function automatic logic [6:0][63:0] check_masks();
    logic [6:0][63:0] masks = '0;
    for (int j = 0; j < 7; j++)
      for (int k = 0; k < 64; k++)
        masks[j][k] = POSITIONS[k][j];
    return masks;
  endfunction

  localparam logic [6:0][63:0] MASKS = check_masks();

  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 7; j++)
      check[j] = ^(data & MASKS[j]);
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  function automatic word_status_e secded_read(input  logic [63:0] stored_data,
                                               input  logic [7:0]  stored_check,
                                               output logic [63:0] data);
    logic [6:0] syndrome;
    logic       odd;
    syndrome = secded_check(stored_data)[6:0] ^ stored_check[6:0];
    odd      = ^{stored_data, stored_check};
    data     = stored_data;
    if (!odd)
      return syndrome == 0 ? WORD_CLEAN : WORD_UNCORRECTABLE;
    if (syndrome == 0 || (syndrome & (syndrome - 1)) == 0)
      return WORD_CORRECTED;
    for (int k = 0; k < 64; k++)
      if (POSITIONS[k] == syndrome) begin
        data[k] = !data[k];
        return WORD_CORRECTED;
      end
    return WORD_UNCORRECTABLE;
  endfunction

  // ==========================================================================
  // Contexts
  // ==========================================================================
  function automatic logic [63:0] context_word(input context_t fields, input int word);
    logic [255:0] flat = fields;
    return flat[64 * word +: 64];
  endfunction

  function automatic context_t good_context(input int port, input logic direction,
                                            input int seed);
    context_t fields  = '0;
    fields.valid        = 1'b1;
    fields.direction    = direction;
    fields.port         = 2'(port);
    fields.block_size   = seed[0];
    fields.check_guard  = 1'b1;
    fields.check_app    = seed[1];
    fields.check_ref    = 1'b1;
    fields.out_action   = ACTION_INSERT;
    fields.peer         = 5'(seed);
    fields.app_tag      = 16'(seed * 7 + 3);
    fields.app_mask     = 16'hFFFF;
    fields.ref_seed_in  = 32'(seed * 1000 + 1);
    fields.ref_seed_out = 32'(seed * 1000 + 2);
    fields.length       = 32'(seed % 100 + 1);
    fields.data_offset  = 12'(8 * (seed % 512));
    fields.data_list    = 24'(24'h40000 + seed * 16);
    fields.md_offset    = 12'(8 * (seed % 511));
    fields.md_list      = 24'(24'h80000 + seed * 16);
    return fields;
  endfunction

  function automatic int set_of(input int context_id);
    return context_id % CTX_SETS;
  endfunction

endpackage
