# Full-length rate runs

The full-length runs drive `card_core` in Verilator 5.046 with 32-bit link words through a
`link_rx` stand-in in `tb/full/tb_full.sv`, senders that obey the status word and credits, and a
GMII host whose scoreboard checks every datagram against the reference model. Each run uses
seed 1 and 300 partitions per lane, except `f_latency` with 8. The runs and their targets are
listed in `tb/full/run.sh`.

| Run | Traffic on every lane | Targets checked |
|---|---|---|
| f_rate | 4,096 records, cycling sorted, reverse-sorted, all-equal and random | full rate, merge n + 204, flush 150, latency 200 us |
| f_unequal | 4,096 and 2,048 records alternating, random | derived 47.3 M records/s (77.4 %), merge, flush, latency |
| f_latency | lane 0 alternates a dense 4,096 and a sparse 64, lanes 1 to 3 dense 4,096 | latency 200 us on the sparse partitions |
| f_minimum | 2,689 records, the smallest equal full-rate size derived in the specification | full rate, merge, flush, latency |
| f_minimum_2048 | 2,048 records, the target for the smallest full-rate size | full rate, merge, flush, latency |

Full rate means the sender never waited for a credit and the lane carried at least 99.9 % of the
format maximum at its own clock. The lane clocks are offset by +100, -150, +60 and -90 ppm on the
period.

## Source and command

```
REVISION=7b44024 JOBS=4 tb/full/run.sh build/full/head
```

`run.sh` took `rtl/` from commit 7b44024 with `git archive`, and the working tree had no
uncommitted changes in `rtl/` at the time. The same five runs on commit 3a64344 are kept below
as the "before" figures.

## Bring-up

The stand-in follows `link_align`. A request seen since reset arms the alignment, which then runs
to lock whatever the request does, and a rising edge of the request starts it again. Lock comes
after 7,824 training words in a row, which is what the `link_align` unit testbench measures on a
clean link (7,825 to 7,832 words, 62.6 us). We kept the full length. At 7b44024 every lane aligned
once, sent one hello and never trained again.

At 3a64344 `link_align` abandoned the alignment whenever the request was low before lock, and
`lane_ctrl` dropped the request four clocks after it saw `link_aligned` low. The stand-in built
to that rule never came up, and all five runs failed the 500 us bring-up check:

```
tb: lane 0 not active, request 0, aligned 0
miss a lane was never active within 500 us of reset
0 passed, 5 failed
```

To get figures from 3a64344 we let the stand-in go on aligning after the request fell (the option
`+ALIGN_WITHOUT_REQUEST`, since removed, because 7b44024 behaves that way).

## Figures at 7b44024

Merge clocks are the clocks with the merge tree's `busy` high. Flush runs from the CRC word of
the final block to `merge_start`. Spare is how long the credit for a final block had been in the
sender's hand when the block was due, over every partition after the first. Latency runs from the
final block's CRC word at the link input to the end of the final datagram at GMII, for partitions
whose groups average at least 64 records.

