# Hold analysis in nextpnr-ecp5

The installed tool reports itself as `nextpnr-0.11.1`. Earlier records said that it does no hold
analysis, because no log of ours had a hold line. That was the wrong reading. nextpnr computes
hold (min-delay) slack on every routed run, with no option needed, and prints a hold list only
when at least one path violates. A clean log therefore has no hold line at all.

## Probe

`flow/hold_probe/run.sh build/hold/probe` builds `flow/hold_probe/hold_probe.v` three times and
routes each build with the card's settings (`--speed 8`, LFE5U-85F CABGA381 pins from bank 1, the
clock at 125 MHz, no allow-fail or allow-unconstrained option). Every build has an eight-flop shift
register on the global clock. Two of them add a flop pair across a second clock that is the first
one taken through eight LUT4 buffers in the fabric. With `LATE_CAPTURE` the capturing flop gets
that late clock, which is a real hold hazard. With `LATE_LAUNCH` the launching flop gets it, which
is safe for hold. A post-route hook (`flow/hold_probe/clock_route.py`) writes the routed delay of
every arc of the late clock.

| Build | nextpnr exit | Hold list in the log | Hold by nextpnr's own delays |
|---|---|---|---|
| clean | 0 | none | met |
| `LATE_CAPTURE` | 0 | none | violated, capture clock late |
| `LATE_LAUNCH` | 1 | 1 violation, slack -0.31 ns | met, launch clock late |

nextpnr flags the safe build and passes the hazardous one. In the `LATE_CAPTURE` build the late
clock reaches the capturing flop after 1.44 ns of LUT delay and 5.82 ns of routing (1.31 ns from
the pin buffer to the first LUT, 4.08 ns between the LUTs, 0.44 ns to the flop). The data leaves a
flop on the global clock and arrives 0.71 to 0.78 ns after that clock's edge, and the flop input
needs 0.23 ns of hold (the figure in the other build's hold list). Only a delay of more than about
6.8 ns in the global network, which nextpnr does not model, could make up the difference. nextpnr
times the crossing as a setup path, with the clock-to-clock delay added to the data instead of
subtracted from it:

```
Info: Critical path report for cross-domain path 'posedge $glbnet$clk$TRELLIS_IO_IN' -> 'posedge clk_late':
Info: clk-to-clk  1.44  1.44 Net  (74,2) -> (75,2)
Info:   clk-skew -0.44  1.00 Net  (74,2) -> (75,2)
Info:   clk-to-q  0.40  1.40 Source dout_TRELLIS_FF_Q.Q
Info:    routing  0.38  1.78 Net dout$TRELLIS_IO_OUT (74,2) -> (75,2)
```

The mirror build gets the same term with the opposite sign and fails hold:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge clk_late' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (76,2) -> (75,2)
Info:   clk-skew  0.64 -0.80 Net  (76,2) -> (75,2)
Info:   clk-to-q  0.33 -0.47 Source genblk2.late_launch.launched_TRELLIS_FF_Q.Q
Info:    routing  0.39 -0.08 Net genblk2.late_launch.launched (76,2) -> (75,2)
Info:       hold -0.23 -0.31 Source genblk2.late_launch.landed_TRELLIS_FF_Q.M
```

We also ran both crossing builds with `--router router2 --placer static`, `--tmg-ripup`,
`--no-tmdriv`, `--ignore-rel-clk`, `--detailed-timing-report`, seed 2 and speed grade 7. None of
these changes the outcome. There is no option that turns hold analysis on or off.

## What the source says

We read these files of the YosysHQ/nextpnr repository, in the versions held by the code search,
and the installed binary behaves as they describe.

* `common/kernel/timing.cc`. The final analysis (`timing_analysis`) runs with `setup_only` false
  and `with_clock_skew` true. `get_min_delay_violations` checks every register input against
  launches from its own clock and from related clocks, and skips unrelated pairs. The hold slack is
  the minimum arrival less the capture requirement plus the clock-to-clock delay, and a path with a
  slack of zero or less is listed. With clock skew on, the routed delay to each flop's clock pin is
  added to the launch arrival and to the capture requirement. Two clocks are related when they
  trace back through combinational cells to one common net (`identify_related_domains`), and their
  clock-to-clock delay is the difference of the cell delays only, without the routing between them.
* `common/kernel/timing_log.cc`. The count and one `ERROR` per path (at most ten) are printed
  beside the critical paths only when the count is above zero. With `--timing-allow-fail` they
  become warnings.
* `common/kernel/context.cc`. `getNetinfoRouteDelay` returns zero for a global net on ECP5, so the
  primary clock network is taken as having no delay and no skew.
* `common/kernel/report.cc`. The JSON report has utilisation, Fmax, critical paths and net timings,
  and no hold results. The log is the only record of hold.

The nextpnr pull request "timing: Fix sign of related clock-to-clock delay" describes the same
inverted sign, with the same kind of test design, and changes it. The installed 0.11.1 still
behaves as before that change.

## Conclusion for the card

nextpnr-ecp5 0.11.1 computes and reports hold on every routed run. Within one clock on a global
network the check compares the data path's minimum delay with the cell's hold time and takes the
clock network as ideal. Across clocks it checks only pairs it considers related, and for those the
result is wrong. Neither limit touches the card as built. Every clock of the card is on a DCCA
global or an edge clock, none is made in logic (`flow/cdc_check.py` already fails on a clock made
in logic), every crossing goes through a synchronizer or a Gray-pointer FIFO, and no path relies
on a timed phase between clocks. The first routed card run (`build/pnr2/seed2_loose/pnr.log`,
`03-first-pnr.md`) has no hold list and no clock-to-clock line, so nextpnr found no hold
violation on that seed. The same holds for the other 61 routed nextpnr logs that we found under
`build/` when this record was written.

## Report checker

`flow/report.py` now reads the part of the log after `Routing complete.` for every place and route
check (`flow/pnr.sh`, `flow/ooc.sh`). It counts the hold violations, takes each listed path's slack
from its last total, and writes the result beside the log (`pnr_hold.json`, or `pnr<seed>_hold.json`
out of context) as well as into the summary. It fails on any hold violation, on any clock-to-clock
line (hold is not checked correctly on such a pair), and when the routed part of the log, its path
reports or its clock summary are missing, or the hold count and the listed paths disagree.

| Run | Before | After |
|---|---|---|
| probe, clean | pass | pass, 0 hold violations |
| probe, `LATE_CAPTURE` | pass | fail, derived clock not checked |
| probe, `LATE_LAUNCH` | fail on "log has errors" | fail, 1 hold violation at -0.31 ns |
| card, seed 2 with the loose plan | fail on Fmax, hold lines were pin and net names | fail on Fmax, 0 hold violations |

`run.sh` also feeds the checker doctored copies of the probe logs: the hold list without its
clock-to-clock line, a log cut before routing, a log without path reports, a count whose path is
gone, and a path without its closing line. Each one fails as it should. With the hold rule or the
derived-clock rule of the checker disabled on purpose, `run.sh` reports the matching case as a
failure, and both were restored afterwards.

## Not checked

* Skew within the global clock network, which nextpnr takes as zero.
* The hand-over from ECLK to SCLK inside the IDDRX2F cells, and the two edge-clock trees of links 1
  and 3, which the open database does not time.
* Hold at the pins, which belongs to the link and RGMII budgets.
* Hold on seeds 1, 3 and 4 of the card, which did not route.
