#!/usr/bin/env python3
"""Release verdict from each check's exit status and figures: release_summary.py --build BUILD --speed N"""
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import unit_tables  # noqa: E402

CHECKS = ["setup", "synth", "pnr-seeds", "cdc-routed", "ci", "test-top", "model", "fullrun",
          "coverage", "four-state", "netlist-smoke", "unit-tables", "flash-image", "io-budget"]

BOUND = re.compile(r"^(>=|<=)\s*(-?\d+(?:\.\d+)?)\s*(\S*)$")


class ListError(Exception):
    pass


class Problem(Exception):
    pass


class Miss:
    def __init__(self, check, item, grade, bound, reason, line):
        match = BOUND.match(bound)
        if not match:
            raise ListError(f"line {line}: bound {bound!r} is not '>= number unit' or '<= number unit'")
        if check not in CHECKS:
            raise ListError(f"line {line}: no check named {check!r}")
        if grade not in ("7", "8", "any"):
            raise ListError(f"line {line}: grade {grade!r} is not 7, 8 or any")
        if not reason:
            raise ListError(f"line {line}: no reason")
        self.check = check
        self.item = item
        self.grade = grade
        self.op = match.group(1)
        self.bound = float(match.group(2))
        self.unit = match.group(3)
        self.reason = reason
        self.line = line
        self.seen = False

    def holds(self, figure):
        return figure >= self.bound if self.op == ">=" else figure <= self.bound

    def text(self):
        return f"{self.op} {self.bound:g} {self.unit}".strip()


def read_misses(path, speed):
    misses = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) != 5:
                raise ListError(f"line {number}: {len(fields)} fields, not 5 (check | item | grade | bound | reason)")
            miss = Miss(*fields, number)
            if miss.grade not in ("any", str(speed)):
                continue
            key = (miss.check, miss.item)
            if key in misses:
                raise ListError(f"line {number}: {miss.check} {miss.item} is listed twice for grade {speed}")
            misses[key] = miss
    return misses


class Item:
    def __init__(self, key, label=None, figure=None, unit="", target="", met=False, note="", broken=""):
        self.key = key
        self.label = label or key
        self.figure = figure
        self.unit = unit
        self.target = target
        self.met = met
        self.note = note
        self.broken = broken
        self.verdict = None
        self.bound = ""
        self.reason = ""

    def figure_text(self):
        return "" if self.figure is None else f"{self.figure:g} {self.unit}".strip()


class Check:
    def __init__(self, name):
        self.name = name
        self.status = None
        self.items = []
        self.problems = []
        # set by a reader when a non-zero status comes from the step whose figures it judged
        self.explained = False
        self.verdict = None


# files
class Release:
    def __init__(self, build, speed, seed):
        self.build = build
        self.speed = speed
        self.seed = seed
        self.folder = os.path.join(build, "release")
        stamp = os.path.join(self.folder, "started")
        if not os.path.exists(stamp):
            raise Problem(f"no {stamp}, so the age of the figure files cannot be checked")
        self.started = os.stat(stamp).st_mtime

    def path(self, *parts):
        return os.path.join(self.build, *parts)

    def read(self, *parts):
        path = self.path(*parts)
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError:
            raise Problem(f"no {path}")
        # a second's grace for file systems that keep whole seconds
        if os.stat(path).st_mtime + 1 < self.started:
            raise Problem(f"{path} is older than this release")
        return text

    def log(self, check):
        return self.read("release", check + ".log")


def read_status(release, check):
    path = os.path.join(release.folder, check.name + ".status")
    if not os.path.exists(path):
        check.problems.append("did not run (no status file)")
        return
    with open(path) as handle:
        text = handle.read().strip()
    if not re.fullmatch(r"\d+", text):
        check.problems.append(f"status file holds {text!r}, not a number")
        return
    check.status = int(text)


# readers, one a check
def status_only(release, check):
    pass


