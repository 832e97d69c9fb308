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
merge engine's levels 5, 4, 3 and 0, the run former, the gatherer, the
status sender, the frame FIFO, both MACs, the link framer and the link
aligner equal to their forms before their latest timing changes (Yosys
`equiv_induct`), runs nextpnr's hold check on a probe
with a planted violation, runs the reference model's tests, the unit
testbenches and the short top-level tests, synthesizes the whole card, runs
the crossing check on its netlist, packs it for the LFE5U-85F and runs the
planted-fault checks. The merge tree's own proof (`make equiv-merge-tree`)
does not close and is not in CI (known issue 3). Full-size runs are separate targets, run
outside CI:

| Target | What it runs |
|---|---|
| `make model` | the two Murphi models under `formal/` (rumur) |
| `make fullrun` | full-length Verilator runs of back-to-back full partitions on four lanes |
| `make pnr` | place and route at speed grade 8 (`SEED=`, `SPEED=7` for grade 7), then ecppack |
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
| `formal` | Murphi models of the link protocol and the lane pipeline, equivalence proofs of the retimed units |
| `model` | Python reference model and its tests |
| `tb` | primitive models, unit testbenches, top-level testbench, full-length harness |
| `tests/cases` | generated test cases |
| `runs` | records of runs that decided something |
| `ci` | planted-fault table and its tool |

## Status

