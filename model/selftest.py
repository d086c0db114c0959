#!/usr/bin/env python3
# ======================================================================
# selftest.py  Smoke checks of the board model and builder
# ======================================================================

import argparse
import json
import os
import random
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from corrientes_model import Stimulus, formats, run, run_pair  # noqa: E402
from corrientes_model import clustering, commands, digitizer, timing, trigger  # noqa: E402

BUILD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")


# ----------------------------------------------------------------------
# Reference arithmetic, written apart from the model
# ----------------------------------------------------------------------

def crc_by_division(value, width, poly_with_top, degree, init):
    """Remainder of (message x^degree + init x^width) over the polynomial."""
    dividend = (value << degree) ^ (init << width)
    while dividend.bit_length() > degree:
        dividend ^= poly_with_top << (dividend.bit_length() - degree - 1)
    return dividend


def check_crcs():
    rng = random.Random(5)
    for _ in range(300):
        head = rng.getrandbits(60)
        assert formats.crc4(head, 60) == crc_by_division(head, 60, 0b10011, 4, 0xF), "CRC-4"
        header = rng.getrandbits(11)
        assert formats.crc5(header, 11) == crc_by_division(header, 11, 0b100101, 5, 0x1F), "CRC-5"
        message = rng.getrandbits(110)
        assert formats.crc2(message, 110) == crc_by_division(message, 110, 0b111, 2, 0b11), "CRC-2"


def check_round_trips():
    rng = random.Random(7)
    for _ in range(200):
        link, index = rng.randrange(8), rng.randrange(32)
        energy, tag, moment = rng.randrange(1, 8192), rng.randrange(32), rng.randrange(64)
        word = formats.pack_hit_word(link, index, energy, tag, moment)
        fields = formats.unpack_hit_word(word, link)
        assert (fields.index, fields.energy, fields.tag, fields.time) == (index, energy, tag, moment)
        assert fields.lane_parity_ok and fields.key_ok
        assert bin(word >> 16).count("1") % 2 == 1 and bin(word & 0xFFFF).count("1") % 2 == 1

        for stuck in (0x0000, 0xFFFF):
            assert not formats.unpack_hit_word((word & 0xFFFF0000) | stuck, link).lane_parity_ok

        period = rng.randrange(256)
        header = formats.unpack_header_word(formats.header_word(link, period))
        assert header.pattern_ok and header.crc_ok and header.period == period and header.link == link

        number = rng.randrange(1 << 19)
        codes = tuple(rng.randrange(4) for _ in range(5))
        hits = [formats.pack_neighbor_hit(rng.randrange(16), rng.randrange(1, 8192), rng.randrange(32),
                                          rng.randrange(64))
                for _ in range(1 if formats.is_training(number) else rng.randrange(4))]
        if formats.is_training(number):
            hits = [0, 0] + hits
        value = formats.pack_superframe(number, codes, hits)
        unpacked = formats.unpack_superframe(value, number)
        assert unpacked.codes == codes and list(unpacked.hit_fields[:len(hits)]) == hits
        assert formats.superframe_check_ok(number, value)

        payload = rng.randrange(1 << 24)
        command = formats.unpack_command(formats.pack_command(2, payload))
        assert command["check_ok"] and command["payload"] == payload and command["start"] == 1

    word = formats.pack_trigger_word(frame=9, count=3, position=200, sum=70000, mean=-5, pattern=0x155,
                                     cand_duplicate=1)
    fields = formats.unpack_trigger_word(word)
    assert fields["crc_ok"] and fields["mean"] == -5 and fields["sum"] == 70000 and fields["position"] == 200
    assert not formats.unpack_trigger_word(word ^ (1 << 40))["crc_ok"]


SPEC_IDLE_WORDS = [0x100004AA, 0x2000052A, 0x400004AA, 0x700002AA,
                   0x800002AA, 0xB0000554, 0xD00004AA, 0xE00002AA]


def odd(value):
    return bin(value).count("1") % 2 == 1


