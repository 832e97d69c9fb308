# smithville-dagg

FPGA image of a four-link distinct-aggregation card on a Lattice LFE5U-85F
(CABGA381), built with the open flow (Yosys, nextpnr-ecp5, Trellis,
Verilator, Icarus). Four storage nodes each stream 64-bit records (32-bit
group key, 32-bit signed value) over a source-synchronous LVDS link of eight
pairs and a forwarded clock at 500 Mb/s. For every partition the card sorts
the records into runs, merges the runs, drops duplicate (key, value) pairs
and returns per group the key, the distinct count and the 64-bit distinct
sum through one RGMII gigabit port, which also carries all control.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/spec.rst` | formats, protocols, rules, derived sizes and margins, targets |
| `doc/interface.rst` | pins, I/O standards, external timing budgets, register map |
| `doc/units.rst` | module hierarchy and unit port contracts |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/clocks.rst` | clock domains, resets, crossings and their routed bounds |
| `doc/floorplan.rst` | device grid, regions and placement |

## Building and testing

The test command, which `.ci/run` calls, is

    make -j4 ci

It checks the pin plan against the Trellis database and the LPF against the
documents' pin and clock tables, lints the RTL,
runs the reference model's tests, the unit testbenches and the short
top-level tests, synthesizes the whole card, packs it for the LFE5U-85F and
runs the planted-fault checks. Full-size runs are separate targets, run
outside CI:

| Target | What it runs |
|---|---|
| `make model` | the two Murphi models under `formal/` (rumur) |
| `make fullrun` | full-length Verilator runs of back-to-back full partitions on four lanes |
| `make pnr` | place and route at speed grade 8 (`SEED=`, `SPEED=`), then ecppack |
| `make pnr-seeds` | four seeds side by side |
| `make pnr-ooc-merge` | the merge tree out of context |
| `make unit-tables` | area and out-of-context timing of every unit |
| `make hold-probe` | the hold check on a probe design with a planted crossing (also in CI) |
| `make release` | CI and everything above from a clean checkout |

`build/` holds every product. Tools used: Yosys 0.69, nextpnr-ecp5 0.11,
ecppack, Verilator 5.046, Icarus Verilog 13, Python 3.11 with pytest, and
rumur for the models.

## Layout

| Folder | Contents |
|---|---|
| `rtl/link` | link capture, alignment, framing, CRC and record FIFO |
| `rtl/lane` | run former, fold, result framer, lane control, status word |
| `rtl/merge` | run buffer with SECDED, merge tree |
| `rtl/host` | RGMII MAC, ARP/IPv4/UDP, register bus, gatherer, flash |
| `rtl/top` | `card_top` (pins, PLL, capture) and `card_core` |
| `constr` | pin plan generator, LPF and pin table |
| `flow` | synthesis, place and route, floorplan, report checks |
| `formal` | Murphi models of the link protocol and the lane pipeline |
| `model` | Python reference model and its tests |
| `tb` | primitive models, unit testbenches, top-level testbench, full-length harness |
| `tests/cases` | generated test cases |
| `runs` | records of runs that decided something |
| `ci` | planted-fault table and its tool |

## Status

