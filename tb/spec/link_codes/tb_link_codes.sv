// ============================================================================
// tb_link_codes.sv : link 8b/10b coder, LCRC and control word CRC
// ============================================================================
`timescale 1ns / 1ps

module tb_link_codes;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic [7:0]  encode_data;
  logic        encode_k;
  logic [17:0] prepared;
  logic [17:0] finish_prepared;
  logic        rd_in;
  logic [9:0]  code;
  logic        rd_out;

  link_encoder encoder (
    .data            (encode_data),
    .k               (encode_k),
    .prepared        (prepared),
    .finish_prepared (finish_prepared),
    .rd_in           (rd_in),
    .code            (code),
    .rd_out          (rd_out)
  );

  logic [9:0] decode_code;
  logic [7:0] decode_data;
  logic       decode_k;

  link_decoder decoder (
    .code (decode_code),
    .data (decode_data),
    .k    (decode_k)
  );

  logic [31:0] crc_state;
  logic [95:0] crc_data;
  logic [31:0] crc_next [5];
  localparam int CRC_BYTES [5] = '{1, 2, 4, 8, 12};

  link_crc32 #(.WIDTH(8))  crc8  (.state(crc_state), .data(crc_data[7:0]),  .next(crc_next[0]));
  link_crc32 #(.WIDTH(16)) crc16 (.state(crc_state), .data(crc_data[15:0]), .next(crc_next[1]));
  link_crc32 #(.WIDTH(32)) crc32 (.state(crc_state), .data(crc_data[31:0]), .next(crc_next[2]));
  link_crc32               crc64 (.state(crc_state), .data(crc_data[63:0]), .next(crc_next[3]));
  link_crc32 #(.WIDTH(96)) crc96 (.state(crc_state), .data(crc_data),       .next(crc_next[4]));

  logic [71:0] word_content;
  logic [15:0] word_crc;

  link_crc16 control_crc (
    .data (word_content),
    .crc  (word_crc)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed  = 0;
  int failed  = 0;
  int reports = 0;
  int counts [string];

  function automatic void verdict(string group, bit good, string text);
    if (!counts.exists(group)) counts[group] = 0;
    counts[group]++;
    if (good) passed++;
    else begin
      failed++;
      if (reports++ < 40) $display("MISMATCH %s: %s", group, text);
    end
  endfunction

  function automatic logic [9:0] reverse10(logic [9:0] value);
    for (int i = 0; i < 10; i++) reverse10[i] = value[9 - i];
  endfunction

  task automatic check_encode(string group, logic is_k, logic [7:0] value, logic rd,
                              logic [9:0] expected, int expected_rd);
    encode_data = value;
    encode_k    = is_k;
    #1;
    finish_prepared = prepared;
    rd_in           = rd;
    #1;
    verdict(group, code === expected && (expected_rd < 0 || rd_out === expected_rd[0]),
            $sformatf("%s%0d.%0d rd %s: code %b rd %b, expected %b rd %0d",
                      is_k ? "K" : "D", value[4:0], value[7:5], rd ? "+" : "-", code, rd_out,
                      expected, expected_rd));
  endtask

  task automatic check_decode(string group, logic [9:0] symbol, logic is_k, logic [7:0] value);
    decode_code = symbol;
    #1;
    verdict(group, decode_data === value && decode_k === is_k,
            $sformatf("code %b: %s %h, expected %s %h", symbol, decode_k ? "K" : "D",
                      decode_data, is_k ? "K" : "D", value));
  endtask

  // ==========================================================================
  // Committed 8b/10b cases, bit a in bit 0
  // ==========================================================================
  task automatic run_cases(string path);
    int    file;
    string line;
    int    number = 0;
    int    is_k;
    int    value;
    int    minus;
    int    plus;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      number++;
      if (line.len() > 1 && line[0] != "#") begin
        if ($sscanf(line, "%h %h %h %h", is_k, value, minus, plus) != 4)
          $fatal(1, "%s:%0d unparsed", path, number);
        check_encode("code file encode", is_k[0], value[7:0], 1'b0, reverse10(minus[9:0]), -1);
        check_encode("code file encode", is_k[0], value[7:0], 1'b1, reverse10(plus[9:0]), -1);
        check_decode("code file decode", reverse10(minus[9:0]), is_k[0], value[7:0]);
        check_decode("code file decode", reverse10(plus[9:0]), is_k[0], value[7:0]);
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Model vectors
  // ==========================================================================
  task automatic run_vectors(string path);
    int          file;
    string       line;
    string       key;
    int          number = 0;
    int          is_k;
    int          value;
    int          rd;
    int          symbol;
    int          after;
    int          size;
    logic [95:0] data;
    logic [31:0] expected;
    logic [71:0] content;
    logic [17:0] stream_prepared = 'x;
    logic        stream_rd = 1'b0;
    logic        stream_has = 1'b0;
    logic [9:0]  stream_expected;
    int          stream_expected_rd;
    string       stream_name;
    bit          ended = 0;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!ended && $fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%s", key) != 1) $fatal(1, "%s:%0d unparsed", path, number);
      case (key)
        "E": begin
          if ($sscanf(line, "E %h %h %h %h %h", is_k, value, rd, symbol, after) != 5)
            $fatal(1, "%s:%0d unparsed", path, number);
          check_encode("encode", is_k[0], value[7:0], rd[0], symbol[9:0], after);
          check_decode("decode", symbol[9:0], is_k[0], value[7:0]);
        end

        // The prepare half of the next symbol works while the finish half
        // takes the previous one, as the caller's register would have it.
        "S": begin
          if ($sscanf(line, "S %h %h %h %h", is_k, value, symbol, after) != 4)
            $fatal(1, "%s:%0d unparsed", path, number);
          encode_data     = value[7:0];
          encode_k        = is_k[0];
          finish_prepared = stream_prepared;
          rd_in           = stream_rd;
          #1;
          if (stream_has)
            verdict("stream", code === stream_expected && rd_out === stream_expected_rd[0],
                    $sformatf("%s: code %b rd %b, expected %b rd %0d", stream_name, code,
                              rd_out, stream_expected, stream_expected_rd));
          if (stream_has) stream_rd = rd_out;
          stream_prepared    = prepared;
          stream_has         = 1'b1;
          stream_expected    = symbol[9:0];
          stream_expected_rd = after;
          stream_name        = $sformatf("line %0d %s%0d.%0d", number, is_k ? "K" : "D",
                                         value[4:0], value[7:5]);
        end

        "P": begin
          crc_state = 32'hFFFF_FFFF;
        end

        "C": begin
          if ($sscanf(line, "C %h %h %h", size, data, expected) != 3)
            $fatal(1, "%s:%0d unparsed", path, number);
          crc_data = data;
          #1;
          begin
            int index = -1;
            foreach (CRC_BYTES[i]) if (CRC_BYTES[i] == size) index = i;
            if (index < 0) $fatal(1, "%s:%0d no CRC block of %0d bytes", path, number, size);
            verdict($sformatf("lcrc %0d bytes", size), crc_next[index] === expected,
                    $sformatf("line %0d state %h data %h: next %h, expected %h", number,
                              crc_state, data, crc_next[index], expected));
            crc_state = crc_next[index];
          end
        end

        "L": begin
          if ($sscanf(line, "L %h", expected) != 1) $fatal(1, "%s:%0d unparsed", path, number);
          verdict("lcrc packet", ~crc_state === expected,
                  $sformatf("line %0d: LCRC %h, expected %h", number, ~crc_state, expected));
        end

        "W": begin
          if ($sscanf(line, "W %h %h", content, expected) != 2)
            $fatal(1, "%s:%0d unparsed", path, number);
          word_content = content;
          #1;
          verdict("control crc", word_crc === expected[15:0],
                  $sformatf("content %h: crc %h, expected %h", content, word_crc,
                            expected[15:0]));
        end

        "END": ended = 1;

        default: $fatal(1, "%s:%0d unknown record %s", path, number, key);
      endcase
    end
    $fclose(file);
    if (!ended) $fatal(1, "%s ends without END", path);

    // last symbol of the stream
    finish_prepared = stream_prepared;
    rd_in           = stream_rd;
    #1;
    if (stream_has)
      verdict("stream", code === stream_expected && rd_out === stream_expected_rd[0],
              $sformatf("%s: code %b rd %b, expected %b rd %0d", stream_name, code, rd_out,
                        stream_expected, stream_expected_rd));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string cases;
    string vectors;

    if (!$value$plusargs("cases=%s", cases)) $fatal(1, "no +cases= file given");
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= file given");
    run_cases(cases);
    run_vectors(vectors);

    foreach (counts[group]) $display("link_codes: %-18s %0d checks", group, counts[group]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
