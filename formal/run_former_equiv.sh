#!/bin/sh
# run_former and merge2_stream proved equal to their previous forms at their ports: formal/run_former_equiv.sh [OUTDIR] [LANE_RTL]
set -eu
out=${1:-build/formal/run_former_equiv}
lane=${2:-rtl/lane}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "run_former equivalence: FAIL, yosys not found"; exit 1; }
command -v yosys-config > /dev/null || { echo "run_former equivalence: FAIL, yosys-config not found"; exit 1; }
cells="$(yosys-config --datdir)/ecp5/cells_sim.v"
test -f "$cells" || { echo "run_former equivalence: FAIL, no $cells"; exit 1; }
for file in "$lane/run_former.v" "$lane/merge2_stream.v" rtl/lane/bitonic16.v \
            formal/run_former_previous.v formal/merge2_stream_previous.v; do
    test -f "$file" || { echo "run_former equivalence: FAIL, $file not found"; exit 1; }
done

# Signals are matched by name after flattening, and every flop of the
# present form has a partner of the same name in the previous one. The
# induction shows that the two designs cannot part once they agree for
# that many clocks, not that they agree out of reset.
prove() {
    name=$1
    shift
    yosys -q -l "$out/$name.log" -p "$*
        design -copy-from gold -as gold gold
        design -copy-from gate -as gate gate
        equiv_make gold gate equiv
        hierarchy -top equiv
        equiv_struct
        equiv_simple -seq 3
        equiv_induct -seq 3
        equiv_status -assert
    " > /dev/null 2>&1 || {
        grep 'Unproven\|ERROR' "$out/$name.log" 2> /dev/null | tail -20
        echo "run_former equivalence: FAIL in $name ($out/$name.log)"
        exit 1
    }
    summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/$name.log" | tail -1)
    test -n "$summary" || { echo "run_former equivalence: FAIL, no verdict in $out/$name.log"; exit 1; }
    proven=$((proven + $(echo "$summary" | cut -d' ' -f4)))
}

start=$(date +%s)
proven=0

# Each merge stage alone, with free inputs. The stages place their head
# enables as LUT4 cells for synthesis, so the present form is read through
# the ECP5 cell models, and the whole former once more in its behavioural
# form.
for bits in 2 3 4 5; do
    prove merge2_stream_$bits "
        read_verilog -DSYNTHESIS formal/merge2_stream_previous.v
        chparam -set RUN_BITS $bits merge2_stream
        proc; memory; opt_clean
        rename merge2_stream gold
        design -stash gold
        read_verilog -DNO_INCLUDES $cells
        read_verilog -DSYNTHESIS $lane/merge2_stream.v
        chparam -set RUN_BITS $bits merge2_stream
        hierarchy -top merge2_stream
        proc; flatten; memory; opt_clean
        rename merge2_stream gate
        design -stash gate"
done

# the whole former with its stages flattened
for form in cells behavioural; do
    models="read_verilog -DNO_INCLUDES $cells"
    read="read_verilog -DSYNTHESIS"
    [ "$form" = behavioural ] && models="" && read="read_verilog -nosynthesis"
    prove run_former_$form "
        read_verilog -DSYNTHESIS formal/run_former_previous.v formal/merge2_stream_previous.v rtl/lane/bitonic16.v
        hierarchy -top run_former
        proc; flatten; memory; opt_clean
        rename run_former gold
        design -stash gold
        $models
        $read $lane/run_former.v $lane/merge2_stream.v rtl/lane/bitonic16.v
        hierarchy -top run_former
        proc; flatten; memory; opt_clean
        rename run_former gate
        design -stash gate"
done

echo "run_former equivalence: PASS, $proven cells proven and 0 unproven in $(($(date +%s) - start)) s"
