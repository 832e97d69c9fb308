# Legalisation stalls taken apart, and the registered result handshake placed

All runs are grade 8, `flow/pnr.sh` (static placer, router2 with `--router2-alt-weights`), run
side by side with other work on the machine, so their run times are longer than on an idle one.

## Strict legalisation

At 2b78ece (the netlist of a39687e with the transmit register) every seed of the loose plan
stalled in nextpnr's strict legalisation, as three of four had at 8ca3fd5
(`10-pnr-staged.md`). When a seed gets through, the step takes one to four minutes. We probed the
same netlist with different sets of cells in the regions:

| Cells in the regions | Plan | Seeds | Strict legalisation |
|---|---|---|---|
| all lane cells (as before) | loose | 1, 2, 3, 4 | stalled; stopped after 22, 8, 21 and 8 min |
| all but flip-flops | loose | 2, 4, 5 | stalled; stopped after 21, 7 and 7 min |
| logic LUTs and block RAMs (chains, distributed RAMs, flip-flops free) | loose | 1, 2 | passed within 4 min |
| block RAMs and distributed RAM write ports | loose | 1 | passed within 4 min |
| none | none | 1 | stalled; stopped after 26 min |
| logic LUTs and block RAMs, host band to y = 16 | planned quadrants | 1 | stalled in the block RAM step (325 cells), stopped after 16 min |
| logic LUTs and block RAMs, host band to y = 22 | planned quadrants | 1 | passed |

The commit message of cab3d55 gives "more than 15 minutes" for every stalled seed; four of them
were stopped after 7 to 8 minutes, which is already twice the longest pass.

The legaliser places carry chains and distributed RAMs first, largest first, and never rips one
up once placed. For each it draws random tiles around the solver's position and widens the search
until a tile takes the whole cluster inside its region, with no limit on the number of draws
(`common/place/placer_static.cc`, `legalise_placement_strict`, read through the code search). A
profile of a stalled seed spent its time in memory allocation and release, which that branch does
for every draw and the single-cell branch does not. With the chains and RAMs out of the regions
both seeds passed, and with them in the regions every seed stalled. A flip-flop only fits a tile
whose flip-flops share its clock and set/reset net, and the netlist has 397 such sets, 188 of them
with four flip-flops or fewer, so flip-flops were left out as well. The seed without any region
stalled too, so the regions are not the only cause and the card's fill (91 % of the LUT
positions) is close to what this legaliser handles.

The block RAM step of the planned layout stalled because the host band (y = 1 to 16) holds no
block RAM site: the rows are at y = 22, 46, 70 and 82, and the host's frame FIFOs must sit in the
band. At 87837c7 the band reaches y = 22.

`flow/floorplan.py` now leaves chains, distributed RAMs and flip-flops out of every region
(`FLOORPLAN_CLUSTERS=1` and `FLOORPLAN_FF=1` put them back), and `FLOORPLAN=blocks` places only
the block RAMs.

## Four seeds at 87837c7

`make synth pnr-seeds` on 87837c7 (gatherer slots, the DROPS terms registered, the new
floorplan), with two seeds of the planned layout (`FLOORPLAN=1`) and two with nextpnr's analytic
placer (`PLACER=heap`) beside them on the same netlist. The netlist packs to 71,556 COMB,
37,226 FF, 2,431 RAMW and 187 of 208 DP16KD.

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | not placed | not placed | 59.56 | 57.19 |
| lane_sclk[0] | 125 | | | 121.91 | 135.03 |
| lane_sclk[1] | 125 | | | 141.08 | 142.47 |
| lane_sclk[2] | 125 | | | 141.46 | 116.99 |
| lane_sclk[3] | 125 | | | 146.86 | 140.23 |
| rgmii_rxc | 125 | | | 142.90 | 133.94 |
| tx_clk | 125 | | | 137.84 | 156.84 |
| hold violations | 0 | | | 0 | 0 |
| router2 iterations | | | | 1,590 | 1,406 |
| router2 time, s | | | | 6,184 | 5,931 |
| wall time, min | | 27 (stopped) | 62 (stopped) | 132 | 129 |