| Run | Lane | M records/s | % of max | Merge clocks min / mean / max | Flush max | Least spare (us) | Credit wait (us) | Worst latency (us) |
|---|---|---|---|---|---|---|---|---|
| f_rate | 0 | 61.06 | 100.00 | 4,305 / 4,305 / 4,305 | 162 | 4.45 | 0 | 94.4 |
| f_rate | 1 | 61.08 | 100.00 | 4,305 / 4,305 / 4,305 | 162 | 4.43 | 0 | 75.8 |
| f_rate | 2 | 61.07 | 100.00 | 4,305 / 4,305 / 4,305 | 162 | 4.45 | 0 | 93.5 |
| f_rate | 3 | 61.07 | 100.00 | 4,305 / 4,305 / 4,305 | 162 | 4.44 | 0 | 93.5 |
| f_unequal | 0 | 47.50 | 77.79 | 2,257 / 3,281 / 4,305 | 162 | 0 | 4,308.0 | 102.4 |
| f_unequal | 1 | 47.50 | 77.78 | 2,257 / 3,281 / 4,305 | 162 | 0 | 4,312.2 | 75.8 |
| f_unequal | 2 | 47.50 | 77.79 | 2,257 / 3,281 / 4,305 | 162 | 0 | 4,308.8 | 84.7 |
| f_unequal | 3 | 47.50 | 77.78 | 2,257 / 3,281 / 4,305 | 162 | 0 | 4,311.7 | 93.5 |
| f_latency | 0 | 1.84 | 3.02 | 273 / 73,357 / 146,978 | 162 | 0 | 8,760.7 | 94.7 |
| f_latency | 1 | 2.35 | 3.85 | 110,800 / 129,010 / 147,087 | 162 | 0 | 13,393.1 | dense only |
| f_latency | 2 | 2.35 | 3.85 | 110,795 / 129,125 / 147,102 | 162 | 0 | 13,402.2 | dense only |
| f_latency | 3 | 2.35 | 3.85 | 110,796 / 129,241 / 147,095 | 162 | 0 | 13,416.3 | dense only |
| f_minimum | 0 | 61.03 | 99.95 | 2,898 / 2,898 / 2,898 | 161 | 1.22 | 0 | 64.8 |
| f_minimum | 1 | 61.05 | 99.95 | 2,898 / 2,898 / 2,898 | 161 | 1.22 | 0 | 51.9 |
| f_minimum | 2 | 61.03 | 99.95 | 2,898 / 2,898 / 2,898 | 161 | 1.22 | 0 | 64.0 |
| f_minimum | 3 | 61.04 | 99.95 | 2,898 / 2,898 / 2,898 | 161 | 1.21 | 0 | 64.0 |
| f_minimum_2048 | 0 | 59.08 | 96.75 | 2,257 / 2,257 / 2,257 | 162 | 0 | 337.6 | 51.4 |
| f_minimum_2048 | 1 | 59.08 | 96.73 | 2,257 / 2,257 / 2,257 | 162 | 0 | 340.2 | 51.4 |
| f_minimum_2048 | 2 | 59.08 | 96.75 | 2,257 / 2,257 / 2,257 | 162 | 0 | 338.0 | 51.4 |
| f_minimum_2048 | 3 | 59.08 | 96.74 | 2,257 / 2,257 / 2,257 | 162 | 0 | 339.6 | 51.4 |

The scoreboard found no error in any run (1,204 datagrams in each 300-partition run, 1,296 with
114,692 results in `f_latency`). Only `f_latency` passes. The other four fail, and they stay in.
Some lines from `build/full/head/summary.txt`:

```
lane 0: flush 161.3 clocks mean, 162 max; mean 69.3 to the last record out of the FIFO, 90.0 in the former, 2.0 to merge start
lane 0: merge output held by the fold 0 clocks in all
miss lane 0: a merge took 5 clocks over n + 204
miss lane 0: flush of 162 clocks, target 150
miss lane 0: rate 96.75 % of the format maximum, floor 99.90 %
```

## Before and after

Lane 0, with the other lanes within the spread of the table above.

| Figure | Specification | 3a64344 | 7b44024 |
|---|---|---|---|
| Flush, max (FIFO, former, priming) | 150 (68, 60, 20) | 164 (69, 92, 2) | 162 (69, 90, 2) |
| Merge of 4,096 records | 4,300 | 4,305 | 4,305 |
| Merge of 2,689 records | 2,893 | 2,905 | 2,898 |
| Least spare, 4,096 records | 4.2 us derived | 4.42 us | 4.45 us |
| Least spare, 2,689 records | 0.9 us derived | 1.10 us | 1.22 us |
| Rate, equal 2,048 | full rate targeted, 57.6 M/s derived | 57.97 M/s | 59.08 M/s |
| Credit wait per 2,048 partition | 2.0 us derived | 1.79 us | 1.13 us |
| Rate, 4,096 and 2,048 alternating | 47.3 M/s derived | 47.50 M/s | 47.50 M/s |
| Worst latency, sparse 64 after dense | 124.3 us derived, 18.8 us of it register responses | 94.7 us | 94.7 us |

## What was met and what was missed

Full 4,096-record partitions run at the format's maximum on all four lanes with every data kind,
and no sender waited for a credit. Equal 2,689-record partitions also run without a wait. Their
99.95 % is the most that size allows, because its last block carries one record in five words.
Latency stays under 200 us everywhere. The worst sparse figure is 102.4 us, in `f_unequal`, and a
64-record partition behind a dense one gets out in 94.7 us with the other three lanes dense.

