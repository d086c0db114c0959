# ======================================================================
# board.py  Board timeline and the whole-board run
# ======================================================================

import bisect
import math

from . import commands as command_unit
from .commands import IntervalSet
from . import host as host_unit
from .digitizer import run_link
from .geometry import geometry_for
from .inputs import DOMAINS, StimulusData, parse_stimulus
from .mapstore import build_maps
from .neighbor import run_receiver, run_relay
from .readout import run_readout
from .registers import (COMMAND_COUNTER_CLEAR, COMMAND_RESET_BITS, COMMAND_RESET_NS, CONFIG_BY_NAME, ID_VALUE,
                        RegisterFile, SnapshotConfig, merge_intervals)
from .timing import (BUSY_TOLERANCE_NS, CLOCK_LOSS_DETECT_NS, PLL_LOCK_NS, REF_NS, SLOT_NS, SUPERFRAME_NS,
                     UNSYNCHRONIZED_SNAPSHOT_NS, out_time, to_time)
from .trigger import run_epoch


class BoardTimeline:
    """Epochs, domain resets and the configuration copies of one board."""

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.end = stimulus.end
        self.registers = RegisterFile()
        for name, value in stimulus.registers.items():
            self.registers.write(to_time(0), name, None, value)
        for time, name, index, value in stimulus.register_writes:
            self.registers.write(time, name, index, value)

        # Register writes arriving on the host port
        self.host = host_unit.plan_host(stimulus.host_in, self.registers, self.reset_overlaps)

        initial = self.registers.raw("PIN_OFFSET", 0, to_time(0))
        self.digitizer_pin_offset = initial & ((1 << CONFIG_BY_NAME["PIN_OFFSET"].width) - 1)

        self.reference_lost = merge_intervals([(time, time + duration) for time, duration in stimulus.clock_loss])
        self.resets = {domain: IntervalSet(merge_intervals(self.domain_reset(domain))) for domain in DOMAINS}

        words = command_unit.command_words(stimulus.commands)
        self.command_log = command_unit.decode_commands(words, self.resets["core"], stimulus.core_phase)
        self.epochs = self.command_log.epochs

        self.unsynchronized = command_unit.unsynchronized_intervals(self.epochs, math.inf)
        self.flushes = command_unit.flush_intervals(self.epochs)
        self.config = SnapshotConfig(self.registers, self.snapshot_times())

        boundaries = set(self.config.snapshots)
        for epoch in self.epochs:
            boundaries.update((epoch.effect, epoch.end, epoch.flush_end))
        self.boundaries = sorted(value for value in boundaries if value != math.inf)

    def snapshot_times(self):
        """Start of every flush, and every microsecond of a running, unsynchronized timeline."""
        times = [epoch.effect for epoch in self.epochs]
        releases = [to_time(0)] + [high for _, high in self.resets["core"].intervals if high != math.inf]
        for release in releases:
            if self.resets["core"].covering(release) or self.epoch_at(release) is not None:
                continue
            stop = min([epoch.effect for epoch in self.epochs if epoch.effect > release] + [self.end])
            core_reset = self.resets["core"].first_start_in(release, stop)
            if core_reset is not None:
                stop = min(stop, core_reset)
            moment = release + UNSYNCHRONIZED_SNAPSHOT_NS
            while moment < stop:
                times.append(moment)
                moment += UNSYNCHRONIZED_SNAPSHOT_NS
        return times

    def reset_overlaps(self, domain, start, end):
        """Whether a reset of the domain, as known so far, overlaps [start, end]."""
        return any(low <= end and high > start for low, high in self.domain_reset(domain))

    def domain_reset(self, domain):
        kinds = (domain, "rgmii") if domain in ("rgmii_rx", "rgmii_tx") else (domain,)
        intervals = [(time, time + duration) for time, kind, duration in self.stimulus.resets if kind in kinds]
        bit = COMMAND_RESET_BITS[domain]
        for time, value in self.registers.command_writes:
            if (value >> bit) & 1:
                intervals.append((time, time + COMMAND_RESET_NS))

        # rgmii_rx runs on the PHY's clock and is held by no PLL
        if domain != "rgmii_rx":
            for time, duration in self.stimulus.clock_loss:
                intervals.append((time, time + duration + PLL_LOCK_NS))
        return intervals

    def epoch_at(self, time):
        return command_unit.epoch_at(self.epochs, time)

    def reset_end(self, epoch):
        """Start of the core reset that ended the epoch, or None when a load, a
        clock loss or the end of the run ended it."""
        if epoch.ended_by_load or epoch.end == math.inf:
            return None
        if any(low == epoch.end for low, _ in self.reference_lost):
            return None
        return epoch.end

    def states_at(self, times):
        """(epoch, config) at each of a sorted list of times."""
        states = []
        position = -2
        state = None
        for time in times:
            here = bisect.bisect_right(self.boundaries, time)
            if here != position:
                state = (self.epoch_at(time), self.config.at(time))
                position = here
            states.append(state)
        return states

    def reset_mask(self, domain, starts, duration):
        intervals = self.resets[domain].intervals
        mask = []
        for start in starts:
            mask.append(any(low < start + duration and high > start for low, high in intervals))
        return mask

    def busy_without_readout(self, time):
        if any(low <= time < high for low, high in self.unsynchronized):
            return True
        if any(low <= time < high for low, high in self.flushes):
            return True
        if self.resets["core"].covering(time) or self.resets["control"].covering(time):
            return True
        return any(low <= time < high for low, high in self.reference_lost)


