# link side out of context, bank 6
LOCATE COMP "ref_clk" SITE "C5";
IOBUF PORT "ref_clk" IO_TYPE=LVDS;
FREQUENCY PORT "ref_clk" 10 MHz;

LOCATE COMP "dsp_clk" SITE "C17";
IOBUF PORT "dsp_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "dsp_clk" 90 MHz;

LOCATE COMP "scan_in" SITE "AG28";
IOBUF PORT "scan_in" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_out" SITE "AG29";
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;

LOCATE COMP "lane_q[0]" SITE "N1";
LOCATE COMP "lane_q[1]" SITE "P2";
LOCATE COMP "lane_q[2]" SITE "R1";
LOCATE COMP "lane_q[3]" SITE "R4";
LOCATE COMP "lane_q[4]" SITE "T1";
LOCATE COMP "lane_q[5]" SITE "U4";
LOCATE COMP "lane_q[6]" SITE "W2";
LOCATE COMP "lane_q[7]" SITE "Y4";
LOCATE COMP "lane_q[8]" SITE "Y7";
LOCATE COMP "lane_q[9]" SITE "AB1";
IOBUF PORT "lane_q[0]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[1]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[2]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[3]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[4]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[5]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[6]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[7]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[8]" IO_TYPE=LVDS;
IOBUF PORT "lane_q[9]" IO_TYPE=LVDS;
