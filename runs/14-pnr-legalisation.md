# Seeds of 4aa9aca, retimings of five units, and the static placer's legalisation limit

Every netlist was built with `make synth` and placed with `flow/pnr.sh` (grade 8, the loose
floorplan, the static placer, router2 with `--router2-alt-weights`) in a clean clone of its
commit, side by side with the tests and with each other, at a load of 9 to 15 on 15 cores.

## Late register inputs of the last routed seed

The one routed seed of 16b842e (`13-pnr-entry-flags.md`) was read again with the new
`flow/late_endpoints.py`, which lists a clock's register and RAM inputs by arrival from
nextpnr's detailed net timings. After the entry's load enable (13.95 ns, changed since), the
core clock's next inputs were spread over five units:

    arrival ns inputs  register (port)
         12.55     12  core.lanes[*].lane.control.bank_state[]_TRELLIS_FF_Q (DI)
         12.53    166  core.lanes[*].lane.tree.queues5.parity.banks[].lutram.memory (WD)
         12.00      2  core.lanes[*].lane.tree.engine4.selects[].carry_TRELLIS_FF_Q (DI)
         11.89     15  core.lanes[*].lane.control.drops_first_TRELLIS_FF_Q (LSR)
         11.82      7  core.host.gather.out_length_TRELLIS_FF_Q (DI)
         11.56      3  core.lanes[*].lane.former.merges[].merge.read_b_TRELLIS_FF_Q (CE)
    61 registers with an input later than 10.5 ns, of 119742 inputs on core_clk

So the next clock of margin needs every one of lane control, the merge engines, the run former,
the gatherer and the status sender shortened, not one path.

## Retimings, each proven equal at its ports

Each unit was timed alone at 135 MHz (`flow/ooc.sh`, seeds 1 and 2) before and after, and each
change is proven equal to the module before it with Yosys `equiv_induct`, with a planted fault
seen to fail. Like the earlier proofs, these show that the two forms cannot part once they
agree for three clocks, not that they agree out of reset, which the tests cover.

| Unit | Commit | Alone before, MHz | Alone after, MHz | Proof | LUT positions in the card |
|---|---|---|---|---|---|
| Lane control | 941c0dc | 121.58, 118.71 | 140.49, 148.30 | `make equiv-lane-ctrl`, 1,686 cells | +474 |
| Merge engine, written words in slices | 3c36cbc | 124.61, 129.95 (whole tree) | 126.45, 128.95 | 12,062 cells over every level | +436 |
| Run former | 56037d8 | 119.98, 124.56 | 122.94, 128.47 | 19,046 cells | about +390 |
| Gatherer | 1c965b5 | 125.79, 136.91 | 207.81, 200.40 | `make equiv-gatherer`, 1,265 cells | +155 with the status sender |
| Status sender | 1c965b5 | 121.77, 114.50 | 213.13, 228.73 | `make equiv-status-tx`, 58 cells | (above) |

The card's LUT positions per change come from the netlists below. At f2e699c, which holds all
five, the unit tests, the top-level suite (31 of 31), the four-state run and `make fullrun` pass
with the figures of `fullrun.md`, unchanged.

## The static placer stops in strict legalisation above about 87 %

No seed of f2e699c left the static placer's strict legalisation, where the seeds of 4aa9aca
take a few minutes (seed 5 went from its start to annealing in 13 minutes). Each retiming was
then placed alone on 4aa9aca:

| Netlist | TRELLIS_COMB | Strict legalisation |
|---|---|---|
| 4aa9aca | 72,364 (86.5 %) | seeds 1, 2, 3 and 5 through, seed 4 not through after 31 min; seed 1 placed again gave the same wire length |
| 4aa9aca with the gatherer and status sender | 72,519 (86.7 %) | seed 1 through |
| 4aa9aca with the merge engine's slices | 72,800 (87.0 %) | seed 1 not through after 67 min, seed 2 after 22 min |
| 4aa9aca with lane control | 72,838 (87.1 %) | seed 1 not through after 26 min |
| f2e699c without the merge engine's slices | 73,386 (87.7 %) | seed 1 not through after 67 min, seed 2 after 22 min |
| f2e699c | 73,710 (88.1 %) | seeds 1 to 4 not through after 40 to 81 min; seed 1 without floorplan regions not through after 51 min, with block RAMs only after 10 min |
| 2096bfb (f2e699c less the merge engine's and run former's retimings, with the plain address select) | 72,540 (86.7 %) | seeds 1, 2 and 3 not through after 12 min |
| 3ec73bf (2096bfb less lane control's retiming) | 71,998 (86.1 %) | seeds 2 and 3 through; seed 1's solve held the block RAM overlap at 17.1 % for 3,000 iterations and never reached legalisation |

The static placer's source (`common/place/placer_static.cc` as stored in the code search, not
matched to 0.11.1) places each cell in a loop that draws random sites with a growing radius
and has no limit of its own; only the count of cells handled is limited. So a cell for which no
legal site can be found at this fill keeps the placer in that loop without an error. The
analytic placer (`PLACER=heap`) legalised f2e699c on seed 1, so the netlist itself can be
placed. Its annealing refinement had not finished 43 minutes later, when it was stopped for
machine time, so it was not routed.

