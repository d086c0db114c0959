# =====================================================================
# test_clustering.py
# Seeds, window capture, mean time, flags and candidates
# =====================================================================

import functools

import pytest

from cluster_math import mean_time, pattern, reciprocal
from scenario import STEADY_FRAME, Scenario

# ---------------------------------------------------------------------
# Directed cases
# ---------------------------------------------------------------------

# A case lists its hits as (frame offset, row, column, energy, raw time)
# and its clusters as (frame offset, row, column, members, pattern
# offsets), members being (energy, relative time) of every in-window hit.
# Relative times include the tower offsets of OFFSETS below.

OFFSETS = {16 * 9 + 10: 31, 16 * 12 + 3: -20}

CASES = {
    # seed order and tie-break
    "energy_order": (
        [(0, 5, 5, 300, 20), (0, 5, 6, 200, 20)],
        [(0, 5, 5, [(300, 20), (200, 20)], [(0, 0), (0, 1)])]),
    "row_tie": (
        [(0, 5, 5, 200, 20), (0, 6, 5, 200, 20)],
        [(0, 5, 5, [(200, 20), (200, 20)], [(0, 0), (1, 0)])]),
    "column_tie": (
        [(0, 7, 9, 200, 20), (0, 7, 8, 200, 20)],
        [(0, 7, 8, [(200, 20), (200, 20)], [(0, 0), (0, 1)])]),
    "row_before_column": (
        [(0, 5, 6, 200, 20), (0, 6, 5, 200, 20)],
        [(0, 5, 6, [(200, 20), (200, 20)], [(0, 0), (1, -1)])]),
    # a close pair of one tower: the later hit is no boundary hit and meets
    # no hit of the earlier frame, so each frame has a seed
    "frame_tie": (
        [(0, 5, 5, 200, 60), (1, 5, 5, 200, 2)],
        [(0, 5, 5, [(200, 60)], [(0, 0)]),
         (1, 5, 5, [(200, 2)], [(0, 0)])]),
    "later_frame_wins": (
        [(0, 5, 5, 200, 60), (1, 5, 6, 250, 2)],
        [(1, 5, 6, [(250, 2), (200, -4)], [(0, 0), (0, -1)])]),
    "window_edge_inside": (
        [(0, 5, 5, 200, 50), (1, 5, 6, 300, 2)],
        [(1, 5, 6, [(300, 2), (200, -14)], [(0, 0), (0, -1)])]),
    "window_edge_outside": (
        [(0, 5, 5, 200, 49), (1, 5, 6, 300, 2)],
        [(0, 5, 5, [(200, 49)], [(0, 0)]),
         (1, 5, 6, [(300, 2)], [(0, 0)])]),
    # frame-N - 1 neighbor 64 - 51 + 3 = 16 and 17 counts from the seed
    "previous_edge_inside": (
        [(0, 5, 5, 200, 3), (-1, 5, 6, 300, 51)],
        [(-1, 5, 6, [(300, 51), (200, 67)], [(0, 0), (0, -1)])]),
    "previous_edge_outside": (
        [(0, 5, 5, 200, 3), (-1, 5, 6, 300, 50)],
        [(-1, 5, 6, [(300, 50)], [(0, 0)]),
         (0, 5, 5, [(200, 3)], [(0, 0)])]),
    "seed_threshold": (
        [(0, 2, 2, 49, 20), (0, 10, 10, 50, 20)],
        [(0, 10, 10, [(50, 20)], [(0, 0)])]),

    # window capture; (5, 6) breaks the input rule in the first two, and
    # its frame-N hit is taken although the frame-N + 1 hit is nearer
    # (5, 6) holds a close pair, whose frame-N + 1 hit is a seed of its own
    # frame because it meets no frame-N hit in the seed test
    "capture_frame_n_first": (
        [(0, 5, 5, 500, 60), (0, 5, 6, 100, 50), (1, 5, 6, 150, 2)],
        [(0, 5, 5, [(500, 60), (100, 50)], [(0, 0), (0, 1)]),
         (1, 5, 6, [(150, 2), (500, -4)], [(0, 0), (0, -1)])]),
    "capture_frame_n_on_equal_distance": (
        [(0, 5, 5, 500, 60), (0, 5, 6, 100, 54), (1, 5, 6, 150, 2)],
        [(0, 5, 5, [(500, 60), (100, 54)], [(0, 0), (0, 1)]),
         (1, 5, 6, [(150, 2), (500, -4)], [(0, 0), (0, -1)])]),
    "capture_previous_edge_inside": (
        [(0, 5, 5, 500, 3), (-1, 5, 6, 200, 51)],
        [(0, 5, 5, [(500, 3), (200, -13)], [(0, 0), (0, 1)])]),
    "capture_previous_edge_outside": (
        [(0, 5, 5, 500, 3), (-1, 5, 6, 200, 50)],
        [(-1, 5, 6, [(200, 50)], [(0, 0)]),
         (0, 5, 5, [(500, 3)], [(0, 0)])]),
    "capture_next_edge_inside": (
        [(0, 5, 5, 500, 60), (1, 5, 6, 200, 12)],
        [(0, 5, 5, [(500, 60), (200, 76)], [(0, 0), (0, 1)])]),
    "capture_next_edge_outside": (
        [(0, 5, 5, 500, 60), (1, 5, 6, 200, 13)],
        [(0, 5, 5, [(500, 60)], [(0, 0)]),
         (1, 5, 6, [(200, 13)], [(0, 0)])]),
    # (5, 6) holds a pair 5 ns apart across the edge. Its frame-N hit is the
    # boundary hit, so the 900 MeV frame-N + 1 hit does not stop the frame-N
    # seed, and from frame N + 1 it seeds a second cluster of the shower.
    "close_pair_frame_n_boundary": (
        [(0, 5, 5, 500, 58), (0, 5, 6, 100, 60), (1, 5, 6, 900, 6)],
        [(0, 5, 5, [(500, 58), (100, 60)], [(0, 0), (0, 1)]),
         (1, 5, 6, [(900, 6), (500, -6)], [(0, 0), (0, -1)])]),
    "capture_previous_frame": (
        [(0, 5, 5, 500, 3), (-1, 4, 4, 100, 60)],
        [(0, 5, 5, [(500, 3), (100, -4)], [(0, 0), (-1, -1)])]),
    "capture_same_frame_outside": (
        [(0, 5, 5, 500, 60), (0, 5, 6, 100, 10)],
        [(0, 5, 5, [(500, 60)], [(0, 0)])]),
    "same_frame_blocks_outside": (
        [(0, 5, 5, 200, 60), (0, 5, 6, 300, 0)],
        [(0, 5, 6, [(300, 0)], [(0, 0)])]),
    "capture_below_pattern": (
        [(0, 5, 5, 500, 20), (0, 4, 5, 29, 20), (0, 6, 6, 30, 20)],
        [(0, 5, 5, [(500, 20), (29, 20), (30, 20)], [(0, 0), (1, 1)])]),

    # mean time
    "mean_single_small": (
        [(0, 3, 3, 300, 20)],
        [(0, 3, 3, [(300, 20)], [(0, 0)])]),
    "mean_half_small": (
        [(0, 5, 5, 100, 10), (0, 5, 6, 100, 11)],
        [(0, 5, 5, [(100, 10), (100, 11)], [(0, 0), (0, 1)])]),
    "mean_truncated_large": (
        [(0, 9, 9, 640, 5), (0, 9, 10, 401, 9)],
        [(0, 9, 9, [(640, 5), (401, 40)], [(0, 0), (0, 1)])]),
    "mean_negative": (
        [(0, 12, 3, 300, 2), (-1, 12, 2, 200, 60)],
        [(0, 12, 3, [(300, -18), (200, -4)], [(0, 0), (0, -1)])]),
    "mean_three_frames": (
        [(0, 5, 5, 700, 60), (1, 4, 5, 300, 3), (0, 6, 6, 120, 50)],
        [(0, 5, 5, [(700, 60), (300, 67), (120, 50)], [(0, 0), (-1, 0), (1, 1)])]),
    "mean_full_window": (
        [(0, 5, 5, 8191, 40)]
        + [(0, 5 + row, 5 + column, 8190, 41 + number)
           for number, (row, column) in enumerate(
               [(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)])],
        [(0, 5, 5, [(8191, 40)] + [(8190, 41 + number) for number in range(8)],
          [(row, column) for row in (-1, 0, 1) for column in (-1, 0, 1)])]),
}

