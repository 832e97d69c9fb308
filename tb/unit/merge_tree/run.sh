#!/bin/sh
# merge_tree unit tests under Icarus and Verilator: run.sh BUILD_DIR
set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 BUILD_DIR" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
cd "$root" || exit 1

tests="merge_sorted merge_reverse merge_equal merge_random merge_short merge_r9 merge_backpressure merge_pingpong merge_ecc merge_card"
sources="tb/unit/merge_tree/tb_merge_tree.sv $(ls rtl/merge/*.v)"
status=0

# builds
rm -f "$out/icarus.vvp"
if ! command -v iverilog >/dev/null; then
    echo "FAIL icarus: iverilog not found"
    status=1
elif ! iverilog -g2012 -Wall -Wno-timescale -I rtl/merge -s tb_merge_tree \
        -o "$out/icarus.vvp" $sources > "$out/icarus.build.log" 2>&1; then
    echo "FAIL icarus: does not compile, see $out/icarus.build.log"
    status=1
fi

rm -rf "$out/verilator"
if ! command -v verilator >/dev/null; then
    echo "FAIL verilator: verilator not found"
    status=1
elif ! verilator --binary --timing -j 2 -Irtl/merge --top-module tb_merge_tree -Mdir "$out/verilator" \
        -o tb_merge_tree tb/unit/merge_tree/lint.vlt $sources > "$out/verilator.build.log" 2>&1; then
    echo "FAIL verilator: does not build, see $out/verilator.build.log"
    status=1
fi

# runs
run_test() {
    simulator=$1
    test=$2
    log="$out/$simulator.$test.log"
    case $simulator in
        icarus) binary="$out/icarus.vvp" ;;
        verilator) binary="$out/verilator/tb_merge_tree" ;;
    esac
    if [ ! -f "$binary" ]; then
        echo "not built" > "$log"
        echo "FAIL"
        return
    fi
    case $simulator in
        icarus) timeout 3600 vvp -n "$binary" +TEST="$test" > "$log" 2>&1 ;;
        verilator) timeout 1200 "$binary" +TEST="$test" > "$log" 2>&1 ;;
    esac
    code=$?
    # a run passes only with its own PASS line, no ERROR or FAIL line and a clean exit
    if [ $code -eq 0 ] && grep -q "^PASS $test:" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
        echo "PASS"
    else
        [ $code -eq 124 ] && echo "FAIL $test: killed after the time limit" >> "$log"
        echo "FAIL"
    fi
}

clocks() {
    sed -n 's/^MERGE .* clocks=\([0-9a-z]*\) .*/\1/p' "$1" 2>/dev/null | tr '\n' ' ' | sed 's/ $//'
}

summary="$out/summary.txt"
printf '%-20s %-9s %-9s %s\n' "test" "icarus" "verilator" "merge clocks per partition" > "$summary"
for test in $tests; do
    icarus=$(run_test icarus "$test")
    verilator=$(run_test verilator "$test")
    [ "$icarus" = PASS ] && [ "$verilator" = PASS ] || status=1
    for simulator in icarus verilator; do
        grep "^FAIL\|^ERROR" "$out/$simulator.$test.log" 2>/dev/null | head -n 4 | sed "s/^/  $simulator: /"
    done
    figures=$(clocks "$out/verilator.$test.log")
    [ -n "$figures" ] || figures=$(clocks "$out/icarus.$test.log")
    if [ "$(clocks "$out/icarus.$test.log")" != "$(clocks "$out/verilator.$test.log")" ]; then
        figures="$figures (icarus: $(clocks "$out/icarus.$test.log"))"
    fi
    printf '%-20s %-9s %-9s %s\n' "$test" "$icarus" "$verilator" "$figures" >> "$summary"
done

echo
cat "$summary"
exit $status
