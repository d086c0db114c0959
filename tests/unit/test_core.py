# =====================================================================
# test_core.py
# Core unit tests against the seed and window rules
# =====================================================================

import hashlib
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE / "core"))
sys.path.insert(0, str(ROOT / "model"))

import core_golden as golden  # noqa: E402
from corrientes_model import clustering  # noqa: E402
from corrientes_model.geometry import geometry_for  # noqa: E402
from corrientes_model.mapstore import MapHit  # noqa: E402

BUILD = pathlib.Path(os.environ.get("CORE_TEST_BUILD", ROOT / "build" / "core" / "unit"))

EVERY_DELAY = tuple(range(1, golden.REACH + 1))


def build(image):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog or vvp is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    # CORE_RTL points the test at a copy of the design, for planted bugs
    rtl = pathlib.Path(os.environ.get("CORE_RTL", ROOT / "rtl" / "core" / "core.v"))
    binary = BUILD / f"core_tb_{image}_{hashlib.sha1(str(rtl).encode()).hexdigest()[:8]}.vvp"
    sources = [rtl, HERE / "core" / "core_tb.v"]
    library = ROOT / "rtl" / "common"
    if not binary.exists() or any(s.stat().st_mtime > binary.stat().st_mtime
                                  for s in sources + sorted(library.glob("*.v"))):
        subprocess.run(["iverilog", "-g2005", "-o", str(binary), f"-Pcore_tb.IMAGE={image}", "-y", str(library)]
                       + [str(s) for s in sources], check=True)
    return binary


def run(name, image, words, window, requests, drain):
    binary = build(image)
    stimulus = BUILD / f"{name}.hex"
    request_list = BUILD / f"{name}.requests"
    result = BUILD / f"{name}.out"
    stimulus.write_text("".join(f"{w:0529x}\n" for w in words))
    request_list.write_text("".join(f"{r.cycle:04x}{r.delivery.out:04x}{r.seed.port:x}\n" for r in requests))
    if result.exists():
        result.unlink()
    subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+result={result}",
                    f"+cycles={len(words)}", f"+window={window}",
                    f"+requests={request_list}", f"+request_count={len(requests)}", f"+drain={drain}"],
                   check=True, capture_output=True, timeout=1200)
    return parse(result)


# ---------------------------------------------------------------------
# Result file
# ---------------------------------------------------------------------

class Observed:
    def __init__(self):
        self.cycles = {}
        self.requests = {}
        self.answers = {}
        self.missing = set()


def parse(path):
    if not path.exists():
        pytest.fail(f"no result file {path}")
    observed = Observed()
    current = None
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "C" and len(fields) == 8:
            current = int(fields[1])
            numbers = [number(field) for field in fields[2:8]]
            if None in numbers:
                pytest.fail(f"unknown control output in {line!r}")
            observed.cycles[current] = dict(reset=numbers[0], valid=numbers[1], capture=(numbers[2], numbers[3]),
                                            sweep=(numbers[4], numbers[5]), descriptors={})
        elif fields[0] == "D" and len(fields) == 3 and current is not None:
            observed.cycles[current]["descriptors"][int(fields[1])] = number(fields[2])
        elif fields[0] == "R" and len(fields) == 4:
            observed.requests[(int(fields[1]), int(fields[2]))] = number(fields[3])
        elif fields[0] == "A" and len(fields) == 4:
            observed.answers[(int(fields[1]), int(fields[2]))] = number(fields[3])
        elif fields[0] == "M" and len(fields) == 3:
            observed.missing.add((int(fields[1]), int(fields[2])))
        elif fields[0] == "END" and len(fields) == 1:
            ended = True
        else:
            pytest.fail(f"unparsed line {line!r}")
    if not ended:
        pytest.fail("result file has no END line")
    return observed


def number(field):
    """None for a value with unknown bits."""
    return None if any(c in field for c in "xXzZ") else int(field, 16)


