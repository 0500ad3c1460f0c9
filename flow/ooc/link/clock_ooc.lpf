LOCATE COMP "ref_clk" SITE "C5";
IOBUF PORT "ref_clk" IO_TYPE=LVDS;
LOCATE COMP "xo_clk" SITE "B29";
IOBUF PORT "xo_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 10 MHz;
FREQUENCY PORT "xo_clk" 25 MHz;
LOCATE COMP "holdover_select" SITE "AG28";
IOBUF PORT "holdover_select" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "AG29";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AG30";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "AG32";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "AH28";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[4]" SITE "AH30";
IOBUF PORT "led[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[5]" SITE "AH32";
IOBUF PORT "led[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[6]" SITE "AJ28";
IOBUF PORT "led[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[7]" SITE "AJ29";
IOBUF PORT "led[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[8]" SITE "AJ30";
IOBUF PORT "led[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[9]" SITE "AJ31";
IOBUF PORT "led[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[10]" SITE "AJ32";
IOBUF PORT "led[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[11]" SITE "AK28";
IOBUF PORT "led[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[12]" SITE "AK29";
IOBUF PORT "led[12]" IO_TYPE=LVCMOS33;
FREQUENCY NET "u_clocking.pll_ref_mux" 10 MHz;