Equal 2,048-record partitions miss full rate, as the specification derived, and the target of
2,048 stays unmet. At 7b44024 the sender waits 1.13 us for each credit and the lane runs at
59.08 M records/s. The alternating sizes give 47.50 M records/s against the derived 47.3. Our
sender acts on the second good status word at once, where the budget allows it 0.5 us, so both
come out better than the derivation. The wait per 2,048 partition dropped by 0.66 us between the
two commits while the flush and merge shrank by only 2 clocks. That is about one status word
(0.667 us), and we have not traced where in the word the grant now lands.

Two of the specification's partial budgets are missed on every partition, and the full-rate runs
pass only because the spare absorbs them. The flush takes 161 to 162 clocks against 150. The
record FIFO is on budget (69 clocks to the last record out), the run former takes 90 clocks from
its last record to `part_done` against 60, and the merge tree starts 2 clocks after `part_done`,
well inside the 20 allowed for priming. The merge holds `busy` 5 clocks over n + 204 at every
size. The fold never held the tree in a sparse run, so those clocks are inside the tree.

## Checks seen to fail

We planted one fault in a copy of the 3a64344 `rtl/` (`build/full/plant`), never in the
repository. In `lane_ctrl` the grant condition `unsent_now <= 8'd1` became
`unsent_now == 8'd0`, so a credit waited for every datagram to leave. `f_rate` on that build
caught it on every lane:

```
miss lane 0: rate 97.34 % of the format maximum, floor 99.90 %
miss lane 0: sender waited 68357 words for credits
```

The latency check was tried with `+LATENCY_US=90` on `f_latency` and gave
`miss lane 0: sparse partition latency 94.9 us, bound 90.0 us`. The merge, flush and full-rate
checks fail on the design itself, and the bring-up check failed on 3a64344. Both planted runs
used an earlier state of the testbench, before it took the percentage against the lane's own
clock and kept time in femtoseconds, so their figures differ slightly from the tables.

## Wall times

With four runs side by side on a shared machine, the Verilator build took 89 s, `f_rate` 158 s,
`f_unequal` 156 s, `f_latency` 110 s, `f_minimum` 101 s and `f_minimum_2048` 68 s. The whole
command took 5 min 23 s. Case generation takes 1 to 6 s a run. With picosecond time and a quieter
machine `f_rate` took 107 to 114 s, so 300 partitions a lane is affordable.

## Not checked

- The real `link_rx`. The stand-in skips capture, and the latency figures leave out its pipeline
  delay and the RGMII output register after GMII.
- Register traffic during the runs, so the latency figures omit the register responses of the
  specification's worst case.
- The 63-single-group partition of R7, which is not part of these runs.
- Other seeds, and Icarus.

## Figures at fc70a72

`JOBS=3 tb/full/run.sh` on a `git archive` of commit fc70a72, which has the pipelined lane
control and record FIFO, the run former of four merge stages and the merge tree's priming fix.
All nine runs of `tb/full/run.sh` ran; eight pass and f_minimum_2048 fails on its full-rate
floor, as before. Lane 0 is shown, and the other lanes agree within the figures below.

