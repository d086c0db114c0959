# =====================================================================
# test_input_rule.py
# One hit per tower, boundary hits and configuration loads
# =====================================================================

import functools

import pytest

from cluster_math import mean_time, pattern
from scenario import STEADY_FRAME, Scenario
from timeline import s_open
from word_formats import neighbor_hit


def candidate(result, frame):
    fields = result.fields(frame)
    return fields["count"], fields["position"], fields["sum"], fields["mean"], fields["pattern"]


# ---------------------------------------------------------------------
# Close pair of one tower across a frame edge
# ---------------------------------------------------------------------

# Tower (5, 5) has a frame-N hit at 54 counts and a frame-N + 1 hit at 10
# counts, 20 counts (10 ns) apart, closer than the input rule allows. The
# frame-N hit is the boundary hit, since 64 - 54 <= WINDOW for both windows.
PAIR_TIMES = (54, 10)


@functools.lru_cache(maxsize=None)
def pair_run(window, energies):
    scenario = Scenario(f"close_pair_w{window}_{energies[0]}_{energies[1]}", CLASS0_MASK=0, WINDOW=window)
    frame = STEADY_FRAME
    for delta, (energy, time) in enumerate(zip(energies, PAIR_TIMES)):
        scenario.hit(frame + delta, 5, 5, energy, time)
    return scenario.run(frame + 3), frame


PAIR_CASES = [
    # 20 counts lie outside a window of 16, so each hit is a seed on its own
    (16, (400, 300), (True, True)),
    (16, (300, 400), (True, True)),
    # inside a window of 31 the frame-N + 1 hit is still no boundary hit, so
    # it meets no frame-N hit and each hit is a seed
    (31, (400, 300), (True, True)),
    (31, (300, 400), (True, True)),
]


@pytest.mark.parametrize("window, energies, seeds", PAIR_CASES)
def test_close_pair_across_edge(window, energies, seeds):
    """Sections 3.6 and 6.3: both hits of a pair 10 ns apart across an edge are kept, none is
    counted, and the frame-N hit is the boundary hit."""
    result, frame = pair_run(window, energies)
    for delta, (energy, time, seed) in enumerate(zip(energies, PAIR_TIMES, seeds)):
        expected = (1, 85, energy, time, pattern([(0, 0)])) if seed else (0, 0, 0, 0, 0)
        assert candidate(result, frame + delta) == expected, delta
    assert result.counter("DOUBLE_HIT", 5) == 0


# ---------------------------------------------------------------------
# Second hits of a tower in one frame
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def double_hit_run():
    scenario = Scenario("double_hits", CLASS0_MASK=0)
    frame = STEADY_FRAME
    first = scenario.hit(frame, 5, 5, 300, 20)
    second = scenario.hit(frame, 5, 5, 500, 30, earliest=first + 1)
    scenario.hit(frame, 5, 5, 700, 40, earliest=second + 1)

    # Edge tower (3, 0) on link 0: the second hit comes ten slots after the
    # first, which is then already in a superframe to the left neighbor.
    edge_frame = frame + 40
    edge_first = scenario.hit(edge_frame, 3, 0, 300, 20)
    edge_second = scenario.hit(edge_frame, 3, 0, 900, 25, earliest=edge_first + 10)
    assert edge_second - edge_first >= 10
    return scenario.run(edge_frame + 3), frame, edge_frame


def test_second_hit_in_frame_dropped_and_counted():
    """Section 3.6: the first hit of a tower in a frame is kept, later ones are dropped and
    counted in DOUBLE_HIT of the tower's link."""
    result, frame, _ = double_hit_run()
    assert candidate(result, frame) == (1, 85, 300, 20, pattern([(0, 0)]))
    assert [result.counter("DOUBLE_HIT", link) for link in range(8)] == [1, 0, 0, 0, 0, 2, 0, 0]


def test_relayed_edge_hit_never_replaced():
    """Section 3.6, review V6: a second hit of an edge tower is neither written nor relayed,
    so the sender and its neighbor hold the same hit."""
    result, _, frame = double_hit_run()
    assert candidate(result, frame) == (1, 48, 300, 20, pattern([(0, 0)]))
    sent = result.sent_hits(0)
    assert neighbor_hit(3, 300, frame % 32, 20) in sent
    assert not [hit for hit in sent if (hit >> 11) & 0x1FFF == 900]


@functools.lru_cache(maxsize=None)
def halo_double_run():
    # Frame N_max of superframe q has its deadline about 36 superframes
    # later, so both halo hits reach the map store long before its read.
    scenario = Scenario("halo_double_hits", CLASS0_MASK=0)
    superframe = (STEADY_FRAME + 60) // 5
    frame = (5 * (6 * superframe - 4)) // 6
    scenario.superframe(1, superframe, [0] * 5, [neighbor_hit(5, 200, frame % 32, 20),
                                                 neighbor_hit(5, 500, frame % 32, 20)])
    scenario.hit(frame, 5, 15, 300, 20)
    return scenario.run(frame + 3), frame


def test_second_halo_hit_dropped_and_counted():
    """Section 3.6: the halo writer keeps the first hit of a halo tower in a frame and counts
    the second in HALO_DOUBLE_HIT; (5, 15) beats the kept 200 MeV hit and seeds."""
    result, frame = halo_double_run()
    count, position, total, _, bits = candidate(result, frame)
    assert (count, position, total, bits) == (1, 16 * 5 + 15, 500, pattern([(0, 0), (0, 1)]))
    assert [result.counter("HALO_DOUBLE_HIT", side) for side in (0, 1)] == [0, 1]


# ---------------------------------------------------------------------
# Frame-edge showers seen from both frames
# ---------------------------------------------------------------------

