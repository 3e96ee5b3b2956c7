// ============================================================================
// tb_gmac_crc.sv : MAC CRC-32 byte step against the model
// ============================================================================
`timescale 1ns / 1ps

module tb_gmac_crc;

  logic [31:0] crc_in;
  logic [7:0]  data;
  logic [31:0] crc_out;

  gmac_crc dut (.*);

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

  // The chain runs on the device's own state, so one wrong step shows in
  // every later check of the frame.
  initial begin
    string       path;
    string       line;
    string       key;
    int          file;
    int          number = 0;
    int          frames = 0;
    int          byte_value;
    logic [31:0] expected;
    bit          ended = 0;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    while (!ended && $fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%s", key) != 1) $fatal(1, "%s:%0d unparsed", path, number);
      case (key)
        "F": begin
          crc_in = 32'hFFFF_FFFF;
          frames++;
        end

        "B", "D": begin
          if (key == "B" && $sscanf(line, "B %h %h", byte_value, expected) != 2)
            $fatal(1, "%s:%0d unparsed", path, number);
          if (key == "D" && $sscanf(line, "D %h", byte_value) != 1)
            $fatal(1, "%s:%0d unparsed", path, number);
          data = byte_value[7:0];
          #1;
          if (key == "B")
            verdict(crc_out === expected,
                    $sformatf("line %0d state %h byte %h: next %h, expected %h", number, crc_in,
                              data, crc_out, expected));
          crc_in = crc_out;
        end

        "R": begin
          if ($sscanf(line, "R %h", expected) != 1) $fatal(1, "%s:%0d unparsed", path, number);
          verdict(~crc_in === expected,
                  $sformatf("line %0d frame %0d: FCS %h, expected %h", number, frames, ~crc_in,
                            expected));
        end

        "END": ended = 1;

        default: $fatal(1, "%s:%0d unknown record %s", path, number, key);
      endcase
    end
    $fclose(file);
    if (!ended) $fatal(1, "%s ends without END", path);

    $display("gmac_crc: %0d frames", frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
