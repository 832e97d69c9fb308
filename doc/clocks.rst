Clocks, resets and crossings
============================

The card has thirteen clocks, and eight of them clock logic. One EHXPLLL
on the 25 MHz reference makes the core clock and the two RGMII transmit
clocks, the PHY supplies the receive clock, and each link brings its own
forwarded clock, which is geared down to a word clock. We treat every pair
of domains as asynchronous, so every signal that leaves its domain goes
through one of five structures: a Gray-pointer FIFO, a memory whose read
is released by a Gray pointer, a two-flop synchronizer of a quasi-static
level, a toggle synchronizer, or a reset synchronizer.
``flow/cdc_check.py`` finds every crossing in the synthesized netlist and
fails on any that is not in the crossing table below or is not built the
way its row says.

Clocks
------

==================  ============================  ========  ==========================================
Clock               Source                        MHz       Clocks
==================  ============================  ========  ==========================================
``ref_clk``         pin on the bank 1 GPLL input  25        the PLL only
``core_clk``        EHXPLLL CLKOP, VCO 750 / 10   75        lanes after the record FIFO, clock
                                                            monitors, host interface, gatherer,
                                                            registers, flash, frame FIFO core sides,
                                                            status outputs, PHY reset
``tx_clk``          EHXPLLL CLKOS, VCO 750 / 6    125       ``mac_tx``, transmit FIFO read side,
                                                            ODDRX1F of TXD and TX_CTL
``tx_clk90``        EHXPLLL CLKOS2, VCO 750 / 6,  125       ODDRX1F of TXC only
                    1.5 VCO periods after CLKOS
``rx_clk``          RGMII RXC on a bank 0 PCLK    125       IDDRX1F of RXD and RX_CTL, ``mac_rx``,
                                                            receive FIFO write side
``link_eclk[l]``    link ``l`` forwarded clock,   250       IDDRX2F edge clock only, and on links 1
                    ECLKSYNCB, on links 1 and 3             and 3 the CLKDIVF through the second
                    also a second ECLKSYNCB                 ECLKSYNCB
``link_sclk[l]``    CLKDIVF of ``link_eclk[l]``,  125       IDDRX2F word clock, ``link_align``,
                    divide by 2                             ``link_framer``, record FIFO write side,
                                                            clock monitor divider, link reset
                                                            synchronizer
==================  ============================  ========  ==========================================

Links 1 and 3 each have a second ECLKSYNCB on the same clock pin, which
feeds only the CLKDIVF. A BEL attribute places it at
``X0/Y47/ECLKSYNC1_BK6`` (link 1) or ``X126/Y47/ECLKSYNC1_BK3`` (link 3).
We need it because the nextpnr 0.11 packer gives the edge clock of every
bank index 0 and then puts each CLKDIVF on the divider of the same index,
so both dividers of a side would land on CLKDIV0. The packer follows the
placed second synchronizer to CLKDIV1. The IDDRX2F cells of these links
then take ECLK and SCLK from two edge-clock trees of one bank. The skew
between those trees is not in the open database, and we assume it to be
small. The per-pair bit slip takes up the gearing phase either way.

The PLL feeds back from CLKOP, so ``core_clk`` is the phase reference.
``tx_clk90`` trails ``tx_clk`` by 2 ns and drives only the TXC output cell,
whose data inputs are the constants 1 and 0 and whose reset is tied off,
so no path ends in that domain. In the netlist the link clocks are named
``lane_sclk[l]`` and the receive clock ``rx_clk``.

The three PLL outputs are related, since their periods divide 40 ns. We
still treat ``core_clk`` and ``tx_clk`` as asynchronous and pass frames
between them through a frame FIFO, so no path between the two relies on a
timed phase relation.

Resets
------

Every reset is active high and comes out of a ``reset_sync`` chain of three
flops, which asserts as soon as its cause rises and releases on the third
edge of its own clock after the cause falls. Units use the synchronized
reset as a synchronous reset, so a unit is reset only while its clock runs.

