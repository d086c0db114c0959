#!/usr/bin/env python3
# =============================================================================
# cases.py
# Stimuli of the top-level testbench cases
# =============================================================================

import argparse
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from corrientes_model import Stimulus, run_pair  # noqa: E402
from corrientes_model.formats import header_word, pack_superframe  # noqa: E402
from corrientes_model.timing import (NB_TX_LAG_NS, PLL_LOCK_NS, SLOTS_PER_HEADER, SLOT_NS,  # noqa: E402
                                     SUPERFRAME_NS, relay_deadline, slot_last, slot_open)
from run_case import BenchSettings, LaneSetting  # noqa: E402

CASES_DIRECTORY = ROOT / "tests" / "cases" / "top"

# =============================================================================
# Run start
# =============================================================================

# The command receiver takes no word in the first 64 ref cycles, so the first
# sync goes at 256 ns (frame 8). The digitizer receivers are held in reset
# until 900 ns, so that their first search starts at header 2 (1,280 ns)
# and locks at header 68 (43.52 us), the first header that a receiver with
# board time and a search restarted by the sync can use as well.
SYNC_NS = 256
SYNC_FRAME = 8
LINK_RELEASE_NS = 900
LOCK_SLOT = SLOTS_PER_HEADER * 68
FIRST_VALID_FRAME = next(frame for frame in range(1200, 1500) if slot_open(frame) > LOCK_SLOT)
FIRST_FRAME = FIRST_VALID_FRAME + 4


def start(image, core_phase=0, hold_links=True, frame_shift=0, **registers):
    stimulus = Stimulus(image, core_phase=core_phase)
    stimulus.set_register("CLASS0_MASK", 0)
    for name, value in registers.items():
        stimulus.set_register(name, value)
    stimulus.sync(SYNC_NS, SYNC_FRAME + frame_shift)
    if hold_links:
        stimulus.reset(0, "link_left", LINK_RELEASE_NS)
    return stimulus


def finish(stimulus, last_frame, extra_ns=64):
    stimulus.end_ns = int(stimulus.release_ns(last_frame)) + extra_ns
    return stimulus


def slot_start_ns(slot, pin_offset=0):
    return SLOT_NS * slot + 4 * pin_offset


