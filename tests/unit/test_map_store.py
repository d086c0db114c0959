# =====================================================================
# test_map_store.py
# Map store unit tests
# =====================================================================

import pathlib
import random
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "map_store"))

import map_bench as mb  # noqa: E402


def execute(bench, name, **options):
    try:
        result = mb.run(bench, name)
    except RuntimeError as error:
        pytest.fail(str(error))
    expected = mb.reference(bench)
    problems = mb.compare(bench, result, expected, **options)
    if problems:
        pytest.fail(f"{len(problems)} mismatches, first ones:\n" + "\n".join(problems[:20]))
    return result, expected


# ---------------------------------------------------------------------
# Traffic
# ---------------------------------------------------------------------

def random_offsets(bench, rng, load=5):
    """Random offsets and thresholds, the offsets loaded over the bus."""
    bench.offsets = [rng.randrange(64) for _ in range(288)]
    bench.seed_threshold = [rng.choice((0, 1, rng.randrange(8192))) for _ in range(8)]
    bench.pattern_threshold = rng.randrange(4096)
    bench.load_offsets(load)


def traffic(bench, rng, first_frame, last_frame, read_lag, hits_per_frame=6, halo_rows=16,
            status=True):
    """Hits, halo hits and status records of frames first_frame to
    last_frame, each placed at a random cycle between the start of its frame
    and two cycles before its read, so that the hits of a tower reach their
    writer in any frame order."""
    for frame in range(first_frame, last_frame + 1):
        start = bench.cycle_of(frame)
        read = bench.cycle_of(frame + read_lag)
        for _ in range(hits_per_frame):
            link = rng.randrange(8)
            cycle = bench.next_free(rng.randrange(start, read - 8), "hit", link)
            index, energy, time, offset = (rng.randrange(32), rng.randrange(1, 8192),
                                           rng.randrange(64), rng.randrange(16))
            bench.hit(cycle, link, frame, index, energy, time, offset)
        for side in range(2):
            if rng.random() < 0.7:
                cycle = bench.next_free(rng.randrange(start, read - 8), "halo hit", side)
                row, energy, time = rng.randrange(halo_rows), rng.randrange(1, 8192), rng.randrange(64)
                bench.halo_hit(cycle, side, frame, row, energy, time)
        if status:
            for link in range(8):
                cycle = bench.next_free(rng.randrange(start + 4, read), "status", link)
                bench.status(cycle, link, frame, rng.random() < 0.8, rng.random() < 0.2)
            for side in range(2):
                cycle = bench.next_free(rng.randrange(start + 4, read), "halo status", side)
                bench.halo_status(cycle, side, frame, rng.randrange(4))


def probe_statuses(bench, frames, lag=40, phase=1):
    """Read the status of frame N and the two after it from cycle phase of
    frame N + lag on, as the cluster queue does at collection. Returns the
    cycles that show frame N."""
    checked = []
    for frame in frames:
        cycle = bench.cycle_of(frame + lag, phase)
        bench.probe_status(cycle, frame)
        checked.append(cycle + 3)
    return checked


# ---------------------------------------------------------------------
# Normal operation
# ---------------------------------------------------------------------

@pytest.mark.parametrize("image", [0, 1])
def test_hits_reach_their_band(image):
    rng = random.Random(31 + image)
    bench = mb.Bench(1600, image=image)
    random_offsets(bench, rng)
    read_lag = 20
    bench.timeline(0, 5000, read_lag=read_lag, first_read=5000)
    traffic(bench, rng, 5010, 5350, read_lag, halo_rows=16 if image == 0 else 8)
    checked = probe_statuses(bench, range(5008, 5350))
    result, expected = execute(bench, f"bands_{image}", status_cycles=checked)
    present = [e for _, _, entries in expected.bands.values() for e in entries if e]
    assert len(present) > 1000
    assert {e >> 1 & 1 for e in present} == {0, 1} and {e & 1 for e in present} == {0, 1}


# ---------------------------------------------------------------------
# Boundaries of the write rules
# ---------------------------------------------------------------------

def reasons(expected):
    return {(record.kind, record.source, record.cycle): reason
            for record, reason in expected.dropped}


def test_overrun_boundary():
    bench = mb.Bench(700)
    bench.timeline(0, 3000, read_lag=12, first_read=3000)
    frame = 3050
    read = bench.cycle_of(frame + 12)
    assert bench.read_valid[read] and bench.read_frame[read] == frame

    # Written when the read starts two cycles later, dropped from one cycle
    # before the read on
    bench.hit(read - 2, 2, frame, 5, 100, 10)
    bench.hit(read - 1, 1, frame, 31, 101, 11)
    bench.hit(read, 3, frame, 6, 102, 12)
    bench.hit(read + 1, 4, frame, 7, 103, 13)
    bench.hit(read + 10, 5, frame, 8, 104, 14)
    bench.halo_hit(read - 1, 0, frame, 15, 105, 15)
    bench.halo_hit(read - 2, 1, frame, 15, 106, 16)

    # The next frame is not read yet, and status records never overrun
    bench.hit(read, 6, frame + 1, 9, 107, 17)
    bench.status(read + 1, 6, frame, True, True)
    bench.probe_status(read + 40, frame)

    result, expected = execute(bench, "overrun_boundary", status_cycles=[read + 43])
    assert expected.overruns == 5
    dropped = reasons(expected)
    assert dropped == {("hit", 1, read - 1): "overrun", ("hit", 3, read): "overrun",
                       ("hit", 4, read + 1): "overrun", ("hit", 5, read + 10): "overrun",
                       ("halo hit", 0, read - 1): "overrun"}
    assert result.overruns == 5


