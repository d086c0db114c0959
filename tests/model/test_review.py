# =====================================================================
# test_review.py
# Cases from the design review findings
# =====================================================================

import functools

import pytest

from cluster_math import mean_time, pattern
from scenario import STEADY_FRAME, SYNC_FRAME, Scenario, run_pair
from relay import EdgeHit, compose_relay
from timeline import (LOAD_DELAY_NS, eligible_superframe, is_header_slot, link_valid, q_dead, release_ns,
                      report_superframe, reported_frames, s_check, s_last, s_open, slot_start_ns,
                      words_around_sync)
from word_formats import neighbor_hit, pack_trigger, unpack_trigger

SEND_WINDOW = 28


def candidate(result, frame):
    fields = result.fields(frame)
    return (fields["count"], fields["position"], fields["sum"])


# ---------------------------------------------------------------------
# R1 late hits from a burst
# ---------------------------------------------------------------------

BURST_WINDOW = 4


@functools.lru_cache(maxsize=None)
def burst_run():
    scenario = Scenario("review_r1_burst", CLASS0_MASK=0, SEND_WINDOW=BURST_WINDOW)
    frame = STEADY_FRAME
    towers = [(row, 2) for row in range(0, 16, 2)] + [(0, 10), (2, 10)]
    slots = []
    slot = s_open(frame)
    for number, (row, column) in enumerate(towers):
        while is_header_slot(slot):
            slot += 1
        scenario.hit(frame, row, column, 100 + 10 * number, 20, slot=slot)
        slots.append(slot)
        slot += 1
    return scenario.run(frame + 3), frame, towers, slots


def test_review_r1_late_hits_counted_never_written():
    """R1, section 3.6: a burst beyond the send window loses its tail as counted late hits."""
    result, frame, towers, slots = burst_run()
    last = s_last(frame, BURST_WINDOW)
    written = [number for number, slot in enumerate(slots) if slot <= last]
    assert 0 < len(written) < len(towers)
    row, column = towers[written[-1]]
    assert candidate(result, frame) == (len(written), 16 * row + column, 100 + 10 * written[-1])
    assert result.fields(frame)["late_hits"] == 1
    assert result.counter("LATE_COUNT", 2) == len(towers) - len(written)


# ---------------------------------------------------------------------
# R2 tile-edge ties seen from both boards
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def tie_runs():
    left = Scenario("review_r2_tie_left", CLASS0_MASK=0)
    right = Scenario("review_r2_tie_right", CLASS0_MASK=0)
    frame = STEADY_FRAME
    # equal energies, same row
    left.hit(frame, 5, 15, 300, 20)
    right.hit(frame, 5, 0, 300, 20)
    # right tower larger
    left.hit(frame + 40, 7, 15, 300, 20)
    right.hit(frame + 40, 7, 0, 350, 20)
    # equal energies on a diagonal
    left.hit(frame + 80, 9, 15, 300, 20)
    right.hit(frame + 80, 10, 0, 300, 20)
    left_result, right_result = run_pair(left, right, frame + 83, frame + 83)
    return left_result, right_result, frame


def test_review_r2_tile_edge_tie_one_owner():
    """R2, sections 4.6 and 6.2: equal energies across an edge give exactly one seed."""
    left, right, frame = tie_runs()
    assert candidate(left, frame) == (1, 16 * 5 + 15, 600)
    assert left.fields(frame)["pattern"] == pattern([(0, 0), (0, 1)])
    assert left.fields(frame)["mean"] == mean_time([(300, 20), (300, 20)])
    assert candidate(right, frame)[0] == 0


def test_review_r2_tile_edge_larger_neighbor_owns():
    """R2, section 6.4: the larger tower owns the cluster and the other board sees a halo."""
    left, right, frame = tie_runs()
    assert candidate(left, frame + 40)[0] == 0
    assert candidate(right, frame + 40) == (1, 16 * 7 + 0, 650)
    assert right.fields(frame + 40)["pattern"] == pattern([(0, 0), (0, -1)])


def test_review_r2_tile_edge_diagonal_tie():
    """R2, section 6.2: on a diagonal tie the lower row owns on both boards' order."""
    left, right, frame = tie_runs()
    assert candidate(left, frame + 80) == (1, 16 * 9 + 15, 600)
    assert left.fields(frame + 80)["pattern"] == pattern([(0, 0), (1, 1)])
    assert candidate(right, frame + 80)[0] == 0


def test_review_r2_tie_flags_clear():
    """R2, section 6.7: with code 0 on both sides no ownership flag is raised."""
    left, right, frame = tie_runs()
    for result, delta in ((left, 0), (right, 40), (left, 80)):
        fields = result.fields(frame + delta)
        assert (fields["candidate_invalid"], fields["candidate_halo"],
                fields["candidate_duplicate"]) == (0, 0, 0)
        assert (fields["invalid_link"], fields["incomplete_halo"]) == (0, 0)


