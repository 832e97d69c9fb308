#!/usr/bin/env python3
"""flow/release_summary.py on made-up release folders: tests/release_summary/run.py BUILD"""
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SUMMARY = os.path.join(ROOT, "flow/release_summary.py")

CHECKS = ["setup", "synth", "pnr-seeds", "cdc-routed", "ci", "test-top", "model", "fullrun",
          "coverage", "four-state", "netlist-smoke", "unit-tables", "flash-image", "io-budget"]
CLOCKS = {"core_clk": 75, "lane_sclk[0]": 125, "lane_sclk[1]": 125, "lane_sclk[2]": 125,
          "lane_sclk[3]": 125, "rgmii_rxc": 125, "tx_clk": 125}
SEEDS = ["2", "1", "3", "4"]

IO_LOG = ("io_budget: margin | Flash read setup margin | 8.382 ns met\n"
          "io_budget: margin | RGMII transmit hold margin | 0.493 ns met\n"
          "io_budget: 2 margins at grade {speed}, 0 negative")
IO_UNKNOWN = "io_budget: unknown | RGMII receive hold margin | 1.202 ns, met while t <= 1.202 ns"

with open(os.path.join(ROOT, "tb/full/run.sh")) as handle:
    RUNS = re.search(r"^RUNS=\$\{\*:-(.+)\}$", handle.read(), re.M).group(1).split()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# a release folder in which every check passes at the given grade
