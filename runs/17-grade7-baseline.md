# 17: grade 7 baseline of release 1.0

Release 1.0's own netlist (6c8dbc3, synthesized in its clean release checkout with its commit
hash as BUILD_ID, MD5 6999c5af...) was placed and routed at `--speed 7` on seeds 1 to 4 side by
side with `flow/pnr.sh` of the same commit, and `flow/unit_tables.py --speed 7` timed every unit
alone on seeds 1 to 3. Nothing was changed for the run. Every later grade 7 figure is compared
with this one.

Utilization is that of the release: 70,722 TRELLIS_COMB of 83,640 (84.6 %), 37,040 FF, 2,167
TRELLIS_RAMW, 187 of 208 DP16KD. Clocks in MHz (`flow/seeds_table.py`):

| Clock | Target MHz | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 67.80 | 72.57 | not routed | 66.34 |
| lane_sclk[0] | 125 | 118.81 | 131.79 | not routed | 108.90 |
| lane_sclk[1] | 125 | 123.85 | 103.68 | not routed | 120.37 |
| lane_sclk[2] | 125 | 131.77 | 113.24 | not routed | 106.06 |
| lane_sclk[3] | 125 | 123.21 | 131.72 | not routed | 119.10 |
| rgmii_rxc | 125 | 152.63 | 139.39 | not routed | 133.62 |
| tx_clk | 125 | 149.19 | 138.45 | not routed | 146.63 |
| hold violations | 0 | 0 | 0 | none | 0 |
| router2 iterations | | 1010 | 2097 | 642 | 1804 |
| overused wires at the end | 0 | 0 | 0 | 1453 | 0 |
| router2 time, s | | 2938 | 4230 | none | 5022 |
| wall time, min | | 66 | 87 | 137 | 100 |
| bitstream packed | | no | no | no | no |
| result | | missed | missed | failed | missed |

No seed meets the core clock or every link clock. The RGMII clocks meet on every routed seed.
Hold is clean on every routed seed. Seed 3 was stopped by hand after 137 minutes, 642 router2
iterations with 1,453 wires still overused, since at that rate it would have needed hours more
and its core was needed for the next runs. Its placer's estimates were core_clk 63.94 MHz and
lane_sclk[0] to [3] 137.70, 118.30, 101.91 and 119.92. The best core clock, 72.57 MHz on seed 1,
is 3.2 % under 75. No bitstream was packed, since `flow/pnr.sh` packs only a run that meets every
clock.

## Worst path of each clock

From the routed reports (`flow/worst_paths.py`); logic and routing in ns, grid positions in
parentheses.

| Seed | Clock | Path | Total | Logic | Routing |
|---|---|---|---:|---:|---:|
| 2 | core_clk | lane 0 tree `merge_bank` (16,29) -> priming job logic -> a LUT at (50,6) beside the run buffer's request registers -> tree `clear`/`state` CE (32,29); longest net 4.72 ns | 14.75 | 1.50 | 13.25 |
| 1 | core_clk | lane 3 tree `engine4.r_node` (92,64) -> `e4_next_node` 3.90 ns -> engine 5 `written_ahead` | 13.78 | 1.92 | 11.86 |
| 4 | core_clk | lane 1 tree `engine5.c_node` (52,75) -> `e5_refill_addr0` 8.25 ns (16 columns) -> `rb_a_en` LSR | 15.07 | 2.27 | 12.80 |
| 2 | lane_sclk[0] | lane 0 `link_reset_sync` aligner copy (11,18) -> 2.58 ns -> aligner `quiet` LSR (5,45) | 8.42 | 1.86 | 6.56 |
| 2 | lane_sclk[1] | aligner `word` (2,72) -> 3.25 ns -> word compare -> `word_matched` | 8.07 | 1.71 | 6.37 |
| 2 | lane_sclk[2] | framer `pending` -> event write -> `fifo_write` LSR | 7.59 | 1.86 | 5.73 |
| 2 | lane_sclk[3] | lane 3 aligner reset copy (109,79) -> aligner `unstable` LSR (124,81) | 8.12 | 1.86 | 6.26 |
| 1 | lane_sclk[1] | aligner `timer` -> `turn` -> `centre` CE | 9.65 | 1.71 | 7.94 |
| 1 | lane_sclk[2] | aligner reset copy (100,7) -> 3.57 ns -> aligner `passed` CE (124,38) | 8.83 | 1.50 | 7.33 |
| 4 | lane_sclk[2] | aligner reset copy (88,6) -> 4.46 ns -> aligner `passed` CE (124,37) | 9.43 | 1.50 | 7.93 |
| 4 | lane_sclk[0] | aligner reset copy (20,8) -> 3.01 ns -> aligner `unstable` CE (3,21) | 9.18 | 1.29 | 7.89 |
| 2 | tx_clk | `mac_tx` `step` -> `tx_pop_ready` -> transmit FIFO `out_data` CE | 6.70 | 1.71 | 4.99 |
| 4 | rgmii_rxc | receive FIFO `wr_hold` -> 1.68 ns -> `mac_rx` `fifo_drop` | 7.48 | 1.92 | 5.57 |

Three causes stand out. The core paths are nearly all routing, 11.9 to 13.3 ns of 13.8 to 15.1,
through the merge trees, where router2 spends its iterations: a 16-column net took 8.25 ns on
seed 4. Nets from the merge tree to the run buffer's request registers pull shared logic to the
block RAM rows. The aligner's copy of the link reset is placed beside the lane's logic, 2.6 to
4.5 ns from the aligner, and its reset and word compare run through four to five LUTs. The
framer's event write runs through the `pending` decode.

## Units alone at grade 7

`runs/17-unit-tables-grade7.md` is the generated table. Against a third above each clock (100 MHz
core, 167 MHz link and RGMII), the merge tree met on 2 of 3 seeds (96.65 MHz on seed 2, its
`quiet` and `ecc_error` control path), the host's tx_clk on none (151.81 to 165.02) and its
rx_clk on 2 of 3 (164.07). Every other unit met on every seed. The whole lane timed out in the
static placer on seeds 1 and 2 (1,800 s each) and gave 92.84 MHz on seed 3. In both logs the
solve held the block RAM overlap at 18.2 % (8 of the lane's 44 DP16KD) from about iteration 520
until the time-out, some 20,000 iterations. The analytic placer (`--placer heap`) gave 102.50 MHz on seed 2 in 4.5
minutes, so `flow/unit_tables.py` now places the whole lane with it.

## Changes that followed

- cc192bc: one copy of the core reset's last flop for each lane, and one kept read-address
  register per queue bank in every merge engine (seed 1's `r_node` path).
- 2a51558: the framer's event flags, the transmit FIFO's output register and compares a clock
  ahead, and the MAC's flags. Alone, the host unit then reached tx_clk 186.95 to 200.32 MHz and
  rx_clk 174.52 to 192.75 on seeds 1 to 3.
- 5aaefef: the aligner's word checks from the word's inputs.
- 734bcfd: the aligner's reset copy and the aligner itself kept beside the link's pins.
- 9b8df27: a request register in the run buffer beside its block RAM rows (seed 2's core path),
  RB_LATENCY 4.

A run of cc192bc at grade 7 was stopped by hand after about 65 minutes of routing, at 144 to
330 router2 iterations, when 5aaefef superseded it. Its placer estimates of the core clock were
55.21 to 72.98 MHz, against 63.94 to 70.92 for this baseline.

The placement picture is seed 2 (`17-grade7-baseline.png`).
