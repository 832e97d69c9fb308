# Area study at 6c8dbc3: where the LUT positions go, and restructurings derived but not built

The card packs to 70,722 TRELLIS_COMB at 6c8dbc3 (84.6 % of the LFE5U-85F), against about 54,000 in
`doc/spec.rst` (Targets) and 44,800 in the customer's unit table. The grade 7 release needs the
placer and router to have room, and it may not cut anything, so this study measures where the
positions go and derives restructurings with their effect on the block RAM count and every budget.
No RTL was changed. The measurements are Yosys cell counts. Some savings come from trial edits made
in a scratch copy of the sources outside the repository, which were synthesized but never simulated.

## Runs

```
python3 flow/area_study.py --commit 6c8dbc3 --build <folder> <folder>/tables.md
```

The script takes `rtl/` and `constr/` of 6c8dbc3 with `git archive` and runs Yosys 0.69 five times,
at most three at once: the card flattened exactly as `flow/synth.tcl` does it, the same run stopped
before memory mapping to list the memories, the card with hierarchy kept (`-noflatten`, then
`opt_hier` twice so that constants and unused outputs still cross module boundaries), and two flow
trials (`-cmp2softlogic`, and that plus every adder of 8 bits or fewer mapped to LUTs before the
carry mapping). It packs the flattened netlist with `nextpnr-ecp5 --pack-only` and writes the tables
at the end of this record. It took 7 minutes. The script fails when a tool fails, when its RAM table
or carry table does not add up to the netlist's cells, when a block or LUT RAM cell belongs to no
memory, or when the pack log has no TRELLIS_COMB line. Each of these was seen to fail once on a
planted fault (a carry row dropped: "the carry table holds 6794 cells of the netlist's 7178", exit
1; a memory dropped from the list; a pack log without the line). At the time of writing `git log -1
--format=%h` gives `734bcfd`, whose RTL differs from 6c8dbc3 by the grade 7
retiming of the link framer, aligner, MAC and transmit FIFO and the reset and read-address copies.
The last section gives its totals.

## What the counts show

The packed count follows from the Yosys cells with one rule we did not expect. nextpnr-ecp5 0.11
puts a CCU2C of its own at each end of every carry chain, so every chain costs four LUT positions
more than its cells. At 6c8dbc3 that gives 40,475 + 2 x 7,201 + 6 x 2,167 + 4 x 710 = 70,719 against
70,722 packed. The 2,840 positions that the unit tables call feed-through LUTs are all chain ends,
4.0 % of the card. A 4-bit counter therefore costs 10 positions packed, where four or five LUT4
would do.

The merge tree holds 39 % of the card and the run former 19 %. Lane control (10 %), the run buffer
(7 %) and the link framer (5 %) come next. The kept-hierarchy run is 3.5 % above the flattened one,
mostly in the link framer, whose CRC parity trees are split across four `crc32_word` instances (848
positions a lane kept, against about 470 when the link receiver is synthesized flat, whose 1,233 in
`runs/16-unit-tables.md` include the aligner and the record FIFO). Every other unit is within about
1 % of its flattened figure there.

Distributed RAM takes 13,002 positions. The merge tree's inner queues take 6,528 of them (level 5
alone 3,264, four parity banks of 32 x 67 a lane), the run former's merge stages 3,840, the result
framers' descriptor queues 768, the skid buffers 528 and the flash page 384. No queue keeps a second
copy for a read port any more, except the skid buffer (3 cells a lane for the three bits read behind
the head) and the flash page (a whole second copy of 32 cells).

Carry chains take 17,242 packed positions (cells and chain ends). The engines' 65-bit compares take
6,864: 18 whole compares a lane of 33 CCU2C (four each at levels 0, 3 and 4, three each at the held
levels 2 and 1) and four split leaf compares of 51. The lane counters' 32-bit adders take 1,584, the
run former's merge-stage compares 1,088 and its sorter's compares 816. Compares with a constant are
small: 17 sources, 152 CCU2C and 41 chains, 468 packed. The chains of three CCU2C or fewer are
mostly counters of 4 to 6 bits (each merge stage has seven, each lut_fifo three), and with their
ends they cost more than LUT logic would.

## Trials in a scratch copy

Each trial changes one thing, is synthesized flat with the module as top, and is counted with the
same packed rule. Functional behaviour was not checked.

| Trial | Edit in the scratch copy | Unit | Packed before | After | Change a lane |
|---|---|---|---:|---:|---:|
| T1 | `run_buffer`: one SECDED decoder a port after a bank select into the code register, one encoder | lane | 15,155 | 14,791 | -364 |
| T2 | `result_framer`: queue word `{key, count[12:0], sum[43:0]}`, widened on read | result framer | 801 | 724 | -77, DP16KD 4 to 3 |
| T3 | `result_framer`: descriptor `lut_fifo` 16 deep | result framer | 801 | 633 | -168 |
| T4 | `flash_ctrl`: one page read port, addressed by the engine while busy | flash | 1,196 | 889 | -307 (card) |
| T5 | `lane_ctrl`: ten counters in a 16 x 32 LUT RAM, one updated a clock, 6-bit pending counts, DROPS kept | lane control | 1,857 | 1,655 | -202 |
| T6 | engine 0 with held heads (`ORDERED`), level-1 queues 4 deep a side in LUT RAM | merge tree | 7,155 | 6,938 | -217 |
| T7 | engine 4 with held heads, level-5 queues whole a side in LUT RAM | merge tree | 7,155 | 7,024 | -131 |
| T8 | level 5 without double moves (`DUAL(0)`) | merge tree | 7,155 | 6,772 | -383 |
| T9 | T7 with the level-5 sides left to Yosys, which puts them in block RAM | merge tree | 7,155 | 5,940 | -1,215, DP16KD 8 to 12 |
| T10 | T9 and T8 together | merge tree | 7,155 | 5,701 | -1,454, DP16KD 8 to 12 |
| T11 | level-5 parity banks with bits 35:0 in block RAM, bits 66:36 in LUT RAM | merge tree | 7,155 | 6,725 | -430, DP16KD 8 to 12 |

T7 and T9 lose the second word of a double move, because a held-head queue has one write port, so
they only stand for a level-5 fill without double moves (T10). The flow trials of the script, run on
the whole card, give -408 for `-cmp2softlogic` and -2,008 with the short adders as well.

## Proposals

The budgets are those of `doc/spec.rst` (Sizes and margins, Full-rate condition, Latency, Targets).
The fixed overhead of the full-rate condition is flush + merge overhead + credit turnaround, 150 +
204 + 187.5 = 541.5 clocks. The smallest equal full-rate size is the size from which every larger
one meets n + F <= 78.6 (ceil(n/64) - 1), 2,689 today. The 4,096/2,048 alternation runs one pair in
(150 + 4,096 + overhead + 187.5 + 78.6) + 64 x 78.6 clocks, which is 47.3 M records/s today. The EBR
count is that of the specification's table, 190 and 198 with min/max, and 187 and 195 in use.

### P1, shared SECDED decoders

Port A reads only the merging bank and port B one bank a clock (`doc/units.rst`, `merge_tree`), and
port A's write needs no decoder, so each port needs one decoder. The bank's 2:1 select joins the
address-block multiplexer ahead of the code register, the tree's OR of the two banks goes, and the
run buffer reports data and flags per port. T1 measures -364 a lane, -1,456 on the card, and 272
flops fewer a lane. The read latency stays as it is, so no budget moves, and a request register
ahead of the block RAM does not change the argument. The ECC counters count at most two reads a
clock, as now. A check that no port reads both banks in one clock should come with it. Risk low.

### P2, descriptor queue of 16

The result queue holds 512 results, so at most five full 90-result fragments have their descriptors
pushed at once. With the merging partition's final fragment and one earlier final fragment (the
credit rule allows one unsent datagram at a grant) that is seven, which leaves ten of the 16 entries
and the head register for reports. T3 measures -168 a lane, -672 on the card. With the gatherer
stopped the framer holds 17 descriptors instead of 33 before lane control's report slot waits, which
`t_result_enable_pause` must cover. No budget moves. Risk low.

### P3, constants compared in LUTs

