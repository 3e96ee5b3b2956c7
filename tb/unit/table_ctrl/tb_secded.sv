// ============================================================================
// tb_secded.sv : SECDED encoder and decoder against model vectors
// ============================================================================

`timescale 1ns/1ps

module tb_secded;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [63:0] in_data  = '0;
  logic [7:0]  in_check = '0;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_corrected;
  logic        out_uncorrectable;
  logic [7:0]  encoded;

  always #5 clk = ~clk;

  secded_encode u_encode (
    .data  (in_data),
    .check (encoded)
  );

  secded_decode u_decode (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_check          (in_check),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable)
  );

  int passed = 0;
  int failed = 0;

  initial begin
    string       path;
    int          file;
    logic [63:0] data;
    logic [7:0]  check;
    logic [7:0]  expected_check;
    logic [63:0] expected_data;
    int          expected_status;
    int          status;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);

    repeat (2) @(posedge clk);
    rst = 1'b0;

    while ($fscanf(file, "%h %h %h %h %h\n", data, check, expected_check, expected_data,
                   expected_status) == 5) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data  = data;
      in_check = check;
      #1;
      if (encoded == expected_check)
        passed++;
      else begin
        failed++;
        $display("FAIL encode %h: %h, model %h", data, encoded, expected_check);
      end
      @(negedge clk);
      in_valid = 1'b0;
      @(negedge clk);
      status = out_uncorrectable ? 2 : out_corrected ? 1 : 0;
      if (out_valid && status == expected_status && (status == 2 || out_data == expected_data))
        passed++;
      else begin
        failed++;
        $display("FAIL decode %h %h: %h status %0d, model %h status %0d",
                 data, check, out_data, status, expected_data, expected_status);
      end
    end
    $fclose(file);
    $display("secded: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "secded vectors failed");
    $finish;
  end

endmodule
