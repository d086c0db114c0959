# =====================================================================
# timeline.py
# Slot, frame and superframe arithmetic for expected values
# =====================================================================

from fractions import Fraction


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# ---------------------------------------------------------------------
# Digitizer slot timeline
# ---------------------------------------------------------------------

SLOTS_PER_HEADER = 24
FRAMES_PER_HEADER = 20


def slot_start_ns(slot, pin_offset):
    """Board time at which the first bit of a slot reaches the pins."""
    return Fraction(80 * slot, 3) + 4 * pin_offset


def is_header_slot(slot):
    return slot % SLOTS_PER_HEADER == 0


def s_open(frame):
    return ceil_div(6 * frame, 5)


def s_last(frame, send_window):
    return (6 * (frame + 1 + send_window)) // 5 - 1


def s_check(frame, send_window):
    return s_last(frame, send_window) + 4


def frame_of_hit(slot, tag):
    newest = (5 * slot) // 6
    return newest - ((newest - tag) % 32)


def on_time(slot, frame, send_window):
    return 5 * (slot + 1) <= 6 * (frame + 1 + send_window)


def close_ns(frame, send_window, pin_offset):
    return 32 * (frame + 1 + send_window) + 4 * pin_offset


def release_ns(frame, send_window, pin_offset):
    return close_ns(frame, send_window, pin_offset) + 1000


def link_valid(frame, send_window, locked_spans):
    """locked_spans: (lock slot, loss slot or None) for every locked span of a link."""
    for lock_slot, loss_slot in locked_spans:
        if lock_slot < s_open(frame) and (loss_slot is None
                                          or loss_slot > s_check(frame, send_window)):
            return True
    return False


# ---------------------------------------------------------------------
# Neighbor superframes
# ---------------------------------------------------------------------

def q_dead(frame, send_window):
    """Deadline superframe, one before the first in which the last on-time slot is eligible."""
    return ceil_div(s_last(frame, send_window) + 4, 6) - 1


def eligible_superframe(slot):
    return ceil_div(slot + 4, 6)


def reported_frames(superframe, send_window):
    """Frames whose codes superframe q carries, those with q_dead = q."""
    first = 5 * superframe - 40
    frames = [frame for frame in range(first, first + 80)
              if q_dead(frame, send_window) == superframe]
    assert len(frames) == 5 and frames == list(range(frames[0], frames[0] + 5))
    return frames


def report_superframe(frame, send_window):
    return q_dead(frame, send_window)


def neighbor_newest_frame(superframe):
    return (5 * (6 * superframe - 4)) // 6


def neighbor_frame(superframe, tag):
    newest = neighbor_newest_frame(superframe)
    return newest - ((newest - tag) % 32)


def halo_release_ns(superframe, slot, pin_offset, core_phase):
    """Board time of the core cycle that releases slot s of superframe q."""
    cycle = 20 * superframe + 56 + ceil_div(pin_offset - core_phase, 2) + slot
    return 8 * cycle + 4 * core_phase


# ---------------------------------------------------------------------
# Sync, load and flush words
# ---------------------------------------------------------------------

LOAD_DELAY_NS = 160
WORD_FORM_NS = 52
FLUSH_FRAMES_AFTER_SYNC = 134


def count_release_ns(frame, origin, send_window, pin_offset):
    """Release of a frame under the count that a sync (payload, start bit) set."""
    payload, start_ns = origin
    return start_ns + 32 * (frame - payload) + 32 * (1 + send_window) + 4 * pin_offset + 1000


def words_around_sync(old_origin, new_origin, send_window, pin_offset, first_ns, last_ns, core_phase=0):
    """Expected (frame, release, kind) from first_ns to last_ns for a sync that loads.

    Words are formed WORD_FORM_NS before they reach the pins, so the old
    count runs on at the pins until the load plus WORD_FORM_NS, one ref
    cycle more on core phase 1, where the load takes effect a ref cycle
    later."""
    payload, start_ns = new_origin
    load_ns = start_ns + LOAD_DELAY_NS
    switch_ns = load_ns + WORD_FORM_NS + 4 * core_phase
    words = []
    busy_until = None
    if old_origin is not None:
        old_payload, old_start = old_origin
        frame = old_payload + (first_ns - old_start) // 32 - 100
        while True:
            release = count_release_ns(frame, old_origin, send_window, pin_offset)
            if release >= switch_ns:
                break
            if release >= first_ns:
                words.append((frame, release, "old"))
                busy_until = release + 32
            frame += 1

    # a new word starting inside the old word in progress is not sent
    frame = payload + (load_ns - start_ns) // 32 - 100
    while True:
        release = count_release_ns(frame, new_origin, send_window, pin_offset)
        if release > last_ns:
            break
        if release >= max(switch_ns, first_ns) and (busy_until is None or release >= busy_until):
            kind = "flush" if frame < payload + FLUSH_FRAMES_AFTER_SYNC else "normal"
            words.append((frame, release, kind))
        frame += 1
    return words