GROUPS = {
    "seed": ["energy_order", "row_tie", "column_tie", "row_before_column", "frame_tie",
             "later_frame_wins", "window_edge_inside", "window_edge_outside", "previous_edge_inside",
             "previous_edge_outside", "seed_threshold"],
    "capture": ["capture_frame_n_first", "capture_frame_n_on_equal_distance", "capture_previous_frame",
                "capture_previous_edge_inside", "capture_previous_edge_outside", "capture_next_edge_inside",
                "capture_next_edge_outside", "close_pair_frame_n_boundary", "capture_same_frame_outside",
                "same_frame_blocks_outside", "capture_below_pattern"],
    "mean": ["mean_single_small", "mean_half_small", "mean_truncated_large", "mean_negative",
             "mean_three_frames", "mean_full_window"],
}

SPACING = 4


@functools.lru_cache(maxsize=None)
def clustering_run():
    scenario = Scenario("clustering", CLASS0_MASK=0)
    for position, offset in OFFSETS.items():
        scenario.set_register("TIME_OFFSET", offset, index=position)
    frames = {}
    for number, (name, (hits, _)) in enumerate(CASES.items()):
        frame = STEADY_FRAME + SPACING * number
        frames[name] = frame
        for delta, row, column, energy, time in hits:
            scenario.hit(frame + delta, row, column, energy, time)
    last = max(frames.values()) + 2
    return scenario.run(last), frames


