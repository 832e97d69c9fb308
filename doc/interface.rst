Card interface
==============

The card has four LVDS links on the side banks, an RGMII port to a gigabit
PHY on the top bank and the configuration flash on the bottom bank. The
pin plan lives in ``constr/pinplan.py``, which checks every ball against
the Trellis database for the LFE5U-85F in CABGA381 and writes
``constr/card.lpf`` and ``constr/pins.csv``. Those two files are the
source of the port table below, and every row of it, complement balls
included, was checked against them and against the database. Formats and
protocol rules are in the specification (``doc/spec.rst``) and are referred
to here by section.

Pins and banks
--------------

====  ======  ==========================================================
Bank  VCCIO   Use
====  ======  ==========================================================
7     2.5 V   link 0
6     2.5 V   link 1
2     2.5 V   link 2
3     2.5 V   link 3
0     2.5 V   RGMII, MDC, MDIO, PHY reset
1     3.3 V   25 MHz reference, board reset, LEDs, PROGRAMN drive
8     3.3 V   configuration flash
====  ======  ==========================================================

A link brings eight data pairs and its forwarded clock in and takes one
status pair out, so the four links use 36 input pairs and 4 output pairs.
That is 40 pairs, exactly the limit set for the card, and no LVDS pair is
spare. Each link keeps its nine input pairs and its status pair in one
bank, because the sender's skew budget covers one bank and not a split.
The other 31 ports are single-ended and sit on the top and bottom banks.

The pin and bank plan of releases 2.0 and 2.1 at speed grade 7 is that of release
1.0 at grade 8. ``constr/`` is unchanged since 6c8dbc3, the package and
the Trellis database do not depend on the speed grade, and ``make pins``
and ``make lpf-check`` pass in CI and in the release runs.

We assume a pair-to-pair channel skew of at most 500 ps at the card's pins.
This is an assumed figure, not a measured one, and the link budget below
carries it as assumed.

Every port runs at the VCCIO of its bank: 2.5 V for the LVDS pairs and the
LVCMOS25 ports of bank 0, and 3.3 V for the LVCMOS33 ports of banks 1 and
8. An LVDS port is listed with its true ball first and its complement ball
second. The forwarded clocks sit on PCLK true pins (PCLKT7_0, PCLKT6_0,
PCLKT2_0, PCLKT3_0) and the status outputs on A/B pairs, which are the
only true LVDS outputs of the side banks. The reference clock is on the
GPLL input URC_GPLL1T_IN and ``rgmii_rxc`` on PCLKT0_0. The flash clock
leaves through USRMCLK on the dedicated configuration clock pin, which is
not a PIO in the database and has no entry in the LPF.

==============  =======  ====  ========  =====  =================
Port            Ball     Bank  Standard  Dir    Clock
==============  =======  ====  ========  =====  =================
link_clk[0]     F2/E2    7     LVDS      in     250 MHz, own
link_data[0]    A2/B1    7     LVDS      in     link_clk[0], DDR
link_data[1]    B2/C2    7     LVDS      in     link_clk[0], DDR
link_data[2]    C1/D1    7     LVDS      in     link_clk[0], DDR
link_data[3]    D2/E1    7     LVDS      in     link_clk[0], DDR
link_data[4]    H5/H3    7     LVDS      in     link_clk[0], DDR
link_data[5]    F4/E3    7     LVDS      in     link_clk[0], DDR
link_data[6]    E5/F5    7     LVDS      in     link_clk[0], DDR
link_data[7]    E4/D5    7     LVDS      in     link_clk[0], DDR
link_status[0]  H4/G5    7     LVDS      out    core_clk, 75 Mb/s
link_clk[1]     H2/G1    6     LVDS      in     250 MHz, own
link_data[8]    J4/J5    6     LVDS      in     link_clk[1], DDR
link_data[9]    J3/K3    6     LVDS      in     link_clk[1], DDR
link_data[10]   K2/J1    6     LVDS      in     link_clk[1], DDR
link_data[11]   H1/K1    6     LVDS      in     link_clk[1], DDR
link_data[12]   L4/L5    6     LVDS      in     link_clk[1], DDR
link_data[13]   M4/N5    6     LVDS      in     link_clk[1], DDR
link_data[14]   N4/P5    6     LVDS      in     link_clk[1], DDR
link_data[15]   N3/M3    6     LVDS      in     link_clk[1], DDR
link_status[1]  K4/K5    6     LVDS      out    core_clk, 75 Mb/s
link_clk[2]     J20/K20  2     LVDS      in     250 MHz, own
link_data[16]   J18/K18  2     LVDS      in     link_clk[2], DDR
link_data[17]   E20/F19  2     LVDS      in     link_clk[2], DDR
link_data[18]   F20/G20  2     LVDS      in     link_clk[2], DDR
link_data[19]   C20/D19  2     LVDS      in     link_clk[2], DDR
link_data[20]   D20/E19  2     LVDS      in     link_clk[2], DDR
link_data[21]   H18/H17  2     LVDS      in     link_clk[2], DDR
link_data[22]   J17/J16  2     LVDS      in     link_clk[2], DDR
link_data[23]   F17/G18  2     LVDS      in     link_clk[2], DDR
link_status[2]  G19/H20  2     LVDS      out    core_clk, 75 Mb/s
link_clk[3]     L19/M19  3     LVDS      in     250 MHz, own
link_data[24]   L16/L17  3     LVDS      in     link_clk[3], DDR
link_data[25]   L18/M18  3     LVDS      in     link_clk[3], DDR
link_data[26]   N16/M17  3     LVDS      in     link_clk[3], DDR
link_data[27]   N18/P17  3     LVDS      in     link_clk[3], DDR
link_data[28]   R16/R17  3     LVDS      in     link_clk[3], DDR
link_data[29]   N19/N20  3     LVDS      in     link_clk[3], DDR
link_data[30]   P19/P18  3     LVDS      in     link_clk[3], DDR
link_data[31]   P20/R20  3     LVDS      in     link_clk[3], DDR
link_status[3]  N17/P16  3     LVDS      out    core_clk, 75 Mb/s
ref_clk         A19      1     LVCMOS33  in     25 MHz, own
reset_n         D12      1     LVCMOS33  in     asynchronous
reload_n        E12      1     LVCMOS33  out    core_clk
led[0]          A12      1     LVCMOS33  out    core_clk, static
led[1]          A13      1     LVCMOS33  out    core_clk, static
led[2]          B13      1     LVCMOS33  out    core_clk, static
led[3]          C13      1     LVCMOS33  out    core_clk, static
led[4]          D13      1     LVCMOS33  out    core_clk, static
led[5]          E13      1     LVCMOS33  out    core_clk, static
led[6]          A14      1     LVCMOS33  out    core_clk, static
led[7]          C14      1     LVCMOS33  out    core_clk, static
rgmii_rxc       B11      0     LVCMOS25  in     125 MHz, own
rgmii_rxd[0]    A9       0     LVCMOS25  in     rgmii_rxc, DDR
rgmii_rxd[1]    B10      0     LVCMOS25  in     rgmii_rxc, DDR
rgmii_rxd[2]    C10      0     LVCMOS25  in     rgmii_rxc, DDR
rgmii_rxd[3]    B9       0     LVCMOS25  in     rgmii_rxc, DDR
rgmii_rx_ctl    E10      0     LVCMOS25  in     rgmii_rxc, DDR
rgmii_txc       A7       0     LVCMOS25  out    tx_clk90
rgmii_txd[0]    A8       0     LVCMOS25  out    tx_clk, DDR
rgmii_txd[1]    C8       0     LVCMOS25  out    tx_clk, DDR
rgmii_txd[2]    B8       0     LVCMOS25  out    tx_clk, DDR
rgmii_txd[3]    D8       0     LVCMOS25  out    tx_clk, DDR
rgmii_tx_ctl    E8       0     LVCMOS25  out    tx_clk, DDR
mdc             C7       0     LVCMOS25  out    held low
mdio            C6       0     LVCMOS25  inout  released
phy_reset_n     E7       0     LVCMOS25  out    core_clk
flash_cs_n      R2       8     LVCMOS33  out    core_clk
flash_mosi      W2       8     LVCMOS33  out    core_clk
flash_miso      V2       8     LVCMOS33  in     core_clk
flash_wp_n      Y2       8     LVCMOS33  out    held high
flash_hold_n    W1       8     LVCMOS33  out    held high
==============  =======  ====  ========  =====  =================

