# ======================================================================
# neighbor.py  Neighbor relay and receiver, superframe level
# ======================================================================

from dataclasses import dataclass, field
import math

from . import formats
from .timing import (LANE_BIT_NS, LINK_CYCLE_NS, NB_LOCK_RUN, NB_SEARCH_SUPERFRAMES, NB_TX_LAG_NS, REF_NS,
                     SUPERFRAME_NS, eligible_superframe, first_grid_superframe, halo_release_time,
                     halo_window_superframes, neighbor_hit_frame, relay_deadline, reported_first_frame)

SUPERFRAME_BITS = 96
SEARCH_NS = NB_SEARCH_SUPERFRAMES * SUPERFRAME_NS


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


def frame_code(valid, discards):
    if not valid:
        return 3
    if "priority" in discards:
        return 2
    if "normal" in discards:
        return 1
    return 0


def run_relay(side, board, epoch_map, end):
    """Compose every superframe that the board sends to one side during one epoch."""
    epoch = epoch_map.epoch
    result = RelayResult(side=side)
    stop = min(epoch.end, end)
    config = board.config.at(epoch.effect)
    first = math.ceil((epoch.board_time(epoch.effect) - NB_TX_LAG_NS - REF_NS * config.pin_offset)
                      / SUPERFRAME_NS)
    # Superframes before the sender takes up the grid of the count, after a
    # load or a link_right reset, are composed, so that the queues run as in
    # the relay, but not listed.
    listed = first_grid_superframe(epoch.frame_at(epoch.effect))
    regrids = [(low, math.ceil(epoch.board_time(high) / SUPERFRAME_NS))
               for low, high in board.resets["link_right"].intervals]
    hits = sorted(epoch_map.relay_hits[side], key=lambda hit: hit.slot)
    waiting = 0
    pending = []
    discarded = {}
    resets = board.resets["link_right"].intervals

    superframe = first
    while True:
        config = board.config.at(epoch.stimulus_time(SUPERFRAME_NS * superframe))
        sent = epoch.stimulus_time(SUPERFRAME_NS * superframe + NB_TX_LAG_NS + REF_NS * config.pin_offset)
        if sent >= stop:
            break
        send_window = config.send_window

        # eligible hits
        while waiting < len(hits) and eligible_superframe(hits[waiting].slot) <= superframe:
            pending.append(hits[waiting])
            waiting += 1

        # deadline discards
        kept = []
        for hit in pending:
            if relay_deadline(hit.frame, send_window) < superframe:
                priority = hit.energy >= config.relay_priority_min
                kind = "priority" if priority else "normal"
                discarded.setdefault(hit.frame, set()).add(kind)
                (result.priority_discards if priority else result.normal_discards).append(sent)
            else:
                kept.append(hit)
        pending = kept

        # slot choice
        priority = [hit for hit in pending if hit.energy >= config.relay_priority_min]
        normal = [hit for hit in pending if hit.energy < config.relay_priority_min]
        chosen = (priority + normal)[:3]
        for hit in chosen:
            pending.remove(hit)
        fields = [formats.pack_neighbor_hit(hit.row, hit.energy, hit.frame % 32, hit.raw_time)
                  for hit in chosen]

        # status of the five frames whose deadline has just passed
        oldest = reported_first_frame(superframe, send_window)
        codes = tuple(frame_code(epoch_map.edge_status[side].get(frame, False), discarded.get(frame, set()))
                      for frame in range(oldest, oldest + 5))
        for frame in [frame for frame in discarded if frame < oldest]:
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


@dataclass
class ReceiverResult:
    side: int
    hits: list = field(default_factory=list)
    statuses: list = field(default_factory=list)
    loss_times: list = field(default_factory=list)
    events: list = field(default_factory=list)
    locked_at_end: bool = False
    good: dict = field(default_factory=dict)


RESET, SEARCH, COUNT, LOCKED, WAIT = range(5)


