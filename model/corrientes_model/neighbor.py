# ======================================================================
# neighbor.py  Neighbor relay and receiver, superframe level
# ======================================================================

from dataclasses import dataclass, field
from fractions import Fraction
import math

from . import formats
from .formats import SUPERFRAME_BITS, TRAINING_PATTERN, TRAINING_PERIOD, is_training
from .timing import (CORE_NS, LANE_BIT_NS, NB_CODES_CYCLES, NB_LOAD_FLUSH_CYCLES, NB_SEARCH_MARGIN_NS, NB_SEARCH_SETTINGS,
                     NB_TIME_ARRIVAL_NS, NB_TX_LAG_NS,
                     NB_WINDOW_BITS, NB_WINDOW_EARLY_NS, REF_NS, SUPERFRAME_NS, core_edge_after_cycle,
                     LINK_CYCLE_NS, eligible_superframe, final_span, first_grid_superframe, halo_release_time,
                     nb_compose_cycle, nb_send_time, relocked_link_phase,
                     neighbor_hit_frame, neighbor_newest_frame, relay_deadline, reported_first_frame)

TRAINING_BITS = 56


def zero_bits(value, start, intervals):
    """Clear the bits of a superframe sent at start that fall in any interval."""
    for low, high in intervals:
        if high <= start or low >= start + SUPERFRAME_BITS * LANE_BIT_NS:
            continue
        for bit in range(SUPERFRAME_BITS):
            moment = start + bit * LANE_BIT_NS
            if low <= moment < high:
                value &= ~(1 << (SUPERFRAME_BITS - 1 - bit))
    return value


# ----------------------------------------------------------------------
# Relay (sender)
# ----------------------------------------------------------------------

@dataclass
class SentSuperframe:
    side: int
    superframe: int
    value: int
    sent: object
    codes: tuple
    hits: list


@dataclass
class RelayResult:
    side: int
    superframes: list = field(default_factory=list)
    normal_discards: list = field(default_factory=list)
    priority_discards: list = field(default_factory=list)
    codes: dict = field(default_factory=dict)


def frame_code(discards):
    if "priority" in discards:
        return 2
    if "normal" in discards:
        return 1
    return 0


