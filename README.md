# smithville-dagg

FPGA image of a four-link distinct-aggregation card on a Lattice LFE5U-85F
(CABGA381), built with the open flow (Yosys, nextpnr-ecp5, Trellis,
Verilator, Icarus). Four storage nodes each stream 64-bit records (32-bit
group key, 32-bit signed value) over a source-synchronous LVDS link of eight
pairs and a forwarded clock at 500 Mb/s. For every partition the card sorts
the records into runs, merges the runs, drops duplicate (key, value) pairs
and returns per group the key, the distinct count and the 64-bit distinct
sum, and since the min/max change also the group's smallest and largest
distinct value, through one RGMII gigabit port, which also carries all
control.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/spec.rst` | formats, protocols, rules, derived sizes and margins, targets |
| `doc/interface.rst` | pins, I/O standards, external timing budgets, register map |
| `doc/units.rst` | module hierarchy and unit port contracts |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/clocks.rst` | clock domains, resets, crossings and their routed bounds |
| `doc/floorplan.rst` | device grid, regions and placement |
| `doc/flash_image.rst` | configuration flash layout, boot sequence and its check |
| `doc/release.rst` | what `make release` runs and how it judges misses |

## Building and testing

The test command, which `.ci/run` calls, is

    make -j4 ci

It checks the pin plan against the Trellis database and the LPF against the
documents' pin and clock tables, lints the RTL, proves lane control, the
host interface with its control buffer, the merge engine's levels 5, 4, 3
and 0, the run former, the gatherer, the status sender, the frame FIFO,
both MACs, the link framer, the link aligner, the record FIFO and the fold
equal to their forms before their latest timing changes (Yosys
`equiv_induct`), proves the fold's beat and push flags equal to the
compares and registers they replace (SymbiYosys), runs nextpnr's hold check on a probe with a planted
violation, tests `flow/pnr.sh`'s placer and router limits on a stand-in
nextpnr, runs the reference model's tests, the unit
testbenches and the short top-level tests, synthesizes the whole card, runs
the crossing check on its netlist, packs it for the LFE5U-85F, runs the
planted-fault checks, and tests the flash image check and the release
verdict on small made-up inputs. The merge tree's own proof (`make equiv-merge-tree`)
does not close and is not in CI (known issue 3). Full-size runs are separate targets, run
outside CI:

| Target | What it runs |
|---|---|
| `make model` | the two Murphi models under `formal/` (rumur) |
| `make fullrun` | full-length Verilator runs of back-to-back full partitions on four lanes |
| `make pnr` | place (HeAP, `PLACER=static` for the static placer) and route at speed grade 7 (`SEED=`, `SPEED=8` for grade 8), then ecppack |
| `make pnr-seeds` | four seeds side by side |
| `make pnr-ooc-merge` | the merge tree out of context |
| `make unit-tables` | area and out-of-context timing of every unit |
| `make hold-probe` | the hold check on a probe design with a planted crossing (also in CI) |
| `make flash-image` | the configuration flash file from the committed seed's result, and its check |
| `make io-budget` | the external timing budgets from the committed seed's routed report, failing on a negative margin |
| `make release` | CI and everything above from a clean checkout, judged against `flow/release_misses.txt` |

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

The first release is the whole card closed at speed grade 8, the second
the same card, pinout, clocks, rates and latency closed at speed grade 7.
Every unit of the main path is built at full size (four lanes,
4,096-record partitions, 64-bit records, real pins, PLL and I/O cells) and
runs end to end at the pins under the self-checking testbench.

Release 3.0 is the min/max change, closed at speed grade 7 with the same
pinout, clocks, rates and latency. Every result is now 22 bytes with the
group's signed minimum and maximum (result format 2, `doc/spec.rst`),
checked against the reference
model at the RGMII pins in every top-level test and full-length run. The
review of the change by case is in `doc/design_review.rst` (rows M1 to M5,
all in the specification text).

Three faults found by driving the card at its pins are mended at 193460d
(`doc/design_review.rst`, Faults found at the pins). Register answers and
ARP replies are built in a control buffer of their own (one DP16KD) and
each operation's bytes are read during the bus access before it, so under
the latency budget's load the port carries frames back to back: in
`f_latency_registers` (three dense lanes, three 64-read requests always in
flight) the port is idle 0.00 us beyond the inter-frame gap and the worst
sparse partition takes 142.0 us, where the RTL before measured 219.4 us.
The latency derivation now counts the frames that the transmit FIFO holds
ahead of a lane's turn and gives 150.26 us worst (`doc/spec.rst`, Latency).
The frame FIFOs clear both sides on either side's reset without the other
side's clock, so a PHY that stops RXC across a reset no longer has its
answered requests carried out again (`t_rxc_stop_reset`), and a frame cut
by a reset no longer takes the next whole frame with it (`fifo_cut_frame`).
A first block after a partition that lost its last block now starts, with
its credit judged before the lost partition's returns
(`t_lost_last_block`).