=================  =============  ====================================  ============================================
Reset              Clock          Cause                                 Resets
=================  =============  ====================================  ============================================
``core_reset``     ``core_clk``   ``reset_n`` low or PLL not locked     everything in the core domain, record FIFO
                                                                        read sides, frame FIFO core sides, PHY
                                                                        (``phy_reset_n``)
``tx_reset``       ``tx_clk``     ``reset_n`` low or PLL not locked     ``mac_tx``, transmit FIFO read side, TXD
                                                                        and TX_CTL output cells
``rx_reset``       ``rx_clk``     ``reset_n`` low                       ``mac_rx``, receive FIFO write side
``lane_reset[l]``  link ``l``     ``core_reset``, or the clock monitor  IDDRX2F cells, ``link_align``,
                                  of link ``l`` reporting no clock      ``link_framer``, record FIFO write side
=================  =============  ====================================  ============================================

Each lane registers its own copy of ``core_reset`` and resets its units
from that copy, so the long route from the reset flop to a lane ends in
one flop, and a lane enters and leaves reset one core clock after the
host. Every signal between the host and a lane is a level or comes from a
flop that is low in reset, so neither side acts on the other in that
clock. The core reset's synchronizer repeats its last flop five times
(``reset_sync`` with ``COPIES`` of 5), one copy for the host and one for each
lane, and all five are released on the same edge. A lane's copy resets its
record FIFO's read side, its clock monitor and its link reset synchronizer,
and the lane registers it once more. With one flop for all of them, an 8.45
to 9.60 ns net crossed the device from the flop near the PLL to lane 3's
record FIFO and started the core clock's longest path on three of the four
seeds of 6c8dbc3 (``runs/16-release-link-reset.md``).

Below those copies the core reset fans out as a small tree of kept flops,
so no reset net has to reach across a region. The host's copy loads five
flops, one each for the registers, the host interface, the gatherer, the
flash controller and the transmit side, and each lane's copy loads one
flop in the lane. Every flop of the tree is one stage, so the host and the
lanes still leave reset on the same core clock. With the host's copy on
one net, 10.18 ns of a core path at grade 7 was that net (seed 2 of
5aaefef). A simulation check in the host stops a run in which two flops of
the tree differ.

The link reset's synchronizer repeats its last flop (``reset_sync`` with
``COPIES`` of 2): both copies load the same second stage, so they are set
together and released on the same link clock edge. One copy resets the
framer and the record FIFO's write side in the lane's region, the other
leaves ``card_core`` as ``lane_reset[l]`` for the capture and aligner
beside the link's pins. With one flop for both, the net between the two
places was 4.20 ns of an 8.47 ns path into the aligner, which missed the
link clock on seed 2 of 158a6cf (``runs/15-release-seeds.md``). A
simulation check in ``reset_sync`` stops a run in which two copies differ;
``tb/unit/link`` shows it stop on a copy forced apart.

Each FIFO also carries the reset of one side over to the other, so both
sides clear together and the reading side shows nothing until both are out
of reset. The record FIFO does this with two more ``reset_sync`` chains
(``u_rd_reset_at_wr`` and ``u_wr_reset_at_rd``). The frame FIFO cannot
wait for the other side's clock, which may be stopped (RXC while the PHY is
in reset, tx_clk with the PLL). Each side's reset sets a two-flop hold on
the other side (``wr_hold``, ``rd_hold``) straight from the reset flop, and
that hold ends two of the other side's clocks after the reset. Through that
hold the reset also sets its own side's ack hold (``wr_hold_ack``,
``rd_hold_ack``), which ends two clocks after the other side's hold, once
that side has cleared. Neither side therefore reads the other's pointers or
frame count before they have been cleared, in any order of resets and
clock stops.