def describe_descriptor(value):
    if value is None:
        return "unknown bits"
    return (f"frame {value >> 37} p {(value >> 29) & 0xFF} set {(value >> 26) & 7} "
            f"touch {(value >> 14) & 0xFFF:03x} time {(value >> 8) & 0x3F} rows {value & 0xFF:08b}")


def describe_window(value):
    """Row map by bank row, then the entries by window slot j, or by bank
    row and column where the map gives none."""
    if value is None:
        return "unknown bits"
    places = [(value >> (300 + 2 * h)) & 3 for h in range(4)]
    parts = ["map " + "".join(str(place) for place in places)]
    for h, place in enumerate(places):
        for c in range(3):
            entry = (value >> (25 * (3 * h + c))) & 0x1FFFFFF
            label = f"{3 * place + c}" if place < 3 else f"h{h}c{c}"
            if place < 3 and entry >> 24:
                relative = entry & 0x3FF
                relative -= 1024 if relative >= 512 else 0
                pattern = "p" if (entry >> 23) & 1 else ""
                parts.append(f"{label}:{(entry >> 10) & 0x1FFF}@{relative}{pattern}")
            elif entry:
                parts.append(f"{label}:stray {entry:07x}")
    return " ".join(parts)


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

def check_stream(image, frames, items, window, name, delays=EVERY_DELAY):
    """Plays the band stream, acts as the engines and compares every
    descriptor, count and fetched window with the golden rules. Returns the
    number of seeds and the request figures."""
    tile = golden.Tile(image, frames, window)
    found = golden.deliveries(tile, items)
    requests = golden.plan_requests(items, found, delays, golden.new_rng(name))
    issued = [r for r in requests if not r.cleared]
    last = max([d.cycle + golden.SWEEP_LATENCY for d in found] + [r.cycle + golden.ANSWER for r in issued])
    observed = run(name, image, golden.stream_words(image, frames, items), window, issued,
                   drain=max(last - len(items) + 2, 2))

    problems = []
    seeds = 0
    expected_out = set()
    for delivery in found:
        if delivery.cleared:
            continue
        frame, k = delivery.frame, delivery.k
        seeds += len(delivery.seeds)
        expected_out.add(delivery.out)
        got = observed.cycles.get(delivery.out)
        if got is None:
            problems.append(f"cycle {delivery.out}: no output")
            continue
        if got["capture"] != (frame & 0xFFFFFF, k):
            problems.append(f"cycle {delivery.out}: capture {got['capture']} for frame {frame} band {k}")
        swept = observed.cycles.get(delivery.cycle + golden.SWEEP_LATENCY)
        if not delivery.sweep_cleared and (swept is None or swept["sweep"] != (frame & 0xFFFFFF, k)):
            problems.append(f"cycle {delivery.cycle + golden.SWEEP_LATENCY}: sweep "
                            f"{swept and swept['sweep']} for frame {frame} band {k}")
        shown = dict(got["descriptors"])
        for engine in range(8):
            # The port of a lone seed is free (unit interfaces, section 4.5)
            wanted = [delivery.seeds.get(2 * engine + b) for b in (0, 1)]
            if wanted.count(None) == 1 and sum(2 * engine + b in shown for b in (0, 1)) == 1:
                lone = 2 * engine + (wanted[0] is None)
                shown[lone] = shown.pop(2 * engine, None) or shown.pop(2 * engine + 1)
        for port in sorted(set(delivery.seeds) | set(shown)):
            want = delivery.seeds.get(port)
            have = shown.get(port, "none")
            if want is None or want.descriptor != have:
                problems.append(f"frame {frame} band {k} port {port} descriptor:\n  want "
                                + (describe_descriptor(want.descriptor) if want else "none")
                                + "\n  have " + (describe_descriptor(have) if have != "none" else "none"))
    for cycle, got in sorted(observed.cycles.items()):
        if cycle not in expected_out and got["descriptors"]:
            problems.append(f"cycle {cycle}: unexpected descriptors on ports {sorted(got['descriptors'])}")

    # The sweep count repeats the capture count two cycles later, in idle
    # cycles too, except just after a reset.
    for cycle, got in sorted(observed.cycles.items()):
        earlier = [observed.cycles.get(c) for c in range(cycle - 3, cycle)]
        if cycle < 2 or None in earlier or any(e["reset"] for e in earlier):
            continue
        if got["sweep"] != earlier[1]["capture"]:
            problems.append(f"cycle {cycle}: sweep {got['sweep']} after capture {earlier[1]['capture']}")

    figures = dict(compared=0, skipped=0, cleared=0, delays=set(), back_to_back=0)
    busy = {(r.engine, r.cycle) for r in issued}
    for request in requests:
        if request.cleared:
            figures["cleared"] += 1
            continue
        key = (request.cycle, request.engine)
        figures["back_to_back"] += (request.engine, request.cycle - 1) in busy
        if key in observed.missing:
            problems.append(f"cycle {request.cycle} engine {request.engine}: no descriptor to request from")
            continue
        if observed.requests.get(key) != request.seed.request():
            problems.append(f"cycle {request.cycle} engine {request.engine}: window_seed "
                            f"{observed.requests.get(key)} for {request.seed.request():07x}")
        if request.skipped:
            figures["skipped"] += 1
            continue
        figures["compared"] += 1
        figures["delays"].add(request.delay)
        have = observed.answers.get(key)
        if have != request.seed.window:
            problems.append(f"cycle {request.cycle} engine {request.engine} delay {request.delay}, seed of frame "
                            f"{request.delivery.frame} band {request.delivery.k} port {request.seed.port}:\n"
                            f"  want {describe_window(request.seed.window)}\n  have {describe_window(have)}")
    print(f"{name}: {seeds} seeds, windows compared {figures['compared']}, skipped after a jump "
          f"{figures['skipped']}, cleared by reset {figures['cleared']}, delays "
          f"{sorted(figures['delays'])}, back-to-back {figures['back_to_back']}")
    assert not problems, f"{len(problems)} mismatches:\n" + "\n".join(problems[:20])
    assert figures["compared"] > 0, "no window was compared"
    return seeds, figures