Release 3.0 is the image of d2d56d8, seed 2 (netlist MD5 42fe4b7d...,
build ID 1d18d5fd). `make release SPEED=7` on a clean clone of d2d56d8
passed in 109 minutes (11 checks pass, 3 miss as listed, 0 fail): all four
seeds converged in router2 and meet every clock, setup and hold, with the
core clock at 75.44 to 83.81 MHz and 0.004 ns of slack on the committed
seed's tightest link clock (`runs/26-heap-placement.md`). The card packs
to 68,947 LUT positions (82.4 %) and 192 of 208 block RAMs. The first table
gives its figures.

The layout of the pin-fault mends had first come out slower at grade 7
than the min/max netlist's before them. Their causes were mended at
e2b3f2a (`runs/25-grade7-closure.md`): the record FIFO's step no longer
carries the cross reset, the fold works out its group flags a stage early,
the control buffer's block RAM sits beside its logic, the transmit side has
a region beside its pins, and the core paths that the mends had lengthened
lose LUT levels, each proved equal at its ports. Router2 still did not
converge on two of four static placements there. nextpnr's HeAP placer
left e2b3f2a's netlist about 6 % less wire, and its four layouts converged
in 632 to 1,222 iterations, so `flow/pnr.sh` places with HeAP since
d2d56d8. The same commit takes LUT levels off the paths that the routed
reports named: the link aligner's tally and centring terms, the run
former's head enables and held flags, and the fold's output queue. The
layout is made by the flow from committed files alone, and the tree holds
no ECO scripts or patches. Equal 2,048-record partitions still do not run
at full rate (known issue 5).

Release 2.1 is the image of c371509, seed 2, released from 13a421c, whose
netlist is the same (MD5 f86f332a..., build ID 75727523). It reads the
configuration flash a core clock after SCK rises, boots the production
image at address 0 with the golden image behind the jump page, takes the
RGMII receive data through a fixed delay and counts an ECC error once after
a short last run, and packs to 66,667 LUT positions (79.7 %, 2,435 fewer
than release 2.0). Seeds 1, 2 (committed) and 4 meet every clock, setup and
hold, with 0.150 ns of slack on the committed seed's tightest link clock,
seed 3 misses the core clock by 0.09 ns, and all four converged in router2
in 38 to 45 minutes (`runs/22-release-2.1.md`). `make release SPEED=7` on a
clean clone of 13a421c ran in 74 minutes, reproduced every seed, and every
check passed or missed as listed, but its verdict failed because four
misses listed for release 2.0's seeds now pass and must leave the list.
7cadd19 removes them, and the same build judged with its list passes. A
clean clone of 55fddc0, with that list and the same image sources, then
ran `make release SPEED=7` in 75 minutes to a PASS verdict (10 checks pass,
4 miss as listed, 0 fail) with the same netlist and figures. The second
table gives release 2.1's figures.

Release 2.0 is the image of 4cc44a6, seed 1, released from 25cfd2d, whose
netlist is the same (MD5 b4611248..., build ID 1948bdf1). `make release
SPEED=7` on a clean clone of 25cfd2d passed in 96 minutes with three
listed misses (`runs/20-release-2.0.md`): seeds 1 (committed) and 4 meet
every clock, setup and hold, seeds 2 and 3 miss by 0.01 to 0.07 ns on link
clocks and 0.7 ns on tx_clk, equal partitions of 2,048 records do not run
at full rate, and the whole lane alone misses 100 MHz out of context. The
two seeds that meet have 0.017 and 0.004 ns of slack on their tightest
link clock (known issue 22). The third table gives release 2.0's figures.

The external timing budgets at grade 7 (`doc/interface.rst`, `make
io-budget`), worked out after that run on its committed seed, found that
release 2.0 reads the configuration flash too early: its flash read misses
by 4.95 ns at grade 7 (known issue 28), which release 2.1 corrects. `make
release` has failed on any negative budget margin since then.

