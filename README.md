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
39490b4 two of four seeds place and route, and the core clock reaches 52.51
and 66.24 MHz against 75 MHz. Figures come from the run records in `runs/`,
each of which names the commit it ran on.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`, 39490b4 | met |
| Latency of a sparse partition, 200 us | worst 107.9 us (94.9 us sparse after dense, other lanes dense) | `runs/fullrun.md`, 39490b4 | met |
| Merge of a full partition, 4,300 clocks | 4,297 in the card | `runs/fullrun.md`, 39490b4 | met |
| Flush to merge start, 150 clocks | 148 clocks at most | `runs/fullrun.md`, 39490b4 | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.73 to 96.75 %) | `runs/fullrun.md`, 39490b4 | missed |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst on one lane with three lanes at full rate and register polling; all pass, first good result 193.8 to 210.1 us after the event | `runs/07-link-failure.md`, `runs/fullrun.md`, 39490b4 | met |
| Top-level tests at the pins | 27 of 27 under Verilator, t_smoke and t_short_first_block under Icarus; 27 of 27 under Verilator again at a39687e | `tb/top` on 39490b4 and a39687e | met |
| Unit tests | 9 of 9 units | `tb/unit/run_all.sh` on 39490b4 | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states), four broken variants caught and the one that must hold holds | `make model`, `make -C formal model-broken` on 39490b4 | met |
| CI (the README's test command from a clean clone, empty HOME) | passes in 22.4 minutes (apt and pip steps included, with a place-and-route run on the machine) | `.ci/run` on a39687e | met, 2.4 minutes over the 20 aimed at |
| Planted faults caught, one in constraints | 5 of 5, two of them in the LPF | `ci/mutants.csv`, a39687e | met |
| Fit on the LFE5U-85F | 71,095 of 83,640 LUTs (85 %, 91 % with the distributed RAM write ports), 187 of 208 EBR | `runs/10-pnr-staged.md`, 39490b4 | met |
| Every clock meets at grade 8 on the committed seed and one of three others | seeds 1 and 3 routed, none meets every clock; seeds 2 and 4 did not place | `runs/10-pnr-staged.md`, 39490b4 | missed |
| Core clock 75 MHz at grade 8 | 52.51 and 66.24 MHz on seeds 1 and 3 (71.14 MHz best at 3f8b9c5) | `runs/10-pnr-staged.md`, 39490b4 | missed |
| Link clocks 125 MHz at grade 8 | all four met on seed 3 (125.64 to 150.13 MHz); lane 1 at 112.78 MHz on seed 1 | `runs/10-pnr-staged.md`, 39490b4 | met on seed 3 |
| RGMII clocks 125 MHz at grade 8 | rx 135.69 and 136.43, tx 124.60 and 129.02 MHz on seeds 1 and 3 | `runs/10-pnr-staged.md`, 39490b4 | met on seed 3 |
| Hold at grade 8 | 0 violations on seeds 1 and 3 (nextpnr's check after routing, global clocks ideal) | `runs/10-pnr-staged.md`, `runs/06-hold.md`, 39490b4 | met on the routed seeds |
| Routed bounds of the crossings | every Gray pointer's skew at most 0.80 ns against 8 or 13.3 ns on seeds 1 and 3 | `runs/10-pnr-staged.md`, 39490b4 | met |
| Bitstream packs | ecppack on both routed configurations, packed by hand since `flow/pnr.sh` stops on the timing failure | `runs/10-pnr-staged.md`, 39490b4 | met |
| Line coverage 90 % | 94.0 % | `runs/04-release-checks.md`, 4d02649 | met |
| Four-state run, no unknown control output after reset | passes | `runs/04-release-checks.md`, 4d02649 | met |
| Smoke test on the synthesized netlist | passes on the netlist of 4d02649 with the testbench of 39490b4 | `runs/04-release-checks.md` | met, not on the last netlist |
| Per-unit area and out-of-context timing, a third above each clock | every unit alone meets 100 MHz (core) or 167 MHz (host); the link receiver 162 to 176 MHz against 167; run former 119.98 to 124.56 MHz; lane control 118.51 to 129.77 MHz; the whole lane 88.34 and 81.08 MHz | `runs/05-unit-tables.md` (8b0a541), `runs/10-pnr-staged.md` (290bcbf, 8ca3fd5) | open |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing is not closed at grade 8 (`runs/10-pnr-staged.md`). At 39490b4
   seeds 1 and 3 placed and routed. Seed 3 meets every clock but the core
   clock (66.24 MHz against 75), seed 1 misses the core clock (52.51 MHz),
   lane 1's link clock (112.78 MHz) and tx_clk (124.60 MHz). Seed 2 stalled
   in nextpnr's strict legalisation and seed 4 in the static placer's solve,
   so both were stopped. At 8ca3fd5 three seeds of four stalled in strict
   legalisation. The best core clock so far is 71.14 MHz at 3f8b9c5
   (`runs/09-pnr-pipelined.md`).
2. The core clock is short on one path on both routed seeds: from the core
   reset through the transmit FIFO's clear and free space and the
   gatherer's `advance` into every lane's result framer, 15.10 and 19.04 ns,
   three quarters of it routing. Since a39687e the transmit FIFO is written
   through a register, which takes the core reset and the FIFO out of it
   (not yet placed). The rest, from the gatherer's `advance` into the result
   framers, 8.40 and 10.02 ns on the two seeds, needs a registered handshake
   between the gatherer and the result framers, which is not built.
   Out of context the whole lane reaches 88.34 and 81.08 MHz at 8ca3fd5,
   limited by the run buffer's SECDED flags and the merge tree's leaf read
   address, which need a change of the merge timing that has not been
   reviewed. Lane control (118.51 to 129.77 MHz) and the run former (119.98
   to 124.56 MHz) are no longer the limit.
3. Area. The card packs to 71,095 LUTs at 39490b4 against the
   specification's estimate of about 54,000 and the customer's 44,800
   (`runs/10-pnr-staged.md`, `runs/05-unit-tables.md`). The merge tree is
   7,531 a lane against 4,200 planned and 3,000 in the customer's table,
   because its 398 distributed RAMs of 67-bit queue entries take 2,388
   positions and its engines' compares 1,780. The run former is 3,448
   against 3,200 at 290bcbf. A tree of 16 leaves fed with runs of 256 would
   bring the merge tree to about 4,300, at the cost of about 190 more flush
   clocks and a larger smallest full-rate partition, so it has not been
   built.
4. Placement does not get through on every seed. The architecture's lane
   quadrants, link strips and carry chains in regions stall in nextpnr's
   strict legalisation at this fill (`runs/08-floorplan.md`), and the loose
   plan in use stalls there too on some seeds: all four at 4d02649, one at
   39490b4 and three at 8ca3fd5. The analytic placer fails at once on the
   first cell of a carry chain, which has no region of its own while the
   rest of its chain has one. Without a floorplan the card legalises but
   needs 28 % more wire. The static placer's solve also failed to converge
   on one seed of 39490b4 and on one seed in three of the whole lane out of
   context, with the block RAM overlap held at 17 to 18 %.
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
14. CI took 22.4 minutes at a39687e against the 20 aimed at, with the apt
    and pip steps and a place-and-route run on the same machine (28.2
    minutes at 9dc03ec with two).
15. The staged reports of lane control were built first and their cases
    worked through afterwards, where a change of the lane pipeline should
    have its cases worked through before it is built
    (`doc/design_review.rst`).