| Run | M records/s | Merge clocks max (budget n + 204) | Flush max (150) | Least spare (us) | Credit wait before final blocks | Worst latency (us) |
|---|---|---|---|---|---|---|
| f_rate | 61.06 to 61.08 (all lanes) | 4,297 (4,300) | 147 | 4.74 | none | 94.0 |
| f_unequal | 47.50 (all lanes) | 4,297 | 147 | 0.00 | 4,307 us (the 2,048 partitions' final blocks) | 102.1 |
| f_latency | 1.84 on lane 0 | dense merges held by the result queue | 148 | | | 94.9 sparse after dense |
| f_minimum (2,689) | 61.03 (99.95 %) | 2,891 (2,893) | 146 | 1.50 | none | 64.5 |
| f_minimum_2048 | 59.08 (96.75 %) | 2,249 (2,252) | 147 | 0.00 | 337.6 us | 51.1 |

The flush splits into 71.3 clocks to the last record out of the record FIFO, 73.0 in the run
former and 2.0 to merge start. Against the figures at 7b44024 the merge of a full partition came
down from 4,305 to 4,297 clocks and the flush from 162 to 147, so f_rate and f_unequal now pass
their merge and flush checks, and the least spare before a final block rose from 4.43 to 4.74 us.

The link-failure runs of `07-link-failure.md` (f_clock_stop, f_sender_reboot, f_crc_burst and
f_clock_stop_pins) pass on the same commit.

## Figures at 8b0a541

The same nine runs on a clone of commit 8b0a541, which adds the registered paths between the
lane's units and the new credit grant, give the same rates and budgets: f_rate 61.06 to 61.08 M
records/s with no credit wait, merge 4,297 clocks, flush 147 (148 in f_latency), f_unequal 47.50
M records/s, f_minimum 99.95 %, and f_minimum_2048 failing at 96.75 % as before. The worst
latency of a sparse partition over all runs is 107.9 us (a busy lane in a link-failure run), and
94.9 us for the sparse partitions behind dense ones in f_latency. In the link-failure runs the
failing lane was active again 62.3 to 65.5 us after the clock's return or the event, and its
first good result came 193.8 to 210.1 us after it. Eight runs pass and f_minimum_2048 fails.

## Figures at 39490b4

The nine runs on a clone of commit 39490b4 (`REVISION=39490b4 JOBS=3 tb/full/run.sh`, 9 min 47 s
wall with other work on the machine), which adds the staged reports of lane control, the run
former's merge stage with its own queues and the credit of a short first block, give:

| Run | Result | M records/s a lane | Merge max | Flush max | Credit wait | Worst sparse latency |
|---|---|---|---|---|---|---|
| f_rate | pass | 61.06 to 61.08 | 4,297 | 147 | none | 94.1 us |
| f_unequal | pass | 47.50 | 4,297 | 147 | before the final blocks of the 2,048-record partitions | 102.1 us |
| f_latency | pass | dense lanes 2.35, lane 0 1.84 | | 148 | dense lanes only | 94.9 us behind a dense partition |
| f_minimum | pass | 61.03 to 61.05 (99.95 %) | 2,891 | 146 | none | 64.5 us |
| f_minimum_2048 | fail, listed | 59.08 (96.73 to 96.75 %) | 2,249 | 147 | 337.6 to 340.2 us in 300 partitions | 51.1 us |
| f_clock_stop | pass | other lanes 100 % | 4,297 | 147 | none | 104.5 us |
| f_sender_reboot | pass | other lanes 100 % | 4,297 | 147 | none | 105.0 us |
| f_crc_burst | pass | other lanes 100 % | 4,297 | 147 | none | 107.9 us |
| f_clock_stop_pins | pass | other lanes 100 % | | | none | |

In the link-failure runs the failing lane was active again 62.3 to 65.5 us after each event and
ran at full rate afterwards, and its first good result came 193.8 to 210.1 us after the event
(206.4 us at the pins). The scoreboard found no error in any run. `run.sh` exits with 1 because
f_minimum_2048 fails.

At a39687e, which writes the transmit frame FIFO through a register and a spare, the eight
passing runs were repeated on a clone with that change before it was committed (`JOBS=3
tb/full/run.sh`, without `REVISION`). They pass with the same figures: 61.06 to 61.08 M records/s
with no credit wait, merge 4,297, flush 148 at most, 94.9 us behind a dense partition, 107.9 us
worst, and the first good result 193.8 to 210.1 us after a link failure. f_minimum_2048 was not
repeated.

## Figures at 87837c7 and 6e37278

The nine runs on clones of 87837c7 (gatherer slots, DROPS terms registered) and of 6e37278 (the
merge engine change, the lanes' copies of the reset and register bus, and the record FIFO's space
flag), `JOBS=2` and `JOBS=3 tb/full/run.sh`, with place-and-route runs on the machine. Both give
the figures of 39490b4 in every run but the link-failure latencies, which are 1.5 us longer at
6e37278:

| Run | Result | M records/s a lane | Merge max | Flush max | Credit wait | Worst sparse latency, 87837c7 / 6e37278 |
|---|---|---|---|---|---|---|
| f_rate | pass | 61.06 to 61.08 | 4,297 | 147 | none | 94.1 / 94.1 us |
| f_unequal | pass | 47.50 | 4,297 | 147 | before the final blocks of the 2,048-record partitions | 102.2 / 102.2 us |
| f_latency | pass | dense lanes 2.35, lane 0 1.84 | | 148 | dense lanes only | 94.9 / 94.9 us behind a dense partition |
| f_minimum | pass | 61.03 to 61.05 (99.95 %) | 2,891 | 146 | none | 64.5 / 64.5 us |
| f_minimum_2048 | fail, listed | 59.08 (96.73 to 96.75 %) | 2,249 | 147 | 337.6 to 340.2 us | 51.1 / 51.1 us |
| f_clock_stop | pass | other lanes 100 % | 4,297 | 147 | none | 104.5 / 106.0 us |
| f_sender_reboot | pass | other lanes 100 % | 4,297 | 147 | none | 105.1 / 106.8 us |
| f_crc_burst | pass | other lanes 100 % | 4,297 | 147 | none | 107.9 / 109.4 us |
| f_clock_stop_pins | pass | other lanes 100 % | | | none | |

The first good result after a link failure came 193.8 to 210.1 us after the event on both
commits (206.4 us at the pins). Only the link-failure runs poll the counters, and at 6e37278 a
register access is answered two clocks later, but the 1.5 us was not traced to a cause. The scoreboard found no error in any passing
run, and `run.sh` exits with 1 because f_minimum_2048 fails.

At 77c928d, which adds the fold's result queue change, the nine runs (`JOBS=3 tb/full/run.sh` on
a clone) give the figures of 6e37278 in every column of the table above, and f_minimum_2048 fails
as listed.