Release 1.0 is the image of 6c8dbc3, seed 2, closed at speed grade 8 on
all four seeds in `make release` from a clean clone
(`runs/16-release-link-reset.md`). Its figures are in the fourth table.
Later commits have not been placed and routed at grade 8.

Each figure names the run record in `runs/` that made it, and each record
names its commit. A seed's result belongs to one netlist. The build-ID
register holds a digest of the image's sources (`flow/build_id.sh`), so
commits that differ only in documents give the same netlist.

### Release 3.0, speed grade 7

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Every clock meets at grade 7 on the committed seed and one of three others | all four seeds meet every clock, setup and hold | release run of d2d56d8, `runs/26-heap-placement.md` | met |
| Core clock 75 MHz | 83.81 MHz on the committed seed 2, 75.44 to 83.02 on seeds 1, 3 and 4 | same | met |
| Link clocks 125 MHz | 125.06 to 135.98 MHz on seed 2, 126.45 to 148.77 on the others | same | met |
| RGMII clocks 125 MHz | rx 168.66 MHz on seed 2 (138.27 to 166.47), tx 161.97 (169.64 to 180.83) | same | met |
| Hold | 0 violations on every seed | same | met |
| Router2 converges on every seed | 1,362 to 2,527 iterations (53 to 86 minutes) | same | met |
| Routed bounds of the crossings | Gray skew at most 1.32 ns on seed 2 (0.99 on the others) | `make cdc-routed` in the same run, `flow/cdc_check.py` on seeds 1, 3 and 4 | met |
| External timing budgets, no negative margin | 13 margins; every one that does not rest on the RGMII receive clock network's delay is positive (flash read 14.87 ns setup, 20.40 ns hold), and the receive window holds while that delay is 0.211 to 1.877 ns (known issue 27) | `make io-budget`, same run | met, receive window listed |
| Bitstream and flash file | every seed packed; production and golden images of seed 2, 1,781,611 bytes each | `make flash-image`, same run | built; boot untested without a board (known issue 18) |
| Latency of a sparse partition, 200 us (derived 150.3 us) | 142.0 us under three dense lanes and three 64-read requests in flight (f_latency_registers), port idle 0.00 us beyond the gap; 117.0 us at most in the other runs | `make fullrun` in the same run, `runs/fullrun.md` | met |
| Full link rate, 61.07 M records/s a lane | 61.06 to 61.08 M records/s on all four lanes, no credit wait | same | met |
| Merge of a full partition, 4,300 clocks; flush, 150 | 4,298; 147 | same | met |
| Smallest full-rate equal partition, at most 2,048 records | 96.73 to 96.75 % | same | missed (known issue 5) |
| Top-level tests at the pins | 46 of 46 | `make test-top`, same run | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states) | `make model`, same run | met |
| Line coverage 90 % | 95.7 % (2,964 of 3,098 lines) | `make coverage`, same run | met |
| Four-state run and netlist smoke test | both pass | same run | met |
| Units alone a third over their clocks | every unit on seeds 1 to 3 but the whole lane (93.71, 95.10 and 94.26 MHz, listed at 89.29) | `make unit-tables`, same run | the whole lane missed (known issue 22) |
| CI | `make ci` passes in the release run | `.ci/run` | met |
| Fit | 68,947 of 83,640 LUT positions (82.4 %), 38,151 FF, 192 of 208 EBR | release run of d2d56d8 | met |

