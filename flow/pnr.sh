#!/bin/sh
# Place, route and pack the whole card: pnr.sh OUTDIR SEED SPEED
# NEXTPNR_EXTRA adds options for a probe run (for example --router2-heatmap PREFIX);
# release runs leave it empty. Router2 rips up and routes again the arcs that
# miss their slack (--tmg-ripup), because the failing paths at grade 7 are
# mostly routing; on one placement it raised the core clock from 63.48 to
# 73.37 MHz (runs/19-grade7-ram-sites.md).
set -eu
out=$1
seed=$2
speed=$3
json=${JSON:-build/synth/card_top.json}
mkdir -p "$out"

# HeAP (nextpnr's default placer, with its annealing refinement) leaves the
# card at 82 % with about 6 % less wire than the static placer, and its
# layouts route in far fewer router2 iterations (runs/26-heap-placement.md).
# PLACER=static brings the static placer back.
placer=${PLACER:-heap}

status=0
date +%s > "$out/started"
export PLACEMENT_CSV="$out/placement.csv"
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" \
    --json "$json" --lpf "${LPF:-constr/card.lpf}" \
    --placer "$placer" --router router2 --router2-alt-weights --tmg-ripup --seed "$seed" \
    --pre-place flow/floorplan.py \
    --pre-route flow/placement_dump.py \
    --post-route flow/placement_dump.py \
    --textcfg "$out/card.config" \
    --report "$out/report.json" --detailed-timing-report \
    --log "$out/pnr.log" ${NEXTPNR_EXTRA:-} &
nextpnr=$!

# The static placer's strict legaliser has no limit of its own and can search
# for hours. A run whose log has ended on it for LEGALISE_LIMIT seconds is
# stopped and recorded as stalled. Its solve can also hold some block RAMs
# overlapping without end, so a run that has not reached the legaliser
# SOLVE_LIMIT seconds after its start is stopped too. With HeAP the same
# limit stops a run whose router has not begun by then. Router2 has no limit
# either: a seed that still has overused wires ROUTE_LIMIT seconds after its
# main loop began is stopped and recorded as unrouted, so that a release
# gets its verdict. The log is looked at every POLL seconds.
limit=${LEGALISE_LIMIT:-2400}
solve_limit=${SOLVE_LIMIT:-2700}
route_limit=${ROUTE_LIMIT:-10800}
poll=${POLL:-30}
started=$(cat "$out/started")
while kill -0 "$nextpnr" 2> /dev/null; do
    sleep "$poll"
    [ -f "$out/pnr.log" ] || continue
    if [ ! -f "$out/routing" ] && grep -q "Running main router loop" "$out/pnr.log"; then
        date +%s > "$out/routing"
    fi
    if [ -f "$out/routing" ] && [ $(($(date +%s) - $(cat "$out/routing"))) -gt "$route_limit" ]; then
        echo "router2 not converged after $route_limit s ($(grep "iter=" "$out/pnr.log" | tail -n 1 | sed 's/^Info: *//'))" > "$out/stalled"
        kill "$nextpnr"
        break
    elif tail -n 1 "$out/pnr.log" | grep -q "Strict legalising" \
            && [ $(($(date +%s) - $(stat -c %Y "$out/pnr.log"))) -gt "$limit" ]; then
        echo "stalled in strict legalisation for more than $limit s" > "$out/stalled"
        kill "$nextpnr"
        break
    elif [ "$placer" = static ] && ! grep -q "Strict legalising" "$out/pnr.log" \
            && [ $(($(date +%s) - started)) -gt "$solve_limit" ]; then
        echo "stalled in the placer's solve for more than $solve_limit s ($(grep "overlap" "$out/pnr.log" | tail -n 1))" > "$out/stalled"
        kill "$nextpnr"
        break
    elif [ "$placer" != static ] && [ ! -f "$out/routing" ] \
            && [ $(($(date +%s) - started)) -gt "$solve_limit" ]; then
        echo "stalled in placement for more than $solve_limit s ($(tail -n 1 "$out/pnr.log"))" > "$out/stalled"
        kill "$nextpnr"
        break
    fi
done
wait "$nextpnr" || status=$?
date +%s > "$out/finished"

# the report is read even after a timing failure, and the failure is kept
python3 flow/report.py --pnr "$out/report.json" --log "$out/pnr.log" --summary "$out/summary.txt" || status=1
[ -f "$out/placement.csv" ] && python3 flow/placement_png.py "$out/placement.csv" "$out/placement.png"
[ "$status" -eq 0 ] || exit "$status"

ecppack --compress "$out/card.config" "$out/card.bit"
echo packed > "$out/packed"