The LEDs show lane active in bits 3:0 and link clock present in bits 7:4.
``reload_n`` drives PROGRAMN. It is high until the reload key is written
to RELOAD, goes low as the register map describes and then stays low until
the device reconfigures. While the core is in reset every core-clock output
is at its reset level: the status pairs are held low, ``reload_n`` is high
and ``phy_reset_n`` is low. A core reset therefore resets the PHY as well,
and the host link is down until the PHY has come up again.

Timing budgets
--------------

The budgets are worked out for the speed grade 7 part, which the card is
closed at, with release 1.0's grade 8 beside it. Device figures come from
the Trellis timing database of each grade (``cells.json``), and the Source
column names the cell type and entry of each one. The database gives three
corner figures per entry. We take the largest for a delay, a setup or a
hold, and the smallest only where the spread between two paths is needed.
Routed figures come from nextpnr's report of each release's committed
result (seed 2 of c371509 at grade 7, release 2.1, and seed 2 of 6c8dbc3
at grade 8, release 1.0). They are arrival times from the launching clock
edge, with the flop's clock-to-out included. nextpnr times neither the
pins nor the clock networks, so it gives no figure from a pin to its I/O
cell or for the insertion delay of a clock. Such figures are assumed or
left unknown, as are all figures of the PHY, the flash, the board and the
nodes. The tables are printed by ``flow/io_budget.py``
(``make io-budget``, with ``PNR8`` naming release 1.0's routed folder for
the grade 8 column and ``--compare-flash-sample-delay 0`` for that image's
flash sample), which needs a routed result and so runs in ``make release``
and not in CI.

Link inputs
~~~~~~~~~~~

=========================================  =======  =======  ==========================================
Item (ns)                                  Grade 7  Grade 8  Source
=========================================  =======  =======  ==========================================
Unit interval                              2.000    2.000    500 Mb/s
Pair-to-pair skew at the card's pins       0.500    0.500    assumed, node and board
DELAYF tap                                 0.025    0.025    assumed, not in the database
DELAYF reach, 128 taps                     3.200    3.200    128 x tap
Reach needed, one interval and the skew    2.500    2.500
DELAYF output to IDDRX2F input, each pair  0.600    0.600    routed, INDD to DI of the 32 pairs
IDDRX2F setup                              0.365    0.284    IOLOGIC:MODE=IDDRX2F, SetupHold DI at ECLK
IDDRX2F hold                               0.055    0.098    same entry
Margin of the reach                        0.700    0.700    reach less reach needed
Margin each side after training            0.765    0.784    (interval - setup - hold) / 2 - 1 tap
=========================================  =======  =======  ==========================================

Every pair is centred on its own against the forwarded clock by its
DELAYF, so the static skew between clock and data and between pairs is
calibrated out. That includes the edge clock's path from the PCLK pin to
each IDDRX2F, which the report does not give. The DELAYF output reaches the
IDDRX2F in the same time on every pair, so the I/O cells add no skew of
their own. After training, the IDDRX2F's setup and hold window and one tap
of centring error are all that the card takes from the unit interval, and
the rest is left for jitter and drift. The window is wider at grade 7
(0.420 ns against 0.382 ns), so grade 7 keeps 19 ps less on each side.