def check(image, frames, first, count, window, name, delays=EVERY_DELAY, gaps=()):
    items = golden.bands(first, count, gaps)
    seeds, _ = check_stream(image, frames, items, window, name, delays)
    return seeds


# ---------------------------------------------------------------------
# Window answer layout
# ---------------------------------------------------------------------

def test_window_answer_layout():
    """The golden answer for seeds in tile rows 5, 7 and 0, worked by hand:
    entry 3h + c holds window slot 3 (map value) + c of bank row h."""
    slots = [(j + 1, j - 4, j % 2 == 0) for j in range(9)]
    edge = [None] * 3 + slots[3:]

    def entry(j):
        energy, relative, pattern = slots[j]
        return 1 << 24 | int(pattern) << 23 | energy << 10 | (relative & 0x3FF)

    def answer(row_map, placed):
        value = row_map << 300
        for e, j in placed.items():
            value |= entry(j) << (25 * e)
        return value

    assert golden.pack_window(slots, 5) == answer(0xE4, {e: e for e in range(9)})
    assert golden.pack_window(slots, 7) == answer(0x4E, {0: 6, 1: 7, 2: 8, 6: 0, 7: 1, 8: 2, 9: 3, 10: 4, 11: 5})
    # The row above the tile keeps its place in the map, with empty entries.
    assert golden.pack_window(edge, 0) == answer(0x39, {0: 3, 1: 4, 2: 5, 3: 6, 4: 7, 5: 8})
    assert golden.pack_window(slots, 12) == golden.pack_window(slots, 0)


# ---------------------------------------------------------------------
# Random tiles
# ---------------------------------------------------------------------

@pytest.mark.parametrize("image", [0, 1])
def test_random_dense(image):
    rng = golden.new_rng(100 + image)
    first, count = 1000, 12
    thresholds = [rng.randint(0, 20) for _ in range(8)]
    frames = golden.random_frames(image, first, count, 0.35, rng, thresholds, pattern_threshold=12)
    items = golden.bands(first, count)
    seeds, figures = check_stream(image, frames, items, 20, f"dense_{image}")
    assert seeds > 100
    assert figures["delays"] == set(EVERY_DELAY) and figures["back_to_back"] > 0


