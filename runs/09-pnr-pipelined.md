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
