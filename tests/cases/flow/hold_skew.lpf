# ============================================================================
# hold_skew.lpf : pins of the hold check test design
# ============================================================================
FREQUENCY PORT "clk" 100.000 MHz;

LOCATE COMP "clk"      SITE "A12";
LOCATE COMP "data_in"  SITE "C11";
LOCATE COMP "enable"   SITE "B11";
LOCATE COMP "data_out" SITE "A10";

IOBUF  PORT "clk"      IO_TYPE=LVCMOS25;
IOBUF  PORT "data_in"  IO_TYPE=LVCMOS25;
IOBUF  PORT "enable"   IO_TYPE=LVCMOS25;
IOBUF  PORT "data_out" IO_TYPE=LVCMOS25;