@pytest.mark.parametrize("image", [0, 1])
def test_random_one_hit_rule(image):
    """Streams that keep the input rule, with every WINDOW edge value in use."""
    rng = golden.new_rng(150 + image)
    first, count = 5000, 12
    thresholds = [rng.randint(0, 10) for _ in range(8)]
    frames = golden.random_frames(image, first, count, 0.45, rng, thresholds, pattern_threshold=20,
                                  one_hit=True)
    seeds = check(image, frames, first, count, 31, f"one_hit_{image}")
    assert seeds > 50


@pytest.mark.parametrize("image", [0, 1])
def test_random_ties(image):
    rng = golden.new_rng(200 + image)
    first, count = 0xFFFFFA, 10
    thresholds = [rng.randint(0, 2) for _ in range(8)]
    frames = golden.random_frames(image, first, count, 0.5, rng, thresholds, energy_range=(1, 3))
    # Every engine asks as early as it can, so a band's two seeds go back to back.
    seeds = check(image, frames, first, count, 31, f"ties_{image}", delays=(1,))
    assert seeds > 50


@pytest.mark.parametrize("image", [0, 1])
def test_random_narrow_window(image):
    rng = golden.new_rng(300 + image)
    first, count = 77, 10
    frames = golden.random_frames(image, first, count, 0.4, rng, [1] * 8, energy_range=(1, 6))
    check(image, frames, first, count, 0, f"narrow_{image}", delays=(golden.REACH,))


# ---------------------------------------------------------------------
# Against the bit-exact model
# ---------------------------------------------------------------------

def model_frames(image, frames):
    return {number: {place: MapHit(frame=number, row=place[0], column=place[1], energy=hit.energy,
                                   raw_time=hit.raw, corrected_time=hit.corrected,
                                   seed_eligible=hit.eligible, pattern=hit.pattern)
                     for place, hit in hits.items()}
            for number, hits in frames.items()}


def model_differences(image, frames, first, count, window):
    """Seeds and windows of the golden rules that differ from the model's,
    frames first + 1 to first + count - 2, whose neighbors are given."""
    geometry = geometry_for(image)
    tile = golden.Tile(image, frames, window)
    mapped = model_frames(image, frames)
    differences = []
    compared = 0
    for frame in range(first + 1, first + count - 1):
        around = {number: mapped[number] for number in (frame - 1, frame, frame + 1)}
        for (row, column), hit in mapped[frame].items():
            if not geometry.is_core(row, column):
                continue
            want = clustering.is_seed(hit, around, geometry, window)
            have = tile.is_seed(frame, row, column)
            compared += want
            if want != have:
                differences.append(f"frame {frame} ({row}, {column}): model {want}, golden {have}")
            elif want:
                slots = clustering.capture_window(hit, around, geometry, window)
                expected = [None if g is None else (g.energy, clustering.relative_time(g, frame), g.pattern)
                            for g in slots]
                if expected != tile.capture(frame, row, column):
                    differences.append(f"frame {frame} ({row}, {column}): window differs")
    return differences, compared


@pytest.mark.parametrize("image", [0, 1])
@pytest.mark.parametrize("window", [0, 7, 20, 31])
def test_golden_against_model(image, window):
    """Under the input rule the golden seed test and window follow the
    model's clustering, which states the specification's rules."""
    rng = golden.new_rng(f"model_{image}_{window}")
    first, count = 700, 40
    thresholds = [rng.randint(0, 12) for _ in range(8)]
    frames = golden.random_frames(image, first, count, 0.4, rng, thresholds, pattern_threshold=15,
                                  energy_range=(1, 30), one_hit=True)
    differences, compared = model_differences(image, frames, first, count, window)
    assert not differences, "\n".join(differences[:20])
    assert compared > 500


