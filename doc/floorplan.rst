Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles in nextpnr's coordinates, with x
growing to the right and y growing downwards. Its 208 block RAMs lie in four
rows of 52 at y = 22, 46, 70 and 82, in columns from x = 4 to x = 120. The
side banks hold the links: bank 7 (link 0) and bank 6 (link 1) on the left
edge at x = 0, bank 2 (link 2) and bank 3 (link 3) on the right edge at
x = 126. Each link's pins run from y = 17 to 44 (upper banks) or y = 47 to 86
(lower banks). The RGMII bank is on the top edge between x = 13 and 65, the
reference clock at x = 121, and the flash on the bottom edge near x = 10.

Each lane is placed on the side of its link, so that its record FIFO and
framer are close to the capture cells and its 47 block RAMs are on that
side's half of two rows. The host logic is left free and settles under the
RGMII bank, between the lanes' regions.

Regions
-------

``flow/floorplan.py`` runs before placement and constrains cells by their
hierarchical name. Only logic LUTs and block RAMs are constrained. Carry
chains, distributed RAMs and flip-flops are left free, because nextpnr's
strict legaliser places every chain and distributed RAM as a cluster, never
moves one again once it is placed, and searches without limit for a tile
inside the cluster's region. With those cells in the regions it stalled on
most seeds at the card's fill (``runs/11-pnr-slots.md``). A free cluster
still settles near its neighbours, since the solver pulls it there before
legalisation. ``FLOORPLAN_CLUSTERS=1`` and ``FLOORPLAN_FF=1`` put the
clusters and the flip-flops back into the regions.

The default plan (``FLOORPLAN=loose``) is the one that the card is placed
with:

=============  ====================  ===============================
Region         Tiles (x0, y0, x1,    Cells
               y1)
=============  ====================  ===============================
lanes[0]       1, 1, 70, 60          ``core.lanes[0].*``
lanes[1]       1, 35, 70, 94         ``core.lanes[1].*``
lanes[2]       56, 1, 125, 60        ``core.lanes[2].*``
lanes[3]       56, 35, 125, 94       ``core.lanes[3].*``
=============  ====================  ===============================

The loose plan also keeps each link's capture and aligner (``links[l].*``,
logic LUTs only) and the link reset's copy that resets them in the link's
strip beside its pins (the ``link[l]`` rectangles of the planned layout
below); ``FLOORPLAN_PINS=0`` frees them. At grade 7 the placer had left
that flop beside the lane's logic, 2.6 to 4.6 ns of net from the aligner
(``runs/17-grade7-baseline.md``). The strip is 43 rows tall, so the flop can
still land 30 rows from the aligner's flops (``runs/18-grade7-attempts.md``).
The host's transmit MAC and transmit FIFO (``core.host.transmitter.*`` and
``core.host.transmit_fifo.*``, logic LUTs only) go in the same way to the
``host_tx`` rectangle (1, 1, 30, 21), beside the RGMII transmit pins at
x = 13 to 18 and the transmit FIFO's block RAM at (17, 22). Without it the
placer spread the transmit side along the top edge on some netlists, and
tx_clk missed on every seed of 0cee6f3 (``runs/23-minmax-grade7.md``).

A lane's region takes the upper or lower two thirds of its side, and the
regions of the two lanes on one side overlap by 26 rows. This leaves the
placer room to trade space between lanes, which it needs because the card
fills 93 % of the device's LUT positions when each distributed RAM write
port is counted.

``FLOORPLAN=1`` is the planned layout. Each lane gets its own quadrant
(x 1 to 63 or 64 to 125, y 1 to 46 or 47 to 94), each link's capture,
aligner, framer and record FIFO a strip 14 columns wide beside its pins, and
the host a band under the RGMII bank (x 14 to 112, y 1 to 22). The band
reaches the first block RAM row at y = 22, since the host's frame FIFOs are
block RAMs and a band without a block RAM site stalls the legaliser's block
RAM step. ``FLOORPLAN=blocks`` constrains only the block RAMs, and
``FLOORPLAN=0`` places without regions.

Strict legalisation can still stall on a seed with either plan, and it did
so without regions as well, so the card's fill (91 % of the LUT positions)
is near what this legaliser handles. The seeds of each run and their
outcome are in the run records.

Placer
------

The card is placed with nextpnr's HeAP placer and its annealing
refinement, which honours the same regions. At 82 % of the LUT positions
its layouts of e2b3f2a's netlist had about 6 % less placer wirelength than
the static placer's and routed in 632 to 1,222 router2 iterations on all
four seeds, where the static placer's took 1,244 iterations or more, or did
not converge in over two hours. Release 3.0's four layouts routed in 1,362
to 2,527 iterations (``runs/26-heap-placement.md``). The static
placer had been chosen at 85 % and more, while carry chains still had
regions and the block RAMs no sites. HeAP then gave up on the first cell
of a chain (``runs/10-pnr-staged.md``), or left router2 about four times
as many overused wires (``runs/11-pnr-slots.md``). The static placer stays
available as ``PLACER=static``.

