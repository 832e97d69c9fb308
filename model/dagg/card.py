"""Word-level model of one card lane, for running a Sender in a closed loop.

The lane keeps the accounting of epochs, credits, expected numbers and drop
reasons, and models the merge only as a delay of one core clock per record
plus a fixed priming time. Its reports come out in the order that the card
queues them.
"""

from collections import deque
import random

from . import link
from .datagram import (REASON_CLOCK, REASON_CRC, REASON_FRAMING, REASON_INDEX_GAP,
                       REASON_NO_CREDIT, REASON_NO_HEADER, REASON_OVERSIZE, STATUS_GOOD)
from .records import MAX_RECORDS, aggregate
from .status import StatusReceiver, status_word

# A sender leaves training only after it has seen the request in two status
# words (167 word times), so the lock must never come sooner than that.
TRAINING_WORDS_TO_LOCK = 512
CLOCK_LOSS_WORDS = 16
MERGE_OVERHEAD_CLOCKS = 150


_ROTATIONS = {tuple(link.TRAINING[i:] + link.TRAINING[:i]) for i in range(8)}


def _ahead(seq, expected):
    distance = (seq - expected) & 0xFFFF
    return 0 < distance < 0x8000


class LaneModel:

    def __init__(self, seed=0):
        self.rng = random.Random(seed)
        self.reports = [("lane_restarted", {})]
        self.state = link.STATE_TRAINING
        self.epoch = self.rng.randrange(64)
        self.credits = 0
        self.expected = None
        self.banks = ["free", "free"]
        self.merge_queue = deque()
        self.merging = None
        self.merge_left = 0
        self.time = 0

        self.training_run = 0
        self.training_history = deque(maxlen=9)
        self.clock_missing = 0
        self.clock_lost = False

        self.session_started = False
        self.block = None
        self.partition = None
        self.absorbing = None
        self.started = 0

        self.status_bits = deque()
        self.status_rd = -1
        self.status_phase = 0
        self.counters = {"crc_errors": 0, "framing_losses": 0, "trainings": 0, "clock_losses": 0}

    # status pair, three bits every five word times (75 of 125 MHz)

    def status(self):
        return link.Status(self.state, self.epoch, self.credits & 0xFF)

    def status_step(self):
        self.status_phase = (self.status_phase + 1) % 5
        count = 1 if self.status_phase in (1, 3, 4) else 0
        bits = []
        for _ in range(count):
            if not self.status_bits:
                word, self.status_rd = status_word(*self.status(), self.status_rd)
                self.status_bits.extend(word)
            bits.append(self.status_bits.popleft())
        return bits

    # one word time

    def step(self, word):
        self.time += 1
        self._merge_step()

        if word is None:
            self.clock_missing += 1
            if self.clock_missing == CLOCK_LOSS_WORDS:
                self.clock_lost = True
                self.counters["clock_losses"] += 1
                self._drop_in_progress(REASON_CLOCK)
                self._request_training()
            return
        self.clock_missing = 0
        self.clock_lost = False

        if self.state == link.STATE_TRAINING:
            self._train(word)
            return
        self._frame(word)

    def _train(self, word):
        # Lock once 512 words in a row repeat one rotation of the training period.
        self.training_history.append(word)
        window = tuple(self.training_history)[-8:]
        if len(self.training_history) >= 9 and word == self.training_history[-9] and window in _ROTATIONS:
            self.training_run += 1
        else:
            self.training_run = 0
        if self.training_run >= TRAINING_WORDS_TO_LOCK:
            self._start_epoch()

    def _start_epoch(self):
        self.counters["trainings"] += 1
        self.epoch = (self.epoch + 1) % 64
        self.state = link.STATE_ACTIVE
        self.credits = self.banks.count("free")
        self.started = 0
        self.session_started = False
        self.block = None
        self.training_run = 0
        self.training_history.clear()

    def _request_training(self):
        if self.state == link.STATE_TRAINING:
            return
        self.state = link.STATE_TRAINING
        self.block = None
        self.absorbing = None
        self.training_run = 0
        self.training_history.clear()

    # framing

    def _frame(self, word):
        if self.block is None:
            if word == link.SYNC:
                self.block = []
            elif word != link.IDLE and self.session_started:
                self.counters["framing_losses"] += 1
                self._drop_in_progress(REASON_FRAMING)
                self._request_training()
            return

        self.block.append(word)
        head = self.block[0]
        count = 0 if head >> 15 & 1 else head & 0x7F
        if count > link.RECORDS_PER_BLOCK:
            count = 0
        if len(self.block) < 2 * count + 2:
            return
        block, self.block = self.block, None
        self.session_started = True
        if link.crc32_mpeg2(block[:-1]) != block[-1]:
            self._bad_block()
        else:
            self._good_block(link.parse_header(block[0]), block[1:-1])

    def _bad_block(self):
        self.counters["crc_errors"] += 1
        if self.partition is not None:
            self._drop_in_progress(REASON_CRC)
        elif self.absorbing is None:
            self._request_training()

    def _good_block(self, header, words):
        seq = header["seq"]
        if header["hello"]:
            # The first hello after a core reset only sets the expected number.
            if self.expected is not None and header["restart"]:
                self._report("restart", last_accounted=(self.expected - 1) & 0xFFFF, new_next=seq)
            elif self.expected is not None and _ahead(seq, self.expected):
                self._report("drop", first=self.expected, last=(seq - 1) & 0xFFFF, reason=REASON_NO_HEADER)
            self.expected = seq
            return

        records = [(words[i], words[i + 1] - (1 << 32) if words[i + 1] >> 31 else words[i + 1])
                   for i in range(0, len(words), 2)]

        if header["first"]:
            # The credit that the earlier partition's drop releases comes a
            # clock after this header at the earliest, so the check takes
            # the count from before the drop.
            credits = self.credits
            if self.partition is not None:
                self._drop_in_progress(REASON_INDEX_GAP)
            self.absorbing = None
            if self.expected is not None and _ahead(seq, self.expected):
                self._report("drop", first=self.expected, last=(seq - 1) & 0xFFFF, reason=REASON_NO_HEADER)
            self.expected = (seq + 1) & 0xFFFF
            if not link.credit_at_least(credits, self.started + 1):
                self._report("drop", first=seq, last=seq, reason=REASON_NO_CREDIT)
                self._request_training()
                return
            self.banks[self.banks.index("free")] = "filling"
            self.started += 1
            self.partition = {"seq": seq, "next_index": 0, "records": []}

        if self.absorbing is not None:
            if seq == self.absorbing and header["last"]:
                self.absorbing = None
            return
        part = self.partition
        if part is None:
            self._request_training()
            return
        if seq != part["seq"]:
            return
        if header["index"] != part["next_index"] & 0x3F:
            self._drop_in_progress(REASON_INDEX_GAP, header["last"])
            return
        part["next_index"] += 1
        part["records"].extend(records)
        if len(part["records"]) > MAX_RECORDS:
            self._drop_in_progress(REASON_OVERSIZE, header["last"])
            return
        if header["last"]:
            if not link.credit_at_least(self.credits, self.started + 1):
                self._drop_in_progress(REASON_NO_CREDIT)
                self._request_training()
                return
            bank = self.banks.index("filling")
            self.banks[bank] = "full"
            self.merge_queue.append((bank, part))
            self.partition = None

    def _drop_in_progress(self, reason, was_last=False):
        part = self.partition
        if part is None:
            return
        self._report("drop", first=part["seq"], last=part["seq"], reason=reason)
        self.banks[self.banks.index("filling")] = "free"
        self.credits += 1
        self.partition = None
        self.absorbing = None if was_last else part["seq"]

    # merge, one record per core clock

    def _merge_step(self):
        if self.merging is None:
            if not self.merge_queue:
                return
            bank, part = self.merge_queue.popleft()
            self.banks[bank] = "merging"
            self.merging = (bank, part)
            clocks = len(part["records"]) + MERGE_OVERHEAD_CLOCKS
            self.merge_left = (clocks * 5 + 2) // 3
            return
        self.merge_left -= 1
        if self.merge_left > 0:
            return
        bank, part = self.merging
        self.merging = None
        self._report("results", seq=part["seq"], results=aggregate(part["records"]),
                     status=STATUS_GOOD, total_records=len(part["records"]))
        self.banks[bank] = "free"
        self.credits += 1

    def _report(self, kind, **fields):
        self.reports.append((kind, fields))


def closed_loop(partitions, max_words=None, seed=0, sender_options=None):
    """Run a Sender against a LaneModel through the status pair until the
    sender has nothing left and the lane is idle. Returns (reports, lane, sender).
    """
    sender = link.Sender(partitions, **(sender_options or {}))
    lane = LaneModel(seed)
    receiver = StatusReceiver()
    total = sum(len(p[1]) if not hasattr(p, "size") else p.size for p in partitions)
    if max_words is None:
        max_words = 20000 + 10 * total + 5000 * len(partitions)
    quiet = 0
    for _ in range(max_words):
        accepted = None
        for bit in lane.status_step():
            value = receiver.feed(bit)
            if value is not None:
                accepted = value
        lane.step(sender.step(accepted))
        busy = (sender.entries or sender.pending or sender.out or sender.mode != "active"
                or lane.merging or lane.merge_queue or lane.partition or lane.block)
        quiet = 0 if busy else quiet + 1
        if quiet > 2000:
            break
    else:
        raise TimeoutError(f"closed loop still busy after {max_words} word times")
    return lane.reports, lane, sender
