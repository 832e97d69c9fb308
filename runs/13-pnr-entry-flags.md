# Seeds of 16b842e and 1c6cfa7, lane control's entry flags, router congestion

Both netlists were placed with `make synth` and `flow/pnr.sh` in clean clones of their commits:
grade 8, the loose floorplan, the static placer and router2 with `--router2-alt-weights`, side
by side with the tests of 1c6cfa7 and each other, with a load of 7 to 16 on 15 cores.

| Netlist | What it adds to the netlists of `12-pnr-host-copies.md` |
|---|---|
| 16b842e | lane copies of the core reset and register bus (ee13023), the record FIFO space flag (6e37278), the fold's result queue (77c928d) |
| 1c6cfa7 | lane control's entry decodes and header checks registered a clock early |

16b842e packs to 71,927 COMB, 37,843 FF, 2,431 RAMW and 187 of 208 DP16KD; 1c6cfa7 to 72,293
COMB and 37,847 FF with the same RAMs.

## Whole lane out of context

`flow/ooc.sh lane "rtl/lane/*.v rtl/merge/*.v" 100 OUTDIR "1 2 3 4"`, in MHz:

| Seed | 16b842e | 1c6cfa7 | Worst path at 1c6cfa7 |
|---|---|---|---|
| 1 | 102.83 | 107.87 | lane control, `spare_valid` through the next entry's number into `is_ahead` (9.27 ns) |
| 2 | 103.01 | 105.13 | run former, record count into the third merge stage's done flag (9.51 ns) |
| 3 | 98.31 | 102.40 | lane control, `hello_full` through the training cause and the decision into the `is_ahead` select (9.77 ns) |
| 4 | the static solve had not converged after 4,687 iterations (10 min), stopped | 108.68 | fold, beat data into `res_end` (9.20 ns) |

At 16b842e each of the three seeds that placed ended in lane control, from the entry register through the kind
decode and the 16-bit number compares into the decision and on to the bank table (9.71 ns), the
staged reports' counter reset (10.17 ns) or the block count's enable (9.73 ns). At 1c6cfa7 each
flag is loaded on every clock from the next entry and the next state, and the decision's
outcomes only pick among candidates in the last LUT before the flop. Yosys proves the module
equal at its ports to the one before (`make equiv-lane-ctrl`, 1,885 cells, 14 to 21 s), and a
planted fault in the block-index flag leaves 6 cells unproven. The change costs 111 LUT4s and
one flop a lane (8,146 to 8,257 LUT4s for the whole lane). The lane now meets 100 MHz alone on
all four seeds. What is left at the head of lane control's paths is the training cause
(`lost_full`, `hello_full`, `hello_seen`, `active`), two or three LUT levels.

## Router congestion

Seed 2 of 16b842e ran with `--router2-heatmap`, which writes router2's overuse by wire type, by
tile and by net on every iteration. At iteration 541 the 867 overused wires of the log are 262
of the type nextpnr calls `WIRE_TYPE_NONE` and 207 vertical span-2 wires (`V02`), then `H06`,
`H02` and `H01`. By net, the overused wires at
iteration 541 belong to the merge trees (lanes 3, 0 and 1: 335, 266 and 110), lane 3's run
buffer (240) and run former (224), and the host (112). At iteration 160 the nets with the most
overused wires were the merge trees' selects and address registers (`engine0.left_pick`,
`engine4.address_select`, `engine0.clear`, `engine5.pick_right`, `slot_new`), each of which
drives the write ports or multiplexers of a node's distributed-RAM queue. Summed over blocks of 6 by 6
tiles, the overuse is highest inside the lanes' regions, not at the region edges or in the
host. So the long tail of the routing comes from the merge trees' queues and their fan-out, the
part that is also over its area budget, rather than from the floorplan.

## Placement stalls

The source of nextpnr's static placer (`common/place/placer_static.cc` as stored in the code
search, whose version was not matched against 0.11.1) legalises the block RAMs only when their
density overlap falls under 15 %. The card uses 187 of 208 DP16KD, which would explain the solves
that held the RAM overlap at 17 to 18 %. Its
strict legaliser draws random sites around each cell's solver position with a growing radius
and has no limit on the draws for one cell: once the radius reaches the device size the count
restarts, so a cell that fits nowhere loops without an error. That would match the stalls at "Strict
legalising" with no further output. Neither reading was checked with a debugger.

