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
the self-checking testbench. The card is not yet closed at grade 8. On seed 5
of 4aa9aca every clock meets but the RGMII receive clock (120.63 MHz against
125, through the receive FIFO's decode of the read pointer's Gray code), the
core clock at 79.37 MHz against 75, with hold met. Seed 2 routed with the
core clock at 65.72 MHz, and the committed seed and seed 3 had not finished
routing at landing. The current commit differs from 4aa9aca by retimings of
the gatherer and the status sender and a plain address select in the inner
merge levels, each proven equal at its ports. It places on seeds 2 and 3 of three (the
committed seed is now 2) and had not been routed at landing. Figures come from the run
records in `runs/`, each of which names the commit it ran on.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Latency of a sparse partition, 200 us | worst 109.4 us (94.9 us sparse after dense, other lanes dense) | `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Merge of a full partition, 4,300 clocks | 4,297 in the card | `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Flush to merge start, 150 clocks | 148 clocks at most | `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.73 to 96.75 %) | `runs/fullrun.md`, f2e699c and 3ec73bf | missed |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst on one lane with three lanes at full rate and register polling; all pass, first good result 193.8 to 210.1 us after the event | `runs/07-link-failure.md`, `runs/fullrun.md`, f2e699c and 3ec73bf | met |
| Top-level tests at the pins | 31 of 31: 27 under Verilator, and tb_models, tb_loopback, t_smoke and t_registers under Icarus | `make test-top` on f2e699c and 3ec73bf | met |
| Unit tests | 10 of 10 units | `make test-units` on f2e699c and 3ec73bf, and in CI on 3ec73bf | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states), four broken variants caught and the one that must hold holds | `make model`, `make -C formal model-broken` on 39490b4 | met |
| CI (the README's test command from a clean clone, empty HOME) | passes in 23.3 minutes at c4370ca and at 3ec73bf (apt and pip steps included, with place-and-route runs and other simulations on the machine), 28.4 minutes at 6d045bb | `.ci/run` on c4370ca and 3ec73bf | met, 3.3 minutes over the 20 aimed at |
| Planted faults caught, one in constraints | 5 of 5, two of them in the LPF | `ci/mutants.csv`, a39687e | met |
| Fit on the LFE5U-85F | 72,364 of 83,640 LUT positions (86.5 %) at 4aa9aca, 71,998 (86.1 %) at 3ec73bf, 2,439 distributed RAM write ports, 187 of 208 EBR; at more than about 87 % the static placer stops in strict legalisation | `runs/14-pnr-legalisation.md` | met, at the placer's limit |
| Every clock meets at grade 8 on the committed seed and one of three others | seed 5 of 4aa9aca meets every clock but the RGMII receive clock; seed 2 of 4aa9aca misses the core clock (65.72 MHz), seeds 1 and 3 had not converged in router2 at landing (3,180 and 2,433 iterations, about 400 wires overused) and seed 4 stopped in strict legalisation; seeds 2 and 3 of 3ec73bf placed and were routing at landing, and seed 1 did not place; the retimings of f2e699c never left strict legalisation (`runs/14-pnr-legalisation.md`) | `runs/14-pnr-legalisation.md`, 4aa9aca | missed |
| Core clock 75 MHz at grade 8 | 79.37 MHz on seed 5 of 4aa9aca (71.68 MHz on seed 4 of 16b842e) | `runs/14-pnr-legalisation.md`, 4aa9aca | met on one seed |
| Link clocks 125 MHz at grade 8 | 148.39, 164.64, 130.09 and 143.49 MHz on seed 5 of 4aa9aca | `runs/14-pnr-legalisation.md`, 4aa9aca | met on the routed seed |
| RGMII clocks 125 MHz at grade 8 | rx 120.63, tx 148.94 MHz on seed 5 of 4aa9aca (rx 133.96 and tx 135.04 on seed 4 of 16b842e) | `runs/14-pnr-legalisation.md`, 4aa9aca | rx missed |
| Hold at grade 8 | 0 violations on seed 5 of 4aa9aca (nextpnr's check after routing, global clocks ideal) | `runs/14-pnr-legalisation.md`, `runs/06-hold.md`, 4aa9aca | met on the routed seed |
| Routed bounds of the crossings | every Gray pointer's skew at most 0.98 ns against 8 or 13.3 ns on seed 5 of 4aa9aca | `runs/14-pnr-legalisation.md`, 4aa9aca | met |
| Bitstream packs | ecppack on seed 5's configuration of 4aa9aca, by hand since `flow/pnr.sh` stops on the timing failure | `runs/14-pnr-legalisation.md`, 4aa9aca | met |
| Line coverage 90 % | 94.7 % | `runs/04-release-checks.md`, 1c6cfa7 | met |
| Four-state run, no unknown control output after reset | passes | `flow/four_state.sh` on f2e699c and 3ec73bf, `runs/04-release-checks.md` | met |
| Smoke test on the synthesized netlist | passes on the netlist of 1c6cfa7 | `runs/04-release-checks.md`, 1c6cfa7 | met |
| Per-unit area and out-of-context timing, a third above each clock | alone at 135 MHz, seeds 1 and 2: lane control 121.58 and 118.71 MHz at 4aa9aca (140.49 and 148.30 with the retiming taken out at 3ec73bf), gatherer 207.81 and 200.40 MHz and status sender 213.13 and 228.73 MHz at f2e699c, merge tree 124.61 and 129.95 MHz at 4aa9aca, run former 119.98 and 124.56 MHz at 4aa9aca; the whole lane at 100 MHz on seed 1 gave 111.45 MHz at 6d045bb and 100.79 and 74.86 MHz in two runs of the same sources at 4aa9aca; run buffer 154.97 to 155.62 MHz on the sources of dcaa4a0; link receiver 174.31 and 188.43 MHz at 6e37278; the full tables in `runs/05-unit-tables.md` are from 8b0a541 | `runs/14-pnr-legalisation.md`, `runs/13-pnr-entry-flags.md` (`flow/ooc.sh`) | met alone; the whole lane not on every seed; the full tables not rerun |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing is not closed at grade 8 (`runs/14-pnr-legalisation.md`). Seed 5
   of 4aa9aca meets every clock but the RGMII receive clock, 120.63 MHz
   against 125: the receive FIFO decodes the synchronized Gray code of the
   read pointer into binary as a chain of twelve XORs, one LUT level a bit
   (8.29 ns), where a decode of each bit from the Gray bits above it would
   take two or three levels. The same path met 133.96 MHz on the routed seed
   of 16b842e, so it shows only on some placements. Seed 2 of 4aa9aca
   routed with the core clock at 65.72 MHz, through lane 3's run former
   spread over its region (12.14 ns of routing on a 15.22 ns path); seeds 1
   and 3 had not converged in router2 at landing, and seed 4 stopped in
   strict legalisation.
2. The core clock meets on seed 5 of 4aa9aca at 79.37 MHz, with 12.60 ns of
   its 13.33 ns used by the gatherer's datagram length and lane control's
   partition number, block count and bank table next. The gatherer's
   retiming at 1c965b5, kept at 3ec73bf, takes its path off. Retimings of
   lane control (941c0dc), the merge engine (3c36cbc) and the run former
   (56037d8), each proven equal at its ports and passing every test at
   f2e699c, were taken out again because the card no longer placed (item 4).
   They wait for the area of item 3.
3. Area. The card packs to 72,364 LUT positions at 4aa9aca against the
   specification's estimate of about 54,000 and the customer's 44,800
   (`runs/14-pnr-legalisation.md`, `runs/05-unit-tables.md`). The merge tree
   is about 7,700 a lane against 4,200 planned and 3,000 in the customer's
   table: its inner queues and their read multiplexers take about 2,600
   positions, the engines' compares about 1,600 and the rest of the engines
   about 2,500. The run former is 3,448 against 3,200 at 290bcbf. Of three
   restructurings weighed for the merge tree and worked through by case
   before any was built (`doc/design_review.rst`, Proposals reviewed and not
   built), only the smallest holds every budget: single reads at two inner
   levels, about 300 positions a lane. Moving level 5's queues into block
   RAM fails the block RAM count with min/max, and 32 leaves of 128-record
   runs miss the 150-clock flush for about half of all final-run lengths
   and can lose a priming job. A tree of 16 leaves fed with runs of 256
   would also miss the flush, by about 190 clocks. Nothing has been built,
   so the card stays at the placer's limit of item 4.
4. Placement. Above about 87 % of the LUT positions nextpnr's static placer
   does not leave strict legalisation: 4aa9aca (72,364 positions) and the
   same with the gatherer's and status sender's retimings (72,519) got
   through, while 2096bfb (72,540) and every netlist from 72,800 up stayed
   there on every seed tried, for 12 to 81 minutes against a few minutes
   (`runs/14-pnr-legalisation.md`). So the limit is near 87 % but not a
   plain count.
   In the static placer's source the search for one cell's site has no limit
   of its own, so a cell with no legal site loops without an error. Below the
   limit a seed can still stop there (seed 4 of 4aa9aca, seed 1 of 16b842e).
   The analytic placer legalised f2e699c (73,710) but leaves router2 about
   four times as many overused wires (`runs/11-pnr-slots.md`). 3ec73bf
   (71,998 positions) sits just under the limit, and its seed 1 stops in the
   other known way, with the block RAMs' overlap held at 17 %. Router2
   needs 1,700 to 2,700 iterations and about three hours beside other work on the machine (2,637
   iterations and 2 h 44 min for seed 5 of 4aa9aca).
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
