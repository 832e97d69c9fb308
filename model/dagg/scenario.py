"""Scenarios of link traffic, the reports the card must give, and case files."""

from array import array
import os
import random
import sys

from . import link
from .datagram import (REASON_CLOCK, REASON_CRC, REASON_FRAMING, REASON_INDEX_GAP,
                       REASON_NO_CREDIT, REASON_NO_HEADER, REASON_OVERSIZE, STATUS_GOOD,
                       TYPE_DROP, TYPE_LANE_RESTARTED, TYPE_RESULTS, TYPE_SENDER_RESTART,
                       drop_datagram, fragments, lane_restarted_datagram, restart_datagram,
                       results_datagrams)
from .records import MAX_RECORDS, RESULT_BYTES, aggregate, result_word

FULL = MAX_RECORDS
GROUP = 64

# Target size for the smallest partition at full rate.
MINIMUM_FULL_RATE = 2048

SETTLE_WORDS = 2000
CLOCK_STOP_WORDS = 1000

# Long enough for the clock monitor to declare the clock lost (120 ns), short
# enough that the testbench can add a second stop right behind it.
SHORT_CLOCK_STOP_WORDS = 40

# 20 us between a partition that lost its final block and the next one, and
# 200 us before the sparse lane of latency_registers starts
LOST_HOLD_WORDS = 2500
LATENCY_START_WORDS = 25000


# record kinds

def _random_word(rng):
    return rng.getrandbits(32)


def _signed(word):
    return word - (1 << 32) if word >> 31 else word


def _random_array(rng, n, code="I"):
    words = array(code)
    words.frombytes(rng.randbytes(4 * n))
    if sys.byteorder == "big":
        words.byteswap()
    return words