| Run | Seed | Outcome |
|---|---|---|
| 16b842e | 1 | stalled in strict legalisation (19 minutes, where the others took one to four), stopped |
| 16b842e | 2, 3, 4, 5 | placed |
| 1c6cfa7 | 1, 2, 3, 4 | placed |

## Seeds

Estimates after annealing, in MHz (the routed figures of 87837c7 came out 8 to 9 MHz below
their estimates for the core clock):

| Commit, seed | core | lane 0 | lane 1 | lane 2 | lane 3 | rx | tx |
|---|---|---|---|---|---|---|---|
| 16b842e, 2 | 73.30 | 166.78 | 152.86 | 130.48 | 121.62 | 169.49 | 129.35 |
| 16b842e, 3 | 69.92 | 148.63 | 168.69 | 127.39 | 137.34 | 148.50 | 122.38 |
| 16b842e, 4 | 78.30 | 156.91 | 141.74 | 126.39 | 174.16 | 153.37 | 115.27 |
| 16b842e, 5 | 78.11 | 163.72 | 154.18 | 113.02 | 137.34 | 132.52 | 144.28 |
| 1c6cfa7, 1 | 74.52 | 155.67 | 135.87 | 134.84 | 176.06 | 163.56 | 135.89 |
| 1c6cfa7, 2 | 71.55 | 145.96 | 122.64 | 138.31 | 186.22 | 161.37 | 128.22 |
| 1c6cfa7, 3 | 72.82 | 163.27 | 160.59 | 143.45 | 170.47 | 173.13 | 141.58 |
| 1c6cfa7, 4 | 80.19 | 134.64 | 154.58 | 118.15 | 174.49 | 179.44 | 133.39 |

## Routed result of 16b842e, seed 4

`flow/pnr.sh build/pnr/seed4 4 8` on 16b842e: 1,737 router2 iterations, 8,822 s of router2,
177 minutes wall.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| core_clk | 75 | 71.68 |
| lane_sclk[0] | 125 | 128.65 |
| lane_sclk[1] | 125 | 134.44 |
| lane_sclk[2] | 125 | 136.89 |
| lane_sclk[3] | 125 | 139.88 |
| rgmii_rxc | 125 | 133.96 |
| tx_clk | 125 | 135.04 |
| hold violations | 0 | 0 |

Every clock meets but the core clock, which was 59.56 and 57.19 MHz on the routed seeds of
87837c7. The lanes' copies of the reset and the register bus and the record FIFO's space flag
took out all three paths that limited that run. The crossing check on the routed result passes
(`flow/cdc_check.py --pnr`): every Gray bus's routed skew is at most 0.93 ns against 8.00 and
13.33 ns. ecppack packs the configuration (1,820,420 bytes), by hand since `flow/pnr.sh` stops on
the timing failure. `13-pnr-entry-flags.png` is the placement of this seed (lane 0 red, lane 1
green, lane 2 blue, lane 3 amber, host purple, block RAMs as squares).

The core clock's worst path is inside lane 3's control, from the entry into the entry's load
enable:

```
Info:   clk-to-q  0.40  0.40 Source core.lanes[3].lane.control.entry_TRELLIS_FF_Q_32.Q
Info:    routing  2.05  7.55 Net core.lanes[3].lane.control.is_hello_LUT4_B_D_LUT4_D_Z[1] (82,57) -> (107,66)
Info:      logic  0.18  7.73 Source core.lanes[3].lane.control.entry_free_LUT4_Z.F
Info:    routing  6.22 13.95 Net core.lanes[3].lane.control.entry_free (107,66) -> (97,66)
Info:      setup  0.00 13.95 Source core.lanes[3].lane.control.entry_TRELLIS_FF_Q_9.CE
Info: 1.65 ns logic, 12.30 ns routing
```