def expected_frames(name, frame):
    """Expected (count, position, sum, mean, pattern) for frames base - 1 to base + 1."""
    _, clusters = CASES[name]
    expected = {}
    for delta in (-1, 0, 1):
        found = [(16 * row + column, sum(energy for energy, _ in members), mean_time(members),
                  pattern(offsets))
                 for cluster_delta, row, column, members, offsets in clusters
                 if cluster_delta == delta]
        if found:
            best = sorted(found, key=lambda item: (-item[1], item[0]))[0]
            expected[frame + delta] = (len(found),) + best
        else:
            expected[frame + delta] = (0, 0, 0, 0, 0)
    return expected


def observed_frames(result, frame):
    observed = {}
    for delta in (-1, 0, 1):
        fields = result.fields(frame + delta)
        observed[frame + delta] = (fields["count"], fields["position"], fields["sum"],
                                   fields["mean"], fields["pattern"])
    return observed


def check_group(group):
    result, frames = clustering_run()
    failures = []
    for name in GROUPS[group]:
        expected = expected_frames(name, frames[name])
        observed = observed_frames(result, frames[name])
        if observed != expected:
            failures.append(f"{name}: expected {expected}, model {observed}")
    assert not failures, "\n".join(failures)


def test_seed_order_and_tie_break():
    """Sections 6.2 to 6.4: energy order, (row, column, frame) tie-break, boundary hits at both
    edges of the frame just inside and outside the window, seed-eligible bit."""
    check_group("seed")


def test_window_capture_choice():
    """Sections 6.3 and 6.5: frame-N hit first, then the boundary hits, pattern bit."""
    check_group("capture")


def test_mean_time_reciprocal():
    """Section 6.6: mean time through RECIP for sums with k < 9 and k >= 9."""
    check_group("mean")


def test_mean_time_hand_values():
    """Section 6.6: the reciprocal formula gives the hand-worked means, not exact rounding."""
    assert reciprocal(600) == 111848
    assert reciprocal(800) == 83886
    assert reciprocal(520) == 129056
    assert reciprocal(1000) == 67109
    assert mean_time([(300, 20)]) == 20
    # 10.5 exactly, the reciprocal rounds it down
    assert mean_time([(100, 10), (100, 11)]) == 10
    # 18.48, m = 1041 >> 1 drops a bit and the result rounds up
    assert mean_time([(640, 5), (401, 40)]) == 19
    assert mean_time([(300, -18), (200, -4)]) == -12
    assert mean_time([(700, 60), (300, 67), (120, 50)]) == 61
    result, frames = clustering_run()
    for name, mean in (("mean_half_small", 10), ("mean_truncated_large", 19),
                       ("mean_negative", -12), ("mean_three_frames", 61)):
        assert result.fields(frames[name])["mean"] == mean, name


