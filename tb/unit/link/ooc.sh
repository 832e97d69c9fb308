#!/bin/sh
# Out-of-context timing of the link-domain units: ooc.sh OUTDIR [RTL_DIR]
# SPEED=7 times them at grade 7. Seeds run two at a time.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -m "${1:-$root/build/link/ooc}")
rtl=$(realpath -m "${2:-$root/rtl/link}")
freq=${FREQ:-167}
mkdir -p "$out"
cd "$root"

status=0

for unit in link_align link_framer clock_monitor link_ooc_top; do
    case $unit in
        link_align)    files="$rtl/link_align.v $rtl/sync_bits.v" ;;
        link_framer)   files="$rtl/link_framer.v $rtl/crc32_word.v" ;;
        clock_monitor) files="$rtl/clock_monitor.v $rtl/sync_bits.v" ;;
        link_ooc_top)  files="$rtl/link_align.v $rtl/sync_bits.v $rtl/link_framer.v $rtl/crc32_word.v $here/link_ooc_top.v" ;;
    esac
    flow/ooc.sh "$unit" "$files" "$freq" "$out/$unit" "1 2" > "$out/$unit.seeds12.txt" 2>&1 || status=1
    flow/ooc.sh "$unit" "$files" "$freq" "$out/$unit" "3" > "$out/$unit.seed3.txt" 2>&1 || status=1
done

# One line per unit and clock: LUTs (a CCU2C counts two), FFs, Fmax of seeds 1 to 3
python3 - "$out" "$freq" > "$out/summary.txt" <<'EOF' || status=1
import json, re, sys
out, freq = sys.argv[1], float(sys.argv[2])
bad = False
print(f"{'unit':14s} {'clock':24s} {'LUTs':>6s} {'FFs':>6s}  Fmax seeds 1, 2, 3 (MHz)")
for unit in ("link_align", "link_framer", "clock_monitor", "link_ooc_top"):
    try:
        stat = open(f"{out}/{unit}/stat.txt").read()
    except OSError:
        print(f"{unit}: no synthesis statistics")
        bad = True
        continue
    def cells(name):
        found = re.findall(r"^\s+(\d+)\s+.*?\b" + name + r"\b", stat, re.M)
        return int(found[-1]) if found else 0
    luts = cells("LUT4") + 2 * cells("CCU2C")
    flops = cells("TRELLIS_FF")
    clocks = {}
    for seed in (1, 2, 3):
        try:
            report = json.load(open(f"{out}/{unit}/report{seed}.json"))
        except (OSError, ValueError):
            print(f"{unit}: no report for seed {seed}")
            bad = True
            continue
        for clock, entry in report["fmax"].items():
            clocks.setdefault(clock, {})[seed] = entry["achieved"]
    if not clocks:
        bad = True
    for clock, seeds in sorted(clocks.items()):
        figures = ", ".join(f"{seeds[s]:.1f}" if s in seeds else "none" for s in (1, 2, 3))
        print(f"{unit:14s} {clock:24s} {luts:6d} {flops:6d}  {figures}")
        if len(seeds) < 3 or min(seeds.values()) < freq:
            bad = True
sys.exit(1 if bad else 0)
EOF
cat "$out/summary.txt"
exit $status