def check_idle_words():
    """Table values, their check bits, and a one-bit slip of either lane."""
    towers = set()
    for link, idle in enumerate(SPEC_IDLE_WORDS):
        assert formats.idle_word(link) == idle, f"idle word of link {link}"
        fields = formats.unpack_hit_word(idle, link)
        assert fields.energy == 0 and fields.lane_parity_ok and fields.key_ok, link
        assert (idle >> 16) & 1 == 0 and idle & 1 == 0, link
        assert odd(idle >> 16) and odd(idle & 0xFFFF), link
        towers.add(fields.index)
        for lane in (0, 1):
            half = (idle >> (16 * lane)) & 0xFFFF
            run_bits = format(half, "016b") * 3
            for shift in (-1, 1):
                slipped = int(run_bits[16 + shift:32 + shift], 2)
                word = (idle & ~(0xFFFF << (16 * lane))) | (slipped << (16 * lane))
                seen = formats.unpack_hit_word(word, link)
                broken = not (seen.lane_parity_ok and seen.key_ok) or (seen.energy == 0 and word != idle)
                assert broken and word != idle, (link, lane, shift, hex(word))
    assert len(towers) == 8


def check_mean_time():
    """Spec arithmetic in fractions; the table's 10-bit mantissa costs up to |mean| / 512."""
    from fractions import Fraction
    rng = random.Random(11)
    for _ in range(3000):
        energies = [rng.randrange(1, 8192) for _ in range(rng.randrange(1, 10))]
        times = [rng.randrange(-96, 159) for _ in energies]
        total = sum(energies)
        numerator = sum(energy * moment for energy, moment in zip(energies, times))
        exponent = len(bin(total)) - 3
        mantissa = total // 2 ** (exponent - 9) if exponent >= 9 else total * 2 ** (9 - exponent)
        reciprocal = int(Fraction(2 ** 26, mantissa) + Fraction(1, 2))
        expected = int((Fraction(numerator * reciprocal, 2 ** (17 + exponent)) + Fraction(1, 2)) // 1)
        expected = max(-128, min(127, expected))
        mean = clustering.mean_time(numerator, total)
        assert mean == expected, (numerator, total, mean, expected)
        exact = numerator / total
        if -128 <= exact <= 127:
            assert abs(mean - exact) <= 0.5 + abs(exact) / 512 + 1 / 256, (numerator, total, mean, exact)


# ----------------------------------------------------------------------
# Whole-board runs
# ----------------------------------------------------------------------

def single_cluster():
    stimulus = Stimulus("barrel", end_ns=50000)
    stimulus.set_register("CLASS0_MASK", 0b101)
    stimulus.sync(1024, 32)
    frame = 1400
    stimulus.add_hit(frame, 5, 5, 900, 58)
    stimulus.add_hit(frame, 5, 6, 300, 52)
    stimulus.add_hit(frame, 6, 5, 40, 60)
    stimulus.add_hit(frame + 1, 4, 5, 200, 4)
    stimulus.add_hit(frame + 1, 4, 4, 20, 40)
    result = run(stimulus.to_dict())

    words = {entry[0]: entry for entry in result["trigger"]}
    entry = words[frame]
    assert entry[1] == 32 * (frame + 1 + 28) + 1000, entry
    fields = formats.unpack_trigger_word(int(entry[2], 16))
    assert fields["crc_ok"] and fields["count"] == 1 and fields["position"] == 16 * 5 + 5
    assert fields["sum"] == 900 + 300 + 40 + 200
    assert fields["pattern"] == (1 << 1) | (1 << 4) | (1 << 5) | (1 << 7), bin(fields["pattern"])
    expected = (900 * 58 + 300 * 52 + 40 * 60 + 200 * 68) / 1440
    assert abs(fields["mean"] - expected) <= 0.5, (fields["mean"], expected)
    assert not any(fields[name] for name in ("seed_drain", "late_hits", "invalid_link", "flush"))
    assert result["counters"]["FLUSH_COUNT"] == 1 and result["counters"]["CANDIDATE_FRAMES"] == 1
    return result


def edge_ownership():
    left = Stimulus("barrel", end_ns=100000)
    right = Stimulus("barrel", end_ns=100000)
    for stimulus in (left, right):
        stimulus.sync(1024, 32)
    left.add_hit(2900, 7, 15, 600, 20)
    right.add_hit(2900, 7, 0, 500, 22)
    right.add_hit(2900, 6, 0, 100, 18)
    left.add_hit(2950, 3, 15, 400, 10)
    right.add_hit(2950, 3, 0, 400, 10)
    pair = run_pair(left, right)
    owners = {}
    for name in ("a", "b"):
        for frame in pair[name]["debug"]["frames"]:
            for cluster in frame["clusters"]:
                owners.setdefault(frame["frame"], []).append((name, cluster["column"], cluster["sum"]))
    assert owners.get(2900) == [("a", 15, 1200)], owners
    assert owners.get(2950) == [("a", 15, 800)], owners
    return pair


def worst_frames():
    stimulus = Stimulus("barrel", end_ns=52000)
    stimulus.sync(1024, 32)
    for frame, moment in ((1400, 0), (1401, 63), (1500, 5)):
        for row in range(0, 16, 2):
            for column in range(0, 16, 2):
                stimulus.add_hit(frame, row, column, 100 + row * 8 + column, moment)
    result = run(stimulus.to_dict())
    frames = {frame["frame"]: frame for frame in result["debug"]["frames"]}
    assert len(frames[1400]["clusters"]) == 64 and not frames[1400]["dropped_seeds"]
    assert len(frames[1401]["dropped_seeds"]) == 32 and frames[1401]["flags"]["seed_drain"] == 1
    assert len(frames[1500]["clusters"]) == 64
    assert result["counters"]["SEED_DROP"] == 32
    return result


def load_and_flush():
    """A sync shifted by 8 ns: old words before F + 5, flush words below F + 134."""
    stimulus = Stimulus("barrel", end_ns=56000)
    stimulus.set_register("CLASS0_MASK", 0)
    stimulus.sync(1024, 32)
    payload, start = 1500, 32 * 1500 + 8
    stimulus.sync(start, payload)
    for frame in (payload + 134, payload + 140):
        stimulus.add_hit(frame, 7, 7, 300, 20)
    result = run(stimulus.to_dict())

    load = start + 160
    for frame, release, word in result["trigger"]:
        fields = formats.unpack_trigger_word(int(word, 16))
        if release <= start - 500:
            continue
        if release < load:
            assert release == 32 * (frame + 29) + 1000 and not fields["flush"], (frame, release)
        elif load <= release and frame < payload + 134:
            assert word == f"{formats.pack_trigger_word(frame=frame & 0xF, flush=1):016x}", frame
        elif frame >= payload + 134:
            assert release == 32 * (frame + 29) + 1008 and not fields["flush"], frame
    released = {entry[0] for entry in result["trigger"]}
    assert {payload + 132, payload + 133, payload + 134} <= released

    frames = {entry["frame"]: entry for entry in result["debug"]["frames"]}
    assert payload + 133 not in frames
    assert frames[payload + 134]["clusters"][0]["flags"]["invalid_touch"]
    assert not frames[payload + 140]["clusters"][0]["flags"]["invalid_touch"]
    assert [load, 1] in result["busy"] and [load + 4096, 0] in result["busy"], result["busy"]
    return result


def relock_after_core_reset():
    """A link lost to a core reset keeps its alignment and locks after the sync."""
    stimulus = Stimulus("barrel", end_ns=64000)
    stimulus.sync(1024, 32)
    stimulus.reset(60000, "core", 1000)
    stimulus.sync(61440, 1920)
    result = run(stimulus.to_dict())
    for link in range(8):
        events = [(entry["event"], entry["t_ns"]) for entry in result["debug"]["link_events"]
                  if entry["link"] == link]
        assert events == [("lock", 42240.0), ("loss", 60160.0), ("lock", 62080.0)], (link, events)
    return result


def status_read_time():
    """With MAP_READ 40 the halo status of some frames is read before it is written."""
    stimulus = Stimulus("barrel", end_ns=52000)
    stimulus.set_register("MAP_READ", 40)
    stimulus.sync(1024, 32)
    result = run(stimulus.to_dict())
    frames = {entry["frame"]: entry for entry in result["debug"]["frames"]}
    checked = 0
    for frame in range(1400, 1440):
        close = 32 * (frame + 29)
        last_slot = (6 * (frame + 29)) // 5 - 1
        deadline = -((-(last_slot + 4)) // 6)
        written = 160 * (deadline + 1) + 60 + 160 + 72
        late = written > close + 8 * 40 + 296
        assert frames[frame]["flags"]["invalid_link"] == int(late), frame
        assert frames[frame]["halo_codes"] == ([3, 3] if late else [0, 0]), frame
        checked += late
    assert 0 < checked < 40
    return result


def command_line():
    os.makedirs(BUILD, exist_ok=True)
    stimulus = Stimulus("endcap", end_ns=46000)
    stimulus.host_hello(200)
    stimulus.sync(1024, 32)
    stimulus.add_hit(1350, 2, 20, 700, 33)
    stimulus.accept(45000, 1350)
    source = os.path.join(BUILD, "selftest_stimulus.json")
    target = os.path.join(BUILD, "selftest_result.json")
    stimulus.to_json(source)
    package = os.path.dirname(os.path.abspath(__file__))
    subprocess.run([sys.executable, "-m", "corrientes_model", source, "-o", target], check=True, cwd=package)
    with open(target) as handle:
        result = json.load(handle)
    event = formats.unpack_event(result["events"][0])
    assert event["accept_number"] == 0 and event["frame"] == 1350
    assert [cluster["position"] for cluster in event["clusters"]] == [2 * 32 + 20]
    assert [hit["position"] for hit in event["hits"]] == [2 * 32 + 20]
    return result


def rated_load(limit_seconds):
    stimulus = Stimulus("barrel", end_ns=100000)
    stimulus.sync(1024, 32)
    rng = random.Random(3)
    for frame in range(40, 100000 // 32 - 60):
        # Poisson draw, mean 8 hits per frame (250 M hits/s)
        count, product = 0, rng.random()
        while product > 3.3546262790251185e-04:
            count += 1
            product *= rng.random()
        for _ in range(count):
            stimulus.add_hit(frame, rng.randrange(16), rng.randrange(16), rng.randrange(20, 800), rng.randrange(64))
    start = time.time()
    result = run(stimulus.to_dict())
    elapsed = time.time() - start
    assert elapsed < limit_seconds, f"rated-load run took {elapsed:.1f} s"
    return elapsed, result


# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

def plant(name):
    """Break the model on purpose so that the checks can be seen to fail."""
    if name == "crc4":
        original = formats.crc4
        formats.crc4 = lambda value, width: original(value, width) ^ 1
    elif name == "order":
        clustering.order_key = lambda hit: (-hit.energy, hit.row, -hit.column, hit.frame)
    elif name == "idle":
        formats.idle_word = lambda link: formats.pack_data_word(link, link << 24)
    elif name == "flush":
        commands.FLUSH_FRAMES_AFTER_SYNC = 132
    elif name == "relock":
        digitizer.KEEP_ALIGNMENT = ()
    elif name == "status":
        trigger.status_read_time = lambda *arguments: timing.status_read_time(*arguments) + 10 ** 6
    else:
        raise SystemExit(f"unknown fault {name!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--load", action="store_true", help="also time a 100 us run at the rated load")
    parser.add_argument("--plant", help="break the model first: crc4, order, idle, flush, relock or status")
    arguments = parser.parse_args()
    if arguments.plant:
        plant(arguments.plant)

    checks = [
        ("check codes", check_crcs),
        ("format round trips", check_round_trips),
        ("idle words", check_idle_words),
        ("reciprocal mean time", check_mean_time),
        ("single cluster", single_cluster),
        ("edge ownership", edge_ownership),
        ("worst-case frames", worst_frames),
        ("load and flush", load_and_flush),
        ("relock after core reset", relock_after_core_reset),
        ("status read time", status_read_time),
        ("command line", command_line),
    ]
    if arguments.load:
        checks.append(("rated load", lambda: print("  %.1f s" % rated_load(30)[0])))

    failures = 0
    for label, check in checks:
        try:
            check()
            print(f"pass  {label}")
        except Exception as error:  # every failure is reported, none skipped
            failures += 1
            print(f"FAIL  {label}: {type(error).__name__}: {error}")
    print(f"{len(checks) - failures} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
