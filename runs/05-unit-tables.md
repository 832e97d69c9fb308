# Area and out-of-context timing by unit

Run: `flow/unit_tables.py --build out --jobs 3 out/tables.md` in a clean clone of commit 8b0a541
(`make unit-tables` runs the same). It took 46 minutes with three tool runs at a time, on a
machine busy with four place-and-route runs, and exited with 1 because one seed of the whole lane
did not place (below). An earlier run at b3156f5 with uncommitted changes gave the "before"
figures of the lane's units further down.

The script copies `rtl/`, `flow/ooc/` and `constr/` into its build folder first, and every unit
is built from that copy. Each unit is read with `read_verilog -DSYNTHESIS` and synthesized with
`synth_ecp5 -nowidelut`, as `flow/synth.tcl` does for the card. It is then packed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only` and placed and
routed out of context on seeds 1 to 3. Each clock is constrained through a pre-pack script at a
third above its card clock, so 100 MHz for the core and 167 MHz for the link and RGMII domains.
Three units need special handling:

- The link receiver is `flow/ooc/link_receiver_ooc_top.v`, which holds `link_align`,
  `link_framer` and `record_fifo`. The capture cells of `link_capture` must sit on pins, so
  they cannot be packed out of context. They hold no LUTs or flops.
- The MAC, UDP and register bus row is `host_top` with the `gather` and `flash` instances cut
  out in Yosys. The nets they drove become inputs and the nets they read become outputs.
- `card_top` is packed with `constr/card.lpf` and without `--out-of-context`, because its I/O
  cells need pins. Neither it nor `card_core` is placed here. The whole card is placed with
  `flow/pnr.sh` (`03-first-pnr.md`).

## Area

COMB is the packed TRELLIS_COMB count. Logic, carry and LUT RAM give the LUT positions before
packing, with two per CCU2C and six per TRELLIS_DPR16X4 (four RAM and two RAMW). The rest of
COMB is feed-through LUTs added by the packer. The budget is the customer's unit estimate in the
Requirements, unit table, and the lane's budget adds the lines of the run former, run buffer,
merge and fold. Spec EBR is the specification's block RAM count (Targets). The specification's
46 EBR a lane include the record FIFO, which sits outside `lane`, so the lane row shows 44.

| Unit | COMB | Logic | Carry | LUT RAM | FF | RAMW | DP16KD | Budget LUTs | Budget RAMs | Over by a fifth | Spec EBR |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|---:|
| Link receiver (align, framer, record FIFO) | 1,307 | 1,081 | 148 | 0 | 1,319 | 0 | 2 | 1,400 | 1 | RAMs 2.00x | 2 |
| Run former | 4,097 | 2,065 | 926 | 960 | 1,644 | 160 | 0 | 3,200 | 1 | LUTs 1.28x |  |
| Run buffer with SECDED | 1,291 | 1,289 | 0 | 0 | 566 | 0 | 32 | 1,300 | 32 | no | 32 |
| Merge tree | 7,531 | 3,137 | 1,780 | 2,388 | 2,905 | 398 | 8 | 3,000 | 1 | LUTs 2.51x, RAMs 8.00x | 8 |
| Fold | 830 | 726 | 86 | 0 | 478 | 0 | 0 | 900 | 1 | no |  |
| Lane control | 1,504 | 852 | 538 | 0 | 841 | 0 | 0 |  |  |  |  |
| Result framer | 846 | 486 | 110 | 192 | 638 | 32 | 4 |  |  |  | 4 |
| Status word | 139 | 138 | 0 | 0 | 42 | 0 | 0 |  |  |  |  |
| Whole lane | 15,927 | 8,393 | 3,440 | 3,540 | 7,059 | 590 | 44 | 8,400 | 35 | LUTs 1.90x, RAMs 1.26x | 44 |
| Gatherer | 891 | 845 | 32 | 0 | 299 | 0 | 0 |  |  |  |  |
| MAC, UDP and register bus (host_top less gatherer and flash) | 2,720 | 2,004 | 496 | 42 | 1,749 | 7 | 3 | 2,600 | 3 | no |  |
| Flash | 1,181 | 735 | 48 | 384 | 346 | 64 | 0 |  |  |  |  |
| card_core | 71,338 | 39,470 | 14,686 | 14,586 | 32,979 | 2,431 | 187 |  |  |  |  |
| card_top | 73,465 | 41,190 | 14,954 | 14,586 | 35,978 | 2,431 | 187 | 44,800 | 150 | LUTs 1.64x, RAMs 1.25x | 190 |
| Gatherer and four result framers (sum) | 4,275 | 2,789 | 472 | 768 | 2,851 | 128 | 16 | 1,800 | 2 | LUTs 2.38x, RAMs 8.00x |  |
| Flash and four status words (sum) | 1,737 | 1,287 | 48 | 384 | 514 | 64 | 0 | 1,200 | 1 | LUTs 1.45x |  |

The units over their budget by more than a fifth are these:

- Link receiver, RAMs. The record FIFO holds 512 entries of 72 bits, and a DP16KD is at most
  36 bits wide at that depth, so it takes two.
- Run former, LUTs. It sorts groups of 4 and merges them through four streaming merge stages
  into runs of 64, so that its flush fits (`doc/design_review.rst`). Each stage compares two
  65-bit heads side by side (the 463 CCU2C give 926 positions), and the stages' queues are in
  distributed RAM, 160 TRELLIS_DPR16X4 or 960 positions, because even a 4-entry queue takes a
  whole 16-deep RAM.
- Merge tree, LUTs and RAMs. The inner queues are 67 bits wide and are read through head and
  next ports, so their 398 TRELLIS_DPR16X4 take 2,388 positions. Another 1,780 positions are
  the 890 CCU2C of the six engines' compares and the counters. The two leaf-queue sets of
  64 x 16 entries fill 8 DP16KD, as the specification counts.
- Whole lane. The merge tree is 4,531 LUTs over its line and the run former 897. Lane control
  (1,504) and the result framer (846) have no line of their own. The leaf queues (8) and the
  result queue (4) account for the RAMs.
- Gatherer and four result framers. Each lane's result queue holds 512 results of 128 bits in
  four DP16KD side by side so that it takes one result a clock, which gives 16 against 2. Each
  framer also keeps its descriptor queue of 32 x 64 bits in 32 TRELLIS_DPR16X4.
- Flash and four status words. `flash_ctrl` keeps its 64 x 32-bit page in distributed RAM (64
  TRELLIS_DPR16X4, 384 positions). The counters of this customer line sit in lane control and
  `reg_bank` and are not in the sum.
- card_top. It is 1.64 times the customer's 44,800 and 19,000 over the specification's own
  estimate of about 54,000 LUTs. The four lanes alone take about 63,000. The 187 EBR are 4 x 46
  for the lanes and 3 for the MAC frame FIFOs, so 3 of the specification's 6 for the host side
  are not used.

The earlier figures are in `01-first-pack.md`, `03-first-pnr.md` and the design review table:

| Figure | Earlier | This run (8b0a541) |
|---|---|---|
| card_top COMB (pack with the LPF) | 73,548 at 7b44024 | 73,465 |
| card_top FF | 39,356 at 7b44024 | 35,978 |
| card_top TRELLIS_RAMW | 2,223 at 7b44024 | 2,431 |
| Merge tree COMB | 7,667 at b909638 | 7,531 |
| Run former COMB | about 3,900 at 7b44024 | 4,097 |

The merge tree cannot reach its line without a change of structure. A tree of 16 leaves fed
with runs of 256 (two more merge stages in the former) would remove two levels of queues and
their engine, about 2,100 positions, and bring the tree to about 4,300 LUTs with 2 fewer EBR a
lane. It would also add up to about 190 clocks to the flush and move the smallest equal
full-rate partition from 2,689 to about 2,900 records, against a target of 2,048, so it has not
been built. The inner queues cannot move to block RAM, because the engines read four entries a
clock and that would take 8 or more EBR a lane against 21 spare in the card. Synthesis without
`-nowidelut` packed the card to 1.5 % fewer LUTs (`08-floorplan.md`).

## Out-of-context timing

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Best | Worst | Met |
|---|---|---:|---:|---:|---:|---:|---:|---|
| Link receiver (align, framer, record FIFO) | sclk | 167 | 175.87 | 164.04 | 162.23 | 175.87 | 162.23 | 1 of 3 seeds |
| Link receiver (align, framer, record FIFO) | core_clk | 100 | 180.02 | 182.62 | 172.35 | 182.62 | 172.35 | yes |
| Run former | clk | 100 | 118.20 | 118.39 | 110.82 | 118.39 | 110.82 | yes |
| Run buffer with SECDED | clk | 100 | 139.28 | 131.96 | 136.72 | 139.28 | 131.96 | yes |
| Merge tree | clk | 100 | 113.39 | 114.85 | 103.58 | 114.85 | 103.58 | yes |
| Fold | clk | 100 | 152.18 | 151.79 | 139.65 | 152.18 | 139.65 | yes |
| Lane control | clk | 100 | 121.33 | 121.60 | 118.15 | 121.60 | 118.15 | yes |
| Result framer | clk | 100 | 161.32 | 162.95 | 159.62 | 162.95 | 159.62 | yes |
| Status word | clk | 100 | 121.77 | 114.50 | 111.11 | 121.77 | 111.11 | yes |
| Whole lane | clk | 100 | 95.91 | 97.11 | failed | 97.11 | 95.91 | not timed, 0 of 2 routed seeds met |
| Gatherer | clk | 100 | 137.55 | 128.04 | 139.45 | 139.45 | 128.04 | yes |
| MAC, UDP and register bus (host_top less gatherer and flash) | core_clk | 100 | 150.17 | 142.09 | 141.34 | 150.17 | 141.34 | yes |
| MAC, UDP and register bus (host_top less gatherer and flash) | rx_clk | 167 | 201.94 | 200.92 | 185.12 | 201.94 | 185.12 | yes |
| MAC, UDP and register bus (host_top less gatherer and flash) | tx_clk | 167 | 173.16 | 192.05 | 191.42 | 192.05 | 173.16 | yes |
| Flash | clk | 100 | 161.03 | 164.50 | 152.44 | 164.50 | 152.44 | yes |
| card_core | | |  |  |  |  | | whole card, flow/pnr.sh |
| card_top | | |  |  |  |  | | whole card, flow/pnr.sh |

Every core unit reaches 100 MHz alone, and the whole lane 95.91 and 97.11 MHz. At b3156f5 the
whole lane reached 80.33 to 83.40 MHz on paths between units: the result framer's descriptor
pointer into lane control's credit counter (11.99 ns, 8.18 ns of it routing) and the merge tree's
output queue into the fold (12.45 ns). With those registered (8b0a541) the worst paths are inside
units and still mostly routing:

```
clk-to-q  0.40  0.40 Source control.lost_clocks_TRELLIS_FF_Q_3.Q
   setup  0.00 10.43 Source control.bank_state[1]_TRELLIS_FF_Q_1.DI
