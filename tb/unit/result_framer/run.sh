#!/bin/sh
# result_framer unit tests under Icarus and Verilator: run.sh OUTDIR, with LANE_RTL to test sources from another folder
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/units/result_framer}
mkdir -p "$out"

lane=${LANE_RTL:-$root/rtl/lane}
rtl="$lane/result_framer.v $lane/lut_fifo.v"
tests="framer_sizes framer_random framer_events framer_overlap framer_full framer_descriptors_full framer_rate framer_slots"

iverilog -g2012 -o "$out/tb.vvp" "$here/tb_result_framer.sv" $rtl || exit 1
verilator --binary --timing -j 2 -O2 --top-module tb_result_framer -Mdir "$out/verilator" \
    "$here/tb_result_framer.sv" $rtl > "$out/verilator_build.log" 2>&1 || { cat "$out/verilator_build.log"; exit 1; }

status=0
for test in $tests; do
    vvp -n "$out/tb.vvp" +TEST=$test > "$out/$test.icarus.log" 2>&1
    grep -q "^PASS $test" "$out/$test.icarus.log" && echo "icarus    $test pass" || { echo "icarus    $test FAIL"; status=1; }
    "$out/verilator/Vtb_result_framer" +TEST=$test > "$out/$test.verilator.log" 2>&1
    grep -q "^PASS $test" "$out/$test.verilator.log" && echo "verilator $test pass" || { echo "verilator $test FAIL"; status=1; }
done
# a result wider than the queue word must stop the run
for test in framer_count_overflow framer_sum_overflow; do
    vvp -n "$out/tb.vvp" +TEST=$test > "$out/$test.icarus.log" 2>&1
    grep -q "does not fit the queue word" "$out/$test.icarus.log" && ! grep -q "^PASS" "$out/$test.icarus.log" \
        && echo "icarus    $test stopped" || { echo "icarus    $test FAIL, not stopped"; status=1; }
    "$out/verilator/Vtb_result_framer" +TEST=$test > "$out/$test.verilator.log" 2>&1
    grep -q "does not fit the queue word" "$out/$test.verilator.log" && ! grep -q "^PASS" "$out/$test.verilator.log" \
        && echo "verilator $test stopped" || { echo "verilator $test FAIL, not stopped"; status=1; }
done
exit $status
