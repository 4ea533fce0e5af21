# ============================================================================
# two_clocks.lpf  Pins and clocks of the crossing check design
# ============================================================================

FREQUENCY PORT "clk_slow" 60 MHZ;
FREQUENCY PORT "clk_fast" 150 MHZ;

LOCATE COMP "clk_slow"    SITE B11 ; IOBUF PORT "clk_slow"    IO_TYPE=LVCMOS33;
LOCATE COMP "clk_fast"    SITE P3  ; IOBUF PORT "clk_fast"    IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n"       SITE N2  ; IOBUF PORT "rst_n"       IO_TYPE=LVCMOS33;
LOCATE COMP "din[0]"      SITE A4  ; IOBUF PORT "din[0]"      IO_TYPE=LVCMOS33;
LOCATE COMP "din[1]"      SITE A5  ; IOBUF PORT "din[1]"      IO_TYPE=LVCMOS33;
LOCATE COMP "din[2]"      SITE B5  ; IOBUF PORT "din[2]"      IO_TYPE=LVCMOS33;
LOCATE COMP "din[3]"      SITE C5  ; IOBUF PORT "din[3]"      IO_TYPE=LVCMOS33;
LOCATE COMP "din_valid"   SITE C4  ; IOBUF PORT "din_valid"   IO_TYPE=LVCMOS33;
LOCATE COMP "enable_n"    SITE B4  ; IOBUF PORT "enable_n"    IO_TYPE=LVCMOS33;
LOCATE COMP "dout[0]"     SITE A3  ; IOBUF PORT "dout[0]"     IO_TYPE=LVCMOS33;
LOCATE COMP "dout[1]"     SITE B3  ; IOBUF PORT "dout[1]"     IO_TYPE=LVCMOS33;
LOCATE COMP "dout[2]"     SITE E4  ; IOBUF PORT "dout[2]"     IO_TYPE=LVCMOS33;
LOCATE COMP "dout[3]"     SITE D5  ; IOBUF PORT "dout[3]"     IO_TYPE=LVCMOS33;
LOCATE COMP "word_out[0]" SITE C3  ; IOBUF PORT "word_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "word_out[1]" SITE D3  ; IOBUF PORT "word_out[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "word_out[2]" SITE F4  ; IOBUF PORT "word_out[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "word_out[3]" SITE E3  ; IOBUF PORT "word_out[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "level_out"   SITE E5  ; IOBUF PORT "level_out"   IO_TYPE=LVCMOS33;
LOCATE COMP "enable_out"  SITE F5  ; IOBUF PORT "enable_out"  IO_TYPE=LVCMOS33;
