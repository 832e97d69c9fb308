#!/usr/bin/env python3
"""Packed area and out-of-context timing of each unit, as Markdown tables."""
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCES = ["rtl", "flow/ooc", "constr"]

# clock targets, a third above the card's clocks because the full device takes that back
CORE = 100.0
LINK = 167.0


class Unit:
    def __init__(self, name, title, top, clocks, budget=None, spec_ebr=None,
                 files=(), cut=(), lpf=None, whole_card=False, placer="static"):
        self.name = name
        self.title = title
        self.top = top
        self.clocks = clocks
        self.budget = budget
        self.spec_ebr = spec_ebr
        self.files = list(files)
        self.cut = list(cut)
        self.lpf = lpf
        self.whole_card = whole_card
        self.placer = placer
        self.area = None
        self.timing = {}
        self.errors = []
        self.seconds = 0.0


# Budgets are the customer's unit estimates (LUTs, block RAMs) from the Requirements.
# Units without a line of their own share one with others and are summed below.
def card_units():
    return [
        Unit("link_receiver", "Link receiver (align, framer, record FIFO)", "link_receiver_ooc_top",
             {"sclk": LINK, "core_clk": CORE}, budget=(1400, 1), spec_ebr=2,
             files=["flow/ooc/link_receiver_ooc_top.v"]),
        Unit("run_former", "Run former", "run_former", {"clk": CORE}, budget=(3200, 1)),
        Unit("run_buffer", "Run buffer with SECDED", "run_buffer", {"clk": CORE},
             budget=(1300, 32), spec_ebr=32, placer="heap"),
        Unit("merge_tree", "Merge tree", "merge_tree", {"clk": CORE}, budget=(3000, 1), spec_ebr=8),
        Unit("fold", "Fold", "fold", {"clk": CORE}, budget=(900, 1)),
        Unit("lane_ctrl", "Lane control", "lane_ctrl", {"clk": CORE}),
        Unit("result_framer", "Result framer", "result_framer", {"clk": CORE}, spec_ebr=5),
        Unit("status_tx", "Status word", "status_tx", {"clk": CORE}),
        # The static placer's solve leaves some block RAMs of the lane and of
        # the run buffer overlapping on some seeds and never ends, so those
        # two are placed with the analytic placer.
        Unit("lane", "Whole lane", "lane", {"clk": CORE}, budget=(8400, 35), spec_ebr=45,
             placer="heap"),
        Unit("gatherer", "Gatherer", "gatherer", {"clk": CORE}),
        Unit("host", "MAC, UDP and register bus (host_top less gatherer and flash)", "host_top",
             {"core_clk": CORE, "rx_clk": LINK, "tx_clk": LINK}, budget=(2600, 3),
             cut=["gather", "flash"]),
        Unit("flash_ctrl", "Flash", "flash_ctrl", {"clk": CORE}),
        Unit("card_core", "card_core", "card_core",
             dict([("core_clk", CORE), ("rx_clk", LINK), ("tx_clk", LINK)]
                  + [("lane_sclk[%d]" % lane, LINK) for lane in range(4)]),
             whole_card=True),
        Unit("card_top", "card_top", "card_top", {}, budget=(44800, 150), spec_ebr=192,
             lpf="constr/card.lpf", whole_card=True),
    ]


# lines of the customer's table that several units share
SHARED = [
    ("Gatherer and four result framers", [("gatherer", 1), ("result_framer", 4)], (1800, 2)),
    ("Flash and four status words", [("flash_ctrl", 1), ("status_tx", 4)], (1200, 1)),
]

OVER = 1.2


class Failure(Exception):
    pass


