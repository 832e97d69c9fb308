# 18: grade 7 attempts after the baseline

Each attempt is a clean clone of one commit, synthesized there (`make synth`) and placed and
routed at `--speed 7` with that commit's `flow/pnr.sh`, seeds side by side on a machine shared
with simulations. Clocks in MHz from `flow/seeds_table.py`; worst paths from
`flow/worst_paths.py`. Runs that were still routing when this record was written are marked so.
The baseline is release 1.0's netlist (`runs/17-grade7-baseline.md`): core_clk 66.34 to 72.57,
link clocks 103.68 to 131.79, RGMII met, no seed met every clock.

| Commit | What it adds | Seeds |
|---|---|---|
| cc192bc | the core reset's copy for each lane, engine read-address copies, build ID from the sources | 1 to 4, stopped by hand at 144 to 330 router2 iterations when 5aaefef superseded it |
| 5aaefef | retimed framer flags, transmit FIFO and MACs, aligner word checks | 1 to 4 |
| 734bcfd | the aligner and its reset copy kept beside the link's pins (`FLOORPLAN_PINS`) | 1 and 2 |
| 9b8df27 | the run buffer's request register (RB_LATENCY 4) | 1 to 4: seeds 1 and 4 stalled in the static placer's solve, 2 and 3 stopped by hand at 207 and 222 iterations when 51cb140 superseded it |
| 51cb140 | one SECDED decoder a run-buffer port, 16-deep descriptor queue, 89-bit result queue, framer's one-hot pending masks | 3 with the static placer; 1, 2 and 4 stalled in its solve and were placed again with the analytic placer |

## 5aaefef

| Clock | Target MHz | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 57.59 | not routed | 73.19 | not routed |
| lane_sclk[0] | 125 | 97.20 | not routed | 117.26 | not routed |
| lane_sclk[1] | 125 | 119.37 | not routed | 131.32 | not routed |
| lane_sclk[2] | 125 | 109.54 | not routed | 104.47 | not routed |
| lane_sclk[3] | 125 | 138.33 | not routed | 134.07 | not routed |
| rgmii_rxc | 125 | 149.63 | not routed | 147.49 | not routed |
| tx_clk | 125 | 165.56 | not routed | 159.77 | not routed |
| hold violations | 0 | 0 | none | 0 | none |
| router2 iterations | | 2834 | 1653 | 1443 | 2596 |
| overused wires at the end | 0 | 0 | 436 | 0 | 403 |
| router2 time, s | | 5858 | none | 3169 | none |
| wall time, min | | 114 | none | 70 | none |
| bitstream packed | | no | no | no | no |
| result | | missed | failed | missed | failed |

Seeds 1 and 4 were stopped by hand at the end of the session, still routing after about 3 hours
40 minutes: 2,219 and 3,948 router2 iterations with 933 and 579 wires overused.

Utilization 70,854 TRELLIS_COMB (84.7 %), 37,269 FF, 2,167 TRELLIS_RAMW, 187 DP16KD.

    seed 3, core_clk, 13.66 ns (6.36 logic, 7.30 routing, 27 nets)
      lanes[0] tree leaf RAM groups[2] (24,46) -> e5_data 7.18 ns -> engine 5 compare carries (25,21)
    seed 2, core_clk, 17.36 ns (1.08 logic, 16.28 routing, 4 nets)
      core_reset_sync host copy (65,21) -> core_reset 10.18 ns -> host target_port CE (57,13)
    seed 2, lane_sclk[0], 10.29 ns: lane 0's aligner reset copy (36,23) -> 4.60 ns -> aligner (2,33)
    seed 3, lane_sclk[2], 9.57 ns: lane 2's aligner reset copy (101,4) -> 4.01 ns -> aligner (124,37)
    seed 3, lane_sclk[0], 8.53 ns: framer event_held -> pending decode (a carry chain) -> pending_any

The RGMII clocks met by a wider margin than at the baseline (tx 159.77 and 165.56). The core clock
of seed 3, 73.19, is the best of any grade 7 seed so far; its path is the leaf RAM's read into
engine 5's compare, the loop that the requirements call the hard part, with a 7.18 ns net from the
block RAM row to the engine. Seed 2's path shows the same congestion on another net: the host's
copy of the core reset took 10.18 ns to cross 18 rows.

## 734bcfd, the aligner beside its pins

