from collections import Counter
import random

import pytest

from dagg import card, link
from dagg.datagram import parse
from dagg.link import IDLE, TRAINING, Partition, hello_block, partition_blocks
from dagg.scenario import Scenario, expected, expected_datagrams, lane_expected, partition_outcome

NEW_NUMBER = 0x4000


def records_of(count, seed):
    rng = random.Random(seed)
    keys = [rng.getrandbits(32) for _ in range(max(1, count // 64))]
    values = [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(48)]
    return [(rng.choice(keys), rng.choice(values)) for _ in range(count)]


def reference_results(records):
    groups = {}
    for key, value in records:
        groups.setdefault(key, set()).add(value)
    return [(key, len(values), sum(values), min(values), max(values)) for key, values in sorted(groups.items())]


def accounted(items):
    numbers = []
    for kind, item in items:
        if kind == "results":
            numbers.append((item["seq"], 0))
        elif kind == "drop":
            number = item["first"]
            while True:
                numbers.append((number, item["reason"]))
                if number == item["last"]:
                    break
                number = (number + 1) & 0xFFFF
    return numbers


def restarts(items):
    return [(item["last_accounted"], item["new_next"]) for kind, item in items if kind == "restart"]


def assert_each_number_once(items, numbers):
    counts = Counter(number for number, _ in accounted(items))
    assert sorted(counts) == sorted(numbers)
    assert set(counts.values()) == {1}


def assert_results_match(items, partitions):
    by_seq = {p.seq: p for p in partitions}
    for kind, item in items:
        if kind == "results":
            records = by_seq[item["seq"]].records
            assert [tuple(r) for r in item["results"]] == reference_results(records)
            assert (item["status"], item["total_records"]) == (0, len(records))


# faults and their drop reasons

# 300 records make blocks 0 to 4
FAULT_CASES = {
    "crc_block_0": ([("crc", 0)], 300, 8),
    "crc_single_block": ([("crc", 0)], 40, 8),
    "crc_middle": ([("crc", 2)], 300, 1),
    "crc_final": ([("crc", 4)], 300, 1),
    "header_block_0": ([("header", 0)], 300, 8),
    "header_middle": ([("header", 2)], 300, 1),
    "index_gap_middle": ([("gap", 2)], 300, 2),
    "index_gap_final": ([("gap", 4)], 300, 2),
    "index_gap_block_0": ([("gap", 0)], 300, 8),
    "sync_block_0": ([("sync", 0)], 300, 8),
    "sync_middle": ([("sync", 2)], 300, 4),
    "sync_final": ([("sync", 4)], 300, 4),
    "stray_word_before_block_0": ([("framing", 0)], 300, None),
    "stray_word_middle": ([("framing", 2)], 300, 4),
    "stray_word_after_final": ([("framing", 5)], 300, None),
    "clock_block_0": ([("clock", 0, 60, 1000)], 300, 8),
    "clock_middle": ([("clock", 2, 60, 1000)], 300, 5),
    "clock_final": ([("clock", 4, 60, 1000)], 300, 5),
    "oversize_4097": ([], 4097, 3),
    "oversize_4160": ([], 4160, 3),
    "full_4096": ([], 4096, None),
    "empty": ([], 0, None),
    "restart_after_block_0": ([("restart", 0, NEW_NUMBER)], 300, 4),
    "restart_after_middle": ([("restart", 2, NEW_NUMBER)], 300, 4),
    "restart_after_final": ([("restart", 4, NEW_NUMBER)], 300, None),
}


def fault_lane(name, first=0x1000):
    faults, size, _ = FAULT_CASES[name]
    middle = Partition(first + 1, records_of(size, 2), tuple(faults))
    after = NEW_NUMBER if any(f[0] == "restart" for f in faults) else first + 2
    return [Partition(first, records_of(200, 1)), middle,
            Partition(after, records_of(150, 3)), Partition(after + 1, records_of(70, 4))]


@pytest.mark.parametrize("name", sorted(FAULT_CASES))
def test_expected_reason(name):
    partitions = fault_lane(name)
    reason = FAULT_CASES[name][2]
    assert partition_outcome(partitions[1]) == reason

    items = lane_expected(partitions)
    assert items[0] == ("lane_restarted", {})
    assert_each_number_once(items, [p.seq for p in partitions])
    assert dict(accounted(items))[partitions[1].seq] == (reason or 0)
    assert_results_match(items, partitions)


@pytest.mark.parametrize("name", sorted(FAULT_CASES))
def test_closed_loop_reason(name):
    partitions = fault_lane(name)
    reason = FAULT_CASES[name][2]
    reports = card.closed_loop(partitions)[0]

    assert reports[0] == ("lane_restarted", {})
    assert_each_number_once(reports, [p.seq for p in partitions])
    assert dict(accounted(reports))[partitions[1].seq] == (reason or 0)
    assert_results_match(reports, partitions)
    assert restarts(reports) == restarts(lane_expected(partitions))


@pytest.mark.parametrize("name", ["restart_after_block_0", "restart_after_middle", "restart_after_final"])
def test_restart_record_follows_a_reboot(name):
    partitions = fault_lane(name)
    assert restarts(lane_expected(partitions)) == [(0x1001, NEW_NUMBER)]


def test_restart_between_partitions():
    partitions = [Partition(0x2000, records_of(100, 1)),
                  Partition(0x0123, records_of(100, 2), (("restart", -1, 0x0123),)),
                  Partition(0x0124, records_of(100, 3))]
    for items in (lane_expected(partitions), card.closed_loop(partitions)[0]):
        assert restarts(items) == [(0x2000, 0x0123)]
        assert [n for n, reason in accounted(items) if reason == 0] == [0x2000, 0x0123, 0x0124]


def test_numbers_wrap_at_16_bits():
    partitions = [Partition(0xFFFE, records_of(100, 1)),
                  Partition(0xFFFF, records_of(300, 2), (("crc", 2),)),
                  Partition(0x0000, records_of(100, 3), (("crc", 0),)),
                  Partition(0x0001, records_of(100, 4))]
    for items in (lane_expected(partitions), card.closed_loop(partitions)[0]):
        assert dict(accounted(items)) == {0xFFFE: 0, 0xFFFF: 1, 0x0000: 8, 0x0001: 0}


# generated fault scenarios

FAULT_SCENARIOS = ["crc_errors", "missed_sync", "link_loss", "sender_restart", "oversize", "faults"]


@pytest.mark.parametrize("name", FAULT_SCENARIOS)
def test_scenario_accounts_every_number_once(name):
    scenario = Scenario(name, seed=5, lanes=4)
    for partitions, items in zip(scenario.lanes, expected(scenario)):
        assert items[0] == ("lane_restarted", {})
        assert_each_number_once(items, [p.seq for p in partitions])


@pytest.mark.parametrize("name", FAULT_SCENARIOS)
def test_scenario_closed_loop_agrees(name):
    scenario = Scenario(name, seed=6, lanes=2)
    for partitions, items in zip(scenario.lanes, expected(scenario)):
        reports = card.closed_loop(partitions)[0]
        assert_each_number_once(reports, [p.seq for p in partitions])
        assert sorted(accounted(reports)) == sorted(accounted(items))
        assert restarts(reports) == restarts(items)


def test_expected_datagrams_number_from_zero():
    scenario = Scenario("crc_errors", seed=2, lanes=2)
    for lane, payloads in enumerate(expected_datagrams(scenario)):
        headers = [parse(payload)[0] for payload in payloads]
        assert [head.number for head in headers] == list(range(len(headers)))
        assert headers[0].type == 4
        assert {head.lane for head in headers} == {lane}


# lane rules driven word by word

def trained_lane():
    lane = card.LaneModel(seed=3)
    for i in range(600):
        lane.step(TRAINING[i % 8])
    assert lane.state == link.STATE_ACTIVE
    return lane


def send(lane, words, idle=0):
    for word in words:
        lane.step(word)
    for _ in range(idle):
        lane.step(IDLE)


def send_partition(lane, seq, count, idle=0):
    for block in partition_blocks(seq, records_of(count, seq)):
        send(lane, block)
    send(lane, [], idle)


def test_lock_needs_512_training_words_in_a_row():
    lane = card.LaneModel(seed=4)
    for i in range(400):
        lane.step(TRAINING[i % 8])
    lane.step(IDLE)
    for i in range(511):
        lane.step(TRAINING[i % 8])
    assert lane.state == link.STATE_TRAINING
    for i in range(100):
        lane.step(TRAINING[(511 + i) % 8])
    assert lane.state == link.STATE_ACTIVE


def test_new_epoch_starts_with_a_count_of_free_banks():
    lane = trained_lane()
    assert lane.status().credits == 2


def test_new_epoch_during_a_merge_counts_only_the_free_bank():
    lane = trained_lane()
    send(lane, hello_block(60, False))
    send_partition(lane, 60, 4096)
    block = partition_blocks(61, records_of(10, 1))[0]
    block[-1] ^= 1
    send(lane, block)
    assert lane.state == link.STATE_TRAINING
    for i in range(600):
        lane.step(TRAINING[i % 8])
    assert lane.state == link.STATE_ACTIVE
    assert lane.merging is not None
    assert lane.status().credits == 1


def test_first_header_ahead_reports_a_range():
    lane = trained_lane()
    send(lane, hello_block(10, False))
    send_partition(lane, 10, 5, idle=1000)
    send_partition(lane, 14, 5, idle=1000)
    drops = [item for kind, item in lane.reports if kind == "drop"]
    assert drops == [{"first": 11, "last": 13, "reason": 8}]


def test_first_hello_after_reset_reports_nothing():
    lane = trained_lane()
    send(lane, hello_block(0x7000, True), idle=20)
    assert lane.reports == [("lane_restarted", {})]


def test_hello_ahead_reports_a_range_and_restart_hello_a_restart():
    lane = trained_lane()
    send(lane, hello_block(20, False))
    send(lane, hello_block(25, False))
    send(lane, hello_block(0x0300, True))
    assert lane.reports[1:] == [("drop", {"first": 20, "last": 24, "reason": 8}),
                                ("restart", {"last_accounted": 24, "new_next": 0x0300})]


def test_partition_without_credit_is_dropped_and_forces_training():
    lane = trained_lane()
    send(lane, hello_block(40, False))
    send_partition(lane, 40, 0)
    send_partition(lane, 41, 0)
    drops = [item for kind, item in lane.reports if kind == "drop"]
    assert drops == [{"first": 41, "last": 41, "reason": 6}]
    assert lane.state == link.STATE_TRAINING


def test_bad_block_with_nothing_in_progress_requests_training():
    lane = trained_lane()
    send(lane, hello_block(50, False))
    block = partition_blocks(50, records_of(10, 1))[0]
    block[-1] ^= 1
    send(lane, block, idle=10)
    assert lane.state == link.STATE_TRAINING
    assert lane.reports == [("lane_restarted", {})]


# a first block behind a partition that lost its final block

def lost_last_lane(early):
    if early:
        return [Partition(0x3000, records_of(4096, 1)), Partition(0x3001, records_of(192, 2), (("lost", 2),)),
                Partition(0x3002, records_of(100, 3), (("early", 0),)), Partition(0x3003, records_of(30, 4)),
                Partition(0x3004, records_of(100, 5))]
    return [Partition(0x3000, records_of(60, 1)), Partition(0x3001, records_of(192, 2), (("lost", 2, 2500),)),
            Partition(0x3002, records_of(100, 3)), Partition(0x3003, records_of(30, 4))]


def test_next_first_block_at_its_credit_starts_after_a_lost_final_block():
    partitions = lost_last_lane(early=False)
    reports, lane, sender = card.closed_loop(partitions)
    assert dict(accounted(reports)) == {0x3000: 0, 0x3001: 2, 0x3002: 0, 0x3003: 0}
    assert reports == lane_expected(partitions)
    assert lane.counters["trainings"] == 1 and len(sender.hellos) == 1
    assert sender.lost_partitions == [0x3001] and sender.uncredited == 0


def test_first_block_a_credit_early_behind_a_lost_final_block_is_a_protocol_error():
    # The drop of 0x3001 frees its bank, but its credit comes after the
    # header of 0x3002 has been checked against the count of two.
    partitions = lost_last_lane(early=True)
    reports, lane, sender = card.closed_loop(partitions)
    assert sender.uncredited == 1
    assert dict(accounted(reports)) == {0x3000: 0, 0x3001: 2, 0x3002: 6, 0x3003: 0, 0x3004: 0}
    assert sorted(accounted(reports)) == sorted(accounted(lane_expected(partitions)))
    assert lane.counters["trainings"] == 2 and len(sender.hellos) == 2


def test_lost_last_scenario_agrees_with_the_closed_loop():
    scenario = Scenario("lost_last", seed=1, lanes=2)
    for partitions, items in zip(scenario.lanes, expected(scenario)):
        reports = card.closed_loop(partitions)[0]
        assert sorted(accounted(reports)) == sorted(accounted(items))
