#!/usr/bin/env python3
# =============================================================================
# cases.py
# Stimuli of the top-level testbench cases
# =============================================================================

import argparse
import json
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from corrientes_model import Stimulus, formats, run_pair  # noqa: E402
from corrientes_model.formats import TRAINING_PERIOD, header_word, pack_superframe  # noqa: E402
from corrientes_model.timing import (DIG_SEARCH_MARGIN_NS, FLUSH_FRAMES_AFTER_SYNC, NB_GRID_FRAMES,  # noqa: E402
                                     NB_SEARCH_SETTINGS, NB_TX_LAG_NS, PLL_LOCK_NS, SEARCH_PERIODS,
                                     SLOTS_PER_HEADER, SLOT_NS, SUPERFRAME_NS, SYNC_EFFECT_NS, relay_deadline,
                                     slot_last, slot_open)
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

# The neighbor receivers start their search at training superframe 32 and
# lock at the seventeenth training superframe after it (superframe 544,
# 87.2 us), so the halo is valid from frame 2720. Cases that need the halo
# place their edge hits from EDGE_FRAME on.
HALO_FRAME = 5 * TRAINING_PERIOD * (1 + NB_SEARCH_SETTINGS)
EDGE_FRAME = HALO_FRAME + 4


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
    frame = EDGE_FRAME + 10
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
    return joined(left, right, shower_frame + 1)


def joined(left, right, last_frame):
    """Both boards of an edge to last_frame, each fed what the model sends from the other."""
    for stimulus in (left, right):
        finish(stimulus, last_frame)
    return run_pair(left, right)


def board_case(pair, board, doc):
    return case(pair["stimulus_a" if board == "left" else "stimulus_b"], doc=doc)


def r2_edge_shower(board):
    """R2: shower across the edge, relay of the right board overloaded (two boards, model pair)."""
    return board_case(r2_pair(), board, r2_edge_shower.__doc__)


def r3_edge_boundary(variant):
    """R3: edge hits at the relay eligibility and deadline boundaries under lane phase and drift."""
    stimulus = start("barrel")
    stimulus.neighbor_cable(0, 25)
    stimulus.neighbor_cable(1, 25)
    first = EDGE_FRAME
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
    checks = {slot_last(frame, 28) + 4 for frame in range(EDGE_FRAME, EDGE_FRAME + 80)}
    frame = EDGE_FRAME + 20
    while (slot_last(frame, 28) in checks or slot_last(frame, 28) % SLOTS_PER_HEADER == 0
           or (slot_last(frame, 28) + 1) % SLOTS_PER_HEADER == 0):
        frame += 1
    right.lane_event(0, 0, "slip", float(slot_start_ns(slot_last(frame, 28))) + 13, -1)
    for delta in (-8, 0):
        left.add_hit(frame + delta, 5, 15, 400, 20)
        right.add_hit(frame + delta, 5, 1, 400, 20)
    return joined(left, right, frame + 6)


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


