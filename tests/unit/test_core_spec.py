# =====================================================================
# test_core_spec.py
# Core against the specification and unit interfaces
# =====================================================================

import pathlib
import random
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE / "core"))

import spec_core_bench as cb  # noqa: E402
import spec_reference as ref  # noqa: E402
import spec_sim as sim  # noqa: E402

# CORE_SPEC_RTL points the tests at another rtl/ folder
RTL = sim.rtl_root("CORE_SPEC_RTL")
FIRST = 1000


def hit(frame, row, column, energy, raw, corrected=None, eligible=True, pattern=True):
    return ref.Hit(frame, row, column, energy, raw, raw if corrected is None else corrected, eligible, pattern)


def play(tile, hits, window, name, delay=1, last=None, check_latency=False, codes=None):
    frames = [h.frame for h in hits]
    stream = cb.Stream(ref.Map(tile, hits, codes), FIRST, last or max(frames), window)
    observed = cb.run(stream, name, RTL, delay)
    problems, seeds, compared = cb.compare(stream, observed, check_latency)
    if problems:
        pytest.fail(f"{len(problems)} mismatches, first ones:\n" + "\n".join(problems[:25]))
    return stream, seeds, compared


def sites(tile):
    """Centres of 3x3 windows that do not touch one another."""
    rows = (1, 5, 9, 13) if tile.image == 0 else (1, 5)
    columns = (0, 4, 8, 12, 15) if tile.image == 0 else (0, 4, 8, 12, 16, 20, 24, 28, 31)
    return [(row, column) for row in rows for column in columns]


# ---------------------------------------------------------------------
# Boundary hits at both edges of the frame (specification sections 6.3, 6.4)
# ---------------------------------------------------------------------

@pytest.mark.parametrize("window", [16, 31, 1])
@pytest.mark.parametrize("image", [0, 1])
def test_boundary_hits_at_window_edge(image, window):
    """At each site a 500 MeV hit of frame N has a 600 MeV neighbor in
    frame N - 1 or N + 1 that is its position's boundary hit, exactly
    WINDOW or WINDOW + 1 counts away. The first suppresses the seed, the
    second does not."""
    tile = ref.TILES[image]
    rng = random.Random(61 + 7 * image + window)
    frame = FIRST + 2
    hits = []
    directions = [offset for offset in ref.OFFSETS if offset != (0, 0)]
    for n, (row, column) in enumerate(sites(tile)):
        edge, inside = n % 4 // 2, n % 2 == 0
        dr, dc = rng.choice(directions)
        if not tile.in_rows(row + dr):
            dr = -dr
        own = min(4, window - 1)
        if edge == 0:
            raw = own
            other = 64 + own - window - (0 if inside else 1)
            neighbor_frame = frame - 1
        else:
            raw = 63 - own
            other = window - 1 - own + (0 if inside else 1)
            neighbor_frame = frame + 1
        hits.append(hit(frame, row, column, 500, raw))
        hits.append(hit(neighbor_frame, row + dr, column + dc, 600, other,
                        eligible=tile.is_core(row + dr, column + dc)))
    stream = cb.Stream(ref.Map(tile, hits), FIRST, frame + 2, window)
    expected = {(s.row, s.column) for s in ref.seeds_of(stream.hits, frame, window)}
    for n, (row, column) in enumerate(sites(tile)):
        inside = n % 2 == 0
        assert ((row, column) in expected) != inside, (row, column)
    observed = cb.run(stream, f"boundary_{image}_{window}", RTL)
    problems, seeds, compared = cb.compare(stream, observed)
    if problems:
        pytest.fail(f"{len(problems)} mismatches, first ones:\n" + "\n".join(problems[:25]))
    assert compared > 0


@pytest.mark.parametrize("image", [0, 1])
def test_frame_edge_shower(image):
    """A shower split by a frame edge gives one seed, in the frame of its
    highest hit, and its window takes the hits of the other frame."""
    tile = ref.TILES[image]
    frame = FIRST + 3
    hits = [
        # later frame wins: (5, 5) at 31.5 ns of N, (5, 6) at 0.5 ns of N + 1
        hit(frame, 5, 5, 300, 63, corrected=61), hit(frame + 1, 5, 6, 400, 1, corrected=3),
        hit(frame, 4, 5, 60, 60, corrected=50), hit(frame + 1, 6, 6, 80, 4, corrected=-20),
        hit(frame, 4, 7, 70, 58, pattern=False),
        # earlier frame wins, across a band boundary
        hit(frame, 3, 12, 900, 62, corrected=40), hit(frame + 1, 4, 12, 800, 2, corrected=0),
        hit(frame + 1, 4, 13, 100, 9), hit(frame, 2, 11, 50, 55),
        # halo neighbor of the next frame beats a column-0 hit
        hit(frame, 1, 0, 500, 61), hit(frame + 1, 1, -1, 700, 3, eligible=False),
    ]
    stream, seeds, compared = play(tile, hits, 16, f"edge_shower_{image}", last=frame + 2)
    seeds_by_frame = {number: {(s.row, s.column) for s in ref.seeds_of(stream.hits, number, 16)}
                      for number in (frame, frame + 1)}
    assert seeds_by_frame == {frame: {(3, 12)}, frame + 1: {(5, 6)}}
    assert compared >= 2