### Release 2.1, speed grade 7

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Every clock meets at grade 7 on the committed seed and one of three others | seeds 1, 2 (committed) and 4 meet every clock, setup and hold; seed 3 misses the core clock at 74.50 MHz | seeds of c371509's netlist, `runs/22-release-2.1.md` | met |
| Core clock 75 MHz | 80.76 MHz on the committed seed; 79.40, 74.50 and 77.32 on seeds 1, 3 and 4 | `runs/22-release-2.1.md` | met on three seeds of four |
| Link clocks 125 MHz | 127.39 to 137.65 MHz on the committed seed; 125.20 to 145.62 on seeds 1, 3 and 4 | `runs/22-release-2.1.md` | met on every seed |
| RGMII clocks 125 MHz | rx 156.79 to 176.65 MHz, tx 129.82 to 161.60 on every seed | `runs/22-release-2.1.md` | met |
| Hold | 0 violations on every seed (nextpnr after routing, global clocks ideal) | `runs/22-release-2.1.md` | met |
| Router2 converges on every seed | 874 to 1,069 iterations, 38 to 45 minutes | `runs/22-release-2.1.md` | met |
| Routed bounds of the crossings | Gray pointer skew at most 1.08 ns against 8 or 13.3 ns on the committed seed, at most 0.85 ns on seed 4 | `doc/clocks.rst`, `runs/22-release-2.1.md` | met |
| External timing budgets, no negative margin | 13 margins at grade 7, none negative: flash read 10.91 ns setup and 22.35 ns hold, flash write 18.49 ns, link inputs 0.765 ns a side, status outputs 6.58 ns, RGMII transmit 0.49 ns; RGMII receive holds while the clock network's delay d lies between 0.211 and 1.877 ns | `make io-budget` on the committed seed, `doc/interface.rst` | met; receive window listed (known issue 27) |
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `make fullrun` on c371509's netlist | met |
| Latency of a sparse partition, 200 us | worst 109.4 us | `make fullrun` | met |
| Merge of a full partition, 4,300 clocks | 4,298 | `make fullrun` | met |
| Flush to merge start, 150 clocks | 147 clocks at most (148 in f_latency) | `make fullrun` | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 96.73 to 96.75 % | `make fullrun` | missed (known issue 5) |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | first good result 193.8 to 210.1 us after the event | `make fullrun` | met |
| Top-level tests at the pins | 36 of 36 (the new `t_ecc_short_runs` among them) | `make test-top` | met |
| CI and unit tests | `.ci/run` on a clean clone of 5524ba3 with an empty HOME passes in 1,292 s beside the release run, apt and pip steps included; 12 of 12 unit folders, 5 of 5 planted faults caught | `.ci/run`, `make ci` | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states) | `make model` | met |
| Line coverage 90 % | 95.4 % (2,902 of 3,042 lines) | `make coverage` | met |
| Four-state run, no unknown control output after reset | passes, planted unknowns caught | `make four-state` | met |
| Smoke test on the synthesized netlist | passes | `make netlist-smoke` | met |
| Every unit alone a third above its clock | every unit on each of three seeds (worst: merge tree 102.16, run former 104.48, run buffer 107.17 MHz against 100; link receiver 174.22 against 167); the whole lane 89.29 to 100.33 against 100 | `make unit-tables` | met alone; the whole lane missed (known issue 22) |
| Fit on the LFE5U-85F | 66,667 of 83,640 LUT positions (79.7 %), 35,747 FF, 2,099 distributed RAM write ports, 183 of 208 EBR | `runs/22-release-2.1.md` | met |
| Area, about 54,000 LUT positions | 66,667 (69,102 at release 2.0); P1 to P5, P7 and P8 of the study built | `runs/21-area-flow.md`, `runs/22-release-2.1.md` | missed (known issue 3) |
| Block RAM within 208 with min/max | 183 in use; budget 186 (194 with min/max) | `doc/spec.rst` | met |
| Pin and bank plan as release 1.0 | `constr/` unchanged since 6c8dbc3; `make pins` and `make lpf-check` pass | `make ci` | met |
| Boot order and flash file | production image at 0, golden at 0x200000 behind the jump page at 0x3FFF00, both 1,734,312 bytes compressed, image marker 0 and 1; the check passes | `make flash-image` on the committed seed, `doc/flash_image.rst` | built; boot untested without a board (known issue 18) |

### Release 2.0, speed grade 7

