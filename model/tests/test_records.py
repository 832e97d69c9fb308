import random

import pytest

from dagg.records import (RESULT_BYTES, Result, aggregate, compare_word, pack_result, result_word,
                          sort_records, unpack_result)
from dagg.scenario import kind_minmax_extremes, kind_minmax_single, kind_r9

ALL_ONES = (0xFFFFFFFF, 0x7FFFFFFF)
ALL_ZERO = (0, 0)
INT_MIN = -(1 << 31)
INT_MAX = (1 << 31) - 1


def distinct_groups(records):
    groups = {}
    for key, value in records:
        groups.setdefault(key, set()).add(value)
    return groups


def expected_results(records):
    return [(key, len(values), sum(values), min(values), max(values))
            for key, values in sorted(distinct_groups(records).items())]


def random_records(rng, count, keys=40, values=60):
    key_pool = [rng.getrandbits(32) for _ in range(keys)]
    value_pool = [rng.randint(INT_MIN, INT_MAX) for _ in range(values)]
    return [(rng.choice(key_pool), rng.choice(value_pool)) for _ in range(count)]


# compare word

@pytest.mark.parametrize("key, value, end, word", [
    (0x12345678, 0, False, 0x12345678_80000000),
    (0x12345678, -1, False, 0x12345678_7FFFFFFF),
    (0x12345678, INT_MIN, False, 0x12345678_00000000),
    (0x12345678, INT_MAX, False, 0x12345678_FFFFFFFF),
    (0, INT_MIN, False, 0),
    (0, 0, False, 0x80000000),
    (0xFFFFFFFF, 0x7FFFFFFF, False, (1 << 64) - 1),
    (0, INT_MIN, True, 1 << 64),
    (0xFFFFFFFF, 0x7FFFFFFF, True, (1 << 65) - 1),
])
def test_compare_word_layout(key, value, end, word):
    assert compare_word(key, value, end) == word


def test_compare_word_is_65_bits():
    assert compare_word(*ALL_ONES, end=True).bit_length() == 65
    assert compare_word(*ALL_ONES).bit_length() == 64


@pytest.mark.parametrize("record", [ALL_ONES, ALL_ZERO, (0xFFFFFFFF, INT_MIN), (0xFFFFFFFE, INT_MAX),
                                    (0x80000000, -1), (1, 1)])
def test_end_flag_sorts_after_every_real_record(record):
    lowest_sentinel = compare_word(0, INT_MIN, end=True)
    assert compare_word(*record) < lowest_sentinel


def test_sort_order_by_unsigned_key_then_signed_value():
    records = [(5, 1), ALL_ONES, (5, -1), (0x80000000, 0), (4, 7), ALL_ZERO,
               (5, INT_MIN), (5, INT_MAX), (0, -1)]
    assert sort_records(records) == [
        (0, -1), ALL_ZERO, (4, 7), (5, INT_MIN), (5, -1), (5, 1), (5, INT_MAX),
        (0x80000000, 0), ALL_ONES,
    ]


def test_sort_matches_compare_word_order_on_random_records():
    rng = random.Random(11)
    records = random_records(rng, 2000)
    expected = sorted(records, key=lambda r: (r[0] << 32) | (r[1] + (1 << 31)))
    assert sort_records(records) == expected


def test_sorted_groups_are_contiguous_with_duplicates_adjacent():
    rng = random.Random(12)
    ordered = sort_records(random_records(rng, 3000, keys=20, values=30))
    seen_keys = []
    for key, _ in ordered:
        if not seen_keys or seen_keys[-1] != key:
            assert key not in seen_keys
            seen_keys.append(key)
    for record in set(ordered):
        positions = [i for i, r in enumerate(ordered) if r == record]
        assert positions == list(range(positions[0], positions[0] + len(positions)))


# R9 records

@pytest.mark.parametrize("records, results", [
    ([ALL_ONES], [(0xFFFFFFFF, 1, INT_MAX, INT_MAX, INT_MAX)]),
    ([ALL_ONES] * 64, [(0xFFFFFFFF, 1, INT_MAX, INT_MAX, INT_MAX)]),
    ([ALL_ZERO], [(0, 1, 0, 0, 0)]),
    ([ALL_ZERO] * 65, [(0, 1, 0, 0, 0)]),
    ([ALL_ONES, ALL_ZERO], [(0, 1, 0, 0, 0), (0xFFFFFFFF, 1, INT_MAX, INT_MAX, INT_MAX)]),
    ([ALL_ZERO, ALL_ONES] * 100, [(0, 1, 0, 0, 0), (0xFFFFFFFF, 1, INT_MAX, INT_MAX, INT_MAX)]),
    ([ALL_ONES, (0xFFFFFFFF, INT_MIN), (0xFFFFFFFF, -1), ALL_ZERO, (0, -1), (0, INT_MAX)],
     [(0, 3, INT_MAX - 1, -1, INT_MAX), (0xFFFFFFFF, 3, -2, INT_MIN, INT_MAX)]),
])
def test_r9_records(records, results):
    assert [tuple(r) for r in aggregate(records)] == results