# (frame offset, row, column, energy, raw time). The first shower peaks at
# the end of frame N, the second at the start of frame N + 1, and each
# spreads over both frames.
SHOWER_N = [(0, 5, 5, 1000, 62), (0, 5, 6, 300, 60), (1, 4, 5, 400, 2), (1, 6, 6, 200, 4),
            (1, 4, 4, 100, 1)]
SHOWER_NEXT = [(1, 2, 10, 1000, 1), (0, 2, 11, 500, 63), (0, 3, 10, 300, 58), (1, 1, 9, 200, 3)]


@functools.lru_cache(maxsize=None)
def shower_run(image):
    scenario = Scenario(f"edge_showers_{image}", image=image, CLASS0_MASK=0)
    frame = STEADY_FRAME
    for delta, row, column, energy, time in SHOWER_N + SHOWER_NEXT:
        scenario.hit(frame + delta, row, column, energy, time)
    return scenario.run(frame + 3), frame, scenario.columns


def shower_cluster(hits, columns):
    seed_delta, seed_row, seed_column = hits[0][:3]
    members = [(energy, 64 * (delta - seed_delta) + time) for delta, _, _, energy, time in hits]
    offsets = [(row - seed_row, column - seed_column) for _, row, column, _, _ in hits]
    return (columns * seed_row + seed_column, sum(energy for energy, _ in members), pattern(offsets),
            mean_time(members))


@pytest.mark.parametrize("image", ["barrel", "endcap"])
def test_frame_edge_showers_seen_from_both_frames(image):
    """Sections 6.3 to 6.5: each shower across a frame edge gives exactly one cluster, in the
    frame of its peak, whose window takes hits from both frames."""
    result, frame, columns = shower_run(image)
    assert result.clusters(frame) == [shower_cluster(SHOWER_N, columns)]
    assert result.clusters(frame + 1) == [shower_cluster(SHOWER_NEXT, columns)]
    assert result.clusters(frame - 1) == [] and result.clusters(frame + 2) == []


def test_frame_edge_shower_arithmetic():
    """Section 6.6: the shower sums and means worked by hand."""
    assert shower_cluster(SHOWER_N, 16)[1] == 2000
    assert shower_cluster(SHOWER_NEXT, 16)[1] == 2000
    assert mean_time([(1000, 62), (300, 60), (400, 66), (200, 68), (100, 65)]) == 63
    assert mean_time([(1000, 1), (500, -1), (300, -6), (200, 3)]) == 0


# ---------------------------------------------------------------------
# Configuration write in mid-traffic
# ---------------------------------------------------------------------

CONFIG_SYNC_FRAME = STEADY_FRAME + 100
OFFSET_POSITION = 16 * 9 + 9
NEW_VALUES = {"SEED_THRESHOLD": 250, "PATTERN_THRESHOLD": 120, "WINDOW": 8}


@functools.lru_cache(maxsize=None)
def config_run():
    """Frames before the write, between the write and the flush, and after the flush.

    The write lands while the hits of the first frame are in the map and
    before its read. An 8 ns sync shift keeps the links locked through the
    flush."""
    scenario = Scenario("config_write_mid_traffic", CLASS0_MASK=0)
    frames = {"before": STEADY_FRAME, "between": STEADY_FRAME + 40, "after": CONFIG_SYNC_FRAME + 150}
    write_ns = 32 * (STEADY_FRAME + 10)
    assert 80 * s_open(STEADY_FRAME) / 3 < write_ns
    for index in range(8):
        scenario.write_register(write_ns, "SEED_THRESHOLD", NEW_VALUES["SEED_THRESHOLD"], index)
    scenario.write_register(write_ns, "PATTERN_THRESHOLD", NEW_VALUES["PATTERN_THRESHOLD"])
    scenario.write_register(write_ns, "WINDOW", NEW_VALUES["WINDOW"])
    scenario.write_register(write_ns, "TIME_OFFSET", 10, OFFSET_POSITION)
    scenario.sync(32 * CONFIG_SYNC_FRAME + 8, CONFIG_SYNC_FRAME)
    for frame in frames.values():
        scenario.hit(frame, 2, 2, 200, 20)
        scenario.hit(frame, 9, 9, 800, 60)
        scenario.hit(frame, 9, 10, 100, 60)
        scenario.hit(frame + 1, 10, 9, 300, 6)
    return scenario.run(frames["after"] + 3), frames


# (2, 2) is a seed only below a threshold of 250. (9, 10) sets its pattern
# bit only below 120. (10, 9) lies 10 counts after (9, 9), inside a window of
# 16 and outside one of 8, where it seeds on its own. The offset of (9, 9)
# moves its corrected time from 60 to 70.
OLD_CLUSTERS = {
    0: [(16 * 2 + 2, 200, pattern([(0, 0)]), 20),
        (16 * 9 + 9, 1200, pattern([(0, 0), (0, 1), (1, 0)]), mean_time([(800, 60), (100, 60), (300, 70)]))],
    1: [],
}
NEW_CLUSTERS = {
    0: [(16 * 9 + 9, 900, pattern([(0, 0)]), mean_time([(800, 70), (100, 60)]))],
    1: [(16 * 10 + 9, 300, pattern([(0, 0)]), 6)],
}


@pytest.mark.parametrize("when", ["before", "between", "after"])
def test_configuration_takes_effect_at_next_flush(when):
    """Section 10: a configuration write in mid-traffic leaves every frame before the next
    flush on the old values, seed-eligible and pattern bits included, and the frames after
    the flush use the new ones."""
    result, frames = config_run()
    expected = NEW_CLUSTERS if when == "after" else OLD_CLUSTERS
    for delta in (0, 1):
        assert result.clusters(frames[when] + delta) == expected[delta], delta
