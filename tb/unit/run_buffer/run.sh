#!/bin/sh
# run_buffer smoke test under Icarus and Verilator: run.sh BUILD_DIR
set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 BUILD_DIR" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
cd "$root" || exit 1

sources="tb/unit/run_buffer/tb_run_buffer.sv rtl/merge/run_buffer.v rtl/merge/secded_enc.v rtl/merge/secded_dec.v"
status=0

rm -rf "$out/icarus.vvp" "$out/verilator"
if iverilog -g2012 -Wall -Wno-timescale -I rtl/merge -s tb_run_buffer -o "$out/icarus.vvp" $sources \
        > "$out/icarus.build.log" 2>&1; then
    timeout 600 vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1
    grep -q "^PASS run_buffer_smoke:" "$out/icarus.log" && ! grep -q "^ERROR\|^FAIL" "$out/icarus.log" \
        && echo "icarus    run_buffer_smoke pass" || { echo "icarus    run_buffer_smoke FAIL"; status=1; }
else
    echo "icarus    run_buffer_smoke FAIL: does not compile, see $out/icarus.build.log"
    status=1
fi

if verilator --binary --timing -j 2 -Irtl/merge --top-module tb_run_buffer -Mdir "$out/verilator" \
        -o tb_run_buffer $sources > "$out/verilator.build.log" 2>&1; then
    timeout 600 "$out/verilator/tb_run_buffer" > "$out/verilator.log" 2>&1
    grep -q "^PASS run_buffer_smoke:" "$out/verilator.log" && ! grep -q "^ERROR\|^FAIL" "$out/verilator.log" \
        && echo "verilator run_buffer_smoke pass" || { echo "verilator run_buffer_smoke FAIL"; status=1; }
else
    echo "verilator run_buffer_smoke FAIL: does not build, see $out/verilator.build.log"
    status=1
fi

# A port that reads both banks in one clock must stop the run.
for port in A B; do
    for sim in icarus verilator; do
        if [ $sim = icarus ]; then
            timeout 600 vvp -n "$out/icarus.vvp" +BOTH_BANKS_$port > "$out/$sim.both_$port.log" 2>&1
        else
            timeout 600 "$out/verilator/tb_run_buffer" +BOTH_BANKS_$port > "$out/$sim.both_$port.log" 2>&1
        fi
        if grep -q "port $port reads both banks in one clock" "$out/$sim.both_$port.log" \
                && ! grep -q "^PASS\|run went on" "$out/$sim.both_$port.log"; then
            printf "%-9s run_buffer_both_banks_%s pass (stopped)\n" $sim $port
        else
            printf "%-9s run_buffer_both_banks_%s FAIL: the run did not stop, see %s\n" $sim $port "$out/$sim.both_$port.log"
            status=1
        fi
    done
done

exit $status
