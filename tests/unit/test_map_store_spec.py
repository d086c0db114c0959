# =====================================================================
# test_map_store_spec.py
# Map store against the specification and unit interfaces
# =====================================================================

import pathlib
import random
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "map_store"))
sys.path.insert(0, str(HERE / "core"))

import spec_map_bench as mb  # noqa: E402
import spec_sim as sim  # noqa: E402

# MAP_SPEC_RTL points the tests at another rtl/ folder
RTL = sim.rtl_root("MAP_SPEC_RTL")


def check(problems):
    if problems:
        pytest.fail(f"{len(problems)} mismatches, first ones:\n" + "\n".join(problems[:25]))


def bands_in_order(observed):
    """Bands after the flush follow back to back, frame by frame."""
    problems = []
    bands = [b for b in observed.bands if b[0] > mb.FLUSH_CYCLE + mb.CLEAR_CYCLES + 16]
    for (cycle, frame, index, _), (next_cycle, next_frame, next_index, _) in zip(bands, bands[1:]):
        want = (frame, index + 1) if index < 3 else (frame + 1, 0)
        if next_cycle != cycle + 1 or (next_frame, next_index) != want:
            problems.append(f"cycle {cycle} frame {frame} band {index} followed in cycle {next_cycle} "
                            f"by frame {next_frame} band {next_index}")
    return problems


# ---------------------------------------------------------------------
# Entry fields (specification section 5.1)
# ---------------------------------------------------------------------

@pytest.mark.parametrize("image", [0, 1])
def test_entry_fields(image):
    rng = random.Random(51 + image)
    tile = mb.ref.TILES[image]
    thresholds = [50] * 8 if image == 0 else [40 + 37 * s for s in range(8)]
    if image == 1:
        thresholds[3] = 0
    offsets = [rng.randrange(-32, 32) for _ in range(256)]
    halo_offsets = [rng.randrange(-32, 32) for _ in range(32)]
    offsets[8 * 5 + 2], offsets[8 * 6 + 3] = -32, 31
    halo_offsets[1], halo_offsets[16 + 2] = -32, 31

    # Offsets written as the field alone, sign-extended, or with stray high bits
    words = {}
    for p in range(256):
        form = p % 3
        value = offsets[p] & 63 if form == 0 else offsets[p] & 0x3FFFF if form == 1 else \
            (offsets[p] & 63) | rng.randrange(1, 4096) << 6
        words[0x100 + p] = value
    bench = mb.MapBench(image, 300, pattern_threshold=300, seed_thresholds=thresholds,
                        offsets=offsets, halo_offsets=halo_offsets, offset_words=words)
    frame = bench.first_normal + 2
    cycle = bench.cycle_of(frame + 4)

    # corrected time at both ends of its range
    bench.hit(cycle, 2, frame, 5, 700, 0)
    bench.hit(cycle, 3, frame, 6, 700, 63)
    bench.halo(cycle, 0, frame, 1, 700, 0)
    bench.halo(cycle, 1, frame, 2, 700, 63)

    # seed-eligible at threshold - 1, 0 and + 1 in every row's cut set
    link_cycle = {link: cycle + 1 for link in range(8)}
    for row in range(tile.rows):
        threshold = thresholds[tile.cut_set(row)]
        for n, energy in enumerate((threshold - 1, threshold, threshold + 1)):
            if energy < 1:
                continue
            column = (3 * n + row) % tile.columns
            p = tile.position(row, column)
            link = p % 8
            bench.hit(link_cycle[link], link, frame + 1, p // 8, energy, rng.randrange(64))
            link_cycle[link] += 1

    # pattern bit at threshold - 1, 0 and + 1, halo towers never eligible
    for n, energy in enumerate((299, 300, 301, 8191)):
        bench.hit(cycle + 100 + n, 7, frame + 2, 3 * n + 1, energy, 10 + n)
        bench.halo(cycle + 100 + n, 0, frame + 2, n, energy, 20 + n)
        bench.halo(cycle + 100 + n, 1, frame + 2, tile.rows - 1 - n, energy, 30 + n)

    # random hits over the whole tile check the offset of every tower
    for link in range(8):
        for index in rng.sample(range(32), 20):
            bench.hit(cycle + 120 + index, link, frame + 3, index, rng.randrange(1, 8192),
                      rng.randrange(64))

    observed = mb.run(bench, f"entry_fields_{image}", RTL)
    outcome = bench.outcome()
    assert sum(1 for record in bench.records if outcome.reasons[id(record)] == "kept") == len(bench.records)
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, range(frame, frame + 4))
          + mb.compare_counts(observed, outcome))


