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
the self-checking testbench. The card is not yet closed at grade 8: three of
four seeds route, with the core clock at 53.75 to 71.14 MHz against 75 MHz. Figures come from the run
records in `runs/`, each of which names the commit it ran on.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`, 8b0a541 | met |
| Latency of a sparse partition, 200 us | worst 107.9 us (94.9 us sparse after dense, other lanes dense) | `runs/fullrun.md`, 8b0a541 | met |
| Merge of a full partition, 4,300 clocks | 4,297 in the card | `runs/fullrun.md`, 8b0a541 | met |
| Flush to merge start, 150 clocks | 148 clocks at most | `runs/fullrun.md`, 8b0a541 | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.7 %) | `runs/fullrun.md`, 8b0a541 | missed |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst on one lane with three lanes at full rate and register polling; all pass, first good result 193.8 to 210.1 us after the event | `runs/07-link-failure.md`, `runs/fullrun.md`, 8b0a541 | met |
| Top-level tests at the pins | 26 of 26 under Verilator | `tb/top` on the RTL of 8b0a541 | met |
| Protocol models, no violation | both pass (2,425,367 and 2,248,838 states), four broken variants caught | `make model`, e972884 | met |
| CI (the README's test command from a clean clone, empty HOME) | passes in 21.5 minutes (tools already installed, so without the apt and pip steps) | 79eed6b | met, 1.5 minutes over the 20 aimed at |
| Planted faults caught, one in constraints | 5 of 5, two of them in the LPF | `ci/mutants.csv`, 9dc297b | met |
| Fit on the LFE5U-85F | 73,465 of 83,640 LUTs (88 %, 94 % with the distributed RAM write ports), 187 of 208 EBR | `runs/05-unit-tables.md`, 8b0a541 | met |
| Every clock meets at grade 8 on the committed seed and one of three others | seeds 1 to 3 routed, none meets every clock; seed 4 not routed | `runs/09-pnr-pipelined.md`, 3f8b9c5 | missed |
| Core clock 75 MHz at grade 8 | 53.75, 71.14 and 63.55 MHz on seeds 1 to 3 | `runs/09-pnr-pipelined.md`, 3f8b9c5 | missed |
| Link clocks 125 MHz at grade 8 | all four met on seed 2 (127.44 to 138.33 MHz); one lane at 116.93 to 116.95 MHz on seeds 1 and 3 | `runs/09-pnr-pipelined.md`, 3f8b9c5 | missed |
| RGMII clocks 125 MHz at grade 8 | rx 133.55 to 139.35, tx 147.32 to 167.06 MHz on seeds 1 to 3 | `runs/09-pnr-pipelined.md`, 3f8b9c5 | met |
| Hold at grade 8 | 0 violations on seeds 1 to 3 (nextpnr's check after routing, global clocks ideal) | `runs/09-pnr-pipelined.md`, `runs/06-hold.md`, 3f8b9c5 | met on the routed seeds |
| Routed bounds of the crossings | every Gray pointer's skew at most 0.83 ns against 8 or 13.3 ns on seeds 1 to 3 | `runs/09-pnr-pipelined.md`, 3f8b9c5 | met |
| Bitstream packs | ecppack on the three routed configurations, packed by hand since `flow/pnr.sh` stops on the timing failure | `runs/09-pnr-pipelined.md`, 3f8b9c5 | met |
| Line coverage 90 % | 93.5 % with t_flash | `runs/04-release-checks.md` | met at b909638, not rerun |
| Four-state run, no unknown control output after reset | passes | `runs/04-release-checks.md`, b909638 | met, not rerun |
| Smoke test on the synthesized netlist | passes at 1c2ffa6, not rerun since | `runs/04-release-checks.md` | open |
| Per-unit area and out-of-context timing, a third above each clock | every unit alone meets 100 MHz (core) or 167 MHz (host); the link receiver 162 to 176 MHz against 167; the whole lane 95.91 and 97.11 MHz | `runs/05-unit-tables.md`, 8b0a541 | open |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing is not closed at grade 8 (`runs/09-pnr-pipelined.md`). At 3f8b9c5,
   with router2's history-weighted costs, seeds 1 to 3 routed and seed 4
   did not finish in time. Seed 2 meets every clock but the core clock
   (71.14 MHz against 75). Seeds 1 and 3 miss the core clock on the core
   reset's fanout across the device (53.75 and 63.55 MHz) and one link
   clock each on the record FIFO's free count (116.9 MHz). With the default
   router2 weights no seed routed: the overuse oscillated on all four. The
   card fills 93 % of the LUT positions, counting the two LUTs of every
   distributed RAM write port, so routing takes 70 to 75 minutes a seed.
2. The core clock is short on the paths named above. Every core unit
   reaches 100 MHz alone. The fixes made after that netlist, the registered
   free count of the record FIFO (84761a2) and the registered paths between
   the lane's units (8b0a541, whole lane 96 to 97 MHz out of context
   against 80 to 83), and a copy of the core reset in each lane (1fff56e)
   have not been placed in the whole card yet. The whole lane
   is still under 100 MHz out of context, limited inside lane control's
   training decision and the run former's first merge-stage compare loop.
3. Area. The card packs to 73,465 LUTs at 8b0a541 against the specification's
   estimate of about 54,000 and the customer's 44,800 (`runs/05-unit-tables.md`). The
   merge tree is 7,531 a lane against 4,200 planned and 3,000 in the
   customer's table, because its 398 distributed RAMs of 67-bit queue
   entries take 2,388 positions and its engines' compares 1,780. The run
   former is 4,097 against 3,200, since its four merge stages keep their
   queues in 160 distributed RAMs. A tree of 16 leaves fed with runs of 256
   would bring the merge tree to about 4,300, at the cost of about 190 more
   flush clocks and a larger smallest full-rate partition, so it has not
   been built.
4. The architecture's lane quadrants do not get through nextpnr's strict
   legalisation at this fill, nor do link strips or carry chains in regions
   (`runs/08-floorplan.md`). The static placer solves without regions and
   then searches for each cell's region from where the solution left it.
   The card is placed with each lane on its side in overlapping halves.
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
10. The smoke test on the synthesized netlist takes about 35 minutes to build
    under Verilator, so it is a release target; it was last run at 1c2ffa6.
    Coverage and the four-state run were last run at b909638.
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
