#!/bin/sh
# Hold analysis probe and report checker self-test: run.sh OUTDIR
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/hold/probe}
mkdir -p "$out"
cd "$root"

status=0
pass() { echo "pass  $1"; }
fail() { echo "FAIL  $1"; status=1; }

for tool in yosys nextpnr-ecp5 verilator iverilog python3; do
    command -v $tool > /dev/null || { echo "FAIL  $tool not found"; exit 1; }
done
nextpnr-ecp5 --version 2>&1 | tee "$out/version.txt"

# lint and compile
for variant in "" -GLATE_CAPTURE=1 -GLATE_LAUNCH=1; do
    verilator --lint-only -Wall $variant flow/hold_probe/hold_probe.v > "$out/lint$variant.txt" 2>&1 \
        && pass "probe lint $variant" || fail "probe lint $variant (see $out/lint$variant.txt)"
done
iverilog -g2012 -o "$out/probe.vvp" flow/hold_probe/hold_probe.v > "$out/iverilog.txt" 2>&1 \
    && pass "probe compiles under Icarus" || fail "probe under Icarus (see $out/iverilog.txt)"

# synthesis of the three variants
synth() {
    name=$1
    shift
    yosys -q -l "$out/$name.yosys.log" -p "read_verilog -DSYNTHESIS flow/hold_probe/hold_probe.v; $*
        synth_ecp5 -top hold_probe -json $out/$name.json" > /dev/null 2>&1
}

synth clean "" || fail "clean synthesis"
synth late_capture "chparam -set LATE_CAPTURE 1 hold_probe;" || fail "late_capture synthesis"
synth late_launch "chparam -set LATE_LAUNCH 1 hold_probe;" || fail "late_launch synthesis"

# place and route, two at a time, with the card's own timing settings
place() {
    name=$1
    CLOCK_ROUTE_TXT="$out/$name.clock_route.txt" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 \
        --json "$out/$name.json" --lpf flow/hold_probe/hold_probe.lpf \
        --post-route flow/hold_probe/clock_route.py \
        --report "$out/$name.report.json" --detailed-timing-report \
        --log "$out/$name.log" > /dev/null 2>&1
    echo $? > "$out/$name.rc"
}

place clean &
place late_capture
wait
place late_launch

# report checker on each run
# report NAME [RUN]: a doctored log NAME.log is read with the report of RUN
report() {
    name=$1
    run=${2:-$1}
    python3 flow/report.py --pnr "$out/$run.report.json" --log "$out/$name.log" \
        > "$out/$name.report.txt" 2> "$out/$name.report.err"
}

report clean
[ $? -eq 0 ] && [ "$(cat "$out/clean.rc")" = 0 ] && grep -q "^Hold (nextpnr after routing): 0 violations" "$out/clean.report.txt" \
    && pass "clean probe: no hold violation, report passes" || fail "clean probe (see $out/clean.report.*)"

# nextpnr misses the real hazard, so only the derived-clock rule catches it
report late_capture
[ $? -ne 0 ] && [ "$(cat "$out/late_capture.rc")" = 0 ] \
    && grep -q "^Hold (nextpnr after routing): 0 violations" "$out/late_capture.report.txt" \
    && grep -q "hold not checked on clocks derived through logic" "$out/late_capture.report.err" \
    && pass "late capture clock: nextpnr lists no hold violation, report fails on the derived clock" \
    || fail "late capture clock (see $out/late_capture.report.* and $out/late_capture.log)"

report late_launch
[ $? -ne 0 ] && [ "$(cat "$out/late_launch.rc")" != 0 ] \
    && grep -q "^Hold (nextpnr after routing): 1 violations" "$out/late_launch.report.txt" \
    && grep -q "1 hold violations" "$out/late_launch.report.err" \
    && pass "late launch clock: nextpnr lists a hold violation, report fails on it" \
    || fail "late launch clock (see $out/late_launch.report.* and $out/late_launch.log)"

# doctored logs
grep -v "Clock to clock delay" "$out/late_launch.log" > "$out/no_related.log"
report no_related late_launch
[ $? -ne 0 ] && grep -q "not met: 1 hold violations, log has errors$" "$out/no_related.report.err" \
    && pass "hold violation alone fails the report" || fail "hold violation alone (see $out/no_related.report.err)"

sed '/Routing complete/,$d' "$out/clean.log" > "$out/unrouted.log"
report unrouted clean
[ $? -ne 0 ] && grep -q "no routing result" "$out/unrouted.report.err" \
    && pass "log cut before routing fails the report" || fail "log cut before routing (see $out/unrouted.report.err)"

grep -v "Critical path report for" "$out/clean.log" > "$out/no_paths.log"
report no_paths clean
[ $? -ne 0 ] && grep -q "no path report after routing" "$out/no_paths.report.err" \
    && pass "log without path reports fails the report" || fail "log without path reports (see $out/no_paths.report.err)"

sed '/^ERROR: Hold/,/ns routing$/d' "$out/late_launch.log" > "$out/lost_path.log"
report lost_path late_launch
[ $? -ne 0 ] && grep -q "announces 1 hold violations but lists 0 paths" "$out/lost_path.report.err" \
    && pass "hold count without its paths fails the report" || fail "hold count without its paths (see $out/lost_path.report.err)"

sed '/^ERROR: Hold/,/ns routing$/{/ns routing$/d}' "$out/late_launch.log" > "$out/open_path.log"
report open_path late_launch
[ $? -ne 0 ] && grep -q "log ends inside a hold path" "$out/open_path.report.err" \
    && pass "unterminated hold path fails the report" || fail "unterminated hold path (see $out/open_path.report.err)"

exit $status