A few flops have no reset on purpose. The synchronizer stages need none,
because they fill with the source value within two clocks. The clock
monitor's divider in the link domain runs from its power-up value, since
the link domain is held in reset until the monitor has seen the clock.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

In the card the resets come in three groups. ``reset_n`` resets every
domain. A loss of PLL lock resets the core and tx domains, and through the
core every link domain. A stopped forwarded clock resets its own link
domain, and that is the only reset that happens alone. The testbench
forces each of the others alone as well (``t_resets``), and the table says
what each does by itself, so a real reset is the sum of its rows. The
behaviour seen at the ports is in the specification, section Clock
domains and resets.

=========  ============================================  ================================================
Reset      Inside the domain                             What the other domains see
=========  ============================================  ================================================
core       Lanes, gatherer, host interface, registers    Every link domain is held in reset through its
           and flash controller start afresh. The        link reset synchronizer, until the core is out
           record FIFO read sides and the frame FIFO     of reset and the link's clock monitor has
           core sides clear, and ``phy_reset_n`` is      counted ``PRESENT_EDGES`` again. The transmit
           low, so the PHY is reset as well.             FIFO's read side clears through ``rd_hold``,
                                                         so the frame on the wire ends with a transmit
                                                         error and the frames queued behind it are
                                                         lost. The receive FIFO's write side clears
                                                         through ``wr_hold``, so frames that arrive
                                                         meanwhile are dropped.
link l     IDDRX2F cells, ``link_align``,                The record FIFO's read side clears at once
           ``link_framer`` and the record FIFO write     through ``u_wr_reset_at_rd`` and reads empty.
           side clear, and alignment is lost. The        The lane drops a filling partition, with reason
           link-side flops take their reset only when    5 when the clock was lost and 4 otherwise, lets
           the clock runs, and the monitor keeps the     a merge finish and requests training. The other
           reset asserted for ``PRESENT_EDGES`` divider  links, rx and tx carry on.
           edges after the clock returns, so the write
           pointers are clear long before the read side
           leaves reset.
rx         ``mac_rx`` and the receive FIFO write side    The receive FIFO's read side clears through
           clear. The frame being received is dropped.   ``rd_hold``, and complete frames that it held
                                                         are lost without an answer. A request that the
                                                         host interface is reading at that moment is
                                                         closed by one empty last beat and answered as
                                                         a request cut short.
tx         ``mac_tx``, the transmit FIFO read side and   The transmit FIFO's write side clears through
           the TXD and TX_CTL cells clear. The frame on  ``wr_hold``. A frame that the host interface is
           the wire is cut short.                        writing is thrown away up to its commit, and
                                                         committed frames are lost, register answers
                                                         among them. The host interface waits while the
                                                         FIFO refuses writes.
=========  ============================================  ================================================

A request cut short by an rx reset is answered with status 2 for the
operations that had not been read, and an operation that the reset cuts in
its middle is answered with status 2 and not carried out. The host
interface tells the cut from the receive FIFO having no byte ready inside a
frame, which a committed frame never shows, because the FIFO's empty last
beat after a reset looks like a real byte at its ports. A cut request also
marks the flash page buffer stale (``doc/interface.rst``, Flash and
reload). Only a forced rx reset can cut a request, because ``reset_n``
resets the core together with the rx domain.

No port accepts a transfer while the logic behind it is in reset. The
record FIFO and the two frame FIFOs read empty and refuse writes while
either side is in reset or held. The record FIFO also refuses writes in its
first two clocks out of reset, because its space flag follows the free
count a clock later, and a link writes only after it has aligned. A frame
FIFO's write side refuses writes until its ack hold ends, at most 3 clocks
of the other side and 4 of its own after its reset, and in its first clock
after that, because its free-space flags are recomputed then. The receive
FIFO can therefore drop a frame whose preamble starts as its reset ends,
which the card does not see, because ``reset_n`` resets the PHY as well. The
register bus is reached only through the receive FIFO, and the flash
controller and the status outputs belong to the core domain, so they do
nothing while it is in reset. The first access after any reset is answered
normally (``t_resets`` reads ID in the first frame after each reset).