def run_relay(side, board, epoch_map, end):
    """Compose every superframe that the board sends to one side during one epoch."""
    epoch = epoch_map.epoch
    result = RelayResult(side=side)
    # A core reset keeps the superframes composed before it, whenever they
    # leave, and their codes if they were written before it.
    reset = board.reset_end(epoch)
    reset_board = epoch.board_time(reset) if reset is not None else None
    stop = end if reset is not None else min(epoch.end, end)
    flush_cycle = None
    if epoch.ended_by_load:
        following = next(other for other in board.epochs if other is not epoch and other.effect == epoch.end)
        start_bit = epoch.board_time(following.start_bit)
        flush_cycle = math.floor((start_bit - REF_NS * epoch.core_phase) / CORE_NS) + NB_LOAD_FLUSH_CYCLES
    # The link clocks keep the phase that they took against the stimulus at
    # power-up or at the last relock, so a count whose board time is shifted
    # against it sees them at another phase.
    missing = sum(math.ceil(Fraction(high) / REF_NS) - math.ceil(Fraction(low) / REF_NS)
                  for low, high in board.reference_lost if high <= epoch.effect)
    link_phase = (relocked_link_phase(board.stimulus.core_phase, missing) + epoch.delta) % LINK_CYCLE_NS
    config = board.config.at(epoch.effect)
    first = math.ceil((epoch.board_time(epoch.effect) - NB_TX_LAG_NS - REF_NS * config.pin_offset)
                      / SUPERFRAME_NS)
    # Superframes before the sender takes up the grid of the count, after a
    # load or a link_right reset, are composed, so that the queues run as in
    # the relay, but not listed.
    listed = first_grid_superframe(epoch.frame_at(epoch.effect))
    regrids = [(low, math.ceil(epoch.board_time(high) / SUPERFRAME_NS))
               for low, high in board.resets["link_right"].intervals]
    resets = board.resets["link_right"].intervals
    hits = sorted(epoch_map.relay_hits[side], key=lambda hit: hit.slot)
    waiting = 0
    queues = {"priority": [], "normal": []}
    discarded = {}
    relay_late = set()

    def discard(hit, kind, moment):
        discarded.setdefault(hit.frame, set()).add(kind)
        (result.priority_discards if kind == "priority" else result.normal_discards).append(moment)

    superframe = first
    while True:
        config = board.config.at(epoch.stimulus_time(SUPERFRAME_NS * superframe))
        sent = epoch.stimulus_time(nb_send_time(superframe, config.pin_offset, epoch.core_phase, link_phase))
        if sent >= stop:
            break
        compose = nb_compose_cycle(superframe, config.pin_offset, epoch.core_phase)
        if reset_board is not None and core_edge_after_cycle(compose, epoch.core_phase) >= reset_board:
            break
        send_window = config.send_window

        # eligible hits, relay-late ones discarded on arrival
        while waiting < len(hits) and eligible_superframe(hits[waiting].slot) <= superframe:
            hit = hits[waiting]
            waiting += 1
            kind = "priority" if hit.energy >= config.relay_priority_min else "normal"
            if eligible_superframe(hit.slot) > relay_deadline(hit.frame, send_window):
                relay_late.add(hit.frame)
                discard(hit, kind, sent)
            else:
                queues[kind].append(hit)

        # deadline discards
        for kind, queue in queues.items():
            kept = []
            for hit in queue:
                if relay_deadline(hit.frame, send_window) < superframe:
                    discard(hit, kind, sent)
                else:
                    kept.append(hit)
            queues[kind] = kept

        # slot choice, priority first, oldest first
        room = 1 if is_training(superframe) else 3
        chosen = (queues["priority"] + queues["normal"])[:room]
        for hit in chosen:
            queues["priority" if hit in queues["priority"] else "normal"].remove(hit)
        if flush_cycle is not None and compose >= flush_cycle:
            chosen = []
        fields = [formats.pack_neighbor_hit(hit.row, hit.energy, hit.frame % 32, hit.raw_time)
                  for hit in chosen]
        if is_training(superframe):
            fields = [0, 0] + fields

        # codes of the five frames whose deadline is this superframe
        oldest = reported_first_frame(superframe, send_window)
        previous = range(reported_first_frame(superframe - 1, send_window), oldest)
        if any(not epoch_map.edge_status[side].get(frame, False) or frame in relay_late
               for frame in previous):
            codes = (3,) * 5
        else:
            codes = []
            for frame in range(oldest, oldest + 5):
                kinds = set(discarded.get(frame, set()))
                for kind, queue in queues.items():
                    if any(hit.frame == frame for hit in queue):
                        kinds.add(kind)
                codes.append(frame_code(kinds))
            codes = tuple(codes)
        if reset_board is not None and \
                core_edge_after_cycle(compose + NB_CODES_CYCLES, epoch.core_phase) >= reset_board:
            codes = (3,) * 5
        if flush_cycle is not None and compose + NB_CODES_CYCLES > flush_cycle:
            codes = (3,) * 5
        for position, code in enumerate(codes):
            result.codes[oldest + position] = code
        for frame in [frame for frame in discarded if frame < oldest - 5]:
            del discarded[frame]

        value = formats.pack_superframe(superframe, codes, fields)
        value = zero_bits(value, sent, resets)
        if superframe >= listed and not any(sent + SUPERFRAME_NS > low and superframe < regrid
                                            for low, regrid in regrids):
            result.superframes.append(SentSuperframe(side, superframe, value, sent, codes,
                                                     [(hit.frame, hit.row, hit.energy, hit.raw_time)
                                                      for hit in chosen]))
        superframe += 1
    return result


# ----------------------------------------------------------------------
# Incoming lane
# ----------------------------------------------------------------------

