"""Records, the lane sort order and the golden per-partition results."""

from collections import namedtuple
import struct

Result = namedtuple("Result", "key count sum minimum maximum")

SIGN = 0x80000000
MAX_RECORDS = 4096
RESULT_BYTES = 22

_RESULT = struct.Struct(">IHqii")


def compare_word(key, value, end=False):
    return (int(bool(end)) << 64) | ((key & 0xFFFFFFFF) << 32) | ((value & 0xFFFFFFFF) ^ SIGN)


def sort_records(records):
    return sorted(records, key=lambda r: compare_word(r[0], r[1]))


def aggregate(records):
    # With the key unsigned and the value signed, plain tuple order is the
    # compare-word order, so a group's first distinct value is its minimum and
    # its last the maximum. Sorting before dropping duplicates is quickest for
    # the already sorted inputs of the rate cases.
    results = []
    key = None
    previous = None
    for record in sorted(records):
        if record == previous:
            continue
        previous = record
        k, v = record
        if k != key:
            if key is not None:
                results.append(Result(key, count, total, minimum, last_value))
            key, count, total, minimum = k, 0, 0, v
        count += 1
        total += v
        last_value = v
    if key is not None:
        results.append(Result(key, count, total, minimum, last_value))
    return results


def pack_result(r):
    return _RESULT.pack(r.key, r.count, r.sum, r.minimum, r.maximum)


def unpack_result(data):
    return Result(*_RESULT.unpack(data))


def result_word(r):
    return int.from_bytes(pack_result(r), "big")
