# =====================================================================
# test_formats.py
# Word formats and check codes against hand vectors
# =====================================================================

import random

import pytest

from timeline import frame_of_hit, on_time, s_last, s_open
from word_formats import (IDLE_WORDS, check_data_word, crc4, header_crc, header_word, hit_data,
                          idle_word,
                          key_mask, neighbor_crc, neighbor_hit, pack_command, pack_data_word,
                          pack_hit, pack_superframe, pack_trigger, parity, superframe_check_ok,
                          TRAINING, training_superframe, unpack_data_word, unpack_superframe,
                          unpack_trigger, whitening_bits)

# ---------------------------------------------------------------------
# Hand vectors
# ---------------------------------------------------------------------

# Worked by hand from the field tables and check rules.
HIT_VECTORS = [
    # link, index, energy, tag, time, word
    (0, 2, 0, 4, 42, 0x100004AA),      # idle word of link 0
    (3, 14, 0, 2, 42, 0x700002AA),     # idle word of link 3
    (5, 13, 300, 7, 45, 0x684B87B5),
]

HEADER_VECTORS = [
    # period, link, CRC-5, word
    (0, 0, 0x17, 0xF800F817),
    (1, 0, 0x1A, 0xF801F81A),
]

COMMAND_VECTORS = [
    ("sync", 0, 0x90000008),
]

TRIGGER_VECTORS = [
    # all-zero frame 0: 60 zero bits return the CRC-4 register to 4'hF
    (0, {}, 0x000000000000000F),
]


def polynomial_remainder(message, length, width, polynomial, initial):
    """CRC as (M x^w + I x^n) mod G, a route independent of the shift register."""
    generator = (1 << width) | polynomial
    dividend = (message << width) ^ (initial << length)
    for bit in range(length + width - 1, width - 1, -1):
        if (dividend >> bit) & 1:
            dividend ^= generator << (bit - width)
    return dividend


# ---------------------------------------------------------------------
# Digitizer words
# ---------------------------------------------------------------------

@pytest.mark.parametrize("link, index, energy, tag, time, word", HIT_VECTORS)
def test_hit_word_vectors(link, index, energy, tag, time, word):
    """Section 3.3: hit and idle words with p1, k and p0 match hand vectors."""
    assert pack_hit(link, index, energy, tag, time) == word
    assert check_data_word(link, word) == set()
    if energy == 0:
        assert idle_word(link) == word


def test_hit_word_lane_parity_and_layout():
    """Section 3.3: both lanes have odd parity and D sits around the check bits."""
    generator = random.Random(33)
    for _ in range(2000):
        link = generator.randrange(8)
        data = hit_data(generator.randrange(32), generator.randrange(1, 8192),
                        generator.randrange(32), generator.randrange(64))
        word = pack_data_word(link, data)
        assert parity(word >> 16) == 1 and parity(word & 0xFFFF) == 1
        assert unpack_data_word(word) == data
        assert (word >> 17) == data >> 14
        assert ((word >> 2) & 0x3FFF) == data & 0x3FFF
        assert ((word >> 1) & 1) == parity(data & key_mask(link))


def test_key_masks():
    """Section 3.3: bit j of KEY(L) is bit (j mod 4) of L + 1."""
    assert key_mask(0) == 0x11111111
    assert key_mask(1) == 0x02222222
    assert key_mask(5) == 0x06666666
    assert key_mask(7) == 0x08888888


@pytest.mark.parametrize("lane", [0, 1])
@pytest.mark.parametrize("stuck", [0x0000, 0xFFFF])
def test_stuck_lane_fails_parity_on_every_word(lane, stuck):
    """Section 3.3: a lane stuck at 0 or 1 fails its parity on every word."""
    generator = random.Random(7 + lane)
    words = [idle_word(link) for link in range(8)]
    words += [pack_hit(generator.randrange(8), generator.randrange(32),
                       generator.randrange(1, 8192), generator.randrange(32),
                       generator.randrange(64)) for _ in range(3000)]
    for word in words:
        if lane == 1:
            corrupted = (stuck << 16) | (word & 0xFFFF)
        else:
            corrupted = (word & 0xFFFF0000) | stuck
        for link in range(8):
            assert ("p1" if lane == 1 else "p0") in check_data_word(link, corrupted)


