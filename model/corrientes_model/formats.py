# ======================================================================
# formats.py  Word formats, check codes and their inverses
# ======================================================================

from dataclasses import dataclass


def parity(value):
    return bin(value).count("1") & 1


def crc_serial(bits, width, poly, init):
    """Serial CRC, message bits most significant first, no final inversion."""
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    state = init
    for bit in bits:
        feedback = ((state & top) != 0) ^ bit
        state = (state << 1) & mask
        if feedback:
            state ^= poly
    return state


def bits_of(value, width):
    return [(value >> position) & 1 for position in range(width - 1, -1, -1)]


def crc4(value, width):
    return crc_serial(bits_of(value, width), 4, 0b0011, 0xF)


def crc5(value, width):
    return crc_serial(bits_of(value, width), 5, 0b00101, 0x1F)


def crc2(value, width):
    return crc_serial(bits_of(value, width), 2, 0b11, 0b11)


# ----------------------------------------------------------------------
# Digitizer words
# ----------------------------------------------------------------------

HEADER_PATTERN = 0xF8


def link_key(link):
    key = 0
    for position in range(29):
        if ((link + 1) >> (position % 4)) & 1:
            key |= 1 << position
    return key


def pack_data_word(link, data):
    """Place the 29 data bits around p1, k and p0."""
    data &= (1 << 29) - 1
    high = data >> 14
    low = data & 0x3FFF
    k = parity(data & link_key(link))
    p1 = 1 ^ parity(high)
    p0 = 1 ^ parity(low) ^ k
    return (high << 17) | (p1 << 16) | (low << 2) | (k << 1) | p0


def word_data(word):
    return ((word >> 17) << 14) | ((word >> 2) & 0x3FFF)


def hit_data(index, energy, tag, time):
    return ((index & 0x1F) << 24) | ((energy & 0x1FFF) << 11) | ((tag & 0x1F) << 6) | (time & 0x3F)


def pack_hit_word(link, index, energy, tag, time):
    return pack_data_word(link, hit_data(index, energy, tag, time))


# Energy 0, both lane parity bits 0 and zeros beside the energy field, so
# that a one-bit slip in a run of idle words always breaks the idle word.
IDLE_WORDS = (
    0x100004AA, 0x2000052A, 0x400004AA, 0x700002AA,
    0x800002AA, 0xB0000554, 0xD00004AA, 0xE00002AA,
)


def idle_word(link):
    return IDLE_WORDS[link & 7]


@dataclass(frozen=True)
class HitWord:
    index: int
    energy: int
    tag: int
    time: int
    lane_parity_ok: bool
    key_ok: bool


def unpack_hit_word(word, link):
    data = word_data(word)
    return HitWord(
        index=data >> 24,
        energy=(data >> 11) & 0x1FFF,
        tag=(data >> 6) & 0x1F,
        time=data & 0x3F,
        lane_parity_ok=parity(word >> 16) == 1 and parity(word & 0xFFFF) == 1,
        key_ok=((word >> 1) & 1) == parity(data & link_key(link)),
    )


def header_crc(period, link):
    return crc5(((period & 0xFF) << 3) | (link & 7), 11)


def header_word(link, period):
    lane1 = (HEADER_PATTERN << 8) | (period & 0xFF)
    lane0 = (HEADER_PATTERN << 8) | ((link & 7) << 5) | header_crc(period, link)
    return (lane1 << 16) | lane0


@dataclass(frozen=True)
class HeaderWord:
    period: int
    link: int
    crc: int
    pattern_ok: bool
    crc_ok: bool


def unpack_header_word(word):
    period = (word >> 16) & 0xFF
    link = (word >> 5) & 7
    crc = word & 0x1F
    return HeaderWord(
        period=period,
        link=link,
        crc=crc,
        pattern_ok=(word >> 24) == HEADER_PATTERN and ((word >> 8) & 0xFF) == HEADER_PATTERN,
        crc_ok=crc == header_crc(period, link),
    )


# ----------------------------------------------------------------------
# Neighbor superframes
# ----------------------------------------------------------------------

def pack_neighbor_hit(row, energy, tag, time):
    if energy == 0:
        return 0
    return ((row & 0xF) << 24) | ((energy & 0x1FFF) << 11) | ((tag & 0x1F) << 6) | (time & 0x3F)


def unpack_neighbor_hit(field):
    return {
        "row": (field >> 24) & 0xF,
        "energy": (field >> 11) & 0x1FFF,
        "tag": (field >> 6) & 0x1F,
        "time": field & 0x3F,
    }


TRAINING_PATTERN = 0x3FEE7EE4169510
TRAINING_PERIOD = 32
SUPERFRAME_BITS = 96
SUPERFRAME_MASK = (1 << SUPERFRAME_BITS) - 1
HIT_FIELD_MASK = (1 << 28) - 1


