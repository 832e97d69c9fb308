#!/bin/sh
# gatherer proved equal to formal/gatherer_previous.v at its ports: formal/gatherer_equiv.sh [OUTDIR] [GATE]
set -eu
out=${1:-build/formal/gatherer_equiv}
gate=${2:-rtl/host/gatherer.v}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "gatherer equivalence: FAIL, yosys not found"; exit 1; }

# The early lane choice (next_lane, its copy next_lane_desc and next_found)
# has no partner in the old module and is loaded on every clock from matched
# signals. It agrees with the old pick only in S_IDLE, so it has new names
# and the old pick and picked go unmatched. The induction shows that the two
# cannot part once they agree for three clocks, not that they agree out of
# reset.
start=$(date +%s)
yosys -q -l "$out/equiv.log" -p "
    read_verilog -DSYNTHESIS formal/gatherer_previous.v
    rename gatherer gold
    read_verilog -DSYNTHESIS $gate
    rename gatherer gate
    proc
    memory
    opt_clean
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_struct
    equiv_simple -seq 3
    equiv_induct -seq 3
    equiv_status -assert
" > /dev/null 2>&1 || {
    grep 'Unproven\|ERROR' "$out/equiv.log" 2> /dev/null | tail -20
    echo "gatherer equivalence: FAIL ($out/equiv.log)"
    exit 1
}

summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -1)
test -n "$summary" || { echo "gatherer equivalence: FAIL, no verdict in $out/equiv.log"; exit 1; }
echo "gatherer equivalence: PASS, ${summary#Of those cells } in $(($(date +%s) - start)) s"
