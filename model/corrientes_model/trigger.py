# ======================================================================
# trigger.py  Cluster queue, candidate choice, trigger words, release
# ======================================================================

from dataclasses import dataclass, field
import math

from . import formats
from .clustering import find_seeds
from .engines import drain_all
from .timing import (CODES_TAKEN_NS, CORE_NS, DROP_COUNT_CYCLES, FRAME_NS, MAP_READ_MAX, REF_NS, RELEASE_LATENCY_NS,
                     WORD_FORM_NS, close_time, map_read_time, release_time, status_read_time, word_handover_edge)


@dataclass
class FrameResult:
    frame: int
    release: object
    kind: str
    word: int
    seeds: list = field(default_factory=list)
    clusters: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    candidate: object = None
    count: int = 0
    flags: dict = field(default_factory=dict)
    link_valid: list = field(default_factory=list)
    link_late: list = field(default_factory=list)
    halo_codes: list = field(default_factory=list)


def choose_candidate(clusters, class0_mask):
    candidates = [cluster for cluster in clusters if cluster.is_candidate(class0_mask)]
    if not candidates:
        return None, 0
    best = min(candidates, key=lambda cluster: (-cluster.total, cluster.position))
    return best, min(15, len(candidates))


def frame_status(frame, epoch_map, status_read=None):
    link_valid = [epoch_map.link_valid(frame, link, status_read) for link in range(8)]
    link_late = [epoch_map.link_late(frame, link, status_read) for link in range(8)]
    halo_codes = [epoch_map.halo_code(frame, side, status_read) for side in (0, 1)]
    return link_valid, link_late, halo_codes


def trigger_word(frame, count, flags, candidate):
    fields = {
        "frame": frame & 0xF,
        "count": count,
        "seed_drain": flags["seed_drain"],
        "late_hits": flags["late_hits"],
        "invalid_link": flags["invalid_link"],
        "incomplete_halo": flags["incomplete_halo"],
        "missed_release": flags["missed_release"],
    }
    if candidate is not None:
        fields.update({
            "position": candidate.position,
            "sum": candidate.total,
            "mean": candidate.mean,
            "pattern": candidate.pattern,
            "cand_invalid": candidate.flags["invalid_touch"],
            "cand_incomplete": candidate.flags["incomplete_halo"],
            "cand_duplicate": candidate.flags["possible_duplicate"],
        })
    return formats.pack_trigger_word(**fields)


def flush_word(frame):
    return formats.pack_trigger_word(frame=frame & 0xF, flush=1)


# ----------------------------------------------------------------------
# Release schedule
# ----------------------------------------------------------------------

def release_of(board, epoch, frame):
    """Stimulus time of a frame's release, with the copies held at that time."""
    config = board.config.at(epoch.effect)
    for _ in range(2):
        moment = epoch.stimulus_time(release_time(frame, config.send_window, config.pin_offset))
        config = board.config.at(moment)
    return epoch.stimulus_time(release_time(frame, config.send_window, config.pin_offset)), config


def word_switch(epoch):
    """First bit time from which words follow the epoch's count.

    The load takes effect in the first core cycle that starts at or after
    the effect, one ref cycle later on core phase 1, and words formed from
    that cycle on reach the pins WORD_FORM_NS after its start or later."""
    return epoch.effect + REF_NS * epoch.core_phase + WORD_FORM_NS


def free_clock_grid(board, epoch):
    """Start of one frame clock word on the grid that the unsynchronized
    frame clock follows before the epoch's load, or None where it is unknown.

    The frame clock takes its own phase at power-up and after each clock
    loss, which the stimulus gives in frame_clock_ns, and runs on through a
    core reset on the grid of the last word sent before it."""
    stimulus = board.stimulus
    clocks = stimulus.frame_clock
    events = [(-math.inf, clocks[0] if clocks else None)]
    for index, (time, _) in enumerate(sorted(stimulus.clock_loss)):
        events.append((time, clocks[index + 1] if index + 1 < len(clocks) else None))
    for other in board.epochs:
        if other.effect < epoch.effect and board.reset_end(other) is not None:
            words = released_frames(board, other, math.inf)
            if words:
                events.append((other.end, words[-1][1]))
    earlier = [item for item in events if item[0] < epoch.effect]
    return max(earlier, key=lambda item: item[0])[1]


