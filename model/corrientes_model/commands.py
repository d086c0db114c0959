# ======================================================================
# commands.py  Command receiver, sync, flush and board epochs
# ======================================================================

import bisect
from dataclasses import dataclass, field
import math

from . import formats
from .timing import (COMMAND_BIT_NS, COMMAND_IDLE_BITS, COMMAND_WORD_NS, FLUSH_CLEAR_NS,
                     FLUSH_FRAMES_AFTER_SYNC, FRAME_NS, SYNC_EFFECT_NS, to_time)

FRAME_MODULUS = 15 << 20


@dataclass
class Epoch:
    """One frame count, from the sync that loaded it to its end."""
    number: int
    payload: int
    start_bit: object
    effect: object
    flush_end: object
    end: object = math.inf
    core_phase: int = 0
    ended_by_load: bool = False

    @property
    def delta(self):
        """Board time minus stimulus time."""
        return FRAME_NS * self.payload - self.start_bit

    @property
    def first_normal_frame(self):
        return self.payload + FLUSH_FRAMES_AFTER_SYNC

    def board_time(self, time):
        return time + self.delta

    def stimulus_time(self, board):
        return board - self.delta

    def frame_at(self, time):
        return math.floor(self.board_time(time) / FRAME_NS)

    def active(self, time):
        return self.effect <= time < self.end

    def flushing(self, time):
        return self.effect <= time < min(self.flush_end, self.end)


@dataclass
class Accept:
    number: int
    start_bit: object
    decoded: object
    frame: int


@dataclass
class CommandLog:
    epochs: list = field(default_factory=list)
    accepts: list = field(default_factory=list)
    sync_matches: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    flushes: list = field(default_factory=list)
    words: list = field(default_factory=list)


