# =====================================================================
# word_formats.py
# Independent packers and parsers for the word formats
# =====================================================================

# ---------------------------------------------------------------------
# Bit helpers
# ---------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def crc(bits, width, polynomial, initial):
    mask = (1 << width) - 1
    register = initial
    for bit in bits:
        feedback = ((register >> (width - 1)) & 1) ^ bit
        register = (register << 1) & mask
        if feedback:
            register ^= polynomial
    return register


def bits_of(value, width):
    return [(value >> position) & 1 for position in range(width - 1, -1, -1)]


# ---------------------------------------------------------------------
# Digitizer hit and idle words
# ---------------------------------------------------------------------

def key_mask(link):
    mask = 0
    for bit in range(29):
        if ((link + 1) >> (bit % 4)) & 1:
            mask |= 1 << bit
    return mask


def hit_data(index, energy, tag, time):
    assert 0 <= index < 32 and 0 <= energy < 8192
    assert 0 <= tag < 32 and 0 <= time < 64
    return (index << 24) | (energy << 11) | (tag << 6) | time


def pack_data_word(link, data):
    key = parity(data & key_mask(link))
    high = data >> 14
    low = data & 0x3FFF
    lane1_parity = 1 ^ parity(high)
    lane0_parity = 1 ^ parity(low) ^ key
    return (high << 17) | (lane1_parity << 16) | (low << 2) | (key << 1) | lane0_parity


def pack_hit(link, index, energy, tag, time):
    return pack_data_word(link, hit_data(index, energy, tag, time))


IDLE_WORDS = [0x100004AA, 0x2000052A, 0x400004AA, 0x700002AA,
              0x800002AA, 0xB0000554, 0xD00004AA, 0xE00002AA]


def idle_word(link):
    return IDLE_WORDS[link]


def unpack_data_word(word):
    return ((word >> 17) << 14) | ((word >> 2) & 0x3FFF)


def check_data_word(link, word):
    """Return the failing checks of a received word as a set of names."""
    failures = set()
    if parity(word >> 16) != 1:
        failures.add("p1")
    if parity(word & 0xFFFF) != 1:
        failures.add("p0")
    data = unpack_data_word(word)
    if ((word >> 1) & 1) != parity(data & key_mask(link)):
        failures.add("k")
    energy = (data >> 11) & 0x1FFF
    if energy == 0 and word != idle_word(link):
        failures.add("idle")
    return failures


# ---------------------------------------------------------------------
# Digitizer header
# ---------------------------------------------------------------------

def header_crc(period, link):
    return crc(bits_of(period & 0xFF, 8) + bits_of(link & 7, 3), 5, 0b00101, 0b11111)


def header_word(period, link):
    lane1 = 0xF800 | (period & 0xFF)
    lane0 = 0xF800 | ((link & 7) << 5) | header_crc(period, link)
    return (lane1 << 16) | lane0


# ---------------------------------------------------------------------
# Neighbor superframe
# ---------------------------------------------------------------------

def neighbor_hit(row, energy, tag, time):
    return (row << 24) | (energy << 11) | (tag << 6) | time


TRAINING = 0x3FEE7EE4169510


def training_superframe(superframe):
    return superframe % 32 == 0


def whitening_bits(superframe):
    """w_0 to w_95 of section 4.2, as a list."""
    register = [0] * 16 + [1]
    number = bits_of(superframe & 0xFFFF, 16) + [0] * 32
    for bit in number:
        s = register[::-1]
        new = s[16] ^ s[13] ^ bit ^ (s[4] & s[11]) ^ (s[7] & s[9])
        register = register[1:] + [new]
    register[0] = 1
    sequence = []
    for _ in range(96):
        sequence.append(register[0])
        register = register[1:] + [register[0] ^ register[3]]
    return sequence


def neighbor_crc(message_bits):
    return crc(message_bits, 2, 0b11, 0b11)


def pack_superframe(superframe, codes, hits):
    """Lane bits of a superframe. codes: five status codes, oldest frame first.
    hits: up to three 28-bit hits, only hit slot 2 in a training superframe."""
    assert len(codes) == 5 and len(hits) <= 3
    slots = list(hits) + [0] * (3 - len(hits))
    training = training_superframe(superframe)
    if training:
        assert slots[0] == 0 and slots[1] == 0
        bits = bits_of(TRAINING, 56) + bits_of(slots[2], 28)
    else:
        bits = bits_of(slots[0], 28) + bits_of(slots[1], 28) + bits_of(slots[2], 28)
    for code in codes:
        bits += bits_of(code, 2)
    bits += bits_of(neighbor_crc(bits), 2)
    white = whitening_bits(superframe)
    word = 0
    for position, bit in enumerate(bits):
        plain = training and position < 56
        word = (word << 1) | (bit if plain else bit ^ white[position])
    return word


