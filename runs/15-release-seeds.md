# Release checks at 158a6cf and 5a5eff8 from clean clones

`make -j6 release` ran in a clean clone of 158a6cf on a new machine, and `make -j4 release` in a
clean clone of 5a5eff8 beside it. The two commits have the same RTL, constraints and flow;
5a5eff8 only adds `flow/setup.sh`, which installs rumur and pytest before the checks. The first
run showed why it is needed: on the new machine `make model` stopped with `rumur not found` and
the model's tests with `No module named pytest`. Both were then installed and `make model` and
`make test-model` were run by hand in the same clone (both pass, figures below).

The netlist packs to 70,725 TRELLIS_COMB of 83,640 (84.6 %), 37,032 FF, 2,167 TRELLIS_RAMW and
187 of 208 DP16KD in both runs. Every seed left strict legalisation within minutes, and router2
needed 1,165 to 2,202 iterations on 158a6cf against 2,277 to 3,180 at 4aa9aca
(`14-pnr-legalisation.md`), which the held heads' smaller queues account for.

## Seeds

Seeds of 158a6cf (`make pnr-seeds` inside the release, seeds_table.py), clocks in MHz:

| Clock | Target | seed 2 (committed) | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 86.42 | 84.20 | 84.01 | 83.65 |
| lane_sclk[0] | 125 | 133.55 | 143.29 | 151.38 | 144.07 |
| lane_sclk[1] | 125 | 145.18 | 138.68 | 146.26 | 143.58 |
| lane_sclk[2] | 125 | 144.68 | 137.14 | **121.30** | **115.50** |
| lane_sclk[3] | 125 | **118.09** | 133.00 | **113.91** | 133.42 |
| rgmii_rxc | 125 | 155.96 | 153.16 | 172.24 | 149.45 |
| tx_clk | 125 | 170.71 | 141.14 | 183.18 | 148.85 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 1,672 | 1,404 | 2,202 | 1,165 |
| wall time, min | | 88 | 84 | 97 | 75 |
| result | | missed | **met** | missed | missed |

Seeds of 5a5eff8, the same netlist placed again:

| Clock | Target | seed 2 (committed) | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | **69.70** | 87.97 | 91.59 | |
| lane_sclk[0] to [3] | 125 | 147.08, 148.99, 142.59, 127.93 | 143.16, 129.22, 127.73, 137.95 | 169.84, 127.91, 127.98, 136.78 | |
| rgmii_rxc | 125 | 156.15 | 157.80 | 153.99 | |
| tx_clk | 125 | 152.86 | **121.91** | 147.08 | |
| hold violations | 0 | 0 | 0 | 0 | |
| router2 iterations | | 4,061 | 4,568 | 1,238 | |
| wall time, min | | 192 | 146 | 62 | still routing at landing |
| result | | missed | missed | **met** | not finished |

So two seeds of seven met every clock with hold met (seed 1 of 158a6cf, seed 3 of 5a5eff8), and
the committed seed missed in both runs. The same seed did not give the same result twice, so
something ahead of placement differs between the two runs of one netlist; this was not traced.
The crossing check passed on the netlist in both runs. The picture is seed 1 of 158a6cf.

## What misses and why

Three of the five misses are one path, the link reset into the aligner:

    Critical path report for clock '$glbnet$lane_sclk[3]' (seed 2 of 158a6cf)
      clk-to-q  0.40  0.40 Source core.lanes[3].framer.reset_TRELLIS_FF_Q.Q
      routing   4.20  4.60 Net lane_reset[3] (100,78) -> (122,62)
      ...       five LUT levels into links[3].receiver.u_align.unstable LSR
      1.58 ns logic, 6.89 ns routing (8.47 ns)

The link reset comes out of one `reset_sync` stage in `card_core`, which serves the framer and
record FIFO near the lane's region and the aligner beside the pins, 22 columns away. Seed 4's
lane 2 (8.66 ns) and seed 2 of 5a5eff8's lane 3 (7.82 ns) end the same way. A second copy of the
synchronizer's last stage for the aligner, loaded from the same stage before it, takes the long
net off the path without changing any clock of behaviour. It has not been built or routed.

The core clock of seed 2 of 5a5eff8 ends in lane 3's merge tree, `job_step` to the `job_active`
enable, 14.35 ns with 11.90 ns of routing, and seed 1's tx clock in the transmitter's step into
the transmit FIFO's output register (8.20 ns). Both are spread placements of paths that met on
the other five seeds.

## Other release checks

| Check | 158a6cf | 5a5eff8 |
|---|---|---|
| CI target (`make ci`): proofs, unit tests, short top-level tests, crossing check, pack, planted faults | failed only in `test-model` (no pytest); every other part passed, 5 of 5 planted faults caught | passed, 5 of 5 caught |
| Model tests (pytest) | 284 passed, after installing pytest | 284 passed |
| `make model` | failed (no rumur); by hand afterwards both pass, 2,425,367 and 2,276,882 states | both pass, same state counts |
| Top-level suite | 31 of 31 | 31 of 31 |
| `make fullrun` | 8 pass, f_minimum_2048 fails as listed | 8 pass, f_minimum_2048 fails as listed |
| Line coverage | 94.8 % | 94.8 % |
| Four-state run | passes, planted X caught | passes, planted X caught |
| Netlist smoke test | passes (t_smoke 35 s, build 1,428 s) | passes (37 s) |
| Unit tables | 13 of 14 units; the whole lane out of context timed out after 1,800 s | same, the lane timed out |
| Bitstream packed | seed 1 (met) | seed 3 (met) |

`make release` therefore fails on both commits: on the committed seed, on f_minimum_2048 (known
issue 5) and on the whole lane's out-of-context run (known issue 21). The full-length figures
are those of `fullrun.md`, unchanged.

## Written-word slices, out of context

The merge engine's written words in four slices (3c36cbc, taken out at 2096bfb) were ported onto
the held-heads engine in a scratch clone, since an earlier seed of 7c0bb28 had ended in the
level-5 queue's write data. It proves equal (7,645 cells, two planted faults caught), the
lockstep testbench passes (6,132,183 clocks, no mismatch), it adds 379 COMB, and the merge tree
alone at 100 MHz went from 121.17 and 120.66 MHz to 120.44 and 129.32 MHz on seeds 1 and 2. No
seed above ends in the merge engine's write data, so it was not committed.