# ---------------------------------------------------------------------
# R2 relay overload
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def overload_runs():
    left = Scenario("review_r2_overload_left", CLASS0_MASK=0)
    right = Scenario("review_r2_overload_right", CLASS0_MASK=0)
    frame = STEADY_FRAME + 10

    # Eight priority hits in the last eight slots that are eligible by the
    # deadline: three per superframe leave some queued at the deadline.
    slot = s_last(frame, SEND_WINDOW)
    while eligible_superframe(slot) > q_dead(frame, SEND_WINDOW):
        slot -= 1
    edge_hits = []
    while len(edge_hits) < 8:
        if not is_header_slot(slot):
            edge_hits.append(EdgeHit(frame, 7 - len(edge_hits), 100, 0, slot))
        slot -= 1
    for hit in edge_hits:
        right.hit(frame, hit.row, 0, hit.energy, hit.time, slot=hit.slot)

    for delta in (-2, 0, 1, 2):
        left.hit(frame + delta, 12, 15, 500, 40)
    left_result, right_result = run_pair(left, right, frame + 4, frame + 4)
    superframes = range(q_dead(frame, SEND_WINDOW) - 8, q_dead(frame, SEND_WINDOW) + 3)
    expected = compose_relay(edge_hits, SEND_WINDOW, 50, superframes)
    return left_result, right_result, frame, expected


def test_review_r2_overload_sends_code_2():
    """R2, section 4.4: a priority hit still queued at its deadline reports code 2 in the
    frame's deadline superframe."""
    _, right, frame, (_, normal, priority, _) = overload_runs()
    for delta in range(-3, 4):
        superframe = report_superframe(frame + delta, SEND_WINDOW)
        fields = right.superframe_out(0, superframe)
        code = fields["codes"][reported_frames(superframe, SEND_WINDOW).index(frame + delta)]
        assert code == (2 if delta == 0 else 0), frame + delta
    assert normal == 0 and priority > 0
    assert right.counter("RELAY_DISCARD", 0) == priority << 16


def test_review_r2_overload_flags_incomplete_halo():
    """R2, sections 4.6 and 6.7: with the halo incomplete in one direction, edge seeds whose
    window touches frame N carry the incomplete-halo flag and are no possible duplicates."""
    left, _, frame, _ = overload_runs()
    for delta, flagged in ((-2, 0), (0, 1), (1, 1), (2, 0)):
        fields = left.fields(frame + delta)
        assert candidate(left, frame + delta) == (1, 16 * 12 + 15, 500), delta
        assert fields["candidate_duplicate"] == 0, delta
        assert fields["candidate_halo"] == flagged, delta
        assert fields["candidate_invalid"] == 0, delta
        assert fields["incomplete_halo"] == int(delta == 0), delta
        assert fields["invalid_link"] == 0, delta


# ---------------------------------------------------------------------
# R4 bit slip before a close
# ---------------------------------------------------------------------

SLIPS = [-1, 1]


@functools.lru_cache(maxsize=None)
def slip_runs(direction):
    kind = "delete" if direction < 0 else "insert"
    left = Scenario(f"review_r4_slip_{kind}_left", CLASS0_MASK=0)
    right = Scenario(f"review_r4_slip_{kind}_right", CLASS0_MASK=0)

    # The slip sits in the last on-time slot of frame N, a slot that is
    # no frame's check slot, so a detection one word late changes nothing.
    checks = {s_check(frame, SEND_WINDOW) for frame in range(STEADY_FRAME, STEADY_FRAME + 80)}
    frame = STEADY_FRAME + 20
    while (s_last(frame, SEND_WINDOW) in checks or is_header_slot(s_last(frame, SEND_WINDOW))
           or is_header_slot(s_last(frame, SEND_WINDOW) + 1)):
        frame += 1
    slip_slot = s_last(frame, SEND_WINDOW)
    right.lane_event(0, 0, "slip", slot_start_ns(slip_slot, 0) + 13, direction)

    left.hit(frame - 8, 5, 15, 400, 20)
    left.hit(frame, 5, 15, 400, 20)
    right.hit(frame - 8, 5, 1, 400, 20)
    right.hit(frame, 5, 1, 400, 20)
    left_result, right_result = run_pair(left, right, frame + 6, frame + 6)
    return left_result, right_result, frame, slip_slot


