# =====================================================================
# test_engine_spec.py
# Timing and shape engine against the specification
# =====================================================================

import pathlib
import random
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "engine"))
sys.path.insert(0, str(HERE / "core"))

import spec_engine_bench as eb  # noqa: E402
import spec_reference as ref  # noqa: E402
import spec_sim as sim  # noqa: E402

# ENGINE_SPEC_RTL points the tests at another rtl/ folder
RTL = sim.rtl_root("ENGINE_SPEC_RTL")
FIRST = 2000


def check(bench, name, idle_unknown=1, drops=True):
    observed = eb.run(bench, name, RTL, idle_unknown)
    problems = eb.compare(bench, observed, drops)
    if problems:
        pytest.fail(f"{len(problems)} mismatches, first ones:\n" + "\n".join(problems[:25]))
    return observed


def random_slots(rng, tile, row, seed_energy=None):
    slots = []
    for dr, dc in ref.OFFSETS:
        if (dr, dc) == (0, 0):
            energy = seed_energy or rng.choice([rng.randrange(1, 8192), rng.randrange(1, 300)])
            slots.append((1, rng.randrange(2), energy, rng.randrange(-32, 95)))
        elif not tile.in_rows(row + dr) or rng.random() < 0.35:
            slots.append(None)
        else:
            frame_step = rng.choice([0, 0, 0, -1, 1])
            slots.append((1, rng.randrange(2), rng.randrange(1, 8192), 64 * frame_step + rng.randrange(-32, 95)))
    return slots


def free_positions(bench, frame, band, row=None):
    """Positions of a band whose window table key is still unused."""
    used = {bench.key(seed) for seed in bench.seeds}
    return [(r, c) for r, c in bench.positions(band)
            if (row is None or r == row) and (frame % 8, bench.tile.position(r, c)) not in used]


def spread(bench, rng, make_slots, frames, every=2):
    """One seed every `every` cycles, on random free positions of the
    group, so that no queue builds up."""
    for frame in frames:
        for band in range(4):
            if (4 * frame + band) % every:
                continue
            free = free_positions(bench, frame, band)
            if free:
                row, column = rng.choice(free)
                bench.add(frame, band, row, column, rng.randrange(64), make_slots(row))


def place_all(bench, windows, frame):
    """One seed per band, each window in the first band of its row from
    `frame` on that has a free position."""
    tile = bench.tile
    start = frame
    for row, slots in windows:
        band = tile.band(row)
        frame = start
        while True:
            free = free_positions(bench, frame, band, row)
            if free and all(s.frame != frame or s.band != band for s in bench.seeds):
                break
            frame += 1
        bench.add(frame, band, row, free[0][1], 20, slots)
    return frame


# ---------------------------------------------------------------------
# Cluster quantities and flags (specification sections 6.6, 6.7)
# ---------------------------------------------------------------------

@pytest.mark.parametrize("image", [0, 1])
def test_random_windows(image):
    tile = ref.TILES[image]
    rng = random.Random(300 + image)
    cuts = ref.Cuts(late_threshold=-5, energy_cut=tuple(2000 + 1500 * s for s in range(8)),
                    narrow_count=tuple(2 + s % 6 for s in range(8)),
                    narrow_fraction=tuple(20 + 13 * s for s in range(8)))
    bench = eb.EngineBench(tile, 2 if image == 0 else 5, FIRST, 260, cuts)
    spread(bench, rng, lambda row: random_slots(rng, tile, row), range(FIRST + 3, FIRST + 62))
    check(bench, f"engine_random_{image}")