# ----------------------------------------------------------------------
# Counters
# ----------------------------------------------------------------------

def counter_clear_times(board):
    return sorted(time for time, value in board.registers.command_writes if value & COMMAND_COUNTER_CLEAR)


def counted(times, clears, end, width=32):
    """Events after the last clear; a clear wins over an increment at the same instant."""
    start = -math.inf
    for clear in clears:
        if clear < end:
            start = clear
    return sum(1 for time in times if start < time < end) % (1 << width)


# ----------------------------------------------------------------------
# Whole board
# ----------------------------------------------------------------------

class BoardRun:
    def __init__(self, stimulus):
        if hasattr(stimulus, "to_dict"):
            stimulus = stimulus.to_dict()
        self.stimulus = stimulus if isinstance(stimulus, StimulusData) else parse_stimulus(stimulus)
        self.geometry = geometry_for(self.stimulus.image)
        self.board = BoardTimeline(self.stimulus)

    def run(self):
        board, geometry, end = self.board, self.geometry, self.stimulus.end

        # digitizer links
        slot_count = max(0, math.ceil((end - REF_NS * board.digitizer_pin_offset) / SLOT_NS))
        self.links = [run_link(link, self.stimulus.digitizer.get(link, {}), self.stimulus.lane_events.get(link, {}),
                               board, slot_count) for link in range(8)]

        # neighbor receivers and map store
        self.receivers = [run_receiver(side, self.stimulus, board, geometry, end) for side in (0, 1)]
        self.maps = build_maps(board, geometry, self.links, self.receivers)
        self.maps_by_epoch = {item.epoch.number: item for item in self.maps.maps}

        # relay
        self.relays = {0: [], 1: []}
        for epoch_map in self.maps.maps:
            for side in (0, 1):
                relay = run_relay(side, board, epoch_map, end)
                self.relays[side].append(relay)
                epoch_map.own_codes[side] = relay.codes

        # core, engines, cluster queue
        self.frames_by_epoch = {}
        self.frames = []
        self.drop_times = []
        for epoch_map in self.maps.maps:
            results, drop_times = run_epoch(board, geometry, epoch_map, end)
            self.drop_times.extend(drop_times)
            self.frames_by_epoch[epoch_map.epoch.number] = {result.frame: result for result in results}
            self.frames.extend((epoch_map.epoch, result) for result in results)

        # readout
        self.readout = run_readout(board, geometry, board.command_log.accepts, self.frames_by_epoch,
                                   self.maps_by_epoch, board.busy_without_readout, end)
        self.route_events()
        return self.result()

    # busy and trigger state
    def busy_changes(self):
        board = self.board
        edges = {to_time(0)}
        intervals = (board.unsynchronized + board.flushes + board.resets["core"].intervals
                     + board.resets["control"].intervals + board.reference_lost + self.readout.high_intervals)
        for low, high in intervals:
            edges.update((low, high))
        level = None
        changes = []
        tolerance = []
        for edge in sorted(value for value in edges if value != math.inf and value < self.stimulus.end):
            busy = board.busy_without_readout(edge) or any(low <= edge < high
                                                         for low, high in self.readout.high_intervals)
            if busy != level:
                changes.append([out_time(edge), int(busy)])
                lost = any(low == edge for low, _ in board.reference_lost)
                tolerance.append(CLOCK_LOSS_DETECT_NS if lost else BUSY_TOLERANCE_NS)
                level = busy
        return changes, tolerance

    def trigger_state_changes(self):
        board = self.board
        edges = {to_time(0)}
        for epoch in board.epochs:
            edges.update((epoch.effect, epoch.end))
        clock_lost = [(time, time + duration + PLL_LOCK_NS) for time, duration in self.stimulus.clock_loss]
        for low, high in clock_lost:
            edges.update((low, high))
        state = None
        changes = []
        for edge in sorted(value for value in edges if value != math.inf and value < self.stimulus.end):
            if any(low <= edge < high for low, high in clock_lost):
                now = "clock_lost"
            elif board.epoch_at(edge) is not None:
                now = "running"
            else:
                now = "unsynchronized"
            if now != state:
                changes.append([out_time(edge), now])
                state = now
        return changes

    # counters and status
    def locked_at(self, result, moment):
        if moment >= self.stimulus.end:
            return result.locked_at_end
        locked = False
        for entry in result.events:
            if entry["t_ns"] >= moment:
                break
            if entry["event"] == "lock":
                locked = True
            elif entry["event"] in ("loss", "reset"):
                locked = False
        return locked

    def status_at(self, moment):
        board = self.board
        now = moment - 1
        epoch = board.epoch_at(now) if moment > 0 else None
        status = 0
        status |= 1 if epoch is not None else 0
        status |= 2 if epoch is not None and epoch.flushing(now) else 0
        busy_changes, _ = self.busy_changes()
        level = [value for time, value in busy_changes if time <= now]
        status |= 4 if level and level[-1] else 0
        status |= 8 if any(low <= now < high for low, high in board.reference_lost) else 0
        status |= (epoch.core_phase << 4) if epoch is not None else 0
        for link, result in enumerate(self.links):
            status |= int(self.locked_at(result, moment)) << (8 + link)
        for side, result in enumerate(self.receivers):
            status |= int(self.locked_at(result, moment)) << (16 + side)
        return status

    def counters(self, moment=None):
        board = self.board
        end = self.stimulus.end if moment is None else moment
        clears = counter_clear_times(board)
        log = board.command_log

        def count(times, width=32):
            return counted(times, clears, end, width)

        frames = [result for _, result in self.frames]
        missed = [result.release for result in frames if result.flags.get("missed_release")]
        candidates = [result.release for result in frames if result.kind == "normal" and result.candidate]
        flush_words = [result.release for result in frames if result.kind == "flush"]
        accept_times = [accept.decoded for accept in log.accepts]

        link_status = []
        for result in self.links:
            locks = count(result.lock_times, 8)
            link_status.append((locks << 8) | int(self.locked_at(result, end)))
        relay_discard = []
        for side in (0, 1):
            normal = [time for relay in self.relays[side] for time in relay.normal_discards]
            priority = [time for relay in self.relays[side] for time in relay.priority_discards]
            relay_discard.append((count(priority, 16) << 16) | count(normal, 16))

        return {
            "STATUS": self.status_at(end),
            "LINK_STATUS": link_status,
            "LATE_COUNT": [count(result.late_times) for result in self.links],
            "LOSS_COUNT": [count(result.loss_times) for result in self.links],
            "RELAY_DISCARD": relay_discard,
            "NEIGHBOR_LOSS": [count(result.loss_times) for result in self.receivers],
            "SEED_DROP": count(self.drop_times),
            "MISSED_RELEASE": count(missed),
            "FLUSH_COUNT": count(log.flushes),
            "FLUSH_FRAMES": count(flush_words),
            "SYNC_MATCH": count(log.sync_matches),
            "COMMAND_ERROR": count(log.errors),
            "ACCEPT_COUNT": count(accept_times),
            "ACCEPT_DROPPED": count(self.readout.dropped_times),
            "MAP_OVERRUN": count(self.maps.overrun_times),
            "CANDIDATE_FRAMES": count(candidates),
            "DOUBLE_HIT": [count(self.maps.double_times[link]) for link in range(8)],
            "HALO_DOUBLE_HIT": [count(self.maps.halo_double_times[side]) for side in (0, 1)],
        }

    def pending_counters(self, moment=None):
        """Counters of the register map that the register bank does not yet
        give the testbench, so they are reported in the debug section."""
        clears = counter_clear_times(self.board)
        end = self.stimulus.end if moment is None else moment
        counters = {}
        times = dict(self.board.host.counter_times)
        times["EVENT_SENT"] = [event.done for event in self.sent_events]
        times["EVENT_DISCARD"] = [event.sent for event in self.discarded_events]
        for name in host_unit.HOST_COUNTERS:
            counters[name] = counted(times[name], clears, end)
        return counters

    # host port
    def route_events(self):
        """Events reach the host only while its MAC address is known."""
        self.sent_events = []
        self.discarded_events = []
        for event in self.readout.events:
            if event.sent is None:
                continue
            if host_unit.learnt_mac(self.board.host, self.board.registers, event.sent) is None:
                self.discarded_events.append(event)
            else:
                self.sent_events.append(event)

    def counter_value(self, name, index, moment):
        counters = self.counters(moment)
        counters.update(self.pending_counters(moment))
        value = counters[name]
        return value[index] if isinstance(value, list) else value

    def read_register(self, address, name, index, moment):
        """(value, exact) of a register read through the host port."""
        if name in CONFIG_BY_NAME:
            return host_unit.config_read(self.board.registers, name, index, moment), True
        if name == "ID":
            return ID_VALUE, True
        if name == "IMAGE":
            return self.geometry.image_code, True
        if name == "STATUS":
            return self.status_at(moment), self.status_at(moment - host_unit.COUNTER_AGE_NS) == self.status_at(moment)
        if name == "MDIO_STATUS":
            busy = any(start <= moment < start + host_unit.MDIO_TRANSACTION_NS for start in self.board.host.mdio_writes)
            return int(busy) << 31, False
        if name == "MONITOR":
            return 0, False
        value = self.counter_value(name, index, moment)
        earlier = self.counter_value(name, index, moment - host_unit.COUNTER_AGE_NS)
        return value, value == earlier

    def host_out(self):
        output = []
        for moment, frame, unknown in host_unit.answers(self.board.host, self.read_register):
            output.append([out_time(moment), frame.hex(), unknown])
        return output

    def neighbor_out(self):
        output = {}
        for side in (0, 1):
            output[str(side)] = [[sent.superframe, f"{sent.value:024x}"]
                                 for relay in self.relays[side] for sent in relay.superframes]
        return output

    def neighbor_idle(self):
        """Spans without a frame count, outside link_right resets, in which both
        sides send all zeros."""
        board = self.board
        cuts = board.resets["link_right"].intervals
        finished = [(sent.sent, sent.sent + SUPERFRAME_NS) for side in (0, 1)
                    for relay in self.relays[side] for sent in relay.superframes]
        spans = []
        for low, high in board.unsynchronized:
            high = min(high, self.stimulus.end)
            for start, end in sorted(finished):
                if start <= low < end or (low <= start < high and end > low):
                    low = max(low, end)
            for cut_low, cut_high in cuts:
                if cut_high <= low or cut_low >= high:
                    continue
                if cut_low > low:
                    spans.append((low, cut_low))
                low = max(low, cut_high)
            if high > low:
                spans.append((low, high))
        return [[out_time(low), out_time(high)] for low, high in spans]

    def debug(self):
        frames = []
        for epoch, result in self.frames:
            if result.kind != "normal":
                continue
            frames.append({
                "frame": result.frame,
                "epoch": epoch.number,
                "release_ns": out_time(result.release),
                "link_valid": [int(value) for value in result.link_valid],
                "link_late": [int(value) for value in result.link_late],
                "halo_codes": result.halo_codes,
                "seeds": [seed.position for seed in result.seeds],
                "dropped_seeds": result.dropped,
                "clusters": [cluster.as_dict() for cluster in result.clusters],
                "candidate": result.candidate.position if result.candidate else None,
                "count": result.count,
                "flags": {name: int(value) for name, value in result.flags.items()},
            })
        _, tolerance = self.busy_changes()
        return {
            "frames": frames,
            "epochs": [{"payload": epoch.payload, "start_bit_ns": out_time(epoch.start_bit),
                        "effect_ns": out_time(epoch.effect), "flush_end_ns": out_time(epoch.flush_end),
                        "end_ns": None if epoch.end == math.inf else out_time(epoch.end),
                        "first_normal_frame": epoch.first_normal_frame, "core_phase": epoch.core_phase}
                       for epoch in self.board.epochs],
            "link_events": [entry for result in self.links for entry in
                            ({"link": result.link, **item} for item in result.events)],
            "neighbor_events": [entry for result in self.receivers for entry in
                                ({"side": result.side, **item} for item in result.events)],
            "busy_tolerance_ns": tolerance,
            "counters": self.pending_counters(),
            "readout": self.readout.log,
            "command_writes": {
                "host": [[out_time(time), value] for time, value in self.board.host.command_writes],
                "bench": [[out_time(time), value] for time, name, _, value in self.stimulus.register_writes
                          if name == "COMMAND"],
            },
            "neighbor_send_ns": {str(side): [[sent.superframe, out_time(sent.sent)]
                                             for relay in self.relays[side] for sent in relay.superframes]
                                 for side in (0, 1)},
        }

    def result(self):
        busy, _ = self.busy_changes()
        return {
            "trigger": [[result.frame % (1 << 24), out_time(result.release), f"{result.word:016x}"]
                        for _, result in self.frames],
            "trigger_state": self.trigger_state_changes(),
            "busy": busy,
            "neighbor_out": self.neighbor_out(),
            "neighbor_idle": self.neighbor_idle(),
            "counters": self.counters(),
            "events": [event.payload.hex() for event in self.sent_events if event.done <= self.stimulus.end],
            "host_out": self.host_out(),
            "debug": self.debug(),
        }


def run(stimulus):
    """Predict the result of one board for a stimulus (builder, dict, JSON text or path)."""
    return BoardRun(stimulus).run()