def cdc_routed(release, check):
    log = release.log(check.name)
    met = re.search(r"^cdc_check: pass$", log, re.M) is not None
    check.items.append(Item("routed crossings", met=met, note="cdc_check: pass" if met else "no pass line"))


def flash_image(release, check):
    log = release.log(check.name)
    if not re.search(r"^flash image check: (pass|FAIL)$", log, re.M):
        raise Problem("no flash image check verdict line in the log")
    for line in re.findall(r"^FAIL: (.*)$", log, re.M):
        check.items.append(Item("flash layout", note=line, met=False))
    met = re.search(r"^flash image check: pass$", log, re.M) is not None
    check.items.append(Item("flash image", met=met,
                            note="layout matches the register map's areas" if met else "check failed"))


def io_budget(release, check):
    log = release.log(check.name)
    count = re.search(r"^io_budget: (\d+) margins at grade (\d+), (\d+) negative$", log, re.M)
    if not count:
        raise Problem("no io_budget count line in the log")
    if int(count.group(2)) != release.speed:
        check.problems.append(f"the budgets are of speed grade {count.group(2)}, not {release.speed}")
    lines = re.findall(r"^io_budget: (margin|unknown) \| (.+?) \| (-?[\d.]+) ns(.*)$", log, re.M)
    if len(lines) != int(count.group(1)):
        check.problems.append(f"{len(lines)} margin lines, the count line says {count.group(1)}")
    for kind, name, figure, rest in lines:
        if kind == "margin":
            check.items.append(Item(name, figure=float(figure), unit="ns", target=">= 0 ns",
                                    met=float(figure) >= 0))
        else:
            check.items.append(Item(name, figure=float(figure), unit="ns", target="clock network delay known",
                                    note=rest.strip(" ,")))
    check.explained = int(count.group(3)) > 0


def model(release, check):
    log = release.log(check.name)
    with open(os.path.join(ROOT, "formal/Makefile")) as handle:
        listed = re.search(r"^MODELS\s*:=\s*(.+)$", handle.read(), re.M)
    if not listed:
        raise Problem("formal/Makefile has no MODELS line")
    for name in listed.group(1).split():
        match = re.search(rf"^{re.escape(name)}: PASS, (.*)$", log, re.M)
        check.items.append(Item(name, met=match is not None,
                                note=match.group(1) if match else "no PASS line"))


def verdict_lines(release, check, pattern, required):
    log = release.log(check.name)
    lines = re.findall(pattern, log, re.M)
    if not lines:
        raise Problem(f"no {required} line in the log")
    for verdict, text in lines:
        check.items.append(Item(text.strip(" :"), met=verdict == "PASS"))


def four_state(release, check):
    verdict_lines(release, check, r"^(PASS|FAIL) four-state(.*)$", "four-state verdict")


def netlist_smoke(release, check):
    verdict_lines(release, check, r"^(PASS|FAIL) netlist-smoke: (.*?)(?: \([\d.]+ s wall\))?$",
                  "netlist-smoke verdict")


def coverage(release, check):
    report = release.read("coverage", "report.txt")
    total = re.search(r"^total\s+([\d.]+) %\s+\d+ of \d+ lines, minimum ([\d.]+) %$", report, re.M)
    if not total:
        raise Problem("coverage/report.txt has no total line")
    figure, minimum = float(total.group(1)), float(total.group(2))
    check.items.append(Item("line coverage", figure=figure, unit="%", target=f">= {minimum:g} %",
                            met=figure >= minimum))
    check.explained = figure < minimum

    # coverage.sh fails only on the total, so a failing test is caught here
    log = release.log(check.name)
    for verdict, test in re.findall(r"^(PASS|FAIL)(?:, no coverage data)? (t_\w+) \(\d+ s wall\)$", log,
                                 re.M):
        check.items.append(Item("test " + test, met=verdict == "PASS"))


