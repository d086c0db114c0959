# =====================================================================
# test_neighbor_check.py
# Training search, slips and wrong counts at the neighbor receiver
# =====================================================================

import functools
import math
from fractions import Fraction

import pytest

from scenario import STEADY_FRAME, Scenario
from timeline import neighbor_newest_frame, q_dead
from word_formats import TRAINING, neighbor_hit, pack_superframe, superframe_check_ok, unpack_superframe

SEND_WINDOW = 28
LANE_BIT_NS = Fraction(5, 3)
NB_TX_LAG_NS = 22 * Fraction(20, 3)
TRAINING_PERIOD = 32
WINDOW_BITS = 36
MASK = (1 << 96) - 1


def true_offset(cable_ns):
    """Window offset at which a superframe delayed by the cable starts, the window opening
    3 ns before the expected start and sampling the nearest bit."""
    return math.ceil((3 + cable_ns) / LANE_BIT_NS - Fraction(1, 2))


# ---------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------

def hostile_hits(superframe):
    """Three legal hits whose lane bits repeat the training pattern, so that T appears on
    the lane in every ordinary superframe, 28 bits apart from one superframe to the next."""
    newest = neighbor_newest_frame(superframe)
    hits = []
    for position in range(3):
        part = (TRAINING >> (28 * (1 - position % 2))) & ((1 << 28) - 1)
        energy = (part >> 11) & 0x1FFF or 1
        hits.append(neighbor_hit(part >> 24, energy, (newest - part % 20) % 32, part & 63))
    return hits


def stream(kind, superframe):
    if kind == "idle":
        return pack_superframe(superframe, [0] * 5, [])
    if kind == "quiet":
        hits = [neighbor_hit(superframe % 16, 60, (neighbor_newest_frame(superframe) - 3) % 32, 5)]
        return pack_superframe(superframe, [0] * 5, hits if superframe % 7 == 0 else [])
    hits = hostile_hits(superframe)
    return pack_superframe(superframe, [0] * 5, [0, 0, hits[2]] if superframe % TRAINING_PERIOD == 0 else hits)


@functools.lru_cache(maxsize=None)
def lane(kind, first, last):
    return {superframe: stream(kind, superframe) for superframe in range(first, last)}


# ---------------------------------------------------------------------
# Training search at every offset
# ---------------------------------------------------------------------

@pytest.mark.parametrize("kind", ["idle", "quiet", "loaded"])
def test_training_found_only_at_true_offset(kind):
    """Sections 4.2 and 4.5, review V1: on idle, quiet and fully loaded streams whose hits
    carry the training pattern, the window finds T at the true offset of every training
    superframe and at no other, for cable delays that put the start at each offset."""
    from corrientes_model.board import BoardTimeline
    from corrientes_model.inputs import parse_stimulus
    from corrientes_model.neighbor import IncomingLane, window_offsets

    first, last = 60, 200
    words = lane(kind, first, last)
    for step in range(0, 46):
        cable = Fraction(5, 9) * step
        stimulus = parse_stimulus({"image": "barrel", "end_ns": 40000, "commands": [[3200, "sync", 100]],
                                   "neighbor_in": {"1": [[q, f"{word:024x}"] for q, word in words.items()]},
                                   "neighbor_cable_ns": {"1": str(cable)}})
        incoming = IncomingLane(1, stimulus, BoardTimeline(stimulus))
        for superframe in range(64, last - 1, TRAINING_PERIOD):
            window = 160 * superframe + NB_TX_LAG_NS - 3
            assert window_offsets(incoming, window) == {true_offset(cable)}, (cable, superframe)


