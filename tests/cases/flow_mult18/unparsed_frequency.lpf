LOCATE COMP "clk" SITE "C25";
IOBUF PORT "clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk" 100000 KHZ;

LOCATE COMP "a_in" SITE "P23";
LOCATE COMP "b_in" SITE "P22";
LOCATE COMP "q" SITE "P21";
IOBUF PORT "a_in" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "b_in" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "q" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