`-cmp2softlogic` in `flow/synth.tcl`, measured on the card at -408 (45 chains and 174 CCU2C fewer,
120 LUT4 more). The compares sit in counters' limits (`queued < 511`, `ahead > 2`, the leaf's `taken
< 47`), and their timing was not checked. Risk low.

### P4, result queue word of 89 bits

A result needs key (32), count (13 bits for 1 to 4,096) and sum (44 bits for [-2^43, 2^43)), 89
bits, so the queue fits ceil(89/36) = 3 DP16KD at 512 x 36 instead of 4. The framer widens count and
sign-extends sum as it reads, so the gatherer and the datagram are unchanged. With min/max (64 bits
more) it is ceil(153/36) = 5 instead of 6. T2 measures -77 a lane (-308) and one DP16KD a lane. The
budget becomes 186, 194 with min/max (183 and 191 in use). Risk low.

### P5, flash page with one read port

The SPI engine reads the page only while busy and the register window otherwise, so one read port
addressed by `busy` serves both. T4 measures -307. A FLASH_DATA read while busy would then return
the engine's word, which `doc/interface.rst` must state or refuse. Risk low.

### P6, held heads at engine 0

Proposal A applied to the root engine: one read a side, the other pair held, and the level-1 queues
4 deep a side in LUT RAM (34 cells) instead of 536 flops. T6 measures -217 a lane (-868) and 673
flops fewer. The ports keep their behaviour on every clock, so the budgets stay, and the lockstep
testbench of A covers it. Engine 4 cannot take the same form while level 5 is filled by double moves
(see P9). Risk medium.

### P7, short adders in LUTs

Every adder of 8 bits or fewer mapped to LUTs before the carry mapping, on top of P3: -2,008 on the
card, -1,600 beyond P3. It removes 317 chains, among them the seven small counters of each merge
stage, the lut_fifo pointers and the leaf's taken counts. Some of these sit on paths retimed for the
core clock (the leaf engine's counts, lane control's 8-bit credit sums), and soft adders are deeper.
Place and route must show it, and exempting those modules lowers the saving by an amount not
measured. Risk medium.

### P8, lane counters in LUT RAM

Ten counters in a 16 x 32 LUT RAM behind one 32-bit adder, updated round robin with 6-bit pending
counts, and DROPS, whose steps reach 16 bits, in its own register. T5 measures -202 a lane (-808). A
read may then miss the increments of up to 13 clocks instead of two, and a clear takes effect at the
counter's next turn, which changes `doc/interface.rst` (counters) and `t_counter_collision`. Risk
medium.

### P9, inner queues primed while the tree idles, then level 5 in block RAM (B)

B needs four DP16KD a lane only if engine 4 reads one word a side (held heads) and level 5 takes one
write a clock: 2 sides x 64 entries x 67 bits, a 512 x 72 pair a side. The level-5 fill writes two
words into one node a clock (double moves), which needs 2 x 2 pairs, 8 a lane, 32 on the card, and
that cannot fit. Without double moves the fill takes 128 clocks instead of 64 and the merge n + 265,
so B needs the priming to leave the merge.

The priming can move to the idle time between merges. A node is complete when every run below it has
its `run_done` and a primed leaf. While the tree is idle, a scheduler fills complete, unfilled nodes
from level 5 up, four moves a node, as the fill states do now. A node whose runs all lie above the
final run is read as exhausted by its parent, by the compare against the last run that the leaf
engine already makes, extended to levels 4 to 0. After merge start only the final run's path is
left, one node a level. With the fill latency of 3 clocks (Internal queues) a level starts 4 clocks
after the one below, so the root requests from about clock 22, and with the wait for the final leaf
(2) and the pipeline and end beat (17) a merge takes about n + 45. Pre-priming every node needs 4 x
(32 + 16 + 8 + 4 + 2) = 248 moves of engine 5, one a clock.

| Case | Time from the previous merge's end to this merge's start | Merge |
|---|---|---|
| Full rate, 4,096 records | idle window 5,030 - 150 - 4,141 = 739 clocks, 248 needed | about n + 45 |
| Final block waiting for its credit | at least 100 (two status words) + 2 + flush, about 115 | at most 248 - 115 + 22 + 2 + 17 = n + 174 |
| Previous merge still running at the flush (dense before sparse) | 0 | 248 + 22 + 2 + 17 = n + 289 |

Area: T10 measures -1,454 a lane. The block RAM's slow clock-to-out needs the leaf's split compares
at engine 4, three of 51 CCU2C and three chains instead of 33 and one, +132. The scheduler (62 node
flags, a ready vector a level, a pick of the next node, five exhausted compares) was not built and
is taken as +250 with about 100 either way. The net is about -1,072 a lane, -4,288 on the card. EBR:
with P4 and the host's line set to the 3 blocks it uses, 183 + 16 = 199, and 191 + 16 = 207 of 208
with min/max. Without the host's line it is 210 with min/max and does not fit.

Budgets: flush unchanged. With the merge at n + 45 the fixed overhead is 382.5 clocks, the smallest
equal full-rate size 1,985 (below the 2,048 target, known issue 5), the spare 473 clocks and the
4,096/2,048 alternation 48.1 M records/s. Latency: the derived worst cases stay at 124.8 and 132.3
us, because the lane's turn waits for its earlier datagram (60.0 and 67.6 us) longer than for flush,
merge and fold. The third case is the exception: the merge of a partition behind a dense one takes n
+ 289, 85 clocks over n + 204, which moves flush, merge and fold from 59.5 to 60.6 us, below 67.6.
By the letter of the merge target that is worse, and the review must decide whether the 4,300-clock
target applies to that case. The merge engine's 270-load node register of known issue 2 goes with
the LUT RAM it addressed. Risk high: the tree's control changes, and the lane-pipeline model does
not cover priming.

P9 without B (pre-priming and no double moves, queues unchanged) is T8 plus the scheduler, about
-133 a lane, and brings the same budget gains.

### P10, level 5 partly in block RAM (B, half)

Bits 35:0 of each level-5 parity bank go into one DP16KD (512 x 36), bits 66:36 stay in LUT RAM. The
four banks keep one write each, so double moves stay, and the low chain of engine 4's split compares
takes the block RAM's half as the leaf engine does. T11 measures -430 a lane, with the split
compares +132, about -298 a lane and -1,192 on the card, for 16 DP16KD (199, and 207 with min/max,
as in P9). Budgets unchanged. Risk medium-high, for the block RAM's clock-to-out into engine 4.

### P11, C2 with a bounded flush and priming path

C2 merges 32 leaves of 128-record runs, with a fifth merge stage (64 + 64) in the run former and the
merge started while the final run is written. Its area, from the kept-hierarchy cells a lane:

| Part | Packed a lane | Source |
|---|---:|---|
| Level-5 queues gone | -1,094 | queues5, measured |
| Engine 4 gone | -585 | engine4, measured |
| Leaf engine without double moves | -383 | T8 |
| Leaf engine with held heads | -131 | T7 as the analogue |
| Fifth merge stage without its RAM | +392 | merges[3]: 904 - 384 RAM - 128 read mux |
| Final-run write path on port B (encoder, data and address select) | +155 | estimate |
| Priming job queue of 32 | +52 | estimate |
| Net | -1,594, -6,376 on the card | |

EBR: with held heads the leaf engine reads one word a side, so the two leaf sets of 32 x 16 x 72
take two 512 x 72 pairs, 4 blocks instead of 8. The fifth stage's two queues of 64 x 64 take one 512
x 72 pair if the stage loads one head a clock, +2. Net -2 a lane, -8 on the card.

Flush, with L the final run's length, the former's pipeline d = 9, the record FIFO's 72, the leaf's
5, and the merge started once the final run's first k entries are in its leaf:

| Final run | Former's share | Flush |
|---|---|---|
| L <= 64, written on port B straight from the fourth stage | d + min(L, k), plus up to 16 clocks while run r-1's 16 priming reads take port B | at most 72 + 33 + 5 = 110 |
| 65 <= L < 104, waiting behind run r-1's 128 writes, which start d after its last record | d + 128 + k - 1.228 L | at most 72 + 65 + 5 = 142, at L = 65 |
| 104 <= L <= 128 | d + k | 72 + 17 + 5 = 94 |