def test_frame_restore_bounds():
    bench = mb.Bench(900)
    bench.offsets[8 * 31 + 3] = 0x20
    bench.offsets[256 + 16 + 3] = 0x1F
    bench.load_offsets(5)
    bench.timeline(0, 10000, read_lag=130, first_read=9870)
    start = bench.cycle_of(10005, 1)

    # Distance 0 (the board frame itself) and 127 (the oldest restorable)
    bench.hit(start, 3, 10005, 31, 8191, 63)
    bench.hit(start, 4, 10005 - 127, 0, 1, 0)
    bench.halo_hit(start, 1, 10005, 3, 300, 0)
    bench.halo_hit(start + 1, 1, 10005 - 127, 4, 301, 1)
    bench.status(start, 5, 10005 - 127, True, False)
    bench.status(start + 1, 5, 10005, True, True)
    bench.halo_status(start + 2, 0, 10005 - 127, 1)
    bench.probe_status(start + 10, 10005 - 127)
    bench.probe_status(start + 13, 10005)

    result, expected = execute(bench, "restore_bounds", status_cycles=[start + 13, start + 16])
    frames = sorted(frame for _, frame in expected.accepted)
    assert frames[0] == 10005 - 127 and frames[-1] == 10005
    assert len(expected.accepted) == 7
    shown = [entries for frame, band, entries in expected.bands.values()
             if frame in (10005, 10005 - 127)]
    assert sum(1 for entries in shown for e in entries if e) == 4


def test_first_normal_frame_and_discard():
    bench = mb.Bench(800)
    bench.timeline(0, 4000, read_lag=15, first_read=4000)
    bench.first_normal(0, 4020)
    cycle = bench.cycle_of(4021)
    bench.hit(cycle, 0, 4019, 0, 500, 20)
    bench.hit(cycle, 1, 4020, 1, 501, 21)
    bench.status(cycle + 1, 0, 4019, True, False)
    bench.status(cycle + 1, 1, 4020, True, False)
    bench.halo_hit(cycle, 0, 4019, 2, 502, 22)
    bench.halo_hit(cycle, 1, 4020, 2, 503, 23)
    bench.halo_status(cycle + 1, 0, 4019, 0)
    bench.halo_status(cycle + 1, 1, 4020, 0)

    # Discard is taken in the record's own cycle
    first, last = bench.cycle_of(4030), bench.cycle_of(4030) + 9
    bench.set_discard(first, last)
    for offset, link in ((-1, 2), (0, 3), (9, 4), (10, 5)):
        bench.hit(first + offset, link, 4028, 8 + link, 600 + link, 30)
        bench.status(first + offset, 6 if offset < 5 else 7, 4028 + offset % 3, True, True)

    checked = probe_statuses(bench, range(4018, 4032))
    result, expected = execute(bench, "first_normal", status_cycles=checked)
    dropped = reasons(expected)
    assert dropped[("hit", 0, cycle)] == "before first normal frame"
    assert dropped[("halo hit", 0, cycle)] == "before first normal frame"
    assert dropped[("hit", 3, first)] == "discard"
    assert dropped[("hit", 4, last)] == "discard"
    assert ("hit", 1, cycle) not in dropped
    assert ("hit", 2, first - 1) not in dropped
    assert ("hit", 5, last + 1) not in dropped
    assert expected.status[checked[1]][0] == 0
    assert expected.status[checked[2]][0] == 0b10
    assert expected.status[checked[1]][2] == 0b1111 and expected.status[checked[2]][2] == 0b0011


# ---------------------------------------------------------------------
# Fields written once at the map write
# ---------------------------------------------------------------------

def shown(expected, frame, slot, band):
    """The entry of RAM slot in band of frame as the band stream shows it."""
    for value in expected.bands.values():
        if value[0] == frame and value[1] == band:
            return value[2][slot]
    raise AssertionError(f"frame {frame} band {band} was not read")


def fields(entry):
    """(energy, raw time, corrected time plus 32, seed-eligible, pattern)."""
    assert entry is not None and entry >> 28 == 1
    return entry >> 15 & 0x1FFF, entry >> 9 & 63, entry >> 2 & 127, entry >> 1 & 1, entry & 1