The database has no DELAYF entry at any grade, so the tap stays assumed.
The reach needs a tap above 19.5 ps (2.5 ns over 128 taps). A pair whose
stable run is shorter than 8 taps (about 200 ps) fails alignment, and skew
of whole bits or words (up to 3 words) is taken out by the nibble and word
steps of the alignment (specification, Link alignment). On links 1 and 3
the IDDRX2F cells take ECLK and SCLK from two edge-clock trees. The
database gives that handover a setup and hold of zero at every grade, and
the skew between the trees is assumed small (``doc/clocks.rst``).

Status outputs
~~~~~~~~~~~~~~

==================================  ==============  ==============  ===========================================
Item (ns)                           Grade 7         Grade 8         Source
==================================  ==============  ==============  ===========================================
Bit time, one core clock            13.333          13.333          75 MHz
Flop to output cell, lanes 0 to 3   1.735 to 3.808  1.351 to 2.087  routed, status_out Q to PIO I
LVDS output cell                    1.013           0.959           PIO:IOTYPE=LVDS, PADDO to PAD
Clock to pin, lanes 0 to 3          2.748 to 4.821  2.310 to 3.046
Spread of an edge at the pin        0.083           0.068           routed smallest to largest, and output cell
Margin each side of the bit centre  6.584           6.599           half a bit less the spread
==================================  ==============  ==============  ===========================================

Each status pair sends one bit per core clock from a fabric flop
(``status_out`` in ``card_top``), and no clock goes with it. The node
recovers the bit timing from the transitions, which 8b/10b guarantees at
least every five bits, and finds the words by their comma (specification,
Status word). A fixed delay from clock to pin only moves the whole bit, so
the budget counts how far an edge can move, which is the spread between
the smallest and largest corner figures of the route and the output cell.
What is left of half a bit is for the node's clock recovery, which the
node must budget itself.

RGMII transmit
~~~~~~~~~~~~~~

========================================  ==============  ==============  ======================================
Item (ns)                                 Grade 7         Grade 8         Source
========================================  ==============  ==============  ======================================
Data interval, DDR at 125 MHz             4.000           4.000
Clock shift from the PLL                  2.000           2.000           tx_clk90
ODDRX1F clock to output, TXC and data     0.861 to 0.865  0.739 to 0.743  IOLOGIC:MODE=ODDRX1F, CLK to IOLDO
LVCMOS25 output cell, TXC and data        1.841 to 1.844  1.736 to 1.766  PIO:IOTYPE=LVCMOS25, PADDO to PAD
Cell spread between TXC and data          0.007           0.034           both entries, largest less smallest
Skew of tx_clk and tx_clk90 at the cells  0.500           0.500           assumed, not in the database or report
PHY setup and hold                        1.000           1.000           assumed, PHY
Setup margin                              0.493           0.466           shift - skew - spread - PHY
Hold margin                               0.493           0.466           interval - shift - skew - spread - PHY
========================================  ==============  ==============  ======================================

TXD and TX_CTL leave ODDRX1F cells on ``tx_clk`` and TXC leaves an
ODDRX1F on ``tx_clk90``, so the clock edge comes 2 ns after each data
change, in the middle of the 4 ns data interval. TXC and the data use the
same cell types, so their delays cancel except for the spread between
corners. The report does not give the two clock networks into bank 0, and
the database has no figure for the PLL's phase error or duty cycle, so the
0.5 ns skew of the two clocks at the cells is assumed and covers all of
these. Grade 8 keeps 27 ps less than grade 7 because its LVCMOS25 output
entry spreads wider. The top bank's cells are SIOLOGIC sites, for which the
database has no entries of their own, so the IOLOGIC entries are used. The
LPF sets SLEWRATE=FAST on these outputs, and the database has no separate
figure for it. The PHY's own transmit clock delay must be off (a board
setting, assumed).

RGMII receive
~~~~~~~~~~~~~

============================================  ==============  ==============  ============================================
Item (ns)                                     Grade 7         Grade 8         Source
============================================  ==============  ==============  ============================================
PHY data valid before RXC (TsetupT)           1.200           1.200           RGMII v2.0 RGMII-ID, minimum
PHY data valid after RXC (TholdT)             1.200           1.200           RGMII v2.0 RGMII-ID, minimum
Board skew between RXC and data               0.000           0.000           assumed, matched traces
LVCMOS25 input cell spread, RXC and data      0.083           0.050           PIO:IOTYPE=LVCMOS25, PAD to PADDI
IDDRX1F setup                                 0.353           0.305           IOLOGIC:MODE=IDDRX1F, SetupHold DI at CLK
IDDRX1F hold                                  0.215           0.197           same entry, assumed for the falling edge too
Data delay in front of IDDRX1F                0.975           0.000           routed configuration, 39 x assumed tap
Clock network, RXC input cell to IDDRX1F (d)  unknown         unknown         not in the database or report
Setup margin                                  -0.211 + d      0.845 + d       before - skew - spread - setup - delay + d
Hold margin                                   1.877 - d       0.953 - d       after - skew - spread - hold + delay - d
Window of d                                   0.211 to 1.877  0.000 to 0.953  both margins positive, d not negative
============================================  ==============  ==============  ============================================

