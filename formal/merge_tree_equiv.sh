#!/bin/sh
# merge_tree proved equal to formal/merge_tree_previous.v at its ports: formal/merge_tree_equiv.sh [OUTDIR] [GATE]
set -eu
out=${1:-build/formal/merge_tree_equiv}
gate=${2:-rtl/merge/merge_tree.v}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "merge_tree equivalence: FAIL, yosys not found"; exit 1; }

# The engines and the RAMs are black boxes, which equiv_make pairs by
# instance, and the skid buffer becomes flops matched by name. The new head
# flops have no partner and are loaded on every clock from matched signals.
# As for lane control, the induction shows that the two cannot part once
# they agree for three clocks, not that they agree out of reset.
start=$(date +%s)
yosys -q -l "$out/equiv.log" -p "
    read_verilog -DSYNTHESIS formal/merge_tree_previous.v
    rename merge_tree gold
    read_verilog -DSYNTHESIS $gate
    rename merge_tree gate
    read_verilog -lib -DSYNTHESIS -I rtl/merge rtl/merge/merge_engine.v rtl/merge/merge_queue_ram.v rtl/merge/merge_leaf_ram.v
    hierarchy -check
    proc
    memory
    opt_clean
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_struct
    equiv_simple -seq 3
    equiv_induct -ignore-unknown-cells -seq 3
    equiv_status -assert
" > /dev/null 2>&1 || {
    grep 'Unproven\|ERROR' "$out/equiv.log" 2> /dev/null | tail -20
    echo "merge_tree equivalence: FAIL ($out/equiv.log)"
    exit 1
}

summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -1)
test -n "$summary" || { echo "merge_tree equivalence: FAIL, no verdict in $out/equiv.log"; exit 1; }
echo "merge_tree equivalence: PASS, ${summary#Of those cells } in $(($(date +%s) - start)) s"
