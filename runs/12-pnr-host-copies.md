# Out of context after the merge engine change, and the seeds of dcaa4a0 and ee13023

All place-and-route runs are grade 8 with `flow/pnr.sh` or `flow/ooc.sh` (static placer), side by
side with other work on the machine.

## Units out of context

`flow/ooc.sh` at 100 MHz (core units) or 167 MHz (link receiver), seeds 1, 2 and 3, before and
after the merge engine change of dcaa4a0 and the record FIFO change of 6e37278. The figures are
nextpnr's achieved clock after routing, in MHz.

| Unit | Before | After | Path after |
|---|---|---|---|
| merge tree (`merge_ooc_top`) | 110.19, 114.14, 113.61 (87837c7) | 128.65, 124.49, 125.60 | priming counters (7.77 ns), leaf block RAM through the compare carries (7.96 to 8.03 ns) |
| run buffer | 139.28, 131.96, 136.72 (87837c7) | 155.62, 155.35, 154.97 | `b_code` to `b_bad` (6.43 ns) |
| whole lane | 85.99, 97.20, 92.21 (87837c7) | not placed, 104.99, 96.12 | fold: `group_key` or `open` through the key compare into the result queue's enables (9.52 and 10.40 ns) |
| whole lane, fold change (seeds 1 to 4) | 102.75, 82.62, 90.06, 95.11 (4b8ec02) | 102.47, 94.11, 88.70, 91.87 | lane control's FIFO entry on seeds 1, 2 and 4, the merge tree's skid into its fill on seed 3 |
| fold alone (seeds 2 and 3) | 149.25, 157.51 (4b8ec02) | 171.94, 159.21 | |
| link receiver, sclk | 165.15, 179.53 (ee13023, seeds 1 and 2) | 174.31, 188.43 (6e37278) | aligner timer (5.74 ns) |

Before the change the merge tree was limited by level 4's move reaching the leaf block RAM
address (9.08 ns) and by the leaf compare's carry select (8.76 and 8.80 ns), the run buffer by
its SECDED flags (7.18 to 7.58 ns), and the whole lane by lane control's FIFO entry into the
partition state (11.63 and 10.85 ns) and the run buffer's flags (10.29 ns). The link receiver was
limited by the record FIFO's space flag (6.06 and 5.57 ns). The merge engine change costs 294
LUT4s and 95 flip-flops a lane (`yosys stat`, 8,047 to 8,341 LUT4s and 7,164 to 7,259 flip-flops
for the whole lane), and the run buffer is 32 LUT4s smaller.

Before the fold change the whole lane of 4b8ec02 was limited by the fold on seeds 1 and 3 and by
lane control's FIFO entry (into the LSR of `train_request` on seed 2) on seeds 2 and 4. After it
no seed ends in the fold, but the lane misses 100 MHz on three seeds of four through lane control
and the merge tree, and seeds 3 and 4 came out 1.4 and 3.2 MHz lower on paths in those units. A
first form of the change, which also loaded the group key and last value on every record, reached
99.64 MHz on seed 3, but the static placer's solve held the block RAM overlap at 18.2 % on seeds
1, 2 and 4 and was stopped; each half alone placed seed 2. Only the queue half was kept. It takes
the fold from 694 to 429 LUT4s and the whole lane from 8,312 to 8,142, with the same flip-flops.

The whole lane on seed 1 after the merge change did not place: the static placer's solve held the
block RAM overlap at 18.2 % for about 9,500 iterations (28 minutes, where the other seeds took
about 550) and was stopped. The lane on seed 1 before the change placed.

## Seeds of dcaa4a0 and ee13023

`make synth pnr-seeds` on dcaa4a0 (the merge engine change) from 13:26 and on ee13023 (lane copies
of the core reset and register bus, lane answers registered in the host) from 13:51, side by side
with each other, the top-level suite, the full-length runs and two helpers' simulations, with a
load of about 17 on 15 cores. Both netlists pack to 187 DP16KD and 2,431 RAMW; dcaa4a0 to 72,427
COMB, ee13023 to 72,508 COMB and 37,843 FF (87837c7: 71,556 and 37,226). The netlist of ee13023
has four `core.lanes[*].lane.reset` flops, so the kept copies survive synthesis.

At this load router2 ran at about a third of the pace of the run of 87837c7, and the session
could not wait for all eight seeds. The estimates after annealing, in MHz (the routed figures of
87837c7 came out 8 to 9 MHz below its estimates for the core clock):

| Commit, seed | core | lane 0 | lane 1 | lane 2 | lane 3 | rx | tx | Outcome |
|---|---|---|---|---|---|---|---|---|
| dcaa4a0, 1 | 77.05 | 155.11 | 142.09 | 95.15 | 112.38 | 177.43 | 173.10 | stopped routing at iteration 184, 1,766 wires overused |
| dcaa4a0, 2 | 65.57 | 141.84 | 133.83 | 128.30 | 139.63 | 189.97 | 125.11 | stopped routing at iteration 131, 2,875 overused |
| dcaa4a0, 3 | 53.80 | 100.82 | 143.45 | 120.80 | 127.10 | 159.36 | 141.74 | stopped routing at iteration 158, 2,763 overused |
| dcaa4a0, 4 | | | | | | | | stalled in strict legalisation, stopped after 19 minutes |
| ee13023, 1 | 62.29 | 139.51 | 151.42 | 106.45 | 99.13 | 160.31 | 125.05 | routing |
| ee13023, 2 | | | | | | | | the static placer's solve held the block RAM overlap at 17.1 % for 3,400 iterations (seed 1 needed 700), stopped after 44 minutes |
| ee13023, 3 | 62.97 | 125.41 | 176.06 | 131.73 | 103.58 | 198.29 | 166.42 | routing |
| ee13023, 4 | 75.13 | 133.42 | 155.23 | 144.51 | 106.32 | 134.75 | 114.56 | routing |

The seeds of dcaa4a0 were stopped at 14:35 to give the seeds of ee13023, which carry the same
merge change, the machine.

The three seeds of ee13023 were still routing when this record was written, two hours and forty
minutes after they started: seed 1 at router2 iteration 1,364 with 153 wires overused, seed 3 at
735 with 836, seed 4 at 1,055 with 563. The seeds of 87837c7 finished after 1,406 and 1,590
iterations on a less loaded machine. So no routed figure of the core clock with the lanes' reset
and register bus copies exists yet, and the estimates above (62.29 to 75.13 MHz) are what there
is. None of the seeds above carries the record FIFO change of 6e37278 or the fold change of
77c928d.

Not run on these netlists: the crossing check on a routed result, ecppack, the whole-lane tables
of `make unit-tables` and the smoke test on the netlist.
