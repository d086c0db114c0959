# =====================================================================
# test_resets.py
# Domain resets alone, in mid-traffic
# =====================================================================

import functools

from scenario import STEADY_FRAME, Scenario
from timeline import (LOAD_DELAY_NS, ceil_div, link_valid, s_check, slot_start_ns,
                      words_around_sync)
from word_formats import pack_trigger, unpack_trigger

SEND_WINDOW = 28

# ---------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------

CORE_RESET_NS = 32 * 400
CORE_RESET_LENGTH = 1024
# The command receiver needs 64 idle bits after its reset, so this is the
# first start bit it must take.
CORE_SYNC_FRAME = (CORE_RESET_NS + CORE_RESET_LENGTH + 256) // 32


@functools.lru_cache(maxsize=None)
def core_reset_run():
    scenario = Scenario("reset_core")
    scenario.reset(CORE_RESET_NS, "core", CORE_RESET_LENGTH)
    scenario.sync(32 * CORE_SYNC_FRAME, CORE_SYNC_FRAME)
    return scenario.run(CORE_SYNC_FRAME + 160)


def test_core_reset_unsynchronizes_and_busies():
    """Section 8.6: a core reset loses the count, stops the words and asserts busy."""
    result = core_reset_run()
    sync_ns = 32 * CORE_SYNC_FRAME
    assert result.state_at(CORE_RESET_NS - 500) == "running"
    assert result.state_at(CORE_RESET_NS + 500) == "unsynchronized"
    assert result.busy_at(CORE_RESET_NS - 500) == 0
    assert result.busy_at(CORE_RESET_NS + 500) == 1
    assert result.busy_at(sync_ns - 100) == 1
    silent = [frame for frame, release, _ in result.trigger
              if CORE_RESET_NS + 100 <= release <= sync_ns]
    assert not silent


def test_core_reset_keeps_word_handed_over():
    """Section 11: a word whose first bit is due less than 36 ns after a core reset starts
    is sent whole, and no later one is sent."""
    result = core_reset_run()
    releases = [release for _, release, _ in result.trigger
                if CORE_RESET_NS - 100 <= release <= CORE_RESET_NS + 100]
    assert releases and max(releases) < CORE_RESET_NS + 36
    assert max(releases) + 32 >= CORE_RESET_NS + 36


def test_core_reset_first_sync_after_reset_flushes():
    """Sections 8.1, 8.4 and 8.6: the first allowed sync after the reset loads and flushes."""
    result = core_reset_run()
    sync_ns = 32 * CORE_SYNC_FRAME
    assert result.counter("FLUSH_COUNT") == 2
    observed = [entry for entry in result.trigger if entry[1] > sync_ns]
    expected = words_around_sync(None, (CORE_SYNC_FRAME, sync_ns), SEND_WINDOW, 0,
                                 sync_ns, observed[-1][1])
    assert [(frame, release) for frame, release, _ in observed] == [
        (frame, release) for frame, release, _ in expected]
    for (frame, _, word), (_, _, kind) in zip(observed, expected):
        if kind == "flush":
            assert word == pack_trigger(frame, flush=1), frame
        else:
            assert unpack_trigger(word)["flush"] == 0, frame
    assert result.busy_at(sync_ns + LOAD_DELAY_NS + 4096 + 1000) == 0
    assert result.state_at(sync_ns + LOAD_DELAY_NS + 4096 + 1000) == "running"


# ---------------------------------------------------------------------
# Digitizer link domain reset
# ---------------------------------------------------------------------

# The link receiver writes a record into its crossing FIFO 13 link cycles
# after the slot ends at the pins. A reset before then loses the record.
CROSSING_NS = 13 * 20 / 3


def quiet_slot(period):
    """A slot of the period that is no frame's check slot."""
    checks = {s_check(frame, SEND_WINDOW) for frame in range(20 * period - 60, 20 * period + 60)}
    slot = 24 * period + 8
    while slot in checks:
        slot += 1
    assert slot < 24 * period + 20
    return slot


@functools.lru_cache(maxsize=None)
def link_reset_run():
    scenario = Scenario("reset_link_left")
    period = STEADY_FRAME // 20 + 2

    # The reset starts inside a slot that is no check slot, so the frames
    # it invalidates do not depend on whether that slot counts as lost.
    loss_slot = quiet_slot(period)
    reset_ns = int(slot_start_ns(loss_slot, 0)) + 10
    reset_length = 500
    scenario.reset(reset_ns, "link_left", reset_length)

    # A full search starts at the first header after the reset and locks
    # 66 header periods later. A check slot that ended less than the
    # crossing time before the reset loses its record, as if the loss had
    # come in that slot.
    search_period = ceil_div(3 * (reset_ns + reset_length), 80 * 24)
    lock_slot = 24 * (search_period + 66)
    while slot_start_ns(loss_slot, 0) + CROSSING_NS >= reset_ns:
        loss_slot -= 1
    return scenario.run(20 * (search_period + 66) + 4), period, loss_slot, lock_slot


def test_link_left_reset_relocks_after_full_search():
    """Sections 3.4, 3.5 and 8.6: a link_left reset invalidates frames until the full search."""
    result, period, loss_slot, lock_slot = link_reset_run()
    lock_period = lock_slot // 24
    frames = [20 * (lock_period - 1) + 1, 20 * lock_period, 20 * lock_period + 1]
    flags = {frame: result.fields(frame)["invalid_link"] for frame in frames}
    assert flags == {frames[0]: 1, frames[1]: 1, frames[2]: 0}


def test_link_left_reset_invalid_span():
    """Sections 3.7 and 8.6: frames whose check slot follows the reset are invalid."""
    result, period, loss_slot, lock_slot = link_reset_run()
    spans = [(0, loss_slot), (lock_slot, None)]
    frames = [frame for frame in range(20 * period - 30, 20 * period + 20)]
    flags = {frame: result.fields(frame)["invalid_link"] for frame in frames}
    expected = {frame: int(not link_valid(frame, SEND_WINDOW, spans)) for frame in frames}
    assert flags == expected


@functools.lru_cache(maxsize=None)
def link_reset_in_flight_run():
    scenario = Scenario("reset_link_left_in_flight")
    lost = STEADY_FRAME + 40
    reset_ns = int(slot_start_ns(s_check(lost, SEND_WINDOW) + 1, 0)) + 40
    kept = max(frame for frame in range(lost - 10, lost)
               if slot_start_ns(s_check(frame, SEND_WINDOW) + 1, 0) + CROSSING_NS < reset_ns)
    scenario.reset(reset_ns, "link_left", 200)
    return scenario.run(lost + 40), kept, lost


def test_link_left_reset_drops_records_in_flight():
    """Sections 3.7 and 8.6: a status still in the link receiver when its reset starts is lost."""
    result, kept, lost = link_reset_in_flight_run()
    frames = {frame["frame"]: frame["link_valid"] for frame in result.raw["debug"]["frames"]}
    assert frames[kept] == [1] * 8
    assert frames[lost] == [0] * 8
    assert all(frames[frame] == [0] * 8 for frame in range(kept + 1, lost))
