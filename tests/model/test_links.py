# =====================================================================
# test_links.py
# Lateness, link validity, loss and relock
# =====================================================================

import functools

from scenario import STEADY_FRAME, Scenario
from timeline import frame_of_hit, is_header_slot, link_valid, s_check, s_last, s_open
from word_formats import header_word, hit_data, pack_data_word, pack_hit

SEND_WINDOW = 28


def first_frame(start, condition):
    frame = start
    while not condition(frame):
        frame += 1
    return frame


def invalid_flags(result, frames):
    return {frame: result.fields(frame)["invalid_link"] for frame in frames}


def expected_invalid(frames, spans):
    return {frame: int(not link_valid(frame, SEND_WINDOW, spans)) for frame in frames}


# ---------------------------------------------------------------------
# Lateness at the close
# ---------------------------------------------------------------------

LATE_WINDOW = 20


@functools.lru_cache(maxsize=None)
def lateness_run():
    # A window of 20 frames keeps a hit a few slots after S_check(N) inside
    # the 32-frame tag range, so it still resolves to frame N.
    scenario = Scenario("lateness", CLASS0_MASK=0, SEND_WINDOW=LATE_WINDOW)

    def clear_boundary(frame):
        last = s_last(frame, LATE_WINDOW)
        return not is_header_slot(last) and not is_header_slot(last + 1)

    on_time_frame = first_frame(STEADY_FRAME, clear_boundary)
    late_frame = first_frame(on_time_frame + 40, clear_boundary)
    after_check_frame = first_frame(
        late_frame + 40, lambda frame: not is_header_slot(s_check(frame, LATE_WINDOW) + 1))

    scenario.hit(on_time_frame, 5, 5, 300, 20, slot=s_last(on_time_frame, LATE_WINDOW))
    late_slot = s_last(late_frame, LATE_WINDOW) + 1
    scenario.late_hit(late_frame, 6, 3, 300, 20, slot=late_slot)
    after_slot = s_check(after_check_frame, LATE_WINDOW) + 1
    scenario.late_hit(after_check_frame, 7, 12, 300, 20, slot=after_slot)
    assert frame_of_hit(late_slot, late_frame % 32) == late_frame
    assert frame_of_hit(after_slot, after_check_frame % 32) == after_check_frame
    result = scenario.run(after_check_frame + 3)
    return result, on_time_frame, late_frame, after_check_frame


def test_hit_in_last_on_time_slot_is_written():
    """Section 3.6: a hit in the last on-time slot of its frame is written."""
    result, frame, _, _ = lateness_run()
    fields = result.fields(frame)
    assert fields["count"] == 1
    assert (fields["position"], fields["sum"]) == (16 * 5 + 5, 300)
    assert fields["late_hits"] == 0
    assert result.counter("LATE_COUNT", 5) == 0


def test_hit_one_slot_after_close_is_late_and_counted():
    """Section 3.6: a hit one slot after the last on-time slot is late, counted, never written."""
    result, _, frame, _ = lateness_run()
    fields = result.fields(frame)
    assert fields["count"] == 0 and fields["sum"] == 0
    assert fields["late_hits"] == 1
    assert result.counter("LATE_COUNT", 3) == 1


def test_late_hit_after_check_slot_is_counted_without_flag():
    """Section 3.6: a late hit after S_check(N) is counted but does not flag frame N."""
    result, _, _, frame = lateness_run()
    fields = result.fields(frame)
    assert fields["count"] == 0
    assert fields["late_hits"] == 0
    assert result.counter("LATE_COUNT", 4) == 1


# ---------------------------------------------------------------------
# Validity around a loss
# ---------------------------------------------------------------------

def bad_parity_word(link):
    return pack_hit(link, 4, 200, 0, 0) ^ 1