def command_words(commands):
    """[(start bit in ref cycles, 32-bit word)] from the stimulus list."""
    words = []
    for entry in commands:
        time, kind, value = entry[0], entry[1], entry[2]
        time = to_time(time)
        if time % COMMAND_BIT_NS:
            raise ValueError(f"command at {time} ns is not on a ref cycle")
        if kind == "sync":
            word = formats.pack_command(formats.COMMAND_SYNC, int(value))
        elif kind == "accept":
            word = formats.pack_command(formats.COMMAND_ACCEPT, int(value))
        elif kind == "raw":
            word = int(value) & 0xFFFFFFFF
        else:
            raise ValueError(f"unknown command kind {kind!r}")
        words.append((int(time // COMMAND_BIT_NS), word))
    words.sort()
    return words


def command_bits(words):
    """Set of ref cycles whose command bit is 1."""
    ones = set()
    last_end = None
    for start, word in words:
        if last_end is not None and start < last_end:
            raise ValueError(f"command words overlap at {start * COMMAND_BIT_NS} ns")
        for bit in range(32):
            if (word >> (31 - bit)) & 1:
                ones.add(start + bit)
        last_end = start + 32
    return ones


class IntervalSet:
    def __init__(self, intervals):
        self.intervals = sorted(intervals)
        self.starts = [start for start, _ in self.intervals]

    def covering(self, time):
        position = bisect.bisect_right(self.starts, time) - 1
        if position >= 0 and time < self.intervals[position][1]:
            return self.intervals[position]
        return None

    def overlaps(self, start, end):
        for low, high in self.intervals:
            if low < end and high > start:
                return True
        return False

    def last_end_before(self, time):
        result = None
        for low, high in self.intervals:
            if high <= time:
                result = high
        return result

    def first_start_in(self, start, end):
        for low, high in self.intervals:
            if start <= low < end:
                return low
            if low <= start < high:
                return start
        return None


# ----------------------------------------------------------------------
# Bit stream receiver
# ----------------------------------------------------------------------

def receive_words(ones, core_reset):
    """Words as the receiver cuts them: [(start ref cycle, word)]."""
    received = []
    ready_at = COMMAND_IDLE_BITS
    next_free = 0
    resets = [(math.floor(low / COMMAND_BIT_NS), math.ceil(high / COMMAND_BIT_NS))
              for low, high in core_reset.intervals]
    for bit in sorted(ones):
        if bit < next_free:
            continue
        in_reset = False
        for low, high in resets:
            if low <= bit < high:
                in_reset = True
            if high <= bit:
                ready_at = max(ready_at, high + COMMAND_IDLE_BITS)
        if in_reset:
            continue
        if bit < ready_at:
            # alignment restarts its idle count at every 1 bit
            ready_at = bit + 1 + COMMAND_IDLE_BITS
            continue
        word = 0
        for offset in range(32):
            word = (word << 1) | (1 if bit + offset in ones else 0)
        next_free = bit + 32
        if any(low < bit + 32 and high > bit for low, high in resets):
            continue
        received.append((bit, word))
    return received


# ----------------------------------------------------------------------
# Sync, accept and epochs
# ----------------------------------------------------------------------

def decode_commands(words, core_reset, testbench_phase):
    log = CommandLog()
    current = None
    accept_number = 0
    for bit, word in receive_words(command_bits(words), core_reset):
        start = to_time(bit * COMMAND_BIT_NS)
        decoded = start + COMMAND_WORD_NS
        log.words.append((start, word))

        if current is not None:
            stop = core_reset.first_start_in(current.effect, decoded)
            if stop is not None:
                if stop < current.end:
                    current.end = stop
                    current.ended_by_load = False
                current = None

        fields = formats.unpack_command(word)
        if not fields["check_ok"] or fields["kind"] not in (formats.COMMAND_SYNC, formats.COMMAND_ACCEPT):
            log.errors.append(decoded)
            continue

        if fields["kind"] == formats.COMMAND_ACCEPT:
            log.accepts.append(Accept(number=accept_number, start_bit=start, decoded=decoded,
                                      frame=fields["payload"]))
            accept_number += 1
            continue

        payload = fields["payload"]
        core_phase = (testbench_phase + bit) % 2
        if current is not None and current.active(decoded):
            board = current.board_time(start)
            if board % FRAME_NS == 0 and (board // FRAME_NS) % FRAME_MODULUS == payload:
                log.sync_matches.append(decoded)
                current.core_phase = core_phase
                continue

        epoch = Epoch(number=len(log.epochs), payload=payload, start_bit=start,
                      effect=start + SYNC_EFFECT_NS,
                      flush_end=start + SYNC_EFFECT_NS + FLUSH_CLEAR_NS,
                      core_phase=core_phase)
        if current is not None and epoch.effect < current.end:
            current.end = epoch.effect
            current.ended_by_load = True
        stop = core_reset.first_start_in(decoded, math.inf)
        if stop is not None:
            epoch.end = stop
        log.epochs.append(epoch)
        log.flushes.append(decoded)
        current = epoch
    for epoch in log.epochs:
        stop = core_reset.first_start_in(epoch.effect, epoch.end)
        if stop is not None and stop < epoch.end:
            epoch.end = stop
            epoch.ended_by_load = False
    log.epochs = [epoch for epoch in log.epochs if epoch.end > epoch.effect]
    return log


def epoch_at(epochs, time):
    for epoch in reversed(epochs):
        if epoch.active(time):
            return epoch
    return None


def unsynchronized_intervals(epochs, end):
    intervals = []
    cursor = to_time(0)
    for epoch in epochs:
        if epoch.effect > cursor:
            intervals.append((cursor, epoch.effect))
        cursor = max(cursor, epoch.end)
    if cursor < end:
        intervals.append((cursor, end))
    return intervals


def flush_intervals(epochs):
    return [(epoch.effect, min(epoch.flush_end, epoch.end)) for epoch in epochs
            if min(epoch.flush_end, epoch.end) > epoch.effect]