@pytest.mark.parametrize("direction", SLIPS)
def test_review_r4_slip_invalidates_link_frames(direction):
    """R4, sections 3.5 and 3.7: the slip loses link 0 before S_check(N), so N is invalid."""
    _, right, frame, slip_slot = slip_runs(direction)
    for delta in range(-8, 5):
        valid = link_valid(frame + delta, SEND_WINDOW, [(0, slip_slot)])
        assert right.fields(frame + delta)["invalid_link"] == int(not valid), delta
    assert right.fields(frame)["invalid_link"] == 1
    assert right.fields(frame)["candidate_invalid"] == 1
    assert right.fields(frame - 8)["candidate_invalid"] == 0


@pytest.mark.parametrize("direction", SLIPS)
def test_review_r4_slip_reaches_neighbor_as_code_3(direction):
    """R4, section 4.4: every code of the superframe after the deadline of a frame that the slip
    invalidated is 3, and the codes after a valid frame's deadline are not."""
    _, right, frame, slip_slot = slip_runs(direction)
    for delta in range(-8, 5):
        superframe = report_superframe(frame + delta, SEND_WINDOW) + 1
        codes = right.superframe_out(0, superframe)["codes"]
        valid = all(link_valid(other, SEND_WINDOW, [(0, slip_slot)])
                    for other in reported_frames(superframe - 1, SEND_WINDOW))
        assert (codes == [3] * 5) == (not valid), delta
        if not link_valid(frame + delta, SEND_WINDOW, [(0, slip_slot)]):
            assert codes == [3] * 5, delta


@pytest.mark.parametrize("direction", SLIPS)
def test_review_r4_slip_flags_neighbor_frame(direction):
    """R4, sections 6.7 and 7.2: the neighbor flags the frame and its edge cluster."""
    left, _, frame, slip_slot = slip_runs(direction)
    fields = left.fields(frame)
    assert fields["invalid_link"] == 1
    assert candidate(left, frame) == (1, 16 * 5 + 15, 400)
    assert fields["candidate_invalid"] == 1
    assert fields["candidate_duplicate"] == 1
    before = left.fields(frame - 8)
    assert (before["invalid_link"], before["candidate_invalid"],
            before["candidate_duplicate"]) == (0, 0, 0)


# ---------------------------------------------------------------------
# R5 shower across a frame edge
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def frame_edge_run(image):
    scenario = Scenario(f"review_r5_frame_edge_{image}", image=image, CLASS0_MASK=0)
    frame = STEADY_FRAME
    scenario.hit(frame, 5, 5, 300, 63)
    scenario.hit(frame + 1, 5, 6, 400, 1)
    return scenario.run(frame + 3), frame, scenario.columns


@pytest.mark.parametrize("image", ["barrel", "endcap"])
def test_review_r5_frame_edge_shower(image):
    """R5, sections 6.3 to 6.5: towers 1 ns apart across a frame edge give one cluster."""
    result, frame, columns = frame_edge_run(image)
    assert result.fields(frame)["count"] == 0
    fields = result.fields(frame + 1)
    assert (fields["count"], fields["position"], fields["sum"]) == (1, columns * 5 + 6, 700)
    assert fields["pattern"] == pattern([(0, 0), (0, -1)])
    assert fields["mean"] == mean_time([(400, 1), (300, -1)]) == 0


# ---------------------------------------------------------------------
# R6 worst-case frames
# ---------------------------------------------------------------------

def worst_positions(image):
    rows, columns = (16, 16) if image == "barrel" else (8, 32)
    return [(row, column) for row in range(0, rows, 2) for column in range(0, columns, 2)]


@functools.lru_cache(maxsize=None)
def worst_run(image, back_to_back):
    kind = "back_to_back" if back_to_back else "lone"
    scenario = Scenario(f"review_r6_{kind}_{image}", image=image, CLASS0_MASK=0,
                        READOUT_FRAMES=1, TOWER_MAP_PRESCALE=1)
    frame = STEADY_FRAME
    for delta in ((0, 1) if back_to_back else (0,)):
        for row, column in worst_positions(image):
            scenario.hit(frame + delta, row, column, 100 + 10 * row, 10)
    scenario.accept_after(frame)
    if back_to_back:
        scenario.accept_after(frame + 1)
    return scenario.run(frame + 4), frame, scenario.columns


