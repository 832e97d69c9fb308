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
documents' pin and clock tables, lints the RTL, proves lane control, the
merge tree, the merge engine, the gatherer and the status sender equal to
their forms before their latest timing changes (Yosys `equiv_induct`),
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
the self-checking testbench. The card is not yet closed at grade 8 on the
committed seed. `make release` ran from clean clones of 158a6cf and 5a5eff8,
which have the same RTL (`runs/15-release-seeds.md`). Two of seven routed
seeds met every clock with hold met (seed 1 of 158a6cf, seed 3 of 5a5eff8),
and the committed seed 2 missed in both runs, once on lane 3's link clock
(118.09 MHz, the link reset's long net into the aligner) and once on the core
clock (69.70 MHz). Figures come from the run records in `runs/`, each of which
names the commit it ran on. The current commit adds only documents and run
records to 5a5eff8.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`; `make fullrun` in the release runs of 158a6cf and 5a5eff8 | met |
| Latency of a sparse partition, 200 us | worst 109.4 us (94.9 us sparse after dense, other lanes dense) | `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Merge of a full partition, 4,300 clocks | 4,297 in the card | `runs/fullrun.md`, release runs of 158a6cf and 5a5eff8 | met |
| Flush to merge start, 150 clocks | 148 clocks at most | `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.73 to 96.75 %) | `runs/fullrun.md`, f2e699c and 3ec73bf | missed |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst on one lane with three lanes at full rate and register polling; all pass, first good result 193.8 to 210.1 us after the event | `runs/07-link-failure.md`, `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Top-level tests at the pins | 31 of 31: 27 under Verilator, and tb_models, tb_loopback, t_smoke and t_registers under Icarus | `make test-top` in the release runs of 158a6cf and 5a5eff8 | met |
| Unit tests | 10 of 10 units | `make ci` in the release run of 5a5eff8 | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states) | `make model` in the release run of 5a5eff8 | met |
| CI (the README's test command from a clean clone, empty HOME) | passes in 23.3 minutes at c4370ca and at 3ec73bf (apt and pip steps included, with place-and-route runs and other simulations on the machine), 28.4 minutes at 6d045bb | `.ci/run` on c4370ca and 3ec73bf | met, 3.3 minutes over the 20 aimed at |
| Planted faults caught, one in constraints | 5 of 5, three of them in the LPF | `ci/mutants.csv`, release runs of 158a6cf and 5a5eff8 | met |
| Fit on the LFE5U-85F | 70,725 of 83,640 LUT positions (84.6 %), 37,032 FF, 2,167 distributed RAM write ports, 187 of 208 EBR at 158a6cf; every seed of both release runs left strict legalisation | `runs/15-release-seeds.md` | met |
| Every clock meets at grade 8 on the committed seed and one of three others | 158a6cf: seed 1 meets every clock, seeds 2, 3 and 4 miss a link clock (113.91 to 121.30 MHz); 5a5eff8: seed 3 meets every clock, seed 2 misses the core clock (69.70 MHz), seed 1 the tx clock (121.91 MHz), seed 4 was routing at landing | `runs/15-release-seeds.md` | missed on the committed seed |
| Core clock 75 MHz at grade 8 | 83.65 to 86.42 MHz on the four seeds of 158a6cf; 87.97 and 91.59 MHz on seeds 1 and 3 of 5a5eff8, 69.70 on seed 2 | `runs/15-release-seeds.md` | met on six seeds of seven |
| Link clocks 125 MHz at grade 8 | every link clock met on seed 1 of 158a6cf (133.00 to 143.29 MHz) and on seeds 1 to 3 of 5a5eff8; seeds 2, 3 and 4 of 158a6cf miss one or two (113.91 to 121.30) | `runs/15-release-seeds.md` | met on four seeds of seven |
| RGMII clocks 125 MHz at grade 8 | rx 149.45 to 172.24 MHz on every seed; tx 141.14 to 183.18 MHz, and 121.91 on seed 1 of 5a5eff8 | `runs/15-release-seeds.md` | met on six seeds of seven |
| Hold at grade 8 | 0 violations on all seven routed seeds (the check of nextpnr after routing, global clocks ideal) | `runs/15-release-seeds.md`, `runs/06-hold.md` | met |
| Routed bounds of the crossings | Gray pointer skew at most 0.98 ns against 8 or 13.3 ns on seed 5 of 4aa9aca; the crossing check passes on the netlists of 158a6cf and 5a5eff8 | `runs/14-pnr-legalisation.md`, `runs/15-release-seeds.md` | met on 4aa9aca, routed bound not rerun |
| Bitstream packs | ecppack on seed 1 of 158a6cf and seed 3 of 5a5eff8 (`flow/pnr.sh`) | `runs/15-release-seeds.md` | met |
| Line coverage 90 % | 94.8 % | `make coverage` in the release runs of 158a6cf and 5a5eff8 | met |
| Four-state run, no unknown control output after reset | passes, planted X caught | `make four-state` in the release runs of 158a6cf and 5a5eff8 | met |
| Smoke test on the synthesized netlist | passes (t_smoke, 35 and 37 s) | `make netlist-smoke` in the release runs of 158a6cf and 5a5eff8 | met |
| Per-unit area and out-of-context timing, a third above each clock | alone at 135 MHz, seeds 1 and 2: lane control 121.58 and 118.71 MHz at 4aa9aca (140.49 and 148.30 with the retiming taken out at 3ec73bf), gatherer 207.81 and 200.40 MHz and status sender 213.13 and 228.73 MHz at f2e699c, merge tree 124.61 and 129.95 MHz at 4aa9aca, run former 119.98 and 124.56 MHz at 4aa9aca; the whole lane at 100 MHz on seed 1 gave 111.45 MHz at 6d045bb and 100.79 and 74.86 MHz in two runs of the same sources at 4aa9aca; run buffer 154.97 to 155.62 MHz on the sources of dcaa4a0; link receiver 174.31 and 188.43 MHz at 6e37278; the full tables in `runs/05-unit-tables.md` are from 8b0a541 | `runs/14-pnr-legalisation.md`, `runs/13-pnr-entry-flags.md` (`flow/ooc.sh`) | met alone; the whole lane not on every seed; the full tables not rerun |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing is not closed at grade 8 on the committed seed
   (`runs/15-release-seeds.md`). Of seven routed seeds of one netlist
   (158a6cf and 5a5eff8), seed 1 of 158a6cf and seed 3 of 5a5eff8 meet every
   clock, and seed 2 misses in both runs. Three of the five misses are the
   link reset into the aligner: one `reset_sync` stage in `card_core` serves
   the framer and record FIFO in the lane's region and the aligner beside the
   pins, 22 columns away (4.20 ns of net on an 8.47 ns path). A copy of the
   last stage for the aligner is the next change; it is not built. The same
   seed of the same netlist gave different results in the two runs, which
   was not traced, so one release run does not fix a seed's outcome.
2. The core clock meets on six of seven seeds (83.65 to 91.59 MHz). Seed 2
   of 5a5eff8 ends in lane 3's merge tree, `job_step` into the `job_active`
   enable, 14.35 ns with 11.90 ns of routing. The retimings of lane control
   and the run former, taken out at 3ec73bf and 2096bfb for area, are built
   again (931c6e8, 93a564d). The merge engine's written words in slices were
   ported onto the held heads in a scratch clone and not committed, since no
   seed ends in them (`runs/15-release-seeds.md`).
3. Area. The card packs to 70,725 LUT positions at 158a6cf against the
   specification's estimate of about 54,000 and the customer's 44,800. The
   held heads of merge engines 2 and 1 (1fd6fb5, `doc/design_review.rst`)
   took the level-3 and level-2 queues' second copies off (72,054 to 69,925
   COMB at that commit, 2,439 to 2,167 distributed RAM write ports). The
   merge tree is still about 8,300 positions a lane against 3,000 in the
   customer's table. The tree's equivalence proof against the form before
   the held heads does not close (`make equiv-merge-tree`, 1,177 cells
   unproven at depth 3, since the two forms write different words into a
   queue on clocks without a write), so it is not in CI; the lockstep
   testbench compares every port on every clock instead (55,155,792 clocks
   and 10,935 partitions without a mismatch).