# source files
def snapshot(folder):
    """Copy the sources once, so that every unit sees the same RTL while others edit it."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    digest = hashlib.sha256()
    for part in SOURCES:
        shutil.copytree(os.path.join(ROOT, part), os.path.join(folder, part))
        for base, _, names in sorted(os.walk(os.path.join(folder, part))):
            for name in sorted(names):
                path = os.path.join(base, name)
                digest.update(os.path.relpath(path, folder).encode())
                with open(path, "rb") as handle:
                    digest.update(handle.read())
    return digest.hexdigest()[:12]


def rtl_files(source):
    files = []
    with open(os.path.join(source, "rtl/files.f")) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                files.append(line)
    return files


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closure(source, top, extra):
    """Files that define top and every module it names, in files.f order."""
    files = list(extra) + rtl_files(source)
    defines = {}
    words = {}
    for path in files:
        try:
            with open(os.path.join(source, path)) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            defines[module] = path
        words[path] = set(re.findall(r"\b\w+\b", text))
    if top not in defines:
        raise Failure(f"no file defines module {top}")
    wanted = {defines[top]}
    pending = [defines[top]]
    while pending:
        path = pending.pop()
        for word in words[path]:
            other = defines.get(word)
            if other and other not in wanted:
                wanted.add(other)
                pending.append(other)
    return [path for path in files if path in wanted]


# tool runs
slots = None


def run(command, log, timeout, cwd):
    with slots:
        try:
            with open(log + ".out", "w") as output:
                result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s ({log})")
        except OSError as error:
            raise Failure(f"cannot run {command[0]}: {error}")
    return result.returncode


def synthesize(unit, folder, source, build_id, timeout):
    defines = f"-DSYNTHESIS -DBUILD_ID={build_id}"
    lines = [f"read_verilog {defines} {path}" for path in closure(source, unit.top, unit.files)]

    # Cut an instance out of its parent: the nets it drove become inputs and the
    # nets it read become outputs, so the logic around it is neither pruned nor
    # counted twice.
    if unit.cut:
        lines += [f"hierarchy -top {unit.top}", "proc"]
        for cell in unit.cut:
            where = f"{unit.top}/c:{cell}"
            lines += [
                f"select -assert-count 1 {where}",
                f"select -set driven {where} %co1 {unit.top}/w:* %i {unit.top}/x:* %d",
                f"select -set read {where} %ci1 {unit.top}/w:* %i {unit.top}/x:* %d",
                "expose -input @driven",
                "expose @read",
                f"delete {where}",
            ]
        lines.append(f"setundef -undriven -zero {unit.top}")

    # flow/synth.tcl's steps, short adders outside lane control in LUTs
    lines += [
        f"hierarchy -top {unit.top}",
        "proc",
        "setattr -set keep 1 w:* a:keep %i %ci1 w:* %d",
        f"synth_ecp5 -top {unit.top} -nowidelut -cmp2softlogic -run begin:map_gates",
        "select -set short t:$alu r:Y_WIDTH<=8 %i",
        "select -set lane w:* a:src=*rtl/lane/lane_ctrl.v:* %i",
        "techmap -map +/techmap.v @short @short a:src=*rtl/lane/lane_ctrl.v:* %i @short a:src %d @lane %co1 %i %u %d",
        f"synth_ecp5 -top {unit.top} -nowidelut -cmp2softlogic -run map_gates: -json {folder}/{unit.top}.json",
        f"tee -q -o {folder}/stat.txt stat",
        "check -assert",
    ]
    script = os.path.join(folder, "synth.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    status = run(["yosys", "-q", "-l", f"{folder}/yosys.log", script], f"{folder}/yosys", timeout,
                 source)
    if status != 0:
        raise Failure(f"yosys failed with status {status}, see {folder}/yosys.log")


def device(speed):
    return ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", str(speed)]


def pack(unit, folder, source, speed, timeout):
    command = device(speed) + ["--json", f"{folder}/{unit.top}.json", "--pack-only",
                               "--log", f"{folder}/pack.log", "--report", f"{folder}/pack.json"]
    if unit.lpf:
        command += ["--lpf", unit.lpf]
    else:
        command.append("--out-of-context")
    status = run(command, f"{folder}/pack", timeout, source)
    if status != 0:
        raise Failure(f"pack failed with status {status}, see {folder}/pack.log")
    return read_area(f"{folder}/pack.log")


def number(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Failure(f"{path}: no line matching {pattern!r}")
    return int(match.group(1))


def read_area(path):
    with open(path) as handle:
        text = handle.read()
    before = text[text.find("Logic utilisation before packing"):]
    area = {
        "total": number(r"Total LUT4s:\s+(\d+)/", before, path),
        "logic": number(r"logic LUTs:\s+(\d+)/", before, path),
        "carry": number(r"carry LUTs:\s+(\d+)/", before, path),
        "ram": number(r"\bRAM LUTs:\s+(\d+)/", before, path),
        "ramw_luts": number(r"RAMW LUTs:\s+(\d+)/", before, path),
        "comb": number(r"^Info:\s+TRELLIS_COMB:\s+(\d+)/", text, path),
        "ff": number(r"^Info:\s+TRELLIS_FF:\s+(\d+)/", text, path),
        "ramw": number(r"^Info:\s+TRELLIS_RAMW:\s+(\d+)/", text, path),
        "ebr": number(r"^Info:\s+DP16KD:\s+(\d+)/", text, path),
    }
    parts = area["logic"] + area["carry"] + area["ram"] + area["ramw_luts"]
    if parts != area["total"]:
        raise Failure(f"{path}: LUT4 split {parts} does not add up to {area['total']}")
    return area


FMAX = re.compile(r"^(Info|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$", re.M)


def place_and_route(unit, folder, seed, speed, timeout):
    clocks = os.path.join(folder, "clocks.py")
    with open(clocks, "w") as handle:
        for net, target in unit.clocks.items():
            handle.write(f"ctx.addClock({net!r}, {target})\n")
    log = f"{folder}/pnr{seed}.log"
    command = device(speed) + ["--out-of-context", "--json", f"{folder}/{unit.top}.json",
                               "--pre-pack", clocks, "--placer", unit.placer, "--router", "router1",
                               "--seed", str(seed), "--log", log,
                               "--report", f"{folder}/report{seed}.json"]
    status = run(command, f"{folder}/pnr{seed}", timeout, folder)
    return read_fmax(unit, log, status)


def read_fmax(unit, path, status):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")

    # only the figures after routing count, and nextpnr's one accepted error is a missed clock
    end = text.rfind("Info: Routing complete.")
    if end < 0:
        raise Failure(f"{path}: routing did not complete (status {status})")
    routed = text[end:]
    matches = FMAX.findall(routed)
    if len(matches) != routed.count("Max frequency for clock"):
        raise Failure(f"{path}: a Max frequency line did not parse")
    found = {}
    for level, clock, achieved, verdict, target in matches:
        clock = clock.replace("$glbnet$", "")
        if clock not in unit.clocks:
            raise Failure(f"{path}: clock {clock} is not one of the unit's clocks")
        if abs(float(target) - unit.clocks[clock]) > 0.01:
            raise Failure(f"{path}: clock {clock} was timed at {target} MHz, not {unit.clocks[clock]}")
        found[clock] = float(achieved)
    missing = sorted(set(unit.clocks) - set(found))
    if missing:
        raise Failure(f"{path}: no Max frequency line for {', '.join(missing)}")
    errors = [line for line in re.findall(r"^ERROR:.*$", text, re.M) if "Max frequency" not in line]
    if errors:
        raise Failure(f"{path}: {errors[0]}")
    missed = any(found[clock] < unit.clocks[clock] for clock in found)
    if status != 0 and not missed:
        raise Failure(f"{path}: nextpnr ended with status {status}")
    return found


def build(unit, options, build_id):
    start = time.time()
    folder = os.path.join(options.build, unit.name)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    try:
        synthesize(unit, folder, options.source, build_id, options.timeout)
        unit.area = pack(unit, folder, options.source, options.speed, options.timeout)
    except (Failure, OSError, ValueError) as error:
        unit.errors.append(str(error))
        unit.seconds = time.time() - start
        return
    if not unit.clocks or (unit.whole_card and not options.whole_card_timing):
        unit.seconds = time.time() - start
        return

    def seed_run(seed):
        try:
            unit.timing[seed] = place_and_route(unit, folder, seed, options.speed, options.timeout)
        except (Failure, OSError, ValueError) as error:
            unit.errors.append(str(error))

    threads = [threading.Thread(target=seed_run, args=(seed,)) for seed in options.seeds]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    unit.seconds = time.time() - start


# tables
def figure(value):
    return f"{value:,}"


def area_row(title, area, budget, spec_ebr):
    cells = [title, figure(area["comb"]), figure(area["logic"]), figure(area["carry"]),
             figure(area["ram"] + area["ramw_luts"]), figure(area["ff"]), figure(area["ramw"]),
             figure(area["ebr"])]
    if budget:
        over = []
        if area["comb"] > OVER * budget[0]:
            over.append(f"LUTs {area['comb'] / budget[0]:.2f}x")
        if area["ebr"] > OVER * budget[1]:
            over.append(f"RAMs {area['ebr'] / budget[1]:.2f}x")
        cells += [figure(budget[0]), figure(budget[1]), ", ".join(over) or "no"]
    else:
        cells += ["", "", ""]
    cells.append("" if spec_ebr is None else str(spec_ebr))
    return "| " + " | ".join(cells) + " |"


def area_table(units):
    lines = [
        "| Unit | COMB | Logic | Carry | LUT RAM | FF | RAMW | DP16KD | Budget LUTs | Budget RAMs "
        "| Over by a fifth | Spec EBR |",
        "|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---|---:|",
    ]
    by_name = {unit.name: unit for unit in units}
    for unit in units:
        if unit.area is None:
            lines.append(f"| {unit.title} | failed | | | | | | | | | | |")
        else:
            lines.append(area_row(unit.title, unit.area, unit.budget, unit.spec_ebr))
    for title, members, budget in SHARED:
        if not all(name in by_name and by_name[name].area for name, _ in members):
            continue
        total = {}
        for name, count in members:
            for key, value in by_name[name].area.items():
                total[key] = total.get(key, 0) + count * value
        lines.append(area_row(title + " (sum)", total, budget, None))
    return lines


def timing_table(units, seeds):
    lines = [
        "| Unit | Clock | Target MHz | " + " | ".join(f"Seed {seed}" for seed in seeds)
        + " | Best | Worst | Met |",
        "|---|---|---:|" + "---:|" * len(seeds) + "---:|---:|---|",
    ]
    for unit in units:
        if not unit.timing and unit.area is not None and unit.whole_card:
            lines.append(f"| {unit.title} | | | " + " | " * len(seeds)
                         + " | | whole card, flow/pnr.sh |")
            continue
        for clock, target in unit.clocks.items():
            results = [unit.timing.get(seed, {}).get(clock) for seed in seeds]
            cells = [f"{value:.2f}" if value is not None else "failed" for value in results]
            reached = [value for value in results if value is not None]
            best = f"{max(reached):.2f}" if reached else ""
            worst = f"{min(reached):.2f}" if reached else ""
            passing = sum(value >= target for value in reached)
            if len(reached) < len(seeds):
                verdict = f"not timed, {passing} of {len(reached)} routed seeds met"
            elif passing == len(seeds):
                verdict = "yes"
            else:
                verdict = f"{passing} of {len(seeds)} seeds"
            lines.append(f"| {unit.title} | {clock} | {target:.0f} | " + " | ".join(cells)
                         + f" | {best} | {worst} | {verdict} |")
    return lines


def git(*arguments):
    result = subprocess.run(["git"] + list(arguments), cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("git " + " ".join(arguments) + ": " + result.stderr.strip())
    return result.stdout.rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Markdown file to write")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/unittables"))
    parser.add_argument("--units", nargs="+", help="unit names, all by default")
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3])
    parser.add_argument("--speed", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=3, help="tool runs at once, one core each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    parser.add_argument("--whole-card-timing", action="store_true",
                        help="also place and route card_core out of context")
    options = parser.parse_args()
    options.build = os.path.abspath(options.build)

    global slots
    slots = threading.BoundedSemaphore(options.jobs)

    units = card_units()
    if options.units:
        known = {unit.name for unit in units}
        unknown = [name for name in options.units if name not in known]
        if unknown:
            print("unit_tables: unknown unit " + ", ".join(unknown) + "; known: "
                  + ", ".join(sorted(known)), file=sys.stderr)
            return 2
        units = [unit for unit in units if unit.name in options.units]

    start = time.time()
    try:
        head = git("rev-parse", "--short", "HEAD")
        build_id = "32'h" + subprocess.run([os.path.join(ROOT, "flow/build_id.sh")], check=True,
                                           capture_output=True, text=True).stdout.strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--", *SOURCES).splitlines()]
        options.source = os.path.join(options.build, "source")
        digest = snapshot(options.source)
    except (Failure, OSError, subprocess.CalledProcessError) as error:
        print(f"unit_tables: {error}", file=sys.stderr)
        return 1

    # the whole-card units take longest, so they start first
    order = sorted(units, key=lambda unit: not unit.whole_card)
    threads = [threading.Thread(target=build, args=(unit, options, build_id)) for unit in order]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # a thread that died on an unexpected error leaves neither a figure nor a message
    for unit in units:
        timed = unit.clocks and (not unit.whole_card or options.whole_card_timing)
        if unit.area is None or (timed and len(unit.timing) < len(options.seeds)):
            if not unit.errors:
                unit.errors.append("stopped without a result")

    elapsed = time.time() - start
    lines = [
        f"Generated by flow/unit_tables.py at commit {head}"
        + (f" with uncommitted changes in {', '.join(changed)}" if changed else "")
        + f" (source digest {digest}), speed grade {options.speed}, "
        + f"seeds {' '.join(map(str, options.seeds))}, {elapsed / 60:.0f} minutes.",
        "",
        "## Packed area",
        "",
    ]
    lines += area_table(units)
    lines += ["", "## Out-of-context timing", ""]
    lines += timing_table([unit for unit in units if unit.clocks or unit.whole_card], options.seeds)
    failures = [f"{unit.name}: {error}" for unit in units for error in unit.errors]
    if failures:
        lines += ["", "## Failures", ""] + [f"- {failure}" for failure in failures]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for unit in units:
        print(f"{unit.name:14s} {unit.seconds / 60:5.1f} min  "
              + ("failed" if unit.errors else "ok"))
    for failure in failures:
        print("unit_tables: " + failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