Seed 1 stalled in strict legalisation: it entered the step nine minutes in and had not left it
18 minutes later, where the other three took about a minute. Seed 2 legalised, then printed
nothing after annealing iteration 15 for 44 minutes while still using a core, and was stopped.
Neither stall is explained yet. Seeds 3 and 4 placed and routed, and both miss the core clock by
a fifth. Seed 3 misses lane 0's link clock (8.20 ns, the framer's rollback into the record FIFO's
write space flag) and seed 4 lane 2's (8.55 ns, the write pointer into the same flag).

The core clock's critical paths changed from the previous run. On seed 3 it runs from the
register bus address through a decode that synthesis shared with the flash controller, across
the device into lane 0's register read multiplexer:

```
Info:   clk-to-q  0.40  0.40 Source core.host.registers.reg_addr_TRELLIS_FF_Q_2.Q
Info:    routing  2.81  3.20 Net core.reg_addr[2] (62,19) -> (62,19)
Info:    routing  9.18 13.08 Net core.host.flash.data_window_LUT4_B_D_LUT4_D_1_Z[1] (62,19) -> (9,18)
Info:                          Sink core.lanes[0].lane.control.reg_rdata_TRELLIS_FF_Q_19_DI_LUT4_Z_D_..
Info: 1.65 ns logic, 15.14 ns routing
```

On seed 4 it runs from the core reset flop into lane 1's merge tree clear and from there to
the LSR inputs at the far end of the lane:

```
Info:   clk-to-q  0.40  0.40 Source core.core_reset_TRELLIS_FF_Q.Q
Info:    routing  9.03  9.43 Net core_reset (61,9) -> (23,78)
Info:    routing  7.59 17.20 Net core.lanes[1].lane.tree.clear_LUT4_C_Z_..[1] (23,78) -> (41,90)
Info:      setup  0.29 17.49 Source core.lanes[1].lane.tree.engine5.c_same_TRELLIS_FF_Q.LSR
Info: 0.86 ns logic, 16.62 ns routing
```

Both are routes from the host across the device with logic behind them. At ee13023 each lane
registers its own kept copy of the core reset and of the register bus, and the host registers
the lanes' answers before its multiplexer.

The crossing check on both routed results passes (`flow/cdc_check.py --pnr`): every Gray bus's
routed skew is at most 0.81 ns (seed 3) and 0.69 ns (seed 4) against bounds of 8.00 and 13.33 ns.
ecppack packs seed 3's configuration (1,814,031 bytes), by hand since `flow/pnr.sh` stops on the
timing failure. `11-pnr-slots.png` is the placement of seed 3: lane 0 red, lane 1 green, lane 2
blue, lane 3 amber, host purple, block RAMs as squares.

The side runs on the same netlist:

| Placer, plan | Seed | Placement | Core estimate after annealing, MHz | Routing |
|---|---|---|---|---|
| static, planned quadrants | 1 | legalised | 48.18 | stopped after 148 min at iteration 1,453, 308 wires overused |
| static, planned quadrants | 2 | legalised | 43.50 | stopped after 148 min at iteration 1,397, 332 wires overused |
| heap, loose | 1 | placed in 25 min | 68.61 | stopped at iteration 135, 4,997 wires overused |
| heap, loose | 2 | placed | not read | stopped at iteration 54, 4,754 wires overused |

The planned quadrants now legalise, but their core estimate is lower and router2 did not converge
within the time the loose plan's seeds took to finish. The analytic placer gets through where the
static one stalls, with a better core estimate, but its placement leaves router2 about four times
as many overused wires at the same iteration, so neither variant replaces the loose plan with the
static placer.

Not run on this netlist: the whole-lane out-of-context timing and the smoke test on the netlist.
