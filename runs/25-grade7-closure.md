# Grade 7 closed again with the pin-fault mends

The release run of 193460d (`runs/24-pin-faults-grade7.md`) left the min/max netlist with the
three pin-fault mends slower at grade 7 than before them: two of four seeds unconverged in router2,
lane 3's link clock missed on both converged seeds, the committed seed's core clock missed by
0.07 ns and the whole lane alone down to 75.00 MHz on one seed. `flow/release_misses.txt` had been
lowered to fit. This record covers the mends of those causes and three release runs
(`make -j6 release SPEED=7`, each on a clean clone): of 7cfa2a8 (the first two mends), of 7e9990f
(every mend of the layout) and of e2b3f2a (the same with the receive FIFO's space flag).

## Causes and changes

| Change | Cause at 193460d | Proof or test | Commit |
|---|---|---|---|
| Record FIFO: the write step no longer carries the write side's reset, which reaches the pointers through their own reset | every lane's worst link path ran from the cross-reset synchronizer, placed up to 40 columns away, through the step into the pointer adder (8.78 ns on lane 3) | `make equiv-record-fifo`, 37,264 cells | c985da7 |
| Fold: each beat's same-key and same-value flags are worked out as it enters the register or the spare | the whole lane alone ended on the group registers' enable behind two 32-bit compares (75.00 MHz on one seed), as did seed 3's core path | `make equiv-fold-flags` (SymbiYosys, k-induction), a simulation check, the fold's reference compare | c985da7, d1b46ce |
| Control buffer's block RAM from (4, 46) to (55, 22), lane 0's run-buffer block from there to (4, 46) | its nets crossed lane 0's quadrant, 64 columns and 34 rows from the median of its logic | placement | 7cfa2a8 |
| Frame FIFO read side: the Gray frame count is ready for both outcomes of start | tx_clk's worst path on both converged seeds (6.74 and 7.28 ns) | `make equiv-frame-fifo`, 33,209 cells | f235fce |
| Loose floorplan: a host_tx region (1, 1, 30, 21) for the transmit MAC and FIFO | tx_clk met at 193460d by placement alone, missed on every seed of 0cee6f3 | placement | f235fce |
| Merge engine: the leaf level's refill logic reads its own copy of the node | the core clock's worst path of seed 2, a 5.52 ns net of a register with about 170 loads | `make equiv-merge-engine`, the tree's lockstep run | 0adb36f |
| Run former's merge stages: empty flags in registers, output select from the compare chain | head and read enables and `out_data` at 12.2 to 13.0 ns | `make equiv-run-former`, 19,038 cells | 79904d4 |
| Lane control: one room adder per credit flag, `waiting` in two flops; host interface: header words from group flags, `kind` by a flag, the buffer's room from one sum | credit flags, `waiting`, `tx_data`, `kind` and `room` at 12.2 to 12.6 ns | `make equiv-lane-ctrl`, new `make equiv-host-if` | 7e9990f |
| Frame FIFO write side: the space flag from the borrow of the low parts and an equality with the write pointer plus one | the host alone missed 167 MHz on the receive clock out of context on seed 2 of 7e9990f (165.81 MHz) | `make equiv-frame-fifo`, 33,196 cells | e2b3f2a |
| `flow/pnr.sh`: a router limit per seed (3 h), and its watch ends at a stop | seeds 1 and 4 of 193460d routed about 170 minutes unconverged, and a stopped seed lost its finished stamp, report and exit status | `make pnr-limits-test` | 7cfa2a8, d1b46ce |
| `flow/release_misses.txt`: the three lines lowered for 193460d and the core clock's line taken out | the list had been fitted to a slower layout | `make release-summary-test` | 7cfa2a8, ac16180 |

Each proof was seen to fail on a mutant of its change. The fold's proof needed one invariant on
the spare's flags; the host interface's proof keeps the control buffer's memory as one cut memory
cell.

## Release run of 7cfa2a8

Placer wirelength 454,893 to 460,925 (466,357 to 474,930 at 193460d, 447,772 to 455,274 at 0cee6f3),
and no arc failed timing in router2's first iterations, where 193460d had 16 to 53.

| Clock | Target MHz | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 75.77 | not routed | 79.32 | 79.86 |
| lane_sclk[0] | 125 | 126.65 | not routed | 136.22 | 131.58 |
| lane_sclk[1] | 125 | 135.80 | not routed | 133.49 | 123.26 |
| lane_sclk[2] | 125 | 141.34 | not routed | 132.43 | 141.76 |
| lane_sclk[3] | 125 | 135.39 | not routed | 127.58 | 138.47 |
| rgmii_rxc | 125 | 155.79 | not routed | 166.33 | 148.35 |
| tx_clk | 125 | 149.79 | not routed | 144.89 | 160.85 |
| hold violations | 0 | 0 | | 0 | 0 |
| router2 iterations | | 1,482 | 3,206 | 1,286 | 3,110 |
| router2 time, s | | 4,173 | | 3,219 | 7,102 |
| result | | met | stopped, 39 overused | met | missed |

Seeds 2 and 3 meet every clock and hold. Seed 4 misses lane 1's link clock on the aligner
(`run_len` into `best_len`, 8.11 ns, 6 ns of it routing inside the link strip). Seed 1 still had 39
overused wires after 3,206 iterations and was stopped by hand to free its core for the later runs.
The whole lane alone reached 104.96, 102.32 and 100.83 MHz on the three seeds of `make unit-tables`,
the first time since min/max that it meets 100 MHz, and every other unit met its target. `make ci`
failed only in the release summary's own test, which still expected the committed list to hold a
layout miss (ac16180 mends the test); test-top (46 of 46), model, coverage (95.7 %), four-state and
netlist-smoke passed and fullrun missed `f_minimum_2048` as listed, so the run's verdict fails.

## Release run of 7e9990f

Every mend but the receive FIFO's space flag. Placer wirelength 446,788 to 454,899. Routing ran
beside the run of 7cfa2a8 and later that of e2b3f2a, with 7 to 11 nextpnr processes and the
release checks sharing 15 cores.

| Clock | Target MHz | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 75.66 | not routed | not routed | not routed |
| lane_sclk[0] | 125 | 123.11 | | | |
| lane_sclk[1] | 125 | 134.21 | | | |
| lane_sclk[2] | 125 | 139.08 | | | |
| lane_sclk[3] | 125 | 125.69 | | | |
| rgmii_rxc | 125 | 173.25 | | | |
| tx_clk | 125 | 160.03 | | | |
| hold violations | 0 | 0 | | | |
| router2 iterations | | 2,508 | 1,393 | 1,890 | 1,763 |
| overused wires at the end | 0 | 0 | 717 | 359 | 418 |
| result | | missed | unrouted | unrouted | unrouted |

Seeds 1, 3 and 4 were stopped by the router limit after 3 hours of routing, each with the reason
in its `stalled` file, for example `router2 not converged after 10800 s (iter=1890 ... overused=359
...)`, and the release went on to its verdict. Seed 2 converged after 2,508 iterations and misses
lane 0's link clock on the aligner (`timer` into the LSR of `attempts`, 8.12 ns, 6.06 ns of it
routing). Every other check passed or missed as listed, but for the host alone out of context,
which missed its 167 MHz receive-clock target on seed 2 (165.81 MHz) on the receive FIFO's space
flag, RTL that the layout mends had not touched. The verdict: FAIL, 10 checks pass, 2 miss as
listed, 2 fail (pnr-seeds and unit-tables). The whole lane alone gave 96.98, 94.31 and 100.36 MHz.