def test_close_pair_gives_two_seeds():
    """A tower with hits 9 counts apart across an edge breaks the input
    rule. Its frame-N hit is the boundary hit, so the frame-N + 1 hit is
    not seen from frame N and each frame gets a seed."""
    tile = ref.BARREL
    frame = FIRST + 2
    hits = [hit(frame, 8, 8, 100, 58), hit(frame, 8, 9, 50, 60), hit(frame + 1, 8, 9, 200, 5)]
    stream, seeds, _ = play(tile, hits, 16, "close_pair", last=frame + 2)
    assert {(s.frame, s.row, s.column) for s in ref.seeds_of(stream.hits, frame, 16)} == {(frame, 8, 8)}
    assert {(s.frame, s.row, s.column) for s in ref.seeds_of(stream.hits, frame + 1, 16)} == \
        {(frame + 1, 8, 9)}


@pytest.mark.parametrize("image", [0, 1])
def test_seed_eligible_bit(image):
    """A local maximum without the seed-eligible bit is no seed, and it
    still suppresses its neighbors."""
    tile = ref.TILES[image]
    frame = FIRST + 1
    hits = []
    for n, (row, column) in enumerate(sites(tile)):
        hits.append(hit(frame, row, column, 400 + n, 20, eligible=n % 2 == 0))
        hits.append(hit(frame, row + (1 if row + 1 < tile.rows else -1), column, 100, 22))
    stream, seeds, _ = play(tile, hits, 16, f"eligible_{image}", last=frame + 1)
    assert seeds == (len(sites(tile)) + 1) // 2


# ---------------------------------------------------------------------
# Random tiles: descriptors and window answers (unit interfaces, 4.5)
# ---------------------------------------------------------------------

def random_hits(tile, rng, first, last, per_frame, window):
    """Hits that keep the input rule, with times crowded near the frame
    edges and few distinct energies, so that ties and cross-edge compares
    are common."""
    hits = []
    latest = {}
    energies = [30, 50, 120, 120, 400, 400, 900, 4000, 8191]
    for frame in range(first, last + 1):
        taken = set()
        for _ in range(per_frame):
            row = rng.randrange(tile.rows)
            column = rng.randrange(-1, tile.columns + 1)
            if (row, column) in taken:
                continue
            raw = rng.choice([rng.randrange(window + 1), 63 - rng.randrange(window + 1), rng.randrange(64)])
            previous = latest.get((row, column))
            if previous is not None and previous[0] == frame - 1 and raw < previous[1]:
                continue
            taken.add((row, column))
            latest[(row, column)] = (frame, raw)
            hits.append(hit(frame, row, column, rng.choice(energies), raw,
                            corrected=max(-32, min(94, raw + rng.randrange(-32, 32))),
                            eligible=tile.is_core(row, column) and rng.random() < 0.85,
                            pattern=rng.random() < 0.7))
    return hits


@pytest.mark.parametrize("delay", [1, 6, 12])
@pytest.mark.parametrize("image", [0, 1])
def test_random_tiles(image, delay):
    tile = ref.TILES[image]
    rng = random.Random(100 * image + delay)
    window = rng.choice([8, 16, 24, 31])
    hits = random_hits(tile, rng, FIRST, FIRST + 40, 70, window)
    stream, seeds, compared = play(tile, hits, window, f"random_{image}_{delay}", delay=delay)
    assert seeds > 200 and compared > 100


@pytest.mark.parametrize("image", [0, 1])
def test_dense_frames(image):
    """Frames with a hit at every position, so that every band brings two
    seeds to some engines."""
    tile = ref.TILES[image]
    rng = random.Random(7 + image)
    hits = random_hits(tile, rng, FIRST, FIRST + 6, 2000, 16)
    stream, seeds, compared = play(tile, hits, 16, f"dense_{image}", delay=1)
    descriptors, _ = stream.expected()
    assert any(port ^ 1 in ports for ports in descriptors.values() for port in ports)
    assert seeds > 100


