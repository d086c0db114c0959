# ======================================================================
# readout.py  Readout events, buffer and its high-water busy
# ======================================================================

from dataclasses import dataclass, field

from . import formats
from .timing import (ETHERNET_NS_PER_BYTE, ETHERNET_OVERHEAD_BYTES, FRAME_NS, HISTORY_FRAMES,
                     READOUT_BUFFER_WORDS)

FRAME_MODULUS = 15 << 20
HISTORY_NS = HISTORY_FRAMES * FRAME_NS


@dataclass
class Event:
    number: int
    accept: object
    assembled: object
    payload: bytes
    words: int
    sent: object = None
    done: object = None
    cuts: int = 0


@dataclass
class ReadoutResult:
    events: list = field(default_factory=list)
    dropped_times: list = field(default_factory=list)
    buffer: list = field(default_factory=list)
    high_intervals: list = field(default_factory=list)
    log: list = field(default_factory=list)


def nearest_frame(current, payload):
    return current + ((payload - current + FRAME_MODULUS // 2) % FRAME_MODULUS) - FRAME_MODULUS // 2


def occupancy(buffer, moment):
    return sum(words for enter, leave, words in buffer if enter <= moment < leave)


def event_contents(accept, epoch, frames, config, geometry, epoch_map, assembled):
    """Clusters of frames A - READOUT_FRAMES to A + READOUT_FRAMES and the tower map."""
    span = config.readout_frames
    accepted = nearest_frame(epoch.frame_at(accept.decoded), accept.frame) if epoch else None
    missing = False
    clusters = []
    present = set()
    if accepted is None:
        missing = True
    else:
        for frame in range(accepted - span, accepted + span + 1):
            result = frames.get(frame)
            if (result is None or result.kind != "normal" or result.release + FRAME_NS > assembled
                    or result.release < assembled - HISTORY_NS):
                missing = True
                continue
            present.add(frame)
            for cluster in sorted(result.clusters, key=lambda item: item.position):
                clusters.append(formats.pack_event_cluster(frame - accepted, cluster.position, cluster.total,
                                                           cluster.mean, cluster.pattern, cluster.flags,
                                                           cluster.count))
    hits = []
    tower_map = accept.number % max(1, config.tower_map_prescale) == 0
    if tower_map and accepted in present:
        for (row, column), hit in sorted(epoch_map.frame_hits(accepted).items(),
                                         key=lambda item: geometry.position(*item[0])):
            if geometry.is_core(row, column):
                hits.append(formats.pack_event_hit(geometry.position(row, column), hit.energy, hit.raw_time))
    return accepted, missing, tower_map, clusters, hits


def run_readout(board, geometry, accepts, frames_by_epoch, maps_by_epoch, busy_without_readout, end):
    result = ReadoutResult()
    mac_free = 0
    last_assembled = 0
    control = board.resets["control"]
    rgmii = board.resets["rgmii_tx"]

    for accept in accepts:
        moment = accept.decoded
        config = board.config.at(moment)
        if control.covering(moment):
            result.dropped_times.append(moment)
            result.log.append({"accept": accept.number, "dropped": "control reset"})
            continue

        epoch = board.epoch_at(moment)
        frames = frames_by_epoch.get(epoch.number, {}) if epoch else {}
        epoch_map = maps_by_epoch.get(epoch.number) if epoch else None

        assembled = moment
        if epoch is not None:
            accepted = nearest_frame(epoch.frame_at(moment), accept.frame)
            newest = frames.get(accepted + config.readout_frames)
            if newest is not None:
                ready = newest.release + FRAME_NS
            else:
                ready = epoch.end
            assembled = max(moment, min(ready, epoch.end, moment + HISTORY_NS))
        assembled = max(assembled, last_assembled)
        last_assembled = assembled
        if assembled >= end:
            result.log.append({"accept": accept.number, "pending": True})
            continue
        if control.covering(assembled):
            result.dropped_times.append(assembled)
            result.log.append({"accept": accept.number, "dropped": "control reset"})
            continue

        busy = busy_without_readout(moment) or occupancy(result.buffer, moment) > 64 * config.readout_high
        accepted, missing, tower_map, clusters, hits = event_contents(
            accept, epoch, frames, config, geometry, epoch_map, assembled)
        flags = ((formats.EVENT_FLAG_TOWER_MAP if tower_map else 0)
                 | (formats.EVENT_FLAG_FRAMES_MISSING if missing else 0)
                 | (formats.EVENT_FLAG_WHILE_BUSY if busy else 0))
        payload = formats.pack_event(accept.number, flags, accept.frame, clusters, hits)
        words = (len(payload) + 3) // 4
        if occupancy(result.buffer, assembled) + words > READOUT_BUFFER_WORDS:
            result.dropped_times.append(assembled)
            result.log.append({"accept": accept.number, "dropped": "buffer full"})
            continue

        event = Event(number=accept.number, accept=moment, assembled=assembled, payload=payload, words=words)
        event.sent, event.done, event.cuts = send_event(rgmii, max(assembled, mac_free), len(payload))
        mac_free = event.done
        result.buffer.append((assembled, event.done, words))
        result.events.append(event)
        result.log.append({"accept": accept.number, "frame": accepted, "assembled": float(assembled),
                           "sent": float(event.sent), "done": float(event.done), "cuts": event.cuts,
                           "clusters": len(clusters), "hits": len(hits)})

    result.high_intervals = high_water_intervals(board, result.buffer)
    return result


def send_event(rgmii, ready, length):
    """(first start, end of the whole frame, cuts) of one event at the port.

    An rgmii_tx reset cuts the frame and returns the buffer's read side to
    the event's first byte, so the event goes out again whole after it."""
    duration = (length + ETHERNET_OVERHEAD_BYTES) * ETHERNET_NS_PER_BYTE
    first = None
    cuts = 0
    start = ready
    while True:
        held = rgmii.covering(start)
        while held:
            start = held[1]
            held = rgmii.covering(start)
        if first is None:
            first = start
        finish = start + duration
        cut = rgmii.first_start_in(start, finish)
        if cut is None or cut <= start:
            return first, finish, cuts
        cuts += 1
        start = cut


def high_water_intervals(board, buffer):
    edges = sorted({moment for enter, leave, _ in buffer for moment in (enter, leave)})
    intervals = []
    for low, high in zip(edges, edges[1:]):
        level = occupancy(buffer, low)
        if level > 64 * board.config.at(low).readout_high:
            if intervals and intervals[-1][1] == low:
                intervals[-1] = (intervals[-1][0], high)
            else:
                intervals.append((low, high))
    return intervals
