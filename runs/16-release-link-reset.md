# Release checks at 54784e7 and 6c8dbc3 from clean clones

54784e7 gives the link reset's synchronizer a second copy of its last flop, so that the aligner
beside the pins and the framer in the lane's region each have their own (`doc/clocks.rst`,
Resets). That path was three of the five misses in `15-release-seeds.md`. `make -j6 release` ran
in a clean clone of 54784e7 on this machine from 16:44 UTC. The routed results of its seeds 1
and 2 named two more paths, and 6c8dbc3 changes both:

- rgmii_rxc on seeds 1 and 2: the receive frame FIFO's write pointer, reached from `rx_reset`
  through eight LUTs and the pointer's adder. The write side now takes the clear only where it
  overrides the registers. The change is proven equal at the ports (`make equiv-frame-fifo`,
  33,210 cells).
- core_clk on seed 1: the path starts with a 3.90 ns net from the clock monitor, which sits near
  the pins, to lane control. Lane control now has its own kept copy of the monitor's `present`
  flop.

`make -j6 release` ran in a clean clone of 6c8dbc3 from 18:32 UTC, beside the first run's last
seed.

## Why one netlist placed twice gave two results

`15-release-seeds.md` left open why the same seed gave different results at 158a6cf and 5a5eff8,
whose RTL is the same. The cause is that their netlists were not the same. The Makefile passes
the commit's short hash to synthesis as `BUILD_ID`, which `reg_bank` returns at register 0x0001,
so the constant in the register read multiplexer changes with every commit. The RTL of 158a6cf
was synthesized twice here with the two commits' IDs, and the JSON netlists differ:

| BUILD_ID | LUT4 | CCU2C | TRELLIS_FF | netlist MD5 |
|---|---:|---:|---:|---|
| 158a6cfc | 40,486 | 7,197 | 37,032 | 006ab897… |
| 5a5eff86 | 40,526 | 7,195 | 37,032 | e5b6858b… |

A seed's result therefore belongs to one commit. A later commit that changes only documents
gives a different netlist, and its placement differs too. nextpnr was not run twice on one
netlist here to show that the same input gives the same result.

## Seeds of 54784e7

Utilization of every seed: 70,699 TRELLIS_COMB of 83,640 (84.5 %), 37,036 FF, 2,167
TRELLIS_RAMW, 187 of 208 DP16KD. `make pnr-seeds` inside the release; clocks in MHz:

| Clock | Target | seed 2 (committed) | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | **72.94** | 77.57 |  | 76.50 |
| lane_sclk[0] | 125 | 168.49 | 149.01 |  | 151.79 |
| lane_sclk[1] | 125 | 135.35 | 153.02 |  | 159.72 |
| lane_sclk[2] | 125 | 144.18 | 129.57 |  | 144.26 |
| lane_sclk[3] | 125 | 136.80 | 162.73 |  | 166.61 |
| rgmii_rxc | 125 | **121.30** | **109.99** |  | 146.74 |
| tx_clk | 125 | 152.35 | 184.33 |  | 175.38 |
| hold violations | 0 | 0 | 0 |  | 0 |
| router2 iterations | | 2,185 | 695 |  | 2,314 |
| wall time, min | | 111 | 52 |  | 100 |
| result | | missed | missed | stopped by hand at 2,486 iterations after 240 minutes, 365 wires still overused | **met**, bitstream packed |

Every link clock met on every routed seed. Before this change, three of seven seeds missed a link
clock through the aligner's reset. The aligner's reset path is now the longest path in lane 0 to
lane 2 on seed 1 (6.53 to 7.72 ns), and it no longer crosses the device.

The misses:

    seed 1, rgmii_rxc, 9.09 ns (1.84 logic, 7.26 routing)
      rx_reset_sync.chain_copy[0].last -> receive_fifo.wr_clear -> data_space -> write
      -> commit -> receiver.fifo_drop -> receive_fifo.wr_pointer[10]
    seed 2, rgmii_rxc, 8.24 ns, the same path to wr_pointer[12]
    seed 1, core_clk, 12.89 ns (1.84 logic, 11.06 routing)
      lanes[3].monitor.present (123,45) -> 3.90 ns -> lane control held_cause (78,71)
      -> ... credit adder -> bank_state[1]
    seed 2, core_clk, 13.71 ns (3.08 logic, 10.63 routing)
      lanes[0].tree.engine4.r_node (16,21) -> 7.09 ns -> level-5 queue LUT RAM read address
      (16,29) -> 2.41 ns -> engine 4 compare carry chain -> selects[1].carry

6c8dbc3 takes out the first three. The fourth is the read address of the level-5 queue's
distributed RAM, a register that drives every bank of that queue; known issue 20 names the same
kind of net as router2's longest tail. Seed 4's core path (lane 0's registered reset into lane
control, 13.07 ns with 12.14 ns of routing) met with 0.26 ns to spare.

## Seeds of 6c8dbc3

Utilization: 70,722 TRELLIS_COMB of 83,640 (84.6 %), 37,040 FF, 2,167 TRELLIS_RAMW, 187 of 208
DP16KD. Clocks in MHz:

