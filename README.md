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
documents' pin and clock tables, lints the RTL, proves lane control and
the merge tree equal to their forms before their latest timing changes
(Yosys `equiv_induct`),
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
| `formal` | Murphi models of the link protocol and the lane pipeline, equivalence proofs of lane control and the merge tree |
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
16b842e seed 4 meets every clock but the core clock (71.68 MHz against
75 MHz), with hold met. The path that limits it is changed at 1c6cfa7 and
5dbf63a, and the next one in the lane at 6d045bb; none of the three has
finished routing in the whole card. Figures come from the run records in `runs/`, each of which
names the commit it ran on.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`, 1c6cfa7 and 6d045bb | met |
| Latency of a sparse partition, 200 us | worst 109.4 us (94.9 us sparse after dense, other lanes dense) | `runs/fullrun.md`, 1c6cfa7 and 6d045bb | met |
| Merge of a full partition, 4,300 clocks | 4,297 in the card | `runs/fullrun.md`, 1c6cfa7 and 6d045bb | met |
| Flush to merge start, 150 clocks | 148 clocks at most | `runs/fullrun.md`, 1c6cfa7 and 6d045bb | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.73 to 96.75 %) | `runs/fullrun.md`, 1c6cfa7 and 6d045bb | missed |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst on one lane with three lanes at full rate and register polling; all pass, first good result 193.8 to 210.1 us after the event | `runs/07-link-failure.md`, `runs/fullrun.md`, 1c6cfa7 and 6d045bb | met |
| Top-level tests at the pins | 31 of 31: 27 under Verilator, and tb_models, tb_loopback, t_smoke and t_registers under Icarus | `make test-top` on 1c6cfa7 and 6d045bb | met |
| Unit tests | 10 of 10 units | `make test-units` on 1c6cfa7, and in CI on 6d045bb | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states), four broken variants caught and the one that must hold holds | `make model`, `make -C formal model-broken` on 39490b4 | met |
| CI (the README's test command from a clean clone, empty HOME) | passes in 28.4 minutes at 6d045bb and 27.8 minutes at 5dbf63a (apt and pip steps included, with four or five place-and-route runs and other simulations on the machine) | `.ci/run` on 6d045bb and 5dbf63a | met, 8.4 minutes over the 20 aimed at |
| Planted faults caught, one in constraints | 5 of 5, two of them in the LPF | `ci/mutants.csv`, a39687e | met |
| Fit on the LFE5U-85F | 72,293 of 83,640 LUTs (86 %) at 1c6cfa7 (71,927 at 16b842e), 2,431 distributed RAM write ports, 187 of 208 EBR | `runs/13-pnr-entry-flags.md` | met |
| Every clock meets at grade 8 on the committed seed and one of three others | at 16b842e seed 4 meets all but the core clock; seed 1 stalled in strict legalisation, seed 3 did not converge in router2 and was stopped after 2,826 iterations, seeds 2 and 5 were stopped for machine time; the four seeds of 1c6cfa7 placed and had not finished routing at landing (router2 iterations 1,194 to 1,969, 342 to 735 wires overused) | `runs/13-pnr-entry-flags.md` | missed |
| Core clock 75 MHz at grade 8 | 71.68 MHz on seed 4 of 16b842e (59.56 and 57.19 MHz at 87837c7) | `runs/13-pnr-entry-flags.md`, 16b842e | missed |
| Link clocks 125 MHz at grade 8 | 128.65, 134.44, 136.89 and 139.88 MHz on seed 4 of 16b842e | `runs/13-pnr-entry-flags.md`, 16b842e | met on the routed seed |
| RGMII clocks 125 MHz at grade 8 | rx 133.96, tx 135.04 MHz on seed 4 of 16b842e | `runs/13-pnr-entry-flags.md`, 16b842e | met |
| Hold at grade 8 | 0 violations on seed 4 of 16b842e (nextpnr's check after routing, global clocks ideal) | `runs/13-pnr-entry-flags.md`, `runs/06-hold.md`, 16b842e | met on the routed seed |
| Routed bounds of the crossings | every Gray pointer's skew at most 0.93 ns against 8 or 13.3 ns on seed 4 of 16b842e | `runs/13-pnr-entry-flags.md`, 16b842e | met |
| Bitstream packs | ecppack on seed 4's configuration of 16b842e, by hand since `flow/pnr.sh` stops on the timing failure | `runs/13-pnr-entry-flags.md`, 16b842e | met |
| Line coverage 90 % | 94.7 % | `runs/04-release-checks.md`, 1c6cfa7 | met |
| Four-state run, no unknown control output after reset | passes | `runs/04-release-checks.md`, 1c6cfa7 | met |
| Smoke test on the synthesized netlist | passes on the netlist of 1c6cfa7 | `runs/04-release-checks.md`, 1c6cfa7 | met |
| Per-unit area and out-of-context timing, a third above each clock | the whole lane 111.45, 109.79 and 106.18 MHz on seeds 1, 2 and 4 at 6d045bb (seed 3 did not place), after 107.87, 105.13, 102.40 and 108.68 MHz at 1c6cfa7 and 101.74, 91.53, 96.45 and 108.20 MHz at 5dbf63a; merge tree alone 130.21, 121.32 and 121.58 MHz at 6d045bb; run buffer 154.97 to 155.62 MHz on the sources of dcaa4a0; link receiver 174.31 and 188.43 MHz at 6e37278; the full tables in `runs/05-unit-tables.md` are from 8b0a541 | `runs/13-pnr-entry-flags.md`, `runs/12-pnr-host-copies.md` (`flow/ooc.sh`) | met on the seeds that placed; the full tables not rerun |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing is not closed at grade 8 (`runs/13-pnr-entry-flags.md`). At
   16b842e seed 4 placed and routed and meets every clock but the core clock
   (71.68 MHz against 75), with hold met. The four seeds of 1c6cfa7 placed
   and had not finished routing at landing, and 5dbf63a and 6d045bb have
   not been placed in the card.
2. The core clock of 16b842e's seed 4 is limited inside lane 3's control:
   from the entry's kind through the decode and the decision into the
   entry's load enable, which reaches about 120 flops (13.95 ns, 6.22 ns of
   it on that one net). At 1c6cfa7 the entry's decodes and header checks are
   registered a clock early, and at 5dbf63a the load enable has
   three more copies, each from its own copy of `entry_valid`. Both are
   proven equal at lane control's ports to the previous form
   (`make equiv-lane-ctrl`). Out of context the whole lane then missed
   100 MHz on two seeds of four through the merge tree's skid buffer into
   its fill state (10.93 ns). At 6d045bb the skid buffer's head bits are
   held in flops, proven equal at the tree's ports (`make
   equiv-merge-tree`), and the lane reaches 106.18 to 111.45 MHz on the
   three seeds that placed. None of the three changes has been routed in
   the card.
   The link clocks' earlier limit (the record FIFO's space flag) is gone
   since 6e37278, and the routed seed meets all four.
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
   built. The card is 71,927 LUTs at 16b842e and 72,293 at 1c6cfa7.
4. Placement does not get through on every seed. One seed of five at
   16b842e stalled in strict legalisation, as did one of four at 87837c7 and
   at dcaa4a0, and the static placer's solve of the whole lane out of
   context did not converge on one seed of four. In the static placer's
   source the block RAMs are legalised only once their overlap in the solve
   is under 15 %, against a fill of 187 of 208 here, and the strict
   legaliser has no limit on the draws for one cell, so a cell that fits
   nowhere would loop without an error (`runs/13-pnr-entry-flags.md`). nextpnr's analytic
   placer gets through but leaves router2 about four times as many overused
   wires, and the planned quadrants legalise but route worse
   (`runs/11-pnr-slots.md`). Router2 needs 1,700 or more iterations and
   about three hours beside other work on the machine.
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
    under Verilator, so it is a release target. It, coverage and the
    four-state run were last run at 1c6cfa7 (`runs/04-release-checks.md`),
    not at 5dbf63a or 6d045bb.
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
14. CI took 28.4 minutes at 6d045bb against the 20 aimed at, with the apt
    and pip steps and four place-and-route runs and other work on the same
    machine (27.8 minutes at 5dbf63a, 21.8 minutes at 87837c7). The merge
    engine testbench added at 7d0f78c takes about two and a half minutes of
    it, and the two equivalence proofs about half a minute each.
15. The staged reports of lane control were built first and their cases
    worked through afterwards, where a change of the lane pipeline should
    have its cases worked through before it is built
    (`doc/design_review.rst`). The timing changes of lane control at
    1c6cfa7 and 5dbf63a and of the merge tree at 6d045bb had no review of
    cases at all. They keep every port's behaviour on every clock, which
    the Yosys equivalence proofs show from any state in which the old and
    new forms have agreed for three clocks, and the tests show from reset.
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
    traffic. A small change of the netlist can make the static placer's
    solve hold the block RAM overlap at 18 % and never converge, as it did
    for a first form of the fold change on three seeds of the lane.
19. Found while changing lane control and not changed: the decrement of
    `block_left` on a record taken outside a partition is never read before
    the next partition reloads it, yet it puts the decision on that
    register's enable; `free_bank` picks bank 1 whenever bank 0 is not free
    without looking at bank 1, which relies on the credit count being right;
    a first block's index is not checked. The equivalence proof covers
    every trace on which the old and new lane control agree for three
    clocks, not the clocks straight out of reset, which the tests cover.
20. Router2's long tail comes from the merge trees. With its congestion
    maps on one seed of 16b842e, the overused wires after 500 iterations
    belong mostly to the merge trees, one lane's run buffer and run former,
    inside the lanes' regions, and the nets with the most are the trees'
    selects and addresses that drive their distributed-RAM queues
    (`runs/13-pnr-entry-flags.md`). The area restructuring of item 3 is
    also the way to a shorter route.