The PHY runs in its RGMII-ID mode, a board setting that we assume, and
delays RXC inside itself by about 2 ns. At its pins the data is then valid
at least 1.2 ns before and 1.2 ns after every RXC edge (TsetupT and TholdT
in the Timing Specifics of the RGMII specification, version 2.0). These
are the specification's own minima, so the duty cycle of RXC is already in
them. RXD and RX_CTL go from their input cells through a DELAYG of 39 taps
into IDDRX1F cells, which take the rising edge for the low nibble and the
falling edge for the high nibble. Release 1.0 has no delay cell. RXC
reaches those cells from PCLKT0_0 through the primary clock network. The
delay of that network from RXC's input cell to the IDDRX1F clock (d) is in
neither the database nor the report, because nextpnr starts the clock at
the pin. It adds to the setup margin and takes from the hold margin, so
the budget gives the range of d over which both hold. As built, that range
is 0.211 to 1.877 ns at grade 7 (0 to 0.953 ns at grade 8, without the
delay). The database gives the IDDRX1F entry for the rising edge only, and
we take the same figures for the falling edge.

The budgets of earlier releases assumed a PHY delay of 2 ns with 0.5 ns
of skew, which left 1.5 ns on each side and a range up to 1.202 ns. The
specification promises only 1.2 ns, so the range shrinks by 0.3 ns.

A fixed delay on the data moves the range without changing its width,
which is the data valid time less the cells' spread, setup and hold
(1.666 ns at grade 7). A delay of D gives the range D - 0.764 to
D + 0.902 ns. Without it, 0.764 ns of that width lies at negative d and
is lost. The second table compares the arrangements we considered, each
with the capture cells as they are. Its rows named as built are the
capture without a delay cell, as in release 1.0.

=================================================  ==============  ==============  ==============================================
Item (ns)                                          Grade 7         Grade 8         Source
=================================================  ==============  ==============  ==============================================
Capture as built, PHY delay 2 ns less 0.5 ns skew  0.000 to 1.202  0.000 to 1.253  former figures, assumed
Capture as built, RGMII-ID                         0.000 to 0.902  0.000 to 0.953  TsetupT and TholdT, no delay cell
Window of d, RGMII-ID and 39 taps on the data      0.211 to 1.877  0.130 to 1.928  TsetupT and TholdT, DELAYG of 39 x assumed tap
Capture as built, PHY delay off                    0.936 to 2.442  0.855 to 2.493  TskewT, Duty_G 45 % of Tcyc 7.2 ns
=================================================  ==============  ==============  ==============================================

With the PHY's delay off, the data changes within 0.5 ns of each RXC edge
(TskewT), and the shortest half period is 45 % of 7.2 ns (Duty_G and
Tcyc), so each nibble is valid for at least 2.24 ns. The capture then
works only if d is at least 0.936 ns, and the range is 1.506 ns wide.
Taking the high nibble on the rising edge instead, or the low nibble on
the falling edge, needs d near a whole half period and is not considered
further.

The widest range comes from RGMII-ID with a DELAYG of 39 taps on each of
RXD[3:0] and RX_CTL. That is 0.975 ns with the assumed 25 ps tap, and the
range becomes 0.211 to 1.877 ns at grade 7. 39 is the tap count that
nextpnr-ecp5 0.11 writes for the DELAYG mode SCLK_CENTERED, the vendor's
setting for a centered input clocked through the primary network. The
vendor balances the clock and data delays to the first flop for such an
input (ECP5 and ECP5-5G High-Speed I/O Interface, External Interface
Description), so the same count should place the window around the d that
the vendor expects. For the same reason the modes SCLK_ALIGNED (50 taps)
and SCLK_ZEROHOLD (59 taps) suggest that d is about 1 ns. That lies
outside the range without the delay and inside the delayed one. It is an
inference from tap counts and not a measurement. The delay cell's own
delay at zero taps is taken as 0 (assumed). nextpnr gives 0.600 ns from a
delay cell's output to its IDDR cell, as in the link table. If that figure
is real, the delayed range is 0.811 to 2.477 ns, so in either reading the
capture works for d from 0.811 to 1.877 ns. The delay is built in the
netlist of release 2.1, and the first receive table budgets it from the
routed taps.

``flow/io_budget.py`` reads the taps of the five receive cells from the
routed configuration (``card.config``) and budgets what is built. It
fails if the five differ, if either margin is negative for every d, or if
a range of d is empty. It judges the range of the 39-tap arrangement the
same way. A known d from 0.211 to 1.877 ns closes the receive side as
built. Until d is known the receive budget stays open.

Flash
~~~~~

The flash runs single-bit SPI, mode 0, with SCK at the core clock divided
by 4 (18.75 MHz). SCK leaves through USRMCLK on the configuration clock
pin. ``flash_ctrl`` lowers SCK and changes MOSI on one core clock edge,
raises SCK half a period (26.7 ns) later and samples MISO one core clock
after that, 40.0 ns after the falling edge. A read must therefore bring
SCK's falling edge out to the flash and its data back to the shift register
within 40.0 ns, and the flash must hold its bit until the next falling edge
reaches it, 53.3 ns after the last. A write only needs MOSI to arrive a
flash setup time before SCK's rising edge. Here the board delays of SCK and
MOSI are taken as equal, and the USRMCLK cell, which has no entry in the
database, as anything from 0 to 3 ns. The first table budgets the read and
the second the write. The grade 7 column is release 2.1 with the sample
40.0 ns after the falling edge. The grade 8 column is release 1.0, whose
controller sampled MISO on the clock that raised SCK, 26.7 ns after the
falling edge.