def shower(stimulus, frame, row, column, energy, time,
           shape=((0, 1, 40), (1, 0, 30), (-1, 0, 25), (0, -1, 20), (1, 1, 10))):
    """A seed and its lower neighbors, energies in percent of the seed."""
    geometry = stimulus.geometry
    stimulus.add_hit(frame, row, column, energy, time)
    for row_offset, column_offset, percent in shape:
        neighbor = (row + row_offset, column + column_offset)
        if geometry.is_core(*neighbor):
            stimulus.add_hit(frame, *neighbor, max(1, energy * percent // 100), min(63, time + row_offset + 2))


def random_hits(stimulus, rng, first, count, per_frame, energy=(20, 700)):
    geometry = stimulus.geometry
    for frame in range(first, first + count):
        towers = rng.sample(range(geometry.positions), per_frame)
        for position in towers:
            row, column = geometry.row_column(position)
            stimulus.add_hit(frame, row, column, rng.randint(*energy), rng.randint(0, 63))


def drifting_lanes(rng):
    """Phases over the unit interval, skews up to 3 bits, drift at the interface budget."""
    lanes = []
    for lane in range(16):
        lanes.append(LaneSetting(phase_ps=rng.randrange(0, 1667), skew_bits=rng.randrange(0, 4) if lane % 2 else 0,
                                 drift_ps_per_ms=rng.choice((-1000, -500, 500, 1000))))
    return lanes


def case(stimulus, bench=None, doc=""):
    data = stimulus if isinstance(stimulus, dict) else stimulus.to_dict()
    return {"stimulus": data, "bench": (bench or BenchSettings()).as_dict(), "doc": doc}


# =============================================================================
# Normal operation
# =============================================================================

def clean_cluster(image):
    """One 3x3 shower in a quiet tile."""
    stimulus = start(image)
    row, column = (5, 5) if image == "barrel" else (3, 12)
    shower(stimulus, FIRST_FRAME, row, column, 400, 20)
    return case(finish(stimulus, FIRST_FRAME + 1), doc=clean_cluster.__doc__)


def first_lock_power_up():
    """Links search from power-up with no reset; the model locks them at header 66."""
    stimulus = start("barrel", hold_links=False)
    frame = next(frame for frame in range(1200, 1500) if slot_open(frame) > SLOTS_PER_HEADER * 66) + 1
    shower(stimulus, frame, 9, 3, 350, 30)
    return case(finish(stimulus, frame + 1), doc=first_lock_power_up.__doc__)


def moderate_rate_drift():
    """About 125 M hits/s for 24 frames, lane phases, skews and drifts differ, reference wanders."""
    rng = random.Random(11)
    stimulus = start("barrel")
    random_hits(stimulus, rng, FIRST_FRAME, 24, 4)
    bench = BenchSettings(digitizer=drifting_lanes(rng),
                          neighbor=[LaneSetting(300, 0, 1000), LaneSetting(1400, 0, -1000)],
                          ref_drift_ps=150, ref_drift_period_ns=40000)
    return case(finish(stimulus, FIRST_FRAME + 25), bench, moderate_rate_drift.__doc__)


def stalls_and_bursts():
    """Short send window, bursts of back-to-back words and idle runs between them."""
    stimulus = start("barrel", SEND_WINDOW=6)
    for step in range(6):
        frame = FIRST_FRAME + 5 * step
        for column in (2, 13):
            for row in range(0, 12, 2):
                stimulus.add_hit(frame, row + step % 2, column, 80 + 20 * row, 16 + row)
    return case(finish(stimulus, FIRST_FRAME + 27), doc=stalls_and_bursts.__doc__)


# =============================================================================
# Review findings
# =============================================================================

def r1_late_hit():
    """R1: a burst on link 2 overruns a 4-frame send window; the tail is late, counted and flagged."""
    stimulus = start("barrel", SEND_WINDOW=4)
    frame = FIRST_FRAME
    slot = slot_open(frame)
    towers = [(row, 2) for row in range(0, 16, 2)] + [(0, 10), (2, 10)]
    for number, (row, column) in enumerate(towers):
        while slot % SLOTS_PER_HEADER == 0:
            slot += 1
        stimulus.add_hit(frame, row, column, 100 + 10 * number, 20, slot=slot)
        slot += 1
    return case(finish(stimulus, frame + 4), doc=r1_late_hit.__doc__)


def r2_pair():
    left = start("barrel")
    right = start("barrel")

    # Eight priority hits in the last eight slots of frame N on the right
    # board's edge overload its left relay. N is chosen so that the slots
    # hold no header and become eligible in two superframes only.
    frame = FIRST_FRAME + 10
    while True:
        slots = list(range(slot_last(frame, 28) - 7, slot_last(frame, 28) + 1))
        eligible = {-(-(slot + 4) // 6) for slot in slots}
        if len(eligible) == 2 and all(slot % SLOTS_PER_HEADER for slot in slots):
            break
        frame += 1
    for row, slot in enumerate(sorted(slots)):
        right.add_hit(frame, row, 0, 100, 0, slot=slot)
    for delta in (-2, 0, 1, 2):
        left.add_hit(frame + delta, 12, 15, 500, 40)

    # A shower across the edge, owned by the left board
    shower_frame = frame + 20
    left.add_hit(shower_frame, 6, 15, 600, 24)
    left.add_hit(shower_frame, 6, 14, 200, 25)
    left.add_hit(shower_frame, 7, 15, 150, 23)
    right.add_hit(shower_frame, 6, 0, 500, 24)
    right.add_hit(shower_frame, 5, 0, 120, 26)
    for stimulus in (left, right):
        finish(stimulus, shower_frame + 1)
    return run_pair(left, right)


def r2_edge_shower(board):
    """R2: shower across the edge, relay of the right board overloaded (two boards, model pair)."""
    pair = r2_pair()
    return case(pair["stimulus_a" if board == "left" else "stimulus_b"], doc=r2_edge_shower.__doc__)


def r3_edge_boundary(variant):
    """R3: edge hits at the relay eligibility and deadline boundaries under lane phase and drift."""
    stimulus = start("barrel")
    stimulus.neighbor_cable(0, 25)
    stimulus.neighbor_cable(1, 25)
    first = FIRST_FRAME
    halo = {}
    for number in range(6):
        frame = first + 3 * number
        q = -(-(slot_open(frame) + 10) // 6)
        for side, column in ((0, 0), (1, 15)):
            # Last slot eligible for q, first slot of q + 1, last on-time slot
            for slot, row in ((6 * q - 4, 2 * number), (6 * q - 3, 2 * number + 1)):
                if slot % SLOTS_PER_HEADER:
                    stimulus.add_hit(frame, row, column, 120 + 10 * number, 30, slot=slot)
            last = slot_last(frame, 28)
            if last % SLOTS_PER_HEADER and number % 2:
                stimulus.add_hit(frame, 14, column, 90, 50, slot=last)

            # Halo hit of the same frame in its deadline superframe
            halo.setdefault((side, relay_deadline(frame, 28)), []).append((2 * number, 300, frame, 31))
    for (side, q), hits in halo.items():
        stimulus.neighbor_superframe(side, q, (0, 0, 0, 0, 0), hits)
    rng = random.Random(31 + variant)
    lanes = [LaneSetting(phase_ps=(0, 830, 1600)[(lane + variant) % 3], skew_bits=lane % 2 * variant,
                         drift_ps_per_ms=(1000 if variant else -1000) * (1 if lane % 3 else -1))
             for lane in range(16)]
    neighbor = [LaneSetting(rng.randrange(1667), 0, 1000), LaneSetting(rng.randrange(1667), 0, -1000)]
    bench = BenchSettings(digitizer=lanes, neighbor=neighbor, ref_drift_ps=100 * variant,
                          ref_drift_period_ns=30000)
    return case(finish(stimulus, first + 17), bench, r3_edge_boundary.__doc__)


def r4_pair():
    left = start("barrel")
    right = start("barrel")

    # The slip sits in the last on-time slot of frame N, which is no frame's
    # check slot, so detection a word late changes nothing.
    checks = {slot_last(frame, 28) + 4 for frame in range(FIRST_FRAME, FIRST_FRAME + 80)}
    frame = FIRST_FRAME + 20
    while (slot_last(frame, 28) in checks or slot_last(frame, 28) % SLOTS_PER_HEADER == 0
           or (slot_last(frame, 28) + 1) % SLOTS_PER_HEADER == 0):
        frame += 1
    right.lane_event(0, 0, "slip", float(slot_start_ns(slot_last(frame, 28))) + 13, -1)
    for delta in (-8, 0):
        left.add_hit(frame + delta, 5, 15, 400, 20)
        right.add_hit(frame + delta, 5, 1, 400, 20)
    for stimulus in (left, right):
        finish(stimulus, frame + 6)
    return run_pair(left, right)


def r4_slip_before_close():
    """R4: bit slip on link 0 just before a close; flags here and status code 3 on the left output."""
    return case(r4_pair()["stimulus_b"], doc=r4_slip_before_close.__doc__)


def r5_frame_edge(image):
    """R5: showers straddling frame edges, compared in absolute time."""
    stimulus = start(image)
    frame = FIRST_FRAME
    if image == "barrel":
        pairs = [((5, 5, 300, 63), (5, 6, 400, 1)), ((10, 9, 500, 62), (11, 9, 450, 0)),
                 ((2, 13, 250, 60), (3, 14, 260, 3))]
    else:
        pairs = [((3, 5, 300, 63), (3, 6, 400, 1)), ((6, 20, 500, 62), (7, 21, 450, 0)),
                 ((1, 30, 250, 61), (1, 31, 240, 2))]
    for number, (early, late) in enumerate(pairs):
        base = frame + 3 * number
        stimulus.add_hit(base, *early)
        stimulus.add_hit(base + 1, *late)
    return case(finish(stimulus, frame + 3 * len(pairs) + 1), doc=r5_frame_edge.__doc__)


def r6_back_to_back():
    """R6: two consecutive frames of 64 seeds each, one per 2x2 block."""
    stimulus = start("barrel")
    frame = FIRST_FRAME
    for offset, time in ((0, 10), (1, 40)):
        number = 0
        for row in range(0, 16, 2):
            for column in range(0, 16, 2):
                stimulus.add_hit(frame + offset, row, column + (row // 2) % 2, 60 + number + 2 * offset, time)
                number += 1
    return case(finish(stimulus, frame + 3), doc=r6_back_to_back.__doc__)


def r8_sync_and_core_reset():
    """R8: repeated sync, shifted sync and core reset in mid-traffic, each followed by a command."""
    rng = random.Random(8)
    stimulus = start("barrel")
    random_hits(stimulus, rng, FIRST_FRAME, 8, 2)

    # Matching sync, then an accept at the first start allowed after it
    matching = FIRST_FRAME + 30
    stimulus.sync(32 * matching, matching)
    stimulus.accept(32 * matching + 144, FIRST_FRAME)

    # Shifted by three ref cycles, which also flips core_phase, then an accept
    shifted = matching + 50
    random_hits(stimulus, rng, shifted - 6, 12, 2)
    stimulus.sync(32 * shifted + 12, shifted)
    stimulus.accept(32 * shifted + 12 + 144, shifted)
    after_flush = shifted + 138
    shower(stimulus, after_flush, 7, 7, 420, 33)

    # Core reset, a sync in the first ref cycle after it, and a sync once the
    # command receiver has seen 64 idle bits again
    reset_ns = 32 * (after_flush + 70) + 12
    random_hits(stimulus, rng, after_flush + 60, 16, 2)
    stimulus.reset(reset_ns, "core", 200)
    stimulus.sync(reset_ns + 200, 0x123456)
    resync = after_flush + 100
    stimulus.sync(32 * resync + 12, resync)
    shower(stimulus, resync + 138, 12, 3, 380, 12)
    return case(finish(stimulus, resync + 139), doc=r8_sync_and_core_reset.__doc__)


def r11_divider_phase(core_phase):
    """R11: the core divider starts on either reference phase; releases must not move."""
    stimulus = start("barrel", core_phase=core_phase)
    shower(stimulus, FIRST_FRAME, 4, 9, 380, 12)
    shower(stimulus, FIRST_FRAME + 3, 13, 2, 520, 55)
    return case(finish(stimulus, FIRST_FRAME + 4), doc=r11_divider_phase.__doc__)


def r9_r10_clock_loss():
    """R9, R10: reference lost for 2 us in mid-traffic with non-default registers, sync, relock."""
    stimulus = start("barrel", SEND_WINDOW=20, PIN_OFFSET=2, SEED_THRESHOLD=[150] * 8)
    shower(stimulus, FIRST_FRAME + 2, 6, 6, 400, 20)
    stimulus.add_hit(FIRST_FRAME + 2, 12, 12, 120, 30)

    # The domains leave reset PLL_LOCK_NS after the reference returns. The
    # links are then held in reset past the load of the next sync, so that
    # their full search starts at a header that both a receiver with and one
    # without board time can use, as at power-up.
    loss_ns = 32 * (FIRST_FRAME + 64)
    stimulus.clock_loss(loss_ns, 2000)
    resync = (loss_ns + 2000 + PLL_LOCK_NS + 2000) // 32
    stimulus.sync(32 * resync, resync)
    link_release = 32 * resync + 400
    stimulus.reset(loss_ns, "link_left", link_release - loss_ns)
    search = -(-(link_release - 4 * 2) // 640)
    frame = next(frame for frame in range(resync, resync + 3000)
                 if slot_open(frame) > SLOTS_PER_HEADER * (search + 66)) + 4
    shower(stimulus, frame, 9, 3, 380, 12)
    stimulus.add_hit(frame, 2, 12, 120, 30)
    return case(finish(stimulus, frame + 1), doc=r9_r10_clock_loss.__doc__)


# =============================================================================
# Errors, flushes and resets
# =============================================================================

def header_after(frame):
    """First header slot at or after the opening of a frame."""
    slot = slot_open(frame)
    return slot + (-slot) % SLOTS_PER_HEADER


def stuck_lane_after_header():
    """Energy lane of link 5 stuck at 1 from the slot after a header; loss and relock at the next header."""
    stimulus = start("barrel")
    header = header_after(FIRST_FRAME + 8)
    stuck_ns = float(slot_start_ns(header + 1))
    stimulus.lane_event(5, 1, "stuck", stuck_ns, [1, stuck_ns + 150])
    for delta in range(0, 66, 3):
        stimulus.add_hit(FIRST_FRAME + delta, delta % 16, 5, 200 + delta, 20)
        stimulus.add_hit(FIRST_FRAME + delta, (delta + 7) % 16, 11, 150, 40)
    return case(finish(stimulus, FIRST_FRAME + 67), doc=stuck_lane_after_header.__doc__)


def hits_during_flush():
    """A loading sync in mid-traffic; hits inside the flush are dropped, frame F + 134 is flagged."""
    rng = random.Random(15)
    stimulus = start("barrel")
    sync_frame = FIRST_FRAME + 4
    random_hits(stimulus, rng, FIRST_FRAME, 6, 2)
    # Two ref cycles off the frame boundary, so the count is loaded
    stimulus.sync(32 * sync_frame + 8, sync_frame)
    for delta in (10, 60, 120, 133, 134, 136):
        shower(stimulus, sync_frame + delta, (delta // 10) % 16, 6, 300 + delta, 20)
    return case(finish(stimulus, sync_frame + 137), doc=hits_during_flush.__doc__)


def flush_word_at_switch():
    """PIN_OFFSET 3 puts the first new-count word exactly 52 ns after the load, the switch point."""
    stimulus = start("barrel", PIN_OFFSET=3)
    shower(stimulus, FIRST_FRAME, 5, 5, 400, 20)
    return case(finish(stimulus, FIRST_FRAME + 1), doc=flush_word_at_switch.__doc__)


def link_loss_relock():
    """Link 3 loses its signal for 200 ns in mid-period and relocks alone at the next header."""
    stimulus = start("barrel")
    header = header_after(FIRST_FRAME + 8)
    down_ns = float(slot_start_ns(header + 9))
    stimulus.lane_event(3, 0, "down", down_ns, down_ns + 200)
    for delta in range(0, 66, 3):
        stimulus.add_hit(FIRST_FRAME + delta, delta % 16, 3, 220, 20)
        stimulus.add_hit(FIRST_FRAME + delta, (delta + 5) % 16, 12, 180, 30)
    return case(finish(stimulus, FIRST_FRAME + 67), doc=link_loss_relock.__doc__)


def domain_reset(domain):
    """A reset of one clock domain alone in mid-traffic, then an access in its first cycle after."""
    rng = random.Random(40 + len(domain))
    stimulus = start("barrel")
    random_hits(stimulus, rng, FIRST_FRAME, 50, 2)
    reset_frame = FIRST_FRAME + 40
    reset_ns = 32 * reset_frame + 20
    length = 300
    stimulus.reset(reset_ns, domain, length)
    last = FIRST_FRAME + 51
    if domain == "core":
        # The first sync is too early for the command receiver, the second is taken
        stimulus.sync(reset_ns + length, reset_frame)
        resync = reset_frame + 30
        stimulus.sync(32 * resync, resync)
        shower(stimulus, resync + 138, 8, 8, 400, 20)
        last = resync + 139
    elif domain == "control":
        # One accept decoded during the reset and one as the reset ends
        stimulus.accept(reset_ns - 20, FIRST_FRAME)
        stimulus.accept(reset_ns + length - 128, FIRST_FRAME + 1)
        stimulus.write_register(reset_ns + length + 64, "COMMAND", 2)
    elif domain in ("rgmii_rx", "rgmii_tx"):
        stimulus.write_register(reset_ns + length + 8, "COMMAND", 2)
    elif domain == "link_left":
        slot = -(-(reset_ns + length) * 3 // 80)
        slot += 1 if slot % SLOTS_PER_HEADER == 0 else 0
        stimulus.add_hit((5 * slot) // 6, 4, 4, 333, 10, slot=slot)
    elif domain == "link_right":
        q = -(-(reset_ns + length - 60) // 160)
        stimulus.neighbor_superframe(0, q, (0, 0, 0, 0, 0), [(3, 250, (5 * (6 * q - 4)) // 6 - 10, 12)])
    return case(finish(stimulus, last), doc=domain_reset.__doc__)


# =============================================================================
# Frame number wrap
# =============================================================================

FRAME_COUNT = 15 << 20


def shifted_grids(stimulus, shift, pin_offset=0):
    """Digitizer headers and neighbor superframes of boards whose count runs shift frames ahead.

    The stimulus axis stays the board time of the first sync's convention. A
    shift that is a multiple of 160 frames keeps the slot, header and tag grids
    in place, so only the header periods and the superframe checks change.
    """
    end_ns = stimulus.to_dict()["end_ns"]
    for slot in range(0, end_ns * 3 // 80 + SLOTS_PER_HEADER, SLOTS_PER_HEADER):
        period = (slot // SLOTS_PER_HEADER + shift // 20) & 0xFF
        for link in range(8):
            stimulus.add_word(link, slot, header_word(link, period))
    for number in range(end_ns // SUPERFRAME_NS + 2):
        sent = SUPERFRAME_NS * number + NB_TX_LAG_NS + 4 * pin_offset
        for side in (0, 1):
            if number in stimulus.neighbor_in[side]:
                continue
            if sent >= SYNC_NS:
                value = pack_superframe(number + shift // 5, (0,) * 5, [])
            else:
                value = pack_superframe(0, (3,) * 5, [])
            stimulus.neighbor_in[side][number] = value


def frame_wrap():
    """Traffic through the frame number wrap at 15 x 2^20, then a sync that matches the wrapped count."""
    rng = random.Random(20)
    wrap = 160 * -(-(FIRST_FRAME + 24) // 160)
    shift = FRAME_COUNT - wrap
    stimulus = start("barrel", frame_shift=shift)
    random_hits(stimulus, rng, FIRST_FRAME, wrap - FIRST_FRAME + 16, 2)

    # A shower split by the wrap, and edge hits on both sides of it
    stimulus.add_hit(wrap - 1, 5, 5, 300, 63)
    stimulus.add_hit(wrap, 5, 6, 400, 1)
    for frame in range(wrap - 2, wrap + 3):
        stimulus.add_hit(frame, 2 * (frame - wrap + 2), 0, 260, 20)
        stimulus.add_hit(frame, 2 * (frame - wrap + 2) + 1, 15, 240, 30)

    # A sync in step with the count after the wrap, and an accept after it
    matching = wrap + 24
    stimulus.sync(32 * matching, matching + shift - FRAME_COUNT)
    stimulus.accept(32 * matching + 144, matching + shift - FRAME_COUNT - 4)
    finish(stimulus, wrap + 17)
    shifted_grids(stimulus, shift)
    return case(stimulus, doc=frame_wrap.__doc__)


# =============================================================================
# Registry
# =============================================================================

def registry():
    """Name: (builder, arguments, rows)."""
    return {
        "clean_cluster_barrel":      (clean_cluster, ("barrel",), "normal"),
        "clean_cluster_endcap":      (clean_cluster, ("endcap",), "normal"),
        "first_lock_power_up":       (first_lock_power_up, (), "normal"),
        "moderate_rate_drift":       (moderate_rate_drift, (), "normal"),
        "stalls_and_bursts":         (stalls_and_bursts, (), "normal"),
        "r1_late_hit":               (r1_late_hit, (), "R1"),
        "r2_edge_shower_left":       (r2_edge_shower, ("left",), "R2"),
        "r2_edge_shower_right":      (r2_edge_shower, ("right",), "R2"),
        "r3_edge_boundary_0":        (r3_edge_boundary, (0,), "R3"),
        "r3_edge_boundary_1":        (r3_edge_boundary, (1,), "R3"),
        "r4_slip_before_close":      (r4_slip_before_close, (), "R4"),
        "r5_frame_edge_barrel":      (r5_frame_edge, ("barrel",), "R5"),
        "r5_frame_edge_endcap":      (r5_frame_edge, ("endcap",), "R5"),
        "r6_back_to_back":           (r6_back_to_back, (), "R6"),
        "r8_sync_and_core_reset":    (r8_sync_and_core_reset, (), "R8"),
        "r9_r10_clock_loss":         (r9_r10_clock_loss, (), "R9, R10"),
        "r11_divider_phase_0":       (r11_divider_phase, (0,), "R11"),
        "r11_divider_phase_1":       (r11_divider_phase, (1,), "R11"),
        "stuck_lane_after_header":   (stuck_lane_after_header, (), "errors"),
        "hits_during_flush":         (hits_during_flush, (), "R8"),
        "flush_word_at_switch":      (flush_word_at_switch, (), "R8"),
        "link_loss_relock":          (link_loss_relock, (), "errors"),
        "reset_core":                (domain_reset, ("core",), "resets"),
        "reset_control":             (domain_reset, ("control",), "resets"),
        "reset_link_left":           (domain_reset, ("link_left",), "resets"),
        "reset_link_right":          (domain_reset, ("link_right",), "resets"),
        "reset_rgmii":               (domain_reset, ("rgmii",), "resets"),
        "reset_rgmii_rx":            (domain_reset, ("rgmii_rx",), "resets"),
        "reset_rgmii_tx":            (domain_reset, ("rgmii_tx",), "resets"),
        "frame_wrap":                (frame_wrap, (), "P3"),
    }


def build_case(name):
    builder, arguments, _ = registry()[name]
    return builder(*arguments)


# Cases kept as files for the smoke run, written by --write
SMOKE = ("clean_cluster_barrel", "clean_cluster_endcap")


def write_files():
    CASES_DIRECTORY.mkdir(parents=True, exist_ok=True)
    for name in SMOKE:
        data = build_case(name)
        data = {"generator": "tests/top/cases.py --write, do not edit", **data}
        (CASES_DIRECTORY / f"{name}.json").write_text(json.dumps(data, indent=1) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build top-level testbench cases.")
    parser.add_argument("--write", action="store_true", help=f"write the smoke cases to {CASES_DIRECTORY}")
    parser.add_argument("--list", action="store_true", help="list the cases")
    arguments = parser.parse_args(argv)
    if arguments.list:
        for name, (_, _, rows) in registry().items():
            print(f"{name:28} {rows}")
    if arguments.write:
        write_files()
    return 0


if __name__ == "__main__":
    sys.exit(main())