The first release is the whole card closed at speed grade 8. Every unit of the
main path is built at full size (four lanes, 4,096-record partitions, 64-bit
records, real pins, PLL and I/O cells) and runs end to end at the pins under
the self-checking testbench. At 6c8dbc3 the card meets every clock at speed
grade 8, setup and hold, on all four seeds, the committed seed 2 among them,
in `make release` run from a clean clone (`runs/16-release-link-reset.md`).
The release's other checks pass, except two that are listed below: equal partitions of 2,048 records do not run at full rate (known
issue 5), and the whole lane out of context times out on one seed (known
issue 21). Area is above the specification's estimate (known issue 3).
Release 1.0 is the image of 6c8dbc3, seed 2. The figures come from the run
records in `runs/`, each of which names the commit it ran on. A seed's result
belongs to one commit, because the commit's hash is synthesized into the
build-ID register. The current commit adds only documents and run records to
6c8dbc3.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`; `make fullrun` in the release runs of 54784e7 and 6c8dbc3 | met |
| Latency of a sparse partition, 200 us | worst 109.4 us (94.9 us sparse after dense, other lanes dense) | `runs/fullrun.md`, release runs of 54784e7 and 6c8dbc3 | met |
| Merge of a full partition, 4,300 clocks | 4,297 in the card | `runs/fullrun.md`, release runs of 54784e7 and 6c8dbc3 | met |
| Flush to merge start, 150 clocks | 148 clocks at most | `runs/fullrun.md`, release runs of 54784e7 and 6c8dbc3 | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.73 to 96.75 %) | `runs/fullrun.md`, release runs of 54784e7 and 6c8dbc3 | missed |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst on one lane with three lanes at full rate and register polling; all pass, first good result 193.8 to 210.1 us after the event | `runs/07-link-failure.md`, `runs/fullrun.md`, release runs of 54784e7 and 6c8dbc3 | met |
| Top-level tests at the pins | 31 of 31: 27 under Verilator, and tb_models, tb_loopback, t_smoke and t_registers under Icarus | `make test-top` in the release run of 6c8dbc3 | met |
| Unit tests | 11 of 11 unit folders | `make ci` in the release run of 6c8dbc3 | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states) | `make model` in the release run of 6c8dbc3 | met |
| CI (the README's test command from a clean clone, empty HOME) | passes in 14.4 minutes (861 s) at c563173 (6c8dbc3 plus documents) on an otherwise idle machine, and in 15.3 minutes at 54784e7 beside a release run, apt and pip steps included; 5 of 5 planted faults caught | `.ci/run` on clean clones (`runs/16-release-link-reset.md`) | met |
| Planted faults caught, one in constraints | 5 of 5, three of them in the LPF | `ci/mutants.csv`, release run of 6c8dbc3 | met |
| Fit on the LFE5U-85F | 70,722 of 83,640 LUT positions (84.6 %), 37,040 FF, 2,167 distributed RAM write ports, 187 of 208 EBR at 6c8dbc3; every seed left strict legalisation | `runs/16-release-link-reset.md` | met |
| Every clock meets at grade 8 on the committed seed and one of three others | 6c8dbc3: all four seeds meet every clock, seed 2 (committed) among them | `runs/16-release-link-reset.md` | met |
| Core clock 75 MHz at grade 8 | 78.27 MHz on the committed seed; 75.71, 85.76 and 85.38 on seeds 1, 3 and 4 of 6c8dbc3 | `runs/16-release-link-reset.md` | met, with 0.13 ns of slack on seed 1 |
| Link clocks 125 MHz at grade 8 | 125.03 to 167.39 MHz on the four seeds of 6c8dbc3; 128.11 on lane 3 of the committed seed, 125.03 on lane 2 of seed 3 | `runs/16-release-link-reset.md` | met, with 0.002 ns of slack on seed 3 |
| RGMII clocks 125 MHz at grade 8 | rx 130.23 to 194.67 MHz, tx 142.57 to 172.09 MHz on the four seeds of 6c8dbc3 | `runs/16-release-link-reset.md` | met |
| Hold at grade 8 | 0 violations on every routed seed of 6c8dbc3 and 54784e7 (the check of nextpnr after routing, global clocks ideal) | `runs/16-release-link-reset.md`, `runs/06-hold.md` | met |
| Routed bounds of the crossings | Gray pointer skew at most 0.89 ns against 8 or 13.3 ns on the committed seed of 6c8dbc3 | `runs/16-release-link-reset.md`, `doc/clocks.rst` | met |
| Bitstream packs | ecppack on the four seeds of 6c8dbc3 (`flow/pnr.sh`) | `runs/16-release-link-reset.md` | met |
| Line coverage 90 % | 94.9 % | `make coverage` in the release run of 6c8dbc3 | met |
| Four-state run, no unknown control output after reset | passes, planted X caught | `make four-state` in the release run of 6c8dbc3 | met |
| Smoke test on the synthesized netlist | passes (t_smoke, 28 s) | `make netlist-smoke` in the release run of 6c8dbc3 | met |
| Per-unit area and out-of-context timing, a third above each clock | every unit alone above its target on each of three seeds (worst: merge tree 105.25, run former 122.94, lane control 133.87 MHz against 100; MAC tx 187.83 against 167); the whole lane 117.16 and 106.51 MHz on seeds 1 and 3, seed 2 timed out | `runs/16-unit-tables.md` (generated by `make unit-tables` in the release run of 6c8dbc3) | met alone; the whole lane not on every seed |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing at grade 8 is met at 6c8dbc3 with little margin
   (`runs/16-release-link-reset.md`): 0.002 ns of slack on lane 2's link
   clock of seed 3 (the framer's `room_entry` into `fifo_commit`), 0.13 ns
   on the core clock of seed 1 and 0.19 ns on lane 3 of the committed seed.
   The core-clock paths of seeds 1, 2 and 4 start at `core_reset`, whose
   flop sits near the PLL: an 8.45 to 9.60 ns net crosses the device to lane 3's record
   FIFO read side, which takes `core_reset` itself. One copy of the core
   reset's last flop for each lane is the next change, as the link reset's
   copy (54784e7) was for the link clocks. It is not built. The grade 7
   release will need that margin and more. Closure is shown for 6c8dbc3
   only. `BUILD_ID`, the commit's hash, is synthesized into register 0x0001,
   so two commits with the same RTL give different netlists (40,486 and
   40,526 LUT4 for 158a6cf and 5a5eff8) and different placements. Any later
   image must be placed and routed again.
2. Engine 4's `r_node` is the read address of the level-5 queue. Each of its
   bits drives 136 distributed-RAM read addresses, and one bit also drives
   270 LUTs. On seed 2 of 54784e7 it missed the core clock (72.94 MHz, a
   7.09 ns net). Splitting the register into copies per group of banks
   would remove that risk. It is not built.
3. Area. The card packs to 70,722 LUT positions at 6c8dbc3 against the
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
   it stalled. At 84.6 % every seed of the release runs of 158a6cf to
   6c8dbc3 left it within minutes, and router2 needed 695 to 4,568
   iterations (52 to 192 minutes); at 6c8dbc3, 1,313 to 2,772 (64 to 113
   minutes).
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
10. The smoke test on the synthesized netlist takes about 24 minutes to
    build under Verilator (1,428 s at 158a6cf), so it runs in `make release`
    and not in CI. It and coverage pass in the release runs of 54784e7 and 6c8dbc3.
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
14. CI's wall time depends on the machine's load. It took 14.4 minutes at
    c563173 on an idle machine and 15.3 minutes at 54784e7 beside a release
    run (`runs/16-release-link-reset.md`), but
    23.3 minutes at c4370ca and 3ec73bf and 28.4 minutes at 6d045bb beside
    place-and-route runs, over the 20 aimed at.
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
    74.86 MHz in three runs, and the static placer's solve does not converge
    on seed 2: it timed out after 1,800 s in the unit tables of the release
    runs of 158a6cf, 5a5eff8, 54784e7 and 6c8dbc3 (`runs/16-unit-tables.md`), so
    `make unit-tables` and with it `make release` fail. Whole-lane figures
    are therefore quoted per run, and the units are compared alone.