The decision behind `take` starts from the entry's kind (ten LUT levels at 16b842e, fewer at
1c6cfa7), and `entry_free` then reaches about 120 flops: the 36-bit entry, the former's 64-bit
copy and, at 1c6cfa7, the select of every precomputed flag. In 5dbf63a the entry with its
flags and each half of the former's copy have their own enable, each from its own kept copy of
`entry_valid` so that synthesis cannot merge them (4 LUTs with 58, 32, 32 and 3 loads in the
lane's netlist, where one LUT drove them all before). Each copy is loaded on every clock and
holds exactly when `entry_valid` holds. `make equiv-lane-ctrl` proves the module equal at its
ports to the form before 1c6cfa7 with a window of three steps (a window of two left three cells
unproven), and a copy planted a clock late is caught. Out of context the whole lane reaches
101.74, 91.53, 96.45 and 108.20 MHz on seeds 1 to 4; lane control ends the worst path only on
seed 1 (9.83 ns, into `first_ok`), and seeds 2 to 4 end in the merge tree, from the skid buffer
of its priming words through `prime_write` into its fill state (10.93, 10.37 and 9.24 ns). The
lane is 20 LUT4s and 3 flops larger. Lane control's unit tests and eight top-level tests pass
on it.

## The merge tree's skid buffer, 6d045bb

With lane control's paths shortened, the skid buffer of the merge tree's priming words ends the
lane's worst path on seeds 2 to 4 of 5dbf63a: the read pointer, the distributed RAM's read of the
head word's bank and leaf group, the take (`skid_taken`, against the port A write's group), the
bank's count of priming words in flight (`prime_left`, `prime_settled`) and the tree's fill and
state registers. At ab2909b (lint waiver at 6d045bb) three flops follow the head's bank and
group on every clock, from the word written into that slot in the same clock or from a second
read port on the slot behind. `make equiv-merge-tree` proves the tree equal at its ports to the
one before (4,921 cells, 30 to 43 s, the engines and RAMs as paired black boxes), and a fault in
the written-slot case (10 cells unproven) and swapped group bits (6) are caught. Both trees ran
side by side in seven tests of `tb/unit/merge_tree` with no port difference on any clock (the
written-slot fault gives 3,748). The lane is 21 LUT4s, 3 flops and 2 DPR16X4 larger.

| Unit, seed | 5dbf63a | 6d045bb sources | Worst path after |
|---|---|---|---|
| merge tree alone (`merge_ooc_top`), 1 | 128.65 (dcaa4a0) | 130.21 | leaf RAM into engine 5 (7.68 ns) |
| merge tree alone, 2 | 124.49 (dcaa4a0) | 121.32 | inside engine 5 (8.24 ns) |
| merge tree alone, 3 | 125.60 (dcaa4a0) | 121.58 | `refill_a_pipe` through the take and `prime_settled` into `fill` (8.23 ns) |
| whole lane, 1 | 101.74 | 111.45 | status word (8.97 ns) |
| whole lane, 2 | 91.53 | 109.79 | lane control (9.11 ns) |
| whole lane, 3 | 96.45 | not placed: the static solve held the RAM overlap at 18.2 % past 10,000 iterations, stopped after 30 min | |
| whole lane, 4 | 108.20 | 106.18 | lane control (9.42 ns) |

The tree alone was never limited by this path, and its figures move by a few MHz either way.
What is left of the path goes through the take and the 11-bit `prime_settled` compare (eight
LUT levels, no RAM read).

## Not run or not finished

Seed 3 of 16b842e did not converge: router2's overuse fell to 78 wires at iteration 1,426 and
then swung between about 130 and 380 (199 at iteration 2,800), and the seed was stopped at
iteration 2,826 after about three hours and forty minutes of routing. Seeds 2 and 5 were
stopped at router2 iterations 927 and 763 (547 and 997 wires overused) to give the seeds of
1c6cfa7 the machine. The four seeds of 1c6cfa7 had not finished routing when this record was
written, about two hours and forty minutes into routing: router2 iterations 1,291, 1,194, 1,414
and 1,969 with 600, 616, 735 and 342 wires overused (seeds 1 to 4); seed 4's overuse had come
down to 106 at iteration 1,692 and risen again. 5dbf63a and 6d045bb have not been placed in the card. The
out-of-context figures are one sample each, and the spread between small changes (98 to
109 MHz for the same lane control) is as large as the effect of a change.