@pytest.mark.parametrize("cable_ns", [0, 12, 25])
def test_loaded_stream_locks_at_true_offset(cable_ns):
    """Section 4.5, review V1: a receiver on a loaded stream whose hits carry T locks once, at
    the true offset, and takes every later superframe."""
    scenario = Scenario(f"neighbor_loaded_lock_{cable_ns}")
    for superframe, word in lane("loaded", 1, (STEADY_FRAME + 40) // 5).items():
        scenario.neighbor_in["1"][superframe] = word
    stimulus = scenario.stimulus(32 * (STEADY_FRAME + 40))
    stimulus["neighbor_cable_ns"] = {"1": cable_ns}
    from corrientes_model import BoardRun
    run = BoardRun(stimulus)
    run.run()
    receiver = run.receivers[1]
    assert [event["event"] for event in receiver.events] == ["search", "aligned", "lock"]
    assert receiver.offsets == [true_offset(cable_ns)]
    lock = receiver.events[-1]["superframe"]
    assert all(receiver.taken.get(superframe) for superframe in range(lock, (STEADY_FRAME + 30) // 5))


# ---------------------------------------------------------------------
# One-bit slip
# ---------------------------------------------------------------------

def received_after_slip(superframe, bits, words):
    """Lane bits at the kept offset after a slip that repeats (+1) or drops (-1) one bit."""
    if bits > 0:
        return ((words[superframe - 1] << 96 | words[superframe]) >> 1) & MASK
    return ((words[superframe] << 96 | words[superframe + 1]) >> 95) & MASK


def passes(superframe, value):
    """Check, training pattern and the rules of section 4.5, worked from the lane bits."""
    if not superframe_check_ok(superframe, value):
        return False
    fields = unpack_superframe(value, superframe)
    slots = fields["hits"][2:] if superframe % TRAINING_PERIOD == 0 else fields["hits"]
    empty = False
    for hit in slots:
        energy = (hit >> 11) & 0x1FFF
        if energy == 0:
            if hit:
                return False
            empty = True
        elif empty or (neighbor_newest_frame(superframe) - ((hit >> 6) & 31)) % 32 > SEND_WINDOW - 2:
            return False
    return True


def slip_case(bits):
    """First superframe q0 after the steady frame whose slip goes unseen for two superframes."""
    first = (STEADY_FRAME + 40) // 5
    words = {superframe: pack_superframe(superframe, [0] * 5, [])
             for superframe in range(first - 1, first + 400)}
    for start in range(first, first + 360):
        if start % TRAINING_PERIOD in (0, 30, 31):
            continue
        seen = next(step for step in range(8)
                    if not passes(start + step, received_after_slip(start + step, bits, words)))
        if seen >= 2:
            return start, seen
    raise AssertionError("no slip that stays unseen for two superframes")


@functools.lru_cache(maxsize=None)
def slip_run(bits):
    start, seen = slip_case(bits)
    scenario = Scenario(f"neighbor_slip_{'repeat' if bits > 0 else 'drop'}")
    # between the last bit of q0 - 1 and the first bit of q0 at the kept offset
    scenario.neighbor_slip["1"].append([160 * start + NB_TX_LAG_NS - Fraction(5, 6), bits])
    return scenario.run(5 * start + 80), start, seen


@pytest.mark.parametrize("bits", [1, -1])
def test_slip_seen_and_frames_reached(bits):
    """Section 4.7, review V1: a one-bit slip at q0 first seen at q0 + k loses the lock there,
    reaches only the frames with deadlines q0 to q0 + k - 2, and costs a full search because T
    is no longer found at the kept offset."""
    result, start, seen = slip_run(bits)
    assert [event["superframe"] for event in result.neighbor_events(1, "loss")] == [start + seen]
    assert len(result.neighbor_events(1, "search")) == 2
    reached = [frame for frame in range(5 * start - 40, 5 * start + 60)
               if q_dead(frame, SEND_WINDOW) >= start and result.fields(frame)["invalid_link"] == 0]
    assert all(q_dead(frame, SEND_WINDOW) <= start + seen - 2 for frame in reached)
    assert len(reached) <= 5 * (seen - 1)


# ---------------------------------------------------------------------
# Wrong frame count
# ---------------------------------------------------------------------

LOCK_SUPERFRAME = 544


@functools.lru_cache(maxsize=None)
def wrong_count_run():
    """The neighbor counts a multiple of 32 superframes ahead, so its training superframes
    fall on the receiver's but every superframe is whitened with another number. The offset
    is the first whose training superframe passes, rules included, at the receiver's lock
    superframe."""
    offset = next(offset for offset in range(32, 1 << 16, 32)
                  if passes(LOCK_SUPERFRAME, pack_superframe(LOCK_SUPERFRAME + offset, [0] * 5, [])))
    scenario = Scenario("neighbor_wrong_count")
    for superframe in range(1, (STEADY_FRAME + 80) // 5):
        scenario.neighbor_in["1"][superframe] = pack_superframe(superframe + offset, [0] * 5, [])
    stimulus = scenario.stimulus(32 * (STEADY_FRAME + 80))
    from corrientes_model import BoardRun
    run = BoardRun(stimulus)
    run.run()
    return run


def test_wrong_count_never_gives_a_valid_frame():
    """Section 4.7, review V1: with a wrong count the receiver locks only on a training
    superframe whose check passes by chance, loses the lock within a few superframes, and
    gives no frame a valid code, which would need eight taken superframes in a row."""
    run = wrong_count_run()
    receiver = run.receivers[1]
    assert LOCK_SUPERFRAME in receiver.taken and receiver.loss_times
    taken = sorted(receiver.taken)
    runs = [0]
    for superframe in taken:
        runs.append(runs[-1] + 1 if superframe - 1 in receiver.taken else 1)
    assert max(runs) < 8
    assert not [status for status in receiver.statuses if status.final and status.code != 3]