| Target (from `doc/spec.rst`) | Figure | Source | State |
|---|---|---|---|
| Every clock meets at grade 7 on the committed seed and one of three others | seeds 1 (committed) and 4 meet every clock, setup and hold; seeds 2 and 3 miss | release run of 25cfd2d, `runs/20-release-2.0.md` | met, with 0.017 and 0.004 ns of slack |
| Core clock 75 MHz | 80.86 MHz on the committed seed; 76.02, 76.65 and 77.80 on seeds 2, 3 and 4 (release 1.0's netlist at grade 7: 66.34 to 72.57) | release run of 25cfd2d, `runs/17-grade7-baseline.md` | met on every seed |
| Link clocks 125 MHz | 125.27 to 147.25 MHz on the committed seed, 125.06 to 134.32 on seed 4; 124.78 on lane 0 of seed 2, 124.08 and 124.24 on lanes 1 and 3 of seed 3 | release run of 25cfd2d | met on seeds 1 and 4 |
| RGMII clocks 125 MHz | rx 158.00 to 165.95 MHz on every seed, tx 136.61 to 152.14 on seeds 1, 2 and 4, tx 119.45 on seed 3 | release run of 25cfd2d | met on seeds 1, 2 and 4 |
| Hold | 0 violations on every seed (nextpnr after routing, global clocks ideal) | release run of 25cfd2d | met |
| Routed bounds of the crossings | Gray pointer skew at most 0.90 ns against 8 or 13.3 ns on the committed seed | release run of 25cfd2d, `doc/clocks.rst` | met |
| External timing budgets | link inputs 0.765 ns each side after training, status outputs 6.58 ns, RGMII transmit 0.49 ns, flash write 19.3 ns; flash read -4.95 ns; RGMII receive hold 1.202 ns less an unknown clock-network delay | `make io-budget` on the committed seed of 25cfd2d, `doc/interface.rst` | flash read missed (known issue 28), RGMII receive open (known issue 27) |
| Full link rate, 61.07 M records/s a lane, full partitions | 61.06 to 61.08 M records/s on all four lanes, no credit wait | `make fullrun` in the release run of 25cfd2d | met |
| Latency of a sparse partition, 200 us | worst 109.4 us | release run of 25cfd2d | met |
| Merge of a full partition, 4,300 clocks | 4,298 | release run of 25cfd2d | met |
| Flush to merge start, 150 clocks | 147 clocks at most (148 in f_latency) | release run of 25cfd2d | met |
| Smallest full-rate equal partition, at most 2,048 records | 2,689 derived; 2,048 runs at 96.73 to 96.75 % | release run of 25cfd2d | missed (known issue 5) |
| A failing link does not stall the other lanes, resynchronizes and reports every drop | clock stop, sender reboot and CRC burst with three lanes at full rate and register polling; first good result 193.8 to 210.1 us after the event | release run of 25cfd2d | met |
| Top-level tests at the pins | 35 of 35 (Verilator on every test, Icarus on tb_models, tb_loopback, t_smoke and t_registers) | `make test-top` in the release run of 25cfd2d | met |
| CI and unit tests | `make ci` passes in the release run; `.ci/run` on clean clones with an empty HOME passes at 25cfd2d in 791 s and at fb7cdb9 in 943 s, beside release runs | release run of 25cfd2d | met |
| Protocol models, no violation | both pass (2,425,367 and 2,276,882 states) | `make model` in the release run of 25cfd2d | met |
| Line coverage 90 % | 95.2 % | `make coverage` in the release run of 25cfd2d | met |
| Four-state run, no unknown control output after reset | passes with one partition a lane to its datagram, both planted unknowns caught | `make four-state` in the release run of 25cfd2d | met |
| Smoke test on the synthesized netlist | passes | `make netlist-smoke` in the release run of 25cfd2d | met |
| Every unit alone a third above its clock | every unit on each of three seeds (worst: run buffer 101.12, merge tree 101.69 MHz against 100; link receiver 172.32, MAC tx 184.40 against 167); the whole lane 91.70 to 98.37 against 100 | `make unit-tables` in the release run of 25cfd2d, `runs/19-unit-tables-grade7.md` | met alone; the whole lane missed (known issue 22) |
| Fit on the LFE5U-85F | 69,102 of 83,640 LUT positions (82.6 %), 36,591 FF, 2,103 distributed RAM write ports, 183 of 208 EBR | release run of 25cfd2d | met |
| Area, about 54,000 LUT positions | 69,102 (70,722 at release 1.0); P1, P2 and P4 of the study built | `runs/17-area-study.md` | missed (known issue 3) |
| Block RAM within 208 with min/max | 183 in use; budget 186 (194 with min/max) | `doc/spec.rst` | met |
| Pin and bank plan as release 1.0 | `constr/` unchanged since 6c8dbc3; `make pins` and `make lpf-check` pass | release run of 25cfd2d | met |
| Bitstream and flash file | ecppack on seeds 1 and 4; `make flash-image` builds the 4 MB file (both images 1,757,680 bytes, jump page) and its check passes | release run of 25cfd2d, `doc/flash_image.rst` | built; power-up loads the fallback (known issue 18), boot untested without a board |

### Release 1.0, speed grade 8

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
   Closure at grade 8 is shown for 6c8dbc3 only. The commits since then
   (the grade 7 work) have been placed and routed at grade 7 only.
2. The core reset's copies for each lane and engine 4's read-address copies
   (cc192bc) took the two long nets named at 6c8dbc3 off the core paths,
   but the core paths at grade 7 are still mostly routing: 10.9 to 16.3 ns
   of 13.7 to 17.4, with single nets of 7 to 10 ns across a few columns in
   the congested merge trees (`runs/18-grade7-attempts.md`). On seed 2 of
   5aaefef the host's copy of the core reset took 10.18 ns to reach the
   host. The host now has a reset tree of five kept flops (eec0016), yet on
   seed 1 of f8c55c6 one of them, `reset_interface`, started the core
   clock's worst path: it clears the receive FIFO's read side, whose
   `rd_valid` holds `!rd_clear` in logic, and so reaches the enables of the
   host interface's header registers, which the placer stretched along the
   top edge between the RGMII receive and transmit cells (x 48 to 92).
   Taking the host interface's own reset out of those enables was tried
   and dropped, because synthesis had already removed it there.
3. Area. The card packs to 68,947 LUT positions at d2d56d8, 68,667 at
   e2b3f2a, 68,468 at 193460d, 67,827 with min/max at 0cee6f3 and 66,667 at c371509 (69,102 at
   release 2.0, 70,722 at release 1.0) against the specification's estimate
   of about 54,000 and the customer's 44,800. The study at 6c8dbc3
   (`runs/17-area-study.md`) placed every position and derived eleven
   restructurings, and the review traced each by case before any was built
   (`doc/design_review.rst`). P1 to P5, P7 (lane control excepted) and P8
   are built. P6, held heads at engine 0 (848 positions), was built and
   passed its engine and lockstep tests, but the merge tree alone fell to
   94.75 to 100.65 MHz at grade 7, so it was not taken. The largest items
   left (P9, P11) need the changes named by the review. The merge tree's
   equivalence proof against the form before the held heads does not close
   (`make equiv-merge-tree`), so it is not in CI; the lockstep testbench
   compares the tree with that form instead, by the ordered stream of
   records, end beats and ECC flags (1,952,821 beats equal in the short
   run, 16,478,689 in the long one).
4. Placement and routing near the device's fill. The card is placed with
   nextpnr's HeAP placer (`flow/pnr.sh`). At 82.4 % of the LUT positions
   (d2d56d8) router2 converged on every seed after 1,362 to 2,527
   iterations (53 to 86 minutes), more than on HeAP's layouts of e2b3f2a
   (632 to 1,222), so a later netlist can still leave a seed unconverged.
   With the static placer, e2b3f2a (82.1 %) left two of four seeds
   unconverged after 2 hours 20 minutes, with hundreds of overused wires
   swinging up and down, although every static seed of c371509 (79.7 %)
   converged in 874 to 1,069 iterations (`runs/26-heap-placement.md`,
   `runs/25-grade7-closure.md`). Above about 87 % the static placer does
   not leave strict legalisation (`runs/14-pnr-legalisation.md`).
   `flow/pnr.sh` stops a seed whose router has not begun 45 minutes after
   its start, or whose router2 loop has run 3 hours (`ROUTE_LIMIT`), and
   with the static placer one that stays in strict legalisation for 40
   minutes, and marks it stalled or unrouted. The area of item 3 is what
   sets this margin.
5. Equal partitions of 2,048 records do not run at full rate on main
   (59.08 M records/s, 96.73 to 96.75 % at 3cdc643, `runs/fullrun.md`).
   The specification derives 2,689 records as the smallest equal
   full-rate size with the present overheads. The inner queues primed
   ahead (P9 without level 5 in block RAM) cut a primed merge to n + 30
   clocks and the fixed overhead from 542 to 367.5 clocks. They were built
   on a branch that is not in this repository, where `f_minimum_2048` and
   `f_rate` passed at 100.00 % on all four lanes (merge 2,078 and 4,126
   clocks) and a new Murphi model of the priming passed (1,089,332
   states); the review rows in `doc/design_review.rst` (Inner queues primed
   ahead) are what remains of them. They were not merged, because the review by case found a drop
   during the former's flush that corrupts the next merge (Q1), RTL that
   Icarus cannot elaborate (Q2), merges of up to n + 87 for short final
   runs (Q3) and 1,325 LUT positions a lane more with a LUT level added to
   the leaf engine's loop (Q8); the merge tree alone met 100 MHz at grade 7
   on two seeds of five (103.68 and 109.65 MHz), the others not placing;
   and `t_resets` fails there, since a results frame is then on the wire
   when the test resets the transmit side. A credit from the merge's
   remaining count was weighed and not chosen: to save the 154 clocks it
   must be granted about 100 records before the merge ends, and a dense
   partition's last 100 records can make two more datagrams, which breaks
   the one-earlier-datagram rule that the latency budget rests on.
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
12. Found while writing the interface document and not changed: a core
    reset also resets the PHY, and a transmit reset loses the register
    answers already taken from the control buffer as well as result
    frames, although their operations were carried out. The flash time-out, the cut request and the
    counters' read and restart are built (1a8439f, 4aaa757). The flash
    limits (5 ms program, 3 s erase) are assumed, since the flash part is
    not named, and the cut check relies on the receive FIFO delivering a
    committed frame without gaps.
13. The full-length runs drive `card_core` through a stand-in for the link
    capture and alignment. Only `f_clock_stop_pins` runs the real capture,
    for 20 partitions a lane, as long as the simulator allows.
14. CI's wall time depends on the machine's load. It took 14.4 minutes at
    c563173 on an idle machine and 15.3 minutes at 54784e7 beside a release
    run (`runs/16-release-link-reset.md`), but
    23.3 minutes at c4370ca and 3ec73bf and 28.4 minutes at 6d045bb beside
    place-and-route runs, over the 20 aimed at. `.ci/run` took 1,166 s at
    0cee6f3 and 1,134 s at a5682f6, which adds two top-level tests of about
    35 and 25 s and four host unit tests.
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
18. The boot order follows the ECP5's dual boot as far as it could be read
    here: Lattice's technical note on the dual and multiple boot feature of
    the LatticeECP3, ECP2/M and ECP5 families (Introduction only) and
    Trellis's ecpmulti. Power-up and every RELOAD read the production image
    at address 0, and the golden image at 0x200000 is reached through the
    jump page at 0x3FFF00 (`doc/flash_image.rst`). Which faults make the
    device fall back (CRC error, no preamble, time-out) was not found
    documented. None of the boot sequence is tested without a board:
    power-up, RELOAD, the fallback on a bad or erased production image,
    where the jump page is read on a 4 MB part, and the image marker
    (STATUS bit 12) taking its configuration value. The installed ecpmulti
    crashes when given a golden image alone, so the flash image is laid out
    by `flow/flash_image.py`.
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
    (`runs/13-pnr-entry-flags.md`). On a static layout of e2b3f2a, over
    half of the 173 wires still overused after 534 iterations lay around
    the device's centre, where the four lanes' loose regions overlap
    (`runs/26-heap-placement.md`). The area restructuring of item 3 is
    also the way to a shorter route.
21. Out of context the static placer's solve holds some block RAMs
    overlapping without end on some netlists: 8 of the whole lane's 44
    (18.2 %) on seeds 1 and 2 of 6c8dbc3 at grade 7, the run buffer alone
    at 9b8df27, and in the whole card 40 of 187 (21.4 %) on two seeds of
    9b8df27 and 32 or 48 of 183 on three seeds of 51cb140
    (`runs/18-grade7-attempts.md`). In the card it comes from the lane
    regions' constraint on the block RAMs: without it the solve converges
    on every stalled seed, and with every block RAM bound to the site of a
    converged placement (`flow/ram_sites.csv`, the default since f8c55c6)
    every seed reaches the legaliser in about 595 steps
    (`runs/19-grade7-ram-sites.md`). How the solver holds them was not
    found. The sites must be written again (`flow/ram_sites.py` from a
    routed placement, or `flow/ram_quadrants.py` for new blocks) when the
    block RAMs of the netlist change, or the placement stops. The min/max
    change's eight new blocks were given sites by `flow/ram_quadrants.py`
    with eleven blocks named by hand, after the rule of one quadrant a
    lane left router2 unconverged (`runs/23-minmax-grade7.md`).
    `flow/unit_tables.py` still places the whole lane and the run buffer
    alone with the analytic placer.
22. The whole lane alone misses its 100 MHz target out of context at grade
    7: 93.71, 95.10 and 94.26 MHz at d2d56d8 (`make unit-tables`, listed
    at 89.29 in `flow/release_misses.txt`), on merge tree and lane control
    paths that the card meets at 75 MHz. The card's own margins at grade 7
    are small. Every link clock's worst path of release 3.0 ends on the
    aligner's `run_centre` flop (7.24 to 8.00 ns, 0.004 ns of slack on lane
    1 of the committed seed), whose 7-bit subtracter the flow builds as a
    ripple of six LUTs because it maps adders of 8 bits or fewer to LUTs
    (`flow/synth.tcl`). Seed 3's core clock has 0.08 ns (75.44 MHz). Any
    netlist change gives a new placement, so a later change must be placed
    and routed on four seeds again (`runs/26-heap-placement.md`).