The table uses k = 8. With k = 16 the middle row gives 150.2 at L = 65, so the start must not wait
for more than 8 entries, and the rest of the final run's first 16 entries reach its leaf one a clock
as they are written. A refill read then must not overtake its write. Entry 16 + i of the final run
is written about 8 + i clocks after the start, and its read is issued two clocks after entry i
leaves the leaf. If each level-4 pass of the fill visits the final run's node last, that leaf loses
its first entry 15 clocks after the start and at most one a clock after that, so every read comes
after its write.

Priming path: refills of one side come from at most 16 runs x 112 entries = 1,792 moves, and a
side's priming jobs come one per 314 clocks at full rate (every other 128-run), so a side blocked
for 1,792 clocks holds at most 6 jobs (96 words) and drains within 96 clocks after. The next merge's
start is at least 115 clocks after the merge's end (credit turnaround), so priming never holds it,
given a job queue of 32, one per run, in place of the four that overflowed in the review.

Budgets: internal priming 64 (level 4 single, 16 nodes x 4) + 32 + 16 + 8 = 120 clocks, merge n +
137. Fixed overhead 474.5, smallest equal full-rate size 2,369, spare 381 clocks, alternation 47.6 M
records/s, latency unchanged as in P9. Risk high: four changes that depend on each other (the fifth
stage with its queues in block RAM, the port-B write path, the held-head leaf engine and the early
start).

### Ordered by saving per risk

| # | Proposal | Packed positions on the card | DP16KD | Risk | Figure |
|---|---|---:|---:|---|---|
| P1 | Shared SECDED decoders | -1,456 | 0 | low | measured (T1) |
| P2 | Descriptor queue of 16 | -672 | 0 | low | measured (T3) |
| P3 | Compares with constants in LUTs | -408 | 0 | low | measured, card |
| P4 | Result word of 89 bits | -308 | -4 | low | measured (T2) |
| P5 | Flash page with one read port | -307 | 0 | low | measured (T4) |
| P6 | Held heads at engine 0 | -868 | 0 | medium | measured (T6) |
| P7 | Adders of 8 bits or fewer in LUTs | -1,600 | 0 | medium | measured, card, timing open |
| P8 | Lane counters in LUT RAM | -808 | 0 | medium | measured (T5) |
| P11 | C2, bounded | -6,376 | -8 | high | parts measured, rest estimated |
| P9 | Pre-priming and B | -4,288 | +16 | high | T10 and estimates |
| P10 | B, half | -1,192 | +16 | medium-high | T11 and estimate |

| Set | Packed estimate | Share of 83,640 |
|---|---:|---:|
| 6c8dbc3 | 70,722 | 84.6 % |
| P1 to P5 | 67,571 | 80.8 % |
| and P6 to P8 | 64,295 | 76.9 % |
| and P9 | 60,007 | 71.7 % |
| and P11 instead of P9 | 57,919 | 69.2 % |

The sums treat the savings as independent, which they are not quite: P7 also removes counters that
P8 and P11 remove.

No set reaches about 54,000. The best set derived here, with C2, ends near 57,900, about 3,900 above
it. Block RAM freed by C2 (8), P4 (4) and the host's unused three could take LUT RAM queues (the
flash page, the level-4 queues) at about 100 to 130 positions a block, perhaps 1,500 more. Closing
the rest needs a change of the queue tree itself, for example fewer inner levels with wider nodes,
which this study did not derive.

## Not measured or not checked

- No timing. None of the trials was placed or routed, at grade 7 or 8.
- No trial was simulated. T7 and T9 are known to drop a double move's second word.
- The scheduler of P9, the port-B write path and job queue of P11 were estimated, not built.
- The flow trials P3 and P7 were counted with the packed rule, which matched the packer to 3 on the
  baseline, but were not packed themselves. The short-adder run stops synthesis before the carry
  mapping, and splitting the script alone moved the lane by about 20 LUT4 in a trial.
- The kept-hierarchy figures are 3.5 % above the flattened card, most of it in the link framer.
- Budgets were derived, not run: no full-length run, no Murphi model, no case review.

## At 734bcfd

The same script on `--commit 734bcfd` gives 40,526 LUT4, 7,213 CCU2C in 714 chains, 2,167
TRELLIS_DPR16X4 and 37,269 flops, a packed estimate of 70,810 against 70,815 from nextpnr, 93 more
than 6c8dbc3. The grade 7 retiming moved the frame FIFOs and MAC from 772 to 851 and the link framer
from 864 to 829 a lane (kept hierarchy), and the merge tree and the lanes' other units by 4 or
fewer. The flow trials give -440 and -1,977 there. The proposals' figures stand.

## Generated tables