@pytest.mark.parametrize("image", [0, 1])
def test_window_zero(image):
    """WINDOW 0: only hits of one absolute time compare across an edge,
    which never happens, and the window holds only frame-N hits at the
    seed's own time."""
    tile = ref.TILES[image]
    rng = random.Random(70 + image)
    hits = random_hits(tile, rng, FIRST, FIRST + 12, 120, 0)
    play(tile, hits, 0, f"window_zero_{image}")


@pytest.mark.parametrize("image", [0, 1])
def test_descriptor_latency(image):
    """The specification's section 11 puts the descriptors of band 0 of
    frame N four cycles after band 0 of frame N + 1 reaches the core."""
    tile = ref.TILES[image]
    rng = random.Random(90 + image)
    hits = random_hits(tile, rng, FIRST, FIRST + 8, 60, 16)
    play(tile, hits, 16, f"latency_{image}", check_latency=True)


@pytest.mark.parametrize("reset", [False, True])
@pytest.mark.parametrize("image", [0, 1])
def test_stream_jump(image, reset):
    """After a gap and a jump of the frame count, the first frame of the new
    run has no frame N - 1: its rows field says so and its seed test sees
    no hit of the frames before the jump. With `reset` the core is held in
    reset through the gap, and the new run starts in the first cycle after
    the reset ends."""
    tile = ref.TILES[image]
    rng = random.Random(110 + image)
    early = random_hits(tile, rng, FIRST, FIRST + 5, 90, 16)
    later = random_hits(tile, rng, FIRST + 6, FIRST + 12, 90, 16)
    stream = cb.Stream(ref.Map(tile, early + later), FIRST, FIRST + 12, 16)
    words = stream.vectors()

    # Replace frames FIRST + 4 and FIRST + 5 by a gap, so that FIRST + 3
    # is followed by FIRST + 6 after eight idle cycles
    gap = [stream.cycle_of_band[(FIRST + frame, band)] for frame in (4, 5) for band in range(4)]
    for cycle in gap:
        words[cycle] = int(reset) << (cb.WIDTH - 1)
    jumped = cb.Stream(ref.Map(tile, [h for h in later] + [h for h in early if h.frame < FIRST + 4]),
                       FIRST + 6, FIRST + 12, 16)
    jumped.cycle_of_band = stream.cycle_of_band
    binary_stream = cb.FixedStream(jumped, words)
    observed = cb.run(binary_stream, f"jump_{image}_{int(reset)}", RTL)
    problems, seeds, compared = cb.compare(jumped, observed)
    if problems:
        pytest.fail(f"{len(problems)} mismatches, first ones:\n" + "\n".join(problems[:25]))
    assert seeds > 20 and compared > 10


# ---------------------------------------------------------------------
# Ownership at the tile edge (specification section 4.6)
# ---------------------------------------------------------------------

def edge_hits(tile, rng, first, last, window):
    """Hits of the two columns next to each tile edge and of the halo
    columns, keeping the input rule, with times near the frame edges. A
    halo hit's eligible bit is its priority bit."""
    columns = [-1, 0, 1, tile.columns - 2, tile.columns - 1, tile.columns]
    hits = []
    latest = {}
    for frame in range(first, last + 1):
        for row in range(tile.rows):
            for column in columns:
                if rng.random() < 0.45:
                    continue
                raw = rng.choice([rng.randrange(window + 1), 63 - rng.randrange(window + 1), rng.randrange(64)])
                previous = latest.get((row, column))
                if previous is not None and previous[0] == frame - 1 and raw < previous[1]:
                    continue
                latest[(row, column)] = (frame, raw)
                halo = tile.is_halo(column)
                hits.append(hit(frame, row, column, rng.choice([120, 400, 400, 900, 2000]), raw,
                                eligible=rng.random() < 0.5 if halo else rng.random() < 0.9))
    return hits


def edge_codes(rng, first, last):
    """(early code received, code sent) per frame and side, code 2 often."""
    codes = {}
    for frame in range(first - 1, last + 3):
        for side in (0, 1):
            if rng.random() < 0.8:
                codes[(frame, side)] = (rng.choice([0, 1, 2, 2, 3]), rng.choice([0, 1, 2, 2, 3]))
    return codes


@pytest.mark.parametrize("image", [0, 1])
def test_ownership_rule(image):
    """Edge hits against halo hits of frames N - 1, N and N + 1 with codes
    0 to 3 received and sent: a received 2 against a sent code other than
    2 lets the edge hit win, a sent 2 against a received code other than 2
    lets a priority halo hit win, and the order decides otherwise. Frames
    whose codes change the seeds must be found, so that the rule is seen
    at work."""
    tile = ref.TILES[image]
    rng = random.Random(140 + image)
    window = 20
    last = FIRST + (30 if image == 0 else 90)
    hits = edge_hits(tile, rng, FIRST, last, window)
    codes = edge_codes(rng, FIRST, last)
    stream, seeds, compared = play(tile, hits, window, f"ownership_{image}", last=last, codes=codes)
    plain = ref.Map(tile, hits)
    changed = 0
    for frame in range(FIRST, last + 1):
        ruled = {(s.row, s.column) for s in ref.seeds_of(stream.hits, frame, window)}
        ordered = {(s.row, s.column) for s in ref.seeds_of(plain, frame, window)}
        changed += len(ruled ^ ordered)
    assert changed > 15 and seeds > 100 and compared > 50