@pytest.mark.parametrize("image", [0, 1])
def test_close_pairs_against_model(image):
    """Two hits of one position less than 64 counts apart across an edge
    break the input rule. The frame-N hit of such a pair is the boundary
    hit, and the frame N + 1 hit meets no hit across that edge, in the
    golden seed test as in the model."""
    rng = golden.new_rng(f"close_{image}")
    first, count = 900, 30
    frames = golden.random_frames(image, first, count, 0.5, rng, [3] * 8, energy_range=(1, 30))
    differences, _ = model_differences(image, frames, first, count, 24)
    assert not differences, "\n".join(differences[:20])


# ---------------------------------------------------------------------
# Directed boundaries
# ---------------------------------------------------------------------

BASE = 4000


def placed_frames(image, placements, thresholds):
    """placements: [(frame offset, row, column, energy, raw, corrected)];
    frames 0 to 5 after BASE, the tile otherwise empty."""
    frames = {BASE + n: {} for n in range(6)}
    for offset, row, column, energy, raw, corrected in placements:
        frames[BASE + offset][(row, column)] = golden.make_hit(image, row, column, energy, raw, corrected,
                                                                thresholds, pattern_threshold=10)
    return frames


def directed(image, placements, window=10, thresholds=None, name="directed", delays=EVERY_DELAY):
    frames = placed_frames(image, placements, thresholds or [5] * 8)
    return check(image, frames, BASE, 6, window, name, delays)


def seeds_of(image, placements, window=10, thresholds=None):
    tile = golden.Tile(image, placed_frames(image, placements, thresholds or [5] * 8), window)
    found = []
    for offset in range(6):
        for row in range(tile.rows):
            for column in range(tile.columns):
                if tile.is_seed(BASE + offset, row, column):
                    found.append((offset, row, column))
    return found


def window_of(image, placements, seed, window=10):
    tile = golden.Tile(image, placed_frames(image, placements, [5] * 8), window)
    offset, row, column = seed
    return tile.capture(BASE + offset, row, column)


@pytest.mark.parametrize("image", [0, 1])
def test_boundary_hit_at_window_edge(image):
    """WINDOW 10. A frame-2 seed near the end of its frame meets a stronger
    frame-3 neighbor 10 counts away (inside) or 11 (outside), and a seed
    near the start meets a stronger frame-1 neighbor likewise. The beaten
    seeds' neighbors are seeds of their own frames and see the beaten hit
    in their windows."""
    placements = [
        (2, 5, 5, 20, 58, 60), (3, 5, 6, 30, 4, 6),      # end edge, 6 + 4 = 10
        (2, 5, 9, 20, 58, 60), (3, 5, 10, 30, 5, 7),     # end edge, 6 + 5 = 11
        (2, 1, 3, 20, 3, 3), (1, 1, 4, 30, 57, 50),      # start edge, 7 + 3 = 10
        (2, 1, 9, 20, 3, 3), (1, 2, 10, 30, 56, 50),     # start edge, 8 + 3 = 11
    ]
    found = seeds_of(image, placements)
    assert (2, 5, 5) not in found and (2, 5, 9) in found
    assert (2, 1, 3) not in found and (2, 1, 9) in found
    assert {(3, 5, 6), (3, 5, 10), (1, 1, 4), (1, 2, 10)} <= set(found)
    assert window_of(image, placements, (3, 5, 6))[3] == (20, 60 - 64, True)
    assert window_of(image, placements, (3, 5, 10))[3] is None
    assert window_of(image, placements, (1, 1, 4))[3] == (20, 3 + 64, True)
    assert window_of(image, placements, (1, 2, 10))[0] is None
    directed(image, placements, name=f"window_edges_{image}", delays=(1, golden.REACH))


