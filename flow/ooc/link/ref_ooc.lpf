# reference monitor out of context, eth timed a third faster
LOCATE COMP "eth_clk" SITE "A18";
IOBUF PORT "eth_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "eth_clk" 166 MHz;

LOCATE COMP "ctl_clk" SITE "C17";
IOBUF PORT "ctl_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ctl_clk" 66 MHz;

LOCATE COMP "ref_clk" SITE "C5";
IOBUF PORT "ref_clk" IO_TYPE=LVDS;

LOCATE COMP "scan_in" SITE "AG28";
IOBUF PORT "scan_in" IO_TYPE=LVCMOS33;
LOCATE COMP "holdover_select" SITE "AG29";
IOBUF PORT "holdover_select" IO_TYPE=LVCMOS33;
LOCATE COMP "loss" SITE "AG30";
IOBUF PORT "loss" IO_TYPE=LVCMOS33;
LOCATE COMP "scan_out" SITE "AG32";
IOBUF PORT "scan_out" IO_TYPE=LVCMOS33;
LOCATE COMP "status_out" SITE "AH28";
IOBUF PORT "status_out" IO_TYPE=LVCMOS33;