| Clock | Target MHz | seed 2 | seed 1 |
|---|---|---|---|
| core_clk | 75 | 70.93 | 69.77 |
| lane_sclk[0] | 125 | 127.78 | 135.24 |
| lane_sclk[1] | 125 | 120.38 | 125.42 |
| lane_sclk[2] | 125 | 134.41 | 117.18 |
| lane_sclk[3] | 125 | 115.77 | 120.71 |
| rgmii_rxc | 125 | 157.88 | 161.11 |
| tx_clk | 125 | 153.33 | 170.59 |
| hold violations | 0 | 0 | 0 |
| router2 iterations | | 2003 | 2369 |
| overused wires at the end | 0 | 0 | 0 |
| router2 time, s | | 5714 | 6209 |
| wall time, min | | 110 | 122 |
| bitstream packed | | no | no |
| result | | missed | missed |

Lane 0's link clock met on both seeds (127.78 and 135.24) and lane 1's on one (125.42), where
5aaefef met lane 0 on neither; lanes 2 and 3 still missed. The aligner's reset copy now sits in the link's strip, yet the strip is 43 rows
tall and the copy was placed 31 to 34 rows from the aligner's flops on seed 2 of lane 3. The
framer's event decode, fixed in 2c5c1ed, limited lane 2 on both seeds.

    seed 2, core_clk, 14.10 ns (1.50 logic, 12.60 routing)
      lanes[3].monitor.present_copy (115,54) -> lane control entry_load_high 6.01 ns -> entry_data CE
    seed 1, core_clk, 14.33 ns (3.39 logic, 10.94 routing, 61 nets)
      lanes[2] engine4 read_address[3] copy (79,39) -> e4_addr 8.00 ns (8 columns) -> engine 4 compare

## 9b8df27 and 51cb140, the static placer's solve

With the run buffer's request register in the netlist, the static placer's solve stopped spreading
some block RAMs and held the same overlap for thousands of steps: 21.4 % (40 of 187) on seeds 1
and 4 of 9b8df27 for 30 minutes (4,672 and 4,658 of about 5,180 steps), and 26.2 % and 17.5 % (48
and 32 of 183) on seeds 1, 2 and 4 of 51cb140, unchanged over their last 300 steps. Seed 3 of
both commits went on to legalise. The cause was not found. `flow/pnr.sh` now stops a static run
that has not reached the legaliser 45 minutes after its start (8bd35eb, seen to stop a run with a
60-second limit), and the stalled seeds of 51cb140 were placed again with `PLACER=heap`.

Seed 3, static placer: core_clk 71.66, lane_sclk[0] to [3] 118.98, 135.32, 141.58 and 120.19,
rgmii_rxc 178.57, tx_clk 148.63, hold 0; 1,923 router2 iterations, 86 minutes. Utilization
68,473 TRELLIS_COMB (81.9 %), 36,265 FF, 2,103 TRELLIS_RAMW, 183 DP16KD, 2,249 positions and 4
block RAMs fewer than release 1.0.

    seed 3, core_clk, 13.96 ns (2.48 logic, 11.47 routing, 9 nets)
      host bus_addr (63,18) -> register decode shared with lane 3's ECC inject decode, placed at
      (48,23) -> 4.50 ns -> host registers data1 LSR (39,11)
    seed 3, lane_sclk[0], 8.40 ns: aligner timer -> ring enable -> centre CE (9 nets)
    seed 3, lane_sclk[3], 8.32 ns: aligner timer -> tap LSR
    seed 3, lane_sclk[1], 7.39 ns: lane 1's framer reset copy (15,61) -> 3.46 ns -> record FIFO (44,72)

The aligner's own timer and ring enables now limit the link clocks that miss, as out of context
(`runs/18-unit-tables-grade7.md`, 171.64 MHz at worst there), and the framer's decode no longer
appears. The core path again runs through logic shared by two far-apart consumers.

Seeds 1, 2 and 4, placed again with the analytic placer, were stopped by hand at the end of the
session after about 2 hours 15 minutes, at 711 to 994 router2 iterations with 1,176 to 1,684
wires overused, well behind the static seed, whose overuse was under 500 by iteration 370. Their
placer's estimates were core_clk 64.59, 67.74 and 70.37 and tx_clk 91.16 to 92.96, against 66.71
and 122.26 for the static seed 3. The cause of the low tx_clk estimates was not looked into.

## What failed or went unchecked

No seed of any attempt meets every clock at grade 7, so no bitstream was packed and the routed
crossing check was not run on a grade 7 result. The routed runs of 5aaefef and 734bcfd do not
contain the later framer fix, the run buffer's request register or the area cuts. The heap
placements of 51cb140 are not comparable seed for seed with the static ones. Router2 took 70 to
122 minutes on the routed seeds, so only one commit could be run after another in a session.

The placement picture is seed 2 of 734bcfd (`18-grade7-attempts.png`).