def test_threshold_zero_acts_as_one():
    """Set 3 of the endcap has threshold 0: a hit of energy 1 is eligible,
    exactly as under threshold 1."""
    thresholds = [0, 1, 2, 0, 5, 5, 5, 5]
    bench = mb.MapBench(1, 300, seed_thresholds=thresholds)
    frame = bench.first_normal + 2
    cycle = bench.cycle_of(frame)
    tile = bench.tile
    for row in range(4):
        for n, energy in enumerate((1, 2)):
            p = tile.position(row, 8 * n + row)
            bench.hit(cycle + 2 * row + n, p % 8, frame, p // 8, energy, 12)
    observed = mb.run(bench, "threshold_zero", RTL)
    outcome = bench.outcome()
    eligible = {key[1:]: hit.eligible for key, hit in outcome.kept.items()}
    assert eligible[(0, 0)] and eligible[(3, 3)] and not eligible[(2, 2)]
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, [frame]))


# ---------------------------------------------------------------------
# One hit per tower and frame (specification section 3.6)
# ---------------------------------------------------------------------

def test_second_hit_dropped_and_counted():
    bench = mb.MapBench(0, 300)
    frame = bench.first_normal + 3
    cycle = bench.cycle_of(frame + 1)

    # A later hit of the same tower and frame, far apart and back to back
    bench.hit(cycle, 1, frame, 4, 900, 20)
    bench.hit(cycle + 30, 1, frame, 4, 2000, 22)
    bench.hit(cycle, 2, frame, 9, 100, 40)
    bench.hit(cycle + 1, 2, frame, 9, 5000, 41)
    bench.hit(cycle + 2, 2, frame, 9, 6000, 42)
    bench.halo(cycle, 1, frame, 7, 300, 5)
    bench.halo(cycle + 1, 1, frame, 7, 3000, 6)
    bench.halo(cycle + 20, 0, frame, 3, 400, 7)
    bench.halo(cycle + 60, 0, frame, 3, 4000, 8)

    # Same tower in two frames is two hits, whichever order they come in
    bench.hit(cycle + 3, 5, frame + 1, 4, 700, 30)
    bench.hit(cycle + 4, 5, frame, 4, 800, 31)

    observed = mb.run(bench, "second_hit", RTL)
    outcome = bench.outcome()
    assert outcome.doubles == [0, 1, 2, 0, 0, 0, 0, 0] and outcome.halo_doubles == [1, 1]
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, [frame, frame + 1])
          + mb.compare_counts(observed, outcome))


def test_second_hit_after_hit_of_other_frame():
    """A hit of the same tower in another frame between the first and the
    second hit of a frame does not make the second one first, whichever
    frame is the newer (a digitizer may send the hits of its send window in
    any order)."""
    bench = mb.MapBench(0, 300)
    frame = bench.first_normal + 3
    cycle = bench.cycle_of(frame + 4)
    for link, other in ((2, frame + 1), (4, frame - 1)):
        bench.hit(cycle, link, frame, 26, 3000, 10)
        bench.hit(cycle + 8, link, other, 26, 3100, 11)
        bench.hit(cycle + 13, link, frame, 26, 3200, 12)
    for side, other in ((0, frame + 1), (1, frame - 1)):
        bench.halo(cycle, side, frame, 6, 4000, 20)
        bench.halo(cycle + 8, side, other, 6, 4100, 21)
        bench.halo(cycle + 13, side, frame, 6, 4200, 22)
    observed = mb.run(bench, "second_hit_other_frame", RTL)
    outcome = bench.outcome()
    assert outcome.doubles == [0, 0, 1, 0, 1, 0, 0, 0] and outcome.halo_doubles == [1, 1]
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, [frame - 1, frame, frame + 1])
          + mb.compare_counts(observed, outcome))


