#!/usr/bin/env python3
"""Planted faults: draws rows into ci/mutants.csv and checks that each one is caught."""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mutants.csv")
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "seed"]

# operator name, pattern, replacement
OPERATORS = [
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("lt-to-le", r"(?<![<=])<(?![<=])", "<="),
    ("le-to-lt", r"<=(?=\s*[^\s=])", "<"),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("drop-not", r"~(?=[A-Za-z_(])", ""),
    ("const-plus-one", r"(?<![\w'.])([2-9]|[1-9][0-9]+)(?![\w'.])", None),
    ("swap-ball", r'SITE "([A-Z][0-9]+)"', None),
    ("halve-frequency", r"FREQUENCY PORT \"([^\"]+)\" ([0-9]+) MHZ", None),
    ("drop-frequency", r"^\s*FREQUENCY PORT \"[^\"]+\" [0-9.]+ MHZ;\s*$", ""),
    ("lvds-to-lvcmos25", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
]

# target name, files, operators, and the check that must catch them ({build} is the mutant's build folder)
TARGETS = [
    ("link", "rtl/link/*.v", ["eq-to-ne", "ne-to-eq", "and-to-or", "drop-not", "const-plus-one"],
     "tb/unit/link/run.sh {build}/link"),
    ("host", "rtl/host/*.v", ["eq-to-ne", "ne-to-eq", "and-to-or", "drop-not"],
     "tb/unit/host/run.sh {build}/host"),
    ("pins", "constr/card.lpf", ["swap-ball", "halve-frequency"], "make pins BUILD={build}"),
    ("clocks", "constr/card.lpf", ["halve-frequency", "drop-frequency"], "make lpf-check"),
    ("iostandards", "constr/card.lpf", ["lvds-to-lvcmos25"], "make lpf-check"),
]


def mutate(text, operator):
    name, pattern, replacement = next(op for op in OPERATORS if op[0] == operator)
    match = re.search(pattern, text)
    if not match:
        return None
    if name == "const-plus-one":
        value = str(int(match.group(1)) + 1)
        return text[:match.start(1)] + value + text[match.end(1):]
    if name == "swap-ball":
        ball = match.group(1)
        letter, number = ball[0], int(ball[1:])
        other = f"{letter}{number + 1 if number < 18 else number - 1}"
        return text[:match.start(1)] + other + text[match.end(1):]
    if name == "halve-frequency":
        value = str(int(match.group(2)) // 2)
        return text[:match.start(2)] + value + text[match.end(2):]
    return text[:match.start()] + replacement + text[match.end():]


def candidate_lines(path, operators):
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#"):
            continue
        for operator in operators:
            mutant = mutate(line, operator)
            if mutant is not None and mutant != line:
                found.append((number, operator, line, mutant))
    return found


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle))


def draw(args):
    import glob
    rows = read_table()
    generator = random.Random(args.seed)
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    taken = {(r["file"], r["line"]) for r in rows}
    names = [target[0] for target in TARGETS]
    for name in args.target or []:
        if name not in names:
            print(f"mutants: no target {name} (targets: {', '.join(names)})", file=sys.stderr)
            return 1
    for name, pattern, operators, check in TARGETS:
        if args.target and name not in args.target:
            continue
        files = sorted(glob.glob(pattern))
        candidates = []
        for path in files:
            for number, operator, line, mutant in candidate_lines(path, operators):
                if (path, str(number)) not in taken:
                    candidates.append((path, number, operator, line, mutant))
        if not candidates:
            print(f"mutants: no candidates in {pattern}", file=sys.stderr)
            continue
        for _ in range(args.per_target):
            path, number, operator, line, mutant = generator.choice(candidates)
            rows.append({"id": next_id, "file": path, "line": number, "operator": operator,
                         "original": line, "mutant": mutant, "check": check, "seed": args.seed})
            taken.add((path, str(number)))
            next_id += 1
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutants: {len(rows)} rows in {TABLE}")
    return 0


def spacing(line):
    return " ".join(line.split())


def source_files():
    # untracked files that git does not ignore come along, so a new check runs before it is committed
    output = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard"],
                            capture_output=True, text=True, check=True).stdout
    return [line for line in output.split("\n") if line]


def fresh_copy(build, prefix):
    work = tempfile.mkdtemp(prefix=prefix, dir=build)
    for path in source_files():
        target = os.path.join(work, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isfile(path):
            shutil.copy2(path, target)
    return work


def run_check(check, work, timeout):
    command = check.replace("{build}", os.path.join(work, "build"))
    try:
        result = subprocess.run(command, shell=True, cwd=work, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return None
    return result.returncode


def run(args):
    rows = read_table()
    if len(rows) < 3:
        print("mutants: table has fewer than three rows", file=sys.stderr)
        return 1
    if not any(r["file"].startswith("constr/") or r["file"].startswith("flow/") for r in rows):
        print("mutants: no row in constraints or flow", file=sys.stderr)
        return 1
    selected = [r for r in rows if not args.only or r["id"] in args.only.split(",")]
    os.makedirs(args.build, exist_ok=True)
    failures = []

    # A check that already fails on the unmutated copy (a missing tool or
    # file, a broken test) would report every mutant as caught, so each
    # check must pass there first.
    broken = set()
    for check in sorted({row["check"] for row in selected}):
        work = fresh_copy(args.build, "clean-")
        status = run_check(check, work, args.timeout)
        shutil.rmtree(work)
        passes = status == 0
        print(f"clean copy: {'passes' if passes else 'FAILS'} '{check}'")
        if not passes:
            broken.add(check)
            outcome = "timed out" if status is None else f"exit {status}"
            failures.append(f"'{check}' fails on the unmutated copy ({outcome})")

    for row in selected:
        if row["check"] in broken:
            failures.append(f"{row['id']}: not run, its check fails without the fault")
            continue
        work = fresh_copy(args.build, f"mutant{row['id']}-")
        source = os.path.join(work, row["file"])
        with open(source) as handle:
            lines = handle.read().split("\n")

        # A line that moved or was only respaced keeps its row. The nearest
        # copy is taken and the row's operator applied to it as it stands.
        number = int(row["line"])
        original = spacing(row["original"])
        matches = [n for n, line in enumerate(lines, start=1) if spacing(line) == original]
        if not matches:
            failures.append(f"{row['id']}: line {row['file']}:{number} is gone, redraw needed")
            shutil.rmtree(work)
            continue
        number = min(matches, key=lambda n: abs(n - number))
        mutant = mutate(lines[number - 1], row["operator"])
        if mutant is None or spacing(mutant) != spacing(row["mutant"]):
            failures.append(f"{row['id']}: {row['operator']} no longer gives the row's mutant "
                            f"on {row['file']}:{number}")
            shutil.rmtree(work)
            continue
        lines[number - 1] = mutant
        with open(source, "w") as handle:
            handle.write("\n".join(lines))

        status = run_check(row["check"], work, args.timeout)
        caught = status not in (0, None)
        verdict = "caught" if caught else "TIMED OUT" if status is None else "SURVIVED"
        print(f"mutant {row['id']} {row['file']}:{number} {row['operator']}: "
              f"{verdict} by '{row['check']}'")
        if not caught:
            failures.append(f"{row['id']}: {verdict.lower()}")
        shutil.rmtree(work)

    for failure in failures:
        print("mutants:", failure, file=sys.stderr)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--per-target", type=int, default=1)
    draw_parser.add_argument("--target", action="append",
                             help="draw only for this target, may be repeated (default all)")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--build", required=True)
    run_parser.add_argument("--only")
    run_parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.command == "draw":
        return draw(args)
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
