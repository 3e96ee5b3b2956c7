// ============================================================================
// tb_secded.sv : table word SECDED encoder and decoder
// ============================================================================
`timescale 1ns / 1ps

module tb_secded;

  localparam int DRAIN_CYCLES = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic [63:0] encode_data;
  logic [7:0]  encode_check;

  secded_encode encoder (
    .data  (encode_data),
    .check (encode_check)
  );

  logic        in_valid = 1'b0;
  logic [63:0] in_data;
  logic [7:0]  in_check;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_corrected;
  logic        out_uncorrectable;

  secded_decode decoder (.*);

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [63:0] enc_data    [$];
  logic [7:0]  enc_check   [$];
  string       enc_source  [$];
  logic [63:0] dec_data    [$];
  logic [7:0]  dec_check   [$];
  logic [63:0] dec_result  [$];
  int          dec_status  [$];
  string       dec_source  [$];

  task automatic load(string path);
    int          file;
    string       line;
    string       key;
    logic [63:0] data;
    logic [63:0] result;
    logic [7:0]  check;
    logic [7:0]  result_check;
    int          status;
    int          number = 0;
    bit          ended  = 0;

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!ended && $fgets(line, file) != 0) begin
      number++;
      if (line.len() > 1 && line[0] != "#") begin
        if ($sscanf(line, "%s", key) != 1) $fatal(1, "%s:%0d unparsed", path, number);
        if (key == "END") ended = 1;
        else if (key == "ENC") begin
          if ($sscanf(line, "ENC %h %h", data, check) != 2)
            $fatal(1, "%s:%0d unparsed ENC", path, number);
          enc_data.push_back(data);
          enc_check.push_back(check);
          enc_source.push_back($sformatf("%s:%0d", path, number));
        end else if (key == "DEC") begin
          if ($sscanf(line, "DEC %h %h %h %h %h", data, check, result, result_check, status) != 5)
            $fatal(1, "%s:%0d unparsed DEC", path, number);
          if (status > 2) $fatal(1, "%s:%0d status %0d", path, number, status);
          dec_data.push_back(data);
          dec_check.push_back(check);
          dec_result.push_back(result);
          dec_status.push_back(status);
          dec_source.push_back($sformatf("%s:%0d", path, number));
        end else begin
          $fatal(1, "%s:%0d unknown record %s", path, number, key);
        end
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed  = 0;
  int failed  = 0;
  int reports = 0;

  function automatic void verdict(bit good, string text);
    if (good) passed++;
    else begin
      failed++;
      if (reports++ < 30) $display("MISMATCH %s", text);
    end
  endfunction

  // Decoder outputs are taken 1 ns before the rising edge, in input order
  int received = 0;

  always @(negedge clk) begin
    #4;
    if (!rst && out_valid) begin
      if (received >= dec_data.size()) begin
        verdict(0, "decoder output without an input");
      end else begin
        int   status;
        logic good;
        status = dec_status[received];
        good   = out_corrected === (status == 1) && out_uncorrectable === (status == 2);
        // the specification leaves the data of an uncorrectable word open
        if (status != 2) good &= out_data === dec_result[received];
        verdict(good, $sformatf("%s decode %h %h: data %h corrected %b uncorrectable %b, expected %h status %0d",
                                dec_source[received], dec_data[received], dec_check[received],
                                out_data, out_corrected, out_uncorrectable,
                                dec_result[received], status));
      end
      received++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string cases;
    string vectors;
    int    idle;

    if (!$value$plusargs("cases=%s", cases)) $fatal(1, "no +cases= file given");
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "no +vectors= file given");
    load(cases);
    load(vectors);
    if (enc_data.size() == 0 || dec_data.size() == 0) $fatal(1, "no vectors loaded");

    // encoder
    foreach (enc_data[i]) begin
      encode_data = enc_data[i];
      #1;
      verdict(encode_check === enc_check[i],
              $sformatf("%s encode %h: check %h, expected %h", enc_source[i], enc_data[i],
                        encode_check, enc_check[i]));
    end

    // decoder, with random gaps between words
    repeat (4) @(negedge clk);
    rst = 1'b0;
    foreach (dec_data[i]) begin
      while ($urandom % 4 == 0) begin
        in_valid = 1'b0;
        in_data  = 'x;
        in_check = 'x;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_data  = dec_data[i];
      in_check = dec_check[i];
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data  = 'x;
    in_check = 'x;

    idle = 0;
    while (received < dec_data.size() && idle < DRAIN_CYCLES) begin
      @(negedge clk);
      idle++;
    end
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (received != dec_data.size())
      verdict(0, $sformatf("decoder gave %0d outputs for %0d inputs", received, dec_data.size()));

    $display("secded: %0d encodes, %0d decodes", enc_data.size(), dec_data.size());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
