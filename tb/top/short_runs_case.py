"""Case of t_ecc_short_runs: python3 tb/top/short_runs_case.py --out DIR"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from dagg.scenario import Scenario, write_case  # noqa: E402

# Partition sizes a lane. Every partition whose last run holds 1 to 15
# records follows two partitions that fill that run's first 16 slots, and
# the testbench plants its errors in those. The 17 and 20 have a last run
# of 16 or more, so nothing past their end is primed.
PLANS = [
    [100, 100, 1, 100, 100, 5, 150, 150, 65, 90, 90],
    [200, 200, 3, 200, 200, 131, 200, 200, 20, 80, 80],
    [300, 300, 15, 300, 300, 78, 300, 300, 199, 70, 70],
    [120, 120, 17, 120, 120, 9, 120, 120, 73, 64, 64],
]


class ShortRuns(Scenario):
    """The fixed plans above, numbered and seeded as the model's own scenarios."""

    def __init__(self, seed):
        self.name = "short_runs"
        self.seed = seed
        self.first_seq = None
        self.size = None
        self.count = len(PLANS[0])
        self.lanes = []
        for lane, sizes in enumerate(PLANS):
            rng = random.Random(f"{self.name}:{seed}:{lane}")
            start = rng.randrange(1 << 16)
            plan = [("random", size, ()) for size in sizes]
            self.lanes.append(self._number(plan, start, rng, lane))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split(":")[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    command = f"python3 tb/top/short_runs_case.py --seed {args.seed}"
    for line in write_case(ShortRuns(args.seed), args.out, command):
        print(line)


if __name__ == "__main__":
    main()