def crafted(rng, tile, bench, cuts):
    """Windows that sit at -1, 0 and +1 of each cut of their set."""
    made = []
    for row in range(tile.rows):
        cut_set = tile.cut_set(row)
        for step in (-1, 0, 1):
            # energy cut: the sum lands on ENERGY_CUT + step
            target = cuts.energy_cut[cut_set] + step
            seed = target // 3
            slots = [None] * 9
            slots[4] = (1, 1, seed, 10)
            slots[3] = (1, 0, target - seed - seed // 2, 12)
            slots[5] = (1, 1, seed // 2, 14)
            made.append((row, slots))

            # narrow fraction: 64 E_seed = NARROW_FRACTION S + 64 step
            fraction = cuts.narrow_fraction[cut_set]
            total = 64 * rng.randrange(20, 100)
            seed_energy = fraction * total // 64 + step
            if 0 < seed_energy < total:
                slots = [None] * 9
                slots[4] = (1, 1, seed_energy, 0)
                slots[1 if tile.in_rows(row - 1) else 7] = (1, 1, total - seed_energy, 3)
                made.append((row, slots))

            # narrow count: pattern bits NARROW_COUNT + step, the seed dominant
            bits = cuts.narrow_count[cut_set] + step
            places = [p for p in range(9) if p != 4 and tile.in_rows(row + p // 3 - 1)]
            if 1 <= bits <= len(places) + 1:
                slots = [None] * 9
                slots[4] = (1, 1, 8000, 5)
                for place in rng.sample(places, len(places)):
                    slots[place] = (1, 0, 1, 5)
                for place in rng.sample(places, bits - 1):
                    slots[place] = (1, 1, 1, 5)
                made.append((row, slots))
    return made


@pytest.mark.parametrize("image", [0, 1])
def test_cut_boundaries(image):
    tile = ref.TILES[image]
    rng = random.Random(400 + image)
    cuts = ref.Cuts(late_threshold=7, energy_cut=tuple(1000 + 333 * s for s in range(8)),
                    narrow_count=tuple(1 + s for s in range(8)),
                    narrow_fraction=tuple(10 + 7 * s for s in range(8)))
    bench = eb.EngineBench(tile, 1, FIRST, 400, cuts)
    place_all(bench, crafted(rng, tile, bench, cuts), FIRST + 3)
    assert len(bench.seeds) >= 3 * tile.rows * 2
    check(bench, f"engine_cuts_{image}")


@pytest.mark.parametrize("late", [-128, -1, 0, 16, 127])
def test_late_flag_and_mean_clamp(late):
    """Means near LATE_THRESHOLD and at both ends of the clamp."""
    tile = ref.BARREL
    rng = random.Random(500 + late)
    cuts = ref.Cuts(late_threshold=late)
    bench = eb.EngineBench(tile, 4, FIRST, 300, cuts)
    wanted = {late - 1, late, late + 1, 127}
    chosen = []
    while len(chosen) < 60:
        row = rng.randrange(tile.rows)
        slots = random_slots(rng, tile, row)
        if rng.random() < 0.3:
            slots = [None if s is None else (1, s[1], s[2], rng.choice([-96, 158, s[3]])) for s in slots]
        mean = ref.cluster_of(slots, slots[4][2], 0, cuts)[3]
        if mean in wanted or rng.random() < 0.05:
            chosen.append((row, slots))
    place_all(bench, chosen, FIRST + 3)
    check(bench, f"engine_late_{late & 0x1FF}")


def test_mean_formula_matches_model():
    """The reference's mean time against the bit-exact model's."""
    model = pathlib.Path(__file__).resolve().parents[2] / "model"
    sys.path.insert(0, str(model))
    from corrientes_model import clustering
    rng = random.Random(9)
    for _ in range(20000):
        total = rng.choice([rng.randrange(1, 600), rng.randrange(1, 9 * 8191)])
        numerator = rng.randrange(-96 * total, 158 * total + 1)
        assert ref.mean_time(numerator, total) == clustering.mean_time(numerator, total)


def test_reciprocal_table():
    """RECIP[m] = floor((2^27 + m) / (2 m)) for m = 512 to 1023, in the
    engine's table file."""
    path = RTL / "engine" / "recip_table.hex"
    if not path.exists():
        pytest.fail(f"no reciprocal table {path}")
    words = [line.split("//")[0].strip() for line in path.read_text().splitlines()]
    words = [int(word, 16) for word in words if word]
    assert words == [ref.reciprocal(m) for m in range(512, 1024)]


# ---------------------------------------------------------------------
# Latency, queue and drain deadline (section 6.9, unit interfaces 4.5, 4.6)
# ---------------------------------------------------------------------

def worst_frame(bench, rng, frame):
    """Two seeds in every band, in the two non-adjacent corners of the
    group's 2x2 blocks."""
    tile = bench.tile
    for band in range(4):
        positions = bench.positions(band)
        first, second = positions[0], positions[5 if tile.image == 0 else 2]
        for port, (row, column) in enumerate((first, second)):
            bench.add(frame, band, row, column, rng.randrange(64), random_slots(rng, tile, row), port)


@pytest.mark.parametrize("image", [0, 1])
def test_lone_worst_frame_drains(image):
    """Eight seeds of one frame, two per band, all start by 4 N + 8."""
    tile = ref.TILES[image]
    rng = random.Random(600 + image)
    bench = eb.EngineBench(tile, 3, FIRST, 120, ref.Cuts())
    worst_frame(bench, rng, FIRST + 4)
    worst_frame(bench, rng, FIRST + 13)
    starts, _ = bench.expected()
    assert None not in starts.values()
    assert max(starts.values()) == 4 * (FIRST + 13) + 8
    check(bench, f"engine_lone_{image}")


@pytest.mark.parametrize("image", [0, 1])
def test_back_to_back_worst_frames_drop(image):
    """Three worst frames in a row overrun the drain deadline. The late
    seeds are dropped and reported with their frame, the others start in
    queue order."""
    tile = ref.TILES[image]
    rng = random.Random(700 + image)
    bench = eb.EngineBench(tile, 0, FIRST, 140, ref.Cuts())
    for frame in range(FIRST + 4, FIRST + 7):
        worst_frame(bench, rng, frame)
    bench.add(FIRST + 10, 1, *bench.positions(1)[2], 5, random_slots(rng, tile, bench.positions(1)[2][0]))
    starts, _ = bench.expected()
    dropped = [s.frame for s in bench.seeds if starts[id(s)] is None]
    assert len(dropped) == 8 and set(dropped) == {FIRST + 5, FIRST + 6}
    check(bench, f"engine_drop_{image}")


def test_answer_held_as_zero():
    """The same traffic with the window port at zero outside the answer
    cycle, for an engine that samples the port in other cycles too."""
    tile = ref.BARREL
    rng = random.Random(800)
    bench = eb.EngineBench(tile, 6, FIRST, 120, ref.Cuts())
    worst_frame(bench, rng, FIRST + 4)
    spread(bench, rng, lambda row: random_slots(rng, tile, row), range(FIRST + 8, FIRST + 20), every=3)
    check(bench, "engine_zero_idle", idle_unknown=0)


def test_count_jump_empties_queue():
    """Two worst frames leave seeds queued when the capture count jumps 400
    frames back. None of them starts after the jump, although their drain
    deadline has not passed under the new count, and the seeds of the new
    count drain as usual. Whether the discarded seeds are reported as drops
    is not stated, so drops are not compared."""
    tile = ref.BARREL
    rng = random.Random(900)
    bench = eb.EngineBench(tile, 2, FIRST, 200, ref.Cuts())
    worst_frame(bench, rng, FIRST + 4)
    worst_frame(bench, rng, FIRST + 5)
    jump = bench.cycle_of(FIRST + 6, 1)
    bench.set_jump(jump, 4 * (FIRST - 400))
    for frame in (FIRST - 398, FIRST - 397):
        worst_frame(bench, rng, frame)
    starts, _ = bench.expected()
    emptied = [s for s in bench.seeds if starts[id(s)] is None and s.frame == FIRST + 5]
    assert emptied
    check(bench, "engine_jump", drops=False)


@pytest.mark.parametrize("image", [0, 1])
def test_random_queue(image):
    """Bursts of zero to two seeds a band, so that the queue fills, drains
    and drops at random, with every start, cluster and drop compared."""
    tile = ref.TILES[image]
    rng = random.Random(1000 + image)
    cuts = ref.Cuts(late_threshold=3, energy_cut=tuple(rng.randrange(1, 30000) for _ in range(8)),
                    narrow_count=tuple(rng.randrange(1, 9) for _ in range(8)),
                    narrow_fraction=tuple(rng.randrange(1, 64) for _ in range(8)))
    bench = eb.EngineBench(tile, 7, FIRST, 200, cuts)
    for frame in range(FIRST + 3, FIRST + 33):
        busy = rng.random() < 0.5
        for band in range(4):
            free = free_positions(bench, frame, band)
            count = min(len(free), rng.choice([0, 1, 2, 2] if busy else [0, 0, 1]))
            for port, (row, column) in enumerate(sorted(rng.sample(free, count))):
                bench.add(frame, band, row, column, rng.randrange(64), random_slots(rng, tile, row), port)
    starts, _ = bench.expected()
    assert None in starts.values() and len(bench.seeds) > 80
    check(bench, f"engine_queue_{image}")


def test_reset_in_mid_traffic():
    """A reset of 20 cycles while two worst frames are queued. No queued
    seed starts in or after it, and seeds offered in the first cycle after
    it ends start and drain as in a fresh engine. Drops and the results of
    seeds in the pipeline at the reset are not stated, so not compared."""
    tile = ref.ENDCAP
    rng = random.Random(1100)
    bench = eb.EngineBench(tile, 4, FIRST, 200, ref.Cuts())
    worst_frame(bench, rng, FIRST + 4)
    worst_frame(bench, rng, FIRST + 5)
    first = bench.cycle_of(FIRST + 5, 3) + 1
    bench.set_reset(first, first + 19)
    after = first + 20
    frame, band = divmod(bench.count_of(after), 4)
    for port, (row, column) in enumerate(free_positions(bench, frame, band)[:2]):
        bench.add(frame, band, row, column, 9, random_slots(rng, tile, row), port)
    worst_frame(bench, rng, frame + 3)
    starts, _ = bench.expected()
    assert sum(1 for s in bench.seeds if starts[id(s)] is None) >= 4
    check(bench, "engine_reset", drops=False)