@pytest.mark.parametrize("image", [0, 1])
def test_entry_fields_at_offset_and_threshold_edges(image):
    bench = mb.Bench(900, image=image)
    rows_per_index = 2 if image == 0 else 4

    # Offsets -32 and +31 on a link tower and on each halo side
    low, high = 8 * 9 + 2, 8 * 30 + 5
    bench.offsets[low] = 0x20
    bench.offsets[high] = 0x1F
    bench.offsets[256 + 2] = 0x20
    bench.offsets[256 + 16 + 5] = 0x1F
    if image == 0:
        bench.seed_threshold = [500, 9, 9, 9, 9, 9, 9, 9]
    else:
        bench.seed_threshold = [500, 0, 1, 8191, 100, 200, 300, 400]
    bench.pattern_threshold = 300
    bench.load_offsets(5)
    bench.timeline(0, 1000, read_lag=12, first_read=1000)

    frame = 1100
    start = bench.cycle_of(frame)
    assert start > 5 + len(mb.LOAD_ADDRESSES)
    bench.hit(start, 2, frame, 9, 300, 0)
    bench.hit(start, 5, frame, 30, 299, 63)
    eligible = [int(energy >= max(bench.seed_threshold[0 if image == 0 else (8 * index + link) // 32], 1))
                for link, index, energy in ((2, 9, 300), (5, 30, 299))]
    bench.halo_hit(start, 0, frame, 2, 8191, 0)
    bench.halo_hit(start, 1, frame, 5, 300, 63)

    # Seed thresholds at the boundary, one tower of each cut set and energy
    cases = []
    for set_number in range(8 if image == 1 else 1):
        threshold = bench.seed_threshold[set_number]
        for step, energy in enumerate((threshold - 1, threshold, threshold + 1)):
            if not 1 <= energy <= 8191:
                continue
            index = set_number * rows_per_index if image == 1 else 2 * step
            link = 3 + step
            cycle = bench.next_free(bench.cycle_of(frame + 1 + step) + 3 * set_number, "hit", link)
            bench.hit(cycle, link, frame + 1 + step, index, energy, 7)
            cases.append((link, index, frame + 1 + step, energy, threshold))

    result, expected = execute(bench, f"entry_fields_{image}")
    halo = 64
    band_rows = 4 if image == 0 else 2
    assert fields(shown(expected, frame, 8 * 2 + 9 % 8, 9 // 8)) == (300, 0, 0, eligible[0], 1)
    assert fields(shown(expected, frame, 8 * 5 + 30 % 8, 30 // 8)) == (299, 63, 126, eligible[1], 0)
    # A halo entry's eligible bit is its priority bit, RELAY_PRIORITY_MIN 400
    assert fields(shown(expected, frame, halo + 2 % band_rows, 2 // band_rows)) == (8191, 0, 0, 1, 1)
    assert fields(shown(expected, frame, halo + 4 + 5 % band_rows, 5 // band_rows)) == (300, 63, 126, 0, 1)
    assert len(cases) == (3 if image == 0 else 20)
    for link, index, case_frame, energy, threshold in cases:
        entry = fields(shown(expected, case_frame, 8 * link + index % 8, index // 8))
        assert entry[3] == int(energy >= max(threshold, 1)), (link, index, energy, threshold)
        assert entry[4] == int(energy >= 300)


def test_offset_takes_effect_only_through_the_bus():
    bench = mb.Bench(1000)
    bench.load_offsets(5)
    bench.timeline(0, 2000, read_lag=12, first_read=2000)
    position = 8 * 5 + 2

    # A new value in the register file alone changes nothing
    bench.offsets[position] = 10
    frame = 2100
    at = bench.cycle_of(frame)
    bench.hit(at, 2, frame, 5, 40, 20)

    # A bus write is seen from the record in the cycle after it
    write = bench.cycle_of(frame + 7) - 1
    bench.config_write(write, mb.TIME_OFFSET + position, 10 | 0x3FFC0)
    bench.hit(write, 2, frame + 6, 5, 41, 20)
    bench.hit(write + 1, 2, frame + 7, 5, 42, 20)

    # A write with loading low, and a halo write
    bench.config_write(write + 10, mb.TIME_OFFSET + position, 20, loading=False)
    bench.config_write(write + 11, mb.HALO_OFFSET + 16 + 3, 59)
    bench.hit(write + 12, 2, frame + 8, 5, 43, 20)
    bench.halo_hit(write + 11, 1, frame + 8, 3, 44, 20)
    bench.halo_hit(write + 12, 1, frame + 9, 3, 45, 20)

    result, expected = execute(bench, "offset_bus")
    corrected = [fields(shown(expected, f, 8 * 2 + 5, 0))[2] for f in (frame, frame + 6, frame + 7, frame + 8)]
    assert corrected == [52, 52, 62, 62]
    halo = [fields(shown(expected, f, 64 + 4 + 3, 0))[2] for f in (frame + 8, frame + 9)]
    assert halo == [52, 47]


# ---------------------------------------------------------------------
# One hit per tower and frame
# ---------------------------------------------------------------------

def test_one_hit_rule():
    bench = mb.Bench(1500)
    bench.timeline(0, 700, read_lag=12, first_read=700)
    frame = 720
    at = bench.cycle_of(frame)

    # A second hit of the same frame is dropped and counted, for a link and
    # for a halo side, also in consecutive cycles
    bench.hit(at, 6, frame, 17, 10, 1)
    bench.hit(at + 5, 6, frame, 17, 20, 2)
    bench.halo_hit(at, 0, frame, 9, 30, 3)
    bench.halo_hit(at + 1, 0, frame, 9, 40, 4)
    for step in range(3):
        bench.halo_hit(at + step, 1, frame, 3, 50 + step, 5)

    # Adjacent frames both keep their hit, and a later hit of the second is
    # dropped
    bench.hit(at + 8, 3, frame + 1, 4, 60, 6)
    bench.hit(at + 12, 3, frame + 2, 4, 61, 7)
    bench.hit(at + 16, 3, frame + 2, 4, 62, 8)

    # A discarded hit and an overrun are not the first hit
    bench.set_discard(at + 20, at + 20)
    bench.hit(at + 20, 1, frame + 3, 2, 70, 9)
    bench.hit(at + 24, 1, frame + 3, 2, 71, 10)
    bench.hit(at + 28, 4, frame + 4, 6, 72, 11)
    overrun = bench.cycle_of(frame + 4 + 12)
    bench.hit(overrun, 4, frame + 4, 6, 73, 12)

    # The same low seven frame bits 128 frames later are another frame
    bench.hit(bench.cycle_of(frame + 128), 6, frame + 128, 17, 80, 13)

    result, expected = execute(bench, "one_hit")
    assert fields(shown(expected, frame, 8 * 6 + 1, 2))[0] == 10
    assert fields(shown(expected, frame, 64 + 1, 2))[0] == 30
    assert fields(shown(expected, frame, 64 + 4 + 3, 0))[0] == 50
    assert fields(shown(expected, frame + 1, 8 * 3 + 4, 0))[0] == 60
    assert fields(shown(expected, frame + 2, 8 * 3 + 4, 0))[0] == 61
    assert fields(shown(expected, frame + 3, 8 * 1 + 2, 0))[0] == 71
    assert fields(shown(expected, frame + 4, 8 * 4 + 6, 0))[0] == 72
    assert fields(shown(expected, frame + 128, 8 * 6 + 1, 2))[0] == 80
    assert expected.doubles == [0, 0, 0, 1, 0, 0, 1, 0, 1, 2]
    assert expected.overruns == 1


def test_one_hit_rule_across_a_flush():
    """A hit kept before a flush is not the first hit of its tower and frame
    after it, when the new count reuses the frame number."""
    bench = mb.Bench(1400)
    bench.timeline(0, 3000, read_lag=12, first_read=3000)
    bench.hit(bench.cycle_of(3020), 2, 3020, 7, 100, 1)
    clear = bench.cycle_of(3030)
    bench.flush(clear, discard_cycles=560)
    bench.hit(clear + 100, 2, bench.frame[clear + 100], 8, 101, 2)
    bench.timeline(clear + 10, 2870, read_lag=12, first_read=2870)
    again = next(c for c in range(clear, bench.cycles) if bench.frame[c] == 3020 and bench.phase[c] == 0)
    assert again > clear + 600
    bench.hit(again, 2, 3020, 7, 102, 3)
    bench.hit(again + 4, 2, 3020, 7, 103, 4)
    result, expected = execute(bench, "one_hit_flush", check_status=False)
    shown_after = [value for cycle, value in expected.bands.items()
                   if cycle > again and value[0] == 3020 and value[1] == 0]
    assert fields(shown_after[0][2][8 * 2 + 7])[0] == 102
    assert expected.doubles[2] == 1


def test_one_hit_rule_out_of_frame_order():
    bench = mb.Bench(500)
    bench.timeline(0, 700, read_lag=12, first_read=700)
    at = bench.cycle_of(720)
    bench.hit(at, 6, 720, 17, 10, 1)
    bench.hit(at + 4, 6, 721, 17, 20, 2)
    bench.hit(at + 8, 6, 720, 17, 30, 3)
    execute(bench, "one_hit_order")


def test_one_hit_rule_writes_in_flight():
    """Hits of towers that share a map address follow each other while the
    earlier ones are still being written. Link g sends the second hit of a
    tower g cycles after its first (1 to 6), with first hits of the other
    towers of the address in between, and then three more hits of the
    address. The halo sides do the same at gaps 2 and 4."""
    bench = mb.Bench(400)
    bench.timeline(0, 700, read_lag=12, first_read=700)
    frame = 720
    at = bench.cycle_of(frame)

    def sequence(place, gap, towers):
        place(at, towers[0], 100)
        for step in range(1, gap):
            place(at + step, towers[step], 100 + step)
        place(at + gap, towers[0], 200)
        place(at + gap + 1, towers[1], 201)
        place(at + gap + 2, towers[-1], 202)
        place(at + gap + 3, towers[0], 203)

    # Link towers 8 to 15 share band 1, barrel halo rows 4 to 7 share band 1
    for gap in range(1, 7):
        sequence(lambda cycle, index, energy, link=gap: bench.hit(cycle, link, frame, index, energy, 5),
                 gap, list(range(8, 16)))
    for side, gap in ((0, 2), (1, 4)):
        sequence(lambda cycle, row, energy, side=side: bench.halo_hit(cycle, side, frame, row, energy, 6),
                 gap, list(range(4, 8)))

    result, expected = execute(bench, "one_hit_in_flight")
    assert expected.doubles == [0, 2, 3, 3, 3, 3, 3, 0, 3, 4]
    for link in range(1, 7):
        assert fields(shown(expected, frame, 8 * link, 1))[0] == 100


def test_second_hits_counted_until_a_counter_clear():
    bench = mb.Bench(500)
    bench.timeline(0, 900, read_lag=12, first_read=900)
    at = bench.cycle_of(920)
    for step in range(4):
        bench.hit(at + 4 * step, 0, 920, 3, 10 + step, 1)
        bench.halo_hit(at + step, 0, 920, 4, 20 + step, 2)
    bench.counter_clear[at + 4 * 2 + 4] = 1
    result, expected = execute(bench, "double_clear")
    assert expected.doubles[0] == 1 and expected.doubles[8] == 0


@pytest.mark.parametrize("image", [0, 1])
def test_halo_rows_and_edge_towers(image):
    rng = random.Random(77 + image)
    bench = mb.Bench(1000, image=image)
    random_offsets(bench, rng)
    bench.timeline(0, 2000, read_lag=20, first_read=2000)
    cycle = bench.cycle_of(2010)
    for row in range(16):
        for side in range(2):
            cycle_side = bench.next_free(cycle + row, "halo hit", side)
            bench.halo_hit(cycle_side, side, 2010, row, 100 + row, row)

    # Every tower of the two edge links, with the superframe offset, which
    # only the relay reads, at both ends
    for frame in range(2011, 2121, 11):
        base = bench.cycle_of(frame)
        for index in range(32):
            for link in (0, 7):
                at = bench.next_free(base + index % 40, "hit", link)
                bench.hit(at, link, frame - (index % 3), index, 1 + index, index,
                          (0, 15, 7)[index % 3])
    result, expected = execute(bench, f"halo_relay_{image}")
    dropped = reasons(expected)
    rows_dropped = [key for key, reason in dropped.items() if reason == "no such row"]
    assert len(rows_dropped) == (0 if image == 0 else 16)
    assert len(expected.accepted) == 32 + 2 * 32 * 10 - len(rows_dropped)


def test_status_reads_around_a_frame():
    bench = mb.Bench(600)
    bench.timeline(0, 6000, read_lag=20, first_read=6000)
    frame = 6030
    written = bench.cycle_of(frame + 5)
    bench.status(written, 2, frame, True, True)
    bench.halo_status(written, 1, frame, 2)
    bench.status(written + 1, 2, frame - 2, True, False)
    bench.halo_status(written + 1, 0, frame + 1, 1)

    # A read that starts in the cycle the first records land misses them,
    # and the record of its first frame, landing a cycle later, is dropped
    bench.probe_status(written + 3, frame - 2)
    collect = bench.cycle_of(frame + 40, 1)
    bench.probe_status(collect, frame)
    checked = [written + 6, written + 7, written + 8, collect + 3, collect + 4, collect + 5]
    result, expected = execute(bench, "status_reads", status_cycles=checked)
    assert expected.status[written + 6] == (0, 0, 0xF)
    assert expected.status[written + 8] == (0, 0, 0xF)
    # Final code 2 of side 1 reads as 1, the frame not being incomplete in
    # both directions
    assert expected.status[collect + 3] == (0b100, 0b100, 0b0111)
    assert expected.status[collect + 4] == (0, 0, 0b1101)
    assert expected.status[collect + 5] == (0, 0, 0xF)
    assert ("status", 2, written + 1) not in reasons(expected)


def test_status_frames_read_at_one_instant():
    """Frames X, X + 1 and X + 2 are read in one cycle: a record landing at
    the end of that cycle is missing from all three results, although it
    lands before the cycles that show X + 1 and X + 2."""
    bench = mb.Bench(500)
    bench.timeline(0, 7000, read_lag=20, first_read=7000)
    frame = 7030
    probe = bench.cycle_of(frame + 40, 1)
    bench.status(probe - 4, 1, frame + 1, True, False)
    bench.halo_status(probe - 4, 0, frame + 1, 0)
    bench.status(probe - 3, 1, frame + 2, True, False)
    bench.halo_status(probe - 3, 0, frame + 2, 0)
    bench.probe_status(probe, frame)
    checked = [probe + 3, probe + 4, probe + 5]
    result, expected = execute(bench, "status_instant", status_cycles=checked)
    assert expected.status[probe + 4] == (0b10, 0, 0b1100)
    assert expected.status[probe + 5] == (0, 0, 0xF)


def test_status_cleared_at_its_last_read():
    """A record is cleared when its frame is read as the first of three,
    and a record that lands after that read is dropped, so neither is
    seen by a later read."""
    bench = mb.Bench(700)
    bench.timeline(0, 8000, read_lag=20, first_read=8000)
    frame = 8030
    at = bench.cycle_of(frame + 3)
    for offset in range(3):
        bench.status(at + offset, 4, frame + offset, True, True)
        bench.halo_status(at + offset, 1, frame + offset, 1)
    probe = bench.cycle_of(frame + 40, 1)
    bench.probe_status(probe, frame)
    bench.probe_status(probe + 8, frame + 1)
    bench.halo_status(probe + 10, 0, frame + 1, 2)
    bench.probe_status(probe + 16, frame)
    checked = [probe + 3, probe + 11, probe + 19, probe + 20, probe + 21]
    result, expected = execute(bench, "status_release", status_cycles=checked)
    assert expected.status[probe + 3] == (0b10000, 0b10000, 0b0111)
    assert expected.status[probe + 11] == (0b10000, 0b10000, 0b0111)
    assert expected.status[probe + 19] == (0, 0, 0xF)
    assert expected.status[probe + 20] == (0, 0, 0xF)
    assert expected.status[probe + 21] == (0b10000, 0b10000, 0b0111)


def test_counter_clear_wins():
    bench = mb.Bench(400)
    bench.timeline(0, 800, read_lag=10, first_read=800)
    read = bench.cycle_of(830)
    bench.hit(read + 1, 0, 820, 0, 1, 1)
    bench.hit(read + 2, 0, 820, 1, 1, 1)
    bench.hit(read + 8, 0, 820, 2, 1, 1)
    bench.counter_clear[read + 2 + 4] = 1
    result, expected = execute(bench, "counter_clear")
    assert expected.overruns == 1


# ---------------------------------------------------------------------
# Flush, scrub, wrap and reset
# ---------------------------------------------------------------------

def test_flush_clears_map_and_status():
    rng = random.Random(5)
    bench = mb.Bench(2200)
    random_offsets(bench, rng)
    bench.timeline(0, 8000, read_lag=20, first_read=8000)
    traffic(bench, rng, 8005, 8120, 20)
    clear = bench.cycle_of(8140)
    # a hit that lands on the RAM in the cycle before the clear's first write
    bench.hit(clear - 3, 1, 8139, 4, 4000, 40)
    bench.flush(clear, discard_cycles=600)

    # The load puts the count 100 frames back, so the frames written before
    # the flush come round again with the same tags and must read as empty.
    load = clear + 20
    bench.timeline(load, 7960, read_lag=20, first_read=7960)
    normal = 7960 + 160
    bench.first_normal(load, normal)
    traffic(bench, rng, normal, normal + 60, 20)
    checked = probe_statuses(bench, range(normal - 10, normal + 60))
    result, expected = execute(bench, "flush", status_cycles=checked)
    after = [entries for frame, band, entries in
             (expected.bands[c] for c in expected.bands if c > clear + 520)
             if frame < normal]
    assert after and not any(any(entries) for entries in after)
    reread = [c for c in expected.bands if c > clear + 520 and 8065 <= expected.bands[c][0] < 8120]
    assert len(reread) > 100


def test_sync_during_flush_restarts_clear():
    rng = random.Random(6)
    bench = mb.Bench(2600)
    bench.timeline(0, 9000, read_lag=20, first_read=9000)
    traffic(bench, rng, 9005, 9060, 20, status=False)
    clear = bench.cycle_of(9080)
    bench.flush(clear, discard_cycles=900)
    bench.flush(clear + 300, discard_cycles=600)
    bench.timeline(clear + 20, 8990, read_lag=20, first_read=8990)
    bench.timeline(clear + 320, 8995, read_lag=20, first_read=8995)
    normal = bench.frame[clear + 960] + 2
    bench.first_normal(clear + 320, normal)
    traffic(bench, rng, normal, normal + 40, 20, status=False)
    result, expected = execute(bench, "sync_in_flush", check_status=False)
    late_bands = [expected.bands[c] for c in expected.bands if c > clear + 900]
    assert any(any(entries) for _, _, entries in late_bands)


def test_scrub_removes_entries_before_their_tag_repeats():
    rng = random.Random(8)
    bench = mb.Bench(3000)
    bench.timeline(0, 20000, read_lag=20, first_read=20000)
    traffic(bench, rng, 20005, 20060, 20, hits_per_frame=20, status=False)
    dump = bench.cycle_of(20060 + 400)
    bench.dump[dump] = 1

    # Jump the count by 2^14 frames without a clear: every old entry now has
    # the tag of a frame about to be read, unless the scrub removed it.
    jump = dump + 8
    bench.timeline(jump, 20000 + (1 << 14) + 30, read_lag=20,
                   first_read=20000 + (1 << 14) + 10)
    result, expected = execute(bench, "scrub_alias", check_status=False)
    assert result.memory.get(dump, {}) == {}
    aliased = [c for c in expected.bands if expected.bands[c][0] >= 20000 + (1 << 14) + 10]
    assert aliased


def test_frame_wrap():
    rng = random.Random(12)
    bench = mb.Bench(1400)
    random_offsets(bench, rng)
    first = mb.FRAMES - 60
    bench.timeline(0, first, read_lag=20, first_read=first)
    bench.first_normal(0, first + 10)
    traffic(bench, rng, first + 5, first + 250, 20)

    # Hits whose frame lies before the wrap, presented after it
    after = bench.cycle_of(3)
    wrapped = [bench.hit(bench.next_free(after + index, "hit", 0), 0, mb.FRAMES - 2 - index % 5,
                         index, 50 + index, 9, index % 16)
               for index in range(0, 32, 2)]
    checked = probe_statuses(bench, range(first + 5, first + 250))
    result, expected = execute(bench, "wrap", status_cycles=checked)
    frames = {frame for _, frame in expected.accepted}
    assert first + 10 in frames and not any(first <= frame < first + 10 for frame in frames)
    assert any(frame < 100 for frame in frames)
    accepted = {id(record): frame for record, frame in expected.accepted}
    dropped = {id(record): reason for record, reason in expected.dropped}
    assert all(accepted.get(id(record)) == record.frame or dropped.get(id(record)) == "second hit"
               for record in wrapped)
    assert sum(id(record) in accepted for record in wrapped) >= 12


def test_reset_in_traffic():
    rng = random.Random(13)
    bench = mb.Bench(1400)
    random_offsets(bench, rng)
    bench.timeline(0, 30000, read_lag=20, first_read=30000)
    traffic(bench, rng, 30010, 30120, 20, status=False)
    for frame in range(30010, 30200):
        at = bench.cycle_of(frame + 2)
        bench.status(bench.next_free(at, "status", 3), 3, frame, True, frame % 2 == 0)
    reset = bench.cycle_of(30100, 2)
    for cycle in range(reset, reset + 6):
        bench.reset[cycle] = 1

    # Every input in the first cycle after the reset ends
    first = reset + 6
    bench.read_valid[first] = 1
    bench.read_frame[first] = 30080
    bench.probe_status(first, 30090)
    for link in range(8):
        if bench._free(first, "hit", link):
            bench.hit(first, link, 30101, 1 + 2 * (link == 0), 900 + link, 5)
    for side in range(2):
        if bench._free(first, "halo hit", side):
            bench.halo_hit(first, side, 30101, 7, 910 + side, 6)
    bench.hit(bench.next_free(first + 44, "hit", 7), 7, 30112, 1, 77, 7)

    checked = [c for c in probe_statuses(bench, range(30010, 30160)) if not
               reset - 2 <= c <= reset + 8] + [first + 3]
    result, expected = execute(bench, "reset", status_cycles=checked)
    dropped = reasons(expected)
    assert any(reason == "reset" for reason in dropped.values())
    assert all(record.cycle != first for record, _ in expected.dropped)
    assert expected.status[first + 3][0] == 0b1000


# ---------------------------------------------------------------------
# Model-checking counterexamples (Map Store Model Check, section 2, and
# the seeded faults of the Map Store Murphi Models)
# ---------------------------------------------------------------------

def test_cx_records_during_flush_never_reach_the_map():
    """map_messages_flush_writes: the store must drop every record while it
    flushes or has no frame count, so no record of the old count lands."""
    rng = random.Random(21)
    bench = mb.Bench(2000)
    bench.timeline(0, 12000, read_lag=20, first_read=12000)
    traffic(bench, rng, 12005, 12060, 20)
    clear = bench.cycle_of(12080)
    bench.flush(clear, discard_cycles=600)
    bench.timeline(clear + 20, 11900, read_lag=20, first_read=11900)

    # Old-count records in every cycle of the discard window, each naming a
    # recent frame, so a leak would show in a later read or status probe
    for cycle in range(clear - 2, clear + 600):
        frame = bench.frame[cycle] - 1
        link = cycle % 8
        bench.hit(cycle, link, frame, cycle % 32, 1000 + cycle % 7000, 3)
        bench.status(cycle, (link + 4) % 8, frame, True, True)
        bench.halo_hit(cycle, cycle % 2, frame, cycle % 16, 2000, 4)
        bench.halo_status(cycle, (cycle + 1) % 2, frame, 0)

    # No frame count: the records are dropped with discard low
    unsynced = clear + 800
    for cycle in range(unsynced, unsynced + 40):
        bench.synced[cycle] = 0
        bench.hit(bench.next_free(cycle, "hit", 2), 2, bench.frame[cycle], cycle % 32, 5, 5)
        bench.status(bench.next_free(cycle, "status", 6), 6, bench.frame[cycle], True, False)
    checked = probe_statuses(bench, range(bench.frame[clear + 600] - 30,
                                          bench.frame[unsynced + 40] - 1))
    result, expected = execute(bench, "cx_flush_writes", status_cycles=checked)
    leaked = [record for record, frame in expected.accepted if clear <= record.cycle < clear + 600]
    assert not leaked
    assert sum(1 for _, reason in expected.dropped if reason == "no frame count") == 80
    shown = [c for c in expected.bands if c > clear + 600]
    assert shown and not any(any(expected.bands[c][2]) for c in shown)


def test_cx_frame_before_first_normal_after_flush_end():
    """map_messages_normal_at_flush_end: a hit of the frame before the first
    normal frame, accepted by its link during the flush and crossing after
    it, is dropped, so the earlier neighbour of the first normal frame reads
    as empty instead of partly filled."""
    bench = mb.Bench(1600)
    bench.timeline(0, 14000, read_lag=20, first_read=14000)
    clear = bench.cycle_of(14010)
    bench.flush(clear, discard_cycles=560)
    end = clear + 560
    normal = bench.frame[end]
    bench.first_normal(clear, normal)
    for offset in range(-4, 6):
        cycle = end + offset
        for link in range(8):
            if link == (offset + 4) % 8:
                bench.status(cycle, link, normal - 1, True, False)
            else:
                bench.hit(cycle, link, normal - 1, (offset + 4) * 2 + link % 2, 300 + link, 7)
        bench.halo_hit(cycle, 0, normal - 1, offset + 4, 400, 8)
    start = bench.cycle_of(normal) + 12
    for link in range(8):
        bench.hit(start + link, link, normal, link, 500 + link, 9)
        bench.status(start + 8 + link, link, normal, True, False)
    checked = probe_statuses(bench, [normal - 1, normal])
    result, expected = execute(bench, "cx_normal_at_flush_end", status_cycles=checked)
    neighbour = [entries for frame, band, entries in expected.bands.values() if frame == normal - 1]
    first = [entries for frame, band, entries in expected.bands.values() if frame == normal]
    assert len(neighbour) == 4 and not any(any(entries) for entries in neighbour)
    assert sum(1 for entries in first for e in entries if e) == 8
    assert expected.status[checked[0]] == (0, 0, 0xF)
    assert expected.status[checked[1]][0] == 0xFF


@pytest.mark.parametrize("image", [0, 1])
def test_cx_overrun_taken_at_the_landing_cycle(image):
    """map_pipeline_overrun_no_lookahead: a band-0 hit decided just before
    its frame's read would land in the band-0 read cycle. The unit drops
    every hit whose frame's read starts by the cycle after its arrival, and
    no write ever lands on the address being read."""
    bench = mb.Bench(1400, image=image)
    bench.timeline(0, 16000, read_lag=12, first_read=16000)
    frames = range(16020, 16260, 3)
    rows = (0, 1, 2, 3) if image == 0 else (0, 1)
    for frame in frames:
        read = bench.cycle_of(frame + 12)
        for slot, offset in enumerate(range(-4, 2)):
            for link in range(8):
                bench.hit(read + offset, link, frame, slot, 100 + 10 * slot + link, slot)
            bench.halo_hit(read + offset, slot % 2, frame, rows[slot % len(rows)], 200 + slot, slot)
    result, expected = execute(bench, f"cx_overrun_{image}")
    dropped = reasons(expected)
    for frame in frames:
        read = bench.cycle_of(frame + 12)
        for offset in range(-4, 2):
            late = ("hit", 0, read + offset) in dropped
            assert late == (offset >= -1), (frame, offset)
    assert expected.overruns == len(frames) * 3 * 9


def test_cx_scrub_never_clears_the_newest_frame():
    """map_pipeline_scrub_holds: a scrub decision taken just before its slot
    turned newest must not land after a hit to that slot. Hits of the board
    frame arrive in the first cycle of every frame while the scrub walks."""
    rng = random.Random(31)
    bench = mb.Bench(3200)
    random_offsets(bench, rng)
    bench.timeline(0, 18000, read_lag=20, first_read=18000)
    for frame in range(18002, 18000 + 760):
        start = bench.cycle_of(frame)
        for link in range(8):
            if bench._free(start, "hit", link):
                bench.hit(start, link, frame, (frame + 5 * link) % 32, 1 + frame % 8000, frame % 64)
        for side in range(2):
            if bench._free(start, "halo hit", side):
                bench.halo_hit(start, side, frame, (frame + side) % 16, 7, 7)

        # Bursts hold one port for three frames, so a scrub decision that
        # survived its lost cycles would land on a slot that turned live.
        if frame % 4 == 0:
            for step in range(12):
                cycle = start + 1 + step
                now = bench.frame[cycle]
                bench.hit(cycle, 3, now, 16 + (now + step) % 16, 3000 + step, step)
                if bench._free(cycle, "halo hit", 1):
                    bench.halo_hit(cycle, 1, now, 8 + step % 8, 3100 + step, step)
    result, expected = execute(bench, "cx_scrub_holds", check_status=False)
    present = sum(1 for _, _, entries in expected.bands.values() for e in entries if e)
    assert present > 7000


def test_cx_frame_being_read_stays_live():
    """map_pipeline_read_frame_dead: the scrub must not clear band 3 of the
    frame being read while its earlier bands are read."""
    bench = mb.Bench(3200)
    bench.timeline(0, 19000, read_lag=6, first_read=19000)
    for frame in range(19002, 19000 + 780):
        start = bench.cycle_of(frame)
        for link in range(8):
            bench.hit(start + 1 + link % 3, link, frame, 24 + (frame + link) % 8, 10 + link, 1)
        for side in range(2):
            bench.halo_hit(start + 2, side, frame, 12 + frame % 4, 20 + side, 2)
    result, expected = execute(bench, "cx_read_frame_dead", check_status=False)
    band3 = [entries for frame, band, entries in expected.bands.values() if band == 3]
    assert sum(1 for entries in band3 for e in entries if e) > 7000


def test_cx_flush_clear_wins_over_hits():
    """map_pipeline_hit_in_flush: hits decided before the load or while the
    clear runs are never seen. Discard is held low here, so only the clear's
    priority on the write port protects the map."""
    rng = random.Random(41)
    bench = mb.Bench(2200)
    bench.timeline(0, 21000, read_lag=20, first_read=21000)
    traffic(bench, rng, 21005, 21060, 20, status=False)
    clear = bench.cycle_of(21080)
    bench.clear[clear] = 1
    bench.timeline(clear + 20, 20900, read_lag=20, first_read=20900)
    for cycle in range(clear - 8, clear + 530):
        frame = bench.frame[cycle] - cycle % 3
        bench.hit(bench.next_free(cycle, "hit", cycle % 8), cycle % 8, frame, cycle % 32, 77, 1)
        bench.halo_hit(cycle, cycle % 2, frame, cycle % 16, 78, 2)
    # The clear's last write, to address 0, lands at the end of cycle
    # clear + 514, and the first hit that passes lands a cycle later.
    bench.dump[clear + 515] = 1
    result, expected = execute(bench, "cx_hit_in_flush", check_status=False)
    dropped = reasons(expected)
    assert sum(1 for reason in dropped.values() if reason == "clear") > 1000
    kept = [record for record, _ in expected.accepted if clear - 8 <= record.cycle]
    assert kept and all(record.cycle >= clear + 511 or record.cycle < clear - 1 for record in kept)
    assert result.memory.get(clear + 515, {}) == {}


def test_cx_repeated_count_loads():
    """The generation counter fault of the message model: loads close
    together must each restart the clear, and nothing from before any of
    them may be seen."""
    rng = random.Random(51)
    bench = mb.Bench(2400)
    bench.timeline(0, 23000, read_lag=20, first_read=23000)
    traffic(bench, rng, 23005, 23070, 20, status=True)
    clear = bench.cycle_of(23090)
    for step, frame in enumerate((22950, 22960, 22930)):
        bench.flush(clear + 3 * step, discard_cycles=600)
        bench.timeline(clear + 3 * step + 1, frame, read_lag=20, first_read=frame)
    normal = bench.frame[clear + 620] + 1
    bench.first_normal(clear + 6, normal)
    traffic(bench, rng, normal, normal + 60, 20)
    checked = probe_statuses(bench, range(normal - 40, normal + 60))
    result, expected = execute(bench, "cx_repeated_loads", status_cycles=checked)
    shown = [expected.bands[c] for c in expected.bands if c > clear + 600]
    old = [entries for frame, band, entries in shown if frame < normal]
    assert old and not any(any(entries) for entries in old)


def test_status_records_cleared_before_their_tag_repeats():
    """A status slot holds one frame of every 64 and its tag only two bits,
    so a record 256 frames old would match again unless its last read had
    cleared it."""
    bench = mb.Bench(1400)
    bench.timeline(0, 25000, read_lag=20, first_read=25000)
    for frame in range(25010, 25020):
        at = bench.cycle_of(frame + 3)
        for link in range(8):
            bench.status(at + link % 4, link, frame, True, True)
        bench.halo_status(at, 0, frame, 0)
        bench.halo_status(at + 1, 1, frame, 1)
    early = probe_statuses(bench, range(25010, 25020))
    late = probe_statuses(bench, range(25010 + 256, 25020 + 256))
    result, expected = execute(bench, "status_tag_repeat", status_cycles=early + late)
    assert all(expected.status[c] == (0xFF, 0xFF, 0b0100) for c in early)
    assert all(expected.status[c] == (0, 0, 0xF) for c in late)