4. Placement. Above about 87 % of the LUT positions nextpnr's static placer
   does not leave strict legalisation (`runs/14-pnr-legalisation.md`).
   `flow/pnr.sh` stops a seed that has stayed there for 40 minutes and marks
   it stalled. At 84.6 % every seed of both release runs left it within
   minutes, and router2 needed 1,165 to 4,568 iterations (62 to 192 minutes).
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
    under Verilator, so it is a release target. It and coverage were last
    run at 1c6cfa7 (`runs/04-release-checks.md`), not since; the four-state
    run passes at f2e699c and 3ec73bf.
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
14. CI took 23.3 minutes at c4370ca and 3ec73bf against the 20 aimed at, with the apt and
    pip steps and place-and-route runs and other simulations on the same
    machine (28.4 minutes at 6d045bb, 21.8 minutes at 87837c7). The merge
    engine testbench takes about two and a half minutes of it, and the five
    equivalence proofs about two and a half minutes between them.
15. The staged reports of lane control were built first and their cases
    worked through afterwards, where a change of the lane pipeline should
    have its cases worked through before it is built
    (`doc/design_review.rst`). The timing changes of lane control at
    1c6cfa7 and 5dbf63a, of the merge tree at 6d045bb and of the gatherer,
    the status sender and the merge engine's address select at 1c965b5 and
    2096bfb had no review of cases. They keep every port's behaviour on
    every clock, which the Yosys equivalence proofs show from any state in
    which the old and new forms have agreed for three clocks, and the tests
    show from reset.
16. No test fills the record FIFO to its last entries, since the framer
    reserves room for whole blocks, so the space flag of 6e37278 is shown
    never to refuse a framer's write only by the simulation check in the
    FIFO (`CHECK_SPACE`) on the traffic of the tests and by the argument in
    `doc/design_review.rst`.
17. The SECDED decoder's LUT-level flags depend on a fixed split of
    syndrome bits that only the equivalence check in `tb/unit/merge_engine`
    would catch if the code changed. (The address select, built from cells
    at every level until 2096bfb, is now so only at the leaf level.)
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
21. Out of context the whole lane does not give one figure for one seed:
    the same sources (6d045bb, 4aa9aca) and seed gave 111.45, 100.79 and
    74.86 MHz in three runs, and the static placer's solve did not converge
    on seed 2 in three runs of this session. Whole-lane figures are
    therefore quoted per run, and the units are compared alone.