def known_top_failures():
    listed = {}
    with open(os.path.join(ROOT, "tb/top/known_failures.txt")) as handle:
        for line in handle:
            fields = line.split(None, 2)
            if len(fields) == 3 and not line.startswith("#"):
                listed[(fields[0], fields[1])] = fields[2].strip()
    return listed


def test_top(release, check):
    summary = release.read("top", "summary.txt")
    if not re.search(r"^\d+ passed, \d+ failed, \d+ known failures$", summary, re.M):
        raise Problem("top/summary.txt has no count line")
    known = known_top_failures()
    pattern = r"^(PASS|FAIL|KNOWN FAIL) (\S+) \(([^,)]+)[^)]*\)(, listed in known_failures.txt)?$"
    for verdict, test, simulator, listed in re.findall(pattern, summary, re.M):
        item = Item(f"{test} {simulator}", met=verdict == "PASS")
        reason = known.get((test, simulator)) or known.get((test, "any"))
        if verdict == "KNOWN FAIL":
            item.verdict = "MISS"
            item.reason = f"tb/top/known_failures.txt: {reason}" if reason else "tb/top/known_failures.txt"
            item.bound = "listed test"
        elif listed:
            item.verdict = "FAIL"
            item.note = "now passes, remove from tb/top/known_failures.txt"
        check.items.append(item)


FULL_MISSES = [
    (re.compile(r"rate ([\d.]+) % of the format maximum, floor ([\d.]+) %"), "rate", "%", ">="),
    (re.compile(r"a merge took (\d+) clocks over n \+ (\d+)"), "merge", "clocks", None),
    (re.compile(r"flush of (\d+) clocks, target (\d+)"), "flush", "clocks", "<="),
    (re.compile(r"sparse partition latency ([\d.]+) us, bound ([\d.]+) us"), "latency", "us", "<="),
]


def full_run(check, run, text):
    waits = {}
    for lane, first, last in re.findall(r"^lane (\d): credit wait \d+ words \(([\d.]+) us\) before first "
                                        r"blocks, \d+ words \(([\d.]+) us\) before final blocks$", text, re.M):
        waits[lane] = float(first) + float(last)
    if re.search(rf"^PASS {run} \(", text, re.M):
        check.items.append(Item(run, met=True))
        return True

    misses = re.findall(r"^miss (.*)$", text, re.M)
    for line in misses:
        lane = re.match(r"lane (\d): (.*)$", line)
        body = lane.group(2) if lane else line
        where = f"{run} lane {lane.group(1)}" if lane else run
        for pattern, key, unit, op in FULL_MISSES:
            match = pattern.fullmatch(body)
            if match:
                figure = float(match.group(1))
                target = f"<= 0 {unit} over n + {match.group(2)}" if key == "merge" else \
                    f"{op} {match.group(2)} {unit}"
                check.items.append(Item(f"{run} {key}", f"{where} {key}", figure, unit, target))
                break
        else:
            if re.fullmatch(r"sender waited \d+ words for credits", body) and lane:
                figure = waits.get(lane.group(1))
                check.items.append(Item(f"{run} credit wait", f"{where} credit wait", figure, "us", "0 us",
                                        broken="" if figure is not None else "no credit wait line"))
            else:
                check.items.append(Item(f"{run} other", where, broken=body))

    errors = re.search(rf"FAIL {run}: (\d+) errors at", text)
    if not errors:
        last = [line for line in text.splitlines() if "FAIL" in line]
        check.items.append(Item(f"{run} end", broken=last[-1] if last else "no PASS or FAIL line"))
        return False
    if int(errors.group(1)) != len(misses):
        check.items.append(Item(f"{run} errors", broken=f"{errors.group(1)} errors, of them "
                                f"{len(misses)} target misses (scoreboard, host or sender errors)"))
        return False
    return True


