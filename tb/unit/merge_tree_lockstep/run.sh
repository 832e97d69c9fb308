#!/bin/sh
# merge_tree against its defea69 reference under Verilator: run.sh BUILD_DIR [PLUSARGS...]
set -u

if [ $# -lt 1 ]; then
    echo "usage: $0 BUILD_DIR [+LONG] [+SEED=n]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
mkdir -p "$1" || exit 1
out=$(cd "$1" && pwd)
shift

# MERGE_ENGINE puts another engine file in place of rtl/merge/merge_engine.v
engine=$root/rtl/merge/merge_engine.v
if [ -n "${MERGE_ENGINE:-}" ]; then
    engine=$(realpath -e "$MERGE_ENGINE") || { echo "FAIL: no engine file $MERGE_ENGINE"; exit 1; }
fi
cd "$root" || exit 1

bench=tb/unit/merge_tree_lockstep
references="$bench/merge_tree_ref.v $bench/merge_engine_ref.v $bench/merge_queue_ram_ref.v $bench/merge_leaf_ram_ref.v
    $bench/run_buffer_ref.v"

sources="$engine $(ls rtl/merge/*.v | grep -v '^rtl/merge/merge_engine\.v$')"

rm -rf "$out/verilator" "$out/lockstep.log"
if ! command -v verilator > /dev/null; then
    echo "FAIL: verilator not found"
    exit 1
fi
if ! verilator --binary --timing -j "${JOBS:-1}" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Irtl/merge --top-module tb_merge_tree_lockstep -Mdir "$out/verilator" \
        -o tb_merge_tree_lockstep $bench/tb_merge_tree_lockstep.sv $references $sources \
        > "$out/verilator.build.log" 2>&1; then
    echo "FAIL: does not build, see $out/verilator.build.log"
    exit 1
fi

# Verilator looks a bare file name up in the -I folders first, so we check
# which engine file the model was built from.
if ! cat "$out"/verilator/*__ver.d | tr ' ' '\n' | grep -qx "$engine"; then
    echo "FAIL: the model was not built from $engine"
    exit 1
fi

timeout "${LIMIT:-1800}" "$out/verilator/tb_merge_tree_lockstep" "$@" > "$out/lockstep.log" 2>&1
code=$?
[ $code -eq 124 ] && echo "FAIL lockstep: killed after ${LIMIT:-1800} s" >> "$out/lockstep.log"

grep "^ERROR\|^COVER\|^TOTAL\|^PASS\|^FAIL" "$out/lockstep.log" | head -n 60

# a run passes only with its PASS line, no ERROR or FAIL line and a clean exit
if [ $code -eq 0 ] && grep -q "^PASS lockstep" "$out/lockstep.log" && ! grep -q "^ERROR\|^FAIL" "$out/lockstep.log"; then
    exit 0
fi
echo "FAIL: see $out/lockstep.log"
exit 1
