#!/bin/sh
# link_align proved equal at its ports to its reference with good_words and unstable held on the reset itself
# Usage: tb/unit/link/late_reset_equiv.sh BUILD_DIR [GATE]
#
# The reference of formal/module_equiv.sh holds both registers on a reset copy
# a clock late, as the RTL does. Here the reference takes the hold from the
# reset again, and both registers are compared only in the states that read
# them (good_words in S_LOCK, unstable in S_SWEEP), so the proof shows that the
# late copy changes no output and no other register.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -m "${1:-$root/build/link}")/late_reset_equiv
gate=$(realpath -m "${2:-$root/rtl/link/link_align.v}")
mkdir -p "$out"

fail() { echo "link_align late reset equivalence: FAIL, $1"; exit 1; }

command -v yosys > /dev/null || fail "yosys not found"
command -v python3 > /dev/null || fail "python3 not found"
test -f "$gate" || fail "no $gate"

# reference with the early hold, and both forms with the views of the two registers
python3 - "$root/formal/link_align_previous.v" "$gate" "$out" << 'EOF' || fail "cannot derive the forms"
import sys
reference, gate, out = sys.argv[1:]
late = "wire restart_late = reset_copy || train_rise;"
views = """    (* keep *) wire [8:0] good_words_read = (state == S_LOCK) ? good_words : 9'd0;
    (* keep *) wire [7:0] unstable_read   = (state == S_SWEEP) ? unstable : 8'd0;
endmodule"""

def with_views(text):
    end = text.rindex("endmodule")
    return text[:end] + views + text[end + len("endmodule"):]

text = open(reference).read()
if text.count(late) != 1:
    sys.exit(f"{reference} has {text.count(late)} holds on the late reset copy, expected 1")
open(f"{out}/reference_early.v", "w").write(with_views(text.replace(late, "wire restart_late = reset || train_rise;")))
open(f"{out}/gate.v", "w").write(with_views(open(gate).read()))
EOF

printf 'good_words\nunstable\nnew_best\nrestart_late\n' > "$out/blacklist.txt"

cd "$root" || fail "no $root"
yosys -q -l "$out/equiv.log" -p "
    read_verilog -DSYNTHESIS rtl/link/sync_bits.v
    read_verilog -DSYNTHESIS $out/reference_early.v
    rename link_align gold
    read_verilog -DSYNTHESIS $out/gate.v
    rename link_align gate
    hierarchy
    proc
    flatten
    memory
    async2sync
    opt_clean
    equiv_make -blacklist $out/blacklist.txt gold gate equiv
    hierarchy -top equiv
    equiv_struct
    equiv_simple -seq 3
    equiv_induct -seq 3
    equiv_status -assert
" > /dev/null 2>&1 || {
    grep 'Unproven\|ERROR' "$out/equiv.log" 2> /dev/null | tail -10
    fail "see $out/equiv.log"
}

for view in good_words_read unstable_read; do
    grep -q "$view" "$out/equiv.log" || fail "no $view in $out/equiv.log"
done
summary=$(grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$out/equiv.log" | tail -1)
test -n "$summary" || fail "no verdict in $out/equiv.log"
echo "link_align late reset equivalence: PASS, ${summary#Of those cells }"
