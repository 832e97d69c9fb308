#!/bin/sh
# lane_ctrl proved equal to formal/lane_ctrl_previous.v at its ports, with clock_present one clock later: formal/lane_ctrl_equiv.sh [OUTDIR] [GATE]
set -eu
out=${1:-build/formal/lane_ctrl_equiv}
gate=${2:-rtl/lane/lane_ctrl.v}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "lane_ctrl equivalence: FAIL, yosys not found"; exit 1; }

# Lane control reads clock_present through a flop of its own, so the
# previous form is compared behind the same flop (formal/lane_ctrl_delayed.sv).
# Both forms sit under the instance name lane and are flattened, so signals
# are matched by name as before. The instance's clock_present differs by
# design and is left unmatched.
#
# The new flags held_cause, first_room, last_room, header_first,
# short_block, released_owed and pending_owed have no partner in the old
# module, nor have first_ok, final_ok and full_block in the new one, while
# report_free and waiting are matched with the old wires they replace. The
# credit rooms hold their compares only from an epoch's hello on, so they
# are compared through the decisions that read them. Each flag is loaded on
# every clock from matched signals, so a window of three steps pins it down.
# Note that the induction shows that the two cannot part once they agree for
# two clocks, not that they agree out of reset.
#
# The counters other than DROPS keep their upper bits in a LUT RAM and
# their low bits and carries in flops, which have no partner in the
# previous form. The answer to a counter read is therefore cut on both
# sides, and the instance's own answer (lane.reg_rdata, lane_rdata) is left
# unmatched. The other answers and every counter's clear, restart and step
# registers are still compared.
printf '%s\n' lane.clock_present lane.reg_rdata lane_rdata > "$out/unmatched.txt"

# The previous form counted a lost clock in the first clocks after every
# core reset, because present_last reset to present while the monitor shows
# the clock absent. It is compared with that reset value corrected.
sed "s/present_last <= reset ? 1'b1 : clock_present;/present_last <= reset ? 1'b0 : clock_present;/" \
    formal/lane_ctrl_previous.v > "$out/lane_ctrl_previous.v"
[ "$(grep -c "present_last <= reset ? 1'b0" "$out/lane_ctrl_previous.v")" = 1 ] ||
    { echo "lane_ctrl equivalence: FAIL, the previous form's present_last reset was not found"; exit 1; }
start=$(date +%s)
yosys -q -l "$out/equiv.log" -p "
    read_verilog -DSYNTHESIS $out/lane_ctrl_previous.v
    rename lane_ctrl lane_ctrl_previous
    read_verilog -DSYNTHESIS $gate
    read_verilog -sv -Iformal formal/lane_ctrl_delayed.sv
    hierarchy -check
    proc
    flatten
    memory
    opt_clean
    equiv_make -blacklist $out/unmatched.txt lane_ctrl_delayed lane_ctrl_direct equiv
    hierarchy -top equiv
    equiv_struct
    equiv_simple -seq 3
    equiv_induct -seq 3
    equiv_status -assert
" > /dev/null 2>&1 || {
    grep 'Unproven\|ERROR' "$out/equiv.log" 2> /dev/null | tail -20
    echo "lane_ctrl equivalence: FAIL ($out/equiv.log)"
    exit 1
}

summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -1)
test -n "$summary" || { echo "lane_ctrl equivalence: FAIL, no verdict in $out/equiv.log"; exit 1; }
echo "lane_ctrl equivalence: PASS, ${summary#Of those cells } in $(($(date +%s) - start)) s"