23. The ECC counters' rule that a corrupted word is counted once rests on
    the former writing every partition upwards from word 0, since the run
    buffer clears the flags of a read above a bank's last write. The rule
    was broken before c371509: the priming of a short last run read one
    word past the run's end and counted an earlier partition's error
    again. `t_ecc_short_runs` (partitions of 1 to 199 records) shows the
    fault on the previous run buffer and passes now; a partition whose
    priming reads more than one word past its end was not found and not
    tested.
24. The review's condition for P2 is not met at the top level:
    `t_result_enable_pause` holds at most one descriptor a lane, because
    lane control stops the credits, so the 17-descriptor case is reached
    only by the framer's unit test.
25. The equivalence proofs of the frame FIFO, the MACs, the link framer and
    the aligner take every clock as one. The frame FIFO's two clocks are
    covered by the lockstep test in `tb/unit/host`; the link unit tests
    never fill the record FIFO, so the framer's `pending_any` for a CRC-bad
    event is covered only by the proof. The record FIFO's proof takes its
    two clocks as one as well. Before 98da34b `formal/module_equiv.sh`
    flattened a submodule at its default parameters, so a ten-bit
    `sync_bits` was proven as one bit; the link framer's and the aligner's
    proofs pass again with the submodules sized by their instances. The
    result framer cannot be proven by the script, because its `memory`
    step folds the registered queue reads into the memories under
    generated names (it proves with `memory -nordff`, which the script does
    not use).
