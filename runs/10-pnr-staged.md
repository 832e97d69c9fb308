# Place and route with staged reports, four seeds

Three netlists were placed in this round, each with `make synth pnr-seeds` in a clean clone of
its commit: grade 8, the lanes-only loose floorplan (`flow/floorplan.py`), the static placer and
router2 with its history weights (`--router2-alt-weights`), four seeds side by side with other
work on the machine. No allow-fail or allow-unconstrained option.

| Netlist | What it adds to 3f8b9c5 (`09-pnr-pipelined.md`) |
|---|---|
| 4d02649 | record FIFO free count from a registered read pointer (84761a2), registered paths between the lane's units (8b0a541), a core reset copy in each lane kept through synthesis, lane control's staged reports and time-out flags with the entry copy for the former (77d7564), the first form of the merge-stage change |
| 39490b4 | the merge stage with its own queues and one compare (290bcbf), the credit of a short first block (39490b4), the reset copies withdrawn |
| 8ca3fd5 | the credit margins summed for every outcome (8ca3fd5) |

## Register copies in synthesis

The per-lane core reset of 1fff56e never reached the placed card. Yosys's `opt_merge` folds
registers with the same inputs, and the four copies are identical, so the netlist of 7a0df2a
holds one flop (`core.lanes[2].lane_core_reset_TRELLIS_FF_Q`) for four lanes. A `keep` on the
register names the wire, not the flop. `flow/synth.tcl`, `flow/ooc.sh` and
`flow/unit_tables.py` now run `proc` before `synth_ecp5` and give the flops of every register
declared `keep` the attribute as well. At 4d02649 the netlist holds four reset flops, and lane
control's 36-bit entry and the former's 64-bit copy stay apart.

## First attempt, 4d02649: strict legalisation stalls

All four seeds finished the static placer's solve in about 11 minutes and then stayed in
strict legalisation, at full load of one core each, for 24 minutes, when they were stopped:

```
Info: overlap: COMB=11.3%, FF=0.9%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 54241 cells...
```

Placement-only runs (`--no-route`) of the same flow then compared netlists and options:

| Run | Netlist | Floorplan | Seed | Strict legalisation |
|---|---|---|---|---|
| p1 | 4d02649 | none (`FLOORPLAN=0`) | 1 | passed; HPWL 592,469 after annealing |
| p2 | 4d02649 | loose, reset copies left free | 1 | stalled, stopped after 15 min |
| p3 | 3f8b9c5 | loose | 2 | passed, as in `09-pnr-pipelined.md` |
| p4 | 4d02649 synthesized without the `keep` step | loose | 1 | passed; HPWL 462,789 after annealing |
| p5 | 4d02649 | loose | 5 | stalled, stopped after 15 min |

p4 differs from the stalled runs only in the copies that synthesis folds: the four reset flops
become one again, and the entry copy becomes one register. p2 shows that the reset flops' own
region does not matter. Each copy drives the synchronous resets of its lane, and a slice's two
flops share one LSR signal, so four reset nets where there was one leave fewer slices that can
take two lanes' flops in the rows where the loose regions overlap. That was the most likely
cause, and the reset copies were withdrawn at 39490b4, which keeps the entry copy. The later
netlists show that it was not the only one: the legalisation still stalled on one seed of four
at 39490b4 and on three of four at 8ca3fd5, which differs from it only in about 24 carry cells
in each lane's control. Without a floorplan the card legalises but needs 28 % more wire after
annealing (p1 against p4), so the loose plan stays.

## Seeds of 39490b4 and 8ca3fd5

| Seed | 39490b4 | 8ca3fd5 |
|---|---|---|
| 1 | routed | stalled in strict legalisation, stopped after 11 min |
| 2 | stalled in strict legalisation, stopped after 20 min | stalled in strict legalisation, stopped after 11 min |
| 3 | routed | placed, not routed in time (below) |
| 4 | the static solve did not converge (block RAM overlap held at 17.1 % to iteration 2,580, where other seeds finish near 800), stopped after 32 min | stalled in strict legalisation, stopped after 11 min |

