# =====================================================================
# test_neighbor.py
# Relay composition, receiver lock and halo records
# =====================================================================

import functools
from fractions import Fraction
import pytest

from relay import EdgeHit, compose_relay
from scenario import STEADY_FRAME, SYNC_FRAME, Scenario, run_pair
from timeline import (ceil_div, eligible_superframe, halo_release_ns, is_header_slot, neighbor_frame,
                      neighbor_newest_frame, q_dead, reported_frames, s_last)
from word_formats import neighbor_hit, pack_superframe, superframe_check_ok, unpack_superframe

SEND_WINDOW = 28
LANE_BIT_NS = Fraction(5, 3)
NB_TX_LAG_NS = 22 * Fraction(20, 3)
TRAINING_PERIOD = 32


def last_slots(frame, count, latest=None):
    """The last count hit slots of the frame's window, or those up to latest."""
    slots = []
    slot = s_last(frame, SEND_WINDOW) if latest is None else latest
    while len(slots) < count:
        if not is_header_slot(slot):
            slots.append(slot)
        slot -= 1
    return sorted(slots)


def last_timely_slot(frame):
    """Last slot of the frame whose hit is eligible by the frame's deadline."""
    slot = s_last(frame, SEND_WINDOW)
    while eligible_superframe(slot) > q_dead(frame, SEND_WINDOW):
        slot -= 1
    return slot


def ordinary_superframe(first):
    """First superframe from first on that is not a training superframe."""
    return first + 1 if first % TRAINING_PERIOD == 0 else first


# ---------------------------------------------------------------------
# Relay composition
# ---------------------------------------------------------------------

# (frame offset, energies in arrival order, latest slot); rows follow arrival order
RELAY_CASES = [
    (0, [100] * 8, "timely"),
    (40, [100, 100, 40, 40, 40, 40, 40, 40], "timely"),
    (80, [100, 40, 100], "last"),
]


@functools.lru_cache(maxsize=None)
def relay_run():
    scenario = Scenario("relay_deadline", CLASS0_MASK=0)
    base = STEADY_FRAME + 40
    edge_hits = []
    for offset, energies, latest in RELAY_CASES:
        frame = base + offset
        end = last_timely_slot(frame) if latest == "timely" else None
        for row, (energy, slot) in enumerate(zip(energies, last_slots(frame, len(energies), end))):
            scenario.hit(frame, row, 0, energy, 10 + row, slot=slot)
            edge_hits.append(EdgeHit(frame, row, energy, 10 + row, slot))
    first = q_dead(base, SEND_WINDOW) - 40
    last = q_dead(base + 80, SEND_WINDOW) + 3
    expected = compose_relay(edge_hits, SEND_WINDOW, 50, range(first, last + 1))
    result = scenario.run(base + 85)
    return result, base, expected


def test_relay_superframes_exact():
    """Section 4.4: priority hits first, oldest slot first, three per superframe and one in a
    training superframe, codes in the deadline superframe, exact lane bits."""
    result, _, (expected, _, _, _) = relay_run()
    observed = result.neighbor_out(0)
    assert any(superframe % TRAINING_PERIOD == 0 for superframe in expected)
    wrong = []
    for superframe, word in expected.items():
        if observed.get(superframe) != word:
            got = observed.get(superframe)
            wrong.append(f"q {superframe}: expected {unpack_superframe(word, superframe)}, model "
                         f"{unpack_superframe(got, superframe) if got is not None else None}")
    assert not wrong, "\n".join(wrong)


def test_relay_codes_of_discards():
    """Section 4.4: a priority hit left queued at the deadline gives code 2 and a normal one code
    1, in the frame's own deadline superframe, and a relay-late hit turns every code of the next
    superframe to 3."""
    result, base, (_, _, _, codes) = relay_run()
    assert (codes[base], codes[base + 40]) == (2, 1)
    late = base + 80
    following = q_dead(late, SEND_WINDOW) + 1
    assert result.superframe_out(0, following)["codes"] == [3] * 5
    assert codes[late] == 0
    for frame in reported_frames(following, SEND_WINDOW):
        assert codes[frame] == 3


def test_relay_discard_counter():
    """Sections 4.4 and 10: RELAY_DISCARD counts normal in bits 15:0, priority in 31:16."""
    result, _, (_, normal, priority, _) = relay_run()
    assert normal > 0 and priority > 0
    assert result.counter("RELAY_DISCARD", 0) == (priority << 16) | normal


def test_relay_hit_fields():
    """Section 4.2: a relayed hit carries row, energy, frame tag and raw time."""
    result, base, _ = relay_run()
    assert neighbor_hit(0, 100, base % 32, 10) in result.sent_hits(0)