===============================  =======  =======  ==========================================================
Item (ns)                        Grade 7  Grade 8  Source
===============================  =======  =======  ==========================================================
Half period of SCK               26.667   26.667   divider 4
Falling SCK flop to MISO sample  40.000   26.667   half period and the core clocks of the netlist
flash_clk flop to USRMCLK        8.138    5.693    routed, clock-to-out included
USRMCLK and clock pin            3.000    3.000    assumed, not in the database
Board, both ways                 1.000    1.000    assumed
Flash clock to data valid        6.000    6.000    assumed, flash
Flash output hold                0.000    0.000    assumed, flash
MISO input cell                  1.055    0.970    PIO:IOTYPE=LVCMOS33, PAD to PADDI
MISO input cell to its flop      9.901    6.829    routed, input to shift flop, setup included
Setup margin                     10.906   3.175    sample less the slowest loop
Hold margin                      22.346   33.215   next falling edge, fastest loop, routes in the fabric as 0
===============================  =======  =======  ==========================================================

==============================  ==============  ==============  =================================
Item (ns)                       Grade 7         Grade 8         Source
==============================  ==============  ==============  =================================
Half period of SCK              26.667          26.667          divider 4
flash_clk flop to USRMCLK       8.057 to 8.138  5.627 to 5.693  routed, clock-to-out included
USRMCLK and clock pin           0 to 3.000      0 to 3.000      assumed, not in the database
flash_mosi flop to output cell  8.725 to 8.806  5.692 to 5.758  routed, clock-to-out included
LVCMOS33 output cell            1.903 to 2.433  1.819 to 2.193  PIO:IOTYPE=LVCMOS33, PADDO to PAD
Flash setup and hold            5.000, 5.000    5.000, 5.000    assumed, flash
Setup margin                    18.485          19.343          fastest SCK, slowest MOSI
Hold margin                     21.157          20.485          slowest SCK, fastest MOSI
==============================  ==============  ==============  =================================

The flash controller is placed near the top of the device while USRMCLK
and the flash pins are at the bottom, so at grade 7 the route to USRMCLK
and the route back from MISO grow to 8.1 and 9.9 ns. Release 2.0's image
still sampled on the clock that raised SCK and missed the grade 7 read by
4.95 ns. The path starts at an input pin, so nextpnr reports it as an
unconstrained path (``<async>``) and none of its checks fails on it. The
sample a core clock later, in ``flash_ctrl`` since bbd7901, leaves
10.91 ns of setup and 22.35 ns of hold in release 2.1 at grade 7. On its routes
the former sample would miss by 2.43 ns (``--flash-sample-delay 0``). The
check in ``make release`` fails on any negative margin of these tables.
The top-level testbench's flash model turns MISO 30 ns after the card's
SCK flop falls, which the former sample misses. The write keeps more than
18 ns on either side at both grades.

Reference clock and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``ref_clk`` is 25 MHz and feeds only the PLL. ``reset_n`` is asynchronous
and may have any width. Each domain's reset is released synchronously to
its own clock.

Link protocol at the pins
-------------------------

A link is eight data pairs and a forwarded clock from the node, and one
status pair back to it. The words, blocks and CRC are given in the
specification under Link word format, the alignment under Link alignment,
the status word under Status word, and the flow control under Credits and
epochs. A session runs like this, shown for a lane whose banks are both
free:

====  ===================================  ===================================
Step  Card (status pair)                   Node (data pairs)
====  ===================================  ===================================
1     training requested, epoch 4          training pattern
2     aligns, then active, epoch 5,        training pattern until two good
      count 2                              identical active words
3                                          hello block, next number 100
4                                          partition 100 (k = 0), first block
                                           at count 1 or more, final block at
                                           count 2 or more
5                                          partition 101 (k = 1), first block
                                           at count 2, final block waits for
                                           count 3
6     count 3 once partition 100 is
      merged and at most one datagram
      of the lane is unsent
====  ===================================  ===================================

Host protocol at the port
-------------------------

The card answers ARP for its own address and carries IPv4 and UDP as set
out in the specification under Host port, with result datagrams as under
Result datagrams. It takes frames of 64 to 1,518 bytes into a receive FIFO
of 4,096 bytes that holds at most 15 frames, and a frame that finds it
full is dropped whole. The following are dropped without an answer:

- frames with a bad FCS, and frames shorter or longer than the above,
- frames during which RX_ER is asserted,
- frames for another MAC or IPv4 address,
- IPv4 packets with a bad header checksum, fragments, and headers whose
  length (IHL) is not 5,
- UDP packets to any port but 55808,
- register requests whose magic is wrong, whose operation count N is 0 or
  above 64, or whose UDP length is below 16 + 8N bytes.

The preamble length and the inter-frame gap are not checked.

A request whose frame ends before its last operation, although its UDP
length covers them all, is still answered. The operations that did not
arrive, and one that lost any of its 8 bytes, are answered with status 2
(bad opcode) and not carried out.

The card sends whole frames. It builds control frames (ARP replies and
register answers) one at a time in the order their requests arrived, in a
control buffer of their own, and a control frame waits to be sent only once
it is whole there. When a control frame and a results frame both wait, they
alternate. At most one control frame therefore passes between two results
frames. The
gatherer serves the lanes round robin, one datagram per turn.

Every result is 22 bytes and carries the group's minimum and maximum
distinct value, and every datagram from UDP port 55809 has 2 (result
format 2) in header byte 14. Releases up to 2.1 sent 16-byte results and
0 in byte 14 (format 0), and their ID read ``32'hDA66_0001``.

Result datagrams go to DEST_MAC, DEST_IP and DEST_PORT from the card's own
MAC, CARD_IP and UDP port 55809, and leave only while RESULT_ENABLE is set.
A register response goes to the MAC, IPv4 address and UDP port that its
request came from.

Register map
------------

Registers are 32 bits at word addresses. Every access is answered on the
fifth core clock after its request reaches the register bus. A read of an
address not listed below returns zero with status 1 (bad address), and a
write to one has no effect and returns status 1 as well. Bits not listed
read as zero and ignore writes, except in FLASH_CMD and FLASH_LEN, which
keep all 32 bits as written and read them back. A write to a read-only
register has no
effect and returns status 0. A read of a write-only register returns zero
with status 0.