# ---------------------------------------------------------------------
# Cluster flags
# ---------------------------------------------------------------------

# name: (hits, late, narrow, energy), every hit in frame offset 0
FLAG_CASES = {
    "late_at_threshold":   ([(5, 5, 600, 16)], 1, 1, 1),
    "late_below":          ([(5, 5, 600, 15)], 0, 1, 1),
    "narrow_fraction_eq":  ([(5, 5, 400, 0), (5, 6, 240, 0)], 0, 1, 1),
    "narrow_fraction_over": ([(5, 5, 400, 0), (5, 6, 241, 0)], 0, 0, 1),
    "narrow_count_four":   ([(5, 5, 1000, 20), (4, 5, 30, 20), (6, 5, 30, 20), (5, 4, 30, 20)],
                            1, 0, 1),
    "narrow_count_three":  ([(5, 5, 1000, 20), (4, 5, 30, 20), (6, 5, 30, 20), (5, 4, 29, 20)],
                            1, 1, 1),
    "energy_below":        ([(5, 5, 499, 20)], 1, 1, 0),
    "energy_at_cut":       ([(5, 5, 500, 20)], 1, 1, 1),
}


@functools.lru_cache(maxsize=None)
def flag_run(mask):
    scenario = Scenario(f"flags_mask_{mask}", CLASS0_MASK=mask)
    frames = {}
    for number, (name, (hits, *_)) in enumerate(FLAG_CASES.items()):
        frame = STEADY_FRAME + SPACING * number
        frames[name] = frame
        for row, column, energy, time in hits:
            scenario.hit(frame, row, column, energy, time)
    return scenario.run(max(frames.values()) + 2), frames


@pytest.mark.parametrize("mask", [1, 2, 4, 7])
def test_flags_at_thresholds(mask):
    """Sections 6.7 and 6.8: late, narrow and energy flags at their thresholds, per mask."""
    result, frames = flag_run(mask)
    failures = []
    for name, (hits, late, narrow, energy) in FLAG_CASES.items():
        flags = late | (narrow << 1) | (energy << 2)
        expected = int(flags & mask == mask)
        fields = result.fields(frames[name])
        if fields["count"] != expected:
            failures.append(f"{name}: flags late {late} narrow {narrow} energy {energy}, "
                            f"mask {mask}, count {fields['count']}")
    assert not failures, "\n".join(failures)


def test_flag_case_arithmetic():
    """Section 6.7: the flag cases sit exactly on their thresholds."""
    assert 64 * 400 == 40 * (400 + 240)
    assert 64 * 400 < 40 * (400 + 241)
    assert mean_time([(600, 16)]) == 16 and mean_time([(600, 15)]) == 15
    assert mean_time([(1000, 20), (30, 20), (30, 20), (30, 20)]) == 20
    assert 64 * 1000 >= 40 * 1089


# ---------------------------------------------------------------------
# Endcap cut sets
# ---------------------------------------------------------------------

ENDCAP_REGISTERS = {
    "SEED_THRESHOLD":  [50, 50, 50, 200, 50, 50, 50, 50],
    "ENERGY_CUT":      [500, 500, 500, 500, 500, 1000, 100, 500],
    "NARROW_COUNT":    [3, 1, 3, 3, 3, 3, 3, 3],
    "NARROW_FRACTION": [40, 40, 40, 40, 40, 40, 40, 63],
}

# name: (hits (row, column, energy, time), clusters expected per mask)
ENDCAP_CASES = {
    "seed_row3_below":   ([(3, 10, 150, 20)], {0: 0, 2: 0, 4: 0}),
    "seed_row2_above":   ([(2, 10, 150, 20)], {0: 1, 2: 1, 4: 0}),
    "seed_row3_above":   ([(3, 20, 200, 20)], {0: 1, 2: 1, 4: 0}),
    "energy_row5":       ([(5, 10, 800, 20)], {0: 1, 2: 1, 4: 0}),
    "energy_row6":       ([(6, 10, 150, 20)], {0: 1, 2: 1, 4: 1}),
    "narrow_row1":       ([(1, 10, 400, 20), (1, 11, 100, 20)], {0: 1, 2: 0, 4: 1}),
    "narrow_row4":       ([(4, 10, 400, 20), (4, 11, 100, 20)], {0: 1, 2: 1, 4: 1}),
    "fraction_row7":     ([(7, 10, 400, 20), (7, 11, 240, 20)], {0: 1, 2: 0, 4: 1}),
    "fraction_row0":     ([(0, 10, 400, 20), (0, 11, 240, 20)], {0: 1, 2: 1, 4: 1}),
}


