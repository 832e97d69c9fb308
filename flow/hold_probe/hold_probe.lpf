# Bank 1 pins of the card's LFE5U-85F CABGA381 pinout (reference clock, reset, two LEDs)
LOCATE COMP "clk" SITE "A19";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 125 MHZ;

LOCATE COMP "din" SITE "D12";
IOBUF PORT "din" IO_TYPE=LVCMOS33;

LOCATE COMP "dout" SITE "A12";
IOBUF PORT "dout" IO_TYPE=LVCMOS33;

LOCATE COMP "dout_late" SITE "A13";
IOBUF PORT "dout_late" IO_TYPE=LVCMOS33;