class IncomingLane:
    """Bits at the receiver's pins: superframe n of the sender, bit 95 first,
    starts in the first lane bit period from 160 n + NB_TX_LAG + 4 PIN_OFFSET
    on, plus the cable. Bits inside a down
    interval read 0, and a slip delays every later bit by whole bits."""

    def __init__(self, side, stimulus, board):
        # lane bit periods start at board time multiples of 5/3 ns
        pin_offset = stimulus.neighbor_pin_offset.get(side, board.digitizer_pin_offset)
        start = LANE_BIT_NS * math.ceil(REF_NS * pin_offset / LANE_BIT_NS)
        self.origin = NB_TX_LAG_NS + start + stimulus.neighbor_cable_ns.get(side, 0)
        self.explicit = stimulus.neighbor_in.get(side, {})
        self.synchronized_from = stimulus.first_sync_time
        self.down = sorted(stimulus.neighbor_down.get(side, []))
        self.slips = sorted(stimulus.neighbor_slip.get(side, []))
        self.values = {}

    def value(self, number):
        value = self.values.get(number)
        if value is None:
            if number in self.explicit:
                value = self.explicit[number]
            elif self.synchronized_from is not None and \
                    SUPERFRAME_NS * number + self.origin >= self.synchronized_from:
                value = formats.pack_superframe(number, (0,) * 5, [])
            else:
                value = 0
            self.values[number] = value
        return value

    def shift(self, time):
        return sum(bits for moment, bits in self.slips if moment <= time)

    def index_at(self, time):
        """Index of the bit that a receiver sampling at this instant sees."""
        return math.floor((time - self.origin) / LANE_BIT_NS + Fraction(1, 2)) - self.shift(time)

    def stream(self, first, count):
        """count bits from stream index first, most significant first, without down intervals."""
        if first < 0:
            return 0
        number = first // SUPERFRAME_BITS
        span = 0
        pieces = 0
        while pieces * SUPERFRAME_BITS < first - number * SUPERFRAME_BITS + count:
            span = (span << SUPERFRAME_BITS) | self.value(number + pieces)
            pieces += 1
        drop = pieces * SUPERFRAME_BITS - (first - number * SUPERFRAME_BITS) - count
        return (span >> drop) & ((1 << count) - 1)

    def read(self, start, count):
        """count bits sampled from start on the receiver's bit grid."""
        end = start + count * LANE_BIT_NS
        steady = not any(start < moment <= end for moment, _ in self.slips)
        clear = not any(low < end + LANE_BIT_NS and high > start - LANE_BIT_NS for low, high in self.down)
        if steady and clear:
            return self.stream(self.index_at(start), count)
        value = 0
        for position in range(count):
            moment = start + position * LANE_BIT_NS
            index = self.index_at(moment)
            bit = self.stream(index, 1)
            bit_start = self.origin + (index + self.shift(moment)) * LANE_BIT_NS
            if any(low <= bit_start < high for low, high in self.down):
                bit = 0
            value = (value << 1) | bit
        return value


def incoming_superframes(side, stimulus, board, end):
    """(arrival time, lane bits) of every superframe that reaches this side, for a bench
    that drives the lane at the pins."""
    lane = IncomingLane(side, stimulus, board)
    arrivals = []
    number = 0
    while lane.origin + SUPERFRAME_NS * number < end:
        arrival = lane.origin + SUPERFRAME_NS * number
        arrivals.append((arrival, zero_bits(lane.value(number), arrival, lane.down)))
        number += 1
    return arrivals


# ----------------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------------

@dataclass
class HaloHit:
    side: int
    frame: int
    row: int
    energy: int
    time: int
    arrived: object


@dataclass
class HaloStatus:
    side: int
    frame: int
    code: int
    arrived: object
    final: bool


@dataclass
class ReceiverResult:
    side: int
    hits: list = field(default_factory=list)
    statuses: list = field(default_factory=list)
    loss_times: list = field(default_factory=list)
    events: list = field(default_factory=list)
    locked_at_end: bool = False
    taken: dict = field(default_factory=dict)
    received: dict = field(default_factory=dict)
    offsets: list = field(default_factory=list)


def window_offsets(lane, window):
    """Offsets of the receiver window, opening at window, at which T is found."""
    total = NB_WINDOW_BITS - 1 + TRAINING_BITS
    bits = lane.read(window, total)
    mask = (1 << TRAINING_BITS) - 1
    return {offset for offset in range(NB_WINDOW_BITS)
            if (bits >> (total - offset - TRAINING_BITS)) & mask == TRAINING_PATTERN}