26. The DP16KD model's output register (OUTREG, used by the transmit FIFO)
    follows the primitive's documented ports as read here (load under OCE,
    clear by RST); it has not been compared with the vendor's simulation
    model, which is not available here.
27. The RGMII receive budget at the pins depends on the delay d of the
    clock network from RXC's input cell to the IDDRX1F cells, which is in
    neither the Trellis timing database nor nextpnr's report. With the PHY
    delaying its clock (RGMII v2.0's 1.2 ns either side) and 39 taps of
    DELAYG on the data and control lines, setup and hold both hold while d
    lies between 0.211 and 1.877 ns at grade 7 (`doc/interface.rst`, RGMII
    receive; `make io-budget` prints the window of each arrangement).
    Without the delay the window was 0 to 0.902 ns. The tap size (item 8),
    a zero delay of the delay cell at zero taps, the board skew and the
    PHY's figures are assumed.
28. Release 2.0 samples the flash's MISO 26.7 ns after SCK's falling edge,
    and at grade 7 its routes leave that read 4.95 ns short with the
    assumed USRMCLK, board and flash figures (`make io-budget` on the
    committed seed of 25cfd2d), so on a board its page reads and busy polls
    can take the previous bit. Release 2.1 samples a core clock later and
    keeps 10.91 ns of setup and 22.35 ns of hold on its committed seed. The
    USRMCLK delay and the flash's figures are assumed, since the database
    does not give the first and the flash part is not named.
29. The frame FIFOs' clears come from asynchronous presets, so a clear can
    rise out of step with its side's clock and then act as a synchronous
    clear. The write side's discard flag and the read side's closing flag
    are taken from the frame-open and delivering flops in the edge that
    clears those, so a clear that reaches them on different sides of an
    edge can lose a cut frame's end (`doc/design_review.rst`, X6). A
    zero-delay simulation cannot show it, and it is not changed. A frame
    FIFO's write side now takes writes up to 3 clocks of the other side
    and 4 of its own after its reset, so the receive FIFO can drop a frame
    whose preamble starts as its reset ends; `reset_n` resets the PHY as
    well, so the card does not see that case.
30. The latency derivation's worst column (the lane's earlier datagram just
    missing its turn, 150.26 us) is not reached by any run:
    `f_latency_registers` pushes the earlier datagram before the last
    record, and its worst, 142.0 us, comes from the merge ending one clock
    after the lane's turn. Both full-length latency runs measure from the
    final block's CRC word at `card_core`'s input to the end of TX_EN at
    the GMII side, which differs from the pins by well under 0.1 us.
31. Found while mending lane control and not changed: the credits still
    owed are capped at 2, which a drop, a refund and skipped numbers in one
    clock could exceed, but only from a sender that breaks the credit rule;
    and a first header that skips a number after a partition cut short can
    never have its credit, so that case always ends in training. The
    completion times of back-to-back tiny partitions in `doc/spec.rst`
    (Limits) are bounds; how much faster the card completes them was not
    measured here.
