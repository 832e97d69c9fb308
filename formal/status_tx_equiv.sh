#!/bin/sh
# status_tx proved equal to formal/status_tx_previous.v at its ports: formal/status_tx_equiv.sh [OUTDIR] [GATE]
set -eu
out=${1:-build/formal/status_tx_equiv}
gate=${2:-rtl/lane/status_tx.v}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "status_tx equivalence: FAIL, yosys not found"; exit 1; }

# The byte and the two codes held ahead have no partner in the old module.
# They are loaded on every clock from matched signals and reach the load two
# clocks later, and a data load follows at least two clocks without one, so
# a window of four steps pins them down. The induction shows that the two
# cannot part once they agree for four clocks, not that they agree out of
# reset.
start=$(date +%s)
yosys -q -l "$out/equiv.log" -p "
    read_verilog -DSYNTHESIS formal/status_tx_previous.v
    rename status_tx gold
    read_verilog -DSYNTHESIS $gate
    rename status_tx gate
    proc
    memory
    opt_clean
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_struct
    equiv_simple -seq 4
    equiv_induct -seq 4
    equiv_status -assert
" > /dev/null 2>&1 || {
    grep 'Unproven\|ERROR' "$out/equiv.log" 2> /dev/null | tail -20
    echo "status_tx equivalence: FAIL ($out/equiv.log)"
    exit 1
}

summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -1)
test -n "$summary" || { echo "status_tx equivalence: FAIL, no verdict in $out/equiv.log"; exit 1; }
echo "status_tx equivalence: PASS, ${summary#Of those cells } in $(($(date +%s) - start)) s"
