# =====================================================================
# test_neighbor.py
# Relay composition, deadline discard and halo tag resolution
# =====================================================================

import functools

from relay import EdgeHit, compose_relay
from scenario import STEADY_FRAME, Scenario
from timeline import (ceil_div, is_header_slot, neighbor_frame, neighbor_newest_frame,
                      q_dead, reported_frames, s_last, s_open)
from word_formats import pack_superframe
from word_formats import neighbor_hit, unpack_superframe

SEND_WINDOW = 28

NB_TX_LAG_NS = 35 * 20 / 3


def last_slots(frame, count):
    slots = []
    slot = s_last(frame, SEND_WINDOW)
    while len(slots) < count:
        if not is_header_slot(slot):
            slots.append(slot)
        slot -= 1
    return sorted(slots)


# ---------------------------------------------------------------------
# Deadline discard
# ---------------------------------------------------------------------

# (frame offset, energies in arrival order); rows follow arrival order
RELAY_CASES = [
    (0, [100] * 8),
    (40, [40, 40, 100, 100, 100, 100, 100, 100]),
]


@functools.lru_cache(maxsize=None)
def relay_run():
    scenario = Scenario("relay_deadline", CLASS0_MASK=0)
    base = STEADY_FRAME + 40
    edge_hits = []
    for offset, energies in RELAY_CASES:
        frame = base + offset
        for row, (energy, slot) in enumerate(zip(energies, last_slots(frame, len(energies)))):
            scenario.hit(frame, row, 0, energy, 10 + row, slot=slot)
            edge_hits.append(EdgeHit(frame, row, energy, 10 + row, slot))
    first = q_dead(base, SEND_WINDOW) - 10
    last = q_dead(base + 40, SEND_WINDOW) + 3
    expected, normal, priority = compose_relay(edge_hits, SEND_WINDOW, 50, range(first, last + 1))
    result = scenario.run(base + 45)
    return result, base, expected, normal, priority


def test_relay_superframes_exact():
    """Section 4.4: priority hits first, oldest slot first, three per superframe, exact words."""
    result, _, expected, _, _ = relay_run()
    observed = result.neighbor_out(0)
    wrong = []
    for superframe, word in expected.items():
        if observed.get(superframe) != word:
            got = observed.get(superframe)
            wrong.append(f"q {superframe}: expected {unpack_superframe(word)}, model "
                         f"{unpack_superframe(got) if got is not None else None}")
    assert not wrong, "\n".join(wrong)


def test_relay_deadline_discard_codes():
    """Section 4.4: a priority discard reports code 2, a normal discard code 1, at q_dead + 1."""
    result, base, _, _, _ = relay_run()
    for frame, code in ((base, 2), (base + 40, 1)):
        superframe = q_dead(frame, SEND_WINDOW) + 1
        frames = reported_frames(superframe, SEND_WINDOW)
        fields = result.superframe_out(0, superframe)
        assert fields["codes"][frames.index(frame)] == code, frame


def test_relay_discard_counter():
    """Sections 4.4 and 10: RELAY_DISCARD counts normal in bits 15:0, priority in 31:16."""
    result, _, _, normal, priority = relay_run()
    assert (normal, priority) == (1, 1)
    assert result.counter("RELAY_DISCARD", 0) == (priority << 16) | normal


def test_relay_hit_fields():
    """Section 4.2: a relayed hit carries row, energy, frame tag and raw time."""
    result, base, _, _, _ = relay_run()
    sent = [hit for word in result.neighbor_out(0).values()
            for hit in unpack_superframe(word)["hits"]]
    assert neighbor_hit(0, 100, base % 32, 10) in sent


