# Place and route of the pipelined card, four seeds

Run: `make synth pnr-seeds BUILD=out` on a `git archive` of commit 3f8b9c5, which has the
pipelined link domain, lane control and record FIFO read side, the run former of four merge
stages and the merge tree's priming and decode rework. Grade 8, the lanes-only loose floorplan
(`flow/floorplan.py`), the static placer and router2, four seeds side by side with other work on
the machine. No allow-fail or allow-unconstrained option.

## Utilisation

| Resource | 7b44024 (`03-first-pnr.md`) | 3f8b9c5 |
|---|---|---|
| TRELLIS_COMB | 73,548 | 73,080 |
| TRELLIS_FF | 39,356 | 35,278 |
| TRELLIS_RAMW | 2,223 | 2,431 |
| DP16KD | 187 | 187 |

Each TRELLIS_RAMW also takes the two LUTs of its slice ("RAMW LUTs: 4,862/20,910" in the log),
so the card holds 77,942 of 83,640 LUT positions (93 %).

The placement of seed 2 is in `09-pnr-pipelined.png` (lane 0 red, lane 1 green, lane 2 blue,
lane 3 amber, host purple, block RAMs as squares). Each lane fills its side of the device, and
the host settles under the RGMII bank in the top middle. The picture was drawn from the second
attempt below, whose placement is the same as the first's, since only the router changed.

## First attempt: default router2 weights

All four seeds got through placement (two of four did at 7b44024), in about 33 minutes each
(simulated annealing 1,017 to 1,216 s). nextpnr's estimate after placement:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 55.51 | 61.88 | 65.90 | 55.89 |
| lane_sclk[0] | 125 | 145.94 | 158.58 | 137.25 | 155.69 |
| lane_sclk[1] | 125 | 132.43 | 127.49 | 145.71 | 161.94 |
| lane_sclk[2] | 125 | 122.46 | 130.58 | 109.35 | 147.02 |
| lane_sclk[3] | 125 | 148.63 | 148.63 | 157.18 | 130.58 |
| rgmii_rxc | 125 | 180.80 | 180.80 | 186.22 | 184.95 |
| tx_clk | 125 | 166.31 | 175.16 | 148.26 | 158.25 |

Against the first place and route (core 50.15 MHz, links 97.75 to 114.92 MHz after routing) the
link domains now meet 125 MHz on most seeds before routing, and the core clock is still short.

None of the seeds routed. Router2's overuse came down and then rose again on every seed, and the
runs were stopped after about 25 minutes of routing:

| Seed | Least overused wires (iteration) | At the stop (iteration) |
|---|---|---|
| 1 | 425 (36) | 3,937 (81) |
| 2 | 4 (220) | 927 (395) |
| 3 | 221 (56) | 3,276 (112) |
| 4 | 1,706 (22) | 6,202 (51) |

```
Info:     iter=220 wires=1365016 overused=4 overuse=4 archfail=NA
...
Info:     iter=395 wires=1379902 overused=927 overuse=930 archfail=NA
```

Seed 2 came within four wires of a legal route and then oscillated. That is the pattern that
PathFinder's history cost is meant to damp, and router2 has a setting for it
(`--router2-alt-weights`, which keeps the present-congestion weight fixed and lets the history
term do the work). `flow/pnr.sh` now uses it, and writes the placement before routing so that a
run that does not route still has its picture.

## Second attempt: router2 with history weights

The same netlist and placements, routed with `--router2-alt-weights` (`make pnr-seeds` with the
`flow/pnr.sh` of 6ca44b1). Seeds 1 to 3 routed; the overuse still rose and fell, but its peaks
shrank, and each seed reached zero after 933 to 1,182 iterations. Seed 4 of this run was stopped
by mistake during its placement and restarted an hour late, and it was still routing at landing
(819 overused wires at iteration 316), so it is reported as not routed. `flow/seeds_table.py`:

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 53.75 | 71.14 | 63.55 | not routed |
| lane_sclk[0] | 125 | 136.99 | 138.33 | 140.37 | not routed |
| lane_sclk[1] | 125 | 138.95 | 136.61 | 135.81 | not routed |
| lane_sclk[2] | 125 | 127.78 | 127.44 | 116.93 | not routed |
| lane_sclk[3] | 125 | 116.95 | 135.94 | 139.12 | not routed |
| rgmii_rxc | 125 | 133.55 | 134.52 | 139.35 | not routed |
| tx_clk | 125 | 160.85 | 167.06 | 147.32 | not routed |
| hold violations | 0 | 0 | 0 | 0 | |
| router2 iterations | | 933 | 979 | 1,182 | 316 |
| router2 time, s | | 4,262 | 4,334 | 4,531 | |
| wall time, min | | 101 | 100 | 106 | |

`flow/pnr.sh` stops before ecppack when timing fails, so the three routed configurations were
packed by hand afterwards (`ecppack --compress`, 1,802,333 to 1,810,417 bytes), and
`flow/cdc_check.py --pnr` passes on all three: every Gray pointer's skew is at most 0.83 ns
against its bound of 8 or 13.3 ns. nextpnr listed no hold violation on any of them.

No seed meets every clock. Seed 2 misses only the core clock, by 5 %. Its core path runs from
lane control's entry register through the sequence and header checks, the drop decision and the
bank table into the result framer's report take (14.06 ns, 10.98 ns of it routing):

```
clk-to-q  0.40  0.40 Source core.lanes[3].lane.control.entry_TRELLIS_FF_Q_3.Q
 routing  2.60  3.00 Net core.lanes[3].lane.former_data[3] (90,75) -> ...
   setup  0.00 14.06 Source core.lanes[3].lane.control.event_desc_TRELLIS_FF_Q_9.CE
```

On seeds 1 and 3 the core path starts at the core reset flop, whose synchronous reset reaches
every lane across the device (18.60 and 15.73 ns into the result framer's counters). The link
clocks miss only on seeds 1 and 3, each on one lane, on the record FIFO's free count (7.83 to
8.55 ns):

```
core.lanes[2].records.wr_free_TRELLIS_FF_Q_2 -> core.lanes[2].records.wr_free_TRELLIS_FF_Q_9  8.55 ns
```

This netlist predates two fixes of the same paths: the record FIFO's free count from a
registered read pointer (84761a2, link receiver 162 to 176 MHz out of context against 152 to 160)
and the registered paths between the lane's units (8b0a541, whole lane 96 to 97 MHz out of
context against 80 to 83). Neither has been placed in the whole card yet. The next run should
carry both, and a registered copy of the core reset in each lane, whose fanout limits seeds 1
and 3.
