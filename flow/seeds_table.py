#!/usr/bin/env python3
"""Per-seed table of a place-and-route run: seeds_table.py OUT.md COMMITTED_SEEDDIR OTHER_SEEDDIR..."""
import json
import os
import re
import sys

TARGETS = {
    "core_clk": 75.0,
    "lane_sclk[0]": 125.0,
    "lane_sclk[1]": 125.0,
    "lane_sclk[2]": 125.0,
    "lane_sclk[3]": 125.0,
    "rgmii_rxc": 125.0,
    "tx_clk": 125.0,
}


def fail(message):
    print("seeds_table:", message, file=sys.stderr)
    sys.exit(1)


def clock_name(net):
    name = net.replace("$glbnet$", "")
    return name.replace("$TRELLIS_IO_IN", "")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def seed_row(folder):
    row = {"folder": folder, "fmax": {}, "state": "failed"}
    log = read(os.path.join(folder, "pnr.log"))
    seed = re.search(r"--seed[ =](\d+)", log) or re.search(r"seed(\d+)", folder)
    row["seed"] = seed.group(1) if seed else "?"

    iterations = re.findall(r"^Info:\s+iter=(\d+) wires=\d+ overused=(\d+)", log, re.M)
    row["router_iterations"] = int(iterations[-1][0]) if iterations else None
    row["last_overuse"] = int(iterations[-1][1]) if iterations else None
    router = re.search(r"^Info: Router2 time ([\d.]+)s", log, re.M)
    row["router_s"] = float(router.group(1)) if router else None
    stamps = [os.path.join(folder, name) for name in ("started", "finished")]
    if all(os.path.exists(path) for path in stamps):
        started, finished = (int(read(path)) for path in stamps)
        row["wall_min"] = (finished - started) / 60
    else:
        row["wall_min"] = None
    row["routed"] = "Info: Routing complete." in log

    report_path = os.path.join(folder, "report.json")
    if row["routed"] and os.path.exists(report_path):
        report = json.loads(read(report_path))
        for net, entry in report.get("fmax", {}).items():
            row["fmax"][clock_name(net)] = entry["achieved"]
        hold_path = os.path.join(folder, "pnr_hold.json")
        if os.path.exists(hold_path):
            row["hold"] = json.loads(read(hold_path))["violations"]
        else:
            row["hold"] = None
    row["packed"] = os.path.exists(os.path.join(folder, "packed"))
    met = row["routed"] and all(
        clock in row["fmax"] and row["fmax"][clock] >= target for clock, target in TARGETS.items())
    if met and row.get("hold") == 0:
        row["state"] = "met"
    elif row["routed"]:
        row["state"] = "missed"
    elif os.path.exists(os.path.join(folder, "stalled")):
        reason = read(os.path.join(folder, "stalled")).strip()
        if reason.startswith("router2"):
            row["state"] = "unrouted"
        elif "solve" in reason:
            row["state"] = "stalled in the placer's solve"
        elif "placement" in reason:
            row["state"] = "stalled in placement"
        else:
            row["state"] = "stalled in strict legalisation"
    return row


def main():
    if len(sys.argv) < 3:
        fail("usage: seeds_table.py OUT.md SEEDDIR...")
    rows = [seed_row(folder) for folder in sys.argv[2:]]

    lines = ["| Clock | Target MHz | " + " | ".join(f"seed {row['seed']}" for row in rows) + " |",
             "|---|---|" + "---|" * len(rows)]
    for clock, target in TARGETS.items():
        cells = []
        for row in rows:
            value = row["fmax"].get(clock)
            cells.append("not routed" if value is None else f"{value:.2f}")
        lines.append(f"| {clock} | {target:.0f} | " + " | ".join(cells) + " |")

    def cell(value, text="{}"):
        return "none" if value is None else text.format(value)

    lines.append("| hold violations | 0 | " + " | ".join(cell(row.get("hold")) for row in rows) + " |")
    lines.append("| router2 iterations | | " + " | ".join(cell(row["router_iterations"]) for row in rows) + " |")
    lines.append("| overused wires at the end | 0 | " + " | ".join(cell(row["last_overuse"]) for row in rows) + " |")
    lines.append("| router2 time, s | | " + " | ".join(cell(row["router_s"], "{:.0f}") for row in rows) + " |")
    lines.append("| wall time, min | | " + " | ".join(cell(row["wall_min"], "{:.0f}") for row in rows) + " |")
    lines.append("| bitstream packed | | " + " | ".join("yes" if row["packed"] else "no" for row in rows) + " |")
    lines.append("| result | | " + " | ".join(row["state"] for row in rows) + " |")

    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    # the first folder is the committed seed
    met = sum(row["state"] == "met" for row in rows)
    print(f"seeds_table: {met} of {len(rows)} seeds meet every clock and hold")
    committed = rows[0]["state"] == "met"
    others = any(row["state"] == "met" for row in rows[1:])
    return 0 if committed and others else 1


if __name__ == "__main__":
    sys.exit(main())