Generated by flow/area_study.py from rtl/ and constr/ of commit 6c8dbc3 (BUILD_ID 32'h6c8dbc3a), Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0), 7 minutes.

LUT positions are counted before packing, one for a LUT4, two for a CCU2C and six for a TRELLIS_DPR16X4. The packed estimate adds 4 for every carry chain, since nextpnr-ecp5 puts a CCU2C of its own at each end of a chain.

### Card

The flattened run is flow/synth.tcl's synthesis. The kept-hierarchy run adds `-noflatten` and `opt_hier`, so that every instance keeps its own cells. The compare run adds `-cmp2softlogic`, which builds compares with a constant from LUTs, and the short-adder run also maps every adder, subtracter and compare of 8 bits or fewer to LUTs before the carry mapping.

| Synthesis | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Chains | LUT positions | Packed estimate |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| flattened (flow/synth.tcl) | 40,475 | 7,201 | 2,167 | 37,040 | 187 | 710 | 67,879 | 70,719 |
| kept hierarchy, opt_hier | 42,935 | 7,178 | 2,183 | 37,081 | 187 | 707 | 70,389 | 73,217 |
| flattened, -cmp2softlogic | 40,595 | 7,027 | 2,167 | 37,040 | 187 | 665 | 67,651 | 70,311 |
| flattened, -cmp2softlogic, adders of 8 bits in LUTs | 41,881 | 6,128 | 2,167 | 37,040 | 187 | 393 | 67,139 | 68,711 |

nextpnr-ecp5 `--pack-only` of the flattened netlist with constr/card.lpf gives 70,722 TRELLIS_COMB against the estimate of 70,719 (+3).

Against the flattened run, the compare run changes the packed estimate by -408 and the short-adder run by -2,008.

### Units

Kept hierarchy, one instance of each unit and its count in the card.

| Unit | Instances | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Chains | LUT positions | Packed estimate | Packed in the card | Share |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Link alignment (link_align) | 4 | 476 | 31 | 0 | 744 | 0 | 9 | 538 | 574 | 2,296 | 3.1 % |
| Link framer and CRC (link_framer) | 4 | 816 | 16 | 0 | 303 | 0 | 4 | 848 | 864 | 3,456 | 4.7 % |
| Record FIFO (record_fifo) | 4 | 172 | 25 | 0 | 272 | 2 | 5 | 222 | 242 | 968 | 1.3 % |
| Clock monitor (clock_monitor) | 4 | 17 | 6 | 0 | 17 | 0 | 2 | 29 | 37 | 148 | 0.2 % |
| Lane control (lane_ctrl) | 4 | 1,029 | 329 | 0 | 959 | 0 | 40 | 1,687 | 1,847 | 7,388 | 10.1 % |
| Status word (status_tx) | 4 | 138 | 0 | 0 | 77 | 0 | 0 | 138 | 138 | 552 | 0.8 % |
| Run former (run_former) | 4 | 1,785 | 334 | 160 | 1,697 | 0 | 32 | 3,413 | 3,541 | 14,164 | 19.3 % |
| Run buffer with SECDED (run_buffer) | 4 | 1,257 | 0 | 0 | 566 | 32 | 0 | 1,257 | 1,257 | 5,028 | 6.9 % |
| Merge tree (merge_tree) | 4 | 3,164 | 890 | 336 | 2,682 | 8 | 56 | 6,960 | 7,184 | 28,736 | 39.2 % |
| Fold (fold) | 4 | 438 | 43 | 0 | 478 | 0 | 4 | 524 | 540 | 2,160 | 3.0 % |
| Result framer (result_framer) | 4 | 470 | 47 | 32 | 585 | 4 | 12 | 756 | 804 | 3,216 | 4.4 % |
| Gatherer (gatherer) | 1 | 870 | 40 | 0 | 1,096 | 0 | 6 | 950 | 974 | 974 | 1.3 % |
| Host interface, ARP, IPv4, UDP (host_if) | 1 | 1,253 | 133 | 0 | 859 | 0 | 19 | 1,519 | 1,595 | 1,595 | 2.2 % |
| Register bank (reg_bank) | 1 | 394 | 2 | 0 | 587 | 0 | 1 | 398 | 402 | 402 | 0.5 % |
| Flash controller (flash_ctrl) | 1 | 733 | 24 | 64 | 346 | 0 | 3 | 1,165 | 1,177 | 1,177 | 1.6 % |
| Frame FIFOs and MAC (frame_fifo, mac_rx, mac_tx) | 1 | 452 | 95 | 7 | 542 | 3 | 22 | 684 | 772 | 772 | 1.1 % |
| Everything else (lane wiring, card_core, card_top, I/O) | 1 | 185 | 0 | 0 | 131 | 0 | 0 | 185 | 185 | 185 | 0.3 % |
| Card (kept hierarchy) | 1 | 42,935 | 7,178 | 2,183 | 37,081 | 187 | 707 | 70,389 | 73,217 | 73,217 | 100.0 % |

#### The four lanes

| Lane | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Chains | LUT positions | Packed estimate |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| lanes[0].lane | 8,325 | 1,643 | 528 | 7,065 | 44 | 144 | 14,779 | 15,355 |
| lanes[1].lane | 8,325 | 1,643 | 528 | 7,065 | 44 | 144 | 14,779 | 15,355 |
| lanes[2].lane | 8,325 | 1,643 | 528 | 7,065 | 44 | 144 | 14,779 | 15,355 |
| lanes[3].lane | 8,325 | 1,643 | 528 | 7,065 | 44 | 144 | 14,779 | 15,355 |

### Inside the units

Kept hierarchy, lane 0 and the host side. The last column leaves out the instances below.

#### Lane

| Instance | Module | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Chains | LUT positions | Packed estimate | Own packed estimate |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| lanes[0].lane | lane | 8,325 | 1,643 | 528 | 7,065 | 44 | 144 | 14,779 | 15,355 | 44 |
| lanes[0].lane/buffer | run_buffer | 1,257 | 0 | 0 | 566 | 32 | 0 | 1,257 | 1,257 | 303 |
| lanes[0].lane/buffer/banks[0].decode_a | secded_dec | 200 | 0 | 0 | 0 | 0 | 0 | 200 | 200 | 176 |
| lanes[0].lane/buffer/banks[0].decode_b | secded_dec | 200 | 0 | 0 | 0 | 0 | 0 | 200 | 200 | 176 |
| lanes[0].lane/buffer/banks[0].encode | secded_enc | 77 | 0 | 0 | 0 | 0 | 0 | 77 | 77 | 77 |
| lanes[0].lane/buffer/banks[1].decode_a | secded_dec | 200 | 0 | 0 | 0 | 0 | 0 | 200 | 200 | 176 |
| lanes[0].lane/buffer/banks[1].decode_b | secded_dec | 200 | 0 | 0 | 0 | 0 | 0 | 200 | 200 | 176 |
| lanes[0].lane/buffer/banks[1].encode | secded_enc | 77 | 0 | 0 | 0 | 0 | 0 | 77 | 77 | 77 |
| lanes[0].lane/control | lane_ctrl | 1,029 | 329 | 0 | 959 | 0 | 40 | 1,687 | 1,847 | 1,847 |
| lanes[0].lane/duplicate_drop | fold | 438 | 43 | 0 | 478 | 0 | 4 | 524 | 540 | 540 |
| lanes[0].lane/former | run_former | 1,785 | 334 | 160 | 1,697 | 0 | 32 | 3,413 | 3,541 | 398 |
| lanes[0].lane/former/merges[0].merge | merge2_stream | 253 | 32 | 32 | 226 | 0 | 1 | 509 | 513 | 513 |
| lanes[0].lane/former/merges[1].merge | merge2_stream | 264 | 32 | 32 | 235 | 0 | 1 | 520 | 524 | 524 |
| lanes[0].lane/former/merges[2].merge | merge2_stream | 248 | 53 | 32 | 244 | 0 | 8 | 546 | 578 | 578 |
| lanes[0].lane/former/merges[3].merge | merge2_stream | 382 | 53 | 64 | 253 | 0 | 8 | 872 | 904 | 904 |
| lanes[0].lane/former/sorter | bitonic16 | 420 | 96 | 0 | 463 | 0 | 3 | 612 | 624 | 624 |
| lanes[0].lane/framer | result_framer | 470 | 47 | 32 | 585 | 4 | 12 | 756 | 804 | 505 |
| lanes[0].lane/framer/descriptors | lut_fifo | 77 | 9 | 32 | 77 | 0 | 3 | 287 | 299 | 299 |
| lanes[0].lane/status | status_tx | 138 | 0 | 0 | 77 | 0 | 0 | 138 | 138 | 138 |
| lanes[0].lane/tree | merge_tree | 3,164 | 890 | 336 | 2,682 | 8 | 56 | 6,960 | 7,184 | 1,147 |
| lanes[0].lane/tree/engine0 | merge_engine | 187 | 132 | 0 | 316 | 0 | 4 | 451 | 467 | 45 |
| lanes[0].lane/tree/engine1 | merge_engine | 155 | 99 | 0 | 194 | 0 | 3 | 353 | 365 | 143 |
| lanes[0].lane/tree/engine2 | merge_engine | 173 | 99 | 4 | 192 | 0 | 3 | 395 | 407 | 185 |
| lanes[0].lane/tree/engine3 | merge_engine | 242 | 132 | 4 | 330 | 0 | 4 | 530 | 546 | 124 |
| lanes[0].lane/tree/engine4 | merge_engine | 271 | 135 | 4 | 340 | 0 | 5 | 565 | 585 | 163 |
| lanes[0].lane/tree/engine5 | merge_engine | 775 | 255 | 12 | 425 | 0 | 29 | 1,357 | 1,473 | 677 |
| lanes[0].lane/tree/leaves | merge_leaf_ram | 0 | 0 | 0 | 0 | 8 | 0 | 0 | 0 | 0 |
| lanes[0].lane/tree/queues1 | merge_queue_ram | 276 | 0 | 0 | 536 | 0 | 0 | 276 | 276 | 276 |
| lanes[0].lane/tree/queues2 | merge_queue_ram | 2 | 0 | 34 | 0 | 0 | 0 | 206 | 206 | 206 |
| lanes[0].lane/tree/queues3 | merge_queue_ram | 2 | 0 | 34 | 0 | 0 | 0 | 206 | 206 | 206 |
| lanes[0].lane/tree/queues4 | merge_queue_ram | 4 | 0 | 68 | 0 | 0 | 0 | 412 | 412 | 412 |
| lanes[0].lane/tree/queues5 | merge_queue_ram | 278 | 0 | 136 | 0 | 0 | 0 | 1,094 | 1,094 | 1,094 |

#### Host side

| Instance | Module | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Chains | LUT positions | Packed estimate | Own packed estimate |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| host | host_top | 3,702 | 294 | 71 | 3,430 | 3 | 51 | 4,716 | 4,920 | 23 |
| host/flash | flash_ctrl | 733 | 24 | 64 | 346 | 0 | 3 | 1,165 | 1,177 | 1,177 |
| host/gather | gatherer | 870 | 40 | 0 | 1,096 | 0 | 6 | 950 | 974 | 974 |
| host/host | host_if | 1,253 | 133 | 0 | 859 | 0 | 19 | 1,519 | 1,595 | 1,595 |
| host/receive_fifo | frame_fifo | 103 | 38 | 4 | 174 | 2 | 8 | 203 | 235 | 235 |
| host/receiver | mac_rx | 84 | 17 | 0 | 91 | 0 | 4 | 118 | 134 | 134 |
| host/registers | reg_bank | 394 | 2 | 0 | 587 | 0 | 1 | 398 | 402 | 402 |
| host/transmit_fifo | frame_fifo | 79 | 34 | 3 | 164 | 1 | 8 | 165 | 197 | 197 |
| host/transmitter | mac_tx | 163 | 6 | 0 | 77 | 0 | 2 | 175 | 183 | 183 |

### Distributed and block RAM

Flattened run. Every memory before mapping, with the cells it became. A TRELLIS_DPR16X4 has one read port, so each read port of a memory keeps a copy of its cells. Memories that became flops give their bits.

| Memory | Instances | Entries x bits | Read ports | Cell | Copies | Cells a copy | Cells in the card | LUT positions in the card |
|---|---:|---:|---:|---|---:|---:|---:|---:|
| core.lanes[*].lane.tree.queues5.parity.banks[0].lutram.memory | 4 | 32 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 34 | 136 | 816 |
| core.lanes[*].lane.tree.queues5.parity.banks[1].lutram.memory | 4 | 32 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 34 | 136 | 816 |
| core.lanes[*].lane.tree.queues5.parity.banks[2].lutram.memory | 4 | 32 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 34 | 136 | 816 |
| core.lanes[*].lane.tree.queues5.parity.banks[3].lutram.memory | 4 | 32 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 34 | 136 | 816 |
| core.lanes[*].lane.former.merges[3].merge.memory_a | 4 | 32 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 32 | 128 | 768 |
| core.lanes[*].lane.former.merges[3].merge.memory_b | 4 | 32 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 32 | 128 | 768 |
| core.lanes[*].lane.framer.descriptors.memory | 4 | 32 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 32 | 128 | 768 |
| core.lanes[*].lane.tree.skid | 4 | 8 x 77 | 2 | TRELLIS_DPR16X4 | 2 | 19 | 88 | 528 |
| core.lanes[*].lane.tree.queues2.ordered.sides[0].memory | 4 | 8 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.lanes[*].lane.tree.queues2.ordered.sides[1].memory | 4 | 8 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.lanes[*].lane.tree.queues3.ordered.sides[0].memory | 4 | 16 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.lanes[*].lane.tree.queues3.ordered.sides[1].memory | 4 | 16 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.lanes[*].lane.tree.queues4.parity.banks[0].lutram.memory | 4 | 16 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.lanes[*].lane.tree.queues4.parity.banks[1].lutram.memory | 4 | 16 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.lanes[*].lane.tree.queues4.parity.banks[2].lutram.memory | 4 | 16 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.lanes[*].lane.tree.queues4.parity.banks[3].lutram.memory | 4 | 16 x 67 | 1 | TRELLIS_DPR16X4 | 1 | 17 | 68 | 408 |
| core.host.flash.page | 1 | 64 x 32 | 2 | TRELLIS_DPR16X4 | 2 | 32 | 64 | 384 |
| core.lanes[*].lane.former.merges[0].merge.memory_a | 4 | 4 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 16 | 64 | 384 |
| core.lanes[*].lane.former.merges[0].merge.memory_b | 4 | 4 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 16 | 64 | 384 |
| core.lanes[*].lane.former.merges[1].merge.memory_a | 4 | 8 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 16 | 64 | 384 |
| core.lanes[*].lane.former.merges[1].merge.memory_b | 4 | 8 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 16 | 64 | 384 |
| core.lanes[*].lane.former.merges[2].merge.memory_a | 4 | 16 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 16 | 64 | 384 |
| core.lanes[*].lane.former.merges[2].merge.memory_b | 4 | 16 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 16 | 64 | 384 |
| core.lanes[*].lane.tree.out_queue | 4 | 8 x 64 | 1 | TRELLIS_DPR16X4 | 1 | 16 | 64 | 384 |
| core.lanes[*].lane.tree.engine5.book_even | 4 | 16 x 24 | 1 | TRELLIS_DPR16X4 | 1 | 6 | 24 | 144 |
| core.lanes[*].lane.tree.engine5.book_odd | 4 | 16 x 24 | 1 | TRELLIS_DPR16X4 | 1 | 6 | 24 | 144 |
| core.lanes[*].lane.tree.engine3.book_even | 4 | 4 x 8 | 1 | TRELLIS_DPR16X4 | 1 | 2 | 8 | 48 |
| core.lanes[*].lane.tree.engine3.book_odd | 4 | 4 x 8 | 1 | TRELLIS_DPR16X4 | 1 | 2 | 8 | 48 |
| core.lanes[*].lane.tree.engine4.book_even | 4 | 8 x 8 | 1 | TRELLIS_DPR16X4 | 1 | 2 | 8 | 48 |
| core.lanes[*].lane.tree.engine4.book_odd | 4 | 8 x 8 | 1 | TRELLIS_DPR16X4 | 1 | 2 | 8 | 48 |
| core.lanes[*].lane.tree.job_queue | 4 | 4 x 7 | 1 | TRELLIS_DPR16X4 | 1 | 2 | 8 | 48 |
| core.host.receive_fifo.frame_ends | 1 | 16 x 13 | 1 | TRELLIS_DPR16X4 | 1 | 4 | 4 | 24 |
| core.host.transmit_fifo.frame_ends | 1 | 16 x 11 | 1 | TRELLIS_DPR16X4 | 1 | 3 | 3 | 18 |
| core.host.receive_fifo.memory | 1 | 4096 x 8 | 1 | DP16KD | 1 | 2 | 2 | 0 |
| core.host.transmit_fifo.memory | 1 | 1024 x 16 | 1 | DP16KD | 1 | 1 | 1 | 0 |
| core.lanes[*].lane.buffer.banks[0].memory | 4 | 4096 x 72 | 2 | DP16KD | 1 | 16 | 64 | 0 |
| core.lanes[*].lane.buffer.banks[1].memory | 4 | 4096 x 72 | 2 | DP16KD | 1 | 16 | 64 | 0 |
| core.lanes[*].lane.framer.queue | 4 | 512 x 128 | 1 | DP16KD | 1 | 4 | 16 | 0 |
| core.lanes[*].lane.tree.leaves.groups[0].memory | 4 | 512 x 72 | 1 | DP16KD | 1 | 2 | 8 | 0 |
| core.lanes[*].lane.tree.leaves.groups[1].memory | 4 | 512 x 72 | 1 | DP16KD | 1 | 2 | 8 | 0 |
| core.lanes[*].lane.tree.leaves.groups[2].memory | 4 | 512 x 72 | 1 | DP16KD | 1 | 2 | 8 | 0 |
| core.lanes[*].lane.tree.leaves.groups[3].memory | 4 | 512 x 72 | 1 | DP16KD | 1 | 2 | 8 | 0 |
| core.lanes[*].records.memory | 4 | 512 x 72 | 1 | DP16KD | 1 | 2 | 8 | 0 |
| $flatten\core.\lanes[*].lane.\status.$auto$proc_rom.cc:155:do_switch$40933 | 4 | 32 x 6 | 1 | flops |  |  | 768 bits | 0 |
| $flatten\core.\lanes[*].lane.\status.$auto$proc_rom.cc:155:do_switch$40937 | 4 | 32 x 6 | 1 | flops |  |  | 768 bits | 0 |
| core.lanes[*].lane.tree.engine0.book_even | 4 | 1 x 8 | 1 | flops |  |  | 32 bits | 0 |
| core.lanes[*].lane.tree.engine1.book_even | 4 | 1 x 8 | 1 | flops |  |  | 32 bits | 0 |
| core.lanes[*].lane.tree.engine1.book_odd | 4 | 1 x 8 | 1 | flops |  |  | 32 bits | 0 |
| core.lanes[*].lane.tree.engine2.book_even | 4 | 2 x 8 | 1 | flops |  |  | 64 bits | 0 |
| core.lanes[*].lane.tree.engine2.book_odd | 4 | 2 x 8 | 1 | flops |  |  | 64 bits | 0 |
| core.lanes[*].lane.tree.queues1.parity.banks[0].flops.memory | 4 | 2 x 67 | 1 | flops |  |  | 536 bits | 0 |
| core.lanes[*].lane.tree.queues1.parity.banks[1].flops.memory | 4 | 2 x 67 | 1 | flops |  |  | 536 bits | 0 |
| core.lanes[*].lane.tree.queues1.parity.banks[2].flops.memory | 4 | 2 x 67 | 1 | flops |  |  | 536 bits | 0 |
| core.lanes[*].lane.tree.queues1.parity.banks[3].flops.memory | 4 | 2 x 67 | 1 | flops |  |  | 536 bits | 0 |
| All distributed RAM | | | | TRELLIS_DPR16X4 | | | 2,167 | 13,002 |

### Carry chains

Kept hierarchy. CCU2C cells by module and by the first RTL location that Yosys keeps on them, over all instances in the card. The class is read from the expression: a compare with a literal or a capitalised parameter on one side, a step of one, another adder or compare.

| Class | Sources | CCU2C in the card | Chains in the card | Packed estimate |
|---|---:|---:|---:|---:|
| adder | 38 | 4,606 | 290 | 10,372 |
| counter | 63 | 1,153 | 253 | 3,318 |
| compare | 12 | 1,073 | 77 | 2,454 |
| other | 6 | 194 | 46 | 572 |
| compare with constant | 17 | 152 | 41 | 468 |

#### Compares with a constant and chains of three CCU2C or fewer

| Module | Source | Expression | Class | Instances | CCU2C a instance | CCU2C in the card | Chains in the card | Packed estimate |
|---|---|---|---|---:|---:|---:|---:|---:|
| clock_monitor | rtl/link/clock_monitor.v:72 | `edge_run + 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| clock_monitor | rtl/link/clock_monitor.v:78 | `quiet_clocks + 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| flash_ctrl | rtl/host/flash_ctrl.v:87 | `length <= 32'd256` | compare with constant | 1 | 12 | 12 | 1 | 28 |
| frame_fifo | rtl/host/frame_fifo.v:112 | `wr_frames - rd_frames_seen` | adder | 2 | 3 | 6 | 2 | 20 |
| frame_fifo | rtl/host/frame_fifo.v:167 | `wr_frames + 1'b1` | counter | 2 | 3 | 6 | 2 | 20 |
| frame_fifo | rtl/host/frame_fifo.v:240 | `rd_frames + 1'b1` | counter | 2 | 3 | 6 | 2 | 20 |
| frame_fifo | rtl/host/frame_fifo.v:138 | `ring_used < FRAMES[FW-1:0] - 1'b1` | compare | 2 | 2 | 4 | 2 | 16 |
| host_if | rtl/host/host_if.v:108 | `operations >= 16'd1` | compare with constant | 1 | 8 | 8 | 1 | 20 |
| host_if | rtl/host/host_if.v:108 | `operations <= 16'd64` | compare with constant | 1 | 5 | 5 | 1 | 14 |
| host_if | rtl/host/host_if.v:159 | `position + 1'b1` | counter | 1 | 3 | 3 | 1 | 10 |
| host_if | rtl/host/host_if.v:191 | `position >= 6'd15` | compare with constant | 1 | 3 | 3 | 1 | 10 |
| host_if | rtl/host/host_if.v:477 | `index + 1'b1` | counter | 1 | 3 | 3 | 1 | 10 |
| lane_ctrl | rtl/lane/lane_ctrl.v:493 | `ahead > 16'd2` | compare with constant | 4 | 7 | 28 | 4 | 72 |
| lane_ctrl | rtl/lane/lane_ctrl.v:696 | `lost_clocks + 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| lane_ctrl | rtl/lane/lane_ctrl.v:714 | `epoch + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| lane_ctrl | rtl/lane/lane_ctrl.v:752 | `index + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| link_align | rtl/link/link_align.v:326 | `tap < centre[0]` | compare | 4 | 3 | 12 | 4 | 40 |
| link_align | rtl/link/link_align.v:375 | `timer + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| link_align | rtl/link/link_align.v:283 | `timer < 6'd2` | compare with constant | 4 | 2 | 8 | 4 | 32 |
| link_align | rtl/link/link_align.v:315 | `best_len[0] < MIN_EYE_TAPS` | compare with constant | 4 | 2 | 8 | 4 | 32 |
| link_framer | (no RTL location kept) |  | other | 4 | 2 | 8 | 4 | 32 |
| lut_fifo | rtl/lane/lut_fifo.v:36 | `write_pointer - read_pointer` | adder | 4 | 3 | 12 | 4 | 40 |
| lut_fifo | rtl/lane/lut_fifo.v:70 | `write_pointer + 1'b1` | counter | 4 | 3 | 12 | 4 | 40 |
| lut_fifo | rtl/lane/lut_fifo.v:72 | `read_pointer + 1'b1` | counter | 4 | 3 | 12 | 4 | 40 |
| mac_rx | rtl/host/mac_rx.v:83 | `count > 11'd1518` | compare with constant | 1 | 5 | 5 | 1 | 14 |
| mac_rx | rtl/host/mac_rx.v:85 | `count >= 11'd4` | compare with constant | 1 | 4 | 4 | 1 | 12 |
| mac_rx | rtl/host/mac_rx.v:47 | `count >= 11'd64` | compare with constant | 1 | 2 | 2 | 1 | 8 |
| mac_tx | rtl/host/mac_tx.v:111 | `count < 6'd59` | compare with constant | 1 | 3 | 3 | 1 | 10 |
| mac_tx | rtl/host/mac_tx.v:122 | `count + 1'b1` | counter | 1 | 3 | 3 | 1 | 10 |
| merge2_stream | rtl/lane/merge2_stream.v:151 | `write_a + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:153 | `write_b + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:155 | `read_a + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:157 | `read_b + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:178 | `a_taken + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:180 | `b_taken + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:36 | `arrived + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge_engine | rtl/merge/merge_engine.v:580 | `written[{c_half, c_node[0]}] <= 1'b1` | other | 8 | 3 | 24 | 8 | 80 |
| merge_engine | rtl/merge/merge_engine.v:629 | `left_taken[6:0] < 7'd47` | compare with constant | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:630 | `right_taken[6:0] < 7'd47` | compare with constant | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:635 | `final_left - 7'd2` | adder | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:649 | `left_record + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:650 | `right_record + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:630 | `final_left > 7'd17` | compare with constant | 4 | 2 | 8 | 4 | 32 |
| merge_tree | rtl/merge/merge_tree.v:103 | `start_runs[5:0] - 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_tree | rtl/merge/merge_tree.v:162 | `count + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_tree | rtl/merge/merge_tree.v:616 | `{3'd0, job_step} >= last_length` | compare | 4 | 3 | 12 | 4 | 40 |
| reg_bank | rtl/host/reg_bank.v:83 | `offset <= 6'h12` | compare with constant | 1 | 2 | 2 | 1 | 8 |
| result_framer | rtl/lane/result_framer.v:78 | `queued < 10'd511` | compare with constant | 4 | 5 | 20 | 4 | 56 |
| result_framer | rtl/lane/result_framer.v:77 | `descriptors_stored < 6'd31` | compare with constant | 4 | 3 | 12 | 4 | 40 |
| result_framer | rtl/lane/result_framer.v:95 | `fragment_index + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| run_former | rtl/lane/run_former.v:128 | `padding_left - 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |

#### Every source

| Module | Source | Expression | Class | Instances | CCU2C a instance | CCU2C in the card | Chains in the card | Packed estimate |
|---|---|---|---|---:|---:|---:|---:|---:|
| bitonic16 | rtl/lane/bitonic16.v:68 | `held > incoming` | compare | 4 | 96 | 384 | 12 | 816 |
| clock_monitor | rtl/link/clock_monitor.v:72 | `edge_run + 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| clock_monitor | rtl/link/clock_monitor.v:78 | `quiet_clocks + 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| flash_ctrl | rtl/host/flash_ctrl.v:87 | `length <= 32'd256` | compare with constant | 1 | 12 | 12 | 1 | 28 |
| flash_ctrl | rtl/host/flash_ctrl.v:170 | `reload_wait - 13'd1` | counter | 1 | 7 | 7 | 1 | 18 |
| flash_ctrl | rtl/host/flash_ctrl.v:334 | `index + 1'b1` | counter | 1 | 5 | 5 | 1 | 14 |
| fold | rtl/lane/fold.v:163 | `group_sum + {{12{value[31]}}, value}` | adder | 4 | 22 | 88 | 4 | 192 |
| fold | rtl/lane/fold.v:146 | `(emit_end ? 13'd0 : records) + 13'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| fold | rtl/lane/fold.v:151 | `results + 13'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| fold | rtl/lane/fold.v:162 | `group_count + 13'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| frame_fifo | rtl/host/frame_fifo.v:111 | `wr_pointer - rd_pointer_seen` | adder | 2 | 7 | 13 | 2 | 34 |
| frame_fifo | rtl/host/frame_fifo.v:122 | `wr_pointer + {{(PW-1){1'b0}}, write_open}` | counter | 2 | 7 | 13 | 2 | 34 |
| frame_fifo | rtl/host/frame_fifo.v:201 | `rd_pointer + 1'b1` | counter | 2 | 7 | 13 | 2 | 34 |
| frame_fifo | rtl/host/frame_fifo.v:137 | `data_used < DEPTH[PW-1:0] - 1'b1` | compare | 2 | 6 | 11 | 2 | 30 |
| frame_fifo | rtl/host/frame_fifo.v:112 | `wr_frames - rd_frames_seen` | adder | 2 | 3 | 6 | 2 | 20 |
| frame_fifo | rtl/host/frame_fifo.v:167 | `wr_frames + 1'b1` | counter | 2 | 3 | 6 | 2 | 20 |
| frame_fifo | rtl/host/frame_fifo.v:240 | `rd_frames + 1'b1` | counter | 2 | 3 | 6 | 2 | 20 |
| frame_fifo | rtl/host/frame_fifo.v:138 | `ring_used < FRAMES[FW-1:0] - 1'b1` | compare | 2 | 2 | 4 | 2 | 16 |
| gatherer | rtl/host/gatherer.v:185 | `datagrams[i] + 1'b1` | counter | 1 | 32 | 32 | 4 | 80 |
| gatherer | rtl/host/gatherer.v:211 | `12'd20 + {1'b0, next_count, 4'd0}` | adder | 1 | 4 | 4 | 1 | 12 |
| gatherer | rtl/host/gatherer.v:244 | `results_left - 1'b1` | counter | 1 | 4 | 4 | 1 | 12 |
| host_if | (no RTL location kept) |  | other | 1 | 18 | 18 | 2 | 44 |
| host_if | rtl/host/host_if.v:463 | `{1'b0, sum_fixed} + {1'b0, sum_addresses}` | adder | 1 | 10 | 10 | 1 | 24 |
| host_if | rtl/host/host_if.v:103 | `{1'b0, ip_sum} + {1'b0, seen[15:0]}` | adder | 1 | 9 | 9 | 1 | 22 |
| host_if | rtl/host/host_if.v:464 | `{1'b0, sum_total[15:0]} + {14'd0, sum_total[18:16]}` | adder | 1 | 9 | 9 | 1 | 22 |
| host_if | rtl/host/host_if.v:108 | `operations >= 16'd1` | compare with constant | 1 | 8 | 8 | 1 | 20 |
| host_if | rtl/host/host_if.v:192 | `sum_wide[15:0] + {15'd0, sum_wide[16]}` | adder | 1 | 8 | 8 | 1 | 20 |
| host_if | rtl/host/host_if.v:300 | `operations_left - 1'b1` | counter | 1 | 8 | 8 | 1 | 20 |
| host_if | rtl/host/host_if.v:466 | `sum_folded[15:0] + {15'd0, sum_folded[16]}` | adder | 1 | 8 | 8 | 1 | 20 |
| host_if | rtl/host/host_if.v:501 | `ip_id + 1'b1` | counter | 1 | 8 | 8 | 1 | 20 |
| host_if | rtl/host/host_if.v:350 | `{operations[12:0], 3'd0} + 16'd8` | adder | 1 | 7 | 7 | 1 | 18 |
| host_if | rtl/host/host_if.v:424 | `payload_bytes + 16'd28` | adder | 1 | 7 | 7 | 1 | 18 |
| host_if | rtl/host/host_if.v:425 | `payload_bytes + 16'd8` | adder | 1 | 7 | 7 | 1 | 18 |
| host_if | rtl/host/host_if.v:109 | `udp_length >= {operations[12:0], 3'd0} + 16'd16` | compare | 1 | 6 | 6 | 1 | 16 |
| host_if | rtl/host/host_if.v:109 | `{operations[12:0], 3'd0} + 16'd16` | adder | 1 | 6 | 6 | 1 | 16 |
| host_if | rtl/host/host_if.v:108 | `operations <= 16'd64` | compare with constant | 1 | 5 | 5 | 1 | 14 |
| host_if | rtl/host/host_if.v:159 | `position + 1'b1` | counter | 1 | 3 | 3 | 1 | 10 |
| host_if | rtl/host/host_if.v:191 | `position >= 6'd15` | compare with constant | 1 | 3 | 3 | 1 | 10 |
| host_if | rtl/host/host_if.v:477 | `index + 1'b1` | counter | 1 | 3 | 3 | 1 | 10 |
| lane_ctrl | rtl/lane/lane_ctrl.v:954 | `counter[c] + {16'd0, step}` | adder | 4 | 176 | 704 | 44 | 1,584 |
| lane_ctrl | rtl/lane/lane_ctrl.v:568 | `margin + ~number + {7'd0, carry}` | adder | 4 | 24 | 96 | 24 | 288 |
| lane_ctrl | (no RTL location kept) |  | other | 4 | 8 | 32 | 8 | 96 |
| lane_ctrl | rtl/lane/lane_ctrl.v:267 | `seq - expected` | adder | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:386 | `expected - 16'd1` | counter | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:405 | `seq - 16'd1` | counter | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:561 | `source_seq - seq` | adder | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:562 | `source_seq + ~seq` | adder | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:563 | `source_seq - expected` | adder | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:735 | `seq + 16'd1` | counter | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:925 | `drops_first + drops_second + {15'd0, drops_final}` | adder | 4 | 8 | 32 | 4 | 80 |
| lane_ctrl | rtl/lane/lane_ctrl.v:268 | `part_total + {6'd0, count}` | adder | 4 | 7 | 28 | 4 | 72 |
| lane_ctrl | rtl/lane/lane_ctrl.v:493 | `ahead > 16'd2` | compare with constant | 4 | 7 | 28 | 4 | 72 |
| lane_ctrl | rtl/lane/lane_ctrl.v:704 | `hello_clocks + 12'd1` | counter | 4 | 6 | 24 | 4 | 64 |
| lane_ctrl | rtl/lane/lane_ctrl.v:531 | `credits + 8'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| lane_ctrl | rtl/lane/lane_ctrl.v:542 | `credits + base` | adder | 4 | 4 | 16 | 4 | 48 |
| lane_ctrl | rtl/lane/lane_ctrl.v:543 | `credits + seq[7:0]` | adder | 4 | 4 | 16 | 4 | 48 |
| lane_ctrl | rtl/lane/lane_ctrl.v:544 | `free_banks + base` | adder | 4 | 4 | 16 | 4 | 48 |
| lane_ctrl | rtl/lane/lane_ctrl.v:568 | `margin + ~number` | adder | 4 | 4 | 16 | 4 | 48 |
| lane_ctrl | rtl/lane/lane_ctrl.v:574 | `kept - 8'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| lane_ctrl | rtl/lane/lane_ctrl.v:772 | `block_left - 7'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| lane_ctrl | rtl/lane/lane_ctrl.v:696 | `lost_clocks + 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| lane_ctrl | rtl/lane/lane_ctrl.v:714 | `epoch + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| lane_ctrl | rtl/lane/lane_ctrl.v:752 | `index + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| link_align | rtl/link/link_align.v:394 | `good_words + 9'd1` | counter | 4 | 5 | 20 | 4 | 56 |
| link_align | rtl/link/link_align.v:179 | `run_len[0] + 8'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| link_align | rtl/link/link_align.v:180 | `run_len[0] >= best_len[0]` | compare | 4 | 4 | 16 | 4 | 48 |
| link_align | rtl/link/link_align.v:181 | `tap - run_len[0][7:1]` | adder | 4 | 4 | 16 | 4 | 48 |
| link_align | rtl/link/link_align.v:327 | `tap + 7'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| link_align | rtl/link/link_align.v:326 | `tap < centre[0]` | compare | 4 | 3 | 12 | 4 | 40 |
| link_align | rtl/link/link_align.v:375 | `timer + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| link_align | rtl/link/link_align.v:283 | `timer < 6'd2` | compare with constant | 4 | 2 | 8 | 4 | 32 |
| link_align | rtl/link/link_align.v:315 | `best_len[0] < MIN_EYE_TAPS` | compare with constant | 4 | 2 | 8 | 4 | 32 |
| link_framer | rtl/link/link_framer.v:150 | `fifo_free >= 10'd2 + {9'd0, fifo_write}` | compare | 4 | 5 | 20 | 4 | 56 |
| link_framer | rtl/link/link_framer.v:151 | `fifo_free >= BLOCK_ROOM + 10'd1 + {9'd0, fifo_write}` | compare | 4 | 5 | 20 | 4 | 56 |
| link_framer | rtl/link/link_framer.v:291 | `words_left - 8'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| link_framer | (no RTL location kept) |  | other | 4 | 2 | 8 | 4 | 32 |
| lut_fifo | rtl/lane/lut_fifo.v:36 | `write_pointer - read_pointer` | adder | 4 | 3 | 12 | 4 | 40 |
| lut_fifo | rtl/lane/lut_fifo.v:70 | `write_pointer + 1'b1` | counter | 4 | 3 | 12 | 4 | 40 |
| lut_fifo | rtl/lane/lut_fifo.v:72 | `read_pointer + 1'b1` | counter | 4 | 3 | 12 | 4 | 40 |
| mac_rx | rtl/host/mac_rx.v:80 | `count + 1'b1` | counter | 1 | 6 | 6 | 1 | 16 |
| mac_rx | rtl/host/mac_rx.v:83 | `count > 11'd1518` | compare with constant | 1 | 5 | 5 | 1 | 14 |
| mac_rx | rtl/host/mac_rx.v:85 | `count >= 11'd4` | compare with constant | 1 | 4 | 4 | 1 | 12 |
| mac_rx | rtl/host/mac_rx.v:47 | `count >= 11'd64` | compare with constant | 1 | 2 | 2 | 1 | 8 |
| mac_tx | rtl/host/mac_tx.v:111 | `count < 6'd59` | compare with constant | 1 | 3 | 3 | 1 | 10 |
| mac_tx | rtl/host/mac_tx.v:122 | `count + 1'b1` | counter | 1 | 3 | 3 | 1 | 10 |
| merge2_stream | rtl/lane/merge2_stream.v:89 | `b_first < head_a` | compare | 16 | 32 | 512 | 16 | 1,088 |
| merge2_stream | rtl/lane/merge2_stream.v:151 | `write_a + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:153 | `write_b + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:155 | `read_a + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:157 | `read_b + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:178 | `a_taken + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:180 | `b_taken + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge2_stream | rtl/lane/merge2_stream.v:36 | `arrived + 1'b1` | counter | 8 | 3 | 24 | 8 | 80 |
| merge_compare | rtl/merge/merge_engine.v:759 | `{1'b1, right} - {1'b0, left}` | adder | 72 | 33 | 2,376 | 72 | 5,040 |
| merge_compare | rtl/merge/merge_engine.v:746 | `{1'b1, right[31:0]} - {1'b0, left[31:0]}` | adder | 16 | 17 | 272 | 16 | 608 |
| merge_compare | rtl/merge/merge_engine.v:748 | `{1'b1, right[64:32]} - {1'b0, left[64:32]}` | adder | 16 | 17 | 272 | 16 | 608 |
| merge_compare | rtl/merge/merge_engine.v:750 | `{1'b1, left[64:32]} - {1'b0, right[64:32]}` | adder | 16 | 17 | 272 | 16 | 608 |
| merge_engine | rtl/merge/merge_engine.v:668 | `{{(6 - NB){1'b0}}, child} < {1'b0, last}` | compare | 4 | 13 | 52 | 20 | 184 |
| merge_engine | rtl/merge/merge_engine.v:537 | `taken_count + ONE_H` | adder | 4 | 8 | 32 | 8 | 96 |
| merge_engine | rtl/merge/merge_engine.v:538 | `taken_count + TWO_H` | adder | 4 | 6 | 24 | 8 | 80 |
| merge_engine | rtl/merge/merge_engine.v:580 | `written[{c_half, c_node[0]}] <= 1'b1` | other | 8 | 3 | 24 | 8 | 80 |
| merge_engine | rtl/merge/merge_engine.v:634 | `final_left - 7'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| merge_engine | rtl/merge/merge_engine.v:629 | `left_taken[6:0] < 7'd47` | compare with constant | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:630 | `right_taken[6:0] < 7'd47` | compare with constant | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:635 | `final_left - 7'd2` | adder | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:649 | `left_record + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:650 | `right_record + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_engine | rtl/merge/merge_engine.v:630 | `final_left > 7'd17` | compare with constant | 4 | 2 | 8 | 4 | 32 |
| merge_tree | (no RTL location kept) |  | other | 4 | 15 | 60 | 12 | 168 |
| merge_tree | rtl/merge/merge_tree.v:567 | `delivered + 13'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| merge_tree | rtl/merge/merge_tree.v:571 | `issued + 13'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| merge_tree | rtl/merge/merge_tree.v:103 | `start_runs[5:0] - 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_tree | rtl/merge/merge_tree.v:162 | `count + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| merge_tree | rtl/merge/merge_tree.v:616 | `{3'd0, job_step} >= last_length` | compare | 4 | 3 | 12 | 4 | 40 |
| record_fifo | rtl/link/record_fifo.v:119 | `published_ptr + 1'b1` | counter | 4 | 5 | 20 | 4 | 56 |
| record_fifo | rtl/link/record_fifo.v:191 | `rd_ptr + 1'b1` | counter | 4 | 5 | 20 | 4 | 56 |
| record_fifo | rtl/link/record_fifo.v:93 | `write_at + {{(PW-1){1'b0}}, write_now}` | counter | 4 | 5 | 20 | 4 | 56 |
| record_fifo | rtl/link/record_fifo.v:94 | `free_limit - write_at` | adder | 4 | 5 | 20 | 4 | 56 |
| record_fifo | rtl/link/record_fifo.v:95 | `free_limit + ~write_at` | adder | 4 | 5 | 20 | 4 | 56 |
| reg_bank | rtl/host/reg_bank.v:83 | `offset <= 6'h12` | compare with constant | 1 | 2 | 2 | 1 | 8 |
| result_framer | (no RTL location kept) |  | other | 4 | 13 | 52 | 12 | 152 |
| result_framer | rtl/lane/result_framer.v:158 | `write_pointer + 9'd1` | counter | 4 | 5 | 20 | 4 | 56 |
| result_framer | rtl/lane/result_framer.v:160 | `read_pointer + 9'd1` | counter | 4 | 5 | 20 | 4 | 56 |
| result_framer | rtl/lane/result_framer.v:78 | `queued < 10'd511` | compare with constant | 4 | 5 | 20 | 4 | 56 |
| result_framer | rtl/lane/result_framer.v:98 | `fragment_count + 7'd1` | counter | 4 | 4 | 16 | 4 | 48 |
| result_framer | rtl/lane/result_framer.v:77 | `descriptors_stored < 6'd31` | compare with constant | 4 | 3 | 12 | 4 | 40 |
| result_framer | rtl/lane/result_framer.v:95 | `fragment_index + 6'd1` | counter | 4 | 3 | 12 | 4 | 40 |
| run_former | rtl/lane/run_former.v:227 | `passed + 13'd1` | counter | 4 | 21 | 84 | 12 | 216 |
| run_former | rtl/lane/run_former.v:119 | `records + {12'd0, accept}` | adder | 4 | 7 | 28 | 4 | 72 |
| run_former | rtl/lane/run_former.v:126 | `records + 13'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| run_former | rtl/lane/run_former.v:189 | `sorted_position + 14'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| run_former | rtl/lane/run_former.v:248 | `written + 13'd1` | counter | 4 | 7 | 28 | 4 | 72 |
| run_former | rtl/lane/run_former.v:100 | `records - 13'd1` | counter | 4 | 6 | 24 | 4 | 64 |
| run_former | rtl/lane/run_former.v:191 | `sorted_position[12:0] >= records` | compare | 4 | 6 | 24 | 4 | 64 |
| run_former | rtl/lane/run_former.v:277 | `records[12:6] + {6'd0, records[5:0] != 6'd0}` | adder | 4 | 4 | 16 | 4 | 48 |
| run_former | rtl/lane/run_former.v:128 | `padding_left - 5'd1` | counter | 4 | 3 | 12 | 4 | 40 |
