#!/bin/sh
# merge_tree with held heads on the ordered levels against formal/merge_tree_a_previous.v at its ports: formal/merge_tree_a_equiv.sh [OUTDIR] [GATE] [SEQ]
set -eu
out=${1:-build/formal/merge_tree_a_equiv}
gate=${2:-rtl/merge/merge_tree.v}
seq=${3:-3}
mkdir -p "$out"
command -v yosys > /dev/null || { echo "merge_tree equivalence: FAIL, yosys not found"; exit 1; }
command -v yosys-config > /dev/null || { echo "merge_tree equivalence: FAIL, yosys-config not found"; exit 1; }
cells="$(yosys-config --datdir)/ecp5/cells_sim.v"
test -f "$cells" || { echo "merge_tree equivalence: FAIL, no $cells"; exit 1; }

# Engines 2 and 1 and the queues that they read are flattened on both
# sides, with their LUT4 and PFUMX instances through the ECP5 cell models.
# The other engines are the present module on both sides, which
# formal/merge_engine_a_equiv.sh proves equal to the old one, and they, the
# unchanged queues and the leaf memory are kept whole and paired by instance.
# The induction shows that the two cannot part once they agree for SEQ
# clocks, not that they agree out of reset.
#
# This proof does not close, at SEQ 3 with 1,177 cells unproven. On a clock
# without a move engine 1 now writes a held head where it wrote a word
# register, and queues1 takes that as an input. The level-2 queue words
# that engine 2 writes from its held heads need an invariant over the whole
# refill loop (no refill lands in a slot that a head holds), which no window
# of clocks gives.
kept="c:engine5 c:engine4 c:engine3 c:engine0 c:queues5 c:queues4 c:queues1 c:leaves"

# Signals of engines 2 and 1 that keep their names but not their meaning are
# left unmatched: the read addresses and words, the compares, and what
# follows from the move, which may differ on a clock without one.
changed="rd_addr_next rd_addr rd_data cand_addr stay moved chosen word_0 word_1 word_2 word_3
    carries c_carries c_below take_left write_left book_left pop_right wr_data0 wr_data1
    left_moves right_moves left_sum right_sum left_row_next right_row_next left_new right_new
    slot_new pair_new wrote plain_address.left_pair plain_address.right_pair"
for copy in 0 1 2 3; do
    changed="$changed copies[$copy].decided copies[$copy].take copies[$copy].decide.out copies[$copy].decide.bits[0].halves.Z"
    changed="$changed selects[$copy].carry"
done
for compare in 0 1 2; do
    changed="$changed compare_$compare.left compare_$compare.right compare_$compare.carries compare_$compare.chain.difference"
done
for name in $changed; do
    echo "engine2.$name"
    echo "engine1.$name"
done > "$out/blacklist"
for name in e2_addr e2_data e1_addr e1_data e2_wr_data0 e2_wr_data1 e1_wr_data0 e1_wr_data1 e2_pop_right e1_pop_right \
        queues3.rd_addr queues3.rd_data queues2.rd_addr queues2.rd_data queues2.wr_data0 queues2.wr_data1; do
    echo "$name"
done >> "$out/blacklist"

start=$(date +%s)
yosys -q -l "$out/equiv.log" -p "
    read_verilog -DNO_INCLUDES $cells
    read_verilog -DSYNTHESIS formal/merge_tree_a_previous.v
    rename merge_tree gold
    chtype -set merge_engine gold/c:engine5 gold/c:engine4 gold/c:engine3 gold/c:engine0
    read_verilog -DSYNTHESIS $gate
    rename merge_tree gate
    read_verilog -DSYNTHESIS -I rtl/merge rtl/merge/merge_engine.v rtl/merge/merge_queue_ram.v
    read_verilog -lib -DSYNTHESIS rtl/merge/merge_leaf_ram.v
    hierarchy -check
    proc
    setattr -set keep_hierarchy 1 $(for cell in $kept; do printf 'gold/%s gate/%s ' "$cell" "$cell"; done)
    flatten gold gate
    memory
    opt_clean
    equiv_make -blacklist $out/blacklist gold gate equiv
    hierarchy -top equiv
    equiv_struct
    equiv_simple -seq $seq
    equiv_induct -ignore-unknown-cells -seq $seq
    equiv_status -assert
" > /dev/null 2>&1 || {
    grep 'Unproven\|ERROR' "$out/equiv.log" 2> /dev/null | tail -20
    echo "merge_tree equivalence: FAIL ($out/equiv.log)"
    exit 1
}

summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -1)
test -n "$summary" || { echo "merge_tree equivalence: FAIL, no verdict in $out/equiv.log"; exit 1; }
echo "merge_tree equivalence: PASS, ${summary#Of those cells } in $(($(date +%s) - start)) s"