class Fake:
    def __init__(self, folder, speed):
        self.folder = folder
        self.speed = speed
        self.status = {check: 0 for check in CHECKS}
        self.fmax = {seed: dict((clock, target + 10.0) for clock, target in CLOCKS.items()) for seed in SEEDS}
        self.units = {"Merge tree": 104.0, "Whole lane": 105.0}
        self.full = {run: [] for run in RUNS}
        self.full_extra_errors = {}
        self.tests = {"t_smoke verilator": "PASS", "t_smoke icarus": "PASS"}
        self.flash_log = "build/flash/card_flash.bin: 4,194,304 bytes\nflash image check: pass"
        self.io_log = IO_LOG.format(speed=speed)

    def build(self):
        if os.path.exists(self.folder):
            shutil.rmtree(self.folder)
        release = os.path.join(self.folder, "release")
        write(os.path.join(release, "started"), "")
        past = time.time() - 60
        os.utime(os.path.join(release, "started"), (past, past))
        for check, status in self.status.items():
            write(os.path.join(release, check + ".status"), f"{status}\n")
        self.seeds()
        self.logs(release)
        self.fullrun()
        write(os.path.join(self.folder, "coverage/report.txt"),
              " 95.0 %   100 of   105  rtl/lane/fold.v\ntotal  94.9 %  2619 of 2761 lines, minimum 90 %\n"
              "PASS coverage 94.9 %\n")
        lines = [f"{verdict} {name.split()[0]} ({name.split()[1]}, 10.0 s wall)" for name, verdict in self.tests.items()]
        failed = sum(verdict == "FAIL" for verdict in self.tests.values())
        lines.append(f"{len(self.tests) - failed} passed, {failed} failed, 0 known failures")
        write(os.path.join(self.folder, "top/summary.txt"), "\n".join(lines) + "\n")
        self.unit_tables()
        return self

    def met(self, seed):
        return all(self.fmax[seed][clock] >= target for clock, target in CLOCKS.items())

    def seeds(self):
        lines = ["| Clock | Target MHz | " + " | ".join(f"seed {seed}" for seed in SEEDS) + " |",
                 "|---|---|" + "---|" * len(SEEDS)]
        for clock, target in CLOCKS.items():
            lines.append(f"| {clock} | {target} | " + " | ".join(f"{self.fmax[seed][clock]:.2f}" for seed in SEEDS) + " |")
        lines.append("| hold violations | 0 | " + " | ".join("0" for seed in SEEDS) + " |")
        lines.append("| bitstream packed | | " + " | ".join("yes" if self.met(seed) else "no" for seed in SEEDS) + " |")
        lines.append("| result | | " + " | ".join("met" if self.met(seed) else "missed" for seed in SEEDS) + " |")
        write(os.path.join(self.folder, "pnr/seeds.md"), "\n".join(lines) + "\n")

    def logs(self, release):
        met = sum(self.met(seed) for seed in SEEDS)
        pnr = [f"for seed in 1 2 3 4; do JSON=build/synth/card_top.json flow/pnr.sh build/pnr/seed$seed $seed "
               f"{self.speed} > build/pnr/seed$seed.out 2>&1 & done; wait",
               f"seeds_table: {met} of 4 seeds meet every clock and hold"]
        if self.status["pnr-seeds"] == 0:
            pnr.append("cdc_check: pass")
        logs = {
            "pnr-seeds": "\n".join(pnr),
            "cdc-routed": "cdc_check: pass",
            "model": "link_protocol: PASS, 10 states, 20 rules fired in 1s\n"
                     "lane_pipeline: PASS, 10 states, 20 rules fired in 1s",
            "four-state": "PASS four-state: no unknown output or handshake from reset to the last result datagram (9 s)",
            "netlist-smoke": "PASS netlist-smoke: t_smoke on the netlist (28 s wall)",
            "coverage": "build: 100 s wall\nPASS t_smoke (18 s wall)",
            "flash-image": self.flash_log,
            "io-budget": self.io_log,
        }
        for check in CHECKS:
            write(os.path.join(release, check + ".log"), logs.get(check, "") + "\n")

    def fullrun(self):
        passed = 0
        for run in RUNS:
            misses = self.full[run]
            lines = [f"{run} case: wrote the case", "scoreboard: 1204 datagrams, 0 errors"]
            for lane in range(4):
                lines.append(f"lane {lane}: credit wait 0 words (0.00 us) before first blocks, "
                             f"42525 words (340.20 us) before final blocks")
            lines += ["miss " + miss for miss in misses]
            errors = len(misses) + self.full_extra_errors.get(run, 0)
            if errors:
                lines.append(f"%Fatal: tb_full.sv:615: Assertion failed in tb_full: FAIL {run}: {errors} errors at 1.0 us")
                lines.append(f"FAIL {run} (27.4 s wall)")
            else:
                lines.append(f"PASS {run} (27.4 s wall)")
                passed += 1
            write(os.path.join(self.folder, "full/logs", run + ".summary"), "\n".join(lines) + "\n")
        write(os.path.join(self.folder, "full/summary.txt"),
              f"rtl from the working tree\n{passed} passed, {len(RUNS) - passed} failed\n")
        if passed < len(RUNS) and self.status["fullrun"] == 0:
            self.status["fullrun"] = 2
            write(os.path.join(self.folder, "release/fullrun.status"), "2\n")

    def unit_tables(self):
        lines = [f"Generated by flow/unit_tables.py at commit 0000000 (source digest 0), speed grade {self.speed}, "
                 "seeds 1 2 3, 13 minutes.", "", "## Out-of-context timing", "",
                 "| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Best | Worst | Met |",
                 "|---|---|---:|---:|---:|---:|---:|---:|---|"]
        for title, worst in self.units.items():
            figures = [worst + 2.0, worst, worst + 1.0]
            met = "yes" if worst >= 100 else f"{sum(value >= 100 for value in figures)} of 3 seeds"
            lines.append(f"| {title} | clk | 100 | " + " | ".join(f"{value:.2f}" for value in figures)
                         + f" | {max(figures):.2f} | {worst:.2f} | {met} |")
        lines.append("| card_top | | |  |  |  |  | | whole card, flow/pnr.sh |")
        write(os.path.join(self.folder, "unittables/tables.md"), "\n".join(lines) + "\n")