def surviving(image, delta, back_to_back):
    """Seeds that start by their deadline; the second of two worst frames keeps bands 0 and 1."""
    rows_per_band = 4 if image == "barrel" else 2
    positions = worst_positions(image)
    if back_to_back and delta == 1:
        positions = [(row, column) for row, column in positions if row // rows_per_band < 2]
    return positions


@pytest.mark.parametrize("image", ["barrel", "endcap"])
def test_review_r6_64_seed_frame_drains(image):
    """R6, section 6.9: a lone frame of 64 seeds, eight per engine, drains completely."""
    result, frame, columns = worst_run(image, False)
    positions = worst_positions(image)
    assert len(positions) == 64
    engines = {}
    for row, column in positions:
        engine = column // 2 if image == "barrel" else column // 4
        engines[engine] = engines.get(engine, 0) + 1
    assert sorted(engines.values()) == [8] * 8
    top_row = max(row for row, _ in positions)
    fields = result.fields(frame)
    assert (fields["count"], fields["position"], fields["sum"]) == (15, columns * top_row,
                                                                    100 + 10 * top_row)
    assert fields["seed_drain"] == 0
    assert result.counter("SEED_DROP") == 0


@pytest.mark.parametrize("image", ["barrel", "endcap"])
def test_review_r6_64_seed_frame_readout(image):
    """R6, section 9.3: the readout event holds all 64 clusters of the worst frame."""
    result, frame, columns = worst_run(image, False)
    event = result.event_for(frame)
    assert event["accept_number"] == 0
    assert event["flags"] & 1 == 1
    clusters = [(cluster["frame"], cluster["position"], cluster["sum"], cluster["mean"],
                 cluster["pattern"], cluster["count"], cluster["flags"])
                for cluster in event["clusters"]]
    flags = {"late": 0, "narrow": 1, "energy": 0, "invalid_touch": 0, "incomplete_halo": 0,
             "possible_duplicate": 0}
    expected = [(frame, columns * row + column, 100 + 10 * row, 10, pattern([(0, 0)]), 1, flags)
                for row, column in worst_positions(image)]
    assert clusters == expected
    hits = [(hit["position"], hit["energy"], hit["time"]) for hit in event["hits"]]
    assert hits == [(columns * row + column, 100 + 10 * row, 10)
                    for row, column in worst_positions(image)]


@pytest.mark.parametrize("image", ["barrel", "endcap"])
def test_review_back_to_back_worst_frames(image):
    """Sections 6.9 and 12.3: the second of two 64-seed frames drops bands 2 and 3."""
    result, frame, columns = worst_run(image, True)
    for delta, drain in ((0, 0), (1, 1)):
        positions = surviving(image, delta, True)
        top_row = max(row for row, _ in positions)
        fields = result.fields(frame + delta)
        assert (fields["count"], fields["position"], fields["sum"]) == (
            15, columns * top_row, 100 + 10 * top_row), delta
        assert fields["seed_drain"] == drain, delta
    assert result.counter("SEED_DROP") == 32


def test_review_back_to_back_drops_before_load():
    """Sections 6.9 and 8.4: the drops of two 64-seed frames whose words fall after a load are
    counted in SEED_DROP, and their candidates are not counted in CANDIDATE_FRAMES."""
    scenario = Scenario("review_r6_drops_before_load", CLASS0_MASK=0)
    frame = STEADY_FRAME
    for delta in (0, 1):
        for row, column in worst_positions("barrel"):
            scenario.hit(frame + delta, row, column, 100 + 10 * row, 10)
    sync_frame = frame + 50
    scenario.sync(32 * sync_frame + 8, sync_frame)
    result = scenario.run(sync_frame + 135)
    # the load keeps the frame numbers, so both frames leave as flush words
    assert [result.fields(frame + delta)["flush"] for delta in (0, 1)] == [1, 1]
    assert result.counter("SEED_DROP") == 32
    assert result.counter("CANDIDATE_FRAMES") == 0


@pytest.mark.parametrize("image", ["barrel", "endcap"])
def test_review_back_to_back_readout(image):
    """Sections 6.9 and 9.3: the readout holds 64 clusters of N and the 32 started of N + 1."""
    result, frame, columns = worst_run(image, True)
    event = result.event_for(frame)
    observed = [(cluster["frame"], cluster["position"]) for cluster in event["clusters"]]
    expected = [(frame + delta, columns * row + column) for delta in (0, 1)
                for row, column in surviving(image, delta, True)]
    assert observed == expected

    # the second accept sees frame N at offset -1
    event = result.event_for(frame + 1)
    assert event["accept_number"] == 1
    observed = [(cluster["frame"], cluster["position"]) for cluster in event["clusters"]]
    assert observed == expected


# ---------------------------------------------------------------------
# R8 repeated and shifted sync
# ---------------------------------------------------------------------

RESYNC_FRAME = 400
RESYNC_END = 700


@functools.lru_cache(maxsize=None)
def sync_run(kind):
    scenario = Scenario(f"review_r8_sync_{kind}")
    if kind == "matching":
        scenario.sync(32 * RESYNC_FRAME, RESYNC_FRAME)
    elif kind == "count":
        scenario.sync(32 * RESYNC_FRAME, RESYNC_FRAME + 3)
    elif kind == "phase":
        scenario.sync(32 * RESYNC_FRAME + 8, RESYNC_FRAME)
    return scenario.run(RESYNC_END)


def test_review_r8_matching_sync_changes_nothing():
    """R8, section 8.2: a matching sync is counted and changes no output."""
    reference = sync_run("none")
    matching = sync_run("matching")
    assert matching.trigger == reference.trigger
    assert matching.raw["busy"] == reference.raw["busy"]
    assert matching.counter("SYNC_MATCH") == 1
    assert matching.counter("FLUSH_COUNT") == reference.counter("FLUSH_COUNT") == 1


SHIFTS = [("count", RESYNC_FRAME + 3, 0), ("phase", RESYNC_FRAME, 8)]


def resync_expected(result, payload, shift_ns, first_ns):
    sync_ns = 32 * RESYNC_FRAME + shift_ns
    return words_around_sync((SYNC_FRAME, 32 * SYNC_FRAME), (payload, sync_ns), SEND_WINDOW, 0,
                             first_ns, result.trigger[-1][1])


@pytest.mark.parametrize("kind, payload, shift_ns", SHIFTS)
def test_review_r8_shifted_sync_word_sequence(kind, payload, shift_ns):
    """R8, sections 8.2 and 8.4: old count until F + 5, the word in progress ends, new count."""
    result = sync_run(kind)
    first_ns = 32 * RESYNC_FRAME - 500
    observed = [(frame, release) for frame, release, _ in result.trigger if release >= first_ns]
    expected = [(frame, release)
                for frame, release, _ in resync_expected(result, payload, shift_ns, first_ns)]
    assert observed == expected
    assert result.counter("FLUSH_COUNT") == 2
    assert result.counter("SYNC_MATCH") == 0


@pytest.mark.parametrize("kind, payload, shift_ns", SHIFTS)
def test_review_r8_shifted_sync_flush_words(kind, payload, shift_ns):
    """R8, section 8.4: after the load, frames below F + 134 are flush words, then normal."""
    result = sync_run(kind)
    first_ns = 32 * RESYNC_FRAME - 500
    kinds = {(frame, release): kind
             for frame, release, kind in resync_expected(result, payload, shift_ns, first_ns)}
    normal = 0
    for frame, release, word in result.trigger:
        kind = kinds.get((frame, release))
        if kind == "flush":
            assert word == pack_trigger(frame, flush=1), frame
        elif kind in ("old", "normal"):
            fields = unpack_trigger(word)
            assert fields["crc_ok"] and fields["flush"] == 0, frame
            normal += kind == "normal"
    assert normal > 20
    first_flush = SYNC_FRAME + 134 - words_around_sync(
        None, (SYNC_FRAME, 32 * SYNC_FRAME), SEND_WINDOW, 0, 0, 10 ** 6)[0][0]
    assert result.counter("FLUSH_FRAMES") == first_flush + sum(
        1 for kind in kinds.values() if kind == "flush")


@pytest.mark.parametrize("kind", ["count", "phase"])
def test_review_r8_busy_during_flush(kind):
    """R8, section 8.5: busy is asserted during the flush and released after it."""
    result = sync_run(kind)
    sync_ns = 32 * RESYNC_FRAME
    assert result.busy_at(sync_ns - 1000) == 0
    assert result.busy_at(sync_ns + 2000) == 1
    assert result.busy_at(sync_ns + LOAD_DELAY_NS + 4096 + 1000) == 0


# ---------------------------------------------------------------------
# Flush discards hits
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def flush_hit_run():
    # An 8 ns shift keeps every header within its 20 ns count window, so
    # the links stay locked through the flush.
    scenario = Scenario("flush_discards_hits", CLASS0_MASK=0)
    frame = STEADY_FRAME + 20
    sync_ns = 32 * frame + 8
    scenario.sync(sync_ns, frame)
    during = frame + 10
    after = frame + 140
    scenario.hit(during, 3, 0, 300, 20)
    scenario.hit(after, 3, 0, 300, 20)

    # frame F + 133 has no status, so F + 134 carries invalid touch
    scenario.hit(frame + 134, 8, 8, 300, 20)
    scenario.hit(frame + 135, 8, 8, 300, 20)
    assert slot_start_ns(s_open(during), 0) < sync_ns + 4096
    return scenario.run(after + 3), frame, sync_ns, during, after


def test_flush_discards_hits_while_clearing():
    """Section 8.4: a hit arriving during the flush is discarded and never relayed."""
    result, frame, sync_ns, during, after = flush_hit_run()
    sent = result.sent_hits(0)
    assert neighbor_hit(3, 300, during % 32, 20) not in sent
    assert neighbor_hit(3, 300, after % 32, 20) in sent
    assert result.word(during) == pack_trigger(during, flush=1)
    assert candidate(result, after) == (1, 16 * 3 + 0, 300)


def test_flush_frames_below_f_plus_134():
    """Section 8.4: words after the load below F + 134 are flush words, F + 134 on are normal."""
    result, frame, sync_ns, during, after = flush_hit_run()
    expected = words_around_sync((SYNC_FRAME, 32 * SYNC_FRAME), (frame, sync_ns), SEND_WINDOW, 0,
                                 sync_ns - 300, result.trigger[-1][1])
    observed = [entry for entry in result.trigger if entry[1] >= sync_ns - 300]
    assert [(number, release) for number, release, _ in observed] == [
        (number, release) for number, release, _ in expected]
    for (number, _, word), (_, _, kind) in zip(observed, expected):
        if kind == "flush":
            assert word == pack_trigger(number, flush=1), number
        else:
            assert unpack_trigger(word)["flush"] == 0, number


def test_flush_first_normal_frame_touches_missing_status():
    """Section 8.4: F + 133 has no status, so clusters of F + 134 carry invalid touch."""
    result, frame, sync_ns, during, after = flush_hit_run()
    for number, flagged in ((frame + 134, 1), (frame + 135, 0)):
        fields = result.fields(number)
        assert candidate(result, number) == (1, 16 * 8 + 8, 300), number
        assert fields["candidate_invalid"] == flagged, number


# ---------------------------------------------------------------------
# R9 and R10 clock loss
# ---------------------------------------------------------------------

LOSS_NS = 32 * 400
RECOVERY_SYNC = 600
LOSS_REGISTERS = {"SEND_WINDOW": 20, "PIN_OFFSET": 12, "SEED_THRESHOLD": [200] * 8,
                  "CLASS0_MASK": 0}


@functools.lru_cache(maxsize=None)
def clock_loss_run():
    scenario = Scenario("review_r9_clock_loss", **LOSS_REGISTERS)
    scenario.lose_clock(LOSS_NS, 2000)
    scenario.sync(32 * RECOVERY_SYNC, RECOVERY_SYNC)
    frame = RECOVERY_SYNC + 1400
    scenario.hit(frame, 5, 5, 150, 20)
    scenario.hit(frame, 10, 10, 250, 20)
    return scenario.run(frame + 3), frame


def test_review_r9_registers_survive_clock_loss():
    """R9, sections 8.7 and 10: thresholds, window and pin offset keep their values."""
    result, frame = clock_loss_run()
    assert candidate(result, frame) == (1, 16 * 10 + 10, 250)
    late = [(number, release) for number, release, _ in result.trigger
            if release > 32 * RECOVERY_SYNC]
    assert late
    for number, release in late:
        assert release == release_ns(number, 20, 12), number


def test_review_r10_trigger_states_through_clock_loss():
    """R10, sections 7.3 and 8.7: running, clock lost, unsynchronized, running after a sync."""
    result, frame = clock_loss_run()
    sync_ns = 32 * RECOVERY_SYNC
    assert result.state_at(LOSS_NS - 1000) == "running"
    assert result.state_at(LOSS_NS + 1500) == "clock_lost"
    assert result.state_at(sync_ns - 200) == "unsynchronized"
    assert result.state_at(release_ns(RECOVERY_SYNC + 140, 20, 12)) == "running"
    states = [state for _, state in result.raw["trigger_state"]]
    order = [state for number, state in enumerate(states)
             if number == 0 or states[number - 1] != state]
    assert order[-4:] == ["running", "clock_lost", "unsynchronized", "running"]


def test_review_r10_busy_and_silence_through_clock_loss():
    """R10, sections 8.5 and 8.7: busy is held and no word leaves until the sync."""
    result, frame = clock_loss_run()
    sync_ns = 32 * RECOVERY_SYNC
    assert result.busy_at(LOSS_NS - 1000) == 0
    assert result.busy_at(LOSS_NS + 1500) == 1
    assert result.busy_at(sync_ns - 200) == 1
    assert result.busy_at(release_ns(RECOVERY_SYNC + 140, 20, 12)) == 0
    silent = [number for number, release, _ in result.trigger
              if LOSS_NS + 1000 <= release <= sync_ns]
    assert not silent


def test_review_r10_words_resume_after_sync():
    """R10, sections 8.4 and 8.7: words resume at the load, flush words below F + 134."""
    result, frame = clock_loss_run()
    sync_ns = 32 * RECOVERY_SYNC
    observed = [entry for entry in result.trigger if entry[1] > sync_ns]
    expected = words_around_sync(None, (RECOVERY_SYNC, sync_ns), 20, 12, sync_ns,
                                 observed[-1][1])
    assert [(number, release) for number, release, _ in observed] == [
        (number, release) for number, release, _ in expected]
    for (number, _, word), (_, _, kind) in zip(observed, expected):
        if kind == "flush":
            assert word == pack_trigger(number, flush=1), number
        else:
            assert unpack_trigger(word)["flush"] == 0, number


# ---------------------------------------------------------------------
# R12 control reset with accepts
# ---------------------------------------------------------------------

RESET_START = 23000
RESET_LENGTH = 8000
ACCEPT_TIMES = [14000, 19000, 24000, 29000, RESET_START + RESET_LENGTH, 34000, 39000]


@functools.lru_cache(maxsize=None)
def control_reset_run():
    scenario = Scenario("review_r12_control_reset", TOWER_MAP_PRESCALE=1)
    for t_ns in ACCEPT_TIMES:
        scenario.accept(t_ns, t_ns // 32 - 70)
    scenario.reset(RESET_START, "control", RESET_LENGTH)
    return scenario.run(end_ns=46000)


def test_review_r12_accepts_during_control_reset_are_dropped():
    """R12, sections 8.2 and 8.6: accepts in a control reset are numbered, dropped, no event."""
    result = control_reset_run()
    events = result.events()
    numbers = [(event["accept_number"], event["frame"]) for event in events]
    expected = [(number, t_ns // 32 - 70) for number, t_ns in enumerate(ACCEPT_TIMES)
                if not RESET_START <= t_ns < RESET_START + RESET_LENGTH]
    assert numbers == expected
    assert result.counter("ACCEPT_COUNT") == len(ACCEPT_TIMES)
    assert result.counter("ACCEPT_DROPPED") == 2


def test_review_r12_busy_during_control_reset():
    """R12, section 8.5: busy is asserted while the control domain is in reset."""
    result = control_reset_run()
    assert result.busy_at(RESET_START - 1000) == 0
    assert result.busy_at(RESET_START + 1000) == 1
    assert result.busy_at(RESET_START + RESET_LENGTH - 1000) == 1
    assert result.busy_at(RESET_START + RESET_LENGTH + 2000) == 0


def test_review_r12_events_outside_reset_not_busy():
    """R12, section 9.3: events of accepts outside the reset carry the map and no busy flag."""
    result = control_reset_run()
    for event in result.events():
        if event["accept_number"] == 4:
            continue
        assert event["flags"] & 0b101 == 0b001, event["accept_number"]


@functools.lru_cache(maxsize=None)
def busy_accept_run():
    scenario = Scenario("accept_while_busy", TOWER_MAP_PRESCALE=1)
    scenario.accept(1000, 10)
    scenario.accept(32 * SYNC_FRAME + 2000, SYNC_FRAME + 40)
    scenario.accept(14000, 14000 // 32 - 70)
    return scenario.run(end_ns=40000)


def test_accept_while_busy_is_flagged():
    """Section 9.3: accepts while unsynchronized or flushing give events with bit 2 set."""
    result = busy_accept_run()
    events = [(event["accept_number"], event["frame"], event["flags"] & 0b100,
               len(event["clusters"])) for event in result.events()]
    assert events == [(0, 10, 4, 0), (1, SYNC_FRAME + 40, 4, 0), (2, 14000 // 32 - 70, 0, 0)]
    assert result.counter("ACCEPT_COUNT") == 3
    assert result.counter("ACCEPT_DROPPED") == 0


# ---------------------------------------------------------------------
# V2 burst of edge hits, V6 replaced edge hit
# ---------------------------------------------------------------------

SHOWER_ROW = 12
BURST_ROWS = (0, 2, 4, 6, 8)


def timely_slots(frame, count):
    """The last count hit slots of the frame that are eligible by its deadline."""
    slot = s_last(frame, SEND_WINDOW)
    while eligible_superframe(slot) > q_dead(frame, SEND_WINDOW):
        slot -= 1
    slots = []
    while len(slots) < count:
        if not is_header_slot(slot):
            slots.append(slot)
        slot -= 1
    return sorted(slots)


def late_slots(frame):
    """The hit slots at the end of the send window that are relay-late, one to six."""
    slot = s_last(frame, SEND_WINDOW)
    slots = []
    while eligible_superframe(slot) > q_dead(frame, SEND_WINDOW):
        if not is_header_slot(slot):
            slots.append(slot)
        slot -= 1
    assert 1 <= len(slots) <= 6
    return sorted(slots)


def burst(scenario, frame, column, slots):
    """Priority hits of the edge column in the given slots, the shower tower last."""
    rows = list(BURST_ROWS[:len(slots) - 1]) + [SHOWER_ROW]
    for row, slot in zip(rows, slots):
        scenario.hit(frame, row, column, 600 if row == SHOWER_ROW else 100, 20, slot=slot)


# Frames after STEADY_FRAME: left edge burst, right edge burst, relay-late
# burst on the left board's edge.
BURST_FRAMES = {"left to right": 0, "right to left": 40, "relay-late": 80}


@functools.lru_cache(maxsize=None)
def edge_burst_runs():
    left = Scenario("review_v2_burst_left", CLASS0_MASK=0)
    right = Scenario("review_v2_burst_right", CLASS0_MASK=0)
    frame = STEADY_FRAME + 20
    one, two, late = (frame + delta for delta in BURST_FRAMES.values())

    # the left board's column 15 overloads its relay toward the right board
    burst(left, one, 15, timely_slots(one, 8))
    right.hit(one, SHOWER_ROW, 0, 500, 22)

    # the right board's column 0 overloads its relay toward the left board
    burst(right, two, 0, timely_slots(two, 8))
    left.hit(two, SHOWER_ROW, 15, 500, 22)

    # the shower tower of the left board arrives in the last slot of the window
    burst(left, late, 15, late_slots(late))
    right.hit(late, SHOWER_ROW, 0, 500, 22)
    return run_pair(left, right, late + 4, late + 4), frame


def owners(left, right, frame):
    """(board, column) of every cluster seeded on the shower row in a frame."""
    found = []
    for name, result, columns in (("left", left, (15,)), ("right", right, (0,))):
        for position, _, _, _ in result.clusters(frame):
            if position // 16 == SHOWER_ROW and position % 16 in columns:
                found.append((name, position % 16))
    return found


@pytest.mark.parametrize("direction", ["left to right", "right to left"])
def test_review_v2_burst_code_2_single_owner(direction):
    """V2, sections 4.4 and 4.6: a burst in the last timely slots leaves the 600 MeV shower
    tower queued at its deadline, the sender reports code 2, the comparison goes to the board
    whose halo is incomplete, and exactly one board seeds the shower, with no duplicate flag."""
    (left, right), frame = edge_burst_runs()
    frame += BURST_FRAMES[direction]
    sender, receiver = (left, right) if direction == "left to right" else (right, left)
    sender_side = 1 if direction == "left to right" else 0
    superframe = report_superframe(frame, SEND_WINDOW)
    codes = sender.superframe_out(sender_side, superframe)["codes"]
    assert codes[reported_frames(superframe, SEND_WINDOW).index(frame)] == 2
    expected = [("right", 0)] if direction == "left to right" else [("left", 15)]
    assert owners(left, right, frame) == expected
    fields = receiver.fields(frame)
    assert fields["position"] == 16 * SHOWER_ROW + (0 if direction == "left to right" else 15)
    assert (fields["sum"], fields["candidate_halo"], fields["candidate_duplicate"]) == (500, 1, 0)


def test_review_v2_relay_late_burst_flagged():
    """V2, sections 4.4 and 6.7: a shower tower sent in the last slot of the window is
    relay-late, every code of the next superframe is 3, and the neighbor's seed of the same
    shower carries the possible-duplicate and invalid-touch flags."""
    (left, right), frame = edge_burst_runs()
    frame += BURST_FRAMES["relay-late"]
    assert left.superframe_out(1, report_superframe(frame, SEND_WINDOW) + 1)["codes"] == [3] * 5
    assert owners(left, right, frame) == [("left", 15), ("right", 0)]
    fields = right.fields(frame)
    assert (fields["candidate_duplicate"], fields["candidate_invalid"]) == (1, 1)
    assert left.fields(frame)["candidate_duplicate"] == 0


@functools.lru_cache(maxsize=None)
def replaced_edge_runs():
    left = Scenario("review_v6_left", CLASS0_MASK=0)
    right = Scenario("review_v6_right", CLASS0_MASK=0)
    frame = STEADY_FRAME + 20
    first = left.hit(frame, 3, 15, 300, 20)
    left.hit(frame, 3, 15, 900, 25, earliest=first + 10)
    right.hit(frame, 3, 0, 500, 20)
    return run_pair(left, right, frame + 4, frame + 4), frame


def test_review_v6_relayed_hit_kept_on_both_boards():
    """V6, section 3.6: the second hit of an edge tower, ten slots after the first was relayed,
    is dropped on the sender, so both boards compare 300 against 500 MeV and only the right
    board seeds, with the 300 MeV hit in its sum."""
    (left, right), frame = replaced_edge_runs()
    assert [position for position, _, _, _ in left.clusters(frame)] == []
    assert [(position, total) for position, total, _, _ in right.clusters(frame)] == [(16 * 3, 800)]
    assert left.counter("DOUBLE_HIT", 7) == 1
