#!/bin/bash
# t_smoke on the synthesized card: flow/netlist_smoke.sh [JSON] [BUILD]
set -u

ROOT=$(cd "$(dirname "$0")/.." && pwd)
JSON=${1:-$ROOT/build/synth/card_top.json}
BUILD=${2:-$ROOT/build/netlist}
case "$BUILD" in /*) ;; *) BUILD=$ROOT/$BUILD ;; esac
THREADS=${THREADS:-2}
PYTHON=${PYTHON:-python3}
TEST=t_smoke

for tool in yosys yosys-config verilator "$PYTHON"; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL netlist-smoke: $tool is not installed" >&2
        exit 1
    fi
done
if [ ! -s "$JSON" ]; then
    echo "FAIL netlist-smoke: no netlist $JSON" >&2
    exit 1
fi

# The installed ecp5/cells_sim.v declares DP16KD as an empty blackbox, so we
# read the two files that it includes for the logic cells and take DP16KD,
# like the I/O and clock cells, from tb/models. The mdio tristate stays a
# generic Yosys cell, which simcells.v covers.
DATDIR=$(yosys-config --datdir)
CELLS="$DATDIR/ecp5/common_sim.vh $DATDIR/ecp5/ccu2c_sim.vh $DATDIR/simcells.v"
for file in $CELLS; do
    if [ ! -f "$file" ]; then
        echo "FAIL netlist-smoke: no $file" >&2
        exit 1
    fi
done
if [ ! -f "$ROOT/tb/models/ecp5_dp16kd.v" ]; then
    echo "FAIL netlist-smoke: no DP16KD model in tb/models" >&2
    exit 1
fi

mkdir -p "$BUILD"
start=$(date +%s)
yosys -q -l "$BUILD/write.log" -p "read_json $JSON; write_verilog -noattr $BUILD/card_top.v" || exit 1
echo "netlist: $(( $(date +%s) - start )) s wall"

# case and time-out from the top-level runner
RUNNER=$ROOT/tb/top/run.sh
eval "$(sed -n '/^scenario_of() {/,/^}/p' "$RUNNER")"
set -- $(scenario_of $TEST)
if [ $# -ne 3 ]; then
    echo "FAIL netlist-smoke: no scenario for $TEST in $RUNNER" >&2
    exit 1
fi
folder=$BUILD/cases/$TEST
mkdir -p "$BUILD/cases"
if ! (cd "$ROOT/model" && PYTHONPATH=. $PYTHON -m dagg.gen --scenario "$1" --seed 1 \
        --partitions "$2" --out "$folder" > "$folder.log" 2>&1); then
    cat "$folder.log"
    echo "FAIL netlist-smoke: case generation" >&2
    exit 1
fi
timeout_us=$3

# The netlist turns into about 300 MB of C++. Verilator would put it all in
# one compile unit when -j is 1, so we ask for 16 units to keep the compile
# parallel and each compiler run within memory.
TB=$ROOT/tb/top
start=$(date +%s)
if ! verilator --binary --timing -O3 --threads "$THREADS" -j "$THREADS" --output-groups 16 -DNO_INCLUDES -DNETLIST \
        -Wno-fatal -Wno-lint -Wno-style --top-module tb_top -Mdir "$BUILD/obj" -o tb_top \
        "$TB/tb_pkg.sv" "$TB/sender_engine.sv" "$TB/link_sender.sv" "$TB/scoreboard.sv" \
        "$TB/gmii_host.sv" "$TB/rgmii_phy.sv" "$TB/card_standin.sv" "$TB/tb_top.sv" \
        "$ROOT"/tb/models/*.v $CELLS "$BUILD/card_top.v" \
        > "$BUILD/build.log" 2>&1; then
    tail -30 "$BUILD/build.log"
    echo "FAIL netlist-smoke: Verilator build" >&2
    exit 1
fi
echo "build: $(( $(date +%s) - start )) s wall"

start=$(date +%s)
"$BUILD/obj/tb_top" +TEST=$TEST +CASE="$folder" +TIMEOUT_US="$timeout_us" > "$BUILD/$TEST.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
if [ $code -eq 0 ] && grep -q "^PASS" "$BUILD/$TEST.log"; then
    echo "PASS netlist-smoke: $TEST on the netlist ($seconds s wall)"
    exit 0
fi
tail -20 "$BUILD/$TEST.log"
echo "FAIL netlist-smoke: $TEST on the netlist ($seconds s wall)"
exit 1