def seed_frames(stimulus, frame, count=2):
    """count consecutive frames of 64 seeds each, one per 2x2 block."""
    for offset in range(count):
        number = 0
        for row in range(0, 16, 2):
            for column in range(0, 16, 2):
                stimulus.add_hit(frame + offset, row, column + (row // 2) % 2, 60 + number + 2 * offset,
                                 10 + 30 * (offset % 2))
                number += 1


def seed_drop_at_load():
    """Two frames of 64 seeds whose words fall after a load; their drops count, their candidates do not."""
    stimulus = start("barrel")

    # With the load's start bit two ref cycles into frame S the last word of
    # the old count is that of frame S - 54. Frame S - 54 has a shower, and
    # the seed frames follow it, read and drained long before the load.
    sync_frame = FIRST_FRAME + 58
    shower(stimulus, sync_frame - 54, 6, 6, 420, 30)
    seed_frames(stimulus, sync_frame - 53)
    stimulus.sync(32 * sync_frame + 8, sync_frame)
    shower(stimulus, sync_frame + 134, 9, 4, 380, 20)
    return case(finish(stimulus, sync_frame + 135), doc=seed_drop_at_load.__doc__)


def seed_drop_at_engine_clear():
    """Two frames of 64 seeds whose last drops are reported as the engines empty their queues at a load."""
    # The start bit three ref cycles into frame S puts the drop cycle of the
    # second frame 3 cycles before the first map read of the new count, so
    # two of its four drops on each engine are reported before the queues
    # are emptied 16 cycles after that read.
    stimulus = start("barrel")
    seed_frames(stimulus, FIRST_FRAME)
    sync_frame = FIRST_FRAME + 44
    stimulus.sync(32 * sync_frame + 12, sync_frame)
    return case(finish(stimulus, sync_frame + 135), doc=seed_drop_at_engine_clear.__doc__)


def seed_drop_at_core_reset():
    """Two frames of 64 seeds and a core reset while the engines report the drops of the second."""
    # The reset starts 4 ns before a core clock edge, so that only the first
    # of the four drops of each engine is counted, and no trigger word is due
    # 20 to 40 ns after it (README known issue 26).
    stimulus = start("barrel")
    seed_frames(stimulus, FIRST_FRAME)
    reset_ns = 32 * FIRST_FRAME + 1756
    stimulus.reset(reset_ns, "core", 200)
    resync = (reset_ns + 200) // 32 + 30
    stimulus.sync(32 * resync, resync)
    shower(stimulus, resync + 138, 8, 8, 400, 20)
    return case(finish(stimulus, resync + 139), doc=seed_drop_at_core_reset.__doc__)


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


def frame_clock_at_load(core_phase):
    """The frame clock word in progress at a load is finished and the new-count word that would
    start inside it is not sent: the first sync after power-up, a sync after a core reset and a
    sync that moves a running count."""
    # The frame clock of this bench rises at 20 + 32 k ns (core_phase 0) or
    # 24 + 32 k ns (core_phase 1) before the first sync, in line with the
    # switch of a sync on a frame boundary. A first sync two ref cycles
    # late puts the first new-count word inside the clock word in progress.
    stimulus = Stimulus("barrel", core_phase=core_phase)
    stimulus.set_register("CLASS0_MASK", 0)
    stimulus.set_register("PIN_OFFSET", 3 + core_phase)
    stimulus.sync(SYNC_NS + 8, SYNC_FRAME)
    stimulus.reset(0, "link_left", 20000)

    # Core reset after the first flush, 16 ns before the first bit of a word
    # (core_reset_word_boundary covers a later one), then a sync off the grid
    # that the frame clock keeps through the reset
    stimulus.reset(32 * (SYNC_FRAME + 150) + 12 + 4 * core_phase, "core", 200)
    resync = SYNC_FRAME + 170
    stimulus.sync(32 * resync + 4 * (4 + core_phase), resync)

    # A sync off the running count
    moved = resync + 150
    stimulus.sync(32 * moved + 8, moved)
    return case(finish(stimulus, moved + 140), doc=frame_clock_at_load.__doc__)


def core_reset_word_boundary():
    """A core reset 20 ns before the first bit of a word, which the word's handover precedes."""
    stimulus = start("barrel", hold_links=False, PIN_OFFSET=3)
    stimulus.reset(0, "link_left", 8000)
    stimulus.reset(32 * (SYNC_FRAME + 150), "core", 200)
    return case(finish(stimulus, SYNC_FRAME + 175), doc=core_reset_word_boundary.__doc__)


def core_reset_handover_edge(shift):
    """Core resets at the handover edge of a word (36 ns before its first bit, 40 with the
    two-bit shift), which keeps it from the pins, and 1 ns after that edge, which lets it out
    whole."""
    # PIN_OFFSET 3 puts the words at 20 + 32 k ns without the shift, and
    # PIN_OFFSET 4 at 24 + 32 k ns with it. The digitizer links stay in reset.
    stimulus = start("barrel", hold_links=False, PIN_OFFSET=3 + shift)
    handover = 36 + 4 * shift

    def word_after(time):
        frame = math.ceil((time - stimulus.release_ns(0)) / 32)
        return stimulus.release_ns(frame)

    # Reset at the handover edge of a flush word, so the word before it is the last
    first_reset = word_after(32 * (SYNC_FRAME + 20)) - handover
    stimulus.reset(first_reset, "core", 200)

    # A resync 64 idle bits after the reset, then a reset 1 ns after the
    # handover edge of a flush word, which is sent whole
    resync = math.ceil((first_reset + 200 + 256) / 32) + 1
    stimulus.sync(32 * resync, resync)
    last_word = word_after(32 * (resync + 10))
    stimulus.reset(last_word - handover + 1, "core", 200)

    # Twelve frame clock words after the last word
    stimulus.end_ns = int(last_word) + 12 * 32
    stimulus.reset(0, "link_left", stimulus.end_ns)
    return case(stimulus, doc=core_reset_handover_edge.__doc__)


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


def command_errors():
    """Command words that fail their CRC, each followed by a matching sync or an unknown type and an accept."""
    stimulus = start("barrel")
    first_ns = 6000
    for number in range(8):
        # A sync for three frames on with one CRC bit inverted
        bad_ns = first_ns + 3500 * number + 4 * (number % 3)
        bad = formats.pack_command(formats.COMMAND_SYNC, bad_ns // 32 + 3) ^ (1 << (number % 4))
        stimulus.raw_command(bad_ns, bad)
        if number == 7:
            stimulus.accept(bad_ns + 4 * 36, bad_ns // 32 - 2)

        # 1 us later at a frame boundary, or 1.6 us later in every fourth round
        frame = -(-(bad_ns + (1600 if number % 4 == 2 else 1000)) // 32)
        if number % 4 == 1:
            stimulus.raw_command(32 * frame, formats.pack_command(7, frame))
        else:
            stimulus.sync(32 * frame, frame)
        stimulus.accept(32 * frame + 144, frame - 4)
    last = (first_ns + 3500 * 8) // 32
    bench = BenchSettings(command_phase_ps=-1500, command_spread_ps=1300)
    return case(finish(stimulus, last), bench, command_errors.__doc__)


def search_after_failed_lock():
    """Senders silent through the first search, whose lock header 68 fails, back 10 periods later, and
    one hit a slot on every link after header 134. The link domain leaves reset at 925 ns, a phase
    at which the failing lock header is decided after the search event of its own period."""
    stimulus = Stimulus("barrel", core_phase=0)
    stimulus.set_register("CLASS0_MASK", 0)
    stimulus.sync(SYNC_NS, SYNC_FRAME)
    stimulus.reset(0, "link_left", 925)
    back_ns = float(640 * 78)
    for link in range(8):
        for lane in (0, 1):
            stimulus.lane_event(link, lane, "down", 0.0, back_ns)
    header = SLOTS_PER_HEADER * 134
    for offset in range(1, SLOTS_PER_HEADER):
        slot = header + offset
        for link in range(8):
            stimulus.add_hit((5 * slot) // 6, offset % 16, link + 8 * (offset % 2), 60 + 20 * link + offset, 30,
                             slot=slot)
    return case(finish(stimulus, (5 * (header + SLOTS_PER_HEADER)) // 6 + 1), doc=search_after_failed_lock.__doc__)


def short_core_reset():
    """A 24 ns core reset 120 ns into header period 80, a sync as soon as the command receiver takes one;
    every locked link counts one loss, though the model's gap without board time holds no header."""
    stimulus = start("barrel")
    reset_ns = 640 * 80 + 120
    stimulus.reset(reset_ns, "core", 24)
    resync = -(-(reset_ns + 24 + 300) // 32)
    stimulus.sync(32 * resync, resync)
    shower(stimulus, resync + 138, 8, 8, 400, 20)
    return case(finish(stimulus, resync + 139), doc=short_core_reset.__doc__)


def search_core_reset(reset_ns, pin_offset=3, length=200):
    """Core reset at reset_ns while the links search from header 2, a sync once the command receiver
    takes one, and hits on every link around the lock of the search that the new board time starts."""
    stimulus = start("barrel", PIN_OFFSET=pin_offset)
    resync = -(-(reset_ns + length + 300) // 32)
    stimulus.reset(reset_ns, "core", length)
    stimulus.sync(32 * resync, resync)

    # The search starts at the first header that the returned board time
    # allows (superframe q) and locks SEARCH_PERIODS headers later.
    q = -(-(resync + SYNC_EFFECT_NS // 32 + NB_GRID_FRAMES) // 5)
    period = -(-(160 * q - 4 * pin_offset - DIG_SEARCH_MARGIN_NS) // 640)
    lock = SLOTS_PER_HEADER * (period + SEARCH_PERIODS)

    # Hits of every link a period before the lock are dropped, and those of
    # the first frame that opens after it are taken.
    for column in range(8):
        slot = lock - SLOTS_PER_HEADER + 4 + column
        stimulus.add_hit((5 * slot) // 6, 2, column, 150 + 10 * column, 20, slot=slot)
    frame = next(frame for frame in range(lock * 5 // 6, lock * 5 // 6 + 10) if slot_open(frame) > lock)
    for column in range(8):
        stimulus.add_hit(frame, 9, column + 8 * (column % 2), 300 + 10 * column, 30)
    shower(stimulus, frame + 3, 6, 4, 420, 24)
    return case(finish(stimulus, frame + 4), doc=core_reset_during_search.__doc__)


def core_reset_during_search():
    """A core reset while the digitizer links search, in the last superframe of a header period at
    PIN_OFFSET 3, so that the link domain keeps the board time of a header window; after the sync the
    links search again from the header that the new board time allows and take hits from the lock on."""
    return search_core_reset(32 * 158 + 8)


def domain_reset(domain):
    """A reset of one clock domain alone in mid-traffic, then an access in its first cycle after."""
    rng = random.Random(40 + len(domain))
    stimulus = start("barrel")
    first = EDGE_FRAME if domain == "link_right" else FIRST_FRAME
    random_hits(stimulus, rng, first, 50, 2)
    reset_frame = first + 40
    reset_ns = 32 * reset_frame + 20
    length = 300
    stimulus.reset(reset_ns, domain, length)
    last = first + 51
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

        # The reset drops the alignment, so a full search follows from the
        # first training superframe whose window opens 200 ns after board
        # time returns, and the halo is valid again 512 superframes later
        returned = SUPERFRAME_NS * -(-(reset_ns + length) // SUPERFRAME_NS)
        window_open = NB_TX_LAG_NS - 3
        search = TRAINING_PERIOD * math.ceil((returned + 200 - window_open) / (SUPERFRAME_NS * TRAINING_PERIOD))
        frame = 5 * (search + NB_SEARCH_SETTINGS * TRAINING_PERIOD) + 4
        q = -(-(frame + 4) // 5)
        stimulus.neighbor_superframe(0, q, (0,) * 5, [(3, 350, frame, 20)])
        shower(stimulus, frame, 3, 0, 500, 20)
        last = frame + 2
    return case(finish(stimulus, last), doc=domain_reset.__doc__)


# =============================================================================
# Neighbor protocol
# =============================================================================

def loaded_fields(superframe, rng):
    """Three legal hits whose energy bits put the training pattern's bits on the lane."""
    whitening = formats.whitening(superframe)
    newest = 5 * superframe - 4
    fields = []
    for slot, top in enumerate((95, 67, 39)):
        energy = 0
        for bit in range(top - 4, top - 17, -1):
            pattern = (formats.TRAINING_PATTERN >> ((bit - 40) % 56)) & 1
            energy = (energy << 1) | (pattern ^ ((whitening >> bit) & 1))
        hit = (rng.randrange(16), energy or 1, newest - slot, rng.randrange(64))
        fields.append(hit)
    return fields


def v1_stream(kind):
    """V1: idle, quiet or fully loaded neighbor streams lock only at the training offset."""
    rng = random.Random({"idle": 1, "quiet": 2, "loaded": 3}[kind])
    stimulus = start("barrel")
    last = EDGE_FRAME + 40
    first_superframe = -(-(SYNC_FRAME + 8) // 5)
    for side in (0, 1):
        for q in range(first_superframe, (last + 40) // 5):
            training = q % TRAINING_PERIOD == 0
            if kind == "quiet" and q % 7 == 3:
                hits = [(rng.randrange(16), rng.randrange(20, 400), 5 * q - 4 - rng.randrange(3), rng.randrange(64))]
            elif kind == "loaded":
                hits = loaded_fields(q, rng)
            else:
                continue
            if training:
                hits = [(0, 0, 0, 0)] * 2 + hits[-1:]
            stimulus.neighbor_superframe(side, q, (0,) * 5, hits)
    for frame in range(EDGE_FRAME, last, 6):
        shower(stimulus, frame, rng.randrange(1, 15), rng.choice((0, 15)), rng.randrange(300, 900), 20)
    phases = {"idle": (0, 830), "quiet": (1210, 420), "loaded": (1600, 90)}[kind]
    bench = BenchSettings(neighbor=[LaneSetting(phases[0], 0, 1000), LaneSetting(phases[1], 0, -1000)])
    return case(finish(stimulus, last), bench, v1_stream.__doc__)


# A load that moves the count by 2^16 superframes leaves every number that
# the receivers, the digitizer headers and the map tags use, and one by 2^15
# superframes changes only the whitening seed. Its grid superframe follows a
# training superframe, so that a receiver that lost its lock at the load
# would wait 31 superframes for the next.
LOAD_FRAME = 2870


def halo_load(shift_superframes):
    stimulus = start("barrel")
    rng = random.Random(shift_superframes % 97)
    for side in (0, 1):
        stimulus.neighbor_cable(side, 25)
    stimulus.sync(32 * LOAD_FRAME, LOAD_FRAME + 5 * shift_superframes)

    # Edge showers with a halo hit beside the seed, weaker or stronger, before
    # the load and from the first normal frame after it
    frames = list(range(EDGE_FRAME + 6, LOAD_FRAME - 40, 14)) + list(range(LOAD_FRAME + 134, LOAD_FRAME + 200, 5))
    for number, frame in enumerate(frames):
        side = number % 2
        column = 0 if side == 0 else 15
        row = rng.randrange(2, 14)
        energy = rng.randrange(300, 700)
        shower(stimulus, frame, row, column, energy, 20)
        halo_energy = energy + 150 if number % 3 == 0 else energy // 3
        q = -(-(frame + 4) // 5)
        q += 1 if q % TRAINING_PERIOD == 0 else 0
        stimulus.neighbor_superframe(side, q, (0,) * 5, [(row + rng.choice((-1, 0, 1)), halo_energy, frame, 21)])
    return finish(stimulus, frames[-1] + 2)


def halo_search_through_load():
    """A load by 2^16 superframes during the first neighbor search, which runs on and locks as without it."""
    stimulus = start("barrel")
    rng = random.Random(16)
    stimulus.sync(32 * FIRST_FRAME, FIRST_FRAME + 5 * (1 << 16))
    for frame in range(EDGE_FRAME, EDGE_FRAME + 40, 6):
        side = rng.randrange(2)
        row = rng.randrange(2, 14)
        shower(stimulus, frame, row, 15 * side, rng.randrange(300, 700), 20)
        q = -(-(frame + 4) // 5)
        q += 1 if q % TRAINING_PERIOD == 0 else 0
        stimulus.neighbor_superframe(side, q, (0,) * 5, [(row, rng.randrange(100, 250), frame, 22)])
    return case(finish(stimulus, EDGE_FRAME + 40), doc=halo_search_through_load.__doc__)


def halo_load_kept():
    """A load by 2^16 superframes with the halo locked; both receivers keep their lock through it."""
    stimulus = halo_load(1 << 16)
    return case(stimulus, doc=halo_load_kept.__doc__)


def halo_load_renumbered():
    """A load by 2^15 superframes with the halo locked; the neighbors keep their count, so checks fail after it."""
    stimulus = halo_load(1 << 15)
    return case(stimulus, doc=halo_load_renumbered.__doc__)


# A core reset with the halo locked, 200 ns long, in superframe 552. The
# sync for frame F that follows on the same count returns board time with
# superframe q = ceil((F + 13) / 5), and RELOCK_TRAINING gives q modulo 32.
RELOCK_RESET_FRAME = 2760
RELOCK_TRAINING = {"straddling": 2, "window_after": 1, "at_return": 0}


def halo_relock(kind):
    # PIN_OFFSET 16 opens the window of superframe s at 160 s + 207.7 ns. The
    # time arrives 36 to 46.7 ns into q, so the window of q - 2 opens 112 ns
    # before q starts and ends after the arrival, and that of q - 1 opens 1 to
    # 11.7 ns after it.
    image = "endcap" if kind == "window_after" else "barrel"
    stimulus = start(image, PIN_OFFSET=16)
    reset_ns = 32 * RELOCK_RESET_FRAME + 12
    stimulus.reset(reset_ns, "core", 200)
    earliest = -(-(reset_ns + 200 + 300) // 32)
    q = -(-(earliest + SYNC_EFFECT_NS // 32 + NB_GRID_FRAMES) // 5)
    q += (RELOCK_TRAINING[kind] - q) % TRAINING_PERIOD
    frame = 5 * q - SYNC_EFFECT_NS // 32 - NB_GRID_FRAMES
    stimulus.sync(32 * frame, frame)

    # Edge showers on both sides with a weaker halo hit beside the seed, one
    # whose halo superframe is the last before the relock and one whose frame
    # is the second with a valid halo, as far as the flush allows
    lock = TRAINING_PERIOD * -(-q // TRAINING_PERIOD)
    first_normal = frame + FLUSH_FRAMES_AFTER_SYNC
    frames = [shower_frame for shower_frame in (5 * lock - 9, max(5 * lock + 1, first_normal + 1))
              if shower_frame >= first_normal]
    geometry = stimulus.geometry
    for number, shower_frame in enumerate(frames):
        for side in (0, 1):
            row = (2, 5)[side] + number
            energy = 450 + 100 * side
            shower(stimulus, shower_frame, row, geometry.edge_column(side), energy, 20)
            halo = -(-(shower_frame + 4) // 5)
            halo += 1 if halo % TRAINING_PERIOD == 0 else 0
            stimulus.neighbor_superframe(side, halo, (0,) * 5, [(row, energy // 3, shower_frame, 21)])
    return finish(stimulus, frames[-1] + 1)


def halo_relock_straddling():
    """A core reset with the halo locked at PIN_OFFSET 16, then a sync for frame 2877, so that board time
    returns with superframe 578 inside the window of training superframe 576. That window is never decided,
    and both receivers relock at 608 without a search, each counting one loss. The halo is valid from
    frame 3040, and the showers of frames 3031 and 3041 take their halo hits only in the second."""
    return case(halo_relock("straddling"), doc=halo_relock_straddling.__doc__)


def halo_relock_window_after():
    """Endcap: a core reset with the halo locked at PIN_OFFSET 16, then a sync for frame 2872, so that board
    time returns with superframe 577 and the window of training superframe 576 opens after it arrives. Being
    numbered before 577, 576 is not decided, and both receivers relock at 608 without a search. The halo is
    valid from frame 3040, and the showers of frames 3031 and 3041 take their halo hits only in the second."""
    return case(halo_relock("window_after"), doc=halo_relock_window_after.__doc__)


def halo_relock_at_return():
    """A core reset with the halo locked at PIN_OFFSET 16, then a sync for frame 2867, so that board time
    returns with training superframe 576. Both receivers relock there, the halo is valid again from frame
    2880, and the first normal frames after the flush, 3001 on, take the halo hits of the showers of 3002."""
    return case(halo_relock("at_return"), doc=halo_relock_at_return.__doc__)


def v2_pair():
    left = start("barrel")
    right = start("barrel")

    # The latest relay-eligible slots of a frame that hold no header. Eight
    # priority hits there leave at most six relay slots, so the frame's code
    # is 2 toward the neighbor.
    def burst_slots(frame):
        deadline = relay_deadline(frame, 28)
        slots = [slot for slot in range(slot_last(frame, 28), slot_open(frame), -1)
                 if -(-(slot + 4) // 6) <= deadline and slot % SLOTS_PER_HEADER]
        return sorted(slots[:8])

    def burst(stimulus, frame, column, seeds):
        rows = [row for seed in seeds for row in (seed - 1, seed, seed + 1)] + [14, 15]
        energies = {seed: 6000 - 500 * number for number, seed in enumerate(seeds)}
        for row, slot in zip(rows, burst_slots(frame)):
            stimulus.add_hit(frame, row, column, energies.get(row, 900), 24, slot=slot)
        inner = 14 if column == 15 else 1
        for seed in seeds:
            stimulus.add_hit(frame, seed, inner, 1200, 25)

    # Left burst, right burst, then both in one frame
    first = EDGE_FRAME + 10
    for step, (left_burst, right_burst) in enumerate(((True, False), (False, True), (True, True))):
        frame = first + 12 * step
        if left_burst:
            burst(left, frame, 15, (3, 10))
        else:
            left.add_hit(frame, 3, 15, 5000, 24)
        if right_burst:
            burst(right, frame, 0, (3, 10))
        else:
            right.add_hit(frame, 3, 0, 5000, 24)
    return joined(left, right, first + 30)


def v2_edge_burst(board):
    """V2: bursts of priority edge hits in the last relay slots, left, right and both edges (two boards)."""
    return board_case(v2_pair(), board, v2_edge_burst.__doc__)


def window_end_pair():
    left = start("barrel")
    right = start("barrel")

    # The last eight slots of the send window that hold no header, the
    # latest of them relay-late, on both edges of one frame
    frame = EDGE_FRAME + 10
    slots = sorted([slot for slot in range(slot_last(frame, 28), slot_open(frame), -1)
                    if slot % SLOTS_PER_HEADER][:8])
    for stimulus, column, inner in ((left, 15, 14), (right, 0, 1)):
        rows = (2, 3, 4, 9, 10, 11, 14, 15)
        for row, slot in zip(rows, slots):
            energy = 6000 if row == 3 else 5500 if row == 10 else 900
            stimulus.add_hit(frame, row, column, energy, 24, slot=slot)
        for row in (3, 10):
            stimulus.add_hit(frame, row, inner, 1200, 25)
    return joined(left, right, frame + 20)


def window_end_burst(board):
    """Bursts of priority edge hits in the last slots of the send window on both edges of one frame."""
    return board_case(window_end_pair(), board, window_end_burst.__doc__)


def v6_second_hit():
    """V6: a second hit of an edge tower, and of a halo tower, after the first has been relayed."""
    stimulus = start("barrel")
    frame = EDGE_FRAME + 6
    for row, column, inner in ((4, 0, 1), (9, 15, 14)):
        slot = stimulus.add_hit(frame, row, column, 300, 20)
        stimulus.add_hit(frame, row, column, 900, 21, slot=slot + 20)
        stimulus.add_hit(frame, row, inner, 600, 22)

    # Halo hits of one tower in two superframes, both before the deadline
    q = -(-(frame + 4) // 5)
    for side, row, column in ((0, 5, 0), (1, 11, 15)):
        stimulus.neighbor_superframe(side, q, (0,) * 5, [(row, 400, frame, 20)])
        stimulus.neighbor_superframe(side, q + 3, (0,) * 5, [(row, 1200, frame, 22)])
        stimulus.add_hit(frame, row, column, 700, 21)
    return case(finish(stimulus, frame + 2), doc=v6_second_hit.__doc__)


def relay_edge_link_lost():
    """Lane 0 of edge link 7 held at 0 across a header; the right output sends codes 3 until the relock."""
    stimulus = start("barrel")
    header = header_after(FIRST_FRAME + 120)
    down_ns = float(slot_start_ns(header - 4))
    stimulus.lane_event(7, 0, "down", down_ns, down_ns + 10 * float(SLOT_NS))

    # The full search relocks the link 66 header periods after the lost header
    relock = header + 66 * SLOTS_PER_HEADER
    relock_frame = (5 * relock) // 6
    for frame in range(FIRST_FRAME, relock_frame + 12, 7):
        stimulus.add_hit(frame, frame % 16, 0, 240, 20)
        stimulus.add_hit(frame, (frame + 3) % 16, 15, 260, 30)
    return case(finish(stimulus, relock_frame + 44), doc=relay_edge_link_lost.__doc__)


def relay_expiring_queue():
    """Priority edge hits of link 0 in every slot; nine that expire together sit between queued hits."""
    rng = random.Random(5)
    stimulus = start("barrel")
    target = 305
    used = set()

    def slots_from(slot):
        while True:
            if slot % SLOTS_PER_HEADER:
                yield slot
            slot += 1

    def place(slot, frame, energy):
        row = next(row for row in range(16) if (frame, row) not in used)
        used.add((frame, row))
        stimulus.add_hit(frame, row, 0, energy, rng.randrange(64), slot=slot)

    # Six superframes of hits of the newest frame keep three hits waiting
    # after every composition. Superframe target - 1 sends the last three of
    # the first 18, and leaves two of the newest frame, nine of frames with
    # deadline target - 1 and more of the newest frame behind them.
    slots = slots_from(6 * (target - 6) - 9)
    expiring = [frame for frame in range(5 * target - 40, 5 * target)
                if relay_deadline(frame, 28) == target - 1]
    for number in range(60):
        slot = next(slots)
        frame = (5 * slot) // 6
        if 20 <= number < 29:
            frame = expiring[(number - 20) % len(expiring)]
            assert slot <= slot_last(frame, 28) and -(-(slot + 4) // 6) <= target - 1
        elif number >= 29:
            # later hits have deadlines one to six superframes ahead
            eligible = -(-(slot + 4) // 6)
            frame = rng.choice([frame for frame in range(frame - 28, frame + 1) if slot <= slot_last(frame, 28)
                                and relay_deadline(frame, 28) > eligible])
        place(slot, frame, rng.randint(60, 900))
    return case(finish(stimulus, (5 * slot) // 6 + 12), doc=relay_expiring_queue.__doc__)


def relay_expiring_burst():
    """Normal edge hits of link 0 held back by priority hits; 22 expire together ahead of five waiting hits."""
    rng = random.Random(11)
    stimulus = start("barrel")
    target = 305
    used = set()

    def place(slot, frame, energy):
        row = next(row for row in range(16) if (frame, row) not in used)
        used.add((frame, row))
        stimulus.add_hit(frame, row, 0, energy, rng.randrange(64), slot=slot)

    # Priority hits of the newest frame fill every slot from superframe
    # target - 10 and every third slot from the first slot of the frames
    # with deadline target - 1. They take all three hit slots up to
    # superframe target - 1, so the normal hits of those frames in the other
    # slots all expire at target, ahead of five normal hits of the newest
    # frame that are eligible at target.
    expiring = [frame for frame in range(5 * target - 40, 5 * target)
                if relay_deadline(frame, 28) == target - 1]
    burst = slot_open(expiring[0])
    last_eligible = 6 * (target - 1) - 4
    count = 0
    for slot in range(6 * target - 60, 6 * target - 3):
        if slot % SLOTS_PER_HEADER == 0:
            continue
        newest = (5 * slot) // 6
        if slot < burst or (slot <= last_eligible and (slot - burst) % 3 == 0):
            place(slot, newest, rng.randint(60, 900))
        elif slot <= last_eligible:
            frame = expiring[count % len(expiring)]
            count += 1
            assert slot <= slot_last(frame, 28)
            place(slot, frame, rng.randint(5, 45))
        else:
            place(slot, newest, rng.randint(5, 45))
    assert count == 22
    return case(finish(stimulus, (5 * slot) // 6 + 12), doc=relay_expiring_burst.__doc__)


def relay_expiring_mass():
    """Normal edge hits of link 0 in every slot of one deadline; 31 expire together ahead of five waiting hits."""
    rng = random.Random(13)
    stimulus = start("barrel")
    target = 321
    deadline = target - 1
    assert deadline % TRAINING_PERIOD == 0
    used = set()

    def place(slot, frame, energy):
        assert slot % SLOTS_PER_HEADER and slot_open(frame) <= slot <= slot_last(frame, 28)
        row = next(row for row in range(16) if (frame, row) not in used)
        used.add((frame, row))
        stimulus.add_hit(frame, row, 0, energy, rng.randrange(64), slot=slot)

    # Priority backlog
    # Priority hits of the newest frame from slot 6 target - 73 on leave 15
    # queued at superframe target - 6, exactly enough for every hit slot up
    # to target - 2. One more would expire at target - 1, one less would let
    # a normal hit out.
    first_normal = 6 * deadline - 36
    for slot in range(6 * target - 73, first_normal):
        if slot % SLOTS_PER_HEADER:
            place(slot, (5 * slot) // 6, rng.randint(60, 900))

    # Expiring burst
    # The frames with deadline q are on time and eligible only in the 33
    # slots from 6 q - 36 to 6 q - 4, one of them a header here. Normal hits
    # of those frames take all of them but the last, which carries the
    # priority hit for the single hit slot of the training superframe q.
    expiring = [frame for frame in range(5 * target - 40, 5 * target) if relay_deadline(frame, 28) == deadline]
    count = 0
    for slot in range(first_normal, 6 * deadline - 4):
        if slot % SLOTS_PER_HEADER == 0:
            continue
        frames = [frame for frame in expiring if slot_open(frame) <= slot <= slot_last(frame, 28)]
        assert -(-(slot + 4) // 6) <= deadline
        place(slot, frames[count % len(frames)], rng.randint(5, 45))
        count += 1
    assert count == 31
    place(6 * deadline - 4, (5 * (6 * deadline - 4)) // 6, rng.randint(60, 900))

    # Five normal hits of the newest frame, eligible at target
    waiting = [slot for slot in range(6 * target - 9, 6 * target - 3) if slot % SLOTS_PER_HEADER]
    for slot in waiting:
        place(slot, (5 * slot) // 6, rng.randint(5, 45))
    assert len(waiting) == 5
    return case(finish(stimulus, (5 * slot) // 6 + 12), doc=relay_expiring_mass.__doc__)


def relay_expiring_interleaved():
    """Edge hits of link 0 whose deadline has just passed alternate with later ones in both queues, runs of 1 to 9."""
    rng = random.Random(17)
    stimulus = start("barrel")
    first = 305

    # Queue orders
    # Each queue is a list of (deadline, last slot) in order of arrival. A
    # hit sent at superframe q must be eligible at q, and a hit that expires
    # at q has deadline q - 1 and must be eligible at q - 1. Superframes
    # first - 6 to first + 4 send three priority hits each and the later
    # ones three normal hits, so that no expiring hit is reached in time.
    def sent(superframe, deadline):
        return [(deadline, 6 * superframe - 4)]

    def expiring(superframe, count):
        return [(superframe - 1, 6 * superframe - 10)] * count

    priority = []
    for superframe in range(first - 6, first):
        priority += sent(superframe, superframe) * 3
    priority_runs = ((9, 0, 0), (1, 0, 1), (0, 1, 0), (1, 1, 0), (0, 1, 0))
    for superframe, runs in zip(range(first, first + 5), priority_runs):
        for run in runs:
            priority += expiring(superframe, run) + sent(superframe, superframe)

    # Normal runs of deadlines k and k + 2 in turn, then normal hits alone
    # from first + 5 on. Superframe first + 10 finds its three hits behind runs
    # of 2, 5 and 6 hits that have just expired, 13 in all, and leaves two
    # for the next one.
    normal = []
    for k, runs in ((first - 1, (1, 1)), (first, (1, 1, 1))):
        for number, run in enumerate(runs):
            deadline = k + 2 * (number % 2)
            normal += [(deadline, 6 * deadline - 4)] * run
    normal_runs = ((1, 1, 0), (0, 4, 1), (0, 0, 0), (0, 0, 0), (0, 0, 0), (2, 5, 6, 0, 0))
    for superframe, runs in zip(range(first + 5, first + 11), normal_runs):
        for number, run in enumerate(runs):
            normal += expiring(superframe, run) + sent(superframe, superframe + (number >= 3))

    # Slot order
    # Each slot takes the head of the queue whose remaining hits fall due
    # first, in an open frame of the head's deadline.
    queues = {"priority": priority, "normal": normal}
    due = {}
    for name, queue in queues.items():
        due[name] = [last for _, last in queue]
        for index in range(len(queue) - 2, -1, -1):
            due[name][index] = min(due[name][index], due[name][index + 1])
    heads = {name: 0 for name in queues}
    used = set()
    slot = 6 * (first - 6) - 9
    while any(heads[name] < len(queue) for name, queue in queues.items()):
        choices = []
        for name, queue in queues.items():
            if heads[name] == len(queue):
                continue
            deadline, last = queue[heads[name]]
            assert slot <= last, f"{name} hit {heads[name]} misses slot {last}"
            frames = [frame for frame in range(5 * deadline - 40, 5 * deadline)
                      if relay_deadline(frame, 28) == deadline and slot_open(frame) <= slot <= slot_last(frame, 28)
                      and any((frame, row) not in used for row in range(16))]
            if frames:
                choices.append((due[name][heads[name]], name, frames))
        if choices and slot % SLOTS_PER_HEADER:
            _, name, frames = min(choices)
            frame = rng.choice(frames)
            row = next(row for row in range(16) if (frame, row) not in used)
            used.add((frame, row))
            energy = rng.randint(60, 900) if name == "priority" else rng.randint(5, 45)
            stimulus.add_hit(frame, row, 0, energy, rng.randrange(64), slot=slot)
            heads[name] += 1
        slot += 1
    return case(finish(stimulus, (5 * slot) // 6 + 12), doc=relay_expiring_interleaved.__doc__)


def relay_expiry(hits, send_window, priority_min, last):
    """Entries of each class that every composition discards as expired, {(superframe, class): count}."""
    hits = sorted(hits)
    queues = {"priority": [], "normal": []}
    expired = {}
    taken = 0
    for superframe in range(-(-(hits[0][0] + 4) // 6), last + 1):
        while taken < len(hits) and -(-(hits[taken][0] + 4) // 6) <= superframe:
            slot, frame, energy = hits[taken]
            queues["priority" if energy >= priority_min else "normal"].append(relay_deadline(frame, send_window))
            taken += 1
        for kind, queue in queues.items():
            expired[superframe, kind] = sum(deadline < superframe for deadline in queue)
            queues[kind] = [deadline for deadline in queue if deadline >= superframe]
        room = 1 if superframe % TRAINING_PERIOD == 0 else 3
        for kind in ("priority", "normal"):
            sent = min(room, len(queues[kind]))
            queues[kind] = queues[kind][sent:]
            room -= sent
    return expired


def relay_random_stimulus(image, seed):
    """(stimulus, send window, priority level, edge hits of each side as (slot, frame, energy))."""
    rng = random.Random(f"relay_random_{image}_{seed}")
    # Below a send window of 12 the frames of one deadline are open for
    # fewer than 14 slots, too few for a run of expiring entries to span
    # more than one tag block.
    send_window = rng.randint(12, 28)
    priority_min = rng.randint(20, 1200)
    stimulus = start(image, SEND_WINDOW=send_window, RELAY_PRIORITY_MIN=priority_min, SEED_THRESHOLD=priority_min)
    geometry = stimulus.geometry
    first_slot = slot_open(FIRST_FRAME)
    last_slot = first_slot + 6 * rng.randint(60, 100)

    def window(slot):
        eligible = -(-(slot + 4) // 6)
        newest = (5 * slot) // 6
        return [frame for frame in range(max(FIRST_FRAME, newest - 40), newest + 1)
                if relay_deadline(frame, send_window) >= eligible]

    # Frame weights
    # Uniform, toward the oldest or the newest frame of the window, or
    # toward the frames of one deadline, so that they gather a run of
    # entries that expire together.
    def weights(frames, mode, target):
        if mode == "oldest":
            return [(len(frames) - number) ** 2 for number in range(len(frames))]
        if mode == "newest":
            return [(number + 1) ** 2 for number in range(len(frames))]
        if mode == "deadline":
            return [200 if relay_deadline(frame, send_window) == target else 1 for frame in frames]
        return [1] * len(frames)

    def energy(priority):
        if priority:
            return rng.choice((priority_min, rng.randint(priority_min, min(8191, 4 * priority_min))))
        return rng.choice((priority_min - 1, rng.randint(1, priority_min - 1)))

    def share():
        return rng.choice((rng.random(), rng.uniform(0, 0.15), rng.uniform(0.85, 1)))

    # Tower times keep 64 counts between hits of one tower in adjacent frames
    times = {}

    def free_times(column, frame, row):
        if (column, frame, row) in times:
            return None
        low = times.get((column, frame - 1, row), 0)
        high = times.get((column, frame + 1, row), 63)
        return (low, high) if low <= high else None

    # Bursts and pauses
    # A deadline burst first sends hits of the newest frames, which queue
    # ahead of the frames of its target deadline and hold them back.
    edge_hits = {}
    for side in (0, 1):
        column = geometry.edge_column(side)
        placed = edge_hits.setdefault(side, [])
        slot = first_slot + rng.randrange(6)
        while slot < last_slot:
            mode = rng.choice(("uniform", "oldest", "newest", "deadline", "deadline"))
            length = rng.randint(6, 80)
            target = relay_deadline((5 * slot) // 6, send_window) + rng.randint(1, 4)
            fill = rng.uniform(0.8, 1.0)
            if mode == "deadline":
                length = max(length, 6 * target - 3 - slot)
                lead_share = rng.uniform(0.85, 1)
                target_share = rng.choice((rng.uniform(0, 0.15), rng.uniform(0.85, 1)))
            else:
                lead_share = target_share = share()
            for slot in range(slot, min(slot + length, last_slot)):
                if slot % SLOTS_PER_HEADER == 0 or rng.random() > fill:
                    continue
                frames = window(slot)
                lead = mode == "deadline" and relay_deadline(frames[-1], send_window) < target
                priority = rng.random() < (lead_share if lead else target_share)
                while frames:
                    frame = rng.choices(frames, weights(frames, "newest" if lead else mode, target))[0]
                    rows = [row for row in range(geometry.rows) if free_times(column, frame, row)]
                    if rows:
                        break
                    frames.remove(frame)
                if not frames:
                    continue
                row = rng.choice(rows)
                low, high = free_times(column, frame, row)
                times[column, frame, row] = rng.randint(low, high)
                assert slot_open(frame) <= slot <= slot_last(frame, send_window)
                assert -(-(slot + 4) // 6) <= relay_deadline(frame, send_window)
                value = energy(priority)
                stimulus.add_hit(frame, row, column, value, times[column, frame, row], slot=slot)
                placed.append((slot, frame, value))
            slot += 1 + rng.choice((0, 0, rng.randint(1, 6), rng.randint(6, 30)))

    finish(stimulus, (5 * last_slot) // 6 + 12)
    return stimulus, send_window, priority_min, edge_hits


def relay_random(image, seed):
    """Edge hits of both edge links in bursts and pauses, random send window, priority level and frames."""
    stimulus, send_window, priority_min, edge_hits = relay_random_stimulus(image, seed)

    # More than one tag block must expire at one composition
    last = -(-stimulus.end_ns // SUPERFRAME_NS)
    largest = max(max(relay_expiry(hits, send_window, priority_min, last).values()) for hits in edge_hits.values())
    assert largest > 8, f"largest expiring run {largest}"
    return case(stimulus, doc=relay_random.__doc__)


# The core reset ends about 64 K frames into the board time, 64 K not a
# multiple of 5, so that the count loaded by the next sync continues the
# frame number of the free count modulo 64 but not modulo 5.
RESTART_FRAME = 64 * 22


def relay_restart_after_load():
    """Core reset whose free count continues the next load modulo 64; edge hits every slot after the flush."""
    # At PIN_OFFSET 38 header 1 reaches the pins at 792 ns, so the links are
    # held to 1,000 ns and search from header 2 as in the other cases
    stimulus = start("barrel", hold_links=False, PIN_OFFSET=38, SEND_WINDOW=25)
    stimulus.reset(0, "link_left", 1000)
    random_hits(stimulus, random.Random(27), FIRST_FRAME, 8, 2)
    stimulus.reset(32 * RESTART_FRAME - 332, "core", 300)
    resync = RESTART_FRAME + 20
    stimulus.sync(32 * resync, resync)

    # One edge hit a slot, links 0 and 7 in turn, each of the newest frame of its slot
    slot = slot_open(resync + 136)
    used = set()
    for number in range(72):
        while slot % SLOTS_PER_HEADER == 0:
            slot += 1
        frame = (5 * slot) // 6
        column = 0 if number % 2 == 0 else 15
        row = next(row for row in range(16) if (frame, column, row) not in used)
        used.add((frame, column, row))
        stimulus.add_hit(frame, row, column, 80 + 7 * number, 20, slot=slot)
        slot += 1
    return case(finish(stimulus, (5 * slot) // 6 + 40), doc=relay_restart_after_load.__doc__)


def v6_second_hit_reordered():
    """V6: a second hit of a tower and frame that follows a hit of the next frame, inner and edge towers."""
    stimulus = start("barrel")
    frame = EDGE_FRAME + 6
    for number, (row, column) in enumerate(((6, 7), (3, 0), (12, 15))):
        first = stimulus.add_hit(frame, row, column, 1000, 10)
        stimulus.add_hit(frame + 1, row, column, 900, 20)
        later = first + 12 + 2 * number
        stimulus.add_hit(frame, row, column, 500, 30, slot=later + (later % SLOTS_PER_HEADER == 0))
    return case(finish(stimulus, frame + 2), doc=v6_second_hit_reordered.__doc__)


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
                value = 0
            stimulus.neighbor_in[side][number] = value


def frame_wrap():
    """Traffic through the frame number wrap at 15 x 2^20, then a sync that matches the wrapped count."""
    rng = random.Random(20)
    wrap = 160 * -(-(EDGE_FRAME + 24) // 160)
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
        "seed_drop_at_load":         (seed_drop_at_load, (), "R6, R8"),
        "seed_drop_at_engine_clear": (seed_drop_at_engine_clear, (), "R6, R8"),
        "seed_drop_at_core_reset":   (seed_drop_at_core_reset, (), "R6, resets"),
        "r9_r10_clock_loss":         (r9_r10_clock_loss, (), "R9, R10"),
        "r11_divider_phase_0":       (r11_divider_phase, (0,), "R11"),
        "r11_divider_phase_1":       (r11_divider_phase, (1,), "R11"),
        "stuck_lane_after_header":   (stuck_lane_after_header, (), "errors"),
        "hits_during_flush":         (hits_during_flush, (), "R8"),
        "flush_word_at_switch":      (flush_word_at_switch, (), "R8"),
        "frame_clock_at_load_0":     (frame_clock_at_load, (0,), "R8"),
        "frame_clock_at_load_1":     (frame_clock_at_load, (1,), "R8"),
        "core_reset_word_boundary":  (core_reset_word_boundary, (), "resets"),
        "core_reset_handover_edge_0": (core_reset_handover_edge, (0,), "resets"),
        "core_reset_handover_edge_1": (core_reset_handover_edge, (1,), "resets"),
        "link_loss_relock":          (link_loss_relock, (), "errors"),
        "command_errors":            (command_errors, (), "errors"),
        "search_after_failed_lock":  (search_after_failed_lock, (), "errors"),
        "short_core_reset":          (short_core_reset, (), "resets"),
        "core_reset_during_search":  (core_reset_during_search, (), "resets"),
        "reset_core":                (domain_reset, ("core",), "resets"),
        "reset_control":             (domain_reset, ("control",), "resets"),
        "reset_link_left":           (domain_reset, ("link_left",), "resets"),
        "reset_link_right":          (domain_reset, ("link_right",), "resets"),
        "reset_rgmii":               (domain_reset, ("rgmii",), "resets"),
        "reset_rgmii_rx":            (domain_reset, ("rgmii_rx",), "resets"),
        "reset_rgmii_tx":            (domain_reset, ("rgmii_tx",), "resets"),
        "frame_wrap":                (frame_wrap, (), "P3"),
        "v1_stream_idle":            (v1_stream, ("idle",), "V1"),
        "v1_stream_quiet":           (v1_stream, ("quiet",), "V1"),
        "v1_stream_loaded":          (v1_stream, ("loaded",), "V1"),
        "v2_edge_burst_left":        (v2_edge_burst, ("left",), "V2"),
        "v2_edge_burst_right":       (v2_edge_burst, ("right",), "V2"),
        "window_end_burst_left":     (window_end_burst, ("left",), "V2"),
        "window_end_burst_right":    (window_end_burst, ("right",), "V2"),
        "v6_second_hit":             (v6_second_hit, (), "V6"),
        "halo_search_through_load":  (halo_search_through_load, (), "V1"),
        "halo_load_kept":            (halo_load_kept, (), "V1"),
        "halo_load_renumbered":      (halo_load_renumbered, (), "V1"),
        "halo_relock_straddling":    (halo_relock_straddling, (), "resets"),
        "halo_relock_window_after":  (halo_relock_window_after, (), "resets"),
        "halo_relock_at_return":     (halo_relock_at_return, (), "resets"),
        "relay_edge_link_lost":      (relay_edge_link_lost, (), "relay"),
        "relay_expiring_queue":      (relay_expiring_queue, (), "relay"),
        "relay_expiring_burst":      (relay_expiring_burst, (), "relay"),
        "relay_expiring_mass":       (relay_expiring_mass, (), "relay"),
        "relay_expiring_interleaved": (relay_expiring_interleaved, (), "relay"),
        "relay_restart_after_load":  (relay_restart_after_load, (), "relay"),
        "relay_random_barrel_0":     (relay_random, ("barrel", 0), "relay"),
        "relay_random_barrel_1":     (relay_random, ("barrel", 1), "relay"),
        "relay_random_barrel_2":     (relay_random, ("barrel", 2), "relay"),
        "relay_random_endcap_0":     (relay_random, ("endcap", 0), "relay"),
        "relay_random_endcap_1":     (relay_random, ("endcap", 1), "relay"),
        "relay_random_endcap_2":     (relay_random, ("endcap", 2), "relay"),
        "v6_second_hit_reordered":   (v6_second_hit_reordered, (), "V6"),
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