## Release run of e2b3f2a

Every mend. Placer wirelength 445,018 to 450,509, the lowest since min/max. The run was started
with `ROUTE_LIMIT=8400` (2 h 20 min) so that its verdict came before this record.

| Clock | Target MHz | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | not routed | 76.39 | not routed | 77.59 |
| lane_sclk[0] | 125 | | 125.69 | | 125.47 |
| lane_sclk[1] | 125 | | 147.12 | | 139.59 |
| lane_sclk[2] | 125 | | 143.35 | | 125.38 |
| lane_sclk[3] | 125 | | 136.35 | | 130.33 |
| rgmii_rxc | 125 | | 166.00 | | 159.97 |
| tx_clk | 125 | | 152.28 | | 166.06 |
| hold violations | 0 | | 0 | | 0 |
| router2 iterations | | 2,711 | 1,244 | 1,716 | 3,759 |
| overused wires at the end | 0 | 456 | 0 | 513 | 0 |
| router2 time, s | | | 2,758 | | 6,953 |
| result | | unrouted | met | unrouted | met |

Seeds 1 and 4 meet every clock and hold and are packed. The committed seed 2 and seed 3 were
stopped at the router limit, their overused wires swinging between about 100 and 700 for the last
hour. The worst paths of the meeting seeds:

```
  core_clk: 13.09 ns (3.57 logic, 9.52 routing, 60 nets)
    from core.lanes[2].lane.former.merges[2].merge.out_data_TRELLIS_FF_Q_38 (94, 19)
    to   core.lanes[2].lane.former.merges[3].merge.head_b_TRELLIS_FF_Q_57.CE (105, 12)
  lane_sclk[0]: 7.97 ns (2.12 logic, 5.85 routing, 9 nets)      (seed 4)
    from links[0].receiver.u_align.best_len[0]_TRELLIS_FF_Q_1 (15, 27)
    to   links[0].receiver.u_align.centre[7]_TRELLIS_FF_Q_6.DI (3, 25)
```

No link clock ends on the record FIFO any more; every link clock's worst path is the aligner's,
inside its link strip. The verdict: FAIL, 7 checks pass, 2 miss as listed (fullrun's
`f_minimum_2048`, unit-tables' whole lane at 96.98, 94.31 and 100.36 MHz against its listed 89.29)
and 5 fail. pnr-seeds fails on the seed rule, and cdc-routed, flash-image and io-budget fail
because the committed seed has no routed result. `make ci` failed on lint alone: e2b3f2a's write
pointer plus two left two width warnings and an unused bit, mended in ae0ff87, whose netlist
synthesized with e2b3f2a's build ID equals e2b3f2a's but for source-line attributes. test-top (46
of 46), model, coverage (95.7 %), four-state and netlist-smoke pass, and the host alone now meets
its receive clock out of context (200.32, 179.69 and 201.73 MHz).

After the run, on seed 1 of the same build: `make flash-image SEED=1` builds the flash file
(production and golden images 1,792,889 and 1,792,888 bytes compressed, the check passes), `make
cdc-routed SEED=1` passes (largest Gray skew 0.72 ns, lane 0's record FIFO read pointer), and
`make io-budget SEED=1 SPEED=7` gives 13 margins, none negative (flash read 9.41 ns setup and
22.65 ns hold). The placement picture is `25-grade7-closure.png` (seed 1).

## Not done

The seed rule is not met on any of the three netlists: the router's long tail remains, and with
seeds 2 and 3 unrouted at e2b3f2a the committed seed has no result. ae0ff87 (the lint mend) was not
laid out; its netlist differs from e2b3f2a's in the build ID's constant only. No seed was run
beyond the four of each release, and the committed seed was not changed after the results.
`.ci/run` on a clean clone of ae0ff87 with an empty HOME passed in 1,013 s, beside the runs of
7e9990f and e2b3f2a.