def test_word_from_other_link_fails_key_for_known_value():
    """Section 3.3: a link-1 word received on link 0 fails k for a known value."""
    # D bits 0, 6, 7, 13, 16, 17, 25: KEY(0) selects bits 0 and 16 (even),
    # KEY(1) selects bits 13, 17 and 25 (odd), so k differs.
    data = hit_data(2, 100, 3, 1)
    word = pack_data_word(1, data)
    assert (word >> 1) & 1 == 1
    assert check_data_word(0, word) == {"k"}

    # Without bit 0 both keys select an odd count, so k passes by chance.
    same = pack_data_word(1, hit_data(2, 100, 3, 0))
    assert check_data_word(0, same) == set()


def test_word_from_other_link_fails_key_for_half_of_values():
    """Section 3.3: a word from another link fails k for half of all data values."""
    generator = random.Random(11)
    for sender in range(8):
        for receiver in range(8):
            if sender == receiver:
                continue
            failures = 0
            trials = 4000
            for _ in range(trials):
                data = generator.randrange(1 << 29) | (1 << 11)
                if "k" in check_data_word(receiver, pack_data_word(sender, data)):
                    failures += 1
            assert 0.45 < failures / trials < 0.55


def test_idle_word_table():
    """Section 3.3: idle words have energy 0, zero parity bits and distinct tower fields."""
    towers = set()
    for link, word in enumerate(IDLE_WORDS):
        data = unpack_data_word(word)
        assert (data >> 11) & 0x1FFF == 0
        assert (word >> 16) & 1 == 0 and word & 1 == 0
        assert parity(word >> 16) == 1 and parity(word & 0xFFFF) == 1
        towers.add(data >> 24)
        # zeros beside the energy field on both lanes
        assert (word >> 27) & 1 == 0 and (word >> 12) & 1 == 0
    assert len(towers) == 8


def slipped_words(link, lane, position, change):
    """Received words of a run of idle words after one bit is slipped on one lane.

    An inserted bit repeats the bit before it, as when one bit is sampled twice.
    """
    idle = idle_word(link)
    lane_value = (idle >> 16) if lane == 1 else idle & 0xFFFF
    stream = [(lane_value >> (15 - bit)) & 1 for bit in range(16)] * 6
    if change == "delete":
        stream = stream[:position] + stream[position + 1:] + [0]
    else:
        stream = stream[:position] + [stream[position - 1]] + stream[position:-1]
    words = []
    for start in range(0, len(stream) - 16, 16):
        value = 0
        for bit in stream[start:start + 16]:
            value = (value << 1) | bit
        words.append((value << 16) | (idle & 0xFFFF) if lane == 1
                     else (idle & 0xFFFF0000) | value)
    return words


def test_slip_in_idle_words_gives_broken_idle():
    """Sections 3.3 and 14.9: a one-bit slip of either lane in idle words is a broken idle word."""
    failures = []
    for link in range(8):
        for lane in (0, 1):
            for position in range(32, 48):
                for change in ("delete", "insert"):
                    words = slipped_words(link, lane, position, change)
                    slipped = words[2:]
                    first = next(word for word in slipped if word != idle_word(link))
                    if first not in slipped[:2] or "idle" not in check_data_word(link, first):
                        failures.append((link, lane, position, change, hex(first)))
                    for word in slipped[1:]:
                        if word == idle_word(link) or "idle" not in check_data_word(link, word):
                            failures.append((link, lane, position, change, hex(word)))
    assert not failures, failures[:10]


def test_broken_idle_word():
    """Section 3.3: an energy-0 word that differs from its link's idle word is broken."""
    assert check_data_word(2, idle_word(2)) == set()
    assert "idle" in check_data_word(2, idle_word(3))
    assert "idle" in check_data_word(0, pack_data_word(0, hit_data(0, 0, 5, 0)))


# ---------------------------------------------------------------------
# Digitizer header
# ---------------------------------------------------------------------

@pytest.mark.parametrize("period, link, check, word", HEADER_VECTORS)
def test_header_crc5_vectors(period, link, check, word):
    """Section 3.3: header CRC-5 (x^5 + x^2 + 1, init 11111) matches hand vectors."""
    assert header_crc(period, link) == check
    assert header_word(period, link) == word