def _random_groups(rng, n, per_group=GROUP, values_per_group=48):
    # Each group draws from its own small value pool, so about a quarter of the
    # records repeat a (key, value) pair and the duplicate drop has work to do.
    if n == 0:
        return []
    groups = max(1, n // per_group)
    pool = groups * values_per_group
    keys = _random_array(rng, groups).tolist()
    values = _random_array(rng, pool, "i").tolist()
    choices = [(keys[i // values_per_group], v) for i, v in enumerate(values)]
    picks = [(w * pool) >> 32 for w in _random_array(rng, n).tolist()]
    return list(map(choices.__getitem__, picks))


def kind_random(rng, n):
    return _random_groups(rng, n)


def kind_sorted(rng, n):
    return link_sorted(_random_groups(rng, n))


def kind_reverse(rng, n):
    return link_sorted(_random_groups(rng, n))[::-1]


def kind_equal(rng, n):
    record = (_random_word(rng), _signed(_random_word(rng)))
    return [record] * n


def kind_dense(rng, n):
    return list(zip(rng.sample(range(1 << 32), n), _random_array(rng, n, "i")))


def kind_sparse(rng, n):
    groups = (n + GROUP - 1) // GROUP
    keys = rng.sample(range(1 << 32), groups)
    records = [(keys[i // GROUP], v) for i, v in enumerate(_random_array(rng, n, "i"))]
    rng.shuffle(records)
    return records


R9_MAX = (0xFFFFFFFF, 0x7FFFFFFF)
R9_ZERO = (0, 0)


def kind_r9_max(rng, n):
    return [R9_MAX] * n


def kind_r9_zero(rng, n):
    return [R9_ZERO] * n


def kind_r9(rng, n):
    # The two extremes of the compare word, their near neighbours and some
    # ordinary records, so that padding and sentinels meet real all-ones data.
    pool = [R9_MAX, R9_ZERO, (0xFFFFFFFF, -0x80000000), (0xFFFFFFFF, -1), (0, -1),
            (0, 0x7FFFFFFF), (0xFFFFFFFE, 0x7FFFFFFF)]
    records = [rng.choice(pool) if rng.random() < 0.7 else
               (_random_word(rng), _signed(_random_word(rng))) for _ in range(n)]
    if n >= 2:
        records[0], records[-1] = R9_MAX, R9_ZERO
    return records


def kind_groups_r7(rng, n):
    singles = min(63, max(0, n - 1))
    base = rng.randrange(1 << 30)
    big_key = base + singles + rng.randrange(1 << 20)
    records = [(base + i, _signed(_random_word(rng))) for i in range(singles)]
    values = rng.sample(range(-(1 << 31), 1 << 31), n - singles)
    records += [(big_key, v) for v in values]
    rng.shuffle(records)
    return records


INT_MIN = -(1 << 31)
INT_MAX = (1 << 31) - 1


def _extreme_group(rng, pattern):
    # Each pattern puts a group's ends where an unsigned compare would order
    # them otherwise, or repeats an end, or spans the whole signed range.
    others = [_signed(_random_word(rng)) for _ in range(rng.randint(1, 12))]
    if pattern == 0:
        values = [INT_MIN, INT_MAX] + others
    elif pattern == 1:
        values = [INT_MIN, -1, 0, 1] + [v & INT_MAX for v in others]
    elif pattern == 2:
        values = [INT_MAX, -1, 0] + [-(v & INT_MAX) - 1 for v in others]
    elif pattern == 3:
        values = [INT_MIN] * rng.randint(2, 4) + [INT_MAX] * rng.randint(2, 4)
    elif pattern == 4:
        values = [-1, 0, 1, INT_MIN + 1, INT_MAX - 1]
    else:
        values = [INT_MIN, INT_MAX, INT_MIN, INT_MAX] + others + others[:2]
    return values


def kind_minmax_extremes(rng, n):
    records = []
    pattern = 0
    while len(records) < n:
        key = rng.choice([0, 0xFFFFFFFF]) if rng.random() < 0.1 else _random_word(rng)
        records += [(key, v) for v in _extreme_group(rng, pattern % 6)]
        pattern += 1
    # Every partition keeps its first group, which holds both extremes.
    records = records[:n]
    rng.shuffle(records)
    return records


SINGLE_VALUES = (INT_MIN, INT_MAX, -1, 0, 1)


def kind_minmax_single(rng, n):
    # groups of one record, and groups whose records are all one pair
    records = []
    while len(records) < n:
        key = _random_word(rng)
        value = rng.choice(SINGLE_VALUES) if rng.random() < 0.4 else _signed(_random_word(rng))
        copies = 1 if rng.random() < 0.5 else rng.randint(2, 12)
        records += [(key, value)] * copies
    records = records[:n]
    rng.shuffle(records)
    return records


def _kind_groups(groups):
    # exactly this many keys, each with at least one of the n records
    def kind(rng, n):
        if n < groups:
            raise ValueError(f"{n} records cannot make {groups} groups")
        keys = rng.sample(range(1 << 32), groups)
        owners = list(range(groups)) + [rng.randrange(groups) for _ in range(n - groups)]
        records = [(keys[owner], rng.choice(SINGLE_VALUES) if rng.random() < 0.1 else _signed(_random_word(rng)))
                   for owner in owners]
        rng.shuffle(records)
        return records
    return kind


def kind_port_load(rng, n):
    # as many groups as a sparse partition of n records may have
    return _kind_groups(max(1, n // GROUP))(rng, n)


def link_sorted(records):
    return sorted(records)


KINDS = {
    "random": kind_random,
    "sorted": kind_sorted,
    "reverse": kind_reverse,
    "equal": kind_equal,
    "dense": kind_dense,
    "sparse": kind_sparse,
    "r9": kind_r9,
    "r9_max": kind_r9_max,
    "r9_zero": kind_r9_zero,
    "groups_r7": kind_groups_r7,
    "minmax_extremes": kind_minmax_extremes,
    "minmax_single": kind_minmax_single,
    "port_load": kind_port_load,
}
for _groups in (60, 63, 64, 65, 127, 128, 129):
    KINDS[f"groups_{_groups}"] = _kind_groups(_groups)


class PartitionSpec:
    """A partition whose records are drawn from its own seed when asked for.

    Full-size cases hold millions of records, so we keep the recipe and not
    the records.
    """

    __slots__ = ("seq", "kind", "size", "faults", "seed")

    def __init__(self, seq, kind, size, faults=(), seed=0):
        self.seq = seq & 0xFFFF
        self.kind = kind
        self.size = size
        self.faults = tuple(faults)
        self.seed = seed

    @property
    def records(self):
        return KINDS[self.kind](random.Random(self.seed), self.size)

    @property
    def blocks(self):
        return max(1, (self.size + link.RECORDS_PER_BLOCK - 1) // link.RECORDS_PER_BLOCK)

    def __iter__(self):
        return iter((self.seq, self.records, self.faults))

    def __repr__(self):
        return f"PartitionSpec(seq={self.seq:#06x}, kind={self.kind}, size={self.size}, faults={self.faults})"


# scenarios

def _cycle(items, i):
    return items[i % len(items)]


class Scenario:
    """Per lane a list of partitions, built from a scenario name and a seed."""

    DEFAULT_PARTITIONS = {
        "smoke": 10, "merge_cases": 10, "r9": 8, "dense": 2, "groups_r7": 2,
        "crc_errors": 12, "short_first": 10, "missed_sync": 10, "link_loss": 8, "sender_restart": 8,
        "oversize": 4, "faults": 24, "rate": 8, "unequal": 8, "latency": 8, "minimum": 8,
        "reboot_active": 6, "double_clock": 8, "force_training": 6,
        "minmax_extremes": 6, "minmax_single": 8, "fragment_boundary": 6, "lost_last": 5,
        "latency_registers": 40,
    }

    def __init__(self, name, seed=1, lanes=4, partitions=None, size=None, first_seq=None):
        if name not in SCENARIOS:
            raise ValueError(f"unknown scenario {name!r}, known: {', '.join(sorted(SCENARIOS))}")
        self.name = name
        self.seed = seed
        self.first_seq = first_seq
        self.size = size
        self.count = partitions if partitions is not None else self.DEFAULT_PARTITIONS.get(name, 8)
        self.lanes = []
        for lane in range(lanes):
            rng = random.Random(f"{name}:{seed}:{lane}")
            start = rng.randrange(1 << 16) if first_seq is None else first_seq
            plan = SCENARIOS[name](self, lane, rng)
            self.lanes.append(self._number(plan, start, rng, lane))

    def _number(self, plan, seq, rng, lane):
        # A rebooted sender starts numbering afresh, and the restart fault
        # carries that number for the sender and for the expected report.
        partitions = []
        for index, (kind, size, faults) in enumerate(plan):
            numbered = []
            after = None
            for fault in faults:
                if fault[0] == "restart" and fault[1] == -1:
                    seq = rng.randrange(1 << 16)
                    fault = ("restart", -1, seq)
                elif fault[0] == "restart":
                    after = rng.randrange(1 << 16)
                    fault = ("restart", fault[1], after)
                numbered.append(fault)
            seed = f"{self.name}:{self.seed}:{lane}:{index}"
            partitions.append(PartitionSpec(seq, kind, size, numbered, seed))
            seq = after if after is not None else seq + 1
        return partitions

    def sender(self, lane, **options):
        options.setdefault("settle_words", SETTLE_WORDS)
        return link.Sender(self.lanes[lane], **options)


def _sized(scenario, default):
    return scenario.size if scenario.size is not None else default


def _plan_single(kind, default_size=FULL):
    def plan(scenario, lane, rng):
        size = _sized(scenario, default_size)
        return [(kind, size, ()) for _ in range(scenario.count)]
    return plan


def _plan_short(scenario, lane, rng):
    return [("random", rng.randint(1, 63), ()) for _ in range(scenario.count)]


def _plan_smoke(scenario, lane, rng):
    sizes = [0, 1, 64, 65]
    kinds = ["random", "sorted", "reverse", "equal", "sparse", "r9"]
    plan = []
    for i in range(scenario.count):
        size = sizes[(i + lane) % 4] if i < 4 else rng.randint(2, 300)
        plan.append((_cycle(kinds, i + lane), size, ()))
    return plan


def _plan_merge_cases(scenario, lane, rng):
    kinds = ["sorted", "reverse", "equal", "random", "short"]
    plan = []
    for i in range(scenario.count):
        kind = _cycle(kinds, i + lane)
        if kind == "short":
            plan.append(("random", rng.randint(1, 63), ()))
        else:
            plan.append((kind, _sized(scenario, rng.randint(65, 512)), ()))
    return plan


def _plan_r9(scenario, lane, rng):
    kinds = ["r9_max", "r9_zero", "r9", "r9"]
    sizes = [1, 64, 65, 130, 2, 200]
    return [(_cycle(kinds, i + lane), _sized(scenario, _cycle(sizes, i)), ())
            for i in range(scenario.count)]


def _plan_dense(scenario, lane, rng):
    size = _sized(scenario, FULL)
    return [("dense" if lane == 0 else "sparse", size, ()) for _ in range(scenario.count)]


def _plan_groups_r7(scenario, lane, rng):
    return [("groups_r7", _sized(scenario, FULL), ()) for _ in range(scenario.count)]


def _plan_minmax_extremes(scenario, lane, rng):
    return [("minmax_extremes", _sized(scenario, rng.randint(20, 300)), ()) for _ in range(scenario.count)]


def _plan_minmax_single(scenario, lane, rng):
    # A partition of one record and one of a single pair repeated come
    # first, then mixes of both kinds of group.
    plan = [("minmax_single", 1, ()), ("equal", 2 + 63 * (lane % 2), ())]
    plan += [("minmax_single", _sized(scenario, rng.randint(20, 300)), ()) for _ in range(scenario.count - 2)]
    return plan[:scenario.count]


# groups and records of the fragment boundary partitions
BOUNDARY_PARTITIONS = [(64, 64), (65, 65), (128, 128), (64, 300), (65, 200), (128, 500),
                       (63, 63), (127, 200), (129, 129)]


def _plan_fragment_boundary(scenario, lane, rng):
    start = 2 * lane % len(BOUNDARY_PARTITIONS)
    order = BOUNDARY_PARTITIONS[start:] + BOUNDARY_PARTITIONS[:start]
    return [(f"groups_{groups}", records, ()) for groups, records in
            (_cycle(order, i) for i in range(scenario.count))]


def _fault_plan(scenario, rng, faults, size_range=(260, 450)):
    # Faulted partitions alternate with clean ones, so every fault meets a
    # lane that has settled.
    plan = []
    for i in range(scenario.count):
        size = _sized(scenario, rng.randint(*size_range))
        fault = faults[(i // 2) % len(faults)] if i % 2 else None
        if fault is None:
            plan.append(("random", size, ()))
            continue
        kind = fault[0]
        if kind == "single":
            plan.append(("random", rng.randint(1, 64), (("crc", 0),)))
            continue
        blocks = max(1, (size + 63) // 64)
        if kind == "gap" and blocks < 3:
            size, blocks = 3 * 64, 3
        where = {"first": 0, "middle": blocks // 2, "final": blocks - 1,
                 "before": -1, "after": blocks}[fault[1]]
        if kind == "clock":
            plan.append(("random", size, ((kind, where, 60, CLOCK_STOP_WORDS),)))
        elif kind == "short":
            plan.append(("random", size, ((kind, where, rng.randint(0, 63)),)))
        else:
            plan.append(("random", size, ((kind, where),)))
    return plan


def _plan_crc_errors(scenario, lane, rng):
    faults = [("crc", "first"), ("crc", "middle"), ("crc", "final"), ("single",),
              ("header", "first"), ("header", "middle"), ("gap", "middle")]
    faults = faults[lane % len(faults):] + faults[:lane % len(faults)]
    return _fault_plan(scenario, rng, faults)


def _plan_short_first(scenario, lane, rng):
    # A first block of fewer than 64 records that is not the last is dropped
    # before it takes a bank, and the clean partition after it needs the
    # credit that the drop gives back.
    return _fault_plan(scenario, rng, [("short", "first")])


def _plan_missed_sync(scenario, lane, rng):
    faults = [("sync", "middle"), ("sync", "first"), ("framing", "middle"),
              ("framing", "first"), ("framing", "after")]
    faults = faults[lane % len(faults):] + faults[:lane % len(faults)]
    return _fault_plan(scenario, rng, faults)


def _plan_link_loss(scenario, lane, rng):
    faults = [("clock", "middle"), ("clock", "first"), ("clock", "final")]
    faults = faults[lane % len(faults):] + faults[:lane % len(faults)]
    return _fault_plan(scenario, rng, faults)


def _plan_sender_restart(scenario, lane, rng):
    faults = [("restart", "before"), ("restart", "middle"), ("restart", "first")]
    faults = faults[lane % len(faults):] + faults[:lane % len(faults)]
    return _fault_plan(scenario, rng, faults)


def _plan_oversize(scenario, lane, rng):
    plan = []
    for i in range(scenario.count):
        size = FULL + 1 if i % 2 else rng.choice([1, 64, 65])
        plan.append(("random", size, ()))
    return plan


def _plan_faults(scenario, lane, rng):
    faults = [("crc", "first"), ("crc", "middle"), ("crc", "final"), ("single",),
              ("header", "first"), ("header", "middle"), ("gap", "middle"),
              ("sync", "middle"), ("sync", "first"), ("framing", "middle"),
              ("framing", "first"), ("framing", "after"), ("clock", "middle"),
              ("clock", "first"), ("restart", "before"), ("restart", "middle")]
    rng.shuffle(faults)
    return _fault_plan(scenario, rng, faults)


def _plan_rate(scenario, lane, rng):
    kinds = ["sorted", "reverse", "equal", "random"]
    size = _sized(scenario, FULL)
    return [(_cycle(kinds, i + lane), size, ()) for i in range(scenario.count)]


def _plan_unequal(scenario, lane, rng):
    # 4,096 then 2,048 is the order that costs most with one credit per bank
    small = _sized(scenario, FULL // 2)
    return [("random", FULL if i % 2 == 0 else small, ()) for i in range(scenario.count)]


def _plan_latency(scenario, lane, rng):
    if lane:
        return [("dense", FULL, ()) for _ in range(scenario.count)]
    return [("dense", FULL, ()) if i % 2 == 0 else ("sparse", GROUP, ())
            for i in range(scenario.count)]


def _plan_latency_registers(scenario, lane, rng):
    # Lane 0 starts its sparse partitions 200 us after its hello, once the
    # dense lanes have datagrams queued, and one dense partition a lane lasts
    # about 4.3 ms on the port, longer than 50 sparse partitions take.
    if lane:
        dense = max(1, -(-scenario.count // 50))
        return [("dense", FULL, ()) for _ in range(dense)]
    plan = [("groups_60", FULL, ()) for _ in range(scenario.count)]
    if plan:
        plan[0] = ("groups_60", FULL, (("wait", -1, LATENCY_START_WORDS),))
    return plan


def _plan_lost_last(scenario, lane, rng):
    # Even lanes lose the final block of their second partition and start the
    # third 20 us later at its own credit. Odd lanes lose it while a full
    # partition still merges, and send the next first block a credit early.
    # The plans are fixed, whatever the partition count.
    if lane % 2 == 0:
        plan = [("random", 60, ()), ("random", 192, (("lost", 2, LOST_HOLD_WORDS),)),
                ("random", 100, ()), ("random", 30, ())]
    else:
        plan = [("random", FULL, ()), ("random", 192, (("lost", 2),)),
                ("random", 100, (("early", 0),)), ("random", 30, ()), ("random", 100, ())]
    return plan


def _plan_reboot_active(scenario, lane, rng):
    # Even lanes reboot right after their first hello, before any partition.
    plan = [("random", _sized(scenario, rng.randint(100, 400)), ()) for _ in range(scenario.count)]
    if lane % 2 == 0 and plan:
        plan[0] = (plan[0][0], plan[0][1], (("restart", -1),))
    return plan


def _plan_double_clock(scenario, lane, rng):
    # The last two partitions stay clean, so the lane shows it carries on.
    plan = []
    for i in range(scenario.count):
        size = _sized(scenario, rng.randint(260, 450))
        if i % 2 and i < scenario.count - 2:
            where = max(1, (size + 63) // 64) // 2
            plan.append(("random", size, (("clock", where, 60, SHORT_CLOCK_STOP_WORDS),)))
        else:
            plan.append(("random", size, ()))
    return plan


def _plan_force_training(scenario, lane, rng):
    return [("random", _sized(scenario, rng.randint(1000, 2000)), ()) for _ in range(scenario.count)]


def _plan_minimum(scenario, lane, rng):
    kinds = ["sorted", "reverse", "equal", "random"]
    size = _sized(scenario, MINIMUM_FULL_RATE)
    return [(_cycle(kinds, i + lane), size, ()) for i in range(scenario.count)]


SCENARIOS = {
    "smoke": _plan_smoke,
    "merge_cases": _plan_merge_cases,
    "r9": _plan_r9,
    "dense": _plan_dense,
    "groups_r7": _plan_groups_r7,
    "crc_errors": _plan_crc_errors,
    "short_first": _plan_short_first,
    "missed_sync": _plan_missed_sync,
    "link_loss": _plan_link_loss,
    "sender_restart": _plan_sender_restart,
    "oversize": _plan_oversize,
    "faults": _plan_faults,
    "rate": _plan_rate,
    "unequal": _plan_unequal,
    "latency": _plan_latency,
    "latency_registers": _plan_latency_registers,
    "lost_last": _plan_lost_last,
    "minimum": _plan_minimum,
    "short": _plan_short,
    "reboot_active": _plan_reboot_active,
    "double_clock": _plan_double_clock,
    "force_training": _plan_force_training,
    "minmax_extremes": _plan_minmax_extremes,
    "minmax_single": _plan_minmax_single,
    "fragment_boundary": _plan_fragment_boundary,
}
for _kind in ("random", "sorted", "reverse", "equal", "sparse", "port_load"):
    SCENARIOS[_kind] = _plan_single(_kind)
SCENARIOS["dense_only"] = _plan_single("dense")


# expected reports

def partition_outcome(partition):
    """Return the drop reason that the card must give, or None for results."""
    faults = sorted(partition.faults, key=lambda f: f[1])
    blocks = max(1, (len_records(partition) + 63) // 64)
    for fault in faults:
        kind, block = fault[0], fault[1]
        if kind in ("crc", "header", "sync", "clock"):
            if block == 0:
                return REASON_NO_HEADER
            return {"crc": REASON_CRC, "header": REASON_CRC, "sync": REASON_FRAMING,
                    "clock": REASON_CLOCK}[kind]
        if kind == "framing" and 0 < block < blocks:
            return REASON_FRAMING
        if kind == "gap":
            # a vanished first block leaves the next block with no partition in progress
            return REASON_NO_HEADER if block == 0 else REASON_INDEX_GAP
        if kind in ("short", "lost"):
            return REASON_INDEX_GAP
        if kind == "early":
            return REASON_NO_CREDIT
        if kind == "restart" and 0 <= block < blocks - 1:
            return REASON_FRAMING
    if len_records(partition) > MAX_RECORDS:
        return REASON_OVERSIZE
    return None


def len_records(partition):
    return partition.size if isinstance(partition, PartitionSpec) else len(partition[1])


def _restart_after(partition):
    for fault in partition.faults:
        if fault[0] == "restart" and fault[1] >= 0:
            return fault[2] if len(fault) > 2 else (partition.seq + 1) & 0xFFFF
    return None


def lane_expected(partitions, records_of=None):
    """Reports of one lane in accounting order, after a core reset.

    Link-side reports (drops and restarts) can overtake the results of earlier
    partitions still in the merge, but each of the two kinds stays in order.
    """
    items = [("lane_restarted", {})]
    expected = None

    for partition in partitions:
        seq = partition.seq
        before = any(f[0] == "restart" and f[1] == -1 for f in partition.faults)
        if before and expected is not None:
            items.append(("restart", {"last_accounted": (expected - 1) & 0xFFFF, "new_next": seq}))
        elif before:
            # A stream that opens with a reboot has sent its first hello with
            # this number already, and that hello set the expected number.
            items.append(("restart", {"last_accounted": (seq - 1) & 0xFFFF, "new_next": seq}))

        reason = partition_outcome(partition)
        if reason is None:
            records = records_of(partition) if records_of else partition.records
            items.append(("results", {"seq": seq, "results": aggregate(records), "status": STATUS_GOOD,
                                      "total_records": len(records)}))
        else:
            items.append(("drop", {"first": seq, "last": seq, "reason": reason}))
        expected = (seq + 1) & 0xFFFF

        new_next = _restart_after(partition)
        if new_next is not None:
            items.append(("restart", {"last_accounted": seq, "new_next": new_next}))
            expected = new_next
    return items


def expected(scenario):
    return [lane_expected(partitions) for partitions in scenario.lanes]


def item_datagrams(lane, item, number):
    kind, fields = item
    if kind == "results":
        return results_datagrams(lane, fields["seq"], fields["results"], fields["status"],
                                 fields["total_records"], number)
    if kind == "drop":
        return [drop_datagram(lane, number, fields["first"], fields["last"], fields["reason"])]
    if kind == "restart":
        return [restart_datagram(lane, number, fields["last_accounted"], fields["new_next"])]
    if kind == "lane_restarted":
        return [lane_restarted_datagram(lane, number)]
    raise ValueError(f"unknown report kind {kind!r}")


def expected_datagrams(scenario):
    lanes = []
    for lane, items in enumerate(expected(scenario)):
        datagrams = []
        for item in items:
            datagrams += item_datagrams(lane, item, len(datagrams))
        lanes.append(datagrams)
    return lanes


def descriptors(item):
    """Descriptor words and result words of one report, in the lane-to-gatherer layout."""
    kind, fields = item
    if kind == "results":
        results = fields["results"]
        chunks = fragments(results)
        out = []
        for fragment, chunk in enumerate(chunks):
            last = fragment == len(chunks) - 1
            word = (TYPE_RESULTS << 60 | int(last) << 59 | len(chunk) << 52
                    | (fields["status"] if last else 0) << 48 | fields["seq"] << 32
                    | (fragment & 0x3F) << 26)
            if last:
                word |= (fields["total_records"] & 0x1FFF) << 13 | (len(results) & 0x1FFF)
            out.append((word, [result_word(r) for r in chunk]))
        return out
    if kind == "drop":
        return [(TYPE_DROP << 60 | fields["reason"] << 48 | fields["first"] << 32 | fields["last"] << 16, [])]
    if kind == "restart":
        return [(TYPE_SENDER_RESTART << 60 | fields["last_accounted"] << 32 | fields["new_next"] << 16, [])]
    if kind == "lane_restarted":
        return [(TYPE_LANE_RESTARTED << 60, [])]
    raise ValueError(f"unknown report kind {kind!r}")


# case files

def _hex_lines(words, width_bytes):
    if not words:
        return ""
    data = array("I" if width_bytes == 4 else "Q", words)
    if sys.byteorder == "little":
        data.byteswap()
    return data.tobytes().hex("\n", width_bytes) + "\n"


def _stream_lines(entries):
    words = []
    for op, arg, payload in entries:
        if op == link.OP_BLOCK:
            words.append(op << 28 | arg << 26 | len(payload))
            words.extend(payload)
        elif op == link.OP_RAW:
            words.append(op << 28 | len(payload))
            words.extend(payload)
        elif op in (link.OP_CLOCK, link.OP_HOLD):
            words.append(op << 28 | arg)
        elif op == link.OP_RESTART:
            words.append(op << 28 | (arg or 0) & 0xFFFF)
        elif op == link.OP_PARTITION:
            words.append(op << 28 | arg)
        elif op in (link.OP_LOST, link.OP_EARLY):
            words.append(op << 28)
    return words


def _clean_stream_bytes(seq, records, packed):
    # The byte form of _stream_lines for a partition without faults.
    blocks = link.partition_block_bytes(seq, records, packed)
    out = [(link.OP_PARTITION << 28 | seq).to_bytes(4, "big")]
    for index, block in enumerate(blocks):
        flags = (link.BLOCK_FIRST if index == 0 else 0) | (link.BLOCK_LAST if index == len(blocks) - 1 else 0)
        out.append((link.OP_BLOCK << 28 | flags << 26 | len(block) // 4).to_bytes(4, "big"))
        out.append(block)
    return b"".join(out)


def write_case(scenario, folder, command=None, jobs=1):
    """Write the sender streams, partitions and expected reports of a scenario.

    With jobs above one the lanes are written by that many worker processes,
    each of which rebuilds the scenario from its name and seed.
    """
    os.makedirs(folder, exist_ok=True)
    banner = f"// Generated by model/dagg/gen.py: {command or 'dagg.scenario.write_case'}\n"
    lanes = range(len(scenario.lanes))
    if jobs > 1 and len(scenario.lanes) > 1:
        import multiprocessing
        recipe = (scenario.name, scenario.seed, len(scenario.lanes), scenario.count,
                  scenario.size, scenario.first_seq)
        with multiprocessing.get_context("fork").Pool(min(jobs, len(scenario.lanes))) as pool:
            summary = pool.starmap(_write_lane_from_recipe, [(recipe, lane, folder, banner) for lane in lanes])
    else:
        summary = [_write_lane(scenario, lane, folder, banner) for lane in lanes]

    with open(os.path.join(folder, "case.txt"), "w") as info:
        info.write(banner[3:])
        info.write(f"scenario {scenario.name}, seed {scenario.seed}, {len(scenario.lanes)} lanes, "
                   f"results of {RESULT_BYTES} bytes\n")
        for line in summary:
            info.write(line + "\n")
    return summary


def _write_lane_from_recipe(recipe, lane, folder, banner):
    return _write_lane(Scenario(*recipe), lane, folder, banner)


def _write_lane(scenario, lane, folder, banner=""):
    partitions = scenario.lanes[lane]
    result_digits = 2 * RESULT_BYTES
    records_cache = {}

    def records_of(partition):
        return records_cache.pop(id(partition))

    stream_path = os.path.join(folder, f"lane{lane}_stream.hex")
    parts_path = os.path.join(folder, f"lane{lane}_partitions.hex")
    stream_words = 0
    total_records = 0
    with open(stream_path, "w") as stream, open(parts_path, "w") as parts:
        stream.write(banner)
        parts.write(banner)
        parts.write(f"{len(partitions):016x}\n")
        for partition in partitions:
            records = partition.records
            total_records += len(records)
            packed = link.record_bytes(records)
            if partition.faults:
                entries = link.partition_entries(
                    link.Partition(partition.seq, records, partition.faults), SETTLE_WORDS)
                words = _stream_lines(entries)
                stream_words += len(words)
                stream.write(_hex_lines(words, 4))
            else:
                data = _clean_stream_bytes(partition.seq, records, packed)
                stream_words += len(data) // 4
                stream.write(data.hex("\n", 4) + "\n")
            parts.write(f"{partition.seq:04x}{len(records):012x}\n")
            if records:
                parts.write(packed.hex("\n", 8) + "\n")
            if partition_outcome(partition) is None:
                records_cache[id(partition)] = records
        stream.write(f"{link.OP_END << 28:08x}\n")

    items = lane_expected(partitions, records_of)
    counts = {"results": 0, "drops": 0, "datagrams": 0, "restarts": 0}
    with open(os.path.join(folder, f"lane{lane}_expect.hex"), "w") as expect:
        expect.write(banner)
        for item in items:
            for word, results in descriptors(item):
                counts["datagrams"] += 1
                expect.write(f"{word:016x}\n")
                expect.write("".join(f"{r:0{result_digits}x}\n" for r in results))
                counts["results"] += len(results)
            if item[0] == "drop":
                counts["drops"] += 1
            elif item[0] == "restart":
                counts["restarts"] += 1
        expect.write(f"{0:016x}\n")

    return (f"lane {lane}: {len(partitions)} partitions, {total_records} records, "
            f"{stream_words} stream words, {counts['datagrams']} datagrams, "
            f"{counts['results']} results, {counts['drops']} drops, "
            f"{counts['restarts']} sender restarts")
