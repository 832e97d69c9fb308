# Min/max result at speed grade 7

The min/max result (`doc/spec.rst`, Result record) adds each group's minimum and maximum to the
result, 22 bytes instead of 16, 64 results a datagram, a 153-bit result queue word in five block
RAMs a lane and 11 words a result through the gatherer. The RTL is 3cdc643, and its block RAM
sites are those of 0cee6f3, whose netlist (build ID b96b2c37) every figure below the first
attempt comes from.

## Area

`make synth` at 3cdc643 against release 2.1 (c371509):

| | Release 2.1 | Min/max | Change |
|---|---:|---:|---:|
| LUT positions (TRELLIS_COMB after packing) | 66,667 (79.7 %) | 67,827 (81.1 %) | +1,160 |
| LUT4 | 39,946 | 40,947 | +1,001 |
| Flip-flops | 35,747 | 37,720 | +1,973 |
| DP16KD | 183 | 191 | +8 |

The flops are the fold's first value and wider output queue, the framer's 64 more bits in its
fetch and output registers, and the gatherer's wider lane slots and shift register.

## Units alone

`flow/ooc.sh` and `flow/unit_tables.py` at grade 7, three seeds, target 100 MHz (a third above
75 MHz); "before" is a clean clone of the release 2.1 sources:

| Unit | Before (MHz) | After (MHz) |
|---|---|---|
| fold | 150.63 / 148.94 / 147.69 | 143.49 / 144.38 / 150.33 |
| result_framer | 140.55 / 140.04 / 137.27 | 138.72 / 134.35 / 137.12 |
| gatherer | 184.95 / 178.44 / 181.69 | 157.95 / 154.66 / 164.91 |
| host | 126.14 / 121.73 / 127.19 | 137.34 / 129.23 / 133.48 |
| whole lane, seeds 1 to 6 | 100.33 / 90.51 / 89.29 / 91.61 / 92.23 / 89.21 | 82.05 / 96.17 / 92.67 / 88.26 / 91.26 / 95.64 |

Every changed unit stays above 100 MHz. The gatherer's worst path is now its 22 x count length
adder. The whole lane alone missed before (known issue 22) and still does; every worst path after
the change ends at the fold's group-register load enable, 90 % routing, and seed 1 is the low
one.

## First attempt: each lane's block RAMs in its own quadrant

The release 2.1 sites had no free site near the new result queue blocks. `flow/ram_quadrants.py
--quadrants` moved every block RAM that lay outside its lane's quadrant (11 blocks) and placed the
8 new ones beside their memories, which put lane 1's result queue at x = 4 to 13 on row 82 and lane
3's at x = 107 to 116 on row 70, 60 to 80 tiles from the gatherer in the middle of the top half.
Leaving the new blocks to the placer (`FLOORPLAN_RAM_UNLISTED=region`) was tried first and stopped
in strict legalisation, since the regions of lanes 0 and 2 had three free sites for four blocks.

The four seeds of that netlist (build ID 169c28d1, the RTL of 3cdc643) placed with 10 % more wire
than release 2.1 and routed with four times its overuse:

| | Release 2.1 | Quadrant sites | Sites in use |
|---|---|---|---|
| Placer's final wirelength | 436,782 to 444,118 | 488,400 to 495,287 | 447,772 to 455,274 |
| Overused wires at router2 iteration 100 | 1,303 to 1,780 | 3,984 to 5,138 | 2,230 to 2,880 |
| at iteration 300 | 319 to 850 | 2,452 to 3,332 | 543 to 1,285 |
| at iteration 500 | 124 to 490 | 1,800 to 3,092 | 262 to 671 |

After 75 minutes of routing (453 to 665 iterations) they still had 1,690 to 3,138 overused wires
and were stopped. The cause is the lane-to-gatherer buses, now 176 bits a lane, which had to
cross the device from the corners. The sites in use keep every result queue near the middle
(`doc/floorplan.rst`, Block RAM sites): `ram_quadrants.py` without `--quadrants` keeps every listed
site and takes eleven names, which move lane 1's two run-buffer blocks and one of lane 0's out of
row 46 to make room for lane 0's new blocks beside its other three.

## Four seeds of 0cee6f3