@functools.lru_cache(maxsize=None)
def endcap_run(mask):
    scenario = Scenario(f"endcap_cuts_mask_{mask}", image="endcap", CLASS0_MASK=mask,
                        **ENDCAP_REGISTERS)
    frames = {}
    for number, (name, (hits, _)) in enumerate(ENDCAP_CASES.items()):
        frame = STEADY_FRAME + SPACING * number
        frames[name] = frame
        for row, column, energy, time in hits:
            scenario.hit(frame, row, column, energy, time)
    return scenario.run(max(frames.values()) + 2), frames


@pytest.mark.parametrize("mask", [0, 2, 4])
def test_endcap_row_cut_sets(mask):
    """Sections 5.1, 6.4 and 6.7: endcap seed threshold, energy cut and narrow cuts follow the row."""
    result, frames = endcap_run(mask)
    failures = []
    for name, (hits, expected) in ENDCAP_CASES.items():
        fields = result.fields(frames[name])
        if fields["count"] != expected[mask]:
            failures.append(f"{name}: mask {mask}, expected {expected[mask]}, "
                            f"count {fields['count']}")
        if expected[mask] and fields["position"] != 32 * hits[0][0] + hits[0][1]:
            failures.append(f"{name}: candidate position {fields['position']}")
    assert not failures, "\n".join(failures)


# ---------------------------------------------------------------------
# Candidate choice
# ---------------------------------------------------------------------

# Prompt clusters (mean below LATE_THRESHOLD) are never class-0 under the
# default mask, however large their sum.
CANDIDATE_CASES = {
    "prompt_hides_nothing": ([(2, 2, 2000, 2), (10, 10, 600, 40)],
                             (1, 16 * 10 + 10, 600, 40)),
    "equal_sums_lowest":    ([(2, 2, 3000, 2), (8, 12, 600, 40), (8, 4, 600, 40)],
                             (2, 16 * 8 + 4, 600, 40)),
    "largest_sum":          ([(2, 2, 3000, 2), (3, 12, 600, 40), (12, 4, 700, 40)],
                             (2, 16 * 12 + 4, 700, 40)),
    "prompt_only":          ([(2, 2, 3000, 2)],
                             (0, 0, 0, 0)),
    "count_saturates":      ([(row, column, 600, 40) for row in range(0, 16, 4)
                              for column in range(0, 16, 4)] + [(1, 14, 600, 40)],
                             (15, 0, 600, 40)),
}


@functools.lru_cache(maxsize=None)
def candidate_run():
    scenario = Scenario("candidates")
    frames = {}
    for number, (name, (hits, _)) in enumerate(CANDIDATE_CASES.items()):
        frame = STEADY_FRAME + SPACING * number
        frames[name] = frame
        for row, column, energy, time in hits:
            scenario.hit(frame, row, column, energy, time)
    return scenario.run(max(frames.values()) + 2), frames


def test_candidate_among_class0_only():
    """Section 6.8: count and candidate use class-0 clusters only, largest sum then lowest p."""
    result, frames = candidate_run()
    failures = []
    for name, (_, (count, position, total, mean)) in CANDIDATE_CASES.items():
        fields = result.fields(frames[name])
        observed = (fields["count"], fields["position"], fields["sum"], fields["mean"])
        if observed != (count, position, total, mean):
            failures.append(f"{name}: expected {(count, position, total, mean)}, "
                            f"model {observed}")
    assert not failures, "\n".join(failures)


def test_candidate_frames_counter():
    """Section 10: CANDIDATE_FRAMES counts the frames that carry a candidate."""
    result, frames = candidate_run()
    with_candidate = sum(1 for _, (_, (count, _, _, _)) in CANDIDATE_CASES.items() if count)
    assert result.counter("CANDIDATE_FRAMES") == with_candidate