2.73 ns logic, 7.69 ns routing
clk-to-q  0.40  0.40 Source former.merges[0].merge.queue_b.held_data_TRELLIS_FF_Q_7.Q
   setup  0.00 10.30 Source former.merges[0].merge.queue_b.held_data_TRELLIS_FF_Q_46.DI
2.38 ns logic, 7.92 ns routing
```

The first is lane control's training decision (lost link clock, open partition, bank table), the
second the first merge stage's compare and refill loop. The link receiver's write side came from
152.11 to 160.44 MHz at b3156f5 to 162.23 to 175.87 MHz with the record FIFO's free count taken
from a registered read pointer; it still meets 167 MHz on one seed of three.

## Failures and what is not checked

Seed 3 of the whole lane did not place. The static placer went on past iteration 10,000 with the
block RAM overlap stuck at 18.2 % and a rising penalty, and the script stopped it at its
30-minute limit, so the lane row has two seeds. The same stall hit 4 of 10 lane runs while the
lane's paths were being fixed, and seed 1 of an earlier run. Its cause is not known.

The script exits with a non-zero status on an unknown unit name (2), on a tool run past its
time limit and on a clock port renamed in a copy of the link receiver wrapper (1). Each case was
tried once, and the run above shows the time limit again.

`card_core` and `card_top` are not timed here. Hold is not checked out of context. The link
receiver's capture cells, the 250 MHz edge clocks and all I/O timing are outside these runs.
