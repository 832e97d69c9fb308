#!/bin/sh
# flow/pnr.sh's limits and flow/seeds_table.py's verdicts on a stand-in nextpnr: run.sh BUILD
#
# PNR_SH and SEEDS_TABLE name other copies of the two scripts to test.
set -u
build=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
pnr_sh=${PNR_SH:-$root/flow/pnr.sh}
seeds_table=${SEEDS_TABLE:-$root/flow/seeds_table.py}

failures=0
fail() {
    echo "FAIL pnr-limits: $*"
    failures=$((failures + 1))
}

for file in "$pnr_sh" "$seeds_table" "$here/bin/nextpnr-ecp5"; do
    [ -f "$file" ] || { echo "FAIL pnr-limits: $file not found"; exit 1; }
done
command -v timeout > /dev/null || { echo "FAIL pnr-limits: timeout not found"; exit 1; }

rm -rf "$build"
mkdir -p "$build"
echo '{}' > "$build/card_top.json"

# run_case CASE FOLDER LEGALISE_LIMIT SOLVE_LIMIT ROUTE_LIMIT [PLACER]
run_case() {
    folder=$build/$2
    mkdir -p "$folder"
    status=0
    (cd "$root" && PATH="$here/bin:$PATH" FAKE_NEXTPNR_CASE=$1 FAKE_NEXTPNR_MARKS=$folder \
        JSON=$build/card_top.json POLL=1 LEGALISE_LIMIT=$3 SOLVE_LIMIT=$4 ROUTE_LIMIT=$5 \
        PLACER=${6:-static} timeout 40 sh "$pnr_sh" "$folder" 1 7) > "$folder.out" 2>&1 || status=$?
    echo "$status" > "$folder.status"

    if [ "$status" -eq 124 ]; then
        fail "$1: pnr.sh did not return within 40 s"
    fi
    if [ ! -f "$folder/fake.pid" ]; then
        fail "$1: the stand-in nextpnr was not started"
        return
    fi
    pid=$(cat "$folder/fake.pid")
    if kill -0 "$pid" 2> /dev/null; then
        fail "$1: nextpnr (pid $pid) still runs after pnr.sh returned"
        kill "$pid"
    fi
}

# stalled CASE FOLDER REASON: pnr.sh must stop nextpnr and fail with REASON
stalled() {
    status=$(cat "$build/$2.status")
    [ "$status" -ne 0 ] || fail "$1: pnr.sh exits 0 after stopping nextpnr"
    [ ! -f "$build/$2/fake.ended" ] || fail "$1: nextpnr ran to its end and was not stopped"
    [ -f "$build/$2/finished" ] || fail "$1: no finished stamp, pnr.sh ended early ($(grep . "$build/$2.out" | tail -n 1))"
    if [ ! -f "$build/$2/stalled" ]; then
        fail "$1: no stalled file"
        return
    fi
    case $(head -n 1 "$build/$2/stalled") in
        "$3"*) echo "pnr-limits: $1: pnr.sh exit $status, stalled: $(cat "$build/$2/stalled")" ;;
        *) fail "$1: stalled file says '$(cat "$build/$2/stalled")', expected '$3...'" ;;
    esac
}

# cases, with every limit that is not under test well clear of the stand-in's schedule
run_case routed seed1 30 30 30
run_case legalise seed2 3 30 30
run_case solve seed3 30 3 30
run_case route seed4 30 30 3
run_case heap seed5 30 3 30 heap
run_case routed seed6 30 30 30 heap

# a seed that routes in time
status=$(cat "$build/seed1.status")
[ "$status" -eq 0 ] || fail "routed: pnr.sh exits $status ($(grep . "$build/seed1.out" | tail -n 1))"
[ ! -f "$build/seed1/stalled" ] || fail "routed: stalled file written: $(cat "$build/seed1/stalled")"
[ -f "$build/seed1/packed" ] || fail "routed: not packed"
[ -f "$build/seed1/finished" ] || fail "routed: no finished stamp"

stalled legalise seed2 "stalled in strict legalisation for more than 3 s"
stalled solve seed3 "stalled in the placer's solve for more than 3 s (Info: overlap:"
stalled route seed4 "router2 not converged after 3 s (iter="
stalled heap seed5 "stalled in placement for more than 3 s (Info:"

# the same limit leaves a HeAP run alone once its router has begun
status=$(cat "$build/seed6.status")
[ "$status" -eq 0 ] || fail "routed with heap: pnr.sh exits $status ($(grep . "$build/seed6.out" | tail -n 1))"
[ -f "$build/seed6/packed" ] || fail "routed with heap: not packed"

# Seeds table. Its exit status says whether the seeds meet, which here they
# do not, so only its table is judged.
python3 "$seeds_table" "$build/seeds.md" "$build/seed1" "$build/seed2" "$build/seed3" "$build/seed4" "$build/seed5" \
    > "$build/seeds_table.out" 2>&1
results=$(awk -F '|' '$2 == " result " { for (i = 4; i < NF; i++) { gsub(/^ +| +$/, "", $i); print $i } }' \
    "$build/seeds.md" 2> /dev/null)
expected="met
stalled in strict legalisation
stalled in the placer's solve
unrouted
stalled in placement"
if [ "$results" = "$expected" ]; then
    echo "pnr-limits: seeds table results: $(echo "$results" | paste -sd, -)"
else
    fail "seeds table results '$(echo "$results" | paste -sd, -)', expected '$(echo "$expected" | paste -sd, -)'"
fi

if [ "$failures" -ne 0 ]; then
    echo "FAIL pnr-limits: $failures checks failed (logs in $build)"
    exit 1
fi
echo "pnr-limits: PASS"