def released_frames(board, epoch, end):
    """Frames released during the epoch and before the run ends.

    Words formed before a load follow the old count, so they reach the pins
    up to the word switch of the new count, and the new count starts its
    words there. A new-count word that would start inside the last old-count
    word, or inside the frame clock word in progress at the switch of a load
    while unsynchronized, is not sent. A word formed before a core reset
    reaches the trigger link is sent whole. A word that a clock loss would
    cut is not sent.
    """
    config = board.config.at(epoch.effect)
    board_effect = epoch.board_time(epoch.effect)
    frame = math.ceil((board_effect - REF_NS * config.pin_offset - RELEASE_LATENCY_NS) / FRAME_NS) \
        - 1 - config.send_window - 2
    first = word_switch(epoch)
    previous = next((other for other in board.epochs
                     if other is not epoch and other.ended_by_load and other.end == epoch.effect), None)
    if previous is not None:
        old_words = released_frames(board, previous, math.inf)
        if old_words:
            first = max(first, old_words[-1][1] + FRAME_NS)
    else:
        grid = free_clock_grid(board, epoch)
        if grid is not None:
            first = grid + FRAME_NS * math.ceil((first - grid) / FRAME_NS)
    following = next((other for other in board.epochs
                      if other is not epoch and epoch.ended_by_load and other.effect == epoch.end), None)
    reset = board.reset_end(epoch)
    frames = []
    while True:
        moment, config = release_of(board, epoch, frame)
        if epoch.ended_by_load:
            cut = moment >= (word_switch(following) if following is not None else epoch.end + WORD_FORM_NS)
        elif reset is not None:
            cut = word_handover_edge(epoch.board_time(moment), epoch.core_phase) >= epoch.board_time(reset)
        else:
            cut = moment + FRAME_NS > epoch.end
        if moment >= end or cut:
            break
        if moment >= first:
            frames.append((frame, moment, config))
        frame += 1
    return frames


# ----------------------------------------------------------------------
# Seed drops
# ----------------------------------------------------------------------

def read_cycle_start(board, epoch, frame):
    """Stimulus time of the core cycle in which the map read of a frame
    starts, and the copies held then."""
    config = board.config.at(epoch.effect)
    for _ in range(2):
        moment = epoch.stimulus_time(map_read_time(frame, config.send_window, config.pin_offset, config.map_read))
        config = board.config.at(moment)
    close = close_time(frame, config.send_window, config.pin_offset)
    phase = REF_NS * epoch.core_phase
    cycle = math.ceil((close - phase) / CORE_NS) + config.map_read
    return epoch.stimulus_time(CORE_NS * cycle + phase), config


def engine_stop(board, epoch, end):
    """(kind, time) at which the engines of the epoch stop reporting drops.

    At a load the engines empty their queues when the capture count of the
    new count reaches them, 16 cycles after its first map read, which starts
    in the first cycle after the effect cycle whose read count is a frame
    start. A core reset is asserted at once and empties them at the first
    core clock edge at or after its start."""
    if epoch.ended_by_load:
        following = next(other for other in board.epochs if other is not epoch and other.effect == epoch.end)
        effect_cycle = following.effect + REF_NS * following.core_phase
        frame = following.frame_at(following.effect) - 64
        while read_cycle_start(board, following, frame)[0] <= effect_cycle:
            frame += 1
        return "load", read_cycle_start(board, following, frame)[0]
    if epoch.end < end:
        phase = REF_NS * epoch.core_phase
        edge = CORE_NS * math.ceil((epoch.board_time(epoch.end) - phase) / CORE_NS) + phase
        return "reset", epoch.stimulus_time(edge)
    return "end", end