Block RAM sites
---------------

The block RAMs are not placed by the solver at all. Every one is bound to
a site listed in ``flow/ram_sites.csv`` (``FLOORPLAN_RAM=sites``, the
default), which ``flow/ram_sites.py`` wrote from the routed placement of
seed 3 of 51cb140, a seed whose solve had placed them inside the lane
regions. With the block RAMs in the lane regions the static placer's solve
held 32 to 48 of the 183 overlapping without end on three of four seeds
from 9b8df27 on, and it reached the legaliser once the block RAMs had no
region (``FLOORPLAN_RAM=free``), but those placements routed with more
overuse, since the block RAMs moved away from their lanes
(``runs/19-grade7-ram-sites.md``). The host's three frame FIFO block RAMs are moved in the
file to the first row beside their RGMII pins (the transmit FIFO to x = 17,
under the transmit pins at x = 13 to 18, the receive FIFO to x = 58 and 60,
under the receive pins at x = 56 to 60), each swapping sites with a run
buffer block RAM of the same lane side, because with the sites of seed 3
the receive MAC sat 40 columns from its pins and the host interface's
paths set the core clock (``runs/19-grade7-ram-sites.md``). A netlist whose
block RAMs differ from the file's stops the placement, and the file must
then be written again from a routed run of the new netlist.

The min/max result added two result queue blocks a lane, eight in all.
``flow/ram_quadrants.py`` writes the file for such a netlist: it keeps every
listed block, moves the blocks named on its command line, and puts each new
block on the free site nearest its memory's other blocks. The sites in use
come from it with eleven names given. Lane 0's two new blocks take
(51, 46) and (55, 46) beside its other three at x = 49 to 58, which lane 1's
two run-buffer blocks give up by moving to (58, 70) and (64, 70) and one of
lane 0's own by moving to (37, 46). Lane 1's new blocks go to (60, 70) and
(62, 70) below its other three, lane 2's to (69, 46) and (100, 46), and lane
3's to (69, 70) and (75, 70). Every result queue then stays within about 30
columns of the device's middle, where the gatherer is placed. With the
``--quadrants`` rule instead, which puts each lane's 47 blocks in its own
quadrant, lanes 1 and 3 lost their result queues to the corners (x = 4 to
13 on row 82 and x = 107 to 116 on row 70), 60 to 80 tiles from the
gatherer, and router2 still had 1,690 to 3,138 overused wires after 453 to
665 iterations (``runs/23-minmax-grade7.md``). Leaving the new blocks to
the placer inside their lane regions (``FLOORPLAN_RAM_UNLISTED=region``)
cannot work here, because the regions of lanes 0 and 2 had three free
sites between them for four blocks.

The host's control buffer, one more block, sits at (55, 22) in the host's
row, about 13 columns from the median of its logic. Lane 0's run-buffer
block from that site moved to (4, 46), the upper left quadrant's last free
site, which is inside lane 0's region. ``flow/ram_quadrants.py`` wrote both
moves with the two blocks named. With the control buffer at (4, 46) its
nets crossed lane 0's quadrant. The placer's final wirelength was 466,357
to 474,930 with it there (193460d, ``runs/24-pin-faults-grade7.md``) and
454,893 to 460,925 with it moved (7cfa2a8, ``runs/25-grade7-closure.md``),
in the same netlist but for the record FIFO's step and the fold's flags.

=============  =====================================================
Setting        Block RAMs
=============  =====================================================
``sites``      each on its site from ``flow/ram_sites.csv``
``lane``       each lane's in its lane region
``rows``       each lane's in two block RAM rows of its own side
``free``       no constraint
=============  =====================================================

Placement
---------

``runs/26-heap-placement.png`` shows the placement of seed 2, the committed
seed, at d2d56d8 (release 3.0), placed by HeAP in the loose plan with every
block RAM on its site, which meets every clock at speed grade 7. The
colours are lane 0 in red (upper left), lane 1 in green (lower left), lane
2 in blue (upper right), lane 3 in amber (lower right), the host in purple
and block RAMs as squares. Each lane fills its side, the two lanes of a
side meet about half way down, and the host settles under the RGMII bank
with its frame FIFO block RAMs in the first row under their pins. The card
uses 68,947 of 83,640 LUT positions (82.4 %) and 192 of 208 block RAMs.

Earlier placements are kept with their run records:
``runs/22-release-2.1.png`` is seed 2 of c371509 (release 2.1, static
placer), ``runs/20-release-2.0.png`` is seed 1 of 4cc44a6, which met every clock at
speed grade 7 (release 2.0), ``runs/16-release-link-reset.png`` is seed 2
of 6c8dbc3, which met every clock at speed grade 8 (release 1.0),
``runs/18-grade7-attempts.png`` seed 2 of 734bcfd at grade 7 with the
aligners in their strips, and ``runs/11-pnr-slots.png`` seed 3 of 87837c7
with only logic LUTs and block RAMs in the regions.
