# ======================================================================
# neighbor_protocol.py  Superframe packing, whitening and check
# ======================================================================

TRAINING = 0x3FEE7EE4169510
TRAINING_PERIOD = 32
SUPERFRAME_BITS = 96


def seed(superframe):
    state = 1
    for step in range(48):
        bit = (superframe >> (15 - step)) & 1 if step < 16 else 0
        new = ((state >> 16) ^ (state >> 13) ^ bit
               ^ ((state >> 4) & (state >> 11)) ^ ((state >> 7) & (state >> 9))) & 1
        state = ((state << 1) | new) & 0x1FFFF
    return state | 0x10000


def whitening(superframe):
    """96-bit sequence, bit 95 first on the lane."""
    state = seed(superframe)
    value = 0
    for _ in range(SUPERFRAME_BITS):
        value = (value << 1) | (state >> 16)
        state = ((state << 1) | (((state >> 16) ^ (state >> 13)) & 1)) & 0x1FFFF
    return value


def crc2(value, bits):
    check = 3
    for position in range(bits - 1, -1, -1):
        feedback = ((check >> 1) ^ (value >> position)) & 1
        check = ((check << 1) & 3) ^ (3 if feedback else 0)
    return check


def is_training(superframe):
    return superframe % TRAINING_PERIOD == 0


def pack_hit(row, energy, frame, time):
    if energy == 0:
        return 0
    return (row << 24) | (energy << 11) | ((frame % 32) << 6) | time


def plain(superframe, hits, codes):
    """Superframe before whitening; hits as 28-bit fields in slot order."""
    fields = list(hits) + [0] * (3 - len(hits))
    if is_training(superframe):
        assert fields[0] == 0 and fields[1] == 0
        body = (TRAINING << 28) | fields[2]
    else:
        body = (fields[0] << 56) | (fields[1] << 28) | fields[2]
    status = 0
    for code in codes:
        status = (status << 2) | code
    value = (body << 12) | (status << 2)
    return value | crc2(value >> 2, 94)


def wire(superframe, value):
    mask = whitening(superframe)
    if is_training(superframe):
        mask &= (1 << 40) - 1
    return value ^ mask


def superframe_bits(superframe, hits, codes):
    return wire(superframe, plain(superframe, hits, codes))


def unpack(superframe, bits):
    """(check good, hit fields, codes) as a receiver sees them."""
    value = wire(superframe, bits)
    good = crc2(value >> 2, 94) == value & 3
    fields = [(value >> 68) & 0xFFFFFFF, (value >> 40) & 0xFFFFFFF, (value >> 12) & 0xFFFFFFF]
    if is_training(superframe):
        good = good and (value >> 40) == TRAINING
        fields[0] = fields[1] = 0
    codes = [(value >> (10 - 2 * index)) & 3 for index in range(5)]
    return good, fields, codes


# ----------------------------------------------------------------------
# Frame arithmetic
# ----------------------------------------------------------------------

def last_slot(frame, send_window):
    return (6 * (frame + 1 + send_window)) // 5 - 1


def deadline(frame, send_window):
    return (last_slot(frame, send_window) + 3) // 6


def eligible(slot):
    return (slot + 9) // 6


def first_reported(superframe, send_window):
    return 5 * superframe - send_window - 2


def newest(superframe):
    return 5 * superframe - 4


def hit_frame(superframe, tag):
    top = newest(superframe)
    return top - ((top - tag) % 32)
