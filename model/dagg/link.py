"""Link words, blocks and a word-level model of the node's sender."""

from array import array
import binascii
from collections import deque, namedtuple
from itertools import chain
import struct
import sys

IDLE = 0xC5C5C5C5
SYNC = 0x1DF7A0B3
TRAINING = [0x00000000, 0xFFFFFFFF, 0xFFFFFFFF, 0x00000000,
            0x55555555, 0xAAAAAAAA, 0x33333333, 0xCCCCCCCC]

RECORDS_PER_BLOCK = 64
STATE_TRAINING = 0
STATE_ACTIVE = 1

# A flipped bit of an idle word, which the framer must treat as lost framing.
GARBAGE = IDLE ^ 0x00000001

_BIT_REVERSE = bytes(int(f"{b:08b}"[::-1], 2) for b in range(256))

Status = namedtuple("Status", "state epoch credits")
Partition = namedtuple("Partition", "seq records faults", defaults=((),))


def _words_to_bytes(words):
    data = array("I", words)
    if sys.byteorder == "little":
        data.byteswap()
    return data.tobytes()


def _bytes_to_words(data):
    words = array("I")
    words.frombytes(data)
    if sys.byteorder == "little":
        words.byteswap()
    return words.tolist()


def record_bytes(records):
    """Records as big-endian key and value words, the order they travel in."""
    try:
        return struct.pack(">" + "Ii" * len(records), *chain.from_iterable(records))
    except struct.error:
        return _words_to_bytes([w & 0xFFFFFFFF for w in chain.from_iterable(records)])


def _reverse32(x):
    return int(f"{x:032b}"[::-1], 2)


def crc32_mpeg2(words):
    # binascii does the reflected CRC-32 in C. Reversing every byte going in and
    # the register coming out turns it into the unreflected MPEG-2 form, and the
    # xor undoes its final inversion.
    data = _words_to_bytes(words).translate(_BIT_REVERSE)
    return _reverse32(binascii.crc32(data) ^ 0xFFFFFFFF)


def crc32_mpeg2_bitwise(words, crc=0xFFFFFFFF):
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= 0x04C11DB7
    return crc


def header(seq, hello=False, first=False, last=False, index=0, count=0, restart=False):
    if not 0 <= count <= RECORDS_PER_BLOCK:
        raise ValueError(f"record count {count} out of range")
    return ((seq & 0xFFFF) << 16 | int(bool(hello)) << 15 | int(bool(first or restart)) << 14
            | int(bool(last)) << 13 | (index & 0x3F) << 7 | count)


def parse_header(word):
    hello = bool(word >> 15 & 1)
    return {
        "seq": word >> 16 & 0xFFFF,
        "hello": hello,
        "first": not hello and bool(word >> 14 & 1),
        "restart": hello and bool(word >> 14 & 1),
        "last": bool(word >> 13 & 1),
        "index": word >> 7 & 0x3F,
        "count": word & 0x7F,
    }


def data_block(seq, index, first, last, records):
    body = [header(seq, first=first, last=last, index=index, count=len(records))]
    for key, value in records:
        body.append(key & 0xFFFFFFFF)
        body.append(value & 0xFFFFFFFF)
    return [SYNC] + body + [crc32_mpeg2(body)]


def hello_block(next_seq, restart):
    word = header(next_seq, hello=True, restart=restart)
    return [SYNC, word, crc32_mpeg2([word])]


def partition_block_bytes(seq, records, packed=None):
    """Blocks of a partition as big-endian bytes, sync word to CRC word.

    These are the words of data_block, but we pack and bit-reverse the whole
    partition once, which keeps full-size cases fast.
    """
    count = len(records)
    if packed is None:
        packed = record_bytes(records)
    reversed_bytes = packed.translate(_BIT_REVERSE)
    sync = SYNC.to_bytes(4, "big")
    step = 8 * RECORDS_PER_BLOCK
    blocks = []
    for index, start in enumerate(range(0, max(count, 1), RECORDS_PER_BLOCK)):
        last = start + RECORDS_PER_BLOCK >= count
        head = header(seq, first=index == 0, last=last, index=index,
                      count=min(RECORDS_PER_BLOCK, count - start)).to_bytes(4, "big")
        body = packed[8 * start:8 * start + step]
        crc = binascii.crc32(head.translate(_BIT_REVERSE))
        crc = binascii.crc32(reversed_bytes[8 * start:8 * start + step], crc)
        blocks.append(sync + head + body + _reverse32(crc ^ 0xFFFFFFFF).to_bytes(4, "big"))
    return blocks


