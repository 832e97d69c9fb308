#!/bin/sh
# Full-length Verilator runs of card_core and card_top: tb/full/run.sh [BUILD] [RUN ...]
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${1:-$ROOT/build/full}
[ $# -gt 0 ] && shift
case "$BUILD" in /*) ;; *) BUILD=$ROOT/$BUILD ;; esac
RUNS=${*:-f_rate f_unequal f_latency f_latency_registers f_minimum f_minimum_2048 f_port_load f_clock_stop f_sender_reboot f_crc_burst f_clock_stop_pins}
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-1}
BUILD_JOBS=${BUILD_JOBS:-2}
WALL_SECONDS=${WALL_SECONDS:-3600}
PLUSARGS=${PLUSARGS:-}

mkdir -p "$BUILD/logs" "$BUILD/cases"
SUMMARY=$BUILD/summary.txt
: > "$SUMMARY"

now() {
    date +%s.%N
}

elapsed() {
    echo "$1 $(now)" | awk '{ printf "%.1f", $2 - $1 }'
}

note() {
    echo "$*" | tee -a "$SUMMARY"
}

# scenario, partitions per lane, records per partition (- for the default),
# time-out in microseconds and the targets
run_of() {
    case "$1" in
        f_rate)         echo "rate 300 - 25000 +RATE_FLOOR=99.9 +FULL_RATE +MERGE_BUDGET" ;;
        f_unequal)      echo "unequal 300 - 25000 +RATE_FLOOR=77.4 +MERGE_BUDGET" ;;
        f_latency)      echo "latency 8 - 30000 +LATENCY_US=200" ;;
        f_latency_registers) echo "latency_registers 40 - 12000 +LATENCY_US=200 +REGISTER_LOAD=3" ;;
        f_minimum)      echo "minimum 300 2689 18000 +RATE_FLOOR=99.9 +FULL_RATE +MERGE_BUDGET" ;;
        f_minimum_2048) echo "minimum 300 2048 15000 +RATE_FLOOR=99.9 +FULL_RATE +MERGE_BUDGET" ;;
        f_port_load)    echo "port_load 300 2433 15000" ;;
        f_clock_stop)   echo "failure:clock_stop 150 - 16000 +RATE_FLOOR=99.9 +FULL_RATE +POLL_US=100" ;;
        f_sender_reboot) echo "failure:sender_reboot 150 - 16000 +RATE_FLOOR=99.9 +FULL_RATE +POLL_US=100 +REBOOT_STOP_WORDS=12500 +REBOOT_STOP_FIRST=2" ;;
        f_crc_burst)    echo "failure:crc_burst 150 - 16000 +RATE_FLOOR=99.9 +FULL_RATE +POLL_US=100" ;;
        f_clock_stop_pins) echo "failure:clock_stop_pins 20 - 3000 +RATE_FLOOR=99.9 +FULL_RATE +POLL_US=100" ;;
        *) echo "" ;;
    esac
}

for tool in verilator git awk timeout "$PYTHON"; do
    if ! command -v "$tool" > /dev/null; then
        note "FAIL fullrun: $tool not found"
        exit 1
    fi
done
if [ ! -f "$ROOT/rtl/files.f" ]; then
    note "FAIL fullrun: rtl/files.f is missing"
    exit 1
fi

# Build from a copy of rtl/, so the runs all see the state recorded here.
# REVISION=commit takes rtl/ from that commit instead of the working tree.
rm -rf "$BUILD/rtl"
if [ -n "${REVISION:-}" ]; then
    if ! git -C "$ROOT" archive "$REVISION" rtl | tar -x -C "$BUILD"; then
        note "FAIL fullrun: no rtl/ at $REVISION"
        exit 1
    fi
    note "rtl from commit $(git -C "$ROOT" rev-parse --short "$REVISION")"
else
    cp -r "$ROOT/rtl" "$BUILD/rtl"
    note "rtl from the working tree at commit $(git -C "$ROOT" rev-parse --short HEAD)"
    changes=$(git -C "$ROOT" --no-optional-locks status --porcelain -- rtl)
    if [ -n "$changes" ]; then
        note "rtl has uncommitted changes:"
        note "$changes"
    fi
fi
RTL=$(grep -v '^#' "$BUILD/rtl/files.f" | sed "s|^rtl/|$BUILD/rtl/|")
TB=$ROOT/tb/top

# card_core runs use tb_full, runs named *_pins use tb_pins on card_top
core_runs=no
pin_runs=no
for run in $RUNS; do
    case "$run" in
        *_pins) pin_runs=yes ;;
        *) core_runs=yes ;;
    esac
done

if [ $core_runs = yes ]; then
    start=$(now)
    if ! verilator --binary --timing -I"$BUILD/rtl/merge" -I"$ROOT/tb/full" -j "$BUILD_JOBS" -O3 --x-assign fast \
            --x-initial fast -Wno-fatal -Wno-lint -Wno-style --top-module tb_full -Mdir "$BUILD/obj" -o tb_full \
            "$TB/tb_pkg.sv" "$TB/sender_engine.sv" "$TB/scoreboard.sv" "$TB/gmii_host.sv" \
            "$ROOT/tb/full/tb_full.sv" $(echo "$RTL" | grep -v '/top/card_top.v$') > "$BUILD/build.log" 2>&1; then
        tail -30 "$BUILD/build.log"
        note "FAIL fullrun: Verilator build of tb_full ($(elapsed "$start") s wall)"
        exit 1
    fi
    note "verilator build of tb_full ($(elapsed "$start") s wall)"
fi

if [ $pin_runs = yes ]; then
    start=$(now)
    if ! verilator --binary --timing -I"$BUILD/rtl/merge" -I"$ROOT/tb/full" -j "$BUILD_JOBS" -O2 \
            -Wno-fatal -Wno-lint -Wno-style --top-module tb_pins -Mdir "$BUILD/obj_pins" -o tb_pins \
            "$TB/tb_pkg.sv" "$TB/sender_engine.sv" "$TB/link_sender.sv" "$TB/scoreboard.sv" "$TB/gmii_host.sv" \
            "$TB/rgmii_phy.sv" "$ROOT/tb/full/tb_pins.sv" "$ROOT"/tb/models/*.v $RTL > "$BUILD/build_pins.log" 2>&1; then
        tail -30 "$BUILD/build_pins.log"
        note "FAIL fullrun: Verilator build of tb_pins ($(elapsed "$start") s wall)"
        exit 1
    fi
    note "verilator build of tb_pins ($(elapsed "$start") s wall)"
fi

# One run: case, simulation and its lines for the summary
run_one() {
    run=$1
    out=$BUILD/logs/$run.summary
    : > "$out"
    set -- $(run_of "$run")
    if [ $# -eq 0 ]; then
        echo "FAIL $run: unknown run" >> "$out"
        return 1
    fi
    scenario=$1
    partitions=$2
    size=$3
    timeout=$4
    shift 4

    folder=$BUILD/cases/$run
    sizing=""
    [ "$size" != "-" ] && sizing="--size $size"
    start=$(now)
    case "$scenario" in
        failure:*)
            "$PYTHON" "$ROOT/tb/full/failure_case.py" --run "${scenario#failure:}" --partitions "$partitions" \
                --out "$folder" > "$folder.log" 2>&1 ;;
        *)
            (cd "$ROOT/model" && PYTHONPATH=. $PYTHON -m dagg.gen --scenario "$scenario" --seed 1 \
                --partitions "$partitions" $sizing --out "$folder") > "$folder.log" 2>&1 ;;
    esac
    if [ $? -ne 0 ]; then
        tail -5 "$folder.log" >> "$out"
        echo "FAIL $run: case generation" >> "$out"
        return 1
    fi
    echo "$run case: $(tail -1 "$folder.log") ($(elapsed "$start") s wall)" >> "$out"

    # the failure cases name their failing lane and events
    caseargs=""
    [ -f "$folder/plusargs.txt" ] && caseargs=$(cat "$folder/plusargs.txt")

    log=$BUILD/logs/$run.log
    start=$(now)
    binary=$BUILD/obj/tb_full
    case "$run" in *_pins) binary=$BUILD/obj_pins/tb_pins ;; esac
    timeout "$WALL_SECONDS" "$binary" +RUN="$run" +CASE="$folder" +TIMEOUT_US="$timeout" "$@" \
        $caseargs $PLUSARGS > "$log" 2>&1
    code=$?
    seconds=$(elapsed "$start")
    if [ $code -eq 124 ]; then
        echo "FAIL $run: no end after $WALL_SECONDS s wall" >> "$out"
    fi
    grep "^lane \|^miss \|^tb: [a-z]\|^scoreboard: [0-9]" "$log" >> "$out"
    if [ $code -eq 0 ] && grep -q "^PASS $run" "$log"; then
        echo "PASS $run ($seconds s wall)" >> "$out"
        return 0
    fi
    grep "[0-9] scoreboard: \|[0-9] host: \|[0-9] tb: \|FAIL" "$log" | tail -12 >> "$out"
    echo "FAIL $run ($seconds s wall)" >> "$out"
    return 1
}

# JOBS runs side by side, one core each
running=0
for run in $RUNS; do
    run_one "$run" &
    running=$((running + 1))
    if [ $running -ge "$JOBS" ]; then
        wait
        running=0
    fi
done
wait

passed=0
failed=0
for run in $RUNS; do
    cat "$BUILD/logs/$run.summary" | tee -a "$SUMMARY"
    if grep -q "^PASS $run " "$BUILD/logs/$run.summary"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

note "$passed passed, $failed failed"
[ $failed -eq 0 ]