At 1c6cfa7, which registers lane control's entry decodes and header checks a clock early and is
proven equal at lane control's ports to the previous commit, the nine runs (`JOBS=3 make fullrun`
on a clone) again give the figures of 6e37278 in every column: full rate on every lane of
f_rate, merge 4,297 clocks at most, flush 148, worst sparse latency 109.4 us, first good result
193.8 to 210.1 us after a link failure, and f_minimum_2048 fails as listed (96.73 to 96.75 %).

At 6d045bb, which adds lane control's four load enables (5dbf63a) and the merge tree's skid head
in flops, both proven equal at their modules' ports to the forms before, the nine runs
(`JOBS=3 make fullrun` on a clone) give the same figures again, and f_minimum_2048 fails as
listed.

At f2e699c, which adds the retimings of lane control, the merge engine, the run former, the
gatherer and the status sender, each proven equal at its module's ports, the nine runs
(`make fullrun` on a clone) give the same figures in every column, including the first good
result 193.8 to 210.1 us after a link failure, and f_minimum_2048 fails as listed (96.73 to
96.75 %). At 3ec73bf, which keeps only the gatherer's and status sender's retimings and adds the
merge engine's plain inner address select, every figure line of the nine runs' summary is the
same as at f2e699c, and f_minimum_2048 fails as listed.