def fullrun(release, check):
    with open(os.path.join(ROOT, "tb/full/run.sh")) as handle:
        listed = re.search(r"^RUNS=\$\{\*:-(.+)\}$", handle.read(), re.M)
    if not listed:
        raise Problem("tb/full/run.sh has no default RUNS line")
    summary = release.read("full", "summary.txt")
    for line in re.findall(r"^FAIL fullrun: .*$", summary, re.M):
        check.problems.append(line)
    count = re.search(r"^(\d+) passed, (\d+) failed$", summary, re.M)
    if not count:
        raise Problem("full/summary.txt has no count line")

    explained = True
    for run in listed.group(1).split():
        try:
            explained &= full_run(check, run, release.read("full", "logs", run + ".summary"))
        except Problem as problem:
            check.problems.append(str(problem))
            explained = False
    check.explained = explained and int(count.group(2)) > 0


def markdown_rows(text, first):
    rows = []
    taking = False
    for line in text.splitlines():
        if line.startswith("| " + first + " |"):
            taking = True
        elif taking and not line.startswith("|"):
            break
        if taking:
            rows.append([cell.strip() for cell in line.strip().strip("|").split("|")])
    return rows


def unit_table(release, check):
    text = release.read("unittables", "tables.md")
    grade = re.search(r"speed grade (\d+)", text.splitlines()[0] if text else "")
    if not grade:
        raise Problem("unittables/tables.md does not name its speed grade")
    if int(grade.group(1)) != release.speed:
        raise Problem(f"unittables/tables.md is at speed grade {grade.group(1)}, not {release.speed}")

    names = {unit.title: unit.name for unit in unit_tables.card_units()}
    rows = markdown_rows(text, "Unit | Clock")
    if len(rows) < 3:
        raise Problem("unittables/tables.md has no timing table")
    header = rows[0]
    seeds = header[3:-3]
    for row in rows[2:]:
        if len(row) != len(header):
            raise Problem(f"timing row {row[0]!r} has {len(row)} cells, the header {len(header)}")
        title, clock, target = row[0], row[1], row[2]
        if not clock and row[-1].startswith("whole card"):
            continue
        name = names.get(title)
        if name is None:
            raise Problem(f"timing row {title!r} is no unit of flow/unit_tables.py")
        try:
            goal = float(target)
            cells = row[3:3 + len(seeds)]
            figures = [float(cell) for cell in cells if cell != "failed"]
        except ValueError:
            raise Problem(f"timing row {title} {clock} does not parse")
        untimed = [seed for seed, cell in zip(seeds, cells) if cell == "failed"]
        item = Item(f"{name} {clock}", figure=min(figures) if figures else None, unit="MHz",
                    target=f">= {goal:g} MHz")
        item.met = bool(figures) and not untimed and min(figures) >= goal
        if untimed:
            item.broken = ", ".join(untimed).lower() + " not timed"
        check.items.append(item)

    failures = text.split("## Failures", 1)
    if len(failures) == 2:
        for line in re.findall(r"^- (.*)$", failures[1], re.M):
            check.items.append(Item("failure", broken=line))