Global registers:

==============  ====================  =======  ======  ============  ===================================
Address         Register              Bits     Access  Reset         Effect
==============  ====================  =======  ======  ============  ===================================
0x0000          ID                    31:0     RO      0xDA660002    card identifier, 0xDA660002 for result format 2
0x0001          BUILD                 31:0     RO      build value   digest of the image's sources
0x0002          SCRATCH               31:0     RW      0             no effect
0x0003          STATUS                0        RO                    PLL locked
0x0003          STATUS                7:4      RO                    link clock present, one bit a lane
0x0003          STATUS                11:8     RO                    lane active, one bit a lane
0x0003          STATUS                12       RO                    golden image running
0x0010          CARD_MAC_HI           15:0     RW      0x00000200    card MAC bits 47:32
0x0011          CARD_MAC_LO           31:0     RW      0x0000DA66    card MAC bits 31:0
0x0012          CARD_IP               31:0     RW      0xC0A80A02    card IPv4 address (192.168.10.2)
0x0014          DEST_MAC_HI           15:0     RW      0             result destination MAC bits 47:32
0x0015          DEST_MAC_LO           31:0     RW      0             result destination MAC bits 31:0
0x0016          DEST_IP               31:0     RW      0             result destination IPv4 address
0x0017          DEST_PORT             15:0     RW      0             result destination UDP port
0x0018          RESULT_ENABLE         0        RW      0             results may be sent
0x0020          ECC_INJECT            1:0      WO                    lane
0x0020          ECC_INJECT            4        WO                    corrupt one bit of the lane's next
                                                                     run-buffer write
0x0020          ECC_INJECT            5        WO                    corrupt two bits of the lane's next
                                                                     run-buffer write
0x0040          FLASH_CMD             7:0      RW      0             command, a write starts it
0x0040          FLASH_CMD             31       RW      0             allow the golden image area
0x0041          FLASH_ADDR            31:0     RW      0             flash byte address
0x0042          FLASH_STATUS          0        RO      0             busy
0x0042          FLASH_STATUS          1        RO      0             error
0x0042          FLASH_STATUS          2        RO      0             page buffer stale, program refused
0x0043          FLASH_LEN             31:0     RW      0             bytes to read or program, 1 to 256
0x0044          RELOAD                31:0     WO                    0x52454C44 drives PROGRAMN low
                                                                     7,500 core clocks (100 us) later
                                                                     and holds it low
0x0080-0x00BF   FLASH_DATA[0..63]     31:0     RW                    256-byte page buffer, byte 0 of
                                                                     each word in 31:24
==============  ====================  =======  ======  ============  ===================================

BUILD holds the first 32 bits of a SHA-256 digest over the files that make
the image: ``rtl/files.f``, the RTL files that it lists, ``flow/synth.tcl``,
``constr/card.lpf``, ``flow/floorplan.py``, ``flow/ram_sites.csv`` and
``flow/pnr.sh``
(``flow/build_id.sh``). Two checkouts whose image sources are equal give the
same value and the same netlist, however their documents differ.

STATUS bit 12 reads 1 in the golden image and 0 in the production image, also
when both hold the same netlist. The flash image build sets it in the golden
bitstream alone (``doc/flash_image.rst``), so a card loaded with
``card.bit`` of ``flow/pnr.sh`` reads 0.

Lane registers, at 0x0100 + 0x40 x lane:

======  ====================  =======  ======  ======  ========================================
Offset  Register              Bits     Access  Reset   Effect
======  ====================  =======  ======  ======  ========================================
0x00    LANE_CONTROL          0        RW      1       enable
0x00    LANE_CONTROL          1        RW      0       force training, clears itself and reads
                                                       as 0
0x01    LANE_STATUS           1:0      RO              state (0 training requested, 1 active)
0x01    LANE_STATUS           7:2      RO              epoch
0x01    LANE_STATUS           15:8     RO              credit count
0x01    LANE_STATUS           17:16    RO              bank 0 (0 free, 1 filling, 2 full, 3
                                                       merging)
0x01    LANE_STATUS           19:18    RO              bank 1, coded as bank 0
0x01    LANE_STATUS           20       RO              aligned
0x01    LANE_STATUS           21       RO              clock present
0x02    EXPECTED_SEQ          15:0     RO              next expected sequence number
0x02    EXPECTED_SEQ          16       RO              valid
0x08    RECORDS               31:0     RC      0       see Counters
0x09    PARTITIONS            31:0     RC      0
0x0A    DROPS                 31:0     RC      0
0x0B    CRC_ERRORS            31:0     RC      0
0x0C    FRAMING_LOSSES        31:0     RC      0
0x0D    TRAININGS             31:0     RC      0
0x0E    ECC_CORRECTED         31:0     RC      0
0x0F    ECC_UNCORRECTABLE     31:0     RC      0
0x10    RESULTS               31:0     RC      0
0x11    DATAGRAMS             31:0     RC      0
0x12    CLOCK_LOSSES          31:0     RC      0
0x28    RECORDS_RESTART       31:0     RR      0       RECORDS, restarted by the read
...     ...                                            ...
0x32    CLOCK_LOSSES_RESTART  31:0     RR      0       CLOCK_LOSSES, restarted by the read
======  ====================  =======  ======  ======  ========================================

RC means read, and cleared by a write of any value. A read at 0x08 to
0x12 never clears a counter. RR is the same counter 0x20 higher, read and
restarted in one access: the answer holds every increment up to the read,
and the counter goes on from the increments that the answer does not hold,
so reading a counter this way at any rate loses no count. A write to an RR
address has no effect and returns status 0. A clear by a write loses the
increments since the last read.