def test_hits_across_frame_edge_both_kept():
    """Two hits of one tower 10 ns apart across a frame edge (raw time 60
    of frame N and 16 of frame N + 1) are both written and not counted."""
    bench = mb.MapBench(1, 300)
    frame = bench.first_normal + 3
    cycle = bench.cycle_of(frame + 1)
    bench.hit(cycle, 6, frame, 17, 1200, 60)
    bench.hit(cycle + 1, 6, frame + 1, 17, 1300, 16)
    bench.halo(cycle, 0, frame, 5, 1400, 60)
    bench.halo(cycle + 1, 0, frame + 1, 5, 1500, 16)
    observed = mb.run(bench, "frame_edge_pair", RTL)
    outcome = bench.outcome()
    assert len(outcome.kept) == 4 and outcome.doubles == [0] * 8
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, [frame, frame + 1])
          + mb.compare_counts(observed, outcome))


def test_discarded_hit_is_not_first():
    """A hit dropped while discard is asserted neither takes the tower
    nor counts, so the next hit of that tower and frame is written."""
    bench = mb.MapBench(0, 300)
    frame = bench.first_normal + 3
    cycle = bench.cycle_of(frame)
    bench.discard |= set(range(cycle, cycle + 4))
    bench.hit(cycle + 1, 3, frame, 11, 4000, 33)
    bench.halo(cycle + 2, 1, frame, 9, 4100, 34)
    bench.hit(cycle + 6, 3, frame, 11, 200, 35)
    bench.halo(cycle + 6, 1, frame, 9, 210, 36)
    observed = mb.run(bench, "discard_not_first", RTL)
    outcome = bench.outcome()
    assert outcome.kept[(frame,) + bench.tile.row_column(8 * 11 + 3)].energy == 200
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, [frame])
          + mb.compare_counts(observed, outcome))


# ---------------------------------------------------------------------
# Band stream (unit interfaces, section 4.4)
# ---------------------------------------------------------------------

@pytest.mark.parametrize("image", [0, 1])
def test_band_stream_order(image):
    """Every tower and halo row of one frame holds a hit whose energy names
    its place. The frame is read as four bands in consecutive cycles, with
    the entries in RAM order, and bands run back to back."""
    bench = mb.MapBench(image, 300)
    tile = bench.tile
    frame = bench.first_normal + 4
    start = bench.cycle_of(frame)
    for link in range(8):
        for index in range(32):
            bench.hit(start + index, link, frame, index, 1 + 8 * index + link, index)
    for side in range(2):
        for row in range(tile.rows):
            bench.halo(start + row, side, frame, row, 1000 + 100 * side + row, 63 - row)
    observed = mb.run(bench, f"band_order_{image}", RTL)
    outcome = bench.outcome()
    assert len(outcome.kept) == 256 + 2 * tile.rows
    check(observed.unknown + bands_in_order(observed)
          + mb.compare_frames(bench, observed, outcome, [frame - 1, frame, frame + 1]))


# ---------------------------------------------------------------------
# Overrun (specification section 5.2)
# ---------------------------------------------------------------------

