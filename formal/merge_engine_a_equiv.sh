#!/bin/sh
# merge_engine proved equal to its form in formal/merge_tree_a_previous.v at the levels without held heads: formal/merge_engine_a_equiv.sh [OUTDIR] [GATE]
set -eu
out=${1:-build/formal/merge_engine_a_equiv}
gate=${2:-rtl/merge/merge_engine.v}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "merge_engine equivalence: FAIL, yosys not found"; exit 1; }
command -v yosys-config > /dev/null || { echo "merge_engine equivalence: FAIL, yosys-config not found"; exit 1; }
cells="$(yosys-config --datdir)/ecp5/cells_sim.v"
test -f "$cells" || { echo "merge_engine equivalence: FAIL, no $cells"; exit 1; }

# Levels 5, 4, 3 and 0 keep their read ports and word registers, so they
# are proved at the engine's ports, through the ECP5 cell models and once
# more in the behavioural form at the leaf level. Levels 2 and 1 read one
# word a side and are proved inside the tree by formal/merge_tree_a_equiv.sh.
prove() {
    name=$1
    form=$2
    parameters=$3
    log="$out/$name.log"
    models="read_verilog -DNO_INCLUDES $cells"
    [ "$form" = behavioural ] && models="" && read="read_verilog -nosynthesis" || read="read_verilog"

    yosys -q -l "$log" -p "
        $models
        $read formal/merge_tree_a_previous.v
        chparam $parameters merge_engine_a_previous
        hierarchy -top merge_engine_a_previous
        proc
        flatten
        hierarchy -top merge_engine_a_previous
        rename merge_engine_a_previous gold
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

start=$(date +%s)
total=0
prove level5 cells "-set LEVEL 5 -set PW 4 -set LEAF 1 -set DUAL 1"
prove level5_behavioural behavioural "-set LEVEL 5 -set PW 4 -set LEAF 1 -set DUAL 1"
prove level4 cells "-set LEVEL 4"
prove level3 cells "-set LEVEL 3"
prove level0 cells "-set LEVEL 0"
echo "merge_engine equivalence: PASS, $total cells proven and 0 unproven over five runs in $(($(date +%s) - start)) s"