@pytest.mark.parametrize("image", [0, 1])
def test_reference_matches_model(image):
    """The seeds and windows of this reference against those of the
    bit-exact model on random maps, so that the two readings of the
    specification agree before either judges the RTL."""
    sys.path.insert(0, str(HERE.parents[1] / "model"))
    from corrientes_model import clustering, geometry, mapstore
    tile = ref.TILES[image]
    shape = geometry.geometry_for(image)
    rng = random.Random(120 + image)
    for window in (0, 9, 16, 31):
        hits = random_hits(tile, rng, FIRST, FIRST + 20, 150, window)
        ours = ref.Map(tile, hits)
        theirs = {}
        for h in hits:
            theirs.setdefault(h.frame, {})[(h.row, h.column)] = mapstore.MapHit(
                h.frame, h.row, h.column, h.energy, h.raw, h.corrected, h.eligible, h.pattern)
        for frame in range(FIRST + 1, FIRST + 20):
            frames = {n: theirs.get(n, {}) for n in (frame - 1, frame, frame + 1)}
            for (row, column), other in frames[frame].items():
                mine = ours.at(frame, row, column)
                seed = ref.is_seed(ours, mine, window)
                assert seed == (shape.is_core(row, column) and clustering.is_seed(other, frames, shape, window))
                if seed:
                    slots = [None if s is None else (s.frame, s.row, s.column)
                             for s in clustering.capture_window(other, frames, shape, window)]
                    assert slots == [None if s is None else (s.frame, s.row, s.column)
                                     for s in ref.window_hits(ours, mine, window)]


@pytest.mark.parametrize("image", [0, 1])
def test_ownership_reference_matches_model(image):
    """The ownership rule and the close-pair rule of this reference against
    the bit-exact model, on edge hits with codes and with close pairs of
    one tower across an edge. Halo hits of 400 MeV and more are priority
    hits, as RELAY_PRIORITY_MIN = 400 makes them in the model."""
    sys.path.insert(0, str(HERE.parents[1] / "model"))
    from corrientes_model import clustering, geometry, mapstore
    tile = ref.TILES[image]
    shape = geometry.geometry_for(image)
    rng = random.Random(160 + image)
    window = 20
    last = FIRST + 30
    hits = []
    for h in edge_hits(tile, rng, FIRST, last, window):
        halo = tile.is_halo(h.column)
        hits.append(ref.Hit(h.frame, h.row, h.column, h.energy, h.raw, h.corrected,
                            h.energy >= 400 if halo else h.eligible, h.pattern))
    for frame in range(FIRST, last):
        row, column = rng.randrange(tile.rows), rng.choice([0, tile.columns - 1, 5])
        if ref.Map(tile, hits).at(frame, row, column) is None and ref.Map(tile, hits).at(frame + 1, row, column) is None:
            hits.append(hit(frame, row, column, rng.choice([400, 900]), 60))
            hits.append(hit(frame + 1, row, column, rng.choice([400, 2000]), 3))
    codes = edge_codes(rng, FIRST, last)
    ours = ref.Map(tile, hits, codes)

    epoch_map = mapstore.EpochMap(epoch=None)
    for (frame, side), (early, sent) in codes.items():
        epoch_map.halo_early.setdefault(frame, {})[side] = (early, 0)
        epoch_map.own_codes[side][frame] = sent
    theirs = {}
    for h in hits:
        theirs.setdefault(h.frame, {})[(h.row, h.column)] = mapstore.MapHit(
            h.frame, h.row, h.column, h.energy, h.raw, h.corrected, h.eligible and tile.is_core(h.row, h.column),
            h.pattern)
    edge = clustering.EdgeCodes(epoch_map, None, 400)
    differ = 0
    for frame in range(FIRST + 1, last):
        frames = {n: theirs.get(n, {}) for n in (frame - 1, frame, frame + 1)}
        for (row, column), other in frames[frame].items():
            seed = ref.is_seed(ours, ours.at(frame, row, column), window)
            model = shape.is_core(row, column) and clustering.is_seed(other, frames, shape, window, edge)
            assert seed == model, (frame, row, column)
            differ += seed != (shape.is_core(row, column) and clustering.is_seed(other, frames, shape, window))
    assert differ > 10
