#!/bin/sh
# run_former unit tests under Icarus and Verilator: run.sh OUTDIR, with LANE_RTL to test sources from another folder
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/units/run_former}
mkdir -p "$out"

lane=${LANE_RTL:-$root/rtl/lane}
rtl="$lane/run_former.v $lane/bitonic16.v $lane/merge2_stream.v"
tests="former_sizes former_patterns former_r9 former_rate former_empty_end former_oversize former_back_to_back former_abort"
merge_tests="merge_ties merge_bypass merge_short merge_random"

iverilog -g2012 -o "$out/tb.vvp" "$here/tb_run_former.sv" $rtl || exit 1
verilator --binary --timing -j 2 -O2 --top-module tb_run_former -Mdir "$out/verilator" \
    "$here/tb_run_former.sv" $rtl > "$out/verilator_build.log" 2>&1 || { cat "$out/verilator_build.log"; exit 1; }

# the merge stage alone at each RUN_BITS of the former, Verilator running ten times as many clocks
iverilog -g2012 -o "$out/merge.vvp" "$here/tb_merge2_stream.sv" "$lane/merge2_stream.v" || exit 1
verilator --binary --timing -j 2 -O2 --top-module tb_merge2_stream -Mdir "$out/verilator_merge" \
    "$here/tb_merge2_stream.sv" "$lane/merge2_stream.v" > "$out/verilator_merge_build.log" 2>&1 ||
    { cat "$out/verilator_merge_build.log"; exit 1; }

status=0
check() {
    grep -q "^PASS $2" "$3" && echo "$1 $2 pass" || { echo "$1 $2 FAIL"; status=1; }
}

for test in $tests; do
    vvp -n "$out/tb.vvp" +TEST=$test > "$out/$test.icarus.log" 2>&1
    check "icarus   " $test "$out/$test.icarus.log"
    "$out/verilator/Vtb_run_former" +TEST=$test > "$out/$test.verilator.log" 2>&1
    check "verilator" $test "$out/$test.verilator.log"
done

for test in $merge_tests; do
    vvp -n "$out/merge.vvp" +TEST=$test > "$out/$test.icarus.log" 2>&1
    check "icarus   " $test "$out/$test.icarus.log"
    "$out/verilator_merge/Vtb_merge2_stream" +TEST=$test +CLOCKS=400000 > "$out/$test.verilator.log" 2>&1
    check "verilator" $test "$out/$test.verilator.log"
done
exit $status
