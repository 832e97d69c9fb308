# Release checks: coverage, four-state run, netlist smoke test

## Line coverage

`make coverage` (flow/coverage.sh) builds the top-level testbench with `--coverage-line`, runs
every top-level test, merges the data with `verilator_coverage` and counts `rtl/` lines only.

| State of the tree | Tests | Total | |
|---|---|---|---|
| b909638 | 15 tests, no flash test | 87.2 % (2,080 of 2,385) | under 90 % |
| working tree before the RELOAD fix, with t_flash | 16 tests | 93.5 % (2,228 of 2,383) | met |

With t_flash, `rtl/host/flash_ctrl.v` went from 38 to 186 of 189 lines. The files that stay
lowest are `rtl/lane/lane_ctrl.v` (291 of 341), `rtl/host/reg_bank.v` (83 of 95),
`rtl/link/link_framer.v` (94 of 114) and `rtl/host/mac_rx.v` (44 of 53).
`rtl/merge/secded_columns.vh` is counted as 0 of 23 although its lines are constant tables. The
check failed as it should at 64.3 % on a tree whose links did not lock.

## Four-state run

`make four-state` runs `tb/top/four_state.sv` under Icarus from reset: the ten control outputs of
the card every 10 ns for 10 us from 2 us after the core reset is released, and nine lane signals
per lane every core clock. It passes at b909638 in 16 s. A run that forces `led[3]` and lane 2's
merge `out_valid` to X fails as it should.

## Smoke test on the synthesized netlist

`make netlist-smoke` writes the flow's netlist as Verilog and runs t_smoke on it under Verilator
with the Yosys cell models where Yosys installs them and `tb/models/ecp5_dp16kd.v` for the block
RAM. It passed at 1c2ffa6: building took about 35 minutes and the run 58 s (30 s for the RTL).
A netlist with one transmit-CRC lookup table inverted failed with 66 errors. It has not been run
on a later commit.

## Rerun at 4d02649

The three checks ran again in a clean clone of 4d02649 (`make coverage`, `make four-state`,
`make netlist-smoke`), beside two place-and-route runs:

| Check | Result |
|---|---|
| Line coverage | 94.0 %, 2,389 of 2,541 lines, against the minimum of 90 % |
| Four-state run | passes, and the planted X is caught |
| Netlist smoke test | did not compile, then passes with the testbench of 39490b4 |

The netlist smoke test had not compiled since a3eb239, whose collision tests read lane control's
internal signals (`dut.core.lanes[0].lane.control`), which the flattened netlist does not have.
Verilator stopped with 49 errors of the form:

```
%Error: tb/top/tb_top.sv:1342:42: Can't find definition of 'lanes' in dotted scope/variable: 'dut.lanes'
```

The testbench now reads those probes only when it simulates the RTL (`PROBES`, undefined for the
card stand-in and for the netlist, which `flow/netlist_smoke.sh` builds with `-DNETLIST`). With
`tb/top/tb_top.sv` and `flow/netlist_smoke.sh` of 39490b4 on the netlist of 4d02649, the build took
3,382 s and t_smoke passed in 51 s. The netlist of a later commit has not been run.

## Rerun at 1c6cfa7

The three checks ran in clean clones of 1c6cfa7, beside place-and-route runs and the other tests:

| Check | Command | Result |
|---|---|---|
| Line coverage | `JOBS=2 make coverage` | 94.7 %, 2,555 of 2,697 lines, against the minimum of 90 % |
| Four-state run | `make four-state` | passes, and the planted X is caught |
| Netlist smoke test | `make netlist-smoke` on the netlist of `make synth` | passes: the Verilator build took 3,927 s and t_smoke 56 s |
