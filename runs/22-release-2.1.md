# Release 2.1 at speed grade 7

Release 2.1 is the image of c371509, seed 2, released from 13a421c, whose netlist is the same
(the commits between change only documents, the crossing check, the listed misses and the
committed seed). It reads the flash a core clock after SCK rises, boots the production image at
address 0, takes the RGMII receive data through a fixed delay and counts an ECC error once after a
short last run. The card packs to 66,667 LUT positions (79.7 %), 2,435 fewer than release 2.0,
and every seed of four placed, converged in router2 within 874 to 1,069 iterations and 38 to 45
minutes, where five of the six seeds of 8849586 had not converged after about 2.5 hours.

## Changes since release 2.0

| Change | Cause | Area | Commit |
|---|---|---:|---|
| Flash MISO taken a core clock after SCK rises | grade 7 flash read -4.95 ns on release 2.0 | +1 flop | bbd7901 |
| FLASH_LEN range check held in a flop | core path `length` to `busy`, 4.21 ns net (seed 2 of 8849586) | +1 flop | 03a2e8f |
| Record FIFO's Gray pointers decoded bit by bit | lane_sclk[3] at 122.93 MHz, ten-XOR ripple into `free_limit` | 0 | 98da34b |
| Aligner's eye check in a flop, clears from a kept reset copy | known issue 22 link paths | +about 10 a link | 9185544 |
| RGMII receive data through a 39-tap DELAYG | receive window 0 to 0.902 ns of the unknown clock delay | 5 I/O cells | db14b05 |
| P3 and P7: constant compares and short adders in LUTs, lane control excepted | area | -1,763 | c7b3dcf |
| P5: one page read port, FLASH_DATA zero while busy | area | -317 | 03a2e8f |
| P8: lane counters in a LUT RAM brought up to date in turn | area | -1,065 | 374ef14 |
| Boot order: production at 0, golden at 0x200000, image marker in STATUS bit 12 | power-up loaded the fallback | about +20 | fc29ab5 |
| ECC flags cleared past a bank's last write | short last run counted an old error twice | +about 412 | c371509 |

The areas are each change's own measurement on the card (`--pack-only`), so they do not add up
exactly to the total. P6 (held heads at engine 0, -848) was built and tested but not taken, since
the merge tree alone fell to 94.75 to 100.65 MHz at grade 7 on six seeds. The result framer's
fragment close was restructured and proven equal with `memory -nordff`, but not landed, because
the lint-clean forms gained a LUT level on other framer paths. `flow/ram_sites.py` on the placement
of seed 2 gives exactly the 183 sites of `flow/ram_sites.csv`, so the file stands.

## Seeds

The four seeds of c371509's netlist were first routed in the release run of a083bfe (the same
netlist), whose `make ci` and flash image check failed on two faults of that commit: the crossing
check did not know DELAYG, and `doc/interface.rst` lacked the flash map text that the flash image
check reads. Both are fixed at 8d53743 and 65d4a91. Seeds 1, 2 and 4 meet every clock, setup and
hold; seed 3 misses the core clock by 0.09 ns. Seed 2, the best margin, is the committed seed.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 79.40 | 80.76 | 74.50 | 77.32 |
| lane_sclk[0] | 125 | 135.69 | 127.39 | 125.57 | 131.03 |
| lane_sclk[1] | 125 | 132.10 | 137.65 | 133.58 | 145.62 |
| lane_sclk[2] | 125 | 130.12 | 137.65 | 130.23 | 125.68 |
| lane_sclk[3] | 125 | 128.12 | 129.12 | 130.92 | 125.20 |
| rgmii_rxc | 125 | 156.79 | 176.65 | 168.38 | 158.98 |
| tx_clk | 125 | 129.82 | 153.78 | 154.49 | 161.60 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 967 | 874 | 881 | 1069 |
| router2 time, s | | 2709 | 2302 | 2428 | 2675 |
| wall time, min | | 61 | 53 | 55 | 57 |
| result | | met | met | missed | met |

Utilization on every seed: 66,667 of 83,640 TRELLIS_COMB, 35,747 FF, 2,099 distributed RAM write
ports, 183 of 208 DP16KD, 71 I/O, 32 IOLOGIC.

Worst paths (`flow/worst_paths.py`):

```
seed 2  core_clk: 12.38 ns (3.58 logic, 8.80 routing, 67 nets)
    from core.lanes[2].lane.tree.engine4.read_address[3].kept.address_TRELLIS_FF_Q_2 (101, 39)
    to   core.lanes[2].lane.tree.engine4.selects[1].carry_TRELLIS_FF_Q.DI (101, 35)
seed 2  lane_sclk[0]: 7.85 ns (1.73 logic, 6.12 routing, 8 nets)
    from core.lanes[0].records.u_rd_reset_at_wr.chain_copy[0].last_TRELLIS_FF_Q (31, 6)
    to   core.lanes[0].records.committed_ptr_TRELLIS_FF_Q_4.M (7, 4)
seed 3  core_clk: 13.42 ns (1.92 logic, 11.51 routing, 8 nets)
    from core.lanes[1].lane.former.merges[2].merge.read_b_TRELLIS_FF_Q_2 (2, 91)
    longest net core.lanes[1].lane.former.merges[2].merge.read_b_LUT4_D_Z_LUT4_D_Z[3] 4.38 ns, (3, 87) -> (24, 84)
seed 4  lane_sclk[3]: 7.99 ns (1.88 logic, 6.11 routing, 13 nets)
    from core.lanes[3].link_reset_sync.chain_copy[0].last_TRELLIS_FF_Q (106, 57)
    to   core.lanes[3].records.committed_ptr_TRELLIS_FF_Q_8.M (88, 91)
```

