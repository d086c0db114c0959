# ======================================================================
# digitizer.py  Digitizer lanes and link receivers, bit level
# ======================================================================

from dataclasses import dataclass, field
import math

import numpy as np

from . import formats
from .timing import (DIG_CROSSING_NS, DIG_RECORD_NS, DIG_SEARCH_MARGIN_NS, DIG_TIME_CROSSING_NS, FRAME_NS,
                     HEADER_PERIOD_NS, LANE_BIT_NS, NB_GRID_FRAMES, REF_NS, SEARCH_PERIODS, SLOT_NS,
                     SLOTS_PER_HEADER, SUPERFRAME_NS, SYNC_EFFECT_NS, first_bit_at_or_after,
                     frame_checked_at, hit_frame, hit_on_time, slot_check, slot_open)

PERIOD_TOLERANCE_NS = 20


@dataclass
class HitRecord:
    link: int
    frame: int
    index: int
    energy: int
    time: int
    slot: int
    arrived: object


@dataclass
class StatusRecord:
    link: int
    frame: int
    valid: bool
    late: bool
    arrived: object


@dataclass
class LinkResult:
    link: int
    hits: list = field(default_factory=list)
    statuses: list = field(default_factory=list)
    late_times: list = field(default_factory=list)
    loss_times: list = field(default_factory=list)
    lock_times: list = field(default_factory=list)
    events: list = field(default_factory=list)
    locked_at_end: bool = False


# ----------------------------------------------------------------------
# Transmitted words and lane bit streams
# ----------------------------------------------------------------------

