# =====================================================================
# test_release.py
# Release instant and flush words after the first sync
# =====================================================================

import functools

import pytest

from corrientes_model import BoardRun, Stimulus
from scenario import SYNC_FRAME, Scenario
from timeline import FLUSH_FRAMES_AFTER_SYNC, release_ns, words_around_sync
from word_formats import pack_command, pack_trigger, unpack_trigger

SETTINGS = [
    # send window, pin offset, core phase
    (28, 0, 0),
    (1, 0, 0),
    (20, 39, 0),
    (5, 17, 1),
    (28, 39, 1),
]

FIRST_NORMAL = SYNC_FRAME + FLUSH_FRAMES_AFTER_SYNC


@functools.lru_cache(maxsize=None)
def release_run(send_window, pin_offset, core_phase):
    scenario = Scenario(f"release_sw{send_window}_po{pin_offset}_phase{core_phase}",
                        core_phase=core_phase, SEND_WINDOW=send_window, PIN_OFFSET=pin_offset)
    return scenario.run(FIRST_NORMAL + 20)


@pytest.mark.parametrize("send_window, pin_offset, core_phase", SETTINGS)
def test_release_exactly_close_plus_1000(send_window, pin_offset, core_phase):
    """Section 2.4: every word leaves at 32 (N + 1 + SEND_WINDOW) + 4 PIN_OFFSET + 1000 ns."""
    result = release_run(send_window, pin_offset, core_phase)
    assert result.trigger, "no trigger words released"
    wrong = [(frame, release, release_ns(frame, send_window, pin_offset))
             for frame, release, _ in result.trigger
             if release != release_ns(frame, send_window, pin_offset)]
    assert not wrong, f"(frame, model, expected) {wrong[:5]}"


@pytest.mark.parametrize("send_window, pin_offset, core_phase", SETTINGS)
def test_every_frame_released_once_after_flush(send_window, pin_offset, core_phase):
    """Sections 2.4 and 8.4: one word per frame from F + 134 to the end of the run."""
    result = release_run(send_window, pin_offset, core_phase)
    frames = [frame for frame, _, _ in result.trigger if frame >= FIRST_NORMAL]
    assert len(frames) >= 21
    assert frames == list(range(FIRST_NORMAL, FIRST_NORMAL + len(frames)))


@pytest.mark.parametrize("send_window, pin_offset, core_phase", SETTINGS)
def test_first_sync_words_from_load(send_window, pin_offset, core_phase):
    """Sections 8.2 and 8.4: words start 52 ns (phase 1: 56 ns) after the load at F + 5, one per frame."""
    result = release_run(send_window, pin_offset, core_phase)
    last_ns = result.trigger[-1][1]
    expected = words_around_sync(None, (SYNC_FRAME, 32 * SYNC_FRAME), send_window, pin_offset,
                                 0, last_ns, core_phase)
    observed = [(frame, release) for frame, release, _ in result.trigger]
    assert observed == [(frame, release) for frame, release, _ in expected]


@pytest.mark.parametrize("send_window, pin_offset, core_phase", SETTINGS)
def test_first_sync_flush_words(send_window, pin_offset, core_phase):
    """Sections 7.2 and 8.4: words below F + 134 carry only flush, frame number and CRC."""
    result = release_run(send_window, pin_offset, core_phase)
    flush_words = 0
    for frame, release, word in result.trigger:
        if frame < FIRST_NORMAL:
            assert word == pack_trigger(frame, flush=1), f"frame {frame}: {word:016x}"
            flush_words += 1
        else:
            fields = unpack_trigger(word)
            assert fields["crc_ok"] and fields["flush"] == 0, f"frame {frame}: {word:016x}"
    assert result.counter("FLUSH_FRAMES") == flush_words
    assert result.counter("FLUSH_COUNT") == 1


# ---------------------------------------------------------------------
# Rejected command words
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def bad_command_run():
    scenario = Scenario("bad_commands")
    # A sync that would shift the count, with its CRC broken
    scenario.raw_command(32 * 400, pack_command("sync", 403) ^ 1)
    # An unknown type with a good CRC
    scenario.raw_command(32 * 410, pack_command(5, 410))
    return scenario.run(FIRST_NORMAL + 400)


def test_bad_command_words_ignored():
    """Section 8.1: a failing CRC or an unknown type is counted and changes nothing."""
    result = bad_command_run()
    reference = release_run(28, 0, 0)
    assert result.counter("COMMAND_ERROR") == 2
    assert result.counter("FLUSH_COUNT") == 1
    assert result.counter("SYNC_MATCH") == 0
    for frame, release, word in result.trigger:
        assert release == release_ns(frame, 28, 0), frame
        if frame >= FIRST_NORMAL:
            assert unpack_trigger(word)["flush"] == 0, frame
    assert result.raw["busy"] == reference.raw["busy"]


def first_words(core_phase, frame_clock_ns, reset_ns=None):
    stimulus = Stimulus("barrel", end_ns=6400, core_phase=core_phase)
    stimulus.sync(256, SYNC_FRAME)
    if reset_ns is not None:
        stimulus.reset(reset_ns, "core", 200)
        stimulus.sync(32 * 170 + 24, 170)
    if frame_clock_ns is not None:
        stimulus.frame_clock_ns = frame_clock_ns
    return [release for _, release, _ in BoardRun(stimulus).run()["trigger"]]


@pytest.mark.parametrize("core_phase", (0, 1))
@pytest.mark.parametrize("frame_clock_ns, first", [(None, 488), (456, 488), (464, 520), (480, 488)])
def test_frame_clock_word_at_first_load(core_phase, frame_clock_ns, first):
    """Section 8.4: a new-count word that would start inside the frame clock word in progress at
    the switch of a load while unsynchronized is not sent."""
    clock = None if frame_clock_ns is None else [frame_clock_ns]
    assert first_words(core_phase, clock)[0] == first


def test_frame_clock_grid_kept_through_core_reset():
    """Sections 7.3 and 8.4: after a core reset the frame clock keeps the grid of the last word,
    so a load six ref cycles off it loses its first new-count word."""
    words = first_words(0, [456], reset_ns=4800)
    before = [release for release in words if release < 4800]
    after = [release for release in words if release > 5000]
    switch = 32 * 170 + 24 + 160 + 52
    assert before[-1] % 32 == 8
    # The word due 20 ns after the switch would start inside the clock word
    # from switch - 4 ns on the old grid
    assert after[0] == switch + 20 + 32