Crossing structures
-------------------

Gray-pointer FIFO
  Each side keeps its pointer in binary and a registered Gray copy, and
  only the Gray copy crosses, through two flops per bit. A pointer moves
  by at most one per source clock, so at most one bit of the copy changes
  per source clock and the reader sees either the old or the new value.
  The record FIFO's block commit can move the pointer by 65 entries, so
  its published copy walks towards the committed pointer one entry per
  link clock. The routed skew across the bits of one pointer must stay
  below one destination clock period.

Memory read released by a pointer
  The FIFO storage is written in the source domain and read in the
  destination domain. An entry is read only after the pointer that covers
  it has crossed, which is at least one source clock and two destination
  clocks after the write, so the read data is stable when it is sampled.
  The record and frame FIFO data sit in DP16KD blocks whose read register
  is in the read clock. The frame FIFO's ring of frame ends is small and
  is read combinationally, so its destinations are the ``frame_end``
  register and the ``first_end`` flag. ``first_end`` compares the ring's
  next frame end with the read pointer on every clock, and its value is
  used only in the clock after a frame starts, when the entry it sampled
  has crossed. In other clocks it may sample an entry being written and is
  ignored. The transmit FIFO's storage is a DP16KD with its output register
  on (``ebr.memory_block``), read in ``tx_clk``.

Level synchronizer
  A single bit that changes seldom (``aligned``, ``train_request``, PLL
  lock) goes through two flops, and nothing depends on the exact clock in
  which a change arrives. A level shorter than one destination clock plus
  the sampling window can be missed, so the receiving logic treats these
  bits as levels and never as pulses.

Toggle synchronizer
  The clock monitor runs a two-bit counter on the link clock and brings
  its top bit over as a level. Each level lasts two link clocks (16 ns),
  longer than one core clock (13.3 ns), so every level is sampled at least
  once and no edge is lost. The margin is 2.7 ns.

Reset synchronizer
  A ``reset_sync`` chain or a frame FIFO hold takes an asynchronous set
  from another domain. Its first stage loads a constant and each later
  stage loads the one before, so the release is synchronous.

No crossing uses a handshake with a held data bus. The check still knows
the structure (``handshake``): the captured flops may see many bits of the
other domain, but their enable must come from their own domain.

Crossing table
--------------

The check reads this table. A row names the module in whose scope its
signals are found, the source register or memory, and the first flop of
the synchronizer (or the memory) as the destination. ``*`` stands for any
text, so one row covers every lane. A reset row takes a stage whatever
sets it, because a reset synchronizer is safe for any cause, so its Source
column only records the cause.

======================  ==========  ===============  ===================================  ========================================  ================  ================
Crossing                Structure   Module           Source                               Destination                               From              To
======================  ==========  ===============  ===================================  ========================================  ================  ================
record write pointer    gray        record_fifo      ``published_gray*``                  ``u_wr_gray_sync.meta*``                  link_sclk[l]      core_clk
record read pointer     gray        record_fifo      ``rd_gray*``                         ``u_rd_gray_sync.meta*``                  core_clk          link_sclk[l]
record storage          memory      record_fifo      ``memory``                           ``memory``                                link_sclk[l]      core_clk
record FIFO resets      reset       record_fifo      ``*``                                ``u_rd_reset_at_wr.chain*``               core_clk          link_sclk[l]
                                                                                          ``u_wr_reset_at_rd.chain*``               link_sclk[l]      core_clk