def transmitted_words(link, slot_count, explicit):
    words = np.full(slot_count, formats.idle_word(link), dtype=np.uint32)
    for slot in range(0, slot_count, SLOTS_PER_HEADER):
        words[slot] = formats.header_word(link, (slot // SLOTS_PER_HEADER) & 0xFF)
    for slot, word in explicit.items():
        if 0 <= slot < slot_count:
            words[slot] = word
    return words


def lane_bits(words, lane):
    halves = ((words >> 16) if lane == 1 else (words & 0xFFFF)).astype(">u2")
    return np.unpackbits(halves.view(np.uint8))


class Lane:
    """Received bits of one lane and the slip count that produced them."""

    def __init__(self, transmitted, events, pin_offset):
        count = len(transmitted)
        self.slip = np.zeros(count, dtype=np.int64)
        received = transmitted
        slips = [event for event in events if event[0] == "slip"]
        if slips:
            for _, start_time, argument in sorted(slips, key=lambda item: item[1]):
                start = max(0, first_bit_at_or_after(start_time, pin_offset))
                if start < count:
                    self.slip[start:] += int(argument)
            source = np.arange(count, dtype=np.int64) - self.slip
            inside = (source >= 0) & (source < count)
            received = np.zeros(count, dtype=np.uint8)
            received[inside] = transmitted[source[inside]]
        levels = [event for event in events if event[0] in ("stuck", "down")]
        if levels:
            received = received.copy()
            for kind, start_time, argument in sorted(levels, key=lambda item: item[1]):
                if kind == "stuck":
                    value, end_time = int(argument[0]), argument[1]
                else:
                    value, end_time = 0, argument
                start = max(0, first_bit_at_or_after(start_time, pin_offset))
                end = max(0, first_bit_at_or_after(end_time, pin_offset))
                received[start:min(end, count)] = 1 if value else 0
        self.received = received
        self.cache = {}

    def offset_at(self, bit):
        if 0 <= bit < len(self.slip):
            return int(self.slip[bit])
        return 0

    def words(self, alignment):
        """16-bit lane words of every slot cut at this alignment."""
        cached = self.cache.get(alignment)
        if cached is not None:
            return cached
        count = len(self.received) // 16
        pad = abs(alignment) + 16
        padded = np.concatenate([np.zeros(pad, np.uint8), self.received, np.zeros(pad, np.uint8)])
        segment = padded[pad + alignment: pad + alignment + 16 * count].reshape(count, 16)
        packed = np.packbits(segment, axis=1)
        values = ((packed[:, 0].astype(np.uint32) << 8) | packed[:, 1]).tolist()
        self.cache[alignment] = values
        return values


# ----------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------

RESET, PENDING, SEARCH, LOCKED, WAIT = range(5)

# A header that fails only these checks after a loss keeps the alignment.
KEEP_ALIGNMENT = ("unsynchronized", "period count")


def continuous(old, new):
    """A load that moves the count by a multiple of 5 x 2^19 frames leaves the
    19-bit superframe number of the link domain running on unchanged."""
    if old is None or new is None:
        return False
    return (new.delta - old.delta) % (FRAME_NS * 5 * 2 ** 19) == 0


class LinkReceiver:
    def __init__(self, link, lanes, board, slot_states, reset_slots, pin_offset):
        self.link = link
        self.lanes = lanes
        self.board = board
        self.states = slot_states
        self.reset_slots = reset_slots
        self.pin_offset = pin_offset
        self.idle = formats.idle_word(link)
        self.result = LinkResult(link=link)
        self.alignment = [0, 0]
        self.state = PENDING
        self.search_start = None
        self.search_epoch = None
        self.offset = 0
        self.lock_slot = None
        self.late_frames = set()

    def slot_start(self, slot):
        return SLOT_NS * slot + REF_NS * self.pin_offset

    def word(self, slot):
        lane0 = self.lanes[0].words(self.alignment[0])
        lane1 = self.lanes[1].words(self.alignment[1])
        return (lane1[slot] << 16) | lane0[slot]

    def log(self, slot, kind, **details):
        entry = {"slot": slot, "t_ns": float(self.slot_start(slot)), "event": kind}
        entry.update(details)
        self.result.events.append(entry)

    # header checks
    def header_period(self, slot, header):
        epoch, config = self.states[slot]
        if not header.pattern_ok:
            return None, "pattern"
        if not header.crc_ok:
            return None, "crc"
        if header.link != self.link:
            return None, "link number"
        if epoch is None:
            return None, "unsynchronized"
        # the later lane is timed
        first_bit = 16 * slot + max(self.alignment)
        arrival = epoch.board_time(LANE_BIT_NS * first_bit + REF_NS * self.pin_offset)
        expected = (arrival - REF_NS * config.pin_offset) / HEADER_PERIOD_NS
        period = round(expected)
        error = arrival - REF_NS * config.pin_offset - HEADER_PERIOD_NS * period
        if period % 256 != header.period or abs(error) > PERIOD_TOLERANCE_NS:
            return None, "period count"
        return period, None

    def try_lock(self, slot):
        header = formats.unpack_header_word(self.word(slot))
        period, reason = self.header_period(slot, header)
        if period is None:
            return reason
        self.state = LOCKED
        self.offset = SLOTS_PER_HEADER * period - slot
        self.lock_slot = SLOTS_PER_HEADER * period
        self.late_frames = set()
        self.result.lock_times.append(self.slot_start(slot))
        self.log(slot, "lock", board_slot=self.lock_slot, alignment=list(self.alignment))
        return None

    def lose(self, slot, reason):
        self.state = WAIT
        self.result.loss_times.append(self.slot_start(slot))
        self.log(slot, "loss", reason=reason)

    def crossed(self, slot):
        """False if a link_left reset starts before the slot's record enters the crossing FIFO."""
        end = self.slot_start(slot + 1)
        written = end + DIG_CROSSING_NS
        return not any(end <= low <= written for low, _ in self.board.resets["link_left"].intervals)

    def start_search(self, slot):
        self.state = SEARCH
        self.search_start = slot
        self.search_epoch = self.states[slot][0]

    def time_superframe(self, epoch, slot):
        """Board superframe at whose start board time last reached the receiver."""
        effect_frame = epoch.payload + SYNC_EFFECT_NS // FRAME_NS
        superframe = -(-(effect_frame + NB_GRID_FRAMES) // 5)
        ends = [high for _, high in self.board.resets["link_left"].intervals
                if high != math.inf and high <= self.slot_start(slot)]
        if ends:
            after_reset = math.ceil((epoch.board_time(max(ends)) - DIG_TIME_CROSSING_NS) / SUPERFRAME_NS)
            superframe = max(superframe, after_reset)
        return superframe

    def search_may_start(self, slot):
        """A search needs board time, and its first header must begin no
        earlier than DIG_SEARCH_MARGIN_NS before the superframe that brought it."""
        epoch, _ = self.states[slot]
        if epoch is None:
            return False
        header = epoch.board_time(self.slot_start(slot))
        return header + DIG_SEARCH_MARGIN_NS >= SUPERFRAME_NS * self.time_superframe(epoch, slot)

    # slot by slot
    def run(self, slot_count):
        for slot in range(slot_count):
            if self.reset_slots[slot]:
                if self.state == LOCKED:
                    self.log(slot, "reset")
                self.state = RESET
                continue
            if self.state == RESET:
                self.state = PENDING
            # a search begun under another count, or none, starts again
            if self.state == SEARCH and self.states[slot][0] is not self.search_epoch:
                if continuous(self.search_epoch, self.states[slot][0]):
                    self.search_epoch = self.states[slot][0]
                else:
                    self.state = PENDING
            if self.state == PENDING:
                if slot % SLOTS_PER_HEADER == 0 and self.search_may_start(slot):
                    self.start_search(slot)
                continue
            if self.state == SEARCH:
                self.search_step(slot)
                continue
            # a locked link is lost in its first slot without board time
            if self.state == LOCKED and self.states[slot][0] is None:
                self.lose(slot, "board time")
                continue
            if self.state == WAIT:
                if slot % SLOTS_PER_HEADER == 0:
                    reason = self.try_lock(slot)
                    if reason is not None and reason not in KEEP_ALIGNMENT:
                        self.start_search(slot)
                continue
            self.locked_step(slot)
        self.result.locked_at_end = self.state == LOCKED
        return self.result

    def search_step(self, slot):
        elapsed = slot - self.search_start
        if elapsed == SLOTS_PER_HEADER * (SEARCH_PERIODS - 1):
            self.alignment = [lane.offset_at(16 * slot) for lane in self.lanes]
        elif elapsed == SLOTS_PER_HEADER * SEARCH_PERIODS:
            reason = self.try_lock(slot)
            if reason is not None:
                self.log(slot, "search failed", reason=reason)
                self.start_search(slot)

    def locked_step(self, slot):
        board_slot = slot + self.offset
        epoch, config = self.states[slot]
        send_window = config.send_window
        if slot % SLOTS_PER_HEADER == 0:
            header = formats.unpack_header_word(self.word(slot))
            period, reason = self.header_period(slot, header)
            if period is None:
                self.lose(slot, "header " + reason)
                return
            self.offset = SLOTS_PER_HEADER * period - slot
            board_slot = slot + self.offset
        else:
            word = self.word(slot)
            fields = formats.unpack_hit_word(word, self.link)
            if not fields.lane_parity_ok:
                self.lose(slot, "parity")
                return
            if not fields.key_ok:
                self.lose(slot, "link key")
                return
            if fields.energy == 0:
                if word != self.idle:
                    self.lose(slot, "broken idle")
                    return
            else:
                self.hit(slot, board_slot, fields, send_window)

        frame = frame_checked_at(board_slot, send_window)
        if frame is not None and self.crossed(slot):
            self.result.statuses.append(StatusRecord(
                link=self.link, frame=frame,
                valid=self.lock_slot < slot_open(frame),
                late=frame in self.late_frames,
                arrived=self.slot_start(slot + 1) + DIG_RECORD_NS))
        if frame is not None:
            self.late_frames.discard(frame)
            if len(self.late_frames) > 64:
                self.late_frames = {value for value in self.late_frames if value > frame}

    def hit(self, slot, board_slot, fields, send_window):
        frame = hit_frame(board_slot, fields.tag)
        if hit_on_time(board_slot, frame, send_window):
            if not self.crossed(slot):
                return
            self.result.hits.append(HitRecord(
                link=self.link, frame=frame, index=fields.index, energy=fields.energy,
                time=fields.time, slot=board_slot,
                arrived=self.slot_start(slot + 1) + DIG_RECORD_NS))
            return
        self.result.late_times.append(self.slot_start(slot))
        if board_slot <= slot_check(frame, send_window):
            self.late_frames.add(frame)


def run_link(link, explicit_words, lane_events, board, slot_count):
    """Receive one digitizer link over slot_count slots."""
    pin_offset = board.digitizer_pin_offset
    words = transmitted_words(link, slot_count + 2, explicit_words)
    lanes = [Lane(lane_bits(words, lane), lane_events.get(lane, []), pin_offset) for lane in (0, 1)]
    starts = [SLOT_NS * slot + REF_NS * pin_offset for slot in range(slot_count)]
    states = board.states_at(starts)
    resets = board.reset_mask("link_left", starts, SLOT_NS)
    receiver = LinkReceiver(link, lanes, board, states, resets, pin_offset)
    return receiver.run(slot_count)