def unpack_superframe(word, superframe):
    """Fields of the lane bits of superframe q after the whitening is removed."""
    white = whitening_bits(superframe)
    training = training_superframe(superframe)
    bits = [((word >> (95 - position)) & 1) ^ (0 if training and position < 56 else white[position])
            for position in range(96)]

    def value(low, count):
        result = 0
        for bit in bits[low:low + count]:
            result = (result << 1) | bit
        return result

    hits = [value(0, 28), value(28, 28), value(56, 28)]
    if training:
        hits[0] = hits[1] = 0
    return {"hits": hits, "codes": [value(84 + 2 * position, 2) for position in range(5)],
            "check": value(94, 2), "check_ok": neighbor_crc(bits[:94]) == value(94, 2),
            "training_ok": not training or value(0, 56) == TRAINING}


def superframe_check_ok(superframe, word):
    fields = unpack_superframe(word, superframe)
    return fields["check_ok"] and fields["training_ok"]



# ---------------------------------------------------------------------
# Command word
# ---------------------------------------------------------------------

COMMAND_TYPES = {"sync": 1, "accept": 2}


def crc4(value, width):
    return crc(bits_of(value, width), 4, 0b0011, 0xF)


def pack_command(kind, payload):
    command_type = COMMAND_TYPES[kind] if isinstance(kind, str) else kind
    head = (1 << 27) | (command_type << 24) | (payload & 0xFFFFFF)
    return (head << 4) | crc4(head, 28)


# ---------------------------------------------------------------------
# Trigger word
# ---------------------------------------------------------------------

TRIGGER_FIELDS = [
    ("frame",                  63, 4),
    ("count",                  59, 4),
    ("class1",                 55, 1),
    ("seed_drain",             54, 1),
    ("late_hits",              53, 1),
    ("invalid_link",           52, 1),
    ("incomplete_halo",        51, 1),
    ("missed_release",         50, 1),
    ("flush",                  49, 1),
    ("position",               48, 8),
    ("sum",                    40, 17),
    ("mean",                   23, 8),
    ("pattern",                15, 9),
    ("candidate_invalid",       6, 1),
    ("candidate_halo",          5, 1),
    ("candidate_duplicate",     4, 1),
]


def pack_trigger(frame, **fields):
    word = 0
    values = dict(fields, frame=frame & 0xF)
    for name, top, width in TRIGGER_FIELDS:
        value = values.get(name, 0)
        if name == "mean":
            value &= 0xFF
        assert 0 <= value < (1 << width), name
        word |= value << (top - width + 1)
    return word | crc4(word >> 4, 60)


def unpack_trigger(word):
    fields = {}
    for name, top, width in TRIGGER_FIELDS:
        fields[name] = (word >> (top - width + 1)) & ((1 << width) - 1)
    if fields["mean"] >= 128:
        fields["mean"] -= 256
    fields["crc"] = word & 0xF
    fields["crc_ok"] = (word & 0xF) == crc4(word >> 4, 60)
    return fields


# ---------------------------------------------------------------------
# Readout event
# ---------------------------------------------------------------------

CLUSTER_FLAG_NAMES = ["late", "narrow", "energy", "invalid_touch", "incomplete_halo",
                      "possible_duplicate"]


def unpack_event(payload):
    """Parse one readout event payload (bytes), big-endian as the register protocol."""
    accept_number = int.from_bytes(payload[0:4], "big")
    second = int.from_bytes(payload[4:8], "big")
    cluster_count = int.from_bytes(payload[8:10], "big")
    hit_count = int.from_bytes(payload[10:12], "big")
    assert len(payload) == 12 + 8 * cluster_count + 4 * hit_count, "event length"
    accepted = second & 0xFFFFFF
    clusters = []
    offset = 12
    for _ in range(cluster_count):
        record = int.from_bytes(payload[offset:offset + 8], "big")
        offset += 8
        frame_offset = record >> 56
        if frame_offset >= 128:
            frame_offset -= 256
        mean = (record >> 23) & 0xFF
        if mean >= 128:
            mean -= 256
        flags_field = (record >> 8) & 0x3F
        clusters.append({
            "frame": (accepted + frame_offset) & 0xFFFFFF,
            "position": (record >> 48) & 0xFF,
            "sum": (record >> 31) & 0x1FFFF,
            "mean": mean,
            "pattern": (record >> 14) & 0x1FF,
            "flags": {name: (flags_field >> (5 - position)) & 1
                      for position, name in enumerate(CLUSTER_FLAG_NAMES)},
            "count": (record >> 4) & 0xF,
            "spare": record & 0xF,
        })
    hits = []
    for _ in range(hit_count):
        record = int.from_bytes(payload[offset:offset + 4], "big")
        offset += 4
        hits.append({"position": record >> 24, "energy": (record >> 11) & 0x1FFF,
                     "time": (record >> 5) & 0x3F, "spare": record & 0x1F})
    return {"accept_number": accept_number, "flags": second >> 24, "frame": accepted,
            "clusters": clusters, "hits": hits}