def is_training(superframe):
    return superframe % TRAINING_PERIOD == 0


def whitening_seed(superframe):
    state = 1
    for step in range(48):
        bit = (superframe >> (15 - step)) & 1 if step < 16 else 0
        new = ((state >> 16) ^ (state >> 13) ^ bit ^ ((state >> 4) & (state >> 11))
               ^ ((state >> 7) & (state >> 9))) & 1
        state = ((state << 1) | new) & 0x1FFFF
    return state | 0x10000


_whitening_cache = {}


def whitening(superframe):
    """Whitening sequence of a superframe, w_0 in bit 95.

    The training pattern of a training superframe is sent plain."""
    number = superframe & 0xFFFF
    mask = _whitening_cache.get(number)
    if mask is None:
        state = whitening_seed(number)
        mask = 0
        for _ in range(SUPERFRAME_BITS):
            mask = (mask << 1) | (state >> 16)
            state = ((state << 1) | (((state >> 16) ^ (state >> 13)) & 1)) & 0x1FFFF
        _whitening_cache[number] = mask
    if is_training(superframe):
        mask &= (1 << 40) - 1
    return mask


def superframe_check(plain_bits):
    """CRC-2 over bits 95:2 of the plain superframe."""
    return crc2(plain_bits >> 2, SUPERFRAME_BITS - 2)


def plain_superframe(superframe, codes, hit_fields, check=None):
    """codes: five 2-bit codes, oldest frame first; hit_fields: up to three 28-bit fields."""
    if len(codes) != 5:
        raise ValueError("a superframe carries exactly five status codes")
    if len(hit_fields) > 3:
        raise ValueError("a superframe carries at most three hits")
    fields = list(hit_fields) + [0] * (3 - len(hit_fields))
    if is_training(superframe):
        if fields[0] or fields[1]:
            raise ValueError("a training superframe carries only hit slot 2")
        body = (TRAINING_PATTERN << 28) | fields[2]
    else:
        body = (fields[0] << 56) | (fields[1] << 28) | fields[2]
    code_bits = 0
    for code in codes:
        code_bits = (code_bits << 2) | (code & 3)
    value = (body << 12) | (code_bits << 2)
    if check is None:
        check = superframe_check(value)
    return value | (check & 3)


def pack_superframe(superframe, codes, hit_fields, check=None):
    """Superframe as sent on the lane, whitened."""
    return plain_superframe(superframe, codes, hit_fields, check) ^ whitening(superframe)


@dataclass(frozen=True)
class Superframe:
    codes: tuple
    check: int
    hit_fields: tuple
    check_ok: bool
    training_ok: bool


def unpack_superframe(value, superframe=None):
    """Fields of a lane value; without a superframe number the value is taken as plain."""
    plain = value if superframe is None else value ^ whitening(superframe)
    training = superframe is not None and is_training(superframe)
    codes = tuple((plain >> (10 - 2 * position)) & 3 for position in range(5))
    hit_fields = tuple((plain >> shift) & HIT_FIELD_MASK for shift in (68, 40, 12))
    if training:
        hit_fields = (0, 0, hit_fields[2])
    return Superframe(codes=codes, check=plain & 3, hit_fields=hit_fields,
                      check_ok=superframe_check(plain) == plain & 3,
                      training_ok=not training or (plain >> 40) == TRAINING_PATTERN)


def superframe_check_ok(superframe, value):
    fields = unpack_superframe(value, superframe)
    return fields.check_ok and fields.training_ok


# ----------------------------------------------------------------------
# Command words
# ----------------------------------------------------------------------

COMMAND_SYNC = 1
COMMAND_ACCEPT = 2


def pack_command(kind, payload, check=None):
    head = (1 << 27) | ((kind & 7) << 24) | (payload & 0xFFFFFF)
    if check is None:
        check = crc4(head, 28)
    return (head << 4) | (check & 0xF)


def unpack_command(word):
    return {
        "start": (word >> 31) & 1,
        "kind": (word >> 28) & 7,
        "payload": (word >> 4) & 0xFFFFFF,
        "check": word & 0xF,
        "check_ok": (word & 0xF) == crc4(word >> 4, 28),
    }


# ----------------------------------------------------------------------
# Trigger word
# ----------------------------------------------------------------------