@pytest.mark.parametrize("image", [0, 1])
@pytest.mark.parametrize("strongest", [2, 3])
def test_shower_across_frame_edge(image, strongest):
    """A 3x3 shower whose hits lie 6 counts on either side of the edge
    between frames 2 and 3 gives one seed, in the frame of its strongest
    hit, whose window holds all nine hits from both frames."""
    placements = []
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            energy = 50 if (dr, dc) == (0, 0) else 10 + 3 * (dr + 1) + (dc + 1)
            if (dr, dc) == (0, 0):
                offset = strongest
            else:
                offset = 2 if (dr + dc) % 2 == 0 else 3
            raw = 60 if offset == 2 else 2
            placements.append((offset, 4 + dr, 6 + dc, energy, raw, raw + 1))
    found = seeds_of(image, placements, window=12)
    assert found == [(strongest, 4, 6)]
    slots = window_of(image, placements, found[0], window=12)
    assert all(slot is not None for slot in slots)
    assert sum(slot[0] for slot in slots) == sum(p[3] for p in placements)
    directed(image, placements, window=12, name=f"edge_shower_{image}_{strongest}", delays=(1, 6))


@pytest.mark.parametrize("image", [0, 1])
def test_ties_in_every_direction(image):
    placements = []
    # Equal energies around a center in frame 2: the first in (row, column)
    # order wins, so the north-west neighbor is the seed.
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            placements.append((2, 5 + dr, 5 + dc, 15, 30, 30))
    # Equal energies across an edge: the position order decides, whichever
    # frame the earlier position is in.
    placements += [(2, 1, 10, 15, 60, 60), (3, 1, 11, 15, 5, 5)]
    placements += [(2, 6, 12, 15, 5, 5), (1, 6, 11, 15, 60, 60)]
    placements += [(3, 2, 2, 15, 3, 3), (2, 3, 1, 15, 62, 62)]
    found = seeds_of(image, placements, window=20)
    assert (2, 4, 4) in found and (2, 5, 5) not in found
    assert (2, 1, 10) in found and (3, 1, 11) not in found
    assert (1, 6, 11) in found and (2, 6, 12) not in found
    assert (3, 2, 2) in found and (2, 3, 1) not in found
    directed(image, placements, window=20, name=f"ties_directed_{image}", delays=(golden.REACH,))


@pytest.mark.parametrize("image", [0, 1])
def test_close_pair_at_one_position(image):
    """A position with hits 9 counts apart across an edge: the frame-2 hit
    is the boundary hit, and the frame-3 hit is compared with no hit across
    that edge, so both are seeds, as in the model. At (6, 12) the frame-2 hit of
    the pair loses across the edge to the frame-3 hit at (6, 13), which
    loses to the frame-3 hit of the pair in its own frame."""
    placements = [(2, 1, 10, 15, 60, 60), (3, 1, 10, 15, 5, 5),
                  (2, 6, 12, 12, 62, 62), (3, 6, 12, 15, 2, 2), (3, 6, 13, 14, 0, 0)]
    found = seeds_of(image, placements, window=20)
    assert (2, 1, 10) in found and (3, 1, 10) in found
    assert (3, 6, 12) in found and (2, 6, 12) not in found and (3, 6, 13) not in found
    directed(image, placements, window=20, name=f"close_pair_{image}", delays=(2,))


@pytest.mark.parametrize("image", [0, 1])
def test_eligible_and_halo(image):
    """The core compares no threshold: only the seed-eligible bit, set by
    the map store, makes a hit a candidate."""
    columns = golden.shape(image)["columns"]
    rows = 4 * golden.shape(image)["band_rows"]
    thresholds = [7] * 8 if image == 0 else [0, 7, 8, 9, 10, 11, 12, 13]
    last = thresholds[rows - 1] if image == 1 else thresholds[0]
    placements = [
        (2, rows - 1, 3, last, 20, 20),             # eligible
        (2, rows - 1, 8, last - 1, 20, 20),         # not eligible
        # Halo ties: column -1 is before column 0, column C after C - 1.
        (2, 2, -1, 25, 20, 20), (2, 2, 0, 25, 20, 20),
        (2, 3, columns, 25, 20, 20), (2, 3, columns - 1, 25, 20, 20),
        # Top and bottom rows have no neighbors beyond the tile.
        (2, 0, 10, 30, 20, 20), (2, rows - 1, 11, 30, 20, 20),
    ]
    if image == 1:
        placements.append((2, 0, 3, 1, 20, 20))     # set 0 threshold 0 acts as 1
    found = seeds_of(image, placements, thresholds=thresholds)
    assert (2, rows - 1, 3) in found and (2, rows - 1, 8) not in found
    assert (2, 2, 0) not in found and (2, 3, columns - 1) in found
    assert (2, 0, 10) in found and (2, rows - 1, 11) in found
    directed(image, placements, thresholds=thresholds, name=f"eligible_halo_{image}", delays=(1,))


