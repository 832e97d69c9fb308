# Faults at the pins mended, speed grade 7

Three faults found by driving the card at its pins are mended, and one found by working cases
through the frame FIFO's mend, in the RTL of 193460d (build ID d93712c8). This record is the
release run of a clean clone of 193460d (`make -j6 release SPEED=7`), which laid the changed
netlist out on the committed seed and three others and ran every release check again.

## Changes

| Change | Cause | Area | Commit |
|---|---|---:|---|
| Frame FIFO: each side's reset presets the other side's hold straight from the reset flop, and an ack hold keeps a side clear until the other side has cleared | RXC stopped across reset_n or a PLL unlock: the receive FIFO replayed every request still in its block RAM | +8 flops a FIFO | 930dbdc |
| Lane control: a first header after a partition that lost its last block drops that one with reason 2 and takes the new header against the count as it stands | the lane trained and lost the new partition (reason 8) | +81 LUT positions, +55 FF (lane control alone) | d20d1b5 |
| Host: register answers and ARP replies built in a control buffer, operations 8 clocks apart | the port idled before every frame under the latency budget's load (219.4 us) | +272 LUT positions, +1 DP16KD (host alone) | 5afce9a |
| Frame FIFO: a commit or drop inside a clear ends the cut frame | the next whole frame after a cut one was thrown away | 0 | 193460d |

The areas are each unit's own figure out of context (`flow/unit_tables.py --speed 7`). The
control buffer's block takes the upper left quadrant's last free site, (4, 46), written into
`flow/ram_sites.csv` by `flow/ram_quadrants.py`; every other block RAM keeps its site.

## Checks other than the layout

Every check of the release run but the layout's finished before the seeds did:

| Check | Result |
|---|---|
| `make ci` (in the release run, beside the seeds) | pass; `t_rxc_stop_reset` 34.5 s and `t_lost_last_block` 25.1 s under Verilator |
| `make test-top` | pass, every entry |
| `make model` | pass (lane pipeline 2,276,882 states in 181 s) |
| `make fullrun` | 10 of 11 pass, `f_minimum_2048` fails as listed (`runs/fullrun.md`, Figures at 193460d) |
| `make coverage` | 95.7 % (2,958 of 3,092 lines) |
| `make four-state`, `make netlist-smoke` | pass |
| `make unit-tables` | every unit a third over its clock on seeds 1 to 3 but the whole lane: 91.20, 99.90 and 75.00 MHz |

The whole lane's seed 3 is the lowest figure on record (82.05 MHz at 3cdc643). Its worst path is
again the fold's group-register enable (`take` to `group_count`, 2.12 ns of logic and 11.21 ns of
routing, with nets from x = 72 to 30 and 16 to 73), in RTL this change does not touch, placed by the
analytic placer across the whole device (known issue 22).

## Seeds

`make pnr-seeds` at grade 7, four seeds side by side beside the other checks. The placer's final
wirelength is 466,357 to 474,930 against 447,772 to 455,274 at 0cee6f3, and router2 needs more
iterations: seed 3 converged after 2,273 (87 minutes of routing), seed 2 after about 3,000 (109
minutes), and seeds 1 and 4 still had 186 and 70 overused wires after 4,167 and 5,097 iterations
(about 170 minutes of routing) when this record was landed, swinging between about 20 and 450
since iteration 2,000, so they were left unfinished.

| Clock | Target MHz | seed 2 | seed 3 |
|---|---|---|---|
| core_clk | 75 | 74.60 | 76.34 |
| lane_sclk[0] | 125 | 127.88 | 136.78 |
| lane_sclk[1] | 125 | 133.80 | 127.65 |
| lane_sclk[2] | 125 | 144.26 | 128.87 |
| lane_sclk[3] | 125 | 113.91 | 114.08 |
| rgmii_rxc | 125 | 163.45 | 155.38 |
| tx_clk | 125 | 148.26 | 137.38 |
| hold violations | 0 | 0 | 0 |
| router2 time, s | | 6,525 | 5,222 |
| result | | missed | missed |

tx_clk, which every seed of 0cee6f3 missed (107.41 to 124.12 MHz), is met on both with 1.7 and
1.0 ns to spare. Its worst paths are still the transmit FIFO's start decision, now 6.74 and 7.28
ns. Both seeds miss lane 3's link clock on the path that release 2.1 already named, the record
FIFO's write-side reset into its committed pointer, now with a 3.7 to 3.9 ns net: the reset copy
sits at (109, 69) beside the pins and the pointer flop at (69, 92), 40 columns away. Seed 2 also
misses the core clock by 0.07 ns on lane 2's engine 5 (its refill address into the run buffer's
port B address reset, a 5.52 ns net). From `flow/worst_paths.py`:

```
  lane_sclk[3]: 8.78 ns (1.75 logic, 7.03 routing, 9 nets)
    from core.lanes[3].records.u_rd_reset_at_wr.chain_copy[0].last_TRELLIS_FF_Q (109, 69)
    to   core.lanes[3].records.committed_ptr_TRELLIS_FF_Q_5.M (69, 92)
    longest net core.lanes[3].records.rd_reset_at_wr 3.88 ns, (109, 69) -> (74, 91)
  core_clk: 13.40 ns (2.27 logic, 11.13 routing, 8 nets)
    from core.lanes[2].lane.tree.engine5.c_node_TRELLIS_FF_Q_2 (121, 50)
    to   core.lanes[2].lane.tree.rb_b_addr_TRELLIS_FF_Q_7.LSR (119, 53)
    longest net core.lanes[2].lane.tree.e5_refill_addr0[10] 5.52 ns, (121, 50) -> (122, 40)
```

Seed 3's core path is the fold's group enable in lane 1 (13.10 ns, a 4.07 ns net). No seed meets
every clock, so no bitstream was packed and the flash image was not built.

On the committed seed, `make cdc-routed SEED=2` passes (largest Gray skew 1.34 ns, on lane 0's
record FIFO read pointer, against 8.00 ns) and `make io-budget SEED=2 SPEED=7` gives 13 margins,
none negative (flash read 15.67 ns setup and 19.83 ns hold, RGMII transmit 0.493 ns either side).
The placement picture is `24-pin-faults-grade7.png` (seed 2).

## Not checked

The release's own summary of this run waits for seeds 1 and 4 and was not read before this
record. `.ci/run` with an empty HOME passes on a clean clone of a5682f6 (this record's commit,
the RTL of 193460d) in 1,134 s, beside seeds 1 and 4.