@functools.lru_cache(maxsize=None)
def loss_run(offset):
    """Loss on link 3 at S_check(N) + offset; relock at the next header."""
    scenario = Scenario(f"loss_at_check_plus_{offset}")
    frame = first_frame(STEADY_FRAME, lambda candidate: (
        not is_header_slot(s_check(candidate, SEND_WINDOW) + offset)
        and (s_check(candidate, SEND_WINDOW) + offset) % 24 < 12))
    loss_slot = s_check(frame, SEND_WINDOW) + offset
    scenario.word(3, loss_slot, bad_parity_word(3))
    relock_slot = 24 * (loss_slot // 24 + 1)
    last = relock_slot * 5 // 6 + 6
    return scenario.run(last), frame, loss_slot, relock_slot


def test_loss_at_check_slot_invalidates_frame():
    """Section 3.7: a loss in slot S_check(N) makes N invalid and leaves N - 1 valid."""
    result, frame, loss_slot, _ = loss_run(0)
    fields = invalid_flags(result, [frame - 1, frame])
    assert fields == {frame - 1: 0, frame: 1}
    assert result.counter("LOSS_COUNT", 3) == 1


def test_loss_after_check_slot_leaves_frame_valid():
    """Section 3.7: a loss one slot after S_check(N) leaves N valid."""
    result, frame, loss_slot, _ = loss_run(1)
    fields = invalid_flags(result, [frame, frame + 1])
    assert fields[frame] == 0
    assert fields[frame + 1] == int(s_check(frame + 1, SEND_WINDOW) >= loss_slot)


def test_relock_after_open_leaves_frame_invalid():
    """Section 3.7: relock at header slot 24P = S_open(20P) leaves 20P invalid, 20P + 1 valid."""
    result, frame, loss_slot, relock_slot = loss_run(0)
    period = relock_slot // 24
    assert s_open(20 * period) == relock_slot
    fields = invalid_flags(result, [20 * period - 1, 20 * period, 20 * period + 1])
    assert fields == {20 * period - 1: 1, 20 * period: 1, 20 * period + 1: 0}


def test_loss_and_relock_flag_exact_frames():
    """Section 3.7: the invalid frames are exactly those between the loss and the relock."""
    result, frame, loss_slot, relock_slot = loss_run(0)
    frames = range(frame - 4, relock_slot * 5 // 6 + 4)
    spans = [(0, loss_slot), (relock_slot, None)]
    assert invalid_flags(result, frames) == expected_invalid(frames, spans)


# ---------------------------------------------------------------------
# Word from another link
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def foreign_word_run():
    scenario = Scenario("foreign_word")
    frame = first_frame(STEADY_FRAME, lambda candidate: (
        not is_header_slot(s_check(candidate, SEND_WINDOW))
        and s_check(candidate, SEND_WINDOW) % 24 < 12))
    loss_slot = s_check(frame, SEND_WINDOW)
    # Packed for link 1 and sent on link 0, it fails only the key bit.
    scenario.word(0, loss_slot, pack_data_word(1, hit_data(2, 100, 3, 1)))
    relock_slot = 24 * (loss_slot // 24 + 1)
    return scenario.run(relock_slot * 5 // 6 + 6), frame, loss_slot, relock_slot


def test_word_from_other_link_loses_lock():
    """Section 3.5: a link-1 word on link 0 fails k, so link 0 is lost in that slot."""
    result, frame, loss_slot, relock_slot = foreign_word_run()
    frames = range(frame - 2, relock_slot * 5 // 6 + 4)
    assert invalid_flags(result, frames) == expected_invalid(
        frames, [(0, loss_slot), (relock_slot, None)])
    assert result.counter("LOSS_COUNT", 0) == 1


# ---------------------------------------------------------------------
# Stuck energy lane after a good header
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def stuck_lane_run():
    scenario = Scenario("stuck_energy_lane", CLASS0_MASK=0)

    # Odd period, so the last header bit on lane 1 is already 1.
    period = first_frame(STEADY_FRAME // 20 + 2, lambda candidate: candidate % 2 == 1)
    header_ns = 640 * period
    scenario.lane_event(4, 1, "stuck", header_ns + 26, [1, header_ns + 300])
    loss_slot = 24 * period + 1
    relock_slot = 24 * (period + 1)

    during = first_frame(20 * period - 40, lambda frame: s_check(frame, SEND_WINDOW) >= loss_slot)
    after = 20 * (period + 1) + 1
    # Frames beside an invalid one flag their clusters too (N - 1 and N + 1).
    flagged = {during - 2: 0, during - 1: 1, during: 1, after - 1: 1, after: 1, after + 1: 0}
    for frame in flagged:
        scenario.hit(frame, 5, 5, 400, 20)
    return scenario.run(after + 4), flagged, during, after, loss_slot, relock_slot


def test_stuck_energy_lane_after_good_header():
    """Sections 3.3 and 3.7: a stuck lane is lost at its first word, later frames are invalid."""
    result, flagged, during, after, loss_slot, relock_slot = stuck_lane_run()
    frames = range(during - 4, after + 4)
    assert invalid_flags(result, frames) == expected_invalid(
        frames, [(0, loss_slot), (relock_slot, None)])
    assert result.counter("LOSS_COUNT", 4) == 1


def test_stuck_energy_lane_flags_touching_clusters():
    """Sections 3.7 and 6.7: clusters touching the stuck link in N - 1 to N + 1 are flagged."""
    result, flagged, _, _, _, _ = stuck_lane_run()
    for frame, flag in flagged.items():
        fields = result.fields(frame)
        assert (fields["count"], fields["position"], fields["sum"]) == (1, 85, 400), frame
        assert fields["candidate_invalid"] == flag, frame


def test_stuck_energy_lane_writes_no_garbage():
    """Section 3.5: words after the loss are discarded, so no other cluster appears."""
    result, flagged, during, after, _, _ = stuck_lane_run()
    for frame in range(during - 4, after + 4):
        assert result.fields(frame)["count"] == int(frame in flagged), frame


# ---------------------------------------------------------------------
# Full search
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def full_search_run():
    scenario = Scenario("full_search")
    period = STEADY_FRAME // 20 + 2
    loss_slot = 24 * period - 5
    scenario.word(2, loss_slot, bad_parity_word(2))
    scenario.word(2, 24 * period, header_word(period, 2) ^ 1)
    lock_slot = 24 * (period + 66)
    return scenario.run(20 * (period + 66) + 6), period, loss_slot, lock_slot


def test_full_search_locks_after_66_periods():
    """Section 3.4: a failed header starts a full search that locks 66 header periods later."""
    result, period, loss_slot, lock_slot = full_search_run()
    lock_period = lock_slot // 24
    fields = invalid_flags(result, [20 * (lock_period - 1) + 1, 20 * lock_period,
                                    20 * lock_period + 1])
    assert fields == {20 * (lock_period - 1) + 1: 1, 20 * lock_period: 1, 20 * lock_period + 1: 0}


def test_full_search_invalid_span():
    """Section 3.4: frames from the loss to the lock 66 periods on are invalid, others valid."""
    result, period, loss_slot, lock_slot = full_search_run()
    spans = [(0, loss_slot), (lock_slot, None)]
    frames = list(range(20 * period - 30, 20 * period + 10))
    frames += list(range(lock_slot * 5 // 6 - 10, lock_slot * 5 // 6 + 6))
    assert invalid_flags(result, frames) == expected_invalid(frames, spans)
    assert result.counter("LOSS_COUNT", 2) == 1