frame write count       gray        frame_fifo       ``wr_frames_gray*``                  ``wr_frames_gray_meta*``                  rx_clk, core_clk  core_clk, tx_clk
frame read pointer      gray        frame_fifo       ``rd_pointer_gray*``                 ``rd_pointer_gray_meta*``                 core_clk, tx_clk  rx_clk, core_clk
frame read count        gray        frame_fifo       ``rd_frames_gray*``                  ``rd_frames_gray_meta*``                  core_clk, tx_clk  rx_clk, core_clk
frame storage           memory      frame_fifo       ``memory``                           ``memory``                                rx_clk, core_clk  core_clk, tx_clk
                                                     ``ebr.memory_block``                 ``ebr.memory_block``                      core_clk          tx_clk
frame end ring          memory      frame_fifo       ``frame_ends*``                      ``frame_end*``                            rx_clk, core_clk  core_clk, tx_clk
                                                     ``frame_ends*``                      ``first_end``                             rx_clk, core_clk  core_clk, tx_clk
frame FIFO holds        reset       frame_fifo       ``rd_reset``                         ``wr_hold*``                              core_clk, tx_clk  rx_clk, core_clk
                                                     ``wr_reset``                         ``rd_hold*``                              rx_clk, core_clk  core_clk, tx_clk
                                                     ``rd_hold*``                         ``wr_hold_ack*``                          core_clk, tx_clk  rx_clk, core_clk
                                                     ``wr_hold*``                         ``rd_hold_ack*``                          rx_clk, core_clk  core_clk, tx_clk
link aligned            level       card_core        ``lane_aligned*``                    ``lanes*.aligned_sync.meta*``             link_sclk[l]      core_clk
training request        level       link_align       ``train_request``                    ``u_train_sync.meta*``                    core_clk          link_sclk[l]
link clock presence     toggle      clock_monitor    ``divider*``                         ``u_toggle_sync.meta*``                   link_sclk[l]      core_clk
PLL lock                level       reg_bank         ``pll_locked``                       ``pll_sync[0]``                           PLL LOCK          core_clk
domain resets           reset       reset_sync       ``*``                                ``chain*``                                any               own clock
======================  ==========  ===============  ===================================  ========================================  ================  ================

Routed bounds
~~~~~~~~~~~~~

Only the Gray pointers need a routed bound. The bits of one pointer must
reach their first synchronizer flops with a skew below one period of the
destination clock, which is 13.3 ns into the core and 8 ns into a link,
rx or tx domain. The other structures need none. A level or toggle is held
for longer than any routed delay, a reset synchronizer releases in its own
clock, and a FIFO entry has been written for at least one source clock and
two destination clocks before it is read.

The table gives every row of the crossing table with the bound it needs and
what the routed check measured on the whole card. The figures are from the
netlist of commit d2d56d8 (release 3.0), placed and routed at speed grade 7
with seed 2, the committed seed, with every block RAM on its site
(``runs/26-heap-placement.md``), and were read with ``flow/cdc_check.py
--pnr`` on that seed's report. The check measures the spread of the Gray
bits. The largest is 1.32 ns, on lane 3's record read pointer into the
link, against a bound of 8 ns. For the other rows it only confirms that
every routed connection between two clocks ends on a crossing found in the
netlist, and the reset and level rows quote the worst cross-clock path
that nextpnr reported, which for a reset is an asynchronous assertion.
nextpnr reports one such path for each pair of clocks, so a row whose
paths are never the worst of their pair is not measured. The grade 8
figures of release 1.0 (6c8dbc3, seed 2) are given beside them.

======================  ======================  ======================================  ===============================
Crossing                Routed bound            Grade 7, d2d56d8 seed 2                 Grade 8, 6c8dbc3 seed 2
======================  ======================  ======================================  ===============================
record write pointer    skew below 13.3 ns      0.31 to 0.79 ns over the four lanes,    0.30 to 0.48 ns, met
                                                lane 1 worst, met
record read pointer     skew below 8.0 ns       0.53 to 1.32 ns, lane 3 worst, met      0.15 to 0.89 ns, met
record storage          none                    not measured                            not measured
record FIFO resets      none                    not measured                            core to link 5.47 to 8.58 ns,
                                                                                        link to core at most 2.38 ns