def partition_blocks(seq, records):
    return [_bytes_to_words(block) for block in partition_block_bytes(seq, records)]


def pair_bits(words, pair):
    bits = []
    for word in words:
        nibble = word >> (4 * pair) & 0xF
        bits.extend(nibble >> shift & 1 for shift in (3, 2, 1, 0))
    return bits


def credit_at_least(credits, needed):
    # Counts wrap at 256, and the sender is never more than a few partitions
    # ahead of the card, so half the range decides which side we are on.
    return (credits - needed) & 0xFF < 0x80


# Sender stream entries. write_case stores these opcodes in the top nibble of a
# control word, so the numbering is part of the case file format.
OP_END = 0
OP_BLOCK = 1
OP_RAW = 2
OP_CLOCK = 3
OP_HOLD = 4
OP_RESTART = 5
OP_PARTITION = 6
OP_LOST = 7
OP_EARLY = 8

BLOCK_FIRST = 1
BLOCK_LAST = 2

FAULT_KINDS = ("crc", "header", "sync", "framing", "clock", "gap", "restart", "short", "lost", "early",
               "wait")

# Idle words ahead of a block 0 that loses its clock (2 us at 8 ns a word).
CLOCK_STOP_LEAD_WORDS = 250


def fault_forces_training(fault):
    # After these the sender holds off until it sees the training request, so
    # that the number in its next hello does not depend on the card's latency.
    kind, block = fault[0], fault[1]
    if kind in ("crc", "header"):
        return block == 0
    return kind in ("sync", "framing", "clock", "early")


def partition_entries(partition, settle_words=2000):
    seq, records, faults = partition
    faults = list(faults)
    blocks = partition_blocks(seq, records)
    by_block = {}
    for fault in faults:
        if fault[0] not in FAULT_KINDS:
            raise ValueError(f"unknown fault {fault!r}")
        by_block.setdefault(fault[1], []).append(fault)

    entries = []
    restart_before = [f for f in by_block.get(-1, []) if f[0] == "restart"]
    if restart_before:
        entries.append((OP_RESTART, seq, None))
    for fault in by_block.get(-1, []):
        if fault[0] == "wait":
            entries.append((OP_HOLD, fault[2], None))
    entries.append((OP_PARTITION, seq, None))

    for index, words in enumerate(blocks):
        flags = (BLOCK_FIRST if index == 0 else 0) | (BLOCK_LAST if index == len(blocks) - 1 else 0)
        here = by_block.get(index, [])
        words = list(words)
        hold = False
        split = None

        # A short block keeps its place but sends fewer than 64 records, so
        # the card must drop the partition at that header.
        short = [f for f in here if f[0] == "short"]
        if short:
            count = short[0][2]
            if index == len(blocks) - 1 or not 0 <= count < RECORDS_PER_BLOCK:
                raise ValueError(f"short fault {short[0]!r} needs a block before the last and 0 to 63 records")
            start = index * RECORDS_PER_BLOCK
            words = data_block(seq, index, index == 0, False, records[start:start + count])

        for fault in here:
            kind = fault[0]
            if kind == "crc":
                words[-1] ^= 0x00000001
            elif kind == "header":
                words[1] ^= 0x00010000
            elif kind == "sync":
                words[0] ^= 0x00000100
            elif kind == "framing":
                entries.append((OP_RAW, 0, [GARBAGE]))
                entries.append((OP_HOLD, settle_words, None))
            elif kind == "clock":
                split = (fault[2], fault[3])
            hold = hold or (kind != "framing" and fault_forces_training(fault))
        if any(f[0] == "gap" for f in here):
            continue

        # The blocks from a lost one on never leave, yet the sender has
        # started the partition and counts it, so the next one is k + 1.
        lost = [f for f in here if f[0] == "lost"]
        if lost:
            if index == 0:
                raise ValueError(f"lost fault {lost[0]!r} needs a block after the first")
            entries.append((OP_LOST, 0, None))
            if len(lost[0]) > 2 and lost[0][2]:
                entries.append((OP_HOLD, lost[0][2], None))
            return entries
        if any(f[0] == "early" for f in here):
            entries.append((OP_EARLY, 0, None))

        if split:
            # The stop must fall before the CRC word, so that no word of the
            # block is left waiting in the capture pipeline when it begins.
            word, length = split
            word = max(1, min(word, len(words) - 1))

            # A lost clock also empties the record FIFO, which can still hold
            # the previous partition's final block up to about 1 us after its
            # CRC word. We idle first, so that only this partition is lost.
            if index == 0:
                entries.append((OP_RAW, 0, [IDLE] * CLOCK_STOP_LEAD_WORDS))
            entries.append((OP_BLOCK, flags, words[:word]))
            entries.append((OP_CLOCK, length, None))
            entries.append((OP_RAW, 0, words[word:]))
        else:
            entries.append((OP_BLOCK, flags, words))
        if hold:
            entries.append((OP_HOLD, settle_words, None))

        restart = [f for f in here if f[0] == "restart"]
        if restart:
            new_seq = restart[0][2] if len(restart[0]) > 2 else (seq + 1) & 0xFFFF
            entries.append((OP_RESTART, new_seq, None))
            return entries

    for fault in by_block.get(len(blocks), []):
        if fault[0] == "framing":
            entries.append((OP_RAW, 0, [GARBAGE]))
            entries.append((OP_HOLD, settle_words, None))
    return entries


