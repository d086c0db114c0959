# =====================================================================
# neighbor_reference.py
# Relay, superframe and halo rules for the neighbor link testbench
# =====================================================================

import neighbor_protocol as protocol

CODE_ALL_BAD = [3] * 5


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
    return ceil_div(slot_last(frame, window) - 2, 6)


def first_frame(superframe, window):
    return 5 * superframe - window - 2


def newest_frame(superframe):
    return 5 * superframe - 4


def resolve(superframe, tag):
    newest = newest_frame(superframe)
    return newest - ((newest - tag) % 32)


def is_edge(tower, side, image=0):
    if image == 0:
        return tower % 2 == side
    return tower % 4 == (0 if side == 0 else 3)


def row_of(tower, image=0):
    return tower // 2 if image == 0 else tower // 4


# ---------------------------------------------------------------------
# Records of the digitizer link
# ---------------------------------------------------------------------

def hit_record(frame, tower, energy, time, slot):
    delta = eligible(slot) - frame // 5
    assert 0 <= delta < 16
    return (1 << 35) | ((frame % 128) << 28) | (tower << 23) | (energy << 10) | (time << 4) | delta


def status_record(frame, valid):
    return ((frame % 128) << 28) | (int(valid) << 27)


# ---------------------------------------------------------------------
# Relay
# ---------------------------------------------------------------------

def relay(hits, statuses, window, priority_min, side, first, last, image=0):
    """Superframes first..last of one relay.

    hits: dicts with slot, frame, tower, energy, time, in arrival order.
    statuses: {frame: valid}. Returns ({q: (hit fields, codes)}, counts).
    """
    seen = set()
    queues = {True: [], False: []}
    late_deadlines = set()
    counts = {"priority": 0, "normal": 0, "late": 0}
    arrivals = sorted((hit for hit in hits if is_edge(hit["tower"], side, image)),
                      key=lambda hit: hit["slot"])
    position = 0
    result = {}
    for superframe in range(first - 40, last + 1):
        while position < len(arrivals) and eligible(arrivals[position]["slot"]) <= superframe:
            hit = arrivals[position]
            position += 1
            key = (hit["frame"], row_of(hit["tower"], image))
            if key in seen:
                continue
            seen.add(key)
            urgent = hit["energy"] >= priority_min
            dead = deadline(hit["frame"], window)
            if eligible(hit["slot"]) > dead:
                counts["priority" if urgent else "normal"] += 1
                counts["late"] += 1
                late_deadlines.add(dead)
                continue
            queues[urgent].append(dict(hit, dead=dead))
        for urgent in (True, False):
            kept = [hit for hit in queues[urgent] if hit["dead"] >= superframe]
            counts["priority" if urgent else "normal"] += len(queues[urgent]) - len(kept)
            queues[urgent] = kept
        room = 1 if protocol.is_training(superframe) else 3
        chosen = []
        for urgent in (True, False):
            while len(chosen) < room and queues[urgent] and eligible(queues[urgent][0]["slot"]) <= superframe:
                chosen.append(queues[urgent].pop(0))
        fields = [protocol.pack_hit(row_of(hit["tower"], image), hit["energy"], hit["frame"], hit["time"])
                  for hit in chosen]
        if protocol.is_training(superframe):
            fields = [0, 0] + fields
        base = first_frame(superframe, window)
        previous = range(base - 5, base)
        if any(not statuses.get(frame, False) for frame in previous) or (superframe - 1) in late_deadlines:
            codes = list(CODE_ALL_BAD)
        else:
            codes = []
            for frame in range(base, base + 5):
                if any(hit["frame"] == frame for hit in queues[True]):
                    codes.append(2)
                elif any(hit["frame"] == frame for hit in queues[False]):
                    codes.append(1)
                else:
                    codes.append(0)
        if superframe >= first:
            result[superframe] = (fields, codes)
    return result, counts


def wire_value(superframe, fields, codes):
    return protocol.superframe_bits(superframe, [field for field in fields], codes) \
        if not protocol.is_training(superframe) else \
        protocol.superframe_bits(superframe, [0, 0, fields[2] if len(fields) > 2 else 0], codes)


# ---------------------------------------------------------------------
# Halo records
# ---------------------------------------------------------------------

def halo_hit(frame, field):
    row = field >> 24
    energy = (field >> 11) & 0x1FFF
    time = field & 0x3F
    return (1 << 35) | ((frame % 128) << 28) | (row << 24) | (energy << 11) | (time << 5)


def halo_status(frame, received, sent, final=False):
    return ((frame % 128) << 28) | (received << 26) | (sent << 24) | (int(final) << 23)


def halo_records(superframe, window, taken, received, sent):
    """Records of one superframe in release order, as (slot, word).

    taken: {q: bool}; received: {q: (fields, codes)} as sent by the other
    board; sent: {q: codes} of the receiving board's own relay.
    """
    records = []
    if taken.get(superframe):
        fields, codes = received[superframe]
        fields = list(fields) + [0] * (3 - len(fields))
        for slot, field in enumerate(fields):
            if field and not (protocol.is_training(superframe) and slot < 2):
                records.append((slot, halo_hit(resolve(superframe, (field >> 6) & 31), field)))
    else:
        codes = list(CODE_ALL_BAD)
    base = first_frame(superframe, window)
    for index in range(5):
        records.append((3 + index, halo_status(base + index, codes[index], sent[superframe][index])))
    bad = (not all(taken.get(superframe - back) for back in range(8))) or codes[0] == 3
    before = received[superframe - 1][1] if taken.get(superframe - 1) else CODE_ALL_BAD
    for index in range(5):
        code = 3 if bad else before[index]
        records.append((8 + index, halo_status(base - 5 + index, code, sent[superframe - 1][index], final=True)))
    return records