# ---------------------------------------------------------------------
# Tag resolution at the receiver
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def tag_run():
    scenario = Scenario("halo_tag_range", CLASS0_MASK=0)
    superframe = ordinary_superframe((STEADY_FRAME + 60) // 5)
    newest = neighbor_newest_frame(superframe)
    oldest = reported_frames(superframe, SEND_WINDOW)[0]
    assert newest - oldest == SEND_WINDOW - 2
    assert neighbor_frame(superframe, oldest % 32) == oldest
    assert neighbor_frame(superframe, newest % 32) == newest

    scenario.superframe(1, superframe, [0] * 5, [neighbor_hit(5, 400, oldest % 32, 20),
                                                 neighbor_hit(9, 400, newest % 32, 20)])

    # Each halo hit beats the core hit beside it only if it lands in the
    # right frame. The aliases 32 frames away keep their seeds.
    scenario.hit(oldest, 5, 15, 300, 20)
    scenario.hit(oldest + 32, 5, 15, 300, 20)
    scenario.hit(newest, 9, 15, 300, 20)
    scenario.hit(newest - 32, 9, 15, 300, 20)
    return scenario.run(newest + 34), oldest, newest


def test_halo_tag_resolves_oldest_frame():
    """Section 4.5: a hit of frame N0(q) resolves to that frame, not 32 frames later."""
    result, oldest, _ = tag_run()
    assert result.fields(oldest)["count"] == 0
    fields = result.fields(oldest + 32)
    assert (fields["count"], fields["position"], fields["sum"]) == (1, 16 * 5 + 15, 300)


def test_halo_tag_resolves_newest_frame():
    """Section 4.5: a hit of frame N_max resolves to N_max, not 32 frames earlier."""
    result, _, newest = tag_run()
    assert result.fields(newest)["count"] == 0
    fields = result.fields(newest - 32)
    assert (fields["count"], fields["position"], fields["sum"]) == (1, 16 * 9 + 15, 300)


def test_halo_tag_frames_stay_valid():
    """Section 4.5: explicit superframes with code 0 leave the halo frames valid and complete."""
    result, oldest, newest = tag_run()
    for frame in (oldest, newest):
        assert result.fields(frame)["invalid_link"] == 0
        assert result.fields(frame)["incomplete_halo"] == 0


# ---------------------------------------------------------------------
# Lock and loss
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def power_up_run():
    scenario = Scenario("neighbor_power_up")
    return scenario.run(STEADY_FRAME + 10)


def test_power_up_lock_at_17th_training_superframe():
    """Section 4.5: the search starts at the first training superframe whose window opens 200 ns
    after board time reaches the link domain and locks at the 17th, with its first frames valid."""
    result = power_up_run()
    grid = ceil_div(SYNC_FRAME + 5 + 8, 5)
    start = next(q for q in range(grid, grid + 64) if q % TRAINING_PERIOD == 0
                 and 160 * q + NB_TX_LAG_NS - 3 >= 160 * grid + 200)
    for side in (0, 1):
        assert [event["superframe"] for event in result.neighbor_events(side, "search")] == [start]
        assert [event["superframe"] for event in result.neighbor_events(side, "lock")] == [start + 16 * 32]
    lock = start + 16 * 32
    valid = [frame for frame in range(5 * lock - 60, 5 * lock + 60)
             if not result.fields(frame)["invalid_link"]]
    first = min(frame for frame in range(5 * lock - 60, 5 * lock + 60)
                if q_dead(frame, SEND_WINDOW) + 1 - 7 >= lock)
    assert valid == list(range(first, 5 * lock + 60))


@functools.lru_cache(maxsize=None)
def halo_loss_run():
    # The gap clears bits 89 to 6 of superframe q, whose check must then fail.
    scenario = Scenario("halo_loss")
    first = (STEADY_FRAME + 40) // 5
    cleared = ((1 << 84) - 1) << 6
    superframe = next(q for q in range(first, first + 64) if q % TRAINING_PERIOD != 0 and
                      not superframe_check_ok(q, pack_superframe(q, [0] * 5, []) & ~cleared))
    start = 160 * superframe + NB_TX_LAG_NS
    scenario.neighbor_down["1"].append([start + 10, start + 150])
    return scenario.run(5 * superframe + 200), superframe


def test_halo_loss_invalidates_frames_until_relock():
    """Sections 4.5 and 6.7: a failing superframe q costs the lock until the next training
    superframe, and every frame whose final span q_dead + 1 - 7 to q_dead + 1 holds a superframe
    that was not taken is invalid."""
    result, superframe = halo_loss_run()
    losses = result.neighbor_events(1, "loss")
    assert [event["superframe"] for event in losses] == [superframe]
    relock = TRAINING_PERIOD * ceil_div(superframe, TRAINING_PERIOD)
    assert [event["superframe"] for event in result.neighbor_events(1, "lock")][-1] == relock
    missing = set(range(superframe, relock))
    frames = range(5 * superframe - 60, 5 * relock + 40)
    flags = {frame: result.fields(frame)["invalid_link"] for frame in frames}
    expected = {frame: int(bool(missing & set(range(q_dead(frame, SEND_WINDOW) - 6,
                                                    q_dead(frame, SEND_WINDOW) + 2))))
                for frame in frames}
    assert flags == expected
    assert result.counter("NEIGHBOR_LOSS", 1) == 1


@functools.lru_cache(maxsize=None)
def halo_load_run(shift_superframes):
    scenario = Scenario(f"halo_load_{shift_superframes}")
    load = STEADY_FRAME + 60
    scenario.sync(32 * load, load + 5 * shift_superframes)
    return scenario.run(load + 140), load + 5 * shift_superframes


def test_load_keeps_neighbor_lock():
    """Section 4.5: a load while synchronized by 2^16 superframes changes nothing that the
    receivers use, so both keep their lock and the first normal frames have a valid halo."""
    result, first = halo_load_run(1 << 16)
    for side in (0, 1):
        assert result.neighbor_events(side, "loss") == []
        assert result.counter("NEIGHBOR_LOSS", side) == 0
    assert [result.fields(frame)["invalid_link"] for frame in range(first + 134, first + 140)] == [0] * 6


def test_load_renumbering_loses_lock_at_failing_check():
    """Sections 4.5 and 4.7: after a load by 2^15 superframes that the neighbors do not follow,
    the receivers keep their lock up to the first superframe of the new count that fails its
    check or breaks a rule, and count that loss."""
    result, first = halo_load_run(1 << 15)
    grid = ceil_div(first + 5 + 8, 5)
    for side in (0, 1):
        loss = result.neighbor_events(side, "loss")[0]
        assert loss["superframe"] >= grid
        assert result.counter("NEIGHBOR_LOSS", side) >= 1


def test_sender_reports_code_3_before_edge_link_locks():
    """Sections 3.4 and 4.4: codes are 3 while the edge link of the frames of the superframe
    before is invalid, and no hit is sent."""
    result = power_up_run()
    early = {q: word for q, word in result.neighbor_out(0).items()
             if max(reported_frames(q - 1, SEND_WINDOW)) <= 20 * 66}
    assert len(early) > 200
    for q in early:
        fields = result.superframe_out(0, q)
        assert fields["codes"] == [3] * 5 and fields["hits"] == [0, 0, 0], q


# ---------------------------------------------------------------------
# Sender without a frame count
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def idle_sender_run():
    scenario = Scenario("idle_sender", sync_frame=None)
    scenario.reset(2000, "link_right", 500)
    scenario.reset(12000, "core", 300)
    scenario.sync(32 * 200, 200)
    scenario.sync(32 * 500, 500)
    return scenario.run(700)


def test_sender_without_count_sends_idle():
    """Section 4.2: without a frame count a sender sends zeros, and during a link_right reset
    nothing (section 8.6). Superframe 74, composed before the core reset at 12000 ns, is sent
    whole, so the zeros start at its end."""
    result = idle_sender_run()
    superframe_end = 160 * 74 + Fraction(22 * 20, 3) + 160
    assert result.raw["neighbor_idle"][:2] == [[0, 2000], [2500, 32 * 200 + 160]]
    assert result.raw["neighbor_idle"][2] == pytest.approx([float(superframe_end), 32 * 500 + 160])


# ---------------------------------------------------------------------
# Halo release and sender grid
# ---------------------------------------------------------------------

def test_halo_records_released_at_fixed_cycles():
    """Section 4.5: hit slot s is released in slot s, the early codes in slots 3 to 7 and the
    final codes of the frames of q - 1 in slots 8 to 12, whatever the cable, on both core
    phases."""
    from corrientes_model import BoardRun

    for core_phase, cable in ((0, 0), (1, 25)):
        scenario = Scenario("halo_release", core_phase=core_phase, PIN_OFFSET=3)
        superframe = ordinary_superframe((STEADY_FRAME + 40) // 5)
        tag = (neighbor_newest_frame(superframe) - 10) % 32
        scenario.superframe(1, superframe, [0] * 5, [neighbor_hit(2, 60, tag, 9), neighbor_hit(4, 700, tag, 9)])
        stimulus = scenario.stimulus(32 * (STEADY_FRAME + 80))
        stimulus["neighbor_cable_ns"] = {"1": cable}
        run = BoardRun(stimulus)
        run.run()
        receiver = run.receivers[1]
        epoch = run.board.epochs[0]
        hits = [hit for hit in receiver.hits if hit.energy == 700]
        assert len(hits) == 1
        assert epoch.board_time(hits[0].arrived) == halo_release_ns(superframe, 1, 3, core_phase)
        early = {status.frame: status.arrived for status in receiver.statuses if not status.final}
        final = {status.frame: status.arrived for status in receiver.statuses if status.final}
        for position, frame in enumerate(reported_frames(superframe, SEND_WINDOW)):
            assert epoch.board_time(early[frame]) == halo_release_ns(superframe, 3 + position, 3, core_phase)
            assert epoch.board_time(final[frame]) == halo_release_ns(superframe + 1, 8 + position, 3,
                                                                     core_phase)


def test_sender_grid_after_load_and_reset():
    """Section 4.3: after a load whose first frame is N, superframes are given
    from ceil((N + 8) / 5) on, and after a link_right reset ending at t from
    ceil(t / 160) on."""
    scenario = Scenario("sender_grid")
    load_frame = STEADY_FRAME + 7
    scenario.sync(32 * (STEADY_FRAME - 2) + 12, load_frame)
    reset_end = 32 * (STEADY_FRAME + 200) + 50
    scenario.reset(reset_end - 300, "link_right", 300)
    result = scenario.run(STEADY_FRAME + 300)
    sent = sorted(result.neighbor_out(0))
    first_frame = load_frame + 5
    after_load = [q for q in sent if q >= ceil_div(first_frame, 5)]
    assert after_load[0] == ceil_div(first_frame + 8, 5)
    board_end = reset_end - 32 * (STEADY_FRAME - 2) - 12 + 32 * load_frame
    assert ceil_div(board_end, 160) in sent and ceil_div(board_end, 160) - 1 not in sent


# ---------------------------------------------------------------------
# Both directions
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def one_way_down_runs():
    left = Scenario("one_way_down_left")
    right = Scenario("one_way_down_right")
    superframe = ordinary_superframe((STEADY_FRAME + 40) // 5)
    training = TRAINING_PERIOD * ceil_div(superframe, TRAINING_PERIOD)
    start = 160 * superframe + NB_TX_LAG_NS
    left.neighbor_down["1"].append([start, 160 * training - 40])
    return run_pair(left, right, 5 * training + 60, 5 * training + 60), superframe


def test_each_direction_relocks_alone():
    """Sections 4.1 and 4.5, review V1: while the right board's lane to the left board is down
    the other direction keeps its lock, and the left receiver relocks at the first training
    superframe after the lane returns, without a search."""
    (left, right), superframe = one_way_down_runs()
    assert [event["superframe"] for event in left.neighbor_events(1, "loss")] == [superframe]
    relock = TRAINING_PERIOD * ceil_div(superframe, TRAINING_PERIOD)
    assert [event["superframe"] for event in left.neighbor_events(1, "lock")][-1] == relock
    assert len(left.neighbor_events(1, "search")) == 1
    assert right.neighbor_events(0, "loss") == []
    assert right.counter("NEIGHBOR_LOSS", 0) == 0
    assert left.counter("NEIGHBOR_LOSS", 1) == 1


def test_direction_down_invalidates_one_side():
    """Section 6.7: frames of the dead direction carry invalid_link on the left board only."""
    (left, right), superframe = one_way_down_runs()
    frame = 5 * superframe
    assert left.fields(frame)["invalid_link"] == 1
    assert right.fields(frame)["invalid_link"] == 0


@functools.lru_cache(maxsize=None)
def link_right_reset_run():
    scenario = Scenario("neighbor_link_right_reset")
    reset_end = 32 * (STEADY_FRAME + 40) + 50
    scenario.reset(reset_end - 500, "link_right", 500)
    return scenario.run(STEADY_FRAME + 40 + 2760), reset_end


def test_link_right_reset_costs_a_full_search():
    """Sections 4.3 and 4.5: a link_right reset drops the alignment, uncounted, and the search
    starts at the first training superframe whose window opens 200 ns after board time returns
    at superframe ceil(t / 160), to lock 16 training superframes later."""
    result, reset_end = link_right_reset_run()
    back = 160 * ceil_div(reset_end, 160)
    start = next(q for q in range(back // 160, back // 160 + 64)
                 if q % TRAINING_PERIOD == 0 and 160 * q + NB_TX_LAG_NS - 3 >= back + 200)
    for side in (0, 1):
        assert [event["event"] for event in result.neighbor_events(side)][-4:] == ["reset", "search", "aligned",
                                                                                 "lock"]
        assert result.neighbor_events(side, "search")[-1]["superframe"] == start
        assert result.neighbor_events(side, "lock")[-1]["superframe"] == start + 16 * TRAINING_PERIOD
        assert result.counter("NEIGHBOR_LOSS", side) == 0
