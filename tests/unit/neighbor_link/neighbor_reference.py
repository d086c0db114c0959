# =====================================================================
# neighbor_reference.py
# Relay and halo rules for the neighbor link testbench
# =====================================================================

import math
import random

SLOT_NS = 80.0 / 3.0
BIT_PS = 5000.0 / 3.0


def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


# ---------------------------------------------------------------------
# Slot and superframe arithmetic
# ---------------------------------------------------------------------

def slot_open(frame):
    return ceil_div(6 * frame, 5)


def slot_last(frame, window):
    return (6 * (frame + 1 + window)) // 5 - 1


def slot_check(frame, window):
    return slot_last(frame, window) + 4


def eligible(slot):
    return ceil_div(slot + 4, 6)


def deadline(frame, window):
    return ceil_div(slot_last(frame, window) + 4, 6)


def first_reported(superframe, window):
    return 5 * superframe - 12 - window


def newest_frame(superframe):
    return (5 * (6 * superframe - 4)) // 6


def resolve(superframe, tag):
    newest = newest_frame(superframe)
    return newest - ((newest - tag) % 32)


def runs_needed(frame, window):
    first = ceil_div(slot_open(frame) + 4, 6)
    last = deadline(frame, window) + 1
    return last - first + 1


# ---------------------------------------------------------------------
# Superframe format
# ---------------------------------------------------------------------

def crc2(superframe, value):
    codes = value >> 86
    hits = value & ((1 << 84) - 1)
    message = ((superframe & 0xFFFF) << 94) | (codes << 84) | hits
    state = 0b11
    for position in range(109, -1, -1):
        feedback = ((state >> 1) & 1) ^ ((message >> position) & 1)
        state = (state << 1) & 3
        if feedback:
            state ^= 0b11
    return state


def hit_field(hit):
    return (hit["row"] << 24) | (hit["energy"] << 11) | ((hit["frame"] % 32) << 6) | hit["time"]


def pack(superframe, codes, fields):
    fields = list(fields) + [0] * (3 - len(fields))
    code_bits = 0
    for code in codes:
        code_bits = (code_bits << 2) | code
    value = (code_bits << 86) | (fields[0] << 56) | (fields[1] << 28) | fields[2]
    return value | (crc2(superframe, value) << 84)


def unpack(value):
    codes = [(value >> (94 - 2 * k)) & 3 for k in range(5)]
    fields = [(value >> shift) & ((1 << 28) - 1) for shift in (56, 28, 0)]
    return codes, fields


# ---------------------------------------------------------------------
# Relay at the sender (specification section 4.4)
# ---------------------------------------------------------------------

def relay(hits, statuses, window, priority_min, first, last):
    """Superframes first..last: {q: (value, codes, chosen)}, and discard counts."""
    hits = sorted(hits, key=lambda hit: hit["slot"])
    waiting = 0
    pending = []
    discarded = {}
    counts = {"normal": 0, "priority": 0}
    result = {}
    for superframe in range(first, last + 1):
        while waiting < len(hits) and eligible(hits[waiting]["slot"]) <= superframe:
            pending.append(hits[waiting])
            waiting += 1
        kept = []
        for hit in pending:
            if deadline(hit["frame"], window) < superframe:
                kind = "priority" if hit["energy"] >= priority_min else "normal"
                discarded.setdefault(hit["frame"], set()).add(kind)
                counts[kind] += 1
            else:
                kept.append(hit)
        pending = kept
        urgent = [hit for hit in pending if hit["energy"] >= priority_min]
        normal = [hit for hit in pending if hit["energy"] < priority_min]
        chosen = (urgent + normal)[:3]
        for hit in chosen:
            pending.remove(hit)
        oldest = first_reported(superframe, window)
        codes = []
        for frame in range(oldest, oldest + 5):
            kinds = discarded.get(frame, set())
            if not statuses.get(frame, False):
                codes.append(3)
            elif "priority" in kinds:
                codes.append(2)
            elif "normal" in kinds:
                codes.append(1)
            else:
                codes.append(0)
        result[superframe] = (pack(superframe, codes, [hit_field(hit) for hit in chosen]), codes, chosen)
    return result, counts


# ---------------------------------------------------------------------
# Records at the receiver (specification section 4.5)
# ---------------------------------------------------------------------

def halo_records(superframe, value, run, window):
    """Records of one superframe received locked with `run` good superframes."""
    codes, fields = unpack(value)
    records = []
    oldest = first_reported(superframe, window)
    for k, code in enumerate(codes):
        frame = oldest + k
        if run < runs_needed(frame, window):
            code = 3
        records.append((0, frame % 128, code))
    for field in fields:
        energy = (field >> 11) & 0x1FFF
        if energy == 0:
            continue
        frame = resolve(superframe, (field >> 6) & 0x1F)
        records.append((1, frame % 128, (field >> 24) & 0xF, energy, field & 0x3F))
    return records


def record_slots(value):
    """Release slot of each record of a superframe: status 0 to 4, hit slot k at 5 + k."""
    _, fields = unpack(value)
    return list(range(5)) + [5 + k for k, field in enumerate(fields) if (field >> 11) & 0x1FFF]


def record_of(word):
    """Decode a 36-bit halo record."""
    if word >> 35:
        return (1, (word >> 28) & 0x7F, (word >> 24) & 0xF, (word >> 11) & 0x1FFF, (word >> 5) & 0x3F)
    return (0, (word >> 28) & 0x7F, (word >> 26) & 3)


# ---------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------

def make_hits(rng, first_slot, last_slot, window, load, priority_share, bursts=()):
    """Edge hits, at most one per slot and none in header slots."""
    hits = []
    for slot in range(first_slot, last_slot + 1):
        if slot % 24 == 0:
            continue
        chance = load
        for start, end, burst_load in bursts:
            if start <= slot <= end:
                chance = burst_load
        if rng.random() >= chance:
            continue
        newest = (5 * slot) // 6
        oldest = ceil_div(5 * (slot + 1), 6) - 1 - window
        frame = rng.randint(oldest, newest)
        urgent = rng.random() < priority_share
        energy = rng.randint(50, 8191) if urgent else rng.randint(1, 49)
        hits.append({"slot": slot, "frame": frame, "row": rng.randint(0, 15),
                     "energy": energy, "time": rng.randint(0, 63)})
    return hits


def make_statuses(rng, first_frame, last_frame, good=0.94, missing=0.03):
    statuses = {}
    present = {}
    for frame in range(first_frame, last_frame + 1):
        draw = rng.random()
        if draw < good:
            statuses[frame] = True
            present[frame] = True
        elif draw < good + missing:
            present[frame] = False
        else:
            statuses[frame] = False
            present[frame] = True
    return statuses, present
