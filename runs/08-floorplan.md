# Floorplan attempts

The plan puts every lane in its own quadrant beside its link's bank, with the
record FIFO and link logic at the edge and the host under the RGMII bank. The
first place and route (`03-first-pnr.md`) used a looser plan because the
quadrants never got through nextpnr's strict legalisation. This record finds the
cause and tries the variants that could work around it. All runs used the
7b44024 netlist (73,548 packed LUTs, 2,223 TRELLIS_RAMW, 187 DP16KD), grade 8,
seed 2 unless noted, and were run side by side with other work on the machine.

## Cause

The static placer (`common/place/placer_static.cc` in YosysHQ/nextpnr, read
through the code search) solves its analytic placement without region
constraints. Only `legalise_placement_strict` tests a bel against the cell's
region, and it searches for a bel by random samples around the solver's
position, widening the radius by one tile every ten misses. Its comment says the
radius is clamped to the region, but the code does not do it. A cell that the
solver left 60 tiles from its region needs thousands of samples before one lands
inside, and at our fill every landing rips up another cell, which is queued
again. The heap placer clamps its solved positions to the regions
(`limit_to_reg` in `common/place/placer_heap.cc`), but its strict legaliser
centres the search on the cell's current position in the same way.

Our fill makes this worse. Counting the two LUT positions that every
TRELLIS_RAMW takes, the card occupies 77,994 of 83,640 LUT positions (93 %), and
a lane takes about 17,100 positions of the roughly 20,900 in its quadrant.

## Runs

| Plan | Placer | Result |
|---|---|---|
| lanes in quadrants | static | stalled in strict legalisation, stopped after 20 min (three seeds, `03-first-pnr.md`) |
| quadrants, link strips, host band, carry chains with their neighbours | heap | first main iteration not finished after 30 min, stopped (seeds 1 and 2) |
| loose halves, link strips, carry chains with their neighbours | static | stalled in strict legalisation for more than 20 min, stopped |
| loose halves, carry chains with their neighbours | static | stalled in strict legalisation for 45 min, stopped |
| loose halves, link strips | static | stalled in strict legalisation for 30 min, stopped |
| loose halves (lanes only) | static | legalised and routed on seed 2, placed on seed 3 (`03-first-pnr.md`) |

The carry-chain step exists because nextpnr names the carry-in cells it inserts
`$nextpnr_CCU2C_<n>`, so a plan by hierarchy leaves 647 of them free. With every
chain cell following its neighbours, 2,654 of 2,654 were assigned.

A link strip is 14 columns by 35 to 44 rows beside the pins, about 2,100 cells
a link. The strips are well under half full, so the stall is the search, not
capacity.

## Outcome

`flow/floorplan.py` keeps the lanes-only loose plan as the default, since it is
the only one that legalised. `FLOORPLAN=1` gives the planned quadrants with the
link strips, the host band and the chain assignment, so the plan stays runnable
once the card is smaller. What would let the plan through is less fill, which
the area work in `05-unit-tables.md` is about, or a legaliser that clips its
search into the region.

We also synthesized the same card without `-nowidelut`, to see whether wide
multiplexers would free LUT positions. It packed to 72,423 TRELLIS_COMB against
73,548 (1.5 % fewer), so the option stays.

Not run: the quadrant plan with the heap placer at a lower target density
(`--placer-heap-beta`), and any plan on the pipelined RTL.