The first release is the whole card closed at speed grade 8. Every unit of the
main path is built at full size (four lanes, 4,096-record partitions, 64-bit
records, real pins, PLL and I/O cells) and runs end to end at the pins under
the self-checking testbench. The card is not yet closed at grade 8: at
87837c7 two of four seeds place and route, and the core clock reaches 59.56
and 57.19 MHz against 75 MHz. The paths that limit it and the link clocks
are taken out at ee13023 and 6e37278, and the fold's at 77c928d, none of
which has been routed in the whole card yet. Figures come from the
run records in `runs/`, each of which names the commit it ran on.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`, 6e37278 and 77c928d | met |
| Latency of a sparse partition, 200 us | worst 109.4 us (94.9 us sparse after dense, other lanes dense) | `runs/fullrun.md`, 6e37278 and 77c928d | met |
| Merge of a full partition, 4,300 clocks | 4,297 in the card | `runs/fullrun.md`, 6e37278 and 77c928d | met |
| Flush to merge start, 150 clocks | 148 clocks at most | `runs/fullrun.md`, 6e37278 and 77c928d | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.73 to 96.75 %) | `runs/fullrun.md`, 6e37278 and 77c928d | missed |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst on one lane with three lanes at full rate and register polling; all pass, first good result 193.8 to 210.1 us after the event | `runs/07-link-failure.md`, `runs/fullrun.md`, 6e37278 | met |
| Top-level tests at the pins | 31 of 31: 27 under Verilator, and tb_models, tb_loopback, t_smoke and t_registers under Icarus | `tb/top` on 6e37278 and 77c928d | met |
| Unit tests | 10 of 10 units | `tb/unit/run_all.sh` on 77c928d | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states), four broken variants caught and the one that must hold holds | `make model`, `make -C formal model-broken` on 39490b4 | met |
| CI (the README's test command from a clean clone, empty HOME) | passes in 27.4 minutes at 9bedd4b (apt and pip steps included, with three place-and-route runs and other simulations on the machine); 21.8 minutes at 87837c7 | `.ci/run` on 9bedd4b and 87837c7 | met, 7.4 minutes over the 20 aimed at |
| Planted faults caught, one in constraints | 5 of 5, two of them in the LPF | `ci/mutants.csv`, a39687e | met |
| Fit on the LFE5U-85F | 71,556 of 83,640 LUTs (86 %), 2,431 distributed RAM write ports, 187 of 208 EBR | `runs/11-pnr-slots.md`, 87837c7 | met |
| Every clock meets at grade 8 on the committed seed and one of three others | seeds 3 and 4 routed, none meets every clock; seed 1 stalled in legalisation and seed 2 in annealing | `runs/11-pnr-slots.md`, 87837c7 | missed |
| Core clock 75 MHz at grade 8 | 59.56 and 57.19 MHz on seeds 3 and 4 (71.14 MHz best at 3f8b9c5) | `runs/11-pnr-slots.md`, 87837c7 | missed |
| Link clocks 125 MHz at grade 8 | three of four met on each routed seed; lane 0 at 121.91 MHz on seed 3, lane 2 at 116.99 MHz on seed 4 | `runs/11-pnr-slots.md`, 87837c7 | missed |
| RGMII clocks 125 MHz at grade 8 | rx 142.90 and 133.94, tx 137.84 and 156.84 MHz on seeds 3 and 4 | `runs/11-pnr-slots.md`, 87837c7 | met |
| Hold at grade 8 | 0 violations on seeds 3 and 4 (nextpnr's check after routing, global clocks ideal) | `runs/11-pnr-slots.md`, `runs/06-hold.md`, 87837c7 | met on the routed seeds |
| Routed bounds of the crossings | every Gray pointer's skew at most 0.81 ns against 8 or 13.3 ns on seeds 3 and 4 | `runs/11-pnr-slots.md`, 87837c7 | met |
| Bitstream packs | ecppack on seed 3's configuration, by hand since `flow/pnr.sh` stops on the timing failure | `runs/11-pnr-slots.md`, 87837c7 | met |
| Line coverage 90 % | 94.0 % | `runs/04-release-checks.md`, 4d02649 | met |
| Four-state run, no unknown control output after reset | passes | `runs/04-release-checks.md`, 4d02649 | met |
| Smoke test on the synthesized netlist | passes on the netlist of 4d02649 with the testbench of 39490b4 | `runs/04-release-checks.md` | met, not on the last netlist |
| Per-unit area and out-of-context timing, a third above each clock | merge tree 124.49 to 128.65 MHz and run buffer 154.97 to 155.62 MHz on the sources of dcaa4a0; link receiver 174.31 and 188.43 MHz at 6e37278; the whole lane 102.47, 94.11, 88.70 and 91.87 MHz on four seeds with the fold change (104.99 and 96.12 MHz on two seeds of dcaa4a0); the full tables in `runs/05-unit-tables.md` are from 8b0a541 | `runs/12-pnr-host-copies.md` (`flow/ooc.sh`) | open |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing is not closed at grade 8 (`runs/11-pnr-slots.md`). At 87837c7
   seeds 3 and 4 placed and routed. Both miss the core clock (59.56 and
   57.19 MHz against 75) and one link clock each (lane 0 at 121.91 MHz,
   lane 2 at 116.99 MHz), and meet the RGMII clocks and hold. The best core
   clock so far is 71.14 MHz at 3f8b9c5 (`runs/09-pnr-pipelined.md`).
2. The core clock at 87837c7 was limited by routes from the host across
   the device into a lane with logic behind them: the register address
   through a decode shared with the flash controller into a lane's read
   multiplexer (16.79 ns, 15.14 ns of it routing) and the core reset into a
   merge tree's clear (17.49 ns). At ee13023 each lane registers its own
   copies of the reset and the register bus, and the host registers the
   lanes' answers, so both routes now end in a flop. The link clocks were
   limited by the record FIFO's space flag (8.20 and 8.55 ns against 8),
   which at 6e37278 no longer passes through the free-count adder. Neither
   change has been placed and routed in the whole card yet. Out of context
   the whole lane reaches 104.99 and 96.12 MHz on the sources of dcaa4a0,
   limited by the fold, and a third seed did not place. The fold's path is
   taken out at 77c928d (item 18).
3. Area. The card packs to 71,556 LUTs at 87837c7 against the
   specification's estimate of about 54,000 and the customer's 44,800
   (`runs/11-pnr-slots.md`, `runs/05-unit-tables.md`). The merge tree is
   about 7,500 a lane against 4,200 planned and 3,000 in the customer's
   table, because its 398 distributed RAMs of 67-bit queue entries take
   2,388 positions and its engines' compares 1,780, and the timing change
   of dcaa4a0 adds 294 LUT4s a lane. The run former is 3,448 against
   3,200 at 290bcbf. A tree of 16 leaves fed with runs of 256 would bring
   the merge tree to about 4,300, at the cost of about 190 more flush
   clocks and a larger smallest full-rate partition, so it has not been
   built. Router2 needs 1,400 to 1,600 iterations and about 100 minutes at
   this fill.
4. Placement does not get through on every seed. With carry chains,
   distributed RAMs and flip-flops out of the regions, three of four seeds
   of 87837c7 legalised, and the fourth stalled in strict legalisation, as
   did one of four at dcaa4a0. One seed of 87837c7 stopped printing in
   annealing and was stopped after 44 minutes. A run without regions
   stalled too, so the card's fill is near what the static placer's
   legaliser handles. nextpnr's analytic placer gets through but leaves
   router2 about four times as many overused wires, and the planned
   quadrants legalise but did not finish routing within 148 minutes
   (`runs/11-pnr-slots.md`).
5. Equal partitions of 2,048 records do not run at full rate (59.08 M
   records/s, 96.7 %). The specification derives 2,689 records as the
   smallest equal full-rate size and replaces the single minimum with a
   condition on successive sizes; the 2,048 figure stays listed as missed.
   A credit granted from the merge's remaining count, or credits per part of
   a bank, would be the next step.
6. Hold is checked by nextpnr after routing within each clock, with the
   global clock networks taken as ideal (`runs/06-hold.md`). `flow/report.py`
   fails a run on any hold violation and on any clock made in logic, which
   nextpnr 0.11.1 times with the clock-to-clock delay of the wrong sign (the
   card has none). Skew inside the global networks and the hand-over between
   edge clock and divided clock in the IDDRX2F cells are not checked.
7. nextpnr 0.11 cannot place two links on one side with the plain
   ECLKSYNCB-CLKDIVF structure (its packer gives both the same divider). The
   second link of each side feeds its CLKDIVF from the bank's second
   ECLKSYNCB, placed by a BEL attribute. The skew between a bank's two
   edge-clock trees is not characterized in the open database and is
   assumed small.
8. The tap size of DELAYF (25 ps), one bit of slip per ALIGNWD pulse and the
   IDDRX1F/ODDRX1F pairing are assumed figures in the primitive models; the
   full Lattice technical note could not be read here.
9. t_double_clock_stop ends in a segmentation fault of Icarus (vvp) after
   about 16 s; it passes under Verilator, and CI runs Icarus on t_smoke only.
10. The smoke test on the synthesized netlist takes about an hour to build
    under Verilator, so it is a release target. It was last run on the
    netlist of 4d02649, and coverage and the four-state run at 4d02649
    (`runs/04-release-checks.md`).
11. The run former's share of the flush is 73 clocks against the 60 first
    budgeted, because the last run's 64 writes cannot start before its last
    record; the flush as a whole meets 150 (`doc/spec.rst`, Flush).
12. Found while writing the interface document and not changed: the flash
    controller has no time-out, so a flash that never clears busy holds
    FLASH_STATUS busy and RELOAD waits until a core reset; a receive-only
    reset can let an operation cut in its middle run with its missing bytes
    as zero; a core reset also resets the PHY; a transmit reset loses
    register answers as well as result frames; reading and then clearing a
    counter loses the increments in between.
13. The full-length runs drive `card_core` through a stand-in for the link
    capture and alignment. Only `f_clock_stop_pins` runs the real capture,
    for 20 partitions a lane, as long as the simulator allows.
14. CI took 27.4 minutes at 9bedd4b against the 20 aimed at, with the apt
    and pip steps, three place-and-route runs and other simulations on
    the same machine (21.8 minutes at 87837c7 with six place-and-route
    runs). The merge engine testbench added at 7d0f78c takes about two and
    a half minutes of it.
15. The staged reports of lane control were built first and their cases
    worked through afterwards, where a change of the lane pipeline should
    have its cases worked through before it is built
    (`doc/design_review.rst`).
16. No test fills the record FIFO to its last entries, since the framer
    reserves room for whole blocks, so the space flag of 6e37278 is shown
    never to refuse a framer's write only by the simulation check in the
    FIFO (`CHECK_SPACE`) on the traffic of the tests and by the argument in
    `doc/design_review.rst`.
17. The merge engine's LUT-level address select is built at every tree
    level, where only the leaf level needs it for timing, which costs about
    140 LUT4s a lane more than needed. The SECDED decoder's LUT-level flags
    depend on a fixed split of syndrome bits that only the equivalence
    check in `tb/unit/merge_engine` would catch if the code changed.
18. In simulation the fold's `res_end` can turn unknown between offers
    after a pop from a one-entry queue, because `queue_next[89]` has no
    reset. Every reader also needs `res_valid`, so nothing takes the value,
    and the four-state run does not see it because it sends no link
    traffic. Out of context the whole lane still misses 100 MHz on three
    seeds of four (88.70 to 94.11 MHz), through lane control's FIFO entry
    and the merge tree's skid into its fill (`runs/12-pnr-host-copies.md`).
    A small change of the netlist can make the static placer's solve hold
    the block RAM overlap at 18 % and never converge, as it did for a first
    form of the fold change on three seeds of the lane.