| Clock | Target | seed 2 (committed) | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 78.27 | 75.71 | 85.76 | 85.38 |
| lane_sclk[0] | 125 | 151.93 | 136.18 | 167.39 | 127.10 |
| lane_sclk[1] | 125 | 130.45 | 136.72 | 144.22 | 144.91 |
| lane_sclk[2] | 125 | 128.65 | 131.29 | 125.03 | 142.88 |
| lane_sclk[3] | 125 | 128.11 | 158.03 | 132.42 | 152.79 |
| rgmii_rxc | 125 | 194.67 | 130.23 | 164.42 | 178.67 |
| tx_clk | 125 | 143.76 | 154.70 | 142.57 | 172.09 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 1,393 | 1,313 | 2,772 | 1,395 |
| wall time, min | | 71 | 64 | 113 | 68 |
| result | | **met**, bitstream packed | **met**, bitstream packed | **met**, bitstream packed | **met**, bitstream packed |

All four seeds meet every clock, setup and hold, and every bitstream packed (`seeds.md` of
`make pnr-seeds`, whose table this is). The margins are small on some clocks. Lane 2 of seed 3
meets with 0.002 ns to spare (125.03 MHz, its framer's `room_entry` into `fifo_commit`, 8.00 ns in
nine steps). The core clock of seed 1 has 0.13 ns (75.71 MHz), and lane 3 of seed 2 has 0.19 ns
(128.11 MHz).

The core paths of seeds 1, 2 and 4 start at `core_reset`, the core reset synchronizer's flop near the PLL.
From there an 8.45 to 9.60 ns net crosses the device to lane 3's record FIFO, whose read side
takes `core_reset` itself (`doc/clocks.rst`, Resets):

    seed 2, 12.78 ns (1.19 logic, 11.59 routing)
      core_reset_sync.chain_copy[0].last (52,9) -> 9.60 ns -> lanes[3].records rd_fetch
      -> records.memory.0.0 CEB
    seed 1, 13.21 ns, the same start (40,13) -> 9.44 ns -> lanes[3] lane control entry_valid_high
    seed 4, 11.71 ns, the same start (67,6) -> 8.45 ns -> lanes[3].records.memory.0.1 CEB

Seed 3's core path (85.76 MHz) runs through lane 0's run former, from merge stage 3's `write_a`
to its `head_a` enable, 11.66 ns with 10.19 ns of routing.

So on three seeds of four the core reset bounds the core clock, as the link reset bounded the
link clocks before 54784e7. The next change is one copy of the core reset's last flop for each
lane's record FIFO read side and clock monitor. It is not built. On seeds 1, 2 and 4, lane 0's
longest path is the aligner's reset from its own copy (6.58 to 7.87 ns, beside the pins). The receive clock's longest path is
7.68 ns, against 9.09 ns before 6c8dbc3.

The crossing check on the committed seed's routed result (`flow/cdc_check.py
build/synth/card_top.json --pnr build/pnr/seed2/report.json`, which `make pnr-seeds` runs after
the four seeds) passes: Gray bus skew at most 0.89 ns (lane 0's record read pointer)
against bounds of 8 and 13.33 ns, latest arrival 1.60 ns.

## Other release checks at 6c8dbc3

| Check | Result |
|---|---|
| `make ci`: pins, LPF check, lint, six equivalence proofs (frame FIFO 33,210 cells), hold probe, model tests, 11 unit benches, short top-level tests, crossing check, pack, planted faults | passed; 5 of 5 planted faults caught |
| Model tests (pytest) | 284 passed |
| `make model` | both pass, 2,425,367 and 2,276,882 states |
| Top-level suite (`make test-top`) | 31 of 31 |
| `make fullrun` | 8 pass, f_minimum_2048 fails as listed; every figure line as in `fullrun.md` |
| Line coverage | 94.9 % |
| Four-state run | passes, planted X caught |
| Netlist smoke test | passes (t_smoke on the netlist, 28 s) |
| Unit tables (`16-unit-tables.md`, generated at 6c8dbc3) | 13 of 14 units, every one above its out-of-context target on each of three seeds; the whole lane timed out on seed 2 after 1,800 s |
| Bitstream packed | all four seeds |

`make release` at 6c8dbc3 fails on f_minimum_2048 (known issue 5) and on the whole lane's
out-of-context run (known issue 21). Every other check passes. The release started at 18:32 UTC
and ended after 7,108 s (118.5 minutes), seed 3 being the last.

The picture `16-release-link-reset.png` is the placement of seed 2 of 6c8dbc3, the committed
seed.

## Other release checks at 54784e7

| Check | Result |
|---|---|
| `make ci`: pins, LPF check, lint, six equivalence proofs, hold probe, model tests, 11 unit benches, short top-level tests, crossing check, pack, planted faults | passed; 5 of 5 planted faults caught, crossing check 25 reset endpoints |
| Model tests (pytest) | 284 passed |
| `make model` | both pass, 2,425,367 and 2,276,882 states |
| Top-level suite (`make test-top`) | 31 of 31 |
| `make fullrun` | 8 pass, f_minimum_2048 fails as listed (96.75 %); every figure line as in `fullrun.md` |
| Line coverage | 94.8 % |
| Four-state run | passes, planted X caught |
| Netlist smoke test | passes (t_smoke on the netlist, 44 s) |
| Unit tables (`16-unit-tables.md`, generated) | 13 of 14 units; the whole lane timed out on seed 2 after 1,800 s (117.16 and 106.51 MHz on seeds 1 and 3) |
| Bitstream packed | seed 4 (met) |

`make release` at 54784e7 fails on the committed seed, on f_minimum_2048 (known issue 5) and on
the whole lane's out-of-context run (known issue 21).

CI (`.ci/run` in another clean clone of 54784e7, `env -i HOME=<empty folder>`) passed in 919 s
(15.3 minutes), apt and pip steps included, with the release run on the machine. At c563173,
which adds only documents and run records to 6c8dbc3, it passed in 861 s (14.4 minutes) in the
same way, with no other run on the machine.