def test_ineligible_hit_is_no_seed():
    """A hit without its seed-eligible bit is never a seed, but still
    beats its neighbors."""
    frames = {BASE + n: {} for n in range(6)}
    frames[BASE + 2][(4, 4)] = golden.Hit(30, 20, 20, False, True)
    frames[BASE + 2][(4, 5)] = golden.Hit(10, 20, 20, True, True)
    frames[BASE + 3][(9, 9)] = golden.Hit(1, 20, 20, True, False)
    tile = golden.Tile(0, frames, 10)
    assert not tile.is_seed(BASE + 2, 4, 4) and not tile.is_seed(BASE + 2, 4, 5)
    assert tile.is_seed(BASE + 3, 9, 9)
    check(0, frames, BASE, 6, 10, "ineligible")


@pytest.mark.parametrize("image", [0, 1])
def test_frame_n_first(image):
    """Window positions with an in-window hit in frame N and another in
    frame N - 1 or N + 1 take the frame-N hit."""
    placements = [
        # Seed at t = 5 of frame 2, west position with frame 2 at t = 10
        # and frame 1 at t = 60, both within 16
        (2, 5, 5, 40, 5, 6), (2, 5, 4, 3, 10, 11), (1, 5, 4, 4, 60, 61),
        # Seed at t = 58 of frame 2, east position with frame 2 at t = 50
        # and frame 3 at t = 1
        (2, 2, 9, 40, 58, 57), (2, 2, 10, 3, 50, 49), (3, 2, 10, 4, 1, 0),
        # Only the frame 3 hit in the window
        (2, 6, 12, 40, 60, 62), (2, 6, 13, 3, 40, 44), (3, 6, 13, 4, 1, 3),
    ]
    assert window_of(image, placements, (2, 5, 5), window=16)[3] == (3, 11, False)
    assert window_of(image, placements, (2, 2, 9), window=16)[5] == (3, 49, False)
    assert window_of(image, placements, (2, 6, 12), window=16)[5] == (4, 67, False)
    directed(image, placements, window=16, name=f"frame_n_first_{image}", delays=(2, 5, 8, 11))


@pytest.mark.parametrize("image", [0, 1])
def test_touch_mask(image):
    """The touch mask follows the seed column only: links of the columns
    beside it inside the tile, and the halo and edge bits of an edge column."""
    columns = golden.shape(image)["columns"]
    rows = 4 * golden.shape(image)["band_rows"]
    tile = golden.Tile(image, {}, 10)
    assert tile.touch(0) == 0x503
    assert tile.touch(7) == 0x0C1 and tile.touch(8) == 0x083
    assert tile.touch(columns - 1) == 0xAC0
    placements = []
    for offset in (1, 2, 3, 4):
        placements += [(offset, 2, 0, 40, 30, 30), (offset, 2, columns - 1, 40, 30, 30),
                       (offset, 5, 7, 40, 30, 30), (offset, 5, 11, 40, 30, 30)]
    # Top and bottom rows, whose windows reach outside the tile rows
    placements += [(2, 0, 0, 40, 30, 30), (2, rows - 1, columns - 1, 40, 30, 30),
                   (2, 0, 8, 40, 30, 30), (2, rows - 1, 1, 40, 30, 30)]
    directed(image, placements, name=f"touch_{image}", delays=(1, 2, 3))

# ---------------------------------------------------------------------
# Breaks in the band stream
# ---------------------------------------------------------------------

