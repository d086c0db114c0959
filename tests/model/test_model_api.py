# =====================================================================
# test_model_api.py
# Model packers and helpers against independent vectors
# =====================================================================

import random

import pytest

from test_formats import COMMAND_VECTORS, HEADER_VECTORS, HIT_VECTORS, TRIGGER_VECTORS
from word_formats import (idle_word, neighbor_hit, pack_command, pack_hit, pack_superframe,
                          pack_trigger)

from corrientes_model import Stimulus, run_pair
from corrientes_model import stimulus as model_formats

# Model names of the trigger fields where they differ from the tests' own
MODEL_TRIGGER_NAMES = {"candidate_invalid": "cand_invalid", "candidate_halo": "cand_incomplete",
                       "candidate_duplicate": "cand_duplicate"}


@pytest.mark.parametrize("link, index, energy, tag, time, word", HIT_VECTORS)
def test_model_hit_packer(link, index, energy, tag, time, word):
    """Section 3.3: the model packs hit and idle words as the hand vectors."""
    assert model_formats.pack_hit_word(link, index, energy, tag, time) == word
    if energy == 0:
        assert model_formats.idle_word(link) == word
    unpacked = model_formats.unpack_hit_word(word, link)
    assert (unpacked.index, unpacked.energy, unpacked.tag, unpacked.time) == (index, energy,
                                                                             tag, time)
    assert unpacked.lane_parity_ok and unpacked.key_ok


def test_model_hit_checks_on_bad_words():
    """Section 3.3: the model's unpacker flags a stuck lane and a word from another link."""
    word = pack_hit(5, 13, 300, 7, 45)
    assert not model_formats.unpack_hit_word(word & 0xFFFF, 5).lane_parity_ok
    assert not model_formats.unpack_hit_word(word | 0xFFFF0000, 5).lane_parity_ok
    foreign = model_formats.pack_hit_word(1, 2, 100, 3, 1)
    assert not model_formats.unpack_hit_word(foreign, 0).key_ok


def test_model_hit_packer_random():
    """Section 3.3: the model's hit packer equals the tests' packer on random fields."""
    generator = random.Random(21)
    for _ in range(2000):
        fields = (generator.randrange(8), generator.randrange(32), generator.randrange(1, 8192),
                  generator.randrange(32), generator.randrange(64))
        assert model_formats.pack_hit_word(*fields) == pack_hit(*fields)
    for link in range(8):
        assert model_formats.idle_word(link) == idle_word(link)


@pytest.mark.parametrize("period, link, check, word", HEADER_VECTORS)
def test_model_header_packer(period, link, check, word):
    """Section 3.3: the model packs headers with the hand CRC-5 vectors."""
    assert model_formats.header_word(link, period) == word
    header = model_formats.unpack_header_word(word)
    assert (header.period, header.link, header.crc) == (period, link, check)
    assert header.pattern_ok and header.crc_ok
    assert not model_formats.unpack_header_word(word ^ 1).crc_ok


@pytest.mark.parametrize("kind, payload, word", COMMAND_VECTORS)
def test_model_command_packer(kind, payload, word):
    """Section 8.1: the model packs command words with the hand CRC-4 vectors."""
    assert model_formats.pack_command({"sync": 1, "accept": 2}[kind], payload) == word
    assert model_formats.unpack_command(word)["check_ok"]
    assert not model_formats.unpack_command(word ^ 0x10)["check_ok"]
    assert model_formats.pack_command(2, 0x123456) == pack_command("accept", 0x123456)


@pytest.mark.parametrize("frame, fields, word", TRIGGER_VECTORS)
def test_model_trigger_packer(frame, fields, word):
    """Section 7.2: the model packs trigger words with the hand CRC-4 vectors."""
    assert model_formats.pack_trigger_word(frame=frame, **fields) == word
    assert model_formats.unpack_trigger_word(word)["crc_ok"]


def test_model_trigger_packer_fields():
    """Section 7.2: the model places every trigger field as the tests' packer does."""
    fields = dict(count=3, seed_drain=1, late_hits=0, invalid_link=1, incomplete_halo=0,
                  missed_release=1, flush=0, position=0xA5, sum=0x1ABCD, mean=0x7D,
                  pattern=0x1F3, candidate_invalid=1, candidate_halo=0, candidate_duplicate=1)
    model_fields = {MODEL_TRIGGER_NAMES.get(name, name): value for name, value in fields.items()}
    assert model_formats.pack_trigger_word(frame=0x1235, **model_fields) == pack_trigger(
        0x1235, **fields)
    assert model_formats.pack_trigger_word(frame=7, flush=1) == pack_trigger(7, flush=1)


def test_model_superframe_packer():
    """Section 4.2: the model packs and whitens superframes as the tests do."""
    generator = random.Random(8)
    for _ in range(500):
        superframe = generator.randrange(1 << 19)
        codes = [generator.randrange(4) for _ in range(5)]
        hits = [neighbor_hit(generator.randrange(16), generator.randrange(8192),
                             generator.randrange(32), generator.randrange(64))
                for _ in range(1 if superframe % 32 == 0 else generator.randrange(4))]
        for hit in hits:
            row, energy, tag, time = hit >> 24, (hit >> 11) & 0x1FFF, (hit >> 6) & 31, hit & 63
            assert model_formats.pack_neighbor_hit(row, energy, tag, time) == hit
        if superframe % 32 == 0:
            hits = [0, 0] + hits
        word = pack_superframe(superframe, codes, hits)
        assert model_formats.pack_superframe(superframe, codes, hits) == word
        assert model_formats.superframe_check_ok(superframe, word)
        assert not model_formats.superframe_check_ok(superframe, word ^ 1)


def test_model_stimulus_builder_hits():
    """Sections 3.2 and 3.6: the model's builder places hits in the same slots and words."""
    from scenario import Scenario
    ours = Scenario("builder_compare", sync_frame=None)
    theirs = Stimulus("barrel")
    for frame, row, column in ((1500, 5, 5), (1500, 5, 13), (1501, 0, 0), (1520, 15, 15)):
        slot = ours.hit(frame, row, column, 300, 20)
        assert theirs.add_hit(frame, row, column, 300, 20) == slot
    exported = {(link, slot): word for link, slot, word in theirs.to_dict()["digitizer"]}
    assert exported == ours.words
    assert theirs.release_ns(1500) == ours.release(1500)


def test_model_run_pair_matches_exchange():
    """Section 4.6: the model's two-board helper gives the same outputs as a manual exchange."""
    from test_review import tie_runs
    left, right, frame = tie_runs()
    paired = run_pair(left.alone.stimulus, right.alone.stimulus)
    assert paired["a"]["trigger"] == left.raw["trigger"]
    assert paired["b"]["trigger"] == right.raw["trigger"]