def test_overrun():
    """Hits presented from 12 cycles before the read strobe of their frame
    to 40 after it. Those 8 or more cycles before are written, those 8 or
    more after are dropped and counted, and in between every hit is either
    written or counted, with no written hit after a dropped one."""
    bench = mb.MapBench(0, 300)
    frame = bench.first_normal + 2
    read = bench.read_cycle(frame)
    delays = list(range(-12, 10)) + [20, 40]
    for n, delay in enumerate(delays):
        bench.hit(read + delay, n % 8, frame, n // 8, 100 + n, n)
    bench.halo(read - 9, 0, frame, 2, 500, 1)
    bench.halo(read + 8, 1, frame, 3, 501, 2)
    observed = mb.run(bench, "overrun", RTL)

    problems = list(observed.unknown)
    entries = {}
    for _, number, index, values in observed.bands:
        if number == frame:
            entries[index] = values
    if len(entries) != 4:
        pytest.fail(f"frame {frame} delivered in bands {sorted(entries)}")
    written = []
    for n, delay in enumerate(delays):
        link, index = n % 8, n // 8
        band, slot = index // 8, 8 * link + index % 8
        written.append(bool(entries[band][slot] >> 28))
    halo = [bool(entries[0][64 + 2] >> 28), bool(entries[0][64 + 4 + 3] >> 28)]
    for delay, kept in zip(delays, written):
        if delay <= -8 and not kept:
            problems.append(f"hit {-delay} cycles before the read strobe not written")
        if delay >= 8 and kept:
            problems.append(f"hit {delay} cycles after the read strobe written")
    if written != sorted(written, reverse=True):
        problems.append(f"written hits by delay {list(zip(delays, written))} are not a prefix")
    if halo != [True, False]:
        problems.append(f"halo hits 9 before and 8 after the read written: {halo}")
    dropped = written.count(False) + halo.count(False)
    if observed.overruns != dropped:
        problems.append(f"overrun count {observed.overruns}, {dropped} hits not written")
    check(problems)


# ---------------------------------------------------------------------
# Status port (unit interfaces, section 4.4)
# ---------------------------------------------------------------------

def test_status_port():
    """status_read_frame steps by one frame every four cycles. The status
    of frames X, X + 1 and X + 2 follows in the third, fourth and fifth
    cycle after the change to X, a missing record reading as invalid and
    code 3. A halo side shows its final code, never the early one, and a
    final code 2 reads as 1 unless frame X + 1 is incomplete in both
    directions (specification sections 4.6 and 5.3)."""
    rng = random.Random(77)
    bench = mb.MapBench(0, 300)
    first = bench.first_normal + 2
    frames = range(first, first + 16)
    for frame in frames:
        cycle = bench.cycle_of(frame + 2)
        for link in range(8):
            if rng.random() < 0.8:
                bench.status(cycle + link, link, frame, rng.random() < 0.7, rng.random() < 0.3)
        for side in range(2):
            if rng.random() < 0.8:
                bench.halo_status(cycle + side, side, frame, rng.choice([0, 1, 2, 2, 3]),
                                  rng.choice([0, 2, 2]), final=False)
            if rng.random() < 0.8:
                bench.halo_status(cycle + 9 + side, side, frame, rng.choice([0, 1, 2, 2, 3]), final=True)
    observed = mb.run(bench, "status_port", RTL)
    outcome = bench.outcome()

    problems = list(observed.unknown)
    checked = duplicates = 0
    for frame in range(first, first + 12):
        change = bench.cycle_of(frame + mb.STATUS_LAG)
        assert bench.status_read_frame(change) == frame
        by = bench.codes_taken(frame + 2)
        for side in range(2):
            duplicates += outcome.both_ways(frame + 1, side, by)
        for step in range(3):
            have = observed.status.get(change + 3 + step)
            want = outcome.status_word(frame + step, frame + 1, by)
            checked += 1
            if have != want:
                problems.append(f"frame {frame + step} in cycle {change + 3 + step} (read of {frame}): "
                                f"want {want}, have {have}")
    assert checked == 36 and duplicates > 2
    check(problems)


def test_halo_codes_with_bands():
    """Every band of frame F carries the early and sent codes 2 of frames
    F - 1 and F, as the early status records presented up to the cycle
    after the map read of F starts left them (section 4.6). A record one
    cycle later counts only from frame F + 1. Final records never change
    them, and an early record changes no final code."""
    rng = random.Random(79)
    bench = mb.MapBench(1, 300)
    first = bench.first_normal + 4
    frames = range(first, first + 24)
    boundary = {}
    for frame in frames:
        for side in range(2):
            choice = rng.random()
            if choice < 0.2:
                continue
            if choice < 0.5:
                cycle = bench.codes_taken(frame) + rng.choice([0, 1])
                boundary[(frame, side)] = cycle
            else:
                cycle = bench.cycle_of(frame + 4) + side
            bench.halo_status(cycle, side, frame, rng.choice([0, 1, 2, 2, 3]), rng.choice([0, 1, 2, 2]),
                              final=False)
            bench.halo_status(bench.cycle_of(frame + 6) + 2 * side + 1, side, frame, rng.choice([0, 2, 3]),
                              rng.choice([0, 2]), final=True)
    observed = mb.run(bench, "halo_codes", RTL)
    outcome = bench.outcome()

    problems = list(observed.unknown)
    checked = set_bits = 0
    for frame in frames[1:-1]:
        want = outcome.band_codes(frame, bench.codes_taken(frame))
        set_bits += bin(want).count("1")
        for band in range(4):
            have = observed.codes.get((frame, band))
            checked += 1
            if have != want:
                problems.append(f"frame {frame} band {band}: band_codes want {want:08b}, have "
                                f"{'none' if have is None else format(have, '08b')}")
    late = [key for key, cycle in boundary.items() if cycle > bench.codes_taken(key[0])]
    assert checked == 88 and set_bits > 20 and len(late) > 2
    check(problems)


def test_offsets_reloaded_at_flush():
    """A second flush loads other offsets. Hits before it are corrected with
    the first set and hits after it with the second, in every writer."""
    rng = random.Random(88)
    first = [rng.randrange(-32, 32) for _ in range(256)]
    second = [rng.randrange(-32, 32) for _ in range(256)]
    halo_first = [rng.randrange(-32, 32) for _ in range(32)]
    halo_second = [(value + 17) % 64 - 32 for value in halo_first]
    bench = mb.MapBench(0, 380, offsets=first, halo_offsets=halo_first)
    tile = bench.tile

    def fill(frame):
        start = bench.cycle_of(frame)
        for link in range(8):
            for index in range(32):
                bench.hit(start + index, link, frame, index, 100 + index, (7 * index + link) % 64)
        for side in range(2):
            for row in range(tile.rows):
                bench.halo(start + row, side, frame, row, 200 + row, (5 * row + side) % 64)

    before = bench.first_normal + 2
    fill(before)
    bench.flush(bench.read_cycle(before) + 12, second, halo_second)
    after = bench.first_normal + 2
    fill(after)
    observed = mb.run(bench, "offset_reload", RTL)
    outcome = bench.outcome()
    assert len(outcome.kept) == 2 * (256 + 32)
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, [before, after]))