STATUS and LANE_STATUS have no reset value of their own because they show
live state. A bank shows full (2) from the end of its partition
until the merge tree takes it. EXPECTED_SEQ is not valid after a core reset
until the lane's first hello.

A lane with enable cleared keeps its status word at training requested,
does not complete training and lets a merge in progress finish. Setting
enable again lets training complete and a new epoch start. Force training
has the same effect for one training.

Flash commands (FLASH_CMD bits 7:0):

====  ============================================================  =============
Code  Operation                                                     SPI commands
====  ============================================================  =============
1     read FLASH_LEN bytes at FLASH_ADDR into the page buffer       03h
2     program the page buffer at FLASH_ADDR                         06h, 02h, 05h
3     erase the 64 KB sector at FLASH_ADDR                          06h, D8h, 05h
4     read the flash status register into byte 0 of the page        05h
      buffer (FLASH_DATA[0] bits 31:24), the other bytes unchanged
====  ============================================================  =============

The SPI opcodes are 03h read, 02h page program, D8h sector erase, 05h read
status and 06h write enable, sent in mode 0 with a three-byte address.
Program and erase issue the write enable first and poll the flash busy bit
with read status. A code other than 1 to 4 is refused with the error bit,
and nothing reaches the flash. Writes to FLASH_CMD, FLASH_ADDR, FLASH_LEN
and FLASH_DATA while busy are ignored and set the error bit. The production image lies below
0x200000, and the host erases and programs it there. Those 2 MB hold a
compressed LFE5U-85F bitstream (1,801,178 bytes for release 1.0;
uncompressed it is 2,361,191 bytes and does not fit). The golden image
starts at 0x200000 and ends by 0x3EFFFF on the 4 MB flash. Program and erase
at 0x200000 and above are refused with the error bit unless bit 31 of
FLASH_CMD is set, which also covers the last 64 KB sector (0x3F0000) with
the jump page of ``doc/flash_image.rst``. A RELOAD loads the image at
address 0, as a power-up does, and the golden image when that one fails to
load. The error bit
stays set until the next command that is accepted. Read and program are
refused with the error bit unless FLASH_LEN is 1 to 256, judged on all 32
bits (0x204 is refused).

Counters
--------

The counters are 32 bits and wrap. Each lane has its own set.

==================  ==========================================================
Counter             Counts
==================  ==========================================================
RECORDS             records that the lane takes from the record FIFO into a
                    partition, including partitions dropped later
PARTITIONS          final fragments pushed with status 0
DROPS               partition numbers reported dropped, so a range of five
                    adds five and a final fragment with a nonzero status adds
                    one
CRC_ERRORS          CRC-bad blocks (event 1)
FRAMING_LOSSES      losses of framing (event 2), each counted once, because
                    after the first illegal word the framer hunts for the
                    next sync word
TRAININGS           completed trainings (event 3), one for each epoch
ECC_CORRECTED       run-buffer reads with a corrected error, words at or
                    below the bank's last write only
ECC_UNCORRECTABLE   run-buffer reads with an uncorrectable error, likewise
RESULTS             results of the lane that the gatherer has taken into a
                    datagram
DATAGRAMS           descriptors of the lane that the gatherer has finished,
                    of every type
CLOCK_LOSSES        times the forwarded clock was declared lost after it was
                    seen present since the last core reset
==================  ==========================================================

Where requests meet
-------------------

The register bus serves one access at a time, so two host accesses never
meet on it. Requests meet where a host access and the card's own activity
(lanes, flash engine, transmit path) touch one address or resource, or
where two frames arrive at the host port. Each case below has its outcome,
or says that the order is free.

Host port and register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register request runs its operations in order, one at a time, and its
answer is built in the control buffer and leaves only once it is whole. The
answer's Ethernet and IPv4 addresses, and the card's own, are taken when the
request's header is parsed, before any operation of its request has run.

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
Several operations on one address in one     They run in order, each finishing before the next
request                                      starts. A read after a write returns the written
                                             value, and of several writes the last one stays.
A frame whose UDP payload holds a second     Only the first request (its 8-byte header and N
request behind the first                     operations) is carried out and answered. The rest
                                             of the payload is ignored.
Two request frames back to back              They are served one at a time in arrival order.
                                             The second is parsed only after the first one's
                                             answer is whole in the control buffer, so its
                                             operations see every write of the first. Frames
                                             wait in the receive FIFO (15 frames, 4,095 bytes),
                                             and a frame that finds it full is dropped whole
                                             and not answered.
Two ARP requests back to back                Each gets its own reply, in arrival order. The
                                             second waits in the receive FIFO until the first
                                             reply is whole in the control buffer.
Register answer or ARP reply ready while a   It waits for the frame on the wire to end. Control
results frame is being sent                  and results frames then alternate.
Write to CARD_MAC or CARD_IP                 The answers to the writing request and to
                                             requests parsed before it leave from the old
                                             address. Frames whose header is parsed after the
                                             write are matched against the new address. Their
                                             answers and ARP replies, and every results frame
                                             started after the write, leave from it.
Write to DEST_MAC, DEST_IP or DEST_PORT      A results frame uses the values that stand when
while results are being sent                 the card starts that frame. Frames started later
                                             use the new ones.
RESULT_ENABLE cleared while datagrams are    A datagram that the gatherer has started is sent
queued in the lanes                          in full, so at most one results frame follows the
                                             answer to the clearing request. No further
                                             datagram starts. Descriptors and results wait in
                                             the lanes, and at most one of each per lane in the
                                             gatherer's slots, and none is lost. A lane grants no
                                             credit while more than one of its datagrams is
                                             unsent, so its sender soon waits. Once
                                             RESULT_ENABLE is set again the waiting datagrams
                                             leave in their lanes' order, with datagram
                                             numbers running on.