def test_r9_records_sort_to_the_ends():
    ordered = sort_records([ALL_ONES, (7, 7), ALL_ZERO, (0, -1), (0xFFFFFFFF, 0x7FFFFFFE)])
    assert ordered[-1] == ALL_ONES
    assert ordered[:2] == [(0, -1), ALL_ZERO]


@pytest.mark.parametrize("size", [1, 2, 64, 65, 130, 4096])
def test_r9_mix_against_reference(size):
    records = kind_r9(random.Random(size), size)
    assert [tuple(r) for r in aggregate(records)] == expected_results(records)


def test_r9_result_bytes():
    assert pack_result(Result(0xFFFFFFFF, 1, INT_MAX, INT_MAX, INT_MAX)) == bytes.fromhex(
        "ffffffff" "0001" "000000007fffffff" "7fffffff" "7fffffff")
    assert pack_result(Result(0, 1, 0, 0, 0)) == bytes(4) + bytes.fromhex("0001") + bytes(16)


# aggregate

def test_aggregate_by_hand():
    records = [(7, 3), (7, 3), (7, -5), (2, 10), (7, 3), (2, 10), (2, -10), (9, -4)]
    assert [tuple(r) for r in aggregate(records)] == [(2, 2, 0, -10, 10), (7, 2, -2, -5, 3), (9, 1, -4, -4, -4)]


def test_aggregate_negative_values():
    records = [(1, -1), (1, -2), (1, -3), (1, -2), (3, INT_MIN), (3, INT_MIN)]
    assert [tuple(r) for r in aggregate(records)] == [(1, 3, -6, -3, -1), (3, 1, INT_MIN, INT_MIN, INT_MIN)]


def test_same_value_under_two_keys_counts_in_both():
    records = [(1, 42), (2, 42), (1, 42)]
    assert [tuple(r) for r in aggregate(records)] == [(1, 1, 42, 42, 42), (2, 1, 42, 42, 42)]


@pytest.mark.parametrize("seed", range(4))
def test_aggregate_against_reference(seed):
    rng = random.Random(seed)
    records = random_records(rng, 4096)
    assert [tuple(r) for r in aggregate(records)] == expected_results(records)


def test_aggregate_does_not_depend_on_input_order():
    rng = random.Random(5)
    records = random_records(rng, 1000)
    shuffled = records[:]
    rng.shuffle(shuffled)
    assert aggregate(records) == aggregate(shuffled) == aggregate(sorted(records, reverse=True))


def test_all_duplicates_give_one_result():
    assert [tuple(r) for r in aggregate([(0xCAFE, -77)] * 4096)] == [(0xCAFE, 1, -77, -77, -77)]


def test_empty_partition_gives_no_results():
    assert aggregate([]) == []