# ---------------------------------------------------------------------
# Tag resolution at the receiver
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def tag_run():
    scenario = Scenario("halo_tag_range", CLASS0_MASK=0)
    superframe = (STEADY_FRAME + 60) // 5
    newest = neighbor_newest_frame(superframe)
    oldest = newest - 31
    assert q_dead(oldest, SEND_WINDOW) == superframe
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
    """Section 4.5: a hit of frame N_max - 31 resolves to that frame, not 32 frames later."""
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
# Halo loss
# ---------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def halo_loss_run():
    scenario = Scenario("halo_loss")

    # The gap covers the check bits of superframe q for any send lag of 0
    # to 60 ns and touches no other check bits. An empty superframe whose
    # check is 0 would still pass with its bits cleared, so q avoids it.
    candidates = range((STEADY_FRAME + 40) // 5, (STEADY_FRAME + 40) // 5 + 8)
    superframe = next(q for q in candidates if pack_superframe(q, [0] * 5, []) >> 84)
    # superframe q leaves the sender at 160 q + NB_TX_LAG (specification section 4.3)
    start = 160 * superframe + NB_TX_LAG_NS
    scenario.neighbor_down["1"].append([start + 10, start + 150])
    return scenario.run(5 * superframe + 10), superframe


def test_halo_loss_invalidates_open_frames():
    """Section 4.5: a failing superframe q invalidates every frame whose span reaches q."""
    result, superframe = halo_loss_run()
    last_valid = max(frame for frame in range(5 * superframe - 60, 5 * superframe)
                     if q_dead(frame, SEND_WINDOW) + 1 < superframe)
    assert ceil_div(s_open(last_valid + 1) + 4, 6) <= superframe
    flags = {frame: result.fields(frame)["invalid_link"]
             for frame in range(last_valid - 3, last_valid + 4)}
    assert flags == {frame: int(frame > last_valid) for frame in flags}
    assert result.counter("NEIGHBOR_LOSS", 1) == 1


def test_sender_reports_code_3_before_edge_link_locks():
    """Sections 3.4 and 4.4: frames before the first possible lock are sent with code 3."""
    # A search starts at a header slot at or after power-up and locks 66
    # header periods later, so no frame up to 20 x 66 can be valid.
    result, _ = halo_loss_run()
    early = {q: word for q, word in result.neighbor_out(0).items()
             if max(reported_frames(q, SEND_WINDOW)) <= 20 * 66}
    assert len(early) > 200
    for q, word in early.items():
        fields = unpack_superframe(word)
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
    """Section 4.4: without a frame count both sides send code 3 and empty slots, and during a
    link_right reset nothing (section 8.6)."""
    result = idle_sender_run()
    assert result.raw["neighbor_idle"] == [[0, 2000], [2500, 32 * 200 + 160], [12000, 32 * 500 + 160]]


# ---------------------------------------------------------------------
# Halo release and sender grid
# ---------------------------------------------------------------------

def release_board_ns(superframe, slot, pin_offset, core_phase):
    """Section 4.5: slot s of superframe q reaches the map store in core cycle
    20 q + 72 + ceil((PIN_OFFSET - core_phase) / 2) + s."""
    cycle = 20 * superframe + 72 + ceil_div(pin_offset - core_phase, 2) + slot
    return 8 * cycle + 4 * core_phase


def test_halo_records_released_at_fixed_cycles():
    """Section 4.5: every halo record reaches the map store at its slot's fixed
    core cycle, whatever the cable, for both core phases."""
    from corrientes_model import BoardRun

    for core_phase, cable in ((0, 0), (1, 25)):
        scenario = Scenario("halo_release", core_phase=core_phase, PIN_OFFSET=3)
        superframe = (STEADY_FRAME + 40) // 5
        scenario.superframe(1, superframe, [0] * 5, [0, neighbor_hit(4, 700, superframe % 32, 9)])
        stimulus = scenario.stimulus(32 * (STEADY_FRAME + 80))
        stimulus["neighbor_cable_ns"] = {"1": cable}
        run = BoardRun(stimulus)
        run.run()
        receiver = run.receivers[1]
        epoch = run.board.epochs[0]
        hits = [hit for hit in receiver.hits if hit.energy == 700]
        assert len(hits) == 1
        assert epoch.board_time(hits[0].arrived) == release_board_ns(superframe, 6, 3, core_phase)
        first = reported_frames(superframe, SEND_WINDOW)[0]
        statuses = {status.frame: status.arrived for status in receiver.statuses}
        for position in range(5):
            assert epoch.board_time(statuses[first + position]) == \
                release_board_ns(superframe, position, 3, core_phase)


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
