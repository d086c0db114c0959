# =====================================================================
# test_neighbor_link.py
# Neighbor link unit tests, traffic through two boards
# =====================================================================

import pathlib
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "neighbor_link"))

from neighbor_bench import Scenario, run_and_check  # noqa: E402
import neighbor_protocol as protocol  # noqa: E402
import neighbor_reference as ref  # noqa: E402


# Traffic
# ---------------------------------------------------------------------

def test_light_traffic():
    run_and_check(Scenario("light", seed=3, load=(0.3, 0.2)))


def test_overload_codes_and_discards():
    """Bursts beyond the relay rate: codes 1 and 2, and the discard counters."""
    scenario = Scenario("overload", seed=7, load=(1.0, 1.0), priority_share=0.85, end_ns=100000,
                        traffic=(1500, 40000))
    result, report = run_and_check(scenario)
    first, last = result.superframe_range()
    for side in (0, 1):
        frames, counts = result.expected(side, 0, last + 20)
        codes = {code for _, (_, frame_codes) in frames.items() for code in frame_codes}
        assert {1, 2} <= codes, f"side {side}: scenario sent codes {sorted(codes)}"
        normal, urgent = result.discards[side]
        assert (normal, urgent) == (counts["normal"], counts["priority"]), \
            f"side {side}: discards {(normal, urgent)} expected {counts}"


def test_relay_late_and_invalid_frames():
    """A hit in the last slots of its send window and an invalid link frame
    turn the next superframe's codes to 3."""
    window = 28
    extra = []
    for frame in (2200, 2400, 2600):
        slot = ref.slot_last(frame, window)
        assert ref.eligible(slot) > ref.deadline(frame, window)
        extra.append({"slot": slot, "frame": frame, "tower": 3, "energy": 900, "time": 5})
    scenario = Scenario("late", seed=5, load=(0.2, 0.2), extra=(tuple(extra), ()),
                        invalid=((), (2300, 2301)))
    result, _ = run_and_check(scenario)
    frames, counts = result.expected(0, 0, result.superframe_range()[1])
    assert counts["late"] >= 3
    assert result.discards[0][1] >= 3
    for frame in (2200, 2400, 2600):
        superframe = ref.deadline(frame, window) + 1
        assert frames[superframe][1] == [3] * 5
    frames, _ = result.expected(1)
    assert frames[ref.deadline(2300, window) + 1][1] == [3] * 5


def test_first_hit_kept_second_dropped():
    """A second hit of an edge tower in one frame is not relayed."""
    window = 28
    extra = []
    for frame in range(2200, 2300, 10):
        slot = ref.slot_open(frame) + 2
        extra.append({"slot": slot, "frame": frame, "tower": 5, "energy": 700, "time": 1})
        extra.append({"slot": slot + 4, "frame": frame, "tower": 5, "energy": 9, "time": 2})
    scenario = Scenario("double", seed=9, load=(0.2, 0.2), extra=(tuple(extra), ()))
    result, _ = run_and_check(scenario)
    frames, _ = result.expected(0)
    sent = [field for fields, _ in frames.values() for field in fields if field]
    for frame in range(2200, 2300, 10):
        relayed = [field for field in sent if (field >> 24) == 2 and (field >> 6) & 31 == frame % 32
                   and (field >> 11) & 0x1FFF in (700, 9)]
        assert [(field >> 11) & 0x1FFF for field in relayed] == [700]


@pytest.mark.parametrize("pin_offset,core_phase,cable_ab_ps", [(0, 1, 5000), (17, 0, 25000), (39, 1, 0)])
def test_offsets_and_phases(pin_offset, core_phase, cable_ab_ps):
    run_and_check(Scenario(f"offset_{pin_offset}_{core_phase}", seed=pin_offset + 1,
                           pin_offset=(pin_offset, pin_offset), core_phase=core_phase,
                           cable_ab_ps=cable_ab_ps, cable_ba_ps=25000 - cable_ab_ps))


@pytest.mark.parametrize("pin_offset,core_phase", [(0, 0), (1, 0), (2, 0), (3, 0), (4, 1), (5, 1), (17, 0),
                                                   (38, 1), (39, 0)])
def test_first_bit_on_board_grid(pin_offset, core_phase):
    """With the lane bits on the board time grid, superframe q leaves at bit
    88 + ceil(2.4 PIN_OFFSET) of board superframe q. On core_phase 1 the link
    divider starts one edge clock cycle (two lane bits) later, as the core
    divider does on its own edge clock."""
    scenario = Scenario(f"grid_{pin_offset}_{core_phase}", seed=pin_offset + 2, end_ns=20000,
                        pin_offset=(pin_offset, pin_offset), core_phase=core_phase,
                        plusargs=[f"+link_phase={10 * core_phase / 3:.6f}"])
    result = scenario.run()
    for side in (0, 1):
        shift = result.check_sent(side, exact=True)
        assert shift == 0, f"side {side}: superframes leave {shift} lane bits after bit 88 + ceil(2.4 PIN_OFFSET)"


def test_flush_sends_empty_superframes():
    """During a flush the sender drops every record and still sends each
    superframe at its exact bit, empty and with all five codes 3."""
    flush_ns, flush_length = 30000, 8000
    scenario = Scenario("flush", seed=21, load=(0.5, 0.5), end_ns=50000,
                        plusargs=["+link_phase=0", f"+discard_ns={flush_ns}", f"+discard_length={flush_length}"])
    result = scenario.run()
    low = Fraction(flush_ns + 1000)
    high = Fraction(flush_ns + flush_length - 160)
    for side in (0, 1):
        zeros = [time for time in result.zeros[side] if flush_ns * 1000 <= time <= (flush_ns + flush_length) * 1000]
        assert not zeros, f"side {side}: superframes sent as zeros during the flush at {zeros[:3]}"
        numbers = [q for q in range(200, 520) if low <= result.exact_ns(side, q) <= high]
        assert len(numbers) >= 35
        for q in numbers:
            value = protocol.superframe_bits(q, [], [3] * 5)
            assert 0 in result.pad_shift(side, q, value, exact=True), \
                f"side {side}: superframe {q} in the flush is not sent empty with codes 3"


# ---------------------------------------------------------------------