def summarize(fake, misses):
    path = os.path.join(fake.folder, "misses.txt")
    write(path, misses)
    result = subprocess.run([sys.executable, SUMMARY, "--build", fake.folder, "--speed", str(fake.speed),
                             "--seed", "2", "--misses", path], capture_output=True, text=True)
    try:
        with open(os.path.join(fake.folder, "release/summary.md")) as handle:
            text = handle.read()
    except OSError:
        text = ""
    checks = dict(re.findall(r"^\| ([\w-]+) \| [^|]+ \| (PASS|MISS|FAIL) \|", text, re.M))
    return result.returncode, checks, text, result.stderr


failures = []


def expect(name, fake, misses, code, verdicts, rows=()):
    returned, checks, text, errors = summarize(fake, misses)
    wrong = []
    if returned != code:
        wrong.append(f"exit {returned}, expected {code}")
    for check in CHECKS:
        wanted = verdicts.get(check, "PASS")
        if checks.get(check) != wanted:
            wrong.append(f"{check} {checks.get(check)}, expected {wanted}")
    for pattern in rows:
        if not re.search(pattern, text, re.M):
            wrong.append(f"no row matching {pattern!r}")
    print(("PASS " if not wrong else "FAIL ") + name)
    for line in wrong:
        print("  " + line)
    if wrong:
        if errors:
            print("  stderr: " + errors.strip())
        failures.append(name)


LANE_7 = "unit-tables | lane clk | 7 | >= 85 MHz | whole lane under 100 MHz at grade 7\n"
RATE = "fullrun | f_minimum_2048 rate | any | >= 96.7 % | equal 2,048 partitions under full rate\n"
WAIT = "fullrun | f_minimum_2048 credit wait | any | <= 341 us | equal 2,048 partitions under full rate\n"
SEEDS_7 = ("pnr-seeds | core_clk | 7 | >= 60 MHz | grade 7 core clock\n"
           "pnr-seeds | seeds meeting every clock | 7 | >= 0 seeds | no seed meets at grade 7\n")


def slow_lane(folder, worst):
    fake = Fake(folder, 7)
    fake.units["Whole lane"] = worst
    return fake.build()