class Sender:
    """One node's link sender at the 32-bit word level.

    step() is called once per 125 MHz word time with the status most recently
    accepted from the card (two identical good words), or None when nothing
    new has been accepted, and returns the word sent, or None while the
    forwarded clock is stopped.
    """

    def __init__(self, partitions=(), first_seq=None, gap=0, rng=None, settle_words=2000):
        self.settle_words = settle_words
        self.gap = gap
        self.rng = rng
        self.pending = deque()
        self.entries = deque()
        for partition in partitions:
            self.queue(partition)
        if first_seq is None:
            first_seq = self.pending[0].seq if self.pending else 0
        self.next_seq = first_seq & 0xFFFF

        self.mode = "train"
        self.phase = 0
        self.seen_training = False
        self.restart_flag = True
        self.last_epoch = None
        self.epoch = None
        self.credits = 0
        self.started = 0
        self.in_partition = False
        self.announced = False
        self.current_seq = None
        self.out = deque()
        self.out_is_block = False
        self.clock_stop = 0
        self.hold = 0
        self.idle_left = 0
        self.word_time = 0

        self.early = False
        self.sent_partitions = []
        self.lost_partitions = []
        self.uncredited = 0
        self.abandoned = []
        self.hellos = []

    # queue and fault hooks

    def queue(self, partition):
        if isinstance(partition, tuple) and not isinstance(partition, Partition):
            partition = Partition(*partition)
        self.pending.append(partition)

    def _add_fault(self, seq, fault):
        for i, partition in enumerate(self.pending):
            if partition.seq == seq:
                partition = Partition(*partition)
                self.pending[i] = partition._replace(faults=tuple(partition.faults) + (fault,))
                return
        raise KeyError(f"partition {seq} is not queued")

    def corrupt_crc(self, seq, block):
        self._add_fault(seq, ("crc", block))

    def corrupt_header(self, seq, block):
        self._add_fault(seq, ("header", block))

    def corrupt_sync(self, seq, block):
        self._add_fault(seq, ("sync", block))

    def stop_clock(self, seq, block, word, length):
        self._add_fault(seq, ("clock", block, word, length))

    def restart(self, seq, block=-1, new_seq=None):
        self._add_fault(seq, ("restart", block) if new_seq is None else ("restart", block, new_seq))

    # entries

    def _refill(self):
        while not self.entries and self.pending:
            self.entries.extend(partition_entries(self.pending.popleft(), self.settle_words))

    def _next_partition_seq(self):
        if self.announced:
            return self.current_seq
        self._refill()
        for op, arg, _ in self.entries:
            if op == OP_RESTART:
                break
            if op == OP_PARTITION:
                return arg
        if not self.entries and self.pending:
            return self.pending[0].seq
        return self.next_seq

    def _abandon(self):
        # The card drops a partition that was cut short, so we give its number
        # up and go on with the next one.
        if self.in_partition:
            self.abandoned.append(self.current_seq)
            while self.entries and self.entries[0][0] not in (OP_PARTITION, OP_RESTART):
                self.entries.popleft()
            if not self.entries:
                self._refill()
                while self.entries and self.entries[0][0] not in (OP_PARTITION, OP_RESTART):
                    self.entries.popleft()
            self.in_partition = False
        self.out.clear()
        self.out_is_block = False

    def _enter_training(self):
        self._abandon()
        self.mode = "train"
        self.credits = 0
        self.started = 0
        self.hold = 0

    def _reboot(self, new_seq):
        self._abandon()
        self.announced = False
        if new_seq is not None:
            self.next_seq = new_seq & 0xFFFF
        self.mode = "train"
        self.seen_training = False
        self.restart_flag = True
        self.last_epoch = None
        self.credits = 0
        self.started = 0
        self.hold = 0

    # status

    def _take_status(self, status):
        state, epoch, credits = status
        if state == STATE_TRAINING:
            self.seen_training = True
            if self.mode != "train":
                self._enter_training()
            return
        if state != STATE_ACTIVE:
            return
        if self.mode == "train":
            if self.seen_training and epoch != self.last_epoch:
                self._send_hello(epoch)
        elif epoch != self.epoch:
            self._enter_training()
            self._send_hello(epoch)
        self.credits = credits

    def _send_hello(self, epoch):
        seq = self._next_partition_seq()
        self.hellos.append((seq, self.restart_flag, epoch))
        self.out = deque(hello_block(seq, self.restart_flag))
        self.out_is_block = False
        self.restart_flag = False
        self.last_epoch = epoch
        self.epoch = epoch
        self.started = 0
        self.mode = "active"

    # one word time

    def step(self, status=None):
        self.word_time += 1
        if status is not None:
            self._take_status(status)

        if self.clock_stop:
            self.clock_stop -= 1
            return None

        if self.mode == "train":
            word = TRAINING[self.phase]
            self.phase = (self.phase + 1) % 8
            return word

        if self.out:
            return self.out.popleft()

        if self.hold:
            self.hold -= 1
            return IDLE

        return self._next_word()

    def _next_word(self):
        while True:
            self._refill()
            if not self.entries:
                return IDLE
            op, arg, words = self.entries[0]

            if op == OP_PARTITION:
                self.entries.popleft()
                self.current_seq = arg
                self.announced = True
                continue

            if op == OP_BLOCK:
                if self.idle_left:
                    self.idle_left -= 1
                    return IDLE
                first_short = arg & BLOCK_FIRST and not credit_at_least(self.credits, self.started + 1)
                last_short = arg & BLOCK_LAST and not credit_at_least(self.credits, self.started + 2)
                if (first_short or last_short) and not self.early:
                    return IDLE
                if first_short or last_short:
                    self.uncredited += 1
                self.early = False
                self.entries.popleft()
                if arg & BLOCK_FIRST:
                    self.in_partition = True
                    self.announced = False
                    self.next_seq = (self.current_seq + 1) & 0xFFFF
                if arg & BLOCK_LAST:
                    self._finish_partition()
                self.idle_left = self.rng.randint(0, self.gap) if self.rng else self.gap
                self.out = deque(words)
                return self.out.popleft()

            self.entries.popleft()
            if op == OP_RAW:
                self.out = deque(words)
                return self.out.popleft()
            if op == OP_CLOCK:
                self.clock_stop = arg - 1
                return None
            if op == OP_HOLD:
                self.hold = arg - 1
                return IDLE
            if op == OP_LOST:
                self.lost_partitions.append(self.current_seq)
                self.started += 1
                self.in_partition = False
                continue
            if op == OP_EARLY:
                self.early = True
                continue
            if op == OP_RESTART:
                self._reboot(arg)
                word = TRAINING[self.phase]
                self.phase = (self.phase + 1) % 8
                return word

    def _finish_partition(self):
        # The final block is queued for sending here, and a training request
        # that arrives while it goes out no longer abandons the partition.
        self.sent_partitions.append(self.current_seq)
        self.started += 1
        self.in_partition = False