RESULT_ENABLE set while datagrams wait in    A datagram can leave before the answer to the
the lanes                                    setting request, because an answer is sent only
                                             once it is whole.
Datagrams of several lanes ready in the      The gatherer takes them in round-robin order,
same clock                                   starting after the lane it served last.
===========================================  =================================================

Counters
~~~~~~~~

A read never clears a counter. A write clears it, and an increment in the
clock of the write is lost. Note that a read followed by a clearing write
is not atomic, because the two accesses are at least several clocks apart
and the increments between them are lost as well. A host that needs exact
totals should leave the counters running and take differences modulo
2^32.

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
Read of a counter in the clock of an         The read returns the value without that
increment                                    increment. The increment is kept and shows in the
                                             next read.
Write to a counter in the clock of an        The counter is zero afterwards and that increment
increment                                    is lost. Increments in later clocks count.
===========================================  =================================================

Lanes
~~~~~

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
Force training while a partition fills       The partition is dropped with reason 4 and
                                             reported alone in one drop report. A merge in the
                                             other bank completes and is reported as usual.
                                             Training starts at once, and the new epoch follows
                                             the next lock (TRAININGS and the epoch each rise
                                             by one). A partition whose first header has not
                                             yet been taken by lane control (up to two clocks
                                             after it leaves the record FIFO) is discarded
                                             with the session instead, and the hello of the
                                             new epoch reports its number with reason 8.
Force training while a partition merges      The merge completes and is reported. The new
and none fills                               epoch starts with a count of one until that bank
                                             is released.
Force training while the lane already        The alignment restarts, and the epoch starts
requests training                            after the new lock.
Credit released by a merge and a bank        The credits come one a clock from the clock after
freed by a drop in the same clock            the release, each only while at most one
                                             descriptor is unsent. The order of the final
                                             fragment and the drop report in the descriptor
                                             queue is free.
Credit release waiting on the datagram       The lane's credit count rises at most three clocks
condition when the gatherer finishes a       after the gatherer takes the last result of the
descriptor                                   descriptor, or the descriptor itself when it has
                                             none.
Block header leaving the record FIFO in the  The block is checked against the count after the
clock that the count rises                   rise.
ECC_INJECT with single and double set        The next write gets the double error only. It is
                                             read as uncorrectable, and the partition is
                                             dropped with reason 7.
ECC_INJECT before an earlier injection of    The two are merged. The next write gets the
the lane was used                            double error if either asked for it and the
                                             single error otherwise. One codeword is corrupted.
ECC_INJECT with no run-buffer write coming   It stays armed until the lane's next run-buffer
                                             write, in either bank.
===========================================  =================================================

Flash and reload
~~~~~~~~~~~~~~~~

The flash controller answers every access at once, also while an
operation runs, so a flash operation never holds up the register bus.

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
Write to FLASH_CMD, FLASH_ADDR, FLASH_LEN    Ignored, and the error bit is set. The operation
or FLASH_DATA while an operation runs        goes on unchanged.
Write to FLASH_STATUS while an operation     Ignored, and the error bit is left as it is.
runs
Write to any register outside the flash      Carried out as usual. The error bit is left as it
window while an operation runs               is.
Read of a flash register while an            Allowed. FLASH_DATA reads as zero while
operation runs                               FLASH_STATUS shows busy, because the buffer's one
                                             read port then serves the engine. The other
                                             registers read as usual.
RELOAD with the key while an operation runs  Accepted. The operation runs to its end, and
                                             PROGRAMN goes low 7,500 core clocks after
                                             FLASH_STATUS shows it no longer busy.
RELOAD with another value, or the key a      Ignored, without the error bit.
second time
Flash register write after an accepted       Ignored, and the error bit is set, also once the
RELOAD                                       operation has ended.
RELOAD and the answer to its request         The answer leaves before PROGRAMN goes low.
===========================================  =================================================

Every operation is bounded in time. Its own transfer (write enable,
command, address and data) must end within 11,520 core clocks (153.6 us,
against 8,849 for a full-page read), and after a program or an erase the
flash's busy bit must read clear within 375,000 clocks (5 ms) or
225,000,000 clocks (3 s). These are assumed worst cases for 3.3 V QSPI NOR
flash of 32 to 128 Mbit, since the board's part is not named. An
operation that runs out is ended with the flash deselected, at once during
a transfer and after the status poll under way while busy is polled, and
FLASH_STATUS then shows busy 0 and error 1. A RELOAD written meanwhile
drives PROGRAMN 7,500 clocks after that. The flash itself may still be
busy, which a status read (command 4) shows.

A register request that an rx reset cuts (``doc/clocks.rst``) marks the
page buffer stale (FLASH_STATUS bit 2), since its missing operations may
have been writes to it. While the mark is set, program is refused with the
error bit and nothing reaches the flash. Erase, read and status read are
allowed. The mark clears once FLASH_DATA[0] to [63] have been written again
in ascending order (other accesses may come between them, a word out of
order does not count), or once a read with FLASH_LEN 256 has ended. A core
reset clears the mark but not the buffer.

Resets
~~~~~~

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
Core reset while a lane's datagram is on     The transmit reset that comes with every core
the wire                                     reset cuts the frame short (the host sees a bad
                                             FCS), and frames waiting in the transmit FIFO
                                             are discarded. Nothing leaves
                                             the card and no request is answered while the
                                             core is in reset, and requests that arrive then
                                             are dropped. Afterwards RESULT_ENABLE is 0, so no
                                             datagram leaves until the host sets it again.
                                             Each lane then sends its lane-restarted record
                                             first, with datagram number 0. The partition whose
                                             datagram was cut is not reported again, because
                                             the lane-restarted record stands for it.
===========================================  =================================================