The retimings of the merge engine and the run former were therefore taken out again at
2096bfb, which keeps lane control's, the gatherer's and the status sender's. To pay for lane
control, 2096bfb builds the inner merge levels' read address select as plain logic, which only
the leaf level needs in LUT4 and PFUMX cells (README known issue 17), proven equal by
`make equiv-merge-engine` (17,340 cells through the ECP5 cell models, a swapped pair caught).

## Seeds of 4aa9aca

4aa9aca carries 1c6cfa7, 5dbf63a and 6d045bb, none of which had been routed in the card. It packs
to 72,364 COMB, 37,871 FF, 2,439 RAMW and 187 of 208 DP16KD.

| Seed | Core after placement | Router2 | Core | Links 0 to 3 | rx | tx | Hold |
|---|---|---|---|---|---|---|---|
| 1 | 74.64 | not converged: 3,180 iterations at landing, 335 to 458 wires overused over the last 1,200 | | | | | |
| 2 | 63.45 | 2,277 iterations, 3 h 24 min in router2 | 65.72 | 131.70, 130.07, 152.46, 127.29 | 127.53 | 130.86 | 0 |
| 3 | 80.61 | not converged: 2,433 iterations at landing, 278 to 1,215 wires overused over the last 900 | | | | | |
| 4 | stopped in strict legalisation after 31 min | | | | | | |
| 5 | 78.65 | 2,637 iterations, 2 h 44 min in router2 | **79.37** | 148.39, 164.64, 130.09, 143.49 | **120.63** | 148.94 | 0 |

Clock figures are in MHz against 75 for the core and 125 for the rest. On both routed seeds the
crossing check passes on the routed report (Gray pointers' skew at most 0.98 ns on seed 5 and
0.87 ns on seed 2), and ecppack packs the configuration by hand, since `flow/pnr.sh` stops on the
missed clock. The picture is seed 5's placement.

Seed 5 misses only the RGMII receive clock, inside the receive FIFO:

    Critical path posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN -> posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN:
      27 steps, 8.29 ns, core.host.receive_fifo.rd_pointer_gray_seen_TRELLIS_FF_Q_11 -> core.host.receive_fifo.rd_pointer_seen_TRELLIS_FF_Q

`pointer_from_gray` in `rtl/host/frame_fifo.v` is written as a chain, each bit the XOR of the
bit above and its Gray bit, and synthesis keeps it as twelve LUT levels because every
intermediate is also a result. Each bit taken from the Gray bits above it directly would be two
or three levels. The next receive-clock input arrives at 6.89 ns. On the core clock seed 5 has
0.73 ns of its 13.33 ns left:

    arrival ns inputs  register (port)
         12.60      7  core.host.gather.out_length_TRELLIS_FF_Q (DI)
         12.46      1  core.lanes[*].lane.former.merges[].merge.memory_b.0.27_DO_TRELLIS_FF_Q_DI_TRELLIS_FF_DI (DI)
         12.39      1  core.lanes[*].lane.control.same_part_TRELLIS_FF_Q (DI)
         12.13     21  core.lanes[*].lane.control.block_left_TRELLIS_FF_Q (CE)

The gatherer's length is the path that 1c965b5 takes off, and it is kept at 3ec73bf. Seed 2's
core clock ends in lane 3's run former, from the third merge stage's output through the fourth
stage's compare into its head registers' enables (15.22 ns, 3.07 ns of logic and 12.14 ns of
routing, one net 5.43 ns across 21 columns): the former's cells were spread over the region, the
case that the run former's retiming of 56037d8 shortened and that had to come out again.

## The current commit

3ec73bf keeps the gatherer's and status sender's retimings and the plain address select, and
packs to 71,998 COMB, 37,876 FF and the same RAMs. Seeds 2 and 3 placed, with the core clock at
77.46 and 74.59 MHz after placement, and were routing at landing. Seed 1 stopped in the other
known way (`13-pnr-entry-flags.md`): the static solve holds the block RAM overlap above the
15 % at which it legalises them. The committed seed in the Makefile is therefore 2. At 3ec73bf
the unit tests, the top-level suite (31 of 31), the four-state run and CI from a clean clone
with an empty HOME (23.3 minutes) pass, and `make fullrun` gives every figure of f2e699c again, with f_minimum_2048 failing as listed.

## Not run or not checked

The retimings of f2e699c were not placed in the card by the static placer and not routed. The
fill at which the legaliser stops was bracketed by the netlists above, not found in the
placer with a debugger. No seed of 3ec73bf was routed, and the smoke test on its netlist and
coverage were not run.
