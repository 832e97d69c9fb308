# Release 2.0 at speed grade 7

Release 2.0 is the image of 4cc44a6, seed 1, released from 25cfd2d, which adds only the flash
image as a release check to the sources of 4cc44a6. The release run passed. The external timing
budgets, worked out on its committed seed after the run, then found a flash read that misses at
grade 7, and the fix (bbd7901) was in place and route at landing.

## Release run of 25cfd2d (the image of 4cc44a6)

`make -j6 release SPEED=7` on a clean clone of 25cfd2d passed in 96 minutes (5,761 s wall):
10 checks pass and 3 miss as listed. The netlist is the one of 4cc44a6 (MD5 b4611248...), and
every seed reproduced its figures of `19-grade7-ram-sites.md` to the last digit. CI (`.ci/run`
with an empty HOME, on another clean clone, beside the release run) passed in 791 s, and on a
clean clone of fb7cdb9 (the fix and this record's first form) in 943 s.

| Check | Figure | Target | Verdict |
|---|---|---|---|
| pnr-seeds | seeds 1 (committed) and 4 meet every clock, setup and hold; seed 1 core 80.86, links 125.27 to 147.25, rx 163.35, tx 144.07 MHz | committed seed and one other | met |
| pnr-seeds | seed 2 lane_sclk[0] 124.78; seed 3 lane_sclk[1] 124.08, lane_sclk[3] 124.24, tx_clk 119.45 MHz | 125 MHz | missed as listed |
| cdc-routed | Gray skew at most 0.90 ns (bound 8.0 or 13.3 ns) on seed 1 | pass | met |
| ci | `make ci` passes (equivalence proofs, units, short top-level tests, 5 of 5 planted faults) | pass | met |
| test-top | 35 of 35 | all pass | met |
| model | link_protocol 2,425,367 states, lane_pipeline 2,276,882 states, no violation | pass | met |
| fullrun | 8 of 9; merge 4,298, flush 147 (148 in f_latency), latency 109.4 us, link failures 193.8 to 210.1 us | every run | f_minimum_2048 missed as listed (96.73 to 96.75 %, credit wait up to 340.19 us) |
| coverage | 95.2 % (2,829 of 2,971 lines) | 90 % | met |
| four-state | passes with traffic, both planted unknowns caught | pass | met |
| netlist-smoke | t_smoke on the netlist passes | pass | met |
| unit-tables | every unit a third over its clock on three seeds; whole lane 91.70 to 98.37 MHz | 100 MHz | whole lane missed as listed |
| flash-image | 4 MB file, both images 1,757,680 bytes compressed, boot 0x200000, jump page at 0x3FFF00; check passes | pass | met |

The checks ran side by side: model ended after 7 minutes, fullrun 14, four-state 16, coverage 23,
ci 29, unit-tables 31, test-top 35, netlist-smoke 40, and the seeds after 96 (router2 1,059 to
2,974 iterations, 33 to 79 minutes).

The seeds' table as `flow/seeds_table.py` wrote it:

| Clock | Target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 75 | 80.86 | 76.02 | 76.65 | 77.80 |
| lane_sclk[0] | 125 | 125.27 | 124.78 | 150.51 | 134.32 |
| lane_sclk[1] | 125 | 137.67 | 131.77 | 124.08 | 130.60 |
| lane_sclk[2] | 125 | 147.25 | 132.61 | 141.68 | 125.06 |
| lane_sclk[3] | 125 | 134.52 | 140.94 | 124.24 | 129.13 |
| rgmii_rxc | 125 | 163.35 | 164.26 | 158.00 | 165.95 |
| tx_clk | 125 | 144.07 | 152.14 | 119.45 | 136.61 |
| hold violations | 0 | 0 | 0 | 0 | 0 |
| router2 iterations | | 2506 | 2974 | 1500 | 1059 |
| wall time, min | | 77 | 92 | 52 | 46 |
| result | | met | missed | missed | met |

The placement of the committed seed is `20-release-2.0.png` (lanes 0 to 3 in red, green, blue and
amber, the host in purple, block RAMs as squares).

## External timing budgets at grade 7

`flow/io_budget.py` takes the I/O cells' figures from the Trellis timing database of each grade
and the routed delays from nextpnr's report, and prints the budgets of `doc/interface.rst`. On
seed 1 of the release run, with the sample of the released flash controller
(`--flash-sample-delay 0`):

    io_budget: margin | Link inputs margin each side after training | 0.765 ns met
    io_budget: margin | Status outputs margin each side of the bit centre | 6.584 ns met
    io_budget: margin | RGMII transmit setup margin | 0.493 ns met
    io_budget: unknown | RGMII receive hold margin | 1.202 ns, met while t <= 1.202 ns
    io_budget: margin | Flash read setup margin | -4.951 ns missed
    io_budget: margin | Flash write setup margin | 20.319 ns met
    io_budget: 11 margins at grade 7, 1 negative

The flash read is the miss. `flash_clk` runs 10.43 ns from its flop near the host to USRMCLK
at the bottom edge and MISO 10.14 ns back to the shift register (5.69 and 6.83 ns at release
1.0, grade 8, where the read kept 3.18 ns). With USRMCLK 3 ns, the board 1 ns and the flash's
clock-to-output 6 ns assumed, the loop takes 31.6 ns of the 26.7 ns half period, and 27.6 ns
with those three taken as zero. nextpnr reports the path as `<async>` and no check failed on it.
The RGMII receive hold depends on the delay of the clock network from RXC's input cell to the
IDDRX1F cells, which neither the database nor the report gives.

The fix (bbd7901) samples MISO a core clock after SCK rises, 40.0 ns after the falling edge; the
flash holds its bit until the next falling edge reaches it, 53.3 ns after the last. On the same
routes that gives 8.38 ns of setup and 24.64 ns of hold. The top-level flash model now turns MISO
30 ns after the card's SCK flop falls: `t_flash` fails with the former sample (3 errors) and
passes with the new one, as do `t_flash_stuck`, `t_flash_cut`, `t_flash_collisions`,
`t_registers` and `t_smoke` on both simulators and the host unit tests. `make io-budget` (`io_budget.py --check`)
joined the release in 8849586, judged against a listed bound for the RGMII receive hold, and it
failed once on the released sample (the miss above) before the fix.

## Release run of 8849586 (the flash fix), at landing

`make -j6 release SPEED=7` on a clean clone of 8849586 started beside the end of the run above,
with seeds 5 and 6 of the same netlist routed beside it by hand. Every check but the seeds had
ended at landing, with the figures of 25cfd2d but two:

- test-top 35 of 35, with the slower flash model; coverage 95.2 % (2,835 of 2,977 lines);
- ci, model, four-state, netlist-smoke and unit-tables as above; fullrun 8 of 9 with the same
  figures.

The placements' estimates before routing (MHz, lanes 3 to 0, tx, rx, core):

| Seed | lane_sclk[3] | [2] | [1] | [0] | tx_clk | rgmii_rxc | core_clk |
|---|---|---|---|---|---|---|---|
| 1 | 144.99 | 154.01 | 136.56 | 101.44 | 133.89 | 130.17 | 66.73 |
| 2 | 131.46 | 146.39 | 149.16 | 143.53 | 141.98 | 136.44 | 69.07 |
| 3 | 131.46 | 149.50 | 151.01 | 128.73 | 127.89 | 141.98 | 66.68 |
| 4 | 131.46 | 149.12 | 136.56 | 149.59 | 127.81 | 142.09 | 68.55 |
| 5 | 140.65 | 144.53 | 146.39 | 154.68 | 139.18 | 147.91 | 61.50 |
| 6 | 136.05 | 152.77 | 159.69 | 136.39 | 152.77 | 136.48 | 69.30 |

(4cc44a6's seeds estimated 65.07 to 67.74 MHz on the core clock before routing to 76.02 to
80.86 after.) Seed 2 routed after 4,269 router2 iterations and misses two clocks, the others had
not converged at landing (seed 4 at 4,434 iterations with 8 wires overused, seeds 1, 3, 5 and 6
at 1,432 to 2,544 with 353 to 748), so the release of 8849586 has no verdict and the committed
seed does not route in time:

    seed 2 of 8849586: core_clk 74.84 (missed), lane_sclk[0..3] 128.50 / 136.57 / 138.26 / 122.93
    (lane 3 missed), rgmii_rxc 146.39, tx_clk 149.32 MHz, hold 0
    core_clk, 13.36 ns: core.host.flash.length[29] (74,3) -> 4.21 ns -> busy (39,2), FLASH_CMD's range check
    lane_sclk[3], 8.14 ns: records.u_rd_gray_sync.stable[8] -> rd_gray_at_wr -> free_limit, 10 nets

On that seed the flash read keeps 13.47 ns of setup and 19.94 ns of hold, and every other margin
of `make io-budget` is as on 4cc44a6. The flash controller's range check on a FLASH_CMD write and
the record FIFO's decode of the read pointer into its free limit are the two paths to take next.

## What failed or went unchecked

The flash read of release 2.0 misses at grade 7 (README known issue 28), and its fix has no
closed seed. The RGMII receive hold is open until the clock network's delay is known (known
issue 27). The USRMCLK, board, PHY, flash and node figures of every budget are assumed. The
release's closure margin is 0.004 to 0.017 ns on the meeting seeds. Power-up loads the fallback
image (known issue 18), and nothing of the boot was tried without a board.