def rules_broken(fields, superframe, send_window, training):
    """Names of the receiver superframe rules that a taken superframe breaks."""
    broken = []
    newest = neighbor_newest_frame(superframe)
    empty_seen = False
    slots = fields.hit_fields[2:] if training else fields.hit_fields
    for value in slots:
        hit = formats.unpack_neighbor_hit(value)
        if hit["energy"] == 0:
            if value:
                broken.append("empty slot")
            empty_seen = True
            continue
        if empty_seen:
            broken.append("slot order")
        if (newest - hit["tag"]) % 32 > send_window - 2:
            broken.append("frame range")
    return broken


def longest_run(found):
    """Middle setting and offset of the longest run of settings that found T at one offset."""
    best = None
    for offset in sorted(set().union(*found)) if found else []:
        run = 0
        for setting, offsets in enumerate(found + [set()]):
            if offset in offsets:
                run += 1
                continue
            if run and (best is None or run > best[0] or (run == best[0] and setting - run < best[1])):
                best = (run, setting - run, offset)
            run = 0
    if best is None:
        return None
    length, first, offset = best
    return first + (length - 1) // 2, offset


def board_time_segments(board, end):
    """(epoch, first superframe, stop time, continued) of every span in which
    the link_right domain has board time of one count: from the grid
    superframe of a load, or from the first superframe after a link_right
    reset, to the next reset, load or core reset. A load while the board is
    synchronized leaves the time in the link domain, so the span of the new
    count continues that of the old one, whose windows then stop where the
    time of the new count arrives."""
    segments = []
    resets = board.resets["link_right"].intervals
    for epoch in board.epochs:
        stop = min(epoch.end, end)
        grid = SUPERFRAME_NS * first_grid_superframe(epoch.frame_at(epoch.effect))
        starts = [grid]
        starts += [SUPERFRAME_NS * math.ceil(epoch.board_time(high) / SUPERFRAME_NS)
                   for low, high in resets if epoch.effect < high < stop]
        for board_start in sorted(starts):
            begin = epoch.stimulus_time(board_start)
            if begin >= stop or any(low <= begin < high for low, high in resets):
                continue
            finish = min([stop] + [low for low, _ in resets if begin < low < stop])
            continued = False
            if board_start == grid and segments:
                previous, first, previous_stop, _ = segments[-1]
                if previous.ended_by_load and previous.end == epoch.effect and previous_stop == epoch.effect \
                        and not any(low < begin and high > epoch.effect for low, high in resets):
                    arrival = begin + NB_TIME_ARRIVAL_NS
                    segments[-1] = (previous, first, min(arrival, end), segments[-1][3])
                    continued = True
            segment = (epoch, board_start // SUPERFRAME_NS, finish, continued)
            if segment not in segments:
                segments.append(segment)
    return segments


def run_receiver(side, stimulus, board, geometry, end):
    result = ReceiverResult(side=side)
    lane = IncomingLane(side, stimulus, board)
    taken = result.taken
    history = []
    align = None
    locked = False
    search = None
    search_from = None

    def log(moment, kind, **details):
        entry = {"t_ns": float(moment), "event": kind}
        entry.update(details)
        result.events.append(entry)

    def training_offsets(window):
        return window_offsets(lane, window)

    resets = board.resets["link_right"].intervals
    segments = board_time_segments(board, end)
    previous_stop = None
    for position, (epoch, first, stop, continued) in enumerate(segments):
        begin = epoch.stimulus_time(SUPERFRAME_NS * first)
        handover = position + 1 < len(segments) and segments[position + 1][3]

        # A power-up or link_right reset drops the alignment, and a search
        # under way starts again once board time is back. A load while
        # synchronized keeps both, and the lock.
        if not continued:
            if previous_stop is None or any(high > previous_stop and low < begin for low, high in resets):
                align, search, search_from = None, None, True
                history.clear()
            elif search is not None:
                search, search_from = None, True
            if search_from is not None:
                search_from = epoch.stimulus_time(SUPERFRAME_NS * first + NB_SEARCH_MARGIN_NS)
            locked = False
        previous_stop = stop

        superframe = first
        while True:
            config = board.config.at(epoch.stimulus_time(SUPERFRAME_NS * superframe))
            expected = SUPERFRAME_NS * superframe + NB_TX_LAG_NS + REF_NS * config.pin_offset
            window = epoch.stimulus_time(expected - NB_WINDOW_EARLY_NS)
            if handover:
                # windows that open before the new count arrives keep the old one
                if window >= stop:
                    break
            elif window + (NB_WINDOW_BITS - 1 + SUPERFRAME_BITS) * LANE_BIT_NS > stop:
                break
            training = is_training(superframe)
            send_window = config.send_window
            fields = None

            if locked:
                value = lane.read(window + align * LANE_BIT_NS, SUPERFRAME_BITS)
                fields = formats.unpack_superframe(value, superframe)
                broken = rules_broken(fields, superframe, send_window, training)
                if fields.check_ok and fields.training_ok and not broken:
                    taken[superframe] = True
                else:
                    locked = False
                    fields = None
                    result.loss_times.append(window)
                    log(window, "loss", superframe=superframe, rules=broken)
            elif training:
                if search is not None:
                    search.append(training_offsets(window))
                    if len(search) == NB_SEARCH_SETTINGS:
                        chosen = longest_run(search)
                        search = [] if chosen is None else None
                        if chosen is None:
                            log(window, "search", superframe=superframe + TRAINING_PERIOD)
                        else:
                            align = chosen[1]
                            log(window, "aligned", superframe=superframe, setting=chosen[0], offset=align)
                elif align is not None:
                    value = lane.read(window + align * LANE_BIT_NS, SUPERFRAME_BITS)
                    candidate = formats.unpack_superframe(value, superframe)
                    if candidate.check_ok and candidate.training_ok and \
                            not rules_broken(candidate, superframe, send_window, True):
                        locked = True
                        fields = candidate
                        taken[superframe] = True
                        result.offsets.append(align)
                        log(window, "lock", superframe=superframe, offset=align)
                    else:
                        align = None
                        search = []
                        log(window, "search", superframe=superframe + TRAINING_PERIOD)
                elif search_from is not None and window >= search_from:
                    search_from = None
                    search = [training_offsets(window)]
                    log(window, "search", superframe=superframe)

            history.append(fields.codes if fields is not None else None)
            records(result, epoch, config, superframe, fields, geometry, side, history)
            superframe += 1

        # board time leaves the link domain
        if locked and stop < end and not handover:
            if any(low <= stop < high for low, high in resets):
                log(stop, "reset")
            else:
                result.loss_times.append(stop)
                log(stop, "loss", superframe=superframe, rules=["board time"])
            locked = False
    result.locked_at_end = locked
    return result


def records(result, epoch, config, superframe, fields, geometry, side, history):
    """Halo records of one superframe with their release times. history holds
    the codes of every superframe decided since the last link_right reset, in
    order, None where it was not taken, so that the final span runs on across
    a load that renumbers the superframes."""
    released = [epoch.stimulus_time(halo_release_time(superframe, slot, config.pin_offset, epoch.core_phase))
                for slot in range(13)]
    send_window = config.send_window
    if fields is not None:
        result.received[superframe] = fields.codes
        for position, value in enumerate(fields.hit_fields):
            hit = formats.unpack_neighbor_hit(value)
            if hit["energy"] == 0 or hit["row"] >= geometry.rows:
                continue
            result.hits.append(HaloHit(side, neighbor_hit_frame(superframe, hit["tag"]), hit["row"],
                                       hit["energy"], hit["time"], released[position]))

    # early codes of this superframe's frames, final codes of the previous one's
    oldest = reported_first_frame(superframe, send_window)
    for position in range(5):
        code = fields.codes[position] if fields is not None else 3
        result.statuses.append(HaloStatus(side, oldest + position, code, released[3 + position], False))
    low, high = final_span(superframe)
    span = history[low - high - 1:]
    complete = len(span) == high - low + 1 and all(entry is not None for entry in span)
    previous = history[-2] if len(history) > 1 else None
    older = reported_first_frame(superframe - 1, send_window)
    for position in range(5):
        if not complete or previous is None or fields is None or fields.codes[0] == 3:
            code = 3
        else:
            code = previous[position]
        result.statuses.append(HaloStatus(side, older + position, code, released[8 + position], True))
