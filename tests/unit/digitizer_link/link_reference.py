# =====================================================================
# link_reference.py
# Digitizer link words and record rules for the unit test
# =====================================================================

HEADER_MARK = 0xF8
SEARCH_PERIODS = 66


# ---------------------------------------------------------------------
# Word formats
# ---------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def crc(value, width, length, polynomial, initial):
    register = initial
    mask = (1 << width) - 1
    for position in range(length - 1, -1, -1):
        feedback = ((register >> (width - 1)) & 1) ^ ((value >> position) & 1)
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def key_mask(link):
    return sum(1 << j for j in range(29) if ((link + 1) >> (j % 4)) & 1)


def data_word(link, data):
    key = parity(data & key_mask(link))
    high = data >> 14
    low = data & 0x3FFF
    return (high << 17) | ((1 ^ parity(high)) << 16) | (low << 2) | (key << 1) \
        | (1 ^ parity(low) ^ key)


def hit_word(link, index, energy, tag, time):
    return data_word(link, (index << 24) | (energy << 11) | (tag << 6) | time)


IDLE_WORDS = (0x100004AA, 0x2000052A, 0x400004AA, 0x700002AA,
              0x800002AA, 0xB0000554, 0xD00004AA, 0xE00002AA)


def idle_word(link):
    return IDLE_WORDS[link]


def header_word(link, period):
    check = crc(((period & 0xFF) << 3) | link, 5, 11, 0b00101, 0b11111)
    lane1 = (HEADER_MARK << 8) | (period & 0xFF)
    lane0 = (HEADER_MARK << 8) | (link << 5) | check
    return (lane1 << 16) | lane0


def header_kept(link, word):
    """A header of this link with its own CRC right, whatever period it
    carries. After a loss such a header keeps the alignment when it fails."""
    lane1, lane0 = word >> 16, word & 0xFFFF
    period = lane1 & 0xFF
    return lane1 >> 8 == HEADER_MARK and lane0 >> 8 == HEADER_MARK and (lane0 >> 5) & 7 == link \
        and lane0 & 0x1F == crc((period << 3) | link, 5, 11, 0b00101, 0b11111)


def unpack(word):
    data = ((word >> 17) << 14) | ((word >> 2) & 0x3FFF)
    return {"index": data >> 24, "energy": (data >> 11) & 0x1FFF,
            "tag": (data >> 6) & 0x1F, "time": data & 0x3F}


def word_fails(link, word):
    data = ((word >> 17) << 14) | ((word >> 2) & 0x3FFF)
    if (data >> 11) & 0x1FFF == 0:
        return word != idle_word(link)
    return parity(word >> 16) != 1 or parity(word & 0xFFFF) != 1 \
        or ((word >> 1) & 1) != parity(data & key_mask(link))


# ---------------------------------------------------------------------
# Slot rules
# ---------------------------------------------------------------------

def hit_frame(slot, tag):
    g = (5 * slot) // 6
    return g - ((g - tag) % 32)


def on_time(slot, frame, window):
    return 5 * (slot + 1) <= 6 * (frame + 1 + window)


def last_slot(frame, window):
    return (6 * (frame + 1 + window)) // 5 - 1


def check_slot(frame, window):
    return last_slot(frame, window) + 4


def open_slot(frame):
    return -((-6 * frame) // 5)


def eligible_superframe(slot):
    return -((-(slot + 4)) // 6)


def frame_checked_at(slot, window):
    """Frame whose check slot is this slot, or None."""
    base = (5 * (slot - 3)) // 6 - 1 - window
    for frame in (base - 1, base, base + 1, base + 2):
        if check_slot(frame, window) == slot:
            return frame
    return None


# ---------------------------------------------------------------------
# Expected records
# ---------------------------------------------------------------------

def expected_records(link, words, window, lock_slots, last, resets=(), bad_headers=()):
    """Records of slots up to last as [(slot, record)], with counts.

    A search ends at each slot of lock_slots, where the link locks if the
    header passes. After a loss the link relocks at the next header if it
    passes. A failing header of this link with its own CRC right keeps the
    alignment for the header after, and any other failure starts a search.
    Slots inside a reset range [first, last] clear the link, and headers in
    bad_headers fail whatever they hold, as they do while the board has no
    frame count."""
    records = []
    locked = False
    searching = True
    lock_slot = None
    late_flags = set()
    counts = {"late": 0, "loss": 0, "lock": 0}
    for slot in range(0, last + 1):
        if any(first <= slot <= end for first, end in resets):
            locked, searching, late_flags = False, True, set()
            continue
        word = words[slot]
        header = slot % 24 == 0
        header_ok = header and word == header_word(link, slot // 24) and slot not in bad_headers
        if not locked:
            if header and (slot in lock_slots or not searching):
                if header_ok:
                    locked, searching, lock_slot = True, False, slot
                    late_flags = set()
                    counts["lock"] += 1
                elif searching or not header_kept(link, word):
                    searching = True
            continue

        lost = False
        if header:
            lost = not header_ok
        elif word_fails(link, word):
            lost = True
        else:
            fields = unpack(word)
            if fields["energy"] != 0:
                frame = hit_frame(slot, fields["tag"])
                if on_time(slot, frame, window):
                    records.append((slot, ("hit", frame % 128, fields["index"], fields["energy"],
                                           fields["time"],
                                           eligible_superframe(slot) - frame // 5)))
                else:
                    counts["late"] += 1
                    if slot <= check_slot(frame, window):
                        late_flags.add(frame)

        frame = frame_checked_at(slot, window)
        if frame is not None:
            valid = (not lost) and lock_slot < open_slot(frame)
            records.append((slot, ("status", frame % 128, int(valid), int(frame in late_flags))))
            late_flags.discard(frame)
        if lost:
            locked = False
            counts["loss"] += 1
    return records, counts


def decode_record(value):
    if value >> 35:
        return ("hit", (value >> 28) & 0x7F, (value >> 23) & 0x1F, (value >> 10) & 0x1FFF,
                (value >> 4) & 0x3F, value & 0xF)
    return ("status", (value >> 28) & 0x7F, (value >> 27) & 1, (value >> 26) & 1)


def gray_decode(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result