def test_header_crc5_matches_division():
    """Section 3.3: the header CRC-5 equals the polynomial remainder for every P and L."""
    for period in range(256):
        for link in range(8):
            message = (period << 3) | link
            assert header_crc(period, link) == polynomial_remainder(message, 11, 5, 0b00101,
                                                                    0b11111)


def test_header_pattern_fields():
    """Section 3.3: header lanes carry 8'hF8, P[7:0], L[2:0] and C."""
    word = header_word(0x5A, 6)
    assert word >> 24 == 0xF8 and (word >> 8) & 0xFF == 0xF8
    assert (word >> 16) & 0xFF == 0x5A
    assert (word >> 5) & 7 == 6
    assert word & 0x1F == header_crc(0x5A, 6)


# ---------------------------------------------------------------------
# Neighbor superframe
# ---------------------------------------------------------------------

def plain_bits(word, superframe):
    """Superframe bits 95:0 with the whitening removed, as one integer."""
    white = 0
    for bit in whitening_bits(superframe):
        white = (white << 1) | bit
    if training_superframe(superframe):
        white &= (1 << 40) - 1
    return word ^ white


def test_neighbor_superframe_crc2_vectors():
    """Section 4.2: an empty superframe carries the CRC-2 of 94 zero bits from 2'b11
    under its whitening."""
    assert polynomial_remainder(0, 94, 2, 0b11, 0b11) == neighbor_crc([0] * 94)
    for superframe in (1, 2, 33, 0xFFFF):
        assert plain_bits(pack_superframe(superframe, [0] * 5, []), superframe) == neighbor_crc([0] * 94)


def test_neighbor_superframe_layout_and_crc2():
    """Section 4.2: hits first, codes in bits 11:2, check in bits 1:0."""
    hits = [neighbor_hit(5, 300, 17, 40), neighbor_hit(15, 8191, 31, 63), neighbor_hit(0, 50, 0, 0)]
    superframe = 1234
    plain = plain_bits(pack_superframe(superframe, [0, 1, 2, 3, 0], hits), superframe)
    assert (plain >> 68) & 0xFFFFFFF == hits[0]
    assert (plain >> 40) & 0xFFFFFFF == hits[1]
    assert (plain >> 12) & 0xFFFFFFF == hits[2]
    assert (plain >> 2) & 0x3FF == 0b0001101100
    assert hits[0] == (5 << 24) | (300 << 11) | (17 << 6) | 40
    assert plain & 3 == polynomial_remainder(plain >> 2, 94, 2, 0b11, 0b11)
    fields = unpack_superframe(pack_superframe(superframe, [0, 1, 2, 3, 0], hits), superframe)
    assert fields["hits"] == hits and fields["codes"] == [0, 1, 2, 3, 0] and fields["check_ok"]


def test_neighbor_training_superframe_layout():
    """Section 4.2: superframe q with q mod 32 = 0 sends T plain in bits 95:40 and one hit."""
    hit = neighbor_hit(3, 700, 9, 12)
    for superframe in (0, 32, 4096, 65536 + 64):
        word = pack_superframe(superframe, [1, 0, 0, 0, 2], [0, 0, hit])
        assert word >> 40 == TRAINING
        plain = plain_bits(word, superframe)
        assert (plain >> 12) & 0xFFFFFFF == hit
        assert plain & 3 == polynomial_remainder(plain >> 2, 94, 2, 0b11, 0b11)
    with pytest.raises(AssertionError):
        pack_superframe(64, [0] * 5, [hit])


def test_training_pattern_shifts_differ():
    """Section 4.2: every shift of T by 1 to 47 bits differs from T in at least 7
    overlapping bits."""
    worst = 56
    for shift in range(1, 48):
        overlap = 56 - shift
        mask = (1 << overlap) - 1
        worst = min(worst, bin(((TRAINING >> shift) ^ TRAINING) & mask).count("1"),
                    bin(((TRAINING << shift) ^ TRAINING) >> shift & mask).count("1"))
    assert worst >= 7