def test_sum_of_4096_smallest_values_stays_in_range():
    values = [INT_MIN + i for i in range(4096)]
    [result] = aggregate([(0x55, v) for v in values])
    assert (result.count, result.sum) == (4096, -(1 << 43) + 4095 * 4096 // 2)
    assert -(1 << 43) <= result.sum
    assert (result.minimum, result.maximum) == (INT_MIN, INT_MIN + 4095)
    assert pack_result(result)[6:14] == (result.sum & ((1 << 64) - 1)).to_bytes(8, "big")
    assert pack_result(result)[6:8] == b"\xff\xff"


def test_sum_of_4096_largest_values_stays_in_range():
    values = [INT_MAX - i for i in range(4096)]
    [result] = aggregate([(0x55, v) for v in values])
    assert (result.count, result.sum) == (4096, 4096 * INT_MAX - 4095 * 4096 // 2)
    assert result.sum < 1 << 43
    assert pack_result(result) == bytes.fromhex("00000055" "1000") + result.sum.to_bytes(8, "big") \
        + (INT_MAX - 4095).to_bytes(4, "big") + INT_MAX.to_bytes(4, "big")


# minimum and maximum

def test_minmax_by_hand():
    records = [(4, 5), (4, -3), (4, 7), (4, -3), (9, INT_MIN), (9, INT_MAX), (12, 0)]
    assert [tuple(r) for r in aggregate(records)] == [
        (4, 3, 9, -3, 7), (9, 2, -1, INT_MIN, INT_MAX), (12, 1, 0, 0, 0)]


def test_minmax_example_of_the_specification():
    records = [(7, 5), (7, -3), (7, 5), (7, INT_MAX)]
    assert [tuple(r) for r in aggregate(records)] == [(7, 3, (1 << 31) + 1, -3, INT_MAX)]


def test_minmax_follow_signed_order():
    # Unsigned, -1 would be the largest value and 0 the smallest.
    records = [(1, -1), (1, 0), (1, 1), (2, -1), (2, INT_MIN + 1), (3, 0), (3, INT_MAX - 1)]
    assert [(r.minimum, r.maximum) for r in aggregate(records)] == [(-1, 1), (INT_MIN + 1, -1), (0, INT_MAX - 1)]


def test_extremes_with_other_values_and_duplicates():
    records = [(5, INT_MAX), (5, 3), (5, INT_MIN), (5, INT_MIN), (5, -9), (5, INT_MAX)]
    assert [tuple(r) for r in aggregate(records)] == [(5, 4, -7, INT_MIN, INT_MAX)]


@pytest.mark.parametrize("value", [INT_MIN, INT_MAX, -1, 0, 1, 0x12345678])
@pytest.mark.parametrize("copies", [1, 2, 64, 4096])
def test_one_distinct_value_gives_equal_sum_minimum_and_maximum(value, copies):
    [result] = aggregate([(0x77, value)] * copies)
    assert tuple(result) == (0x77, 1, value, value, value)


@pytest.mark.parametrize("seed", range(3))
def test_minmax_against_reference(seed):
    records = random_records(random.Random(100 + seed), 4096)
    assert [tuple(r) for r in aggregate(records)] == expected_results(records)


def test_minmax_are_first_and_last_distinct_in_sort_order():
    records = random_records(random.Random(7), 500, keys=5)
    ordered = sort_records(records)
    for result in aggregate(records):
        values = [v for k, v in ordered if k == result.key]
        assert (result.minimum, result.maximum) == (values[0], values[-1])


def test_4096_groups_of_one():
    records = [(key, INT_MIN if key % 2 else INT_MAX) for key in range(4096)]
    results = aggregate(records)
    assert len(results) == 4096
    assert all(r.count == 1 and r.minimum == r.maximum == r.sum for r in results)


@pytest.mark.parametrize("kind", [kind_minmax_extremes, kind_minmax_single])
@pytest.mark.parametrize("size", [1, 20, 300, 4096])
def test_minmax_kinds_against_reference(kind, size):
    records = kind(random.Random(size), size)
    assert len(records) == size
    assert [tuple(r) for r in aggregate(records)] == expected_results(records)


def test_extremes_kind_puts_both_extremes_in_one_group():
    for size in (20, 300):
        results = aggregate(kind_minmax_extremes(random.Random(size), size))
        assert any((r.minimum, r.maximum) == (INT_MIN, INT_MAX) and r.count > 2 for r in results)


def test_single_kind_gives_groups_of_one_distinct_value():
    records = kind_minmax_single(random.Random(3), 300)
    results = aggregate(records)
    assert all(r.count == 1 and r.minimum == r.maximum == r.sum for r in results)
    copies = {key: sum(1 for k, _ in records if k == key) for key, _ in records}
    assert 1 in copies.values() and max(copies.values()) > 1


# packing

def test_result_is_22_bytes_big_endian():
    assert RESULT_BYTES == 22
    packed = pack_result(Result(0xDEADBEEF, 2, -1, -7, 6))
    assert packed == bytes.fromhex("deadbeef" "0002" "ffffffffffffffff" "fffffff9" "00000006")


def test_result_extremes_bytes():
    packed = pack_result(Result(1, 2, -1, INT_MIN, INT_MAX))
    assert packed[14:] == bytes.fromhex("80000000" "7fffffff")


def test_result_count_of_4096():
    assert pack_result(Result(0xA0B0C0D0, 4096, 0x123456789A, 0, 1))[4:6] == bytes.fromhex("1000")


def test_result_word_layout():
    word = result_word(Result(0x01020304, 0x0506, 0x0708090A0B0C0D0E, 0x11121314, 0x21222324))
    assert word == 0x01020304_0506_0708090A0B0C0D0E_11121314_21222324
    word = result_word(Result(0x11, 2, -2, -2, 0))
    assert word == int("00000011" "0002" "fffffffffffffffe" "fffffffe" "00000000", 16)
    assert word >> 176 == 0


def test_unpack_round_trip():
    packed = bytes.fromhex("deadbeef" "0002" "ffffffffffffffff" "fffffff9" "00000006")
    assert unpack_result(packed) == (0xDEADBEEF, 2, -1, -7, 6)
    assert pack_result(unpack_result(packed)) == packed