Seed 3's miss is a run former merge stage in lane 1 whose read select took a 4.38 ns detour over 21
columns. With P3 and P7 the run former's deepest flop input went from 7 to 8 LUT levels
(`21-area-flow.md`), and the stage's read select from a kept copy beside its queue is the next
step there. The link clocks' worst paths are now the
record FIFO's write-side reset into its committed pointer, a net of 2.4 to 3.1 ns from the reset
copy, and no longer the aligner.

Three more seeds (5, 6, 7) of the same netlist were routed beside the run and stopped at 58
minutes, when the committed seed had been chosen, with 63, 7 and 22 wires still overused. Seeds 1,
3 and 4 of c7b3dcf (the area flow without P8) had 85 to 163 wires overused after 80 minutes and
were stopped; its seed 2 converged in 836 iterations and missed the core clock at 74.14 MHz (lane
1's engine 4 read address, a 7.92 ns net).

## Checks on the committed seed

```
cdc_check: pass   (Gray skew at most 1.08 ns, the transmit FIFO's read count; doc/clocks.rst)
io_budget: margin | Flash read setup margin | 10.906 ns met
io_budget: margin | Flash read hold margin | 22.346 ns met
io_budget: margin | RGMII receive window of d | 1.666 ns wide, d from 0.211 to 1.877 ns, met
io_budget: 13 margins at grade 7, 0 negative
production  0x000000  0x1A76A7    1,734,312  compressed   boot 0x000000  marker 0
golden      0x200000  0x3A76A7    1,734,312  compressed   boot 0x000000  marker 1
jump        0x3FFF00  0x3FFFFF          256  to 0x200000
flash image check: pass
```

The placement of the committed seed is `22-release-2.1.png` (lanes 0 to 3 in red, green, blue and
amber, the host in purple, block RAMs as squares).

## Release run of 13a421c

`make -j6 release SPEED=7` on a clean clone of 13a421c ran in 74 minutes (4,455 s wall). The
netlist was the same (MD5 f86f332a...) and every seed reproduced the figures above to the digit
(router2 took 2,603 to 3,021 s beside CI). Every check passed or missed as listed, but the verdict
was FAIL on one item class: four lines of `flow/release_misses.txt` listed link and tx_clk misses
of release 2.0's seeds, and every seed of this netlist meets those clocks, so the summary asked for
them to be removed ("now passes, remove from the list"). 7cadd19 removes them. The same build
judged again by `flow/release_summary.py` with 7cadd19's list gives

```
Release PASS: 10 checks pass, 4 miss as listed, 0 fail.
```

| Check | Figure | Target | Verdict |
|---|---|---|---|
| pnr-seeds | seeds 2 (committed), 1 and 4 meet every clock, setup and hold; seed 3 core 74.50 MHz | committed seed and one other | met, seed 3 listed |
| cdc-routed | Gray skew at most 1.08 ns on seed 2 | pass | met |
| ci | `make ci` passes (proofs, 12 unit folders, short top-level tests, 5 of 5 planted faults) | pass | met |
| test-top | 36 of 36 | all pass | met |
| model | 2,425,367 and 2,276,882 states, no violation | pass | met |
| fullrun | 8 of 9; 61.06 to 61.08 M records/s, merge 4,298, flush 147 (148 in f_latency), latency 109.4 us, link failures 193.8 to 210.1 us | every run | f_minimum_2048 listed (96.73 to 96.75 %) |
| coverage | 95.4 % (2,902 of 3,042 lines) | 90 % | met |
| four-state | passes, planted unknowns caught | pass | met |
| netlist-smoke | passes | pass | met |
| unit-tables | every unit alone above its target on three seeds; whole lane 89.29 to 100.33 MHz | 100 MHz | whole lane listed |
| flash-image | production at 0, golden at 0x200000, jump page, marker 0 and 1; check passes | pass | met |
| io-budget | 13 margins, none negative; receive window 0.211 to 1.877 ns of d | no negative margin | met, window listed |

## Release run of 55fddc0

`make -j6 release SPEED=7` on a clean clone of 55fddc0, which carries 7cadd19's list of misses and the
same image sources, ran in 75 minutes (23:28 to 00:44 by the machine's clock) on a fresh machine. The
netlist was the same (MD5 f86f332a...), every seed reproduced the figures above to the digit, and the
verdict is

```
Release PASS: 10 checks pass, 4 miss as listed, 0 fail.
```

with the same four listed misses (seed 3's core clock, f_minimum_2048 at 96.73 to 96.75 % with
337.6 to 340.2 us of credit wait a lane, the whole lane out of context and the receive window).
Release 2.1 therefore has a clean release run of its own commit's list. A run of 7cadd19 itself was
started at the previous landing and stopped with that session; it gave no result.

## Not checked

The boot sequence, the image marker's configuration value and the receive delay are not tested on
a board. The receive window rests on RGMII v2.0's figures for a PHY that delays its clock, a 25 ps
tap and no board skew. The ECC fix's rule holds while the former writes every partition upwards
from word 0.
