#!/usr/bin/env python3
"""Late endpoints of one clock in a routed nextpnr report, grouped by register."""
import argparse
import json
import re
import sys


def fail(message):
    print("late_endpoints:", message, file=sys.stderr)
    sys.exit(1)


# bit and copy indices and lane numbers folded, so that one row is one register
def group_name(cell):
    name = cell.split("$")[0]
    name = re.sub(r"lanes\[\d\]", "lanes[*]", name)
    name = re.sub(r"memory\.\d+\.\d+", "memory", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"_\d+$", "", name)


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--above", type=float, default=10.5, help="arrival in ns")
parser.add_argument("--rows", type=int, default=30)
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.report}: {error}")

nets = report.get("detailed_net_timings")
if not nets:
    fail("report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")

# nextpnr lists the arrival at every register and RAM input of each net
groups = {}
seen = 0
for net in nets:
    if args.clock not in net.get("event", ""):
        continue
    for endpoint in net["endpoints"]:
        delay = endpoint["delay"]
        arrival = max(delay) if isinstance(delay, list) else delay
        seen += 1
        if arrival < args.above:
            continue
        key = (group_name(endpoint["cell"]), endpoint["port"])
        count, worst = groups.get(key, (0, 0.0))
        groups[key] = (count + 1, max(worst, arrival))

if seen == 0:
    fail(f"no endpoint of a clock named like {args.clock}")

print(f"{'arrival ns':>10s} {'inputs':>6s}  register (port)")
for (name, port), (count, worst) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.rows]:
    print(f"{worst:10.2f} {count:6d}  {name} ({port})")
print(f"{len(groups)} registers with an input later than {args.above} ns, of {seen} inputs on {args.clock}")
