"""Write a test case: python3 -m dagg.gen --scenario NAME --seed N --out DIR"""

import argparse
import shlex
import sys
import time

from .scenario import SCENARIOS, Scenario, write_case


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m dagg.gen", description=__doc__.split(":")[0])
    parser.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--partitions", type=int, help="partitions per lane")
    parser.add_argument("--size", type=int, help="records per partition where the scenario takes a size")
    parser.add_argument("--first-seq", type=lambda s: int(s, 0), help="first sequence number of every lane")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes, one lane each at a time")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    if not 1 <= args.lanes <= 4:
        parser.error("--lanes must be 1 to 4")
    start = time.monotonic()
    scenario = Scenario(args.scenario, args.seed, args.lanes, args.partitions, args.size, args.first_seq)
    command = "python3 -m dagg.gen " + " ".join(shlex.quote(a) for a in (argv if argv is not None else sys.argv[1:]))
    for line in write_case(scenario, args.out, command, args.jobs):
        print(line)
    print(f"wrote {args.out} in {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
