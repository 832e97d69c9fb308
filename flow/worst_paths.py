#!/usr/bin/env python3
"""Worst path of each clock in a routed nextpnr report: ends, steps, logic, routing, longest net."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", nargs="+", help="nextpnr report.json files")
args = parser.parse_args()

status = 0
for name in args.report:
    try:
        with open(name) as handle:
            report = json.load(handle)
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"worst_paths: cannot read critical paths of {name}: {error}", file=sys.stderr)
        status = 1
        continue
    if not paths:
        print(f"worst_paths: {name} lists no critical path", file=sys.stderr)
        status = 1
        continue
    print(f"{name}:")
    seen = set()
    for path in paths:
        clock = path["from"].split()[-1].replace("$glbnet$", "")
        # the worst path inside each clock; crossings and pins are listed elsewhere
        if path["from"] != path["to"] or clock in seen:
            continue
        seen.add(clock)
        steps = path["path"]
        if not steps:
            print(f"worst_paths: {name}: an empty path for {path['from']}", file=sys.stderr)
            status = 1
            continue
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        nets = [step for step in steps if step["type"] == "routing"]
        longest = max(nets, key=lambda step: step["delay"]) if nets else None
        start = steps[0]["from"]
        end = steps[-1]["to"]
        print(f"  {clock}: {logic + routing:.2f} ns ({logic:.2f} logic, {routing:.2f} routing, "
              f"{len(nets)} nets)")
        print(f"    from {start['cell']} {tuple(start['loc'])}")
        print(f"    to   {end['cell']}.{end['port']} {tuple(end['loc'])}")
        if longest:
            print(f"    longest net {longest['net']} {longest['delay']:.2f} ns, "
                  f"{tuple(longest['from']['loc'])} -> {tuple(longest['to']['loc'])}")
sys.exit(status)
