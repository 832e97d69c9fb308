#!/usr/bin/env python3
"""Summaries of nextpnr reports; exits non-zero on a failed or unreadable run."""
import argparse
import json
import os
import re
import sys


def fail(message):
    print("report:", message, file=sys.stderr)
    sys.exit(1)


def read_log(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read log {path}: {error}")


def utilization(report):
    rows = []
    for bel in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                "TRELLIS_IO", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "DELAYF", "IOLOGIC"):
        entry = report["utilization"].get(bel)
        if entry is not None:
            rows.append(f"{bel:14s} {entry['used']:6d} / {entry['available']:6d}")
    return rows


# nextpnr prints its hold list only beside the critical paths after routing,
# and only when it holds at least one path, so a missing list means zero
# violations only if that part of the log is there
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\):$", re.M)
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock '([^']*)'|path '([^']*)' -> '([^']*)'):$")
SEGMENT = re.compile(r"^Info:\s+(clk-to-q|source|logic|routing|setup|hold|clk-to-clk|clk-skew)"
                     r"\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:Source|Net)\s*(.*)$")
PATH_END = re.compile(r"^Info: -?\d+\.\d+ ns logic, -?\d+\.\d+ ns routing$")
RELATED = re.compile(r"^Info: Clock to clock delay (.+?)\s*->\s*(.+?)\s*: (-?\d+\.\d+) ns$", re.M)


def post_route_section(log):
    end = log.rfind("Info: Routing complete.")
    if end < 0:
        fail("log has no routing result, so hold cannot be checked")
    section = log[end:]
    if "Critical path report for" not in section:
        fail("log has no path report after routing, so nextpnr's hold list cannot be read")
    if not re.search(r"^(?:Info|Warning|ERROR): (?:Max frequency for clock|No Fmax available)", section, re.M):
        fail("log has no clock summary after routing")
    return section


def check_hold(log):
    section = post_route_section(log)

    counts = HOLD_COUNT.findall(section)
    if len(counts) > 1:
        fail("log has more than one hold list after routing")
    count = int(counts[0][0]) if counts else 0

    # walk each listed path down to its closing summary line
    paths = []
    current = None
    for line in section.splitlines():
        match = HOLD_PATH.match(line)
        if match:
            if current is not None:
                fail(f"hold path for {current['to']} has no closing line")
            launch = match.group(1) or match.group(2)
            capture = match.group(1) or match.group(3)
            current = {"from": launch, "to": capture, "endpoint": None, "slack_ns": None}
            continue
        if current is None:
            continue
        segment = SEGMENT.match(line)
        if segment:
            current["slack_ns"] = float(segment.group(3))
            if segment.group(1) == "hold":
                current["endpoint"] = segment.group(4).strip()
        elif PATH_END.match(line):
            if current["slack_ns"] is None:
                fail(f"hold path for {current['to']} has no delays")
            paths.append(current)
            current = None
    if current is not None:
        fail("log ends inside a hold path")
    if len(paths) != min(count, 10):
        fail(f"log announces {count} hold violations but lists {len(paths)} paths")

    related = [{"from": a.strip(), "to": b.strip(), "delay_ns": float(d)} for a, b, d in RELATED.findall(section)]
    worst = min((path["slack_ns"] for path in paths), default=None)
    return {"violations": count, "worst_slack_ns": worst, "paths": paths, "related_clocks": related}


def hold_lines(hold):
    lines = [f"Hold (nextpnr after routing): {hold['violations']} violations"]
    if hold["worst_slack_ns"] is None:
        lines.append("  worst slack not listed, since nextpnr lists only violating paths")
    else:
        lines.append(f"  worst slack {hold['worst_slack_ns']:.2f} ns")
    for path in hold["paths"]:
        lines.append(f"  {path['from']} -> {path['to']}: {path['slack_ns']:.2f} ns at {path['endpoint']}")
    for pair in hold["related_clocks"]:
        lines.append(f"  NOT CHECKED {pair['from']} -> {pair['to']}: clock derived through logic "
                     f"({pair['delay_ns']:.2f} ns), which nextpnr applies with the wrong sign")
    return lines


def write_hold_record(log_path, hold):
    record = os.path.splitext(log_path)[0] + "_hold.json"
    with open(record, "w") as handle:
        json.dump(dict(hold, log=log_path), handle, indent=1)
        handle.write("\n")


def check_pack(args):
    log = read_log(args.log)
    if "Device utilisation" not in log:
        fail("pack log has no utilisation section")
    if re.search(r"^ERROR", log, re.M):
        fail("pack log has errors")
    try:
        with open(args.pack) as handle:
            report = json.load(handle)
        for row in utilization(report):
            print(row)
    except (OSError, ValueError, KeyError):
        # a pack-only run may stop before writing its report; the log is the record
        section = log[log.index("Device utilisation"):].split("\n\n")[0]
        print(section)
    print("pack: ok")


def check_pnr(args):
    log = read_log(args.log)
    try:
        with open(args.pnr) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read report {args.pnr}: {error}")

    for section in ("utilization", "fmax"):
        if section not in report:
            fail(f"report has no {section} section")
    if not report["fmax"]:
        fail("report lists no clocks")

    lines = ["Utilisation (used / available):"]
    lines += ["  " + row for row in utilization(report)]
    lines.append("Clocks (achieved / constraint MHz):")
    failed = []
    for clock, entry in sorted(report["fmax"].items()):
        achieved = entry["achieved"]
        constraint = args.target if args.target else entry["constraint"]
        mark = "met" if achieved >= constraint else "MISSED"
        if achieved < constraint:
            failed.append(clock)
        lines.append(f"  {clock:40s} {achieved:8.2f} / {constraint:8.2f}  {mark}")

    hold = check_hold(log)
    lines += hold_lines(hold)
    write_hold_record(args.log, hold)
    if hold["violations"]:
        failed.append(f"{hold['violations']} hold violations")
    if hold["related_clocks"]:
        failed.append("hold not checked on clocks derived through logic")

    for path in report.get("critical_paths", [])[:6]:
        lines.append(f"Critical path {path.get('from')} -> {path.get('to')}:")
        total = 0.0
        steps = path.get("path", [])
        for step in steps:
            total += step.get("delay", 0.0)
        if steps:
            first = steps[0].get("from", {}).get("cell", "?")
            last = steps[-1].get("to", {}).get("cell", "?")
            lines.append(f"  {len(steps)} steps, {total:.2f} ns, {first} -> {last}")

    if re.search(r"^ERROR", log, re.M):
        failed.append("log has errors")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    if failed:
        fail("not met: " + ", ".join(failed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pack")
    parser.add_argument("--pnr")
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--target", type=float)
    args = parser.parse_args()
    if args.pack:
        check_pack(args)
    elif args.pnr:
        check_pnr(args)
    else:
        fail("nothing to check")


if __name__ == "__main__":
    main()