def main():
    if len(sys.argv) != 2:
        print("usage: run.py BUILD", file=sys.stderr)
        return 2
    base = os.path.abspath(sys.argv[1])
    os.makedirs(base, exist_ok=True)

    expect("all checks pass", Fake(os.path.join(base, "pass"), 7).build(), "", 0, {})

    fake = slow_lane(os.path.join(base, "within"), 90.0)
    for seed in SEEDS:
        fake.fmax[seed]["core_clk"] = 70.0
    fake.full["f_minimum_2048"] = [f"lane {lane}: rate 96.75 % of the format maximum, floor 99.90 %"
                                   for lane in range(4)] + ["lane 1: sender waited 42525 words for credits"]
    fake.status["pnr-seeds"] = 2
    fake.build()
    expect("listed misses within their bounds", fake, LANE_7 + RATE + WAIT + SEEDS_7, 0,
           {"unit-tables": "MISS", "pnr-seeds": "MISS", "fullrun": "MISS"},
           [r"^\| unit-tables \| lane clk \| 90 MHz \| >= 100 MHz \| >= 85 MHz \| MISS \|",
            r"^\| pnr-seeds \| seed 3 core_clk \| 70 MHz \| .* \| MISS \|",
            r"^\| pnr-seeds \| seeds meeting every clock \| 0 seeds \| .* \| MISS \|",
            r"^\| fullrun \| f_minimum_2048 lane 1 credit wait \| 340.2 us \| .* \| MISS \|"])

    expect("listed miss beyond its bound", slow_lane(os.path.join(base, "beyond"), 80.0), LANE_7, 1,
           {"unit-tables": "FAIL"}, [r"^\| unit-tables \| lane clk \| 80 MHz .* FAIL \| .*beyond the listed bound"])

    fake = Fake(os.path.join(base, "seed-beyond"), 7)
    fake.fmax["4"]["core_clk"] = 55.0
    fake.status["pnr-seeds"] = 2
    expect("one seed's clock beyond its bound", fake.build(), SEEDS_7, 1, {"pnr-seeds": "FAIL"},
           [r"^\| pnr-seeds \| seed 4 core_clk \| 55 MHz .* FAIL \|"])

    fake = Fake(os.path.join(base, "unlisted"), 7)
    fake.units["Merge tree"] = 96.0
    expect("unlisted unit miss", fake.build(), LANE_7.replace("lane clk", "merge_tree rx_clk"), 1,
           {"unit-tables": "FAIL"}, [r"^\| unit-tables \| merge_tree clk \| 96 MHz .* FAIL \| not listed"])

    fake = Fake(os.path.join(base, "status"), 7)
    fake.status["ci"] = 2
    expect("non-zero status without a miss", fake.build(), "", 1, {"ci": "FAIL"},
           [r"^\| ci \| 2 \| FAIL \| exit status 2 not explained"])

    fake = Fake(os.path.join(base, "seed-rule"), 7)
    fake.fmax["1"]["core_clk"] = 70.0
    fake.fmax["3"]["core_clk"] = 70.0
    fake.fmax["4"]["core_clk"] = 70.0
    fake.status["pnr-seeds"] = 2
    expect("only the committed seed meets, rule not listed", fake.build(),
           "pnr-seeds | core_clk | 7 | >= 60 MHz | grade 7 core clock\n", 1, {"pnr-seeds": "FAIL"},
           [r"^\| pnr-seeds \| seeds meeting every clock \| 1 seeds .* FAIL \| not listed"])

    fake = Fake(os.path.join(base, "scoreboard"), 7)
    fake.full["f_minimum_2048"] = [f"lane {lane}: rate 96.75 % of the format maximum, floor 99.90 %"
                                   for lane in range(4)]
    fake.full_extra_errors["f_minimum_2048"] = 1
    expect("listed run miss with a scoreboard error", fake.build(), RATE, 1, {"fullrun": "FAIL"},
           [r"^\| fullrun \| f_minimum_2048 errors \| .* FAIL \| 5 errors, of them 4 target misses"])

    fake = Fake(os.path.join(base, "full-status"), 7)
    fake.status["fullrun"] = 2
    expect("fullrun fails with every run passed", fake.build(), "", 1, {"fullrun": "FAIL"},
           [r"^\| fullrun \| 2 \| FAIL \| exit status 2 not explained"])

    fake = Fake(os.path.join(base, "top"), 7)
    fake.tests["t_flash verilator"] = "FAIL"
    fake.status["test-top"] = 1
    expect("failing top-level test", fake.build(), "", 1, {"test-top": "FAIL"},
           [r"^\| test-top \| t_flash verilator \| .* FAIL \|"])

    expect("listed miss that now passes", slow_lane(os.path.join(base, "passes"), 105.0), LANE_7 + RATE, 1,
           {"unit-tables": "FAIL", "fullrun": "FAIL"},
           [r"^\| unit-tables \| lane clk .* FAIL \| .*now passes, remove from the list",
            r"^\| fullrun \| f_minimum_2048 rate .* FAIL \| .*now passes, remove from the list"])

    fake = Fake(os.path.join(base, "missing"), 7).build()
    os.remove(os.path.join(fake.folder, "coverage/report.txt"))
    os.remove(os.path.join(fake.folder, "release/model.status"))
    expect("missing figure and status files", fake, "", 1, {"coverage": "FAIL", "model": "FAIL"},
           [r"^\| coverage \| 0 \| FAIL \| no .*coverage/report.txt", r"^\| model \| none \| FAIL \| did not run"])

    fake = Fake(os.path.join(base, "stale"), 7).build()
    old = time.time() - 3600
    os.utime(os.path.join(fake.folder, "unittables/tables.md"), (old, old))
    expect("figure file older than the release", fake, "", 1, {"unit-tables": "FAIL"},
           [r"^\| unit-tables \| 0 \| FAIL \| .*older than this release"])

    fake = Fake(os.path.join(base, "grade"), 8).build()
    fake.speed = 7
    expect("figures of another speed grade", fake, "", 1,
           {"unit-tables": "FAIL", "pnr-seeds": "FAIL", "io-budget": "FAIL"},
           [r"^\| unit-tables \| 0 \| FAIL \| .*speed grade 8, not 7"])

    fake = Fake(os.path.join(base, "flash"), 7)
    fake.flash_log = "FAIL: production area: image starts at 0x100000, not 0x200000\nflash image check: FAIL"
    fake.status["flash-image"] = 2
    expect("flash image on a wrong address", fake.build(), "", 1, {"flash-image": "FAIL"},
           [r"^\| flash-image \| flash layout \| .*0x100000"])

    fake = Fake(os.path.join(base, "noflash"), 7)
    fake.flash_log = "ecppack: command not found"
    fake.status["flash-image"] = 2
    expect("flash image without a verdict line", fake.build(), "", 1, {"flash-image": "FAIL"},
           [r"^\| flash-image \| 2 \| FAIL \| no flash image check verdict line"])

    fake = Fake(os.path.join(base, "ionegative"), 7)
    fake.io_log = fake.io_log.replace("8.382 ns met", "-4.951 ns missed").replace("0 negative", "1 negative")
    fake.status["io-budget"] = 1
    expect("negative I/O margin", fake.build(), "", 1, {"io-budget": "FAIL"},
           [r"^\| io-budget \| Flash read setup margin \| -4.951 ns .* FAIL"])

    fake = Fake(os.path.join(base, "iounknown"), 7)
    fake.io_log = fake.io_log.replace("2 margins", "3 margins") + "\n" + IO_UNKNOWN
    RX = "io-budget | RGMII receive hold margin | 7 | >= 1.2 ns | receive clock network delay unknown\n"
    expect("unknown I/O margin listed", fake.build(), RX, 0, {"io-budget": "MISS"})
    expect("unknown I/O margin not listed", fake, "", 1, {"io-budget": "FAIL"})

    fake = Fake(os.path.join(base, "iocount"), 7)
    fake.io_log = IO_UNKNOWN
    expect("I/O budget without its count line", fake.build(), RX, 1, {"io-budget": "FAIL"},
           [r"^\| io-budget \| 0 \| FAIL \| no io_budget count line"])

    fake = Fake(os.path.join(base, "unparsed"), 7).build()
    write(os.path.join(fake.folder, "coverage/report.txt"), "total  n/a\n")
    expect("figure that does not parse", fake, "", 1, {"coverage": "FAIL"},
           [r"^\| coverage \| 0 \| FAIL \| coverage/report.txt has no total line"])

    # the committed list, on a release in which every check passes, names only misses that now pass
    with open(os.path.join(ROOT, "flow/release_misses.txt")) as handle:
        committed = handle.read()
    for speed, verdicts in ((7, {"fullrun": "FAIL", "unit-tables": "FAIL", "io-budget": "FAIL"}),
                            (8, {"fullrun": "FAIL"})):
        fake = Fake(os.path.join(base, f"committed{speed}"), speed).build()
        expect(f"committed list at grade {speed} on a clean release", fake, committed, 1, verdicts,
               [r"^\| fullrun \| f_minimum_2048 credit wait .* now passes"])

    returned, _, _, errors = summarize(Fake(os.path.join(base, "badlist"), 7).build(),
                                       "unit-tables | lane clk | 7 | 85 MHz | no operator\n")
    print(("PASS " if returned == 1 and "bound" in errors else "FAIL ") + "malformed list line")
    if returned != 1 or "bound" not in errors:
        failures.append("malformed list line")

    print(f"release_summary tests: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