frame write count       skew below 13.3 ns      receive FIFO 0.38 ns, met               0.25 ns, met
                        (rx to core), 8.0 ns    transmit FIFO 0.30 ns, met              0.28 ns, met
                        (core to tx)
frame read pointer      skew below 8.0 ns       receive FIFO 0.79 ns (13 bits), met     0.66 ns, met
                        (core to rx), 13.3 ns   transmit FIFO 0.50 ns (11 bits), met    0.39 ns, met
                        (tx to core)
frame read count        skew below 8.0 ns       receive FIFO 0.37 ns, met               0.32 ns, met
                        (core to rx), 13.3 ns   transmit FIFO 0.13 ns, met              0.28 ns, met
                        (tx to core)
frame storage           none                    not measured                            not measured
frame end ring          none                    not measured                            not measured
frame FIFO holds        none                    core to rx 3.33 ns, core to tx 1.58     1.13 to 1.83 ns
                                                ns, rx to core 2.18 ns, tx to core
                                                1.37 ns
link aligned            none                    link to core 1.89 to 1.95 ns (lanes     not measured
                                                0 to 2)
training request        none                    not measured                            not measured
link clock presence     none                    not measured                            not measured
PLL lock                none                    not measured                            not measured
domain resets           none                    core to link 2.76 to 4.31 ns (the       core to link 7.31 ns
                                                lanes' link reset copies)
======================  ======================  ======================================  ===============================

The core-to-link reset paths are shorter than at grade 8 because each lane
now has its own copy of the core reset's last flop, placed near the lane.
The check passes on seeds 1, 3 and 4 of d2d56d8 as well, with Gray skew at
most 0.99 ns.

nextpnr checks hold after routing on every path within a clock and
between clocks it finds related, and lists a path only when it violates.
It takes the global clock networks as having no delay, and it times a
clock made in logic with the clock-to-clock delay of the wrong sign, which
is one more reason that no clock of the card is made in logic.
``flow/report.py`` fails a run on any hold violation and on any clock made
in logic (``runs/06-hold.md``).

There is no multicycle or false path inside any clock. nextpnr takes no
such constraint (its ``set_false_path`` does nothing), and
``constr/card.lpf`` holds none, so every path within a domain is timed in
one clock. The crossings do rely on a few registers holding their
value over more than one clock of the other side:

==========================  ===========================================  =====================================
Property                    Why it holds                                 Checked by
==========================  ===========================================  =====================================
A Gray copy moves by at     every pointer steps by one, and the record   ``tb/unit/cdc/tb_cdc_gray.sv``, all
most one bit per source     FIFO publishes its commit one entry per      eight pointers, resets of each domain
clock, except for the jump  link clock                                   at random points in traffic
to zero while the reader
is cleared
Every level of              it is a core register, and a core clock      construction
``train_request`` lasts     (13.3 ns) is longer than a link clock plus
longer than a link clock    its sampling window
and its sampling window
Every level of the clock    a two-bit counter, 16 ns against 13.3 ns     construction
monitor's ``divider[1]``
lasts longer than a core
clock
==========================  ===========================================  =====================================

Running the check
-----------------

The check works on a flattened netlist, which is what ``flow/synth.tcl``
writes (``make synth`` gives ``build/synth/card_top.json``). Names in the
flattened netlist keep the hierarchy (``core.lanes[2].records.rd_gray``),
and the ``$scopeinfo`` cells tell which module each scope is, so a row's
names are looked up inside every instance of its module.

::

    python3 flow/cdc_check.py build/synth/card_top.json
    python3 flow/cdc_check.py build/synth/card_top.json --pnr build/pnr/seed1/report.json

For every flop, block RAM port, LUT RAM write port and I/O register, the
check follows each data, enable and synchronous reset input back through
LUTs, carry cells and LUT RAM reads to the flops, RAMs, input pins and the
PLL lock output that drive it. Each clock is traced back through ECLKSYNCB
and DCCA to a pin, a PLL output or a CLKDIVF. A flop whose cone holds a
flop of another clock, or the PLL lock, is a crossing. So is a flop whose
asynchronous set or reset comes from another clock or from a pin, and a
block RAM written in one clock and read in another. A crossing passes only
when a row of the table names it and it has the row's structure:

* ``gray``, ``level`` and ``toggle`` need a flop that sees exactly one bit
  of the other domain, straight from the source flop with no logic between
  them, and that drives only flops of its own clock.
* ``reset`` needs a flop set or reset asynchronously whose data input is a
  constant or the previous stage on the same reset net.
* ``memory`` needs the other domain to arrive only as memory contents.

A cell type that the check does not know, a clock made in logic, a missing
file or an unreadable table is an error, and the check exits with 1.

With ``--pnr`` the check also reads the nextpnr report. It needs the
per-net delays that nextpnr writes with ``--detailed-timing-report``. For
every Gray pointer it takes the routed arrival of each bit at its first
synchronizer flop and checks the spread against the destination period
from the report's clock constraints. The arrival that nextpnr reports
includes the source flop's clock-to-out, which is the same for every bit
and drops out of the spread. The skew of the destination clock tree is not
in the figure, and we rely on it being far below the margin. The check
also fails on any routed connection that nextpnr sees between two clocks
and that ends on a flop outside the crossings found in the netlist. The
worst cross-clock path of each clock pair, which nextpnr reports as a
critical path, is printed for reference.

``tb/unit/cdc/run.sh`` runs the check on small synthesized tops, on a test
design with planted crossings (``tb/unit/cdc/cdc_planted.v``), on place and
route runs of the two FIFOs, on doctored reports and tables, and on the
card netlist when it is given as a second argument. It also runs
``tb/unit/cdc/tb_cdc_gray.sv`` under Icarus, once on the real FIFOs and
once on a copy of the record FIFO that publishes a whole block at once.

Results
-------

The structural check was run on the whole card, synthesized by
``make synth`` from the present RTL, and on the units below. Every
crossing that it found is in the table and has its row's structure.

=====================  ==============================================  ========
Netlist                Crossings found                                 Result
=====================  ==============================================  ========
``card_top``           124 pointer and count bits, 11 block RAMs, 26   pass
                       ring bits, 13 level and toggle bits, 69 reset
                       stages
``record_fifo``        20 pointer bits, 2 RAMs, 6 reset stages         pass
``frame_fifo``         23 pointer and count bits, 2 RAMs, 13 ring      pass
                       bits, 8 hold stages
``host_top``           both frame FIFOs                                pass
``clock_monitor``      1 toggle bit                                    pass
``link_rx``            none, since ``train_request`` is a port here    pass
=====================  ==============================================  ========

The planted design fails as it should on each of its four faults: a flop
feeding logic in the other clock, two Gray bits combined in front of a
synchronizer, an asynchronous reset straight from the other clock, and a
LUT RAM written in one clock and read in the other.

The routed bound could be checked only out of context, on the two FIFOs
placed and routed alone at speed grade 8 with their clocks at 125 and
75 MHz:

=============================  ====  ==========  ===========  ========
Pointer                        Bits  Skew (ns)   Bound (ns)   Result
=============================  ====  ==========  ===========  ========
``record_fifo`` write pointer  10    0.23        13.3         met
``record_fifo`` read pointer   10    0.38        8.0          met
``frame_fifo`` write count     5     0.28        13.3         met
``frame_fifo`` read pointer    13    0.27        8.0          met
``frame_fifo`` read count      5     0.11        8.0          met
=============================  ====  ==========  ===========  ========

On the whole card the check passed on the first place and route, which
``flow/pnr.sh`` runs with ``--detailed-timing-report``, with the figures in
the table under Routed bounds.
