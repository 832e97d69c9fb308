#!/bin/sh
# Host-side unit tests under Icarus: run.sh BUILD_DIR [TEST...], with HOST_RTL and HOST_MODELS to test sources and primitive models from other folders
set -u
out=${1:-build/host/units}
shift 2>/dev/null || true
mkdir -p "$out"

host=${HOST_RTL:-rtl/host}
rtl="$host/host_top.v $host/mac_rx.v $host/mac_tx.v $host/frame_fifo.v $host/control_buffer.v $host/host_if.v
     $host/gatherer.v $host/reg_bank.v $host/flash_ctrl.v"
primitives=${HOST_MODELS:-tb/models}
models="$primitives/ecp5_iddrx1f.v $primitives/ecp5_oddrx1f.v $primitives/ecp5_delayg.v"

host_tests="host_arp host_registers host_bad_fcs host_filter host_gatherer host_back_to_back host_resets host_gatherer_stall"
load_tests="host_load"
flash_tests="flash_read flash_status flash_program flash_erase flash_protect flash_busy flash_reload
             flash_timeout_program flash_timeout_erase flash_timeout_edges flash_timeout_reload
             flash_timeout_transfer flash_transfer_time flash_stale_page"
rgmii_tests="rgmii_loop"
fifo_tests="fifo_lockstep fifo_lockstep_cell fifo_stop_write fifo_stop_read fifo_cut_frame"
tests=${*:-"$host_tests $load_tests $flash_tests $rgmii_tests $fifo_tests"}

status=0

# build NAME "SOURCES" [TOP [FLAGS]]
build() {
    iverilog -g2012 -Wall -Wno-timescale ${4:-} -o "$out/$1.vvp" -s "${3:-$1}" $2 > "$out/$1.build.log" 2>&1 || {
        echo "FAIL $1: does not compile, see $out/$1.build.log"
        status=1
        return 1
    }
}

build tb_host "tb/unit/host/tb_host.sv $rtl"
build tb_host_load "tb/unit/host/tb_host_load.sv $rtl"
build tb_flash "tb/unit/host/tb_flash.sv tb/unit/host/flash_model.sv $host/flash_ctrl.v"
build tb_flash_short "tb/unit/host/tb_flash.sv tb/unit/host/flash_model.sv $host/flash_ctrl.v" tb_flash -DSHORT_TRANSFER
build tb_rgmii "tb/unit/host/tb_rgmii.sv rtl/host/rgmii_io.v $models"

# The frame FIFO runs beside its previous form, once as simulated and once as
# synthesized, where the transmit FIFO is a DP16KD with its output register.
sed 's/^module frame_fifo /module frame_fifo_previous /' formal/frame_fifo_previous.v > "$out/frame_fifo_previous.v"
lockstep="tb/unit/host/tb_fifo_lockstep.sv $host/frame_fifo.v $out/frame_fifo_previous.v"
build tb_fifo_lockstep "$lockstep"
build tb_fifo_lockstep_cell "$lockstep $primitives/ecp5_dp16kd.v" tb_fifo_lockstep -DSYNTHESIS
build tb_fifo_clock_stop "tb/unit/host/tb_fifo_clock_stop.sv $host/frame_fifo.v rtl/link/reset_sync.v"
build tb_fifo_cut_frame "tb/unit/host/tb_fifo_cut_frame.sv $host/frame_fifo.v"

for test in $tests; do
    case $test in
        host_load) bench=tb_host_load ;;
        host_*) bench=tb_host ;;
        flash_timeout_transfer) bench=tb_flash_short ;;
        flash_*) bench=tb_flash ;;
        rgmii_*) bench=tb_rgmii ;;
        fifo_lockstep) bench=tb_fifo_lockstep ;;
        fifo_lockstep_cell) bench=tb_fifo_lockstep_cell ;;
        fifo_stop_*) bench=tb_fifo_clock_stop ;;
        fifo_cut_frame) bench=tb_fifo_cut_frame ;;
        *) echo "FAIL $test: unknown test"; status=1; continue ;;
    esac
    log="$out/$test.log"
    if [ ! -f "$out/$bench.vvp" ]; then
        echo "FAIL $test: $bench not built"
        status=1
        continue
    fi
    timeout 1800 vvp -n "$out/$bench.vvp" +TEST="$test" > "$log" 2>&1
    # a run passes only with its own PASS line and no ERROR or FAIL line
    if grep -q "^PASS $test:" "$log" && ! grep -q "^ERROR\|^FAIL" "$log"; then
        grep "^PASS" "$log"
    else
        echo "FAIL $test: see $log"
        grep -m 5 "^ERROR\|^FAIL" "$log"
        status=1
    fi
done

exit $status
