#!/bin/sh
# Top-level testbench runs: tb/top/run.sh [BUILD] [TEST ...]
# SIM picks verilator, icarus or both, and ICARUS_TESTS (or "all") the Icarus share.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${1:-$ROOT/build/tb/top}
[ $# -gt 0 ] && shift
case "$BUILD" in /*) ;; *) BUILD=$ROOT/$BUILD ;; esac
SIM=${SIM:-both}
ICARUS_TESTS=${ICARUS_TESTS:-t_smoke t_registers}
PYTHON=${PYTHON:-python3}

ALL_TESTS="t_smoke t_merge_cases t_r9 t_dense t_groups_r7 t_minmax_extremes t_minmax_single t_fragment_boundary t_crc_errors t_short_first_block t_missed_sync t_link_loss t_sender_restart t_resets t_registers t_core_reset_before_hello t_reboot_after_active t_double_clock_stop t_force_training_twice t_flash t_host_requests t_counter_collision t_result_enable_pause t_core_reset_in_datagram t_force_training_in_partition t_flash_collisions t_flash_stuck t_flash_cut t_counter_restart t_ecc_inject t_ecc_short_runs t_rxc_stop_reset t_lost_last_block"
TESTS=${*:-tb_models tb_loopback $ALL_TESTS}

TB=$ROOT/tb/top
TB_SOURCES="$TB/tb_pkg.sv $TB/sender_engine.sv $TB/link_sender.sv $TB/scoreboard.sv $TB/gmii_host.sv $TB/rgmii_phy.sv $TB/card_standin.sv $TB/tb_top.sv"
MODELS=$(ls "$ROOT"/tb/models/*.v)

mkdir -p "$BUILD"
SUMMARY=$BUILD/summary.txt
: > "$SUMMARY"
passed=0
failed=0

note() {
    echo "$*" | tee -a "$SUMMARY"
}

# tests listed in known_failures.txt with their simulator (or "any") fail as
# listed misses and do not fail the run; a listed test that passes is reported
KNOWN=$TB/known_failures.txt
known=0

is_known() {
    [ "$2" != "-" ] && [ -f "$KNOWN" ] && grep -v '^#' "$KNOWN" | awk -v t="$1" -v s="$2" \
        '$1 == t && ($2 == s || $2 == "any") { found = 1 } END { exit !found }'
}

result() {
    # result NAME SIMULATOR STATUS SECONDS
    if [ "$3" = PASS ]; then
        passed=$((passed + 1))
        if is_known "$1" "$2"; then
            note "PASS $1 ($2, $4 s wall), listed in known_failures.txt"
            return
        fi
    elif is_known "$1" "$2"; then
        known=$((known + 1))
        note "KNOWN FAIL $1 ($2, $4 s wall), listed in known_failures.txt"
        return
    else
        failed=$((failed + 1))
    fi
    note "$3 $1 ($2, $4 s wall)"
}

now() {
    date +%s.%N
}

elapsed() {
    echo "$1 $(now)" | awk '{ printf "%.1f", $2 - $1 }'
}

# test to scenario, partitions per lane and time-out in microseconds
scenario_of() {
    case "$1" in
        t_smoke|t_registers) echo "smoke 10 400" ;;
        t_resets) echo "smoke 24 800" ;;
        t_merge_cases) echo "merge_cases 10 600" ;;
        t_r9) echo "r9 8 400" ;;
        t_dense) echo "dense 1 1500" ;;
        t_groups_r7) echo "groups_r7 2 800" ;;
        t_minmax_extremes) echo "minmax_extremes 6 500" ;;
        t_minmax_single) echo "minmax_single 8 500" ;;
        t_fragment_boundary) echo "fragment_boundary 6 700" ;;
        t_crc_errors) echo "crc_errors 12 800" ;;
        t_short_first_block) echo "short_first 10 800" ;;
        t_missed_sync) echo "missed_sync 10 800" ;;
        t_link_loss) echo "link_loss 8 800" ;;
        t_sender_restart) echo "sender_restart 8 800" ;;
        t_core_reset_before_hello) echo "smoke 8 600" ;;
        t_reboot_after_active) echo "reboot_active 6 600" ;;
        t_double_clock_stop) echo "double_clock 8 1000" ;;
        t_force_training_twice) echo "force_training 6 800" ;;
        t_flash) echo "smoke 10 2500" ;;
        t_host_requests) echo "smoke 10 600" ;;
        t_counter_collision) echo "force_training 4 800" ;;
        t_counter_restart) echo "smoke 10 800" ;;
        t_result_enable_pause) echo "smoke 24 1000" ;;
        t_core_reset_in_datagram) echo "smoke 24 800" ;;
        t_force_training_in_partition) echo "force_training 6 800" ;;
        t_flash_collisions) echo "smoke 10 2500" ;;
        t_flash_stuck) echo "smoke 10 3000" ;;
        t_flash_cut) echo "smoke 10 2500" ;;
        t_ecc_inject) echo "minimum 10 1000" ;;
        t_ecc_short_runs) echo "short_runs 11 600" ;;
        t_rxc_stop_reset) echo "smoke 10 600" ;;
        t_lost_last_block) echo "lost_last 5 600" ;;
        *) echo "" ;;
    esac
}

make_case() {
    # make_case TEST, prints the case folder
    set -- $(scenario_of "$1") "$1"
    folder=$BUILD/cases/$4
    mkdir -p "$BUILD/cases"
    if [ "$1" = short_runs ]; then
        # fixed partition sizes, which its script keeps beside the test
        generate="$PYTHON $TB/short_runs_case.py --seed 1 --out $folder"
    else
        generate="$PYTHON -m dagg.gen --scenario $1 --seed 1 --partitions $2 --out $folder"
    fi
    if ! (cd "$ROOT/model" && PYTHONPATH=. $generate > "$folder.log" 2>&1); then
        cat "$folder.log" >&2
        return 1
    fi
    echo "$folder $3"
}

# builds
build_verilator() {
    # build_verilator FOLDER DEFINES SOURCES...
    folder=$1
    defines=$2
    shift 2
    mkdir -p "$folder"
    # The testbench is behavioural, so only the RTL is linted, by make lint.
    verilator --binary --timing -I"$ROOT/rtl/merge" -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style $defines \
        --top-module tb_top -Mdir "$folder/obj" -o tb_top "$@" > "$folder/build.log" 2>&1
}

build_icarus() {
    folder=$1
    defines=$2
    shift 2
    mkdir -p "$folder"
    iverilog -g2012 -I"$ROOT/rtl/merge" $defines -s tb_top -o "$folder/tb_top.vvp" "$@" > "$folder/build.log" 2>&1
}

rtl_sources() {
    if [ ! -f "$ROOT/rtl/files.f" ]; then
        echo "rtl/files.f is missing" >&2
        return 1
    fi
    grep -v '^#' "$ROOT/rtl/files.f" | sed "s|^|$ROOT/|"
}

run_one() {
    # run_one NAME SIMULATOR EXPECT COMMAND..., EXPECT pass, fail or
    # fail=PATTERN for a failure whose log must hold PATTERN
    name=$1
    sim=$2
    expect=$3
    shift 3
    log=$BUILD/logs/$name.$sim.log
    mkdir -p "$BUILD/logs"
    start=$(now)
    "$@" > "$log" 2>&1
    code=$?
    seconds=$(elapsed "$start")
    if [ "$expect" = pass ] && [ $code -eq 0 ] && grep -q "^PASS" "$log"; then
        result "$name" "$sim" PASS "$seconds"
    elif [ "$expect" = fail ] && [ $code -ne 0 ] && grep -q "FAIL" "$log"; then
        result "$name" "$sim" PASS "$seconds"
    elif [ "${expect%%=*}" = fail ] && [ $code -ne 0 ] && grep -q "FAIL" "$log" && grep -q "${expect#fail=}" "$log"; then
        result "$name" "$sim" PASS "$seconds"
    else
        result "$name" "$sim" FAIL "$seconds"
        tail -20 "$log"
    fi
}

want_sim() {
    [ "$SIM" = both ] || [ "$SIM" = "$1" ]
}

on_icarus() {
    [ "$ICARUS_TESTS" = all ] || echo " $ICARUS_TESTS " | grep -q " $1 "
}

verilator_ready=
icarus_ready=

for test in $TESTS; do
    case "$test" in
    tb_models)
        if want_sim verilator; then
            mkdir -p "$BUILD/models"
            if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_models \
                    -Mdir "$BUILD/models/obj" "$TB/tb_models.sv" $MODELS > "$BUILD/models/build.log" 2>&1; then
                run_one tb_models verilator pass "$BUILD/models/obj/Vtb_models"
            else
                result tb_models verilator FAIL 0
            fi
        fi
        if want_sim icarus; then
            mkdir -p "$BUILD/models"
            if iverilog -g2012 -s tb_models -o "$BUILD/models/tb_models.vvp" "$TB/tb_models.sv" $MODELS \
                    > "$BUILD/models/iverilog.log" 2>&1; then
                run_one tb_models icarus pass vvp -n "$BUILD/models/tb_models.vvp"
            else
                result tb_models icarus FAIL 0
            fi
        fi
        ;;

    tb_loopback)
        # The stand-in must pass the smoke and fragment boundary cases, and
        # fail them for the reason planted: a wrong maximum or minimum, a
        # wrong format byte, a full final fragment followed by an empty one,
        # and 65 results in one datagram
        if ! folder=$(make_case t_smoke) || ! boundary=$(make_case t_fragment_boundary); then
            result tb_loopback case FAIL 0
            continue
        fi
        set -- $folder $boundary
        if want_sim verilator; then
            if build_verilator "$BUILD/loopback" -DLOOPBACK $TB_SOURCES $MODELS; then
                run_one tb_loopback verilator pass "$BUILD/loopback/obj/tb_top" +TEST=t_smoke +CASE="$1" \
                    +TIMEOUT_US="$2"
                run_one tb_loopback_planted verilator "fail=has maximum" "$BUILD/loopback/obj/tb_top" \
                    +TEST=t_smoke +CASE="$1" +TIMEOUT_US="$2" +PLANT_FAULT
                run_one tb_loopback_planted_minimum verilator "fail=has minimum" "$BUILD/loopback/obj/tb_top" \
                    +TEST=t_smoke +CASE="$1" +TIMEOUT_US="$2" +PLANT_FAULT=minimum
                run_one tb_loopback_planted_format verilator "fail=has format byte 0" "$BUILD/loopback/obj/tb_top" \
                    +TEST=t_smoke +CASE="$1" +TIMEOUT_US="$2" +PLANT_FAULT=format
                run_one tb_loopback_registers verilator pass "$BUILD/loopback/obj/tb_top" +TEST=t_registers \
                    +CASE="$1" +TIMEOUT_US="$2"
                run_one tb_loopback_boundary verilator pass "$BUILD/loopback/obj/tb_top" +TEST=t_fragment_boundary \
                    +CASE="$3" +TIMEOUT_US="$4"
                run_one tb_loopback_planted_split verilator "fail=results in 2 datagrams, expected 1" \
                    "$BUILD/loopback/obj/tb_top" +TEST=t_fragment_boundary +CASE="$3" +TIMEOUT_US="$4" \
                    +PLANT_FAULT=split
                run_one tb_loopback_planted_merge verilator "fail=holds 65 results, at most 64" \
                    "$BUILD/loopback/obj/tb_top" +TEST=t_fragment_boundary +CASE="$3" +TIMEOUT_US="$4" \
                    +PLANT_FAULT=merge
            else
                result tb_loopback verilator FAIL 0
                tail -20 "$BUILD/loopback/build.log"
            fi
        fi
        if want_sim icarus; then
            if build_icarus "$BUILD/loopback" -DLOOPBACK $TB_SOURCES $MODELS; then
                run_one tb_loopback icarus pass vvp -n "$BUILD/loopback/tb_top.vvp" +TEST=t_smoke +CASE="$1" \
                    +TIMEOUT_US="$2"
            else
                result tb_loopback icarus FAIL 0
                tail -20 "$BUILD/loopback/build.log"
            fi
        fi
        ;;

    t_*)
        if [ -z "$(scenario_of "$test")" ]; then
            result "$test" - FAIL 0
            echo "unknown test $test" >&2
            continue
        fi
        if ! folder=$(make_case "$test"); then
            result "$test" case FAIL 0
            continue
        fi
        set -- $folder
        if ! rtl=$(rtl_sources); then
            result "$test" rtl FAIL 0
            continue
        fi

        if want_sim verilator; then
            if [ -z "$verilator_ready" ]; then
                start=$(now)
                if build_verilator "$BUILD/verilator" "" $TB_SOURCES $MODELS $rtl; then
                    verilator_ready=yes
                else
                    verilator_ready=no
                    tail -30 "$BUILD/verilator/build.log"
                fi
                note "verilator build: $verilator_ready ($(elapsed "$start") s wall)"
            fi
            if [ "$verilator_ready" = yes ]; then
                run_one "$test" verilator pass "$BUILD/verilator/obj/tb_top" +TEST="$test" +CASE="$1" +TIMEOUT_US="$2"
            else
                result "$test" verilator FAIL 0
            fi
        fi

        if want_sim icarus && on_icarus "$test"; then
            if [ -z "$icarus_ready" ]; then
                if build_icarus "$BUILD/icarus" "" $TB_SOURCES $MODELS $rtl; then
                    icarus_ready=yes
                else
                    icarus_ready=no
                    tail -30 "$BUILD/icarus/build.log"
                fi
            fi
            if [ "$icarus_ready" = yes ]; then
                run_one "$test" icarus pass vvp -n "$BUILD/icarus/tb_top.vvp" +TEST="$test" +CASE="$1" +TIMEOUT_US="$2"
            else
                result "$test" icarus FAIL 0
            fi
        fi
        ;;

    *)
        result "$test" - FAIL 0
        echo "unknown test $test" >&2
        ;;
    esac
done

note "$passed passed, $failed failed, $known known failures"
[ $failed -eq 0 ]
