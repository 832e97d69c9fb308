#!/bin/sh
# merge_engine lockstep and secded_dec checks under Verilator and Icarus: run.sh BUILD_DIR
set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 BUILD_DIR" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
cd "$root" || exit 1

bench=tb/unit/merge_engine
status=0
summary="$out/summary.txt"
: > "$summary"
rm -f "$out/verilator.log" "$out"/icarus_*.log "$out"/icarus_*.code "$out/secded.log"

# a run passes only with its own PASS line, no ERROR or FAIL line and a clean exit
record() {
    name=$1
    log=$2
    code=$3
    if [ "$code" -eq 0 ] && grep -q "^PASS" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
        result=pass
    else
        [ "$code" -eq 124 ] && echo "FAIL $name: killed after the time limit" >> "$log"
        result=FAIL
        status=1
    fi
    printf '%-22s %-5s %s\n' "$name" "$result" "$(grep "^PASS\|^FAIL" "$log" | head -n 1)" >> "$summary"
    grep "^ERROR\|^FAIL" "$log" | head -n 4 | sed "s/^/  /" >> "$summary"
}

broken() {
    printf '%-22s %-5s %s\n' "$1" FAIL "$2" >> "$summary"
    status=1
}

# lockstep, behavioural forms
rm -rf "$out/verilator"
if ! command -v verilator > /dev/null; then
    broken lockstep_verilator "verilator not found"
elif ! verilator --binary --timing -j 3 -Irtl/merge --top-module tb_merge_engine -Mdir "$out/verilator" \
        -o tb_merge_engine $bench/lint.vlt $bench/tb_merge_engine.sv $bench/merge_engine_ref.v rtl/merge/merge_engine.v \
        > "$out/verilator.build.log" 2>&1; then
    broken lockstep_verilator "does not build, see $out/verilator.build.log"
else
    timeout 600 "$out/verilator/tb_merge_engine" +CLOCKS=200000 > "$out/verilator.log" 2>&1
    record lockstep_verilator "$out/verilator.log" $?
fi

# LUT-instance forms under Icarus
cells=""
if command -v yosys-config > /dev/null; then
    cells="$(yosys-config --datdir)/ecp5"
fi
if [ -z "$cells" ] || [ ! -f "$cells/cells_sim.v" ]; then
    broken cell_models "no ecp5/cells_sim.v in the Yosys data folder"
    cells=""
fi
for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        broken icarus "$tool not found"
        cells=""
    fi
done

# The installed cells_sim.v includes the flip-flop and I/O models twice, and
# NO_INCLUDES drops both copies. The engine needs only LUT4 and PFUMX and
# the decoder adds L6MUX21.
icarus() {
    iverilog -g2012 -Wall -Wno-timescale -DSYNTHESIS -DNO_INCLUDES -I rtl/merge -I "$cells" "$@" "$cells/cells_sim.v"
}

# The reference is preprocessed without SYNTHESIS, so it keeps its behavioural
# multiplexers while the engine beside it uses cells.
groups="50 41 32"
for group in $groups; do
    rm -f "$out/icarus_$group.vvp"
done
if [ -n "$cells" ]; then
    if ! iverilog -g2012 -E -I rtl/merge -o "$out/merge_engine_ref.v" $bench/merge_engine_ref.v \
            > "$out/icarus.build.log" 2>&1; then
        broken lockstep_icarus "reference does not preprocess, see $out/icarus.build.log"
    else
        for group in $groups; do
            levels=$(( (1 << ${group%?}) | (1 << ${group#?}) ))
            icarus -s tb_merge_engine -Ptb_merge_engine.LEVELS=$levels -o "$out/icarus_$group.vvp" \
                $bench/tb_merge_engine.sv "$out/merge_engine_ref.v" rtl/merge/merge_engine.v \
                >> "$out/icarus.build.log" 2>&1 || broken "lockstep_icarus_$group" "does not compile, see $out/icarus.build.log"
        done
    fi
fi

# levels 5 and 0, 4 and 1, 3 and 2 together, so the three runs take about the same time
for group in $groups; do
    if [ -f "$out/icarus_$group.vvp" ]; then
        (timeout 900 vvp -n "$out/icarus_$group.vvp" +CLOCKS=20000 > "$out/icarus_$group.log" 2>&1
         echo $? > "$out/icarus_$group.code") &
    fi
done
wait
for group in $groups; do
    if [ -f "$out/icarus_$group.vvp" ]; then
        record "lockstep_icarus_$group" "$out/icarus_$group.log" "$(cat "$out/icarus_$group.code")"
    fi
done

# SECDED cells against the behavioural decoder
rm -f "$out/secded.vvp"
if [ -n "$cells" ]; then
    if icarus -s tb_secded_dec -o "$out/secded.vvp" $bench/tb_secded_dec.sv $bench/secded_dec_ref.v \
            rtl/merge/secded_dec.v rtl/merge/secded_enc.v > "$out/secded.build.log" 2>&1; then
        timeout 600 vvp -n "$out/secded.vvp" > "$out/secded.log" 2>&1
        record secded_icarus "$out/secded.log" $?
    else
        broken secded_icarus "does not compile, see $out/secded.build.log"
    fi
fi

echo
cat "$summary"
grep -h "^LEVEL\|^SECDED" "$out/verilator.log" "$out"/icarus_*.log "$out/secded.log" 2>/dev/null
exit $status