`make pnr-seeds SPEED=7` on a clone of 0cee6f3, beside other work on the machine, all four seeds
converged in router2 and met hold, and none meets every clock (the table is `flow/seeds_table.py`'s):

| Clock | Target MHz | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 77.92 | 77.29 | 76.68 | 77.27 |
| lane_sclk[0] | 125 | 130.84 | 142.71 | 137.68 | 138.35 |
| lane_sclk[1] | 125 | 126.10 | 126.73 | 133.82 | 134.17 |
| lane_sclk[2] | 125 | 143.39 | 154.44 | 150.22 | 140.37 |
| lane_sclk[3] | 125 | 130.87 | 124.63 | 135.12 | 139.00 |
| rgmii_rxc | 125 | 159.87 | 148.21 | 147.51 | 152.39 |
| tx_clk | 125 | 122.44 | 113.66 | 107.41 | 124.12 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 2774 | 1500 | 2672 | 2576 |
| overused wires at the end | 0 | 0 | 0 | 0 | 0 |
| router2 time, s | | 5913 | 3042 | 5404 | 5265 |
| wall time, min | | 111 | 65 | 104 | 100 |
| bitstream packed | | no | no | no | no |
| result | | missed | missed | missed | missed |

Every seed meets the core clock (76.68 to 77.92 MHz, 75.71 to 80.76 at release 2.1) and the RGMII
receive clock, and every link clock but lane 3 of seed 1 (124.63 MHz, 0.02 ns short). Every seed
misses tx_clk, at 107.41 to 124.12 MHz against 129.82 to 161.60 at release 2.1, although no
transmit-side RTL changed. Router2 needed 1,500 to 2,774 iterations (51 to 99 minutes), against
874 to 1,069 at release 2.1. Because the verdict failed, `make pnr-seeds` stopped before its
crossing check; `make cdc-routed SEED=2` then passed (Gray skew at most 0.99 ns), and `make
io-budget SEED=2 SPEED=7` gives 13 margins, none negative (flash read 9.89 ns setup and 22.51 ns
hold). No bitstream was packed, since `flow/pnr.sh` packs only a seed that meets every clock.

Seed 1's misses, from `flow/worst_paths.py` on its routed report:

```
  lane_sclk[3]: 8.02 ns (1.75 logic, 6.27 routing, 9 nets)
    from core.lanes[3].link_reset_sync.chain_copy[0].last_TRELLIS_FF_Q (109, 65)
    to   core.lanes[3].records.committed_ptr_TRELLIS_FF_Q_5.M (76, 91)
    longest net core.lanes[3].link_reset 3.08 ns, (109, 65) -> (81, 91)
  tx_clk: 8.80 ns (1.71 logic, 7.09 routing, 7 nets)
    from core.host.transmit_fifo.rd_frames_code_TRELLIS_FF_Q (14, 36)
    to   core.host.transmit_fifo.rd_frames_TRELLIS_FF_Q.M (7, 23)
    longest net core.host.transmit_fifo.rd_frames_code[0] 1.63 ns, (14, 36) -> (14, 21)
  core_clk: 12.94 ns (1.08 logic, 11.85 routing, 4 nets)
    from core.host.host.tx_valid_TRELLIS_FF_Q (22, 5)
    to   core.host.gather.rest_TRELLIS_FF_Q_136.CE (65, 60)
    longest net core.host.host.ctrl_last_LUT4_C_Z[1] 4.40 ns, (21, 6) -> (58, 6)
```

The link clock's miss is release 2.1's known path (the record FIFO's write-side reset into its
committed pointer, 0.02 ns short here). The tx_clk misses are new and all routing, on seeds 1, 3
and 4 the transmit FIFO's start decision (the compare of its read frame count with the write
count seen, the increment and the select into `rd_frames`, 15 steps and 6.4 to 7.6 ns of net), on
seed 2 the transmit MAC's CRC (`crc[0]` to `crc[26]`, a 1.71 ns net to (5, 7)). On seed 1 the
read frame count's Gray flop sits at (14, 36), 14 rows below the FIFO's block RAM at (17, 22) and
36 below the pins. The core clock's worst path on seed 1 is new as well: host_if's transmit
handshake into the enable of the gatherer's 160-bit shift register, which the placer put at
(65, 60), between the lanes and 55 rows from the MAC. Each is the host's logic spread by the wider
lane buses, since `flow/floorplan.py` leaves the host free. The next run should keep the host's
transmit side (the MAC's transmitter, the transmit FIFO's read side) in a region beside the RGMII
transmit pins, and take the increment out of the FIFO's start decision (`rd_frames + 1` held in a
register), proven equal at the FIFO's ports as its write side was.

`make io-budget SEED=1 SPEED=7` on seed 1: 13 margins, none negative (flash read 10.30 ns setup and
22.49 ns hold, flash write 18.61 ns, link inputs 0.765 ns a side, status outputs 6.58 ns, RGMII
transmit 0.49 ns, receive window of d from 0.211 to 1.877 ns).

The placement of seed 2 before routing is `23-minmax-grade7.png` (lanes 0 to 3 in red, green, blue
and amber, the host in purple, block RAMs as squares).

## Checks of the change

- `make ci` in the working tree of 3cdc643 and `.ci/run` on a clean clone of 0cee6f3 with an empty
  HOME pass, the latter in 1,166 s beside the place-and-route runs: 11 short top-level tests under
  Verilator (`t_minmax_extremes` and `t_fragment_boundary` among them) and `t_smoke` under Icarus,
  12 unit folders, the equivalence proofs (the gatherer's against its snapshot brought to the new
  format), 5 of 5 planted faults, synthesis and pack.
- Every top-level test (31 under Verilator), the four-state run and coverage (95.4 %, 2,903 of
  3,044 lines) passed on the built change in the working tree before 3cdc643; the new checks failed
  on the 16-byte RTL for exactly the new reasons, and planted faults in copies of the fold, framer,
  gatherer and register bank were each caught.
- `make fullrun` on a clean clone of 3cdc643: 9 of 10 runs pass, f_minimum_2048 fails as listed
  (`runs/fullrun.md`).
- `make test-top` on a clean clone of c8ba63f was still running when this record was written: its
  first 27 entries passed and none failed (the models, the eight loopback checks, `t_smoke` under
  both simulators, `t_merge_cases`, `t_r9`, `t_dense` with its 64 datagrams of 64, `t_groups_r7`,
  the three min/max tests, `t_crc_errors`, `t_short_first_block`, `t_missed_sync`, `t_link_loss`,
  `t_sender_restart`, `t_resets` and `t_registers`); the rest have no result here.
- `flow/ram_quadrants.py` stops on a listed block that the netlist lacks and on a quadrant with no
  free site (both tried on made-up inputs).

## Not run

The flash image and its check (no seed packed), the unit tables of every unit, the smoke test on
the synthesized netlist and the whole release target were not run on this netlist; they wait for
a netlist that closes tx_clk and for the priming ahead (known issue 5).
