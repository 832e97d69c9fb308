#!/bin/sh
# merge_engine proved equal to formal/merge_engine_previous.v at its ports: formal/merge_engine_equiv.sh [OUTDIR] [GATE]
set -eu
out=${1:-build/formal/merge_engine_equiv}
gate=${2:-rtl/merge/merge_engine.v}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "merge_engine equivalence: FAIL, yosys not found"; exit 1; }
command -v yosys-config > /dev/null || { echo "merge_engine equivalence: FAIL, yosys-config not found"; exit 1; }
cells="$(yosys-config --datdir)/ecp5/cells_sim.v"
test -f "$cells" || { echo "merge_engine equivalence: FAIL, no $cells"; exit 1; }

# Both engines are read with SYNTHESIS, so the LUT4 and PFUMX instances are
# proved through the ECP5 cell models, and once more without it at the
# leaf level for the behavioural form that Verilator runs. As for the other
# proofs, the induction shows that the two cannot part once they agree for
# three clocks, not that they agree out of reset.
prove() {
    name=$1
    form=$2
    parameters=$3
    log="$out/$name.log"
    models="read_verilog -DNO_INCLUDES $cells"
    [ "$form" = behavioural ] && models="" && read="read_verilog -nosynthesis" || read="read_verilog"

    yosys -q -l "$log" -p "
        $models
        $read formal/merge_engine_previous.v
        chparam $parameters merge_engine
        hierarchy -top merge_engine
        proc
        flatten
        hierarchy -top merge_engine
        rename merge_engine gold
        design -stash gold
        $models
        $read $gate
        chparam $parameters merge_engine
        hierarchy -top merge_engine
        proc
        flatten
        hierarchy -top merge_engine
        rename merge_engine gate
        design -stash gate
        design -copy-from gold -as gold gold
        design -copy-from gate -as gate gate
        memory
        opt_clean
        equiv_make gold gate equiv
        hierarchy -top equiv
        equiv_struct
        equiv_simple -seq 3
        equiv_induct -seq 3
        equiv_status -assert
    " > /dev/null 2>&1 || {
        grep 'Unproven\|ERROR' "$log" 2> /dev/null | tail -20
        echo "merge_engine equivalence: FAIL at $name ($log)"
        exit 1
    }

    summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$log" | tail -1)
    test -n "$summary" || { echo "merge_engine equivalence: FAIL, no verdict in $log"; exit 1; }
    count=${summary#Of those cells }
    count=${count%% *}
    total=$((total + count))
    echo "$name: $count cells proven"
}

# parameter sets as merge_tree instantiates the levels
start=$(date +%s)
total=0
prove level5 cells "-set LEVEL 5 -set PW 4 -set LEAF 1 -set DUAL 1"
prove level5_behavioural behavioural "-set LEVEL 5 -set PW 4 -set LEAF 1 -set DUAL 1"
prove level4 cells "-set LEVEL 4"
prove level3 cells "-set LEVEL 3"
prove level2 cells "-set LEVEL 2 -set ORDERED 1"
prove level1 cells "-set LEVEL 1 -set ORDERED 1"
prove level0 cells "-set LEVEL 0"
echo "merge_engine equivalence: PASS, $total cells proven and 0 unproven over seven runs in $(($(date +%s) - start)) s"