def drop_counted(board, epoch, frame, index, stop, end):
    """Stimulus time of the cycle that counts the index-th drop of one engine
    in a frame, or None when the engines stop first.

    The drops of frame N are decided in the capture cycle of band 0 of frame
    N + 2, 15 cycles after its map read starts, reported one a cycle from
    two cycles later and counted in the cycle after each report."""
    kind, limit = stop
    read, _ = read_cycle_start(board, epoch, frame + 2)
    counted_at = read + CORE_NS * (DROP_COUNT_CYCLES + index)
    if kind == "load":
        if read + CORE_NS * (index + 1) > limit:
            return None
    elif counted_at + CORE_NS >= limit:
        # the count is made at the edge that ends its cycle, which a reset
        # asserted at or before that edge blocks
        return None
    return counted_at if counted_at < end else None


# ----------------------------------------------------------------------
# One epoch
# ----------------------------------------------------------------------

def run_epoch(board, geometry, epoch_map, end):
    epoch = epoch_map.epoch
    schedule = released_frames(board, epoch, end)
    normal = [(frame, moment) for frame, moment, config in schedule if frame >= epoch.first_normal_frame]

    # Frames read but never released, whose drops can still be counted
    # before a load, a core reset or the end of the run
    stop = engine_stop(board, epoch, end)
    frame = max([epoch.first_normal_frame] + [frame + 1 for frame, _, _ in schedule])
    unreleased = []
    while drop_counted(board, epoch, frame, 0, stop, end) is not None:
        unreleased.append((frame, None))
        frame += 1

    seeds = []
    configs = {}
    status_reads = {}
    for frame, moment in normal + unreleased:
        if moment is None:
            read_config = read_cycle_start(board, epoch, frame)[1]
        else:
            release_config = board.config.at(moment)
            read_config = board.config.at(epoch.stimulus_time(
                map_read_time(frame, release_config.send_window, release_config.pin_offset,
                              release_config.map_read)))
        configs[frame] = read_config
        status_reads[frame] = epoch.stimulus_time(status_read_time(
            frame, read_config.send_window, read_config.pin_offset, read_config.map_read))
        def codes_taken(number, config=read_config):
            return epoch.stimulus_time(map_read_time(number, config.send_window, config.pin_offset,
                                                     config.map_read) + CODES_TAKEN_NS)

        seeds.extend(find_seeds(frame, epoch_map, geometry, read_config, status_reads[frame], codes_taken))

    outcomes = {}
    drops = {}
    for outcome in drain_all(seeds):
        outcomes.setdefault(outcome.seed.frame, []).append(outcome)
        if outcome.dropped:
            drops.setdefault((outcome.seed.frame, outcome.seed.engine), []).append(outcome)
    drop_times = []
    for (frame, _), dropped in drops.items():
        for index in range(len(dropped)):
            moment = drop_counted(board, epoch, frame, index, stop, end)
            if moment is not None:
                drop_times.append(moment)

    results = []
    for frame, moment, release_config in schedule:
        if frame < epoch.first_normal_frame:
            results.append(FrameResult(frame=frame, release=moment, kind="flush", word=flush_word(frame),
                                       flags={"flush": True}))
            continue
        config = configs[frame]
        frame_outcomes = sorted(outcomes.get(frame, []), key=lambda item: item.seed.position)
        clusters = [outcome.seed.cluster for outcome in frame_outcomes if not outcome.dropped]
        dropped = [outcome.seed.position for outcome in frame_outcomes if outcome.dropped]
        link_valid, link_late, halo_codes = frame_status(frame, epoch_map, status_reads[frame])
        missed = config.map_read > MAP_READ_MAX
        flags = {
            "seed_drain": bool(dropped),
            "late_hits": any(link_late),
            "invalid_link": not all(link_valid) or 3 in halo_codes,
            "incomplete_halo": any(code in (1, 2) for code in halo_codes),
            "missed_release": missed,
            "flush": False,
        }
        candidate, count = choose_candidate(clusters, config.class0_mask)
        if missed:
            candidate, count = None, 0
        results.append(FrameResult(
            frame=frame, release=moment, kind="normal", word=trigger_word(frame, count, flags, candidate),
            seeds=[outcome.seed for outcome in frame_outcomes], clusters=clusters, dropped=dropped,
            candidate=candidate, count=count, flags=flags, link_valid=link_valid, link_late=link_late,
            halo_codes=halo_codes))
    return results, sorted(drop_times)