Seeds 1, 2 and 4 of 8ca3fd5 were then placed with nextpnr's analytic placer (`PLACER=heap
flow/pnr.sh`), which honours the regions in its solve. It gave up at once on each seed, every
time on the first cell of a carry chain, which has no hierarchical name and so no region of its
own while the rest of its chain has one:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1033$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

With `--placer-heap-cell-placement-timeout 200000` the placer still reported 10,000 attempts and
failed the same way. The static placer's strict legaliser searches without such a limit, so the
same search for room for a long carry chain inside a lane's region at 85 % fill would explain
its stalls, though its log does not name the cell it is working on. Carry chains that follow
their neighbours' region stalled as well (`08-floorplan.md`), so this is the next thing to take
apart.

## Results of 39490b4

From `flow/seeds_table.py`, with the annealing times added from the logs:

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 52.51 | not placed | 66.24 | not placed |
| lane_sclk[0] | 125 | 134.19 | | 150.13 | |
| lane_sclk[1] | 125 | 112.78 | | 125.64 | |
| lane_sclk[2] | 125 | 127.58 | | 130.31 | |
| lane_sclk[3] | 125 | 130.92 | | 125.69 | |
| rgmii_rxc | 125 | 135.69 | | 136.43 | |
| tx_clk | 125 | 124.60 | | 129.02 | |
| hold violations | 0 | 0 | | 0 | |
| router2 iterations | | 807 | | 826 | |
| router2 time, s | | 3,712 | | 3,514 | |
| SA placement time, s | | 1,351 | | 1,462 | |
| wall time, min | | 97 | 32 | 94 | 32 |

Seed 3 meets every clock but the core clock, with both link clocks of lanes 1 and 3 within 1 %
of 125 MHz. The card packs to 71,095 TRELLIS_COMB, 1,985 fewer than at 3f8b9c5, and with the two
LUTs of every distributed RAM write port it holds 75,957 of 83,640 LUT positions (91 %).
`flow/pnr.sh` stops before ecppack on a timing failure, so both configurations were packed by hand
(`ecppack --compress`, 1,800,631 and 1,790,320 bytes). `flow/cdc_check.py --pnr` passes on both,
with the largest routed skew of a Gray-coded bus 0.75 ns (seed 1) and 0.80 ns (seed 3) against
bounds of 8 and 13.3 ns. The placement of seed 3 is in `10-pnr-staged.png`, coloured as in
`09-pnr-pipelined.png`.

The report-slot path of the last run is gone. On both seeds the core path now runs from the
core reset through the transmit FIFO's clear and free space, the host's room for a frame and the
gatherer's `advance` into every lane's result framer, whose descriptor count takes its adder in
the same clock (seed 3, 15.10 ns):

```
clk-to-q  0.40  0.40 core.core_reset_TRELLIS_FF_Q.Q
   logic  0.18  3.11 core.host.transmit_fifo.wr_clear_LUT4_Z.F
   logic  0.18  5.08 core.host.gather.advance_LUT4_Z.F
 routing  1.95  7.02 Net core.host.gather.advance
 routing  2.82 11.16 Net core.lanes[0].lane.control.amount[8][0]
   setup  0.00 15.10 core.lanes[0].lane.framer.unsent_datagrams_TRELLIS_FF_Q_5.DI
2.95 ns logic, 12.14 ns routing
```

Seed 1 has the same path at 19.04 ns, with 5.66 ns of it in the core reset's net. The gatherer
answers every lane in the clock that the transmit FIFO shows room, so its handshake crosses the
device. After this run `host_top` writes the transmit frame FIFO through a register and a
spare, so the host interface's ready comes from a flop and the FIFO's clear and free space leave
the path. On seed 3 that part took 5.08 ns from the core reset to the gatherer's `advance` (10.64
ns on seed 1), and the rest, from `advance` through the lanes' result framers, 10.02 ns (8.40 ns
on seed 1). A registered handshake between the gatherer and the result framers, with a two-entry
buffer on the framer side to keep one result a clock, would cut that. It is not built, and the
transmit change has not been placed in the whole card.

The link clocks miss only on seed 1, lane 1, on the record FIFO's write side
(`framer.fifo_rollback` to `records.wr_space`, 8.87 ns), and tx_clk on seed 1 by 0.4 MHz from the
transmit FIFO's read reset.

## Seed 3 of 8ca3fd5

Seed 3 placed (simulated annealing 1,302 s, core clock estimated at 56.84 MHz after placement,
against 61.85 MHz for seed 3 of 39490b4). Router2 had not converged when this record was
written, 2 h 48 min after the seed started: its overuse fell to 43 wires at iteration 1,416 and
rose again, and stood at 71 wires at iteration 1,636. Seeds 1 and 3 of 39490b4 converged after
807 and 826 iterations.

## Out of context at 8ca3fd5

`flow/unit_tables.py --units lane lane_ctrl` in a clean clone of 8ca3fd5:

| Unit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Lane control | 129.77 | 122.09 | 118.51 |
| Whole lane | 88.34 | did not place in 30 min | 81.08 |

The run former alone reaches 119.98 to 124.56 MHz at 290bcbf. The whole lane is limited by the
run buffer's SECDED flags (`buffer.banks[0].a_code` to `a_bad`, 11.32 ns) and by the merge tree's
fifth engine choosing its leaf read address from the fourth engine's decision (12.33 ns). Alone
the run buffer reaches 132 MHz and the merge tree 104 MHz (`05-unit-tables.md`). Both paths carry
data that must arrive with its flags or its address in the same clock, so they need a change of
the merge timing, which has not been reviewed.

## Not done or not checked

Seeds 2 and 4 of each netlist are not reported beyond the stalls above, so the four-seed
requirement is not met by this run. The netlist smoke test, coverage and the four-state run are
from 4d02649 (`04-release-checks.md`). Hold is nextpnr's check after routing with the global
clocks taken as ideal (`06-hold.md`).