TRIGGER_FIELDS = (
    # name               high  low
    ("frame",             63,  60),
    ("count",             59,  56),
    ("class1",            55,  55),
    ("seed_drain",        54,  54),
    ("late_hits",         53,  53),
    ("invalid_link",      52,  52),
    ("incomplete_halo",   51,  51),
    ("missed_release",    50,  50),
    ("flush",             49,  49),
    ("position",          48,  41),
    ("sum",               40,  24),
    ("mean",              23,  16),
    ("pattern",           15,   7),
    ("cand_invalid",       6,   6),
    ("cand_incomplete",    5,   5),
    ("cand_duplicate",     4,   4),
)


def pack_trigger_word(**fields):
    value = 0
    for name, high, low in TRIGGER_FIELDS:
        width = high - low + 1
        value |= (int(fields.get(name, 0)) & ((1 << width) - 1)) << low
    return value | crc4(value >> 4, 60)


def unpack_trigger_word(word):
    fields = {}
    for name, high, low in TRIGGER_FIELDS:
        fields[name] = (word >> low) & ((1 << (high - low + 1)) - 1)
    if fields["mean"] >= 128:
        fields["mean"] -= 256
    fields["crc"] = word & 0xF
    fields["crc_ok"] = (word & 0xF) == crc4(word >> 4, 60)
    return fields


# ----------------------------------------------------------------------
# Readout event
# ----------------------------------------------------------------------

CLUSTER_FLAG_NAMES = ("late", "narrow", "energy", "invalid_touch", "incomplete_halo", "possible_duplicate")


def cluster_flag_bits(flags):
    bits = 0
    for name in CLUSTER_FLAG_NAMES:
        bits = (bits << 1) | (1 if flags.get(name) else 0)
    return bits


def pack_event_cluster(frame_offset, position, total, mean, pattern, flags, count):
    return (
        ((frame_offset & 0xFF) << 56)
        | ((position & 0xFF) << 48)
        | ((total & 0x1FFFF) << 31)
        | ((mean & 0xFF) << 23)
        | ((pattern & 0x1FF) << 14)
        | (cluster_flag_bits(flags) << 8)
        | ((count & 0xF) << 4)
    )


def unpack_event_cluster(record):
    offset = (record >> 56) & 0xFF
    mean = (record >> 23) & 0xFF
    flag_bits = (record >> 8) & 0x3F
    return {
        "frame_offset": offset - 256 if offset >= 128 else offset,
        "position": (record >> 48) & 0xFF,
        "sum": (record >> 31) & 0x1FFFF,
        "mean": mean - 256 if mean >= 128 else mean,
        "pattern": (record >> 14) & 0x1FF,
        "flags": {name: bool((flag_bits >> (5 - bit)) & 1) for bit, name in enumerate(CLUSTER_FLAG_NAMES)},
        "count": (record >> 4) & 0xF,
        "zero": record & 0xF,
    }


def pack_event_hit(position, energy, time):
    return ((position & 0xFF) << 24) | ((energy & 0x1FFF) << 11) | ((time & 0x3F) << 5)


def unpack_event_hit(record):
    return {"position": record >> 24, "energy": (record >> 11) & 0x1FFF, "time": (record >> 5) & 0x3F}


EVENT_FLAG_TOWER_MAP = 1
EVENT_FLAG_FRAMES_MISSING = 2
EVENT_FLAG_WHILE_BUSY = 4


def pack_event(accept_number, flags, frame, clusters, hits):
    """clusters: 64-bit records; hits: 32-bit records; fields big-endian."""
    payload = bytearray()
    payload += (accept_number & 0xFFFFFFFF).to_bytes(4, "big")
    payload += (((flags & 0xFF) << 24) | (frame & 0xFFFFFF)).to_bytes(4, "big")
    payload += len(clusters).to_bytes(2, "big")
    payload += len(hits).to_bytes(2, "big")
    for record in clusters:
        payload += record.to_bytes(8, "big")
    for record in hits:
        payload += record.to_bytes(4, "big")
    return bytes(payload)


def unpack_event(payload):
    if isinstance(payload, str):
        payload = bytes.fromhex(payload)
    cluster_count = int.from_bytes(payload[8:10], "big")
    hit_count = int.from_bytes(payload[10:12], "big")
    if len(payload) != 12 + 8 * cluster_count + 4 * hit_count:
        raise ValueError("event length does not match its counts")
    clusters = []
    offset = 12
    for _ in range(cluster_count):
        clusters.append(unpack_event_cluster(int.from_bytes(payload[offset:offset + 8], "big")))
        offset += 8
    hits = []
    for _ in range(hit_count):
        hits.append(unpack_event_hit(int.from_bytes(payload[offset:offset + 4], "big")))
        offset += 4
    word = int.from_bytes(payload[4:8], "big")
    return {
        "accept_number": int.from_bytes(payload[0:4], "big"),
        "flags": word >> 24,
        "frame": word & 0xFFFFFF,
        "clusters": clusters,
        "hits": hits,
    }
