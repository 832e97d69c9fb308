# HeAP placement and the router's long tail at grade 7

In the release run of e2b3f2a (`runs/25-grade7-closure.md`) the committed seed 2 and seed 3 did
not converge in router2 within 2 h 20 min, their overused wires swinging between about 100 and
700, while the placer's wirelength was the lowest since min/max. This record covers a probe of the
placer on e2b3f2a's netlist, the change of `flow/pnr.sh` that followed, three timing mends named
by the routed reports of that run, and the release run of the result.

## Probe on e2b3f2a's netlist

The release run's netlist (MD5 d6b11e8c...) was placed on seeds 1 to 4 by `flow/pnr.sh`'s
nextpnr command with `--no-route --write`, once with the static placer and once with HeAP, and
each placement was routed on its own with router2, `--router2-alt-weights --tmg-ripup` as in
`flow/pnr.sh`, ten runs side by side (load 9 to 17). The static placements reproduced the release
run's wirelength to the unit, so its routing of them is the static column below. A placed netlist
loses the derived clock constraints, so a probe script given to `--pre-route` set them again
(75 MHz core, 125 MHz link, RGMII and transmit clocks, 250 MHz edge clocks); a first round
without it ran every clock at nextpnr's default of 12 MHz and was thrown away.

| Seed | Placer wirelength, static | HeAP | router2, static (release run of e2b3f2a) | HeAP |
|---|---|---|---|---|
| 1 | 447,895 | 419,070 | 1,244 iterations | 847 iterations, 1,873 s |
| 2 | 447,377 | 419,384 | stopped at 2,711, 456 overused | 632, 1,490 s |
| 3 | 450,509 | 425,106 | stopped at 1,716, 513 overused | 1,222, 2,381 s |
| 4 | 445,018 | 421,720 | 3,759 | 697, 1,445 s |

The static placements routed again from the placed netlist, with the same options and again
with router2's default weights, were stopped after 33 minutes: seeds 2 and 3 still had 196 and
333 overused wires (alternate weights) and seeds 2 to 4 had 365, 258 and 52 (default weights),
while seed 1 converged after 897 iterations with the default weights. The router's heat map of
static seed 2 at iteration 534 (173 overused wires) puts 52 of them on span-2 vertical wires, 41
on wires that nextpnr gives no type, and most of the rest on span-1 and span-6 wires. Over half
lie in the 16-tile blocks of x = 48 to 79, y = 32 to 63, around the device's centre, where the
four lanes' loose regions overlap (x 56 to 70, y 35 to 60).

The four HeAP layouts, routed:

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 76.35 | 77.05 | 75.22 | 75.05 |
| lane_sclk[0] | 125 | 134.48 | 147.95 | 130.31 | 123.56 |
| lane_sclk[1] | 125 | 150.13 | 151.40 | 138.08 | 153.85 |
| lane_sclk[2] | 125 | 128.45 | 142.19 | 133.33 | 125.85 |
| lane_sclk[3] | 125 | 126.09 | 133.89 | 133.40 | 139.72 |
| rgmii_rxc | 125 | 158.70 | 146.80 | 167.11 | 143.78 |
| tx_clk | 125 | 176.99 | 169.06 | 152.51 | 146.58 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Seed 4 misses lane 0 on the aligner (`run_len[0]` into `centre[7]`), and its core path runs from
a merge stage's `out_data` through the next stage's compare into an empty flag. HeAP has had
trouble here before: at 85 % and more, with carry chains in the regions and the block RAMs
without sites, it gave up on a chain's first cell (`runs/10-pnr-staged.md`) or left router2 four
times the overuse (`runs/11-pnr-slots.md`). With the block RAM sites and free clusters it placed
every seed in about 11 minutes (2.5 of them HeAP, the rest annealing). `flow/pnr.sh` now uses it
by default, and a HeAP run whose router has not begun after `SOLVE_LIMIT` seconds is stopped as
stalled in placement (`make pnr-limits-test` has that case, and fails it with the previous
script).

## Timing mends

| Change | Cause in the release run of e2b3f2a | Proof | Commit |
|---|---|---|---|
| Link aligner: run against best, run plus one, the run's centre and tap against centre as flops loaded from the next clock's tap and ring entry | every late endpoint of the link clocks (`centre`, `best_len`, `delay_move`, 7.70 to 7.98 ns) | `make equiv-link-align`, 913 cells | 839fd1d |
| Merge stages: each quarter's head enables a placed LUT4 picking between the two outcomes with the compare's result, the held flags picked the same way | seed 1's core path, a stage's `out_data` through the next stage's compare into `head_b`'s enable (13.09 ns) | `make equiv-run-former`, 31,120 cells | 3192c65 |
| Fold: the output queue's count as two flags, the push from two beat flags | seed 4's core endpoints `queued` and `res_end` (12.89 ns) | new `make equiv-fold` (812 cells), `make equiv-fold-flags` | 205146c |