def incoming_superframes(side, stimulus, board, end):
    """(arrival time, value) of every superframe that reaches this side."""
    pin_offset = stimulus.neighbor_pin_offset.get(side, board.digitizer_pin_offset)
    cable = stimulus.neighbor_cable_ns.get(side, 0)
    explicit = stimulus.neighbor_in.get(side, {})
    synchronized_from = stimulus.first_sync_time
    down = stimulus.neighbor_down.get(side, [])
    arrivals = []
    number = 0
    while True:
        sent = SUPERFRAME_NS * number + NB_TX_LAG_NS + REF_NS * pin_offset
        arrival = sent + cable
        if arrival >= end:
            break
        if number in explicit:
            value = explicit[number]
        elif synchronized_from is not None and sent >= synchronized_from:
            value = formats.pack_superframe(number, (0,) * 5, [])
        else:
            value = formats.pack_superframe(0, (3,) * 5, [])
        value = zero_bits(value, arrival, down)
        arrivals.append((arrival, value))
        number += 1
    return arrivals


def reset_release(intervals, moment):
    """End of the last reset interval that ended at or before moment, 0 at power-up."""
    return max((high for _, high in intervals if high <= moment), default=0)


def run_receiver(side, stimulus, board, geometry, end):
    result = ReceiverResult(side=side)
    arrivals = incoming_superframes(side, stimulus, board, end)
    states = board.states_at([arrival for arrival, _ in arrivals])
    resets = board.reset_mask("link_right", [arrival for arrival, _ in arrivals],
                              SUPERFRAME_BITS * LANE_BIT_NS)
    reset_intervals = board.resets["link_right"].intervals
    state = SEARCH
    search_end = SEARCH_NS
    run = 0
    good = result.good

    def log(index, kind, **details):
        entry = {"t_ns": float(arrivals[index][0]), "event": kind}
        entry.update(details)
        result.events.append(entry)

    # A search runs from the end of a reset, or from one link cycle after
    # the end of a failing superframe, and the first superframe tried is the
    # first that ends SEARCH_NS or more after that point.
    for index, (arrival, value) in enumerate(arrivals):
        received = arrival + SUPERFRAME_BITS * LANE_BIT_NS
        if resets[index]:
            if state == LOCKED:
                log(index, "reset")
            state = RESET
            continue
        if state == RESET:
            state, search_end = SEARCH, reset_release(reset_intervals, arrival) + SEARCH_NS

        epoch, config = states[index]
        number = None
        check_ok = False
        if epoch is not None:
            digitizer_time = epoch.board_time(arrival) - REF_NS * config.pin_offset
            number = math.floor((digitizer_time - NB_TX_LAG_NS + 40) / SUPERFRAME_NS)
            check_ok = formats.superframe_check_ok(number, value)

        if state == SEARCH:
            if received < search_end:
                continue
            state, run = COUNT, 0
        if state == WAIT:
            if check_ok:
                state, run = COUNT, 0
            else:
                state, search_end = SEARCH, received + LINK_CYCLE_NS + SEARCH_NS
                continue
        if state == COUNT:
            if not check_ok:
                state, search_end = SEARCH, received + LINK_CYCLE_NS + SEARCH_NS
                continue
            run += 1
            if run < NB_LOCK_RUN:
                continue
            state = LOCKED
            log(index, "lock", superframe=number)
        elif state == LOCKED and not check_ok:
            state = WAIT
            result.loss_times.append(arrival)
            log(index, "loss", superframe=number)
            continue

        # locked with a good check, records released at fixed core cycles,
        # status in slots 0 to 4 and hit slot k in slot 5 + k
        good[number] = True
        released = [epoch.stimulus_time(halo_release_time(number, slot, config.pin_offset, epoch.core_phase))
                    for slot in range(8)]
        fields = formats.unpack_superframe(value)
        for position, field_value in enumerate(fields.hit_fields):
            hit = formats.unpack_neighbor_hit(field_value)
            if hit["energy"] == 0 or hit["row"] >= geometry.rows:
                continue
            result.hits.append(HaloHit(side, neighbor_hit_frame(number, hit["tag"]), hit["row"],
                                       hit["energy"], hit["time"], released[5 + position]))
        send_window = config.send_window
        oldest = reported_first_frame(number, send_window)
        for position, code in enumerate(fields.codes):
            frame = oldest + position
            first, last = halo_window_superframes(frame, send_window)
            if not all(good.get(superframe, False) for superframe in range(first, last + 1)):
                code = 3
            result.statuses.append(HaloStatus(side, frame, code, released[position]))
    result.locked_at_end = state == LOCKED
    return result