def pnr_seeds(release, check):
    table = release.read("pnr", "seeds.md")
    rows = {row[0]: row for row in markdown_rows(table, "Clock")}
    header = rows.get("Clock")
    if not header or "result" not in rows or "hold violations" not in rows:
        raise Problem("pnr/seeds.md has no clock, hold or result row")
    seeds = [re.sub(r"^seed ", "", cell) for cell in header[2:]]
    if len(seeds) != 4:
        check.problems.append(f"{len(seeds)} seeds reported, not 4")
    if seeds and seeds[0] != str(release.seed):
        check.problems.append(f"first column is seed {seeds[0]}, not the committed seed {release.seed}")
    clocks = list(seeds_clocks(rows))

    results = dict(zip(seeds, rows["result"][2:]))
    packed = dict(zip(seeds, rows.get("bitstream packed", [])[2:]))
    for index, seed in enumerate(seeds):
        state = results.get(seed, "")
        if state not in ("met", "missed"):
            check.items.append(Item(f"seed {seed} routed", broken=f"not routed ({state})"))
            continue
        for clock in clocks:
            row = rows[clock]
            try:
                target = float(row[1])
                figure = float(row[2 + index])
            except (ValueError, IndexError):
                shown = row[2 + index] if len(row) > 2 + index else "no cell"
                check.items.append(Item(clock, f"seed {seed} {clock}", broken=f"no figure ({shown})"))
                continue
            check.items.append(Item(clock, f"seed {seed} {clock}", figure, "MHz", f">= {target:g} MHz",
                                    met=figure >= target))
        hold = rows["hold violations"][2 + index]
        if not hold.isdigit():
            check.items.append(Item("hold", f"seed {seed} hold", broken=f"hold count {hold!r}"))
        else:
            check.items.append(Item("hold", f"seed {seed} hold", float(hold), "violations", "0 violations",
                                    met=hold == "0"))
        if state == "met" and packed.get(seed) != "yes":
            check.items.append(Item("packed", f"seed {seed} packed", broken="met timing but not packed"))

    met = [seed for seed in seeds if results.get(seed) == "met"]
    rule = bool(seeds) and seeds[0] in met and len(met) >= 2
    committed = "meets" if seeds and seeds[0] in met else "misses"
    check.items.append(Item("seeds meeting every clock", figure=float(len(met)), unit="seeds",
                            target="committed seed and one other", met=rule,
                            note=f"committed seed {committed}"))

    # make stops pnr-seeds at the table's failure, before its crossing check
    log = release.log(check.name)
    grade = re.search(r"flow/pnr\.sh \S+ \$seed (\d+)", log)
    if not grade:
        check.problems.append("the log does not show the speed grade of the seeds")
    elif int(grade.group(1)) != release.speed:
        check.problems.append(f"the seeds ran at speed grade {grade.group(1)}, not {release.speed}")
    line = re.search(r"^seeds_table: (\d+) of (\d+) seeds meet every clock and hold$", log, re.M)
    if not line:
        check.problems.append("the log has no seeds_table count line")
    elif int(line.group(1)) != len(met):
        check.problems.append(f"seeds_table counted {line.group(1)} seeds met, the table {len(met)}")
    check.explained = bool(line) and not rule and "cdc_check" not in log
    if check.status == 0 and not rule:
        check.problems.append("exit status 0 although the seed rule is not met")


def seeds_clocks(rows):
    for name, row in rows.items():
        if name in ("Clock", "hold violations") or name.startswith("---"):
            continue
        if name in ("router2 iterations", "overused wires at the end", "router2 time, s", "wall time, min",
                    "bitstream packed", "result"):
            continue
        yield name


READERS = {
    "setup": status_only,
    "synth": status_only,
    "pnr-seeds": pnr_seeds,
    "cdc-routed": cdc_routed,
    "ci": status_only,
    "test-top": test_top,
    "model": model,
    "fullrun": fullrun,
    "coverage": coverage,
    "four-state": four_state,
    "netlist-smoke": netlist_smoke,
    "unit-tables": unit_table,
    "flash-image": flash_image,
    "io-budget": io_budget,
}


# judgement
def judge_items(check, misses):
    for item in check.items:
        if item.verdict:
            continue
        miss = misses.get((check.name, item.key))
        if item.met and not item.broken:
            item.verdict = "PASS"
            continue
        if miss:
            miss.seen = True
            item.bound = miss.text()
            item.reason = miss.reason
        if item.broken:
            item.verdict = "FAIL"
            item.note = item.broken
        elif miss is None:
            item.verdict = "FAIL"
            item.reason = "not listed"
        elif item.figure is None:
            item.verdict = "FAIL"
            item.note = "no figure to hold against the bound"
        elif miss.unit and miss.unit != item.unit:
            item.verdict = "FAIL"
            item.note = f"listed in {miss.unit}, measured in {item.unit}"
        elif miss.holds(item.figure):
            item.verdict = "MISS"
        else:
            item.verdict = "FAIL"
            item.note = "beyond the listed bound"

    readable = not check.problems
    for miss in misses.values():
        if miss.check != check.name or miss.seen:
            continue
        item = Item(miss.item, note="now passes, remove from the list" if readable else "not judged")
        item.bound = miss.text()
        item.reason = miss.reason
        item.verdict = "FAIL" if readable else "NOT JUDGED"
        check.items.append(item)