@pytest.mark.parametrize("image", [0, 1])
def test_reset_in_mid_traffic(image):
    """A reset in the middle of a stream clears the pipeline; a new stream
    whose first band arrives in the cycle after the reset ends is treated
    like a fresh start."""
    rng = golden.new_rng(400 + image)
    first_a, first_b, count = 300, 9000, 6
    thresholds = [rng.randint(0, 20) for _ in range(8)]
    frames = golden.random_frames(image, first_a, count, 0.35, rng, thresholds)
    frames.update(golden.random_frames(image, first_b, count, 0.35, rng, thresholds))
    # The reset comes while the last bands of stream A are in the pipeline,
    # so stream A ends without its last frame's successor, and every
    # descriptor and request after the reset starts is cleared.
    items = golden.bands(first_a, count) + [golden.RESET] * 3 + golden.bands(first_b, count)
    _, figures = check_stream(image, frames, items, 20, f"reset_{image}")
    assert figures["cleared"] > 0


def rows_with_seeds(image, frames, items, window):
    tile = golden.Tile(image, frames, window)
    return {d.view.rows() for d in golden.deliveries(tile, items) if d.seeds}


def cut_by_center(image, frames, items):
    """Seeds with a row above or below in frame N - 1 or N + 1 whose own band
    is in the run while that frame's band at the seed's index is not."""
    tile = golden.Tile(image, frames, 16)
    count = 0
    for delivery in golden.deliveries(tile, items):
        if not delivery.seeds:
            continue
        view = delivery.view
        for step in (-1, 1):
            if view.members.get(4 * step) == (view.frame + step, view.k):
                continue
            for offset in (-1, 1):
                band = view.k + offset
                if 0 <= band < 4 and view.members.get(4 * step + offset) == (view.frame + step, band):
                    count += 1
    return count


@pytest.mark.parametrize("image", [0, 1])
def test_gaps_and_jumps(image):
    """Idle cycles and jumps between frames. The bands beyond a break are
    missing from the rows field and the windows, while the window memories
    may still hold older data at their addresses. Requests after a jump are
    skipped."""
    rng = golden.new_rng(500 + image)
    first = 0xFFFFF8
    thresholds = [rng.randint(0, 12) for _ in range(8)]
    frames = golden.random_frames(image, first, 16, 0.35, rng, thresholds)
    # The count passes 2^24 - 1 in the first frames. Frames then skip
    # ahead, step back, and one frame is sent twice.
    items = golden.bands(first, 5, gaps={(first + 3, 0)})
    items += golden.bands(first + 12, 2) + [golden.IDLE] * 2
    items += golden.bands(first + 8, 2) + golden.bands(first + 9, 3, gaps={(first + 11, 0)})
    rows = rows_with_seeds(image, frames, items, 16)
    assert 0b11100011 in rows and 0b00011111 in rows
    _, figures = check_stream(image, frames, items, 16, f"gaps_jumps_{image}")
    assert figures["skipped"] > 0


@pytest.mark.parametrize("image", [0, 1])
def test_breaks_inside_frames(image):
    """Idle cycles, a repeated band and jumps between bands of a frame. A
    row of frame N + 1 or N - 1 exists only if that frame's band at the
    seed's band index is in the run as well, so a break can leave a row of
    the other frame out although its own band is in the run."""
    rng = golden.new_rng(600 + image)
    first = 2000
    thresholds = [rng.randint(0, 12) for _ in range(8)]
    frames = golden.random_frames(image, first, 16, 0.35, rng, thresholds)
    b = golden.band
    items = golden.bands(first, 3, gaps={(first + 1, 2)})
    items += [b(first + 3, 0), b(first + 3, 1), b(first + 3, 1), b(first + 3, 2), b(first + 3, 3)]
    items += golden.bands(first + 4, 2)
    items += [b(first + 10, 2), b(first + 10, 3)] + golden.bands(first + 11, 2)
    items += [b(first + 6, 0), b(first + 6, 1), b(first + 7, 2), b(first + 7, 3)] + golden.bands(first + 8, 2)
    assert cut_by_center(image, frames, items) > 0
    _, figures = check_stream(image, frames, items, 16, f"breaks_inside_{image}")
    assert figures["skipped"] > 0