In the release runs of 158a6cf and 5a5eff8 (`15-release-seeds.md`), which hold the held heads of
merge engines 2 and 1, the empty partition's ECC flag fix and the retimings of lane control and
the run former, and in the release runs of 54784e7 and 6c8dbc3 (`16-release-link-reset.md`), which add the
link reset's second copy, the frame FIFO's write-side change and the clock monitor's copy, `make
fullrun` on a clean clone gives the figures of 6e37278 in every
column: 61.06 to 61.08 M records/s on every lane of f_rate with no credit wait, merge 4,297
clocks, flush 148 at most, worst sparse latency 109.4 us, first good result 193.8 to 210.1 us
after a link failure (206.4 us at the pins), 8 runs pass, and f_minimum_2048 fails as listed
(96.75 %).

At 5fadb1f, which adds the grade 7 changes (the run buffer's request register, RB_LATENCY 4, one
SECDED decoder a port, the 89-bit result queue and 16-deep descriptor queue, and the retimed
framer, aligner and host side), `make fullrun` on a clean clone passes 8 of 9 runs. f_rate gives
61.06 to 61.08 M records/s on every lane with no credit wait, f_unequal 47.50. Every full merge
takes 4,298 clocks (one more than before, for the request register), 2 under n + 204, and the
least spare before final blocks is 4.70 us (4.74 before). The flush is 147 clocks at most (146 in
f_latency). The worst sparse latency is 109.4 us, and the first good result comes 193.8 to 210.2
us after a link failure (206.4 us at the pins). f_minimum_2048 fails as listed (96.73 to 96.75 %).

At 2539cdf, which adds the host's reset tree and registered writes, lane control's own flop of
the clock monitor's flag, the counters' restarting reads, the flash time-out and the cut-request
rule, `JOBS=3 tb/full/run.sh` on a clean clone (282 s wall) passes 8 of 9 runs with the figures of
5fadb1f: 61.06 to 61.08 M records/s on every lane of f_rate, f_unequal 47.50, merge 4,298 clocks,
flush 147 at most (148 in f_latency), worst sparse latency 109.4 us, first good result 193.8 to
210.1 us after a link failure (206.4 us at the pins), and f_minimum_2048 fails as listed (96.73 to
96.75 %).

## Figures at 3cdc643 (min/max result)

3cdc643 sends 22-byte results with each group's minimum and maximum, 64 a datagram, and the
scoreboard checks both against the reference model on every result. It adds `f_port_load` (four
lanes of equal 2,433-record partitions of 38 groups, the most loaded size that runs at full rate
today) and prints the host port's rate and the worst sparse latency beside their derived figures.
`JOBS=4 make fullrun` on a clean clone took 5.7 minutes and passes 9 of 10 runs; f_minimum_2048
fails as listed.

| Run | Result | M records/s a lane | Merge max | Flush max | Host port with gap (MB/s) | Worst sparse latency |
|---|---|---|---|---|---|---|
| f_rate | pass | 61.06 to 61.08, no credit wait | 4,298 | 147 | 68.51 | 105.9 us |
| f_unequal | pass | 47.50 | 4,298 | 147 | 70.81 | 117.0 us |
| f_latency | pass | dense lanes only | | 148 | 125.00 | 98.8 us behind a dense partition |
| f_minimum | pass | 61.03 to 61.05 (99.95 %), no credit wait | 2,892 | 146 | 71.31 | 72.3 us |
| f_minimum_2048 | fail, listed | 59.08 (96.73 to 96.75 %), 337.6 to 340.2 us of credit wait | 2,250 | 147 | 71.55 | 57.1 us |
| f_port_load | pass | 61.03 to 61.04 (99.94 %), no credit wait | 2,636 | 146 | 92.59 | 72.7 us |
| f_clock_stop | pass | other lanes 100 % | | | 67.05 | 117.3 us |
| f_sender_reboot | pass | other lanes 100 % | | | 72.60 | 128.1 us |
| f_crc_burst | pass | other lanes 100 % | | | 73.00 | 123.7 us |
| f_clock_stop_pins | pass | | | | | |

The port load of f_port_load, 92.59 MB/s with the inter-frame gap, matches the specification's
bound of 92.6 MB/s for that size (Host port bandwidth). f_rate's partitions average about 48 groups,
so it loads the port with 68.5 MB/s against the 89.1 MB/s derived for 64 groups a partition. The
latencies grew by 11.8 us (f_rate) to 21.3 us (f_sender_reboot) against 2539cdf, since every
results datagram is up to 30 % longer on the wire; the worst, 128.1 us in a link-failure run
that polls the counters, is within the derived 133.6 us and the 200 us bound. f_latency has no
register answers, and its 98.8 us compares with the 107.8 us derived without them. The first good
result after a link failure comes 195.1 to 215.8 us after the event (212.0 us at the pins), against
193.8 to 210.1 us before, for the same reason. A full merge still takes 4,298 clocks, so the fold
and framer added no clock to the merge.

## Figures at 193460d (control buffer, frame FIFO clear, lost last block)

193460d builds register answers in a control buffer and reads each operation's bytes during the
bus access before it, clears the frame FIFOs across a stopped clock, and starts a first block
after a partition that lost its last block. It adds `f_latency_registers`: lanes 1 to 3 dense, lane
0 sending 4,096-record partitions of about 60 groups back to back, and the host keeping three
64-read requests in flight, so that a 64-operation answer waits before every results frame (the
load of the specification's latency budget). `make fullrun` in the release run of a clean clone
of 193460d (`tb/full/run.sh`, one run at a time) passes 10 of 11 runs; f_minimum_2048 fails as
listed.

| Run | Result | M records/s a lane | Merge max | Flush max | Host port with gap (MB/s) | Worst sparse latency |
|---|---|---|---|---|---|---|
| f_rate | pass | 61.06 to 61.08, no credit wait | 4,298 | 147 | 68.51 | 105.9 us |
| f_unequal | pass | 47.50 | 4,298 | 147 | 70.81 | 117.0 us |
| f_latency | pass | dense lanes only | | 148 | 125.00 | 98.8 us behind a dense partition |
| f_latency_registers | pass | 61.06 to 61.09, no credit wait | 4,298 | 147 | 125.00 | 142.0 us over 40 partitions |
| f_minimum | pass | 61.03 to 61.05 (99.95 %), no credit wait | 2,892 | 146 | 71.31 | 72.3 us |
| f_minimum_2048 | fail, listed | 59.08 (96.73 to 96.75 %), 337.6 us of credit wait | 2,250 | 147 | 71.55 | 57.1 us |
| f_port_load | pass | 61.03 to 61.04 (99.94 %), no credit wait | 2,636 | 146 | 92.59 | 72.7 us |
| f_clock_stop | pass | other lanes 100 % | | | 67.05 | 109.9 us |
| f_sender_reboot | pass | other lanes 100 % | | | 72.60 | 109.9 us |
| f_crc_burst | pass | other lanes 100 % | | | 73.00 | 116.1 us |
| f_clock_stop_pins | pass | | | | | |

`f_latency_registers` reports:

```
tb: register load of 252 requests of 64 reads, 3 in flight, 252 answered
tb: port window of 2618.4 us while lane 0's results leave: 158 results frames, 159 register answers
tb: round 64.23 us mean, 65.86 us longest over 40 turns of lane 1, derived 66.56 us with register answers
tb: port idle 0.00 us beyond the inter-frame gap (0.00 % of the window), longest 0 ns, over 317 frames
tb: sparse partition latency worst 142.0 us over 40 partitions, derived 133.6 us (107.8 us without register answers), bound 200.0 us
```

On f5d619d, before these changes, the same run failed: worst 219.4 us, a
round of 103.33 us, and the port idle 37.35 % of the window beyond the gap, with lane 0 held back
by credits (65 % of the format rate). The printed derivation, 133.6 us, left out the frames that the
transmit FIFO still holds when the gatherer takes a lane's datagram: the host interface fills it at
150 MB/s against 125 MB/s on the wire, so at that moment a register answer and a 64-result datagram
(16.64 us) are still ahead. The worst partition adds up as 59.30 us of merge, 49.92 us of three
lanes and three answers, 16.91 us of the FIFO, 4.69 us of the answer and 11.31 us of its own frame.
`doc/spec.rst` (Latency) now counts that row and derives 150.26 us (124.48 us without register
traffic), which f1b69d2's `tb_full` prints. The failure runs poll the counters, and their worst
latencies fell by 7.4 to 18.2 us from 3cdc643, since an answer no longer holds the transmit side
while its operations run. Merge, flush, rates and port loads are those of 3cdc643. The first good
result after a link failure comes 195.1 to 215.8 us after the event (212.0 us at the pins).

## Figures at e2b3f2a

`make fullrun` in the release run of a clean clone of e2b3f2a (the layout mends of
`runs/25-grade7-closure.md`, each proved equal at its unit's ports) gives a summary equal line for
line to that of 193460d but for wall times, paths and the derived latency that the testbench
prints (150.3 us since f1b69d2). 10 of 11 runs pass and `f_minimum_2048` fails as listed.

## Figures at d2d56d8

`make fullrun` in the release run of a clean clone of d2d56d8 (the aligner, merge stage and fold
changes of `runs/26-heap-placement.md`, each proved equal at its unit's ports) prints the same
lines as at e2b3f2a but for wall times and paths. 10 of 11 runs pass and `f_minimum_2048` fails as
listed.
