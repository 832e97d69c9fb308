# First place and route of the whole card, speed grade 8

Run: `make synth` at commit 7b44024 (the synthesized netlist the pack of this record came from),
then `FLOORPLAN=loose flow/pnr.sh build/pnr2/seed2_loose 2 8`, which runs

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json card_top.json --lpf constr/card.lpf \
    --placer static --router router2 --seed 2 --pre-place flow/floorplan.py \
    --post-route flow/placement_dump.py --report report.json --detailed-timing-report
```

with no allow-fail or allow-unconstrained option. Placement took about 25 minutes and router2
780 s. nextpnr stopped on the timing failure after writing the configuration, and
`ecppack --compress` packed it into a 1,856,635-byte bitstream (not committed). The placement
is in `03-first-pnr.png`: lane 0 red (upper left), lane 1 green (lower left), lane 2 blue
(upper right), lane 3 amber (lower right), host purple, block RAM as squares.

## Utilisation

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB | 73,548 | 83,640 | 87 % |
| TRELLIS_FF | 39,356 | 83,640 | 47 % |
| TRELLIS_RAMW (distributed RAM) | 2,223 | 10,455 | 21 % |
| DP16KD | 187 | 208 | 89 % |
| TRELLIS_IO | 71 | 365 | |
| IOLOGIC / SIOLOGIC | 32 / 11 | 224 / 141 | |
| EHXPLLL, CLKDIVF, ECLKSYNCB, DCCA | 1, 4, 6, 8 | 4, 4, 10, 56 | |

The same netlist needed 93,806 COMB (112 %) before the merge tree and run former were
reduced (`01-first-pack.md`).

## Timing

| Clock | Achieved | Target | |
|---|---|---|---|
| core_clk | 50.15 MHz | 75 MHz | missed |
| lane_sclk[0] | 105.66 MHz | 125 MHz | missed |
| lane_sclk[1] | 97.75 MHz | 125 MHz | missed |
| lane_sclk[2] | 103.07 MHz | 125 MHz | missed |
| lane_sclk[3] | 114.92 MHz | 125 MHz | missed |
| rgmii_rxc | 128.80 MHz | 125 MHz | met |
| tx_clk | 127.23 MHz | 125 MHz | met |

nextpnr listed no hold violation on this run. (This record first said that nextpnr-ecp5 0.11
reports no hold analysis; it does check hold after routing and lists only violating paths, as
`06-hold.md` shows.)

The core path starts at the record FIFO's block RAM output, which is read without a register
(4.26 ns clock to out), crosses 3.7 ns of routing to the lane control, and goes through the
header checks, the run former's write enable, the bank table and the credit adder, about 20 ns
in all:

```
clk-to-q  4.26  4.26 Source core.lanes[2].records.memory.0.0.DOB1
 routing  3.71  7.97 Net core.lanes[2].fifo_data[19] (87,46) -> (94,17)
 ...
 routing  1.09 15.51 Net core.lanes[2].lane.control.bank_next[0]_LUT4_Z_1_C_LUT4_Z_D_LUT4_Z_C[2]
   logic  0.35 15.87 Source $nextpnr_CCU2C_738$CCU2_COMB0.FCO
 ...    core.lanes[2].lane.control.pending_TRELLIS_FF_Q_DI ... (credit adder carry chain)
```

The link domains miss on the framer's CRC residue and block counter (lane 1, 10.23 ns, starting
with 2.13 ns of routing from (7,92)) and on `link_align`'s word-alignment attempts counter (lanes
0 and 3, 8.7 to 9.5 ns). Out of context the same link logic reached 148 to 156 MHz, so most of the
loss is placement spread in a card that is 87 % full.

## Crossings

`python3 flow/cdc_check.py build/trial3/synth/card_top.json --pnr build/pnr2/seed2_loose/report.json`
passes: every Gray pointer's bit-to-bit skew is within its bound (worst 1.57 ns against 8 ns on
the record FIFO read pointer of lane 3), and every routed cross-clock connection is one that the
netlist analysis had found. The worst cross-clock paths are the core reset into the link-domain
reset synchronizers (6.46 to 7.67 ns), which are asynchronous assertions.

## Other seeds and the floorplan

Seeds 1 and 4 without a floorplan and seed 3 with the loose plan did not route. After about 45
minutes of router2 their overuse was rising again: seed 1 at iteration 16 with 22,151 overused
wires, seed 4 at iteration 20 with 32,008, and seed 3, which had come down to about 900 overused
wires around iteration 50, at iteration 86 with 5,618. They were stopped. The placements without
a floorplan also had about 25 % more wire (placer wirelength 627,000 to 671,000 against 482,000
to 492,000 with the loose plan). So only one seed of four has routed, and the release's rule of
the committed seed and one of three others is not yet met. The architecture's strict quadrants
(`FLOORPLAN=1`) did not get through nextpnr's strict legalisation in 20 minutes on three seeds
and were stopped. The first attempt with router1 routed about 18,000 of 328,585 arcs in 340 s and
was stopped in favour of router2.

## Next

1. Register the record FIFO's read data and split the lane control's decision from its table
   updates, so that the block RAM output, the header checks and the credit adder are in
   different clocks.
2. Pipeline the framer's CRC residue check and block counter, and the aligner's attempts counter.
3. Tighten the floorplan so that each lane's record FIFO and framer sit beside its link, then
   rerun four seeds.
