# clock trace test design, LFE5U-85F CABGA756

LOCATE COMP "pll_ref" SITE "B29";
IOBUF PORT "pll_ref" IO_TYPE=LVCMOS33;
FREQUENCY PORT "pll_ref" 25 MHZ;

LOCATE COMP "pin_clk" SITE "A18";
IOBUF PORT "pin_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "pin_clk" 125 MHZ;

LOCATE COMP "d[0]" SITE "C18";
LOCATE COMP "d[1]" SITE "D18";
LOCATE COMP "d[2]" SITE "F18";
LOCATE COMP "d[3]" SITE "A19";
LOCATE COMP "io_in" SITE "B19";
LOCATE COMP "q[0]" SITE "C19";
LOCATE COMP "q[1]" SITE "D19";
LOCATE COMP "q[2]" SITE "E19";
LOCATE COMP "q[3]" SITE "F19";
LOCATE COMP "io_out" SITE "A20";
IOBUF PORT "d[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "d[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "io_in" IO_TYPE=LVCMOS33;
IOBUF PORT "q[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "q[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "io_out" IO_TYPE=LVCMOS33;

# serializer lane, bank 6
LOCATE COMP "lane" SITE "P5";
IOBUF PORT "lane" IO_TYPE=LVDS;
