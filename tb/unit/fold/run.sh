#!/bin/sh
# fold unit tests under Icarus and Verilator: run.sh OUTDIR, with LANE_RTL to test sources from another folder
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/units/fold}
mkdir -p "$out"

lane=${LANE_RTL:-$root/rtl/lane}
rtl="$lane/fold.v"
tests="fold_random fold_sizes fold_extremes fold_rate fold_backpressure fold_drop fold_minmax"

iverilog -g2012 -o "$out/tb.vvp" "$here/tb_fold.sv" $rtl || exit 1
verilator --binary --timing -j 2 -O2 --top-module tb_fold -Mdir "$out/verilator" \
    "$here/tb_fold.sv" $rtl > "$out/verilator_build.log" 2>&1 || { cat "$out/verilator_build.log"; exit 1; }

status=0
for test in $tests; do
    vvp -n "$out/tb.vvp" +TEST=$test > "$out/$test.icarus.log" 2>&1
    grep -q "^PASS $test" "$out/$test.icarus.log" && echo "icarus    $test pass" || { echo "icarus    $test FAIL"; status=1; }
    "$out/verilator/Vtb_fold" +TEST=$test > "$out/$test.verilator.log" 2>&1
    grep -q "^PASS $test" "$out/$test.verilator.log" && echo "verilator $test pass" || { echo "verilator $test FAIL"; status=1; }
done
# clock-by-clock comparison with the cycle reference
if iverilog -g2012 -o "$out/compare.vvp" "$here/tb_fold_compare.sv" "$here/fold_ref.v" $rtl > "$out/compare_build.log" 2>&1; then
    for seed in 23 101; do
        vvp -n "$out/compare.vvp" +SEED=$seed +CLOCKS=400000 > "$out/compare_$seed.log" 2>&1
        grep -q "^PASS compare seed $seed" "$out/compare_$seed.log" && echo "icarus    compare seed $seed pass" ||
            { echo "icarus    compare seed $seed FAIL"; status=1; }
    done
else
    echo "icarus    compare does not build, see $out/compare_build.log"
    status=1
fi
exit $status
