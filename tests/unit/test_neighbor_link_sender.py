# =====================================================================
# test_neighbor_link_sender.py
# Neighbor sender at loads, flushes and core resets
# =====================================================================

import pathlib
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "neighbor_link"))

from neighbor_bench import BIT_NS, FRAME_BASE, INPUT_CYCLES, SIDES, Scenario, send_bit_ns, superframe_at  # noqa: E402
import neighbor_protocol as protocol  # noqa: E402
import neighbor_reference as ref  # noqa: E402


# ---------------------------------------------------------------------
# Sender after a sync, a flush and a core reset
# ---------------------------------------------------------------------

@pytest.mark.parametrize("pin_offset,core_phase", [(0, 0), (0, 1), (3, 0), (17, 1), (39, 0)])
def test_first_superframes_after_sync(pin_offset, core_phase):
    """The sender takes up the board time at superframe ceil((N + 8) / 5), N
    being the first frame after the sync, and sends that superframe and the
    next ones whole at their exact bit, whitened with their own number."""
    sync_ns = 400
    scenario = Scenario(f"first_{pin_offset}_{core_phase}", seed=pin_offset + 31, end_ns=6000,
                        sync_ns=sync_ns, load=(0.0, 0.0), pin_offset=(pin_offset, pin_offset),
                        core_phase=core_phase, plusargs=[f"+link_phase={10 * core_phase / 3:.6f}"])
    result = scenario.run()
    first_frame = FRAME_BASE + -(-(sync_ns - 4 * core_phase) // 32)
    first = -(-(first_frame + 8) // 5)
    for side in (0, 1):
        frames, _ = result.expected(side, first, first + 4)
        for superframe, (fields, codes) in frames.items():
            value = protocol.superframe_bits(superframe, fields, codes)
            assert 0 in result.pad_shift(side, superframe, value, exact=True), \
                f"side {side}: superframe {superframe} is not sent whole at its bit"


def test_records_below_first_normal_frame_dropped():
    """After a flush the relay drops the hits and status records of frames
    below the first normal frame, as the map store does, so the superframes
    whose previous frames lie below it carry codes 3."""
    flush_ns, flush_length = 30016, 4112
    first_normal = FRAME_BASE + flush_ns // 32 + 129
    first_slot = int((flush_ns + flush_length + 300 + 32 * FRAME_BASE) * 3 // 80)
    extra = [tuple({"slot": first_slot + 3 * index, "frame": first_normal - 6 + index, "tower": 2 * index + side,
                    "energy": 400 + index, "time": 7} for index in range(8)) for side in SIDES]
    scenario = Scenario("first_normal", seed=23, load=(0.5, 0.5), end_ns=48000,
                        traffic=(flush_ns + flush_length + 200 - 400, None),
                        extra=tuple(extra),
                        plusargs=[f"+discard_ns={flush_ns}", f"+discard_length={flush_length}",
                                  f"+first_normal={first_normal}"])
    result = scenario.run()
    low = superframe_at(flush_ns + flush_length + 400)
    high = result.superframe_range()[1]
    for side in (0, 1):
        hits = [hit for hit in scenario.hits[side] if hit["frame"] >= first_normal]
        statuses = {frame: valid for frame, valid in scenario.statuses[side].items() if frame >= first_normal}
        frames, _ = ref.relay(hits, statuses, scenario.send_window, scenario.priority_min, SIDES[side],
                              low, high)
        assert any(hit["frame"] < first_normal for hit in scenario.hits[side])
        assert result.check_sent(side, frames) is not None


@pytest.mark.parametrize("pin_offset,core_phase,after", [(0, 0, 0), (0, 0, 1), (0, 0, 18), (5, 1, 19), (5, 1, 0)])
def test_core_reset_finishes_composed_superframe(pin_offset, core_phase, after):
    """A core reset first seen at the edge that ends core cycle K: superframe q,
    composed in cycle c, is sent whole if K > c, with all codes 3 unless
    K > c + 18, and every later superframe is zeros."""
    superframe = 330
    compose = 20 * superframe + INPUT_CYCLES - 9 + -(-(pin_offset - core_phase) // 2)
    last = compose + after
    reset_ns = 8 * (last - 4 * FRAME_BASE) + 4 * core_phase
    scenario = Scenario(f"core_reset_{pin_offset}_{core_phase}_{after}", seed=3, end_ns=24000,
                        pin_offset=(pin_offset, pin_offset), core_phase=core_phase, traffic=(1500, 19000),
                        plusargs=[f"+link_phase={10 * core_phase / 3:.6f}", f"+core_reset_ns={reset_ns}",
                                  "+core_reset_length=2000"])
    result = scenario.run()
    for side in (0, 1):
        frames, _ = result.expected(side, superframe - 1, superframe)
        fields, codes = frames[superframe]
        if after < 1:
            value = 0
        else:
            value = protocol.superframe_bits(superframe, fields, codes if after > 18 else [3] * 5)
        assert 0 in result.pad_shift(side, superframe, value, exact=True), f"side {side}: superframe {superframe}"
        before = protocol.superframe_bits(superframe - 1, *frames[superframe - 1])
        assert 0 in result.pad_shift(side, superframe - 1, before, exact=True)
        for later in range(superframe + 1, superframe + 10):
            assert 0 in result.pad_shift(side, later, 0, exact=True), f"side {side}: superframe {later} not zeros"


@pytest.mark.parametrize("core_phase", [0, 1])
@pytest.mark.parametrize("pin_offset", [0, 2])
def test_first_bit_at_every_link_phase(pin_offset, core_phase):
    """Off the nominal link clock phase, as after a sync off the link PLL's
    20 ns grid, superframes leave at the bit that the link clock phase gives."""
    for step in range(10):
        link_phase = Fraction(2, 3) * step
        scenario = Scenario(f"phase_{pin_offset}_{core_phase}_{step}", seed=step + 1, end_ns=4000,
                            load=(0.0, 0.0), pin_offset=(pin_offset, pin_offset), core_phase=core_phase,
                            plusargs=[f"+link_phase={float(link_phase):.6f}"])
        result = scenario.run()
        start = Fraction(result.bits_start_ps, 1000)
        superframe = 210
        for side in (0, 1):
            frames, _ = result.expected(side, superframe, superframe)
            value = format(protocol.superframe_bits(superframe, *frames[superframe]), "096b")
            want = send_bit_ns(superframe, pin_offset, core_phase, link_phase) - 32 * FRAME_BASE
            position = (want - start) / BIT_NS
            assert abs(position - round(position)) < Fraction(1, 100), f"bit at {float(want)} ns is off the lane grid"
            position = round(position)
            assert result.bits[side][position:position + 96] == value, \
                f"side {side}, link phase {float(link_phase):.3f} ns: superframe {superframe} not at {float(want)} ns"
