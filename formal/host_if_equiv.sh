#!/bin/sh
# host_if and its control_buffer proved equal to formal/host_if_previous.v at host_if's ports: formal/host_if_equiv.sh [OUTDIR] [GATE] [BUFFER]
set -eu
out=${1:-build/formal/host_if_equiv}
gate=${2:-rtl/host/host_if.v}
buffer=${3:-rtl/host/control_buffer.v}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "host_if equivalence: FAIL, yosys not found"; exit 1; }
for file in formal/host_if_previous.v "$gate" "$buffer"; do
    test -f "$file" || { echo "host_if equivalence: FAIL, no $file"; exit 1; }
done

# The control buffer's 1,024 words would take 16,384 flops with names of
# their own on each side, so the memory stays a memory cell. equiv_struct
# merges the two memories only when every write and read input matches, and
# the one merged cell is then cut, so both sides read the same free data.
# Memories left apart fail the count below.
#
# The group flags of the header word and kind_word have no partner in the
# previous form, nor has header_word in the new one. They are loaded on
# every clock from matched signals, so a window of two clocks pins them
# down. The induction shows that the two forms cannot part once they agree
# for two clocks, not that they agree out of reset.
start=$(date +%s)
yosys -q -l "$out/equiv.log" -p "
    read_verilog -DSYNTHESIS formal/host_if_previous.v
    rename host_if gold
    read_verilog -DSYNTHESIS $buffer
    read_verilog -DSYNTHESIS $gate
    rename host_if gate
    hierarchy
    proc
    flatten
    memory -nomap
    async2sync
    opt_clean
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_struct
    select -assert-count 1 t:\$mem_v2
    cutpoint t:\$mem_v2
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert
" > /dev/null 2>&1 || {
    grep 'Unproven\|ERROR' "$out/equiv.log" 2> /dev/null | tail -20
    echo "host_if equivalence: FAIL ($out/equiv.log)"
    exit 1
}

summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -1)
test -n "$summary" || { echo "host_if equivalence: FAIL, no verdict in $out/equiv.log"; exit 1; }
echo "host_if equivalence: PASS, ${summary#Of those cells } in $(($(date +%s) - start)) s"