def judge(check):
    failed = sum(item.verdict == "FAIL" for item in check.items)
    if failed:
        check.problems.append(f"{failed} of {len(check.items)} items fail")
    if check.problems:
        return "FAIL"
    if check.status != 0 and not check.explained:
        check.problems.append(f"exit status {check.status} not explained by a listed miss")
        return "FAIL"
    if any(item.verdict == "MISS" for item in check.items):
        return "MISS"
    return "PASS"


def cell(text):
    return str(text).replace("|", "/").replace("\n", " ")


def write_summary(path, checks, speed, misses_path, verdict):
    counts = {name: sum(check.verdict == name for check in checks) for name in ("PASS", "MISS", "FAIL")}
    lines = [
        "# Release summary",
        "",
        f"Speed grade {speed}, misses from {misses_path}. Release {verdict}: "
        f"{counts['PASS']} checks pass, {counts['MISS']} miss as listed, {counts['FAIL']} fail.",
        "",
        "| Check | Exit status | Verdict | Notes |",
        "|---|---|---|---|",
    ]
    for check in checks:
        status = "none" if check.status is None else str(check.status)
        notes = "; ".join(check.problems)
        lines.append(f"| {check.name} | {status} | {check.verdict} | {cell(notes)} |")

    lines += ["", "## Items", "",
              "| Check | Item | Figure | Target | Listed bound | Verdict | Reason or note |",
              "|---|---|---|---|---|---|---|"]
    for check in checks:
        for item in check.items:
            reason = "; ".join(part for part in (item.reason, item.note) if part)
            lines.append(f"| {check.name} | {cell(item.label)} | {cell(item.figure_text())} | "
                         f"{cell(item.target)} | {cell(item.bound)} | {item.verdict} | {cell(reason)} |")
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--speed", type=int, default=8)
    parser.add_argument("--seed", type=int, default=2, help="the committed seed")
    parser.add_argument("--misses", default=os.path.join(ROOT, "flow/release_misses.txt"))
    parser.add_argument("--out", help="summary file, BUILD/release/summary.md by default")
    options = parser.parse_args()

    try:
        misses = read_misses(options.misses, options.speed)
        release = Release(os.path.abspath(options.build), options.speed, options.seed)
    except (ListError, Problem, OSError) as error:
        print(f"release_summary: FAIL: {error}", file=sys.stderr)
        return 1

    checks = []
    for name in CHECKS:
        check = Check(name)
        read_status(release, check)
        if check.status is not None:
            try:
                READERS[name](release, check)
            except Problem as problem:
                check.problems.append(str(problem))
        judge_items(check, misses)
        check.verdict = judge(check)
        checks.append(check)

    # a status file that no reader knows is a check that nobody judged
    for name in sorted(os.listdir(release.folder)):
        if name.endswith(".status") and name[:-7] not in CHECKS:
            check = Check(name[:-7])
            check.problems.append("no rule in flow/release_summary.py judges this check")
            check.verdict = "FAIL"
            checks.append(check)

    verdict = "FAIL" if any(check.verdict == "FAIL" for check in checks) else "PASS"
    out = options.out or os.path.join(release.folder, "summary.md")
    shown = os.path.abspath(options.misses)
    if shown.startswith(ROOT + os.sep):
        shown = os.path.relpath(shown, ROOT)
    print(write_summary(out, checks, options.speed, shown, verdict), end="")
    print(f"release_summary: {verdict}, written to {out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