Each proof failed on mutants of its change. LUT levels after the change: the aligner's
`best_len` and `centre` 5 to 2, the stages' head enables 2 to 1 and held flags 3 to 1, the fold's
`res_end` 6 to 2. Out of context at grade 7: link receiver sclk 181.85 and 188.61 MHz (184.13 and
173.79 before), run former 121.48 and 117.78 (103.46 and 106.93), fold 171.32 and 176.77 (151.95
and 134.26), on seeds 1 and 2. They cost 25, 32 and 2 LUT positions an instance.

## Release run of d2d56d8

`make -j6 release SPEED=7` on a clean clone of d2d56d8 (the three mends and HeAP placement) ran
from 11:49 to 13:38, 109 minutes, beside the end of the probe. Netlist MD5 42fe4b7d..., build ID
1d18d5fd, 68,947 LUT positions (82.4 %), 38,151 FF, 2,099 RAMW and 192 of 208 DP16KD. Placer
wirelength 420,780 to 427,147.

| Clock | Target MHz | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 83.81 | 83.02 | 75.44 | 79.48 |
| lane_sclk[0] | 125 | 135.98 | 146.18 | 130.12 | 138.05 |
| lane_sclk[1] | 125 | 125.06 | 148.77 | 136.57 | 145.96 |
| lane_sclk[2] | 125 | 132.08 | 126.45 | 134.26 | 131.04 |
| lane_sclk[3] | 125 | 127.42 | 132.47 | 128.19 | 136.57 |
| rgmii_rxc | 125 | 168.66 | 166.47 | 157.16 | 138.27 |
| tx_clk | 125 | 161.97 | 180.83 | 169.64 | 179.63 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 1,362 | 2,241 | 2,527 | 1,636 |
| router2 time, s | | 3,155 | 4,432 | 5,161 | 3,359 |
| wall time, min | | 66 | 87 | 100 | 70 |
| result | | met | met | met | met |

Every seed converged and meets every clock, setup and hold, and was packed. The verdict is PASS:
11 checks pass, 3 miss as listed (fullrun's `f_minimum_2048` at 96.73 to 96.75 %, the whole
lane alone at 93.71 MHz against its listed 89.29, and the RGMII receive window, which depends on
the unknown clock network delay), 0 fail. The other figures of the run:

- `make ci` passes, with the new `equiv-fold` and the HeAP cases of `pnr-limits-test`.
- test-top 46 of 46, both models (2,425,367 and 2,276,882 states), coverage 95.7 % (2,964 of
  3,098 lines), four-state and the netlist smoke test pass; fullrun gives the figures of
  `runs/fullrun.md` again (61.06 to 61.08 M records/s, merge 4,298, flush 147, sparse latency at
  most 117.0 us, 142.0 us under `f_latency_registers`).
- Unit tables: every unit meets alone but the whole lane (93.71, 95.10 and 94.26 MHz on seeds
  1 to 3); link receiver sclk 181.85, run former 117.77, fold 171.32 MHz.
- `make cdc-routed` on seed 2: Gray skew at most 1.32 ns (lane 3's record read pointer, bound
  8 ns). Run by hand on seeds 1, 3 and 4 it passes too, at most 0.99 ns.
- `make flash-image`: production and golden images of seed 2, 1,781,611 bytes each, the check
  passes. `make io-budget`: no negative margin (flash read 14.87 ns setup, 20.40 ns hold).

The worst paths left:

```
  core_clk, seed 3: 75.44 MHz
  lane_sclk[1], seed 2: 8.00 ns, 19 steps
    from links[1].receiver.u_align.g_ring_copy[0].turn (6, 64)
    to   links[1].receiver.u_align.run_centre[4] DI (4, 65)
```

Every link clock's worst path now ends on the aligner's new `run_centre` flop (7.24 to 8.00 ns):
the ring-entry select and a 7-bit subtracter that the flow builds from LUTs (adders of 8 bits or
fewer, `flow/synth.tcl`), six LUT levels in a ripple. Router2 needed more iterations on this
netlist than on e2b3f2a's HeAP layouts (1,362 to 2,527 against 632 to 1,222), so the margin to
non-convergence at 82.4 % is not large. The placement picture is `26-heap-placement.png`
(seed 2).

## Not done

The aligner's subtracter was not moved onto a carry chain. The static placer was not run on
d2d56d8, so the release run has no static layout of the same netlist to compare with; the probe
on e2b3f2a is the comparison. The heat map was read on one static seed only, and no HeAP seed
was routed with it.