@pytest.mark.parametrize("ordered", [False, True])
@pytest.mark.parametrize("image", [0, 1])
def test_full_rate_traffic(image, ordered):
    """Every link and halo side presents a record in most cycles, each a hit
    of a random tower in one of the 41 newest frames, so that second hits,
    back-to-back writes of one RAM and writes beside reads are common. With
    `ordered` the hits of each tower reach the map in frame order."""
    rng = random.Random(990 + image)
    bench = mb.MapBench(image, 420, offsets=[rng.randrange(-32, 32) for _ in range(256)],
                        halo_offsets=[rng.randrange(-32, 32) for _ in range(32)],
                        pattern_threshold=2000, seed_thresholds=[rng.randrange(0, 3000) for _ in range(8)])
    tile = bench.tile
    start = bench.cycle_of(bench.first_normal + 40)
    stop = bench.cycle_of(bench.first_normal + 100)
    latest = {}

    def pick(kind, source, tower, now):
        frame = now - rng.randrange(41)
        if ordered:
            frame = max(frame, latest.get((kind, source, tower), frame))
            latest[(kind, source, tower)] = frame
        return frame

    for cycle in range(start, stop):
        now = bench.frame_at(cycle)
        for link in range(8):
            if rng.random() < 0.6:
                index = rng.randrange(32)
                bench.hit(cycle, link, pick("link", link, index, now), index, rng.randrange(1, 8192),
                          rng.randrange(64))
        for side in range(2):
            if rng.random() < 0.5:
                row = rng.randrange(tile.rows)
                bench.halo(cycle, side, pick("halo", side, row, now), row, rng.randrange(1, 8192),
                           rng.randrange(64))
    observed = mb.run(bench, f"full_rate_{image}_{int(ordered)}", RTL)
    outcome = bench.outcome()
    frames = range(bench.first_normal + 40, bench.first_normal + 100)
    assert sum(outcome.doubles) > 10 and sum(outcome.halo_doubles) > 3 and outcome.overruns == 0
    check(observed.unknown + mb.compare_frames(bench, observed, outcome, frames)
          + mb.compare_counts(observed, outcome))


def test_band_latency():
    """Band k of a read whose strobe is in cycle t is delivered in cycle
    t + 7 + k (specification section 11)."""
    bench = mb.MapBench(1, 300)
    observed = mb.run(bench, "band_latency", RTL)
    problems = list(observed.unknown)
    frames = range(bench.first_normal, bench.first_normal + 20)
    for cycle, frame, index, _ in observed.bands:
        if frame in frames and cycle != bench.read_cycle(frame) + 7 + index:
            problems.append(f"frame {frame} band {index} in cycle {cycle}, read strobe in "
                            f"{bench.read_cycle(frame)}")
    check(problems)
    assert sum(1 for band in observed.bands if band[1] in frames) == 80