def test_neighbor_whitening_seeded_by_superframe_number():
    """Sections 4.2 and 4.7: a receiver one superframe off, or one bit off, fails the
    check on about three superframes in four."""
    generator = random.Random(5)
    wrong_number = 0
    slipped = 0
    trials = 2000
    for _ in range(trials):
        superframe = 1 + 32 * generator.randrange(1 << 11) + generator.randrange(31)
        hits = [neighbor_hit(generator.randrange(16), generator.randrange(1, 8192),
                             generator.randrange(32), generator.randrange(64))]
        word = pack_superframe(superframe, [generator.randrange(4) for _ in range(5)], hits)
        following = pack_superframe(superframe + 1, [0] * 5, [])
        wrong_number += superframe_check_ok(superframe + 1, word)
        slipped += superframe_check_ok(superframe, ((word << 96 | following) >> 95) & ((1 << 96) - 1))
    assert 0.20 < wrong_number / trials < 0.30
    assert 0.20 < slipped / trials < 0.30


# ---------------------------------------------------------------------
# Command and trigger words
# ---------------------------------------------------------------------

@pytest.mark.parametrize("kind, payload, word", COMMAND_VECTORS)
def test_command_crc4_vectors(kind, payload, word):
    """Section 8.1: command word with CRC-4 (x^4 + x + 1, init 4'hF) matches hand vectors."""
    assert pack_command(kind, payload) == word


def test_command_layout_and_crc4():
    """Section 8.1: start bit, type, payload and CRC-4 of bits 31:4."""
    for kind, code in (("sync", 1), ("accept", 2)):
        for payload in (0, 1, 0x123456, 0xFFFFFF):
            word = pack_command(kind, payload)
            assert word >> 31 == 1
            assert (word >> 28) & 7 == code
            assert (word >> 4) & 0xFFFFFF == payload
            assert word & 0xF == polynomial_remainder(word >> 4, 28, 4, 0b0011, 0xF)


@pytest.mark.parametrize("frame, fields, word", TRIGGER_VECTORS)
def test_trigger_word_crc4_vectors(frame, fields, word):
    """Section 7.2: trigger word with CRC-4 of bits 63:4 matches hand vectors."""
    assert pack_trigger(frame, **fields) == word


def test_trigger_word_layout_and_crc4():
    """Section 7.2: every trigger field sits at its bit position and the CRC-4 checks."""
    word = pack_trigger(0x1235, count=3, seed_drain=1, late_hits=1, invalid_link=1,
                        incomplete_halo=1, missed_release=0, flush=0, position=0xA5,
                        sum=0x1ABCD, mean=-3, pattern=0x1F3, candidate_invalid=1,
                        candidate_halo=0, candidate_duplicate=1)
    assert word >> 60 == 5
    assert (word >> 56) & 0xF == 3
    assert (word >> 55) & 1 == 0
    assert (word >> 49) & 0x3F == 0b111100
    assert (word >> 41) & 0xFF == 0xA5
    assert (word >> 24) & 0x1FFFF == 0x1ABCD
    assert (word >> 16) & 0xFF == 0xFD
    assert (word >> 7) & 0x1FF == 0x1F3
    assert (word >> 4) & 7 == 0b101
    assert word & 0xF == polynomial_remainder(word >> 4, 60, 4, 0b0011, 0xF)
    fields = unpack_trigger(word)
    assert fields["crc_ok"] and fields["mean"] == -3


def test_crc4_matches_division():
    """Sections 7.2 and 8.1: the shift-register CRC-4 equals the polynomial remainder."""
    generator = random.Random(3)
    for _ in range(500):
        value = generator.randrange(1 << 60)
        assert crc4(value, 60) == polynomial_remainder(value, 60, 4, 0b0011, 0xF)


# ---------------------------------------------------------------------
# Frame of a hit
# ---------------------------------------------------------------------

def test_frame_of_hit_arithmetic():
    """Section 3.6: frame of a hit from slot and tag, and the last on-time slot."""
    send_window = 28
    for frame in range(1000, 1100):
        first = s_open(frame)
        last = s_last(frame, send_window)
        assert frame_of_hit(first, frame % 32) == frame
        assert frame_of_hit(last, frame % 32) == frame
        assert on_time(last, frame, send_window)
        assert not on_time(last + 1, frame, send_window)
        assert frame_of_hit(first - 1, frame % 32) == frame - 32
