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
the self-checking testbench. Figures come from the run records in `runs/`,
each of which names the commit it ran on.

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `runs/fullrun.md`, 7b44024 | met |
| Latency of a sparse partition, 200 us | worst 102.4 us (94.7 us sparse after dense, other lanes dense) | `runs/fullrun.md`, 7b44024 | met |
| Merge of a full partition, 4,300 clocks | 4,305 in the card, 4,287 in the unit testbench | `runs/fullrun.md` | missed by 5 clocks |
| Flush to merge start, 150 clocks | 162 clocks | `runs/fullrun.md` | missed |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 59.08 M records/s (96.7 %) | `runs/fullrun.md` | missed |
| Top-level tests at the pins | 19 of 19 under Verilator, t_smoke under Icarus; t_flash added and passing after the RELOAD fix | `runs/02-top-tests.md`, 24641d9 | met |
| Protocol models, no violation | both pass, both broken variants caught | `make model`, `doc/spec.rst` Protocol models | met |
| CI (`.ci/run` from a clean clone, empty HOME) | passes in 19 minutes | b2b2d04 | met |
| Planted faults caught | 3 of 3 | `runs/02-top-tests.md`, `ci/mutants.csv` | met |
| Fit on the LFE5U-85F | 73,548 of 83,640 LUTs (87 %), 187 of 208 EBR | `runs/03-first-pnr.md`, 7b44024 | met |
| Core clock 75 MHz at grade 8 | 50.15 MHz | `runs/03-first-pnr.md`, 7b44024, seed 2 | missed |
| Link clocks 125 MHz at grade 8 | 97.75 to 114.92 MHz | `runs/03-first-pnr.md` | missed |
| RGMII clocks 125 MHz at grade 8 | rx 128.80, tx 127.23 MHz | `runs/03-first-pnr.md` | met |
| Hold at grade 8 | not reported by nextpnr-ecp5 0.11 | | not checked |
| Routed bounds of the crossings | every Gray pointer within its bound | `runs/03-first-pnr.md` | met |
| Bitstream packs | ecppack on the routed configuration | `runs/03-first-pnr.md` | met |
| Line coverage 90 % | 93.5 % with t_flash | `runs/04-release-checks.md` | met |
| Four-state run, no unknown control output after reset | passes | `runs/04-release-checks.md`, b909638 | met |
| Smoke test on the synthesized netlist | passes at 1c2ffa6, not rerun since | `runs/04-release-checks.md` | open |

## Known issues

Each item is a missed target, a failing test or a part not built yet, with
its reason.

1. Timing is not closed at grade 8 (`runs/03-first-pnr.md`). The core clock
   reaches 50.15 MHz against 75 MHz: the record FIFO's block RAM is read
   without an output register and feeds, through 3.7 ns of routing, the lane
   control's header checks, the run former's write enable, the bank table
   and the credit adder in one clock. The link clocks reach 97.75 to 114.92
   MHz against 125 MHz on the framer's CRC residue and block counter and the
   aligner's attempts counter, which met 148 to 156 MHz out of context, so
   placement spread in a card 87 % full costs most of it. Registering the
   FIFO output, splitting the lane control's decision from its table updates
   and pipelining those counters come next. Only one of four seeds routed;
   the other three diverged in router2 (two without a floorplan, one with
   the loose plan), so the release rule of the committed seed and one of
   three others is not met.
2. Hold is not checked: nextpnr-ecp5 0.11 reports no hold analysis.
3. The architecture's strict lane quadrants did not get through nextpnr's
   strict legalisation in 20 minutes at 87 % fill. The first place and route
   uses a looser plan (each lane on its side, in overlapping halves).
4. Merge of a full partition takes 4,305 clocks in the card against the
   specification's 4,300. The unit testbench, which starts the merge 20
   clocks after the last priming request, measures 4,287, so the extra
   clocks are most likely the last run's priming landing inside `busy` when
   the start follows at once. The full-rate runs still pass because the
   spare before each final block (4.43 us) absorbs it.
5. Flush to merge start takes 162 clocks against 150. The run former takes 90
   clocks from its last record to `part_done` against the 60 that the budget
   gives it.
6. Equal partitions of 2,048 records do not run at full rate (59.08 M
   records/s, 96.7 %). The specification derives 2,689 records as the
   smallest equal full-rate size from the plan's overheads and replaces the
   single minimum with a condition on successive sizes; the 2,048 figure
   stays listed as missed. A credit granted from the merge's remaining count,
   or credits per part of a bank, would be the next step.
7. nextpnr 0.11 cannot place two links on one side with the plain
   ECLKSYNCB-CLKDIVF structure (its packer gives both the same divider). The
   second link of each side feeds its CLKDIVF from the bank's second
   ECLKSYNCB, placed by a BEL attribute. The skew between a bank's two
   edge-clock trees is not characterized in the open database and is
   assumed small.
8. The tap size of DELAYF (25 ps), one bit of slip per ALIGNWD pulse and the
   IDDRX1F/ODDRX1F pairing are assumed figures in the primitive models; the
   full Lattice technical note could not be read here.
9. The merge tree packs to 7,667 LUTs per lane against the architecture's
   4,200, because a TRELLIS_DPR16X4 packs as 6 LUTs and its datapath alone
   needs about 4,970; the run former to about 3,900 against the requirements'
   3,200. The card still fits at 87 %.
10. t_double_clock_stop ends in a segmentation fault of Icarus (vvp) after
    about 16 s, with the current and the earlier RTL; it passes under
    Verilator, and CI runs Icarus on t_smoke only.
11. The smoke test on the synthesized netlist takes about 35 minutes to build
    under Verilator, so it is a release target; it was last run at 1c2ffa6.
12. Full-rate traffic after a reset or a link event has not been run; the
    top-level tests use short partitions after each event. The full-length
    runs use a stand-in for the link capture and have no register traffic.
