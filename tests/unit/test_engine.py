# =====================================================================
# test_engine.py
# Engine unit tests against the cluster arithmetic and drain rule
# =====================================================================

import collections
import hashlib
import os
import pathlib
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE / "engine"))

import engine_golden as golden  # noqa: E402

BUILD = pathlib.Path(os.environ.get("ENGINE_BUILD", ROOT / "build" / "core" / "engine_unit"))
TABLE = ROOT / "rtl" / "engine" / "recip_table.hex"
WRAP = (1 << 26) - 1
LATENCY = golden.ENGINE_LATENCY

# The capture count runs for a few cycles before the first seed, as it
# does after a reset, because a jump in the count empties the queues.
LEAD_IN = 8

Seed = collections.namedtuple("Seed", "count port window")
Request = collections.namedtuple("Request", "count word serial repeat")


def build(primitives=False):
    """With primitives, the engine is built as for synthesis, with its
    MULT18X18D instances on the testbench's model of that cell."""
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog or vvp is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    # ENGINE_RTL points the test at a copy of the design, for planted bugs
    rtl = pathlib.Path(os.environ.get("ENGINE_RTL", ROOT / "rtl" / "engine" / "engine.v"))
    key = hashlib.sha1(f"{rtl} {primitives}".encode()).hexdigest()[:8]
    binary = BUILD / f"engine_tb_{key}.vvp"
    sources = [rtl, HERE / "engine" / "engine_tb.v"]
    options = []
    if primitives:
        sources.append(ROOT / "sim" / "primitives" / "MULT18X18D.v")
        options.append("-DSYNTHESIS")
    if not binary.exists() or any(s.stat().st_mtime > binary.stat().st_mtime for s in sources):
        subprocess.run(["iverilog", "-g2005", "-o", str(binary), f'-Pengine_tb.RECIP_FILE="{TABLE}"']
                       + options + [str(s) for s in sources], check=True)
    return binary


# ---------------------------------------------------------------------
# Stimulus and log
# ---------------------------------------------------------------------

def stimulus_lines(arrivals, first, last, resets=()):
    lines = []
    for count in range(first, last):
        valid = descriptors = windows = 0
        for port, window in arrivals.get(count, []):
            valid |= 1 << port
            descriptors |= window.descriptor() << (61 * port)
            windows |= window.answer() << (308 * port)
        frame, band = (count >> 2) & 0xFFFFFF, count & 3
        lines.append(int(count in resets) << 766 | valid << 764 | frame << 740 | band << 738
                     | descriptors << 616 | windows)
    return lines


def seed_list(arrivals, first, last):
    """Seeds in the order in which the window server numbers them."""
    return [Seed(count, port, window) for count in sorted(arrivals) if first <= count < last
            for port, window in sorted(arrivals[count], key=lambda arrival: arrival[0])]


class Log:
    def __init__(self):
        self.requests = []
        self.clusters = {}
        self.drops = []


def run(name, arrivals, first, last, config, resets=(), idle_unknown=False, primitives=False, then=None):
    """then, a range of counts, is played after last, so that the capture
    count jumps."""
    binary = build(primitives)
    start = first - LEAD_IN
    stimulus = BUILD / f"{name}.hex"
    result = BUILD / f"{name}.out"
    lines = stimulus_lines(arrivals, start, last, resets)
    if then is not None:
        lines += stimulus_lines(arrivals, then.start, then.stop)
    stimulus.write_text("".join(f"{w:0192x}\n" for w in lines))
    if result.exists():
        result.unlink()
    options = ["+idle_unknown"] if idle_unknown else []
    subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+result={result}",
                    f"+cycles={len(lines)}"] + config.plusargs() + options,
                   check=True, capture_output=True, timeout=1200)
    if not result.exists():
        pytest.fail(f"no result file {result}")

    # Logged counts are 26 bits and wrap with the frame number
    def unwrap(frame, band):
        return start + ((int(frame, 16) * 4 + int(band, 16) - start) & WRAP)

    log = Log()
    ended = False
    for line in result.read_text().splitlines():
        fields = line.split()
        try:
            if fields[0] == "K" and len(fields) == 4:
                count = unwrap(fields[1], fields[2])
                if count in log.clusters:
                    pytest.fail(f"two clusters at count {count}")
                log.clusters[count] = int(fields[3], 16)
            elif fields[0] == "D" and len(fields) == 4:
                log.drops.append((unwrap(fields[1], fields[2]), int(fields[3], 16)))
            elif fields[0] == "R" and len(fields) == 6:
                log.requests.append(Request(unwrap(fields[1], fields[2]), int(fields[3], 16),
                                            int(fields[4]), int(fields[5])))
            elif fields[0] == "X":
                pytest.fail(f"unknown control output: {line}")
            elif fields[0] == "END" and len(fields) == 1:
                ended = True
            else:
                raise ValueError(line)
        except (ValueError, IndexError):
            pytest.fail(f"unknown or unparsed line {line!r}")
    if not ended:
        pytest.fail("result file has no END line")
    return log


def describe(record):
    mean = (record >> 15) & 0xFF
    mean -= 256 if mean >= 128 else 0
    return (f"frame {record >> 61} p {(record >> 53) & 0xFF} sum {(record >> 36) & 0x1FFFF} "
            f"pattern {(record >> 27) & 0x1FF:09b} count {(record >> 23) & 0xF} mean {mean} "
            f"flags {(record >> 12) & 7:03b} touch {record & 0xFFF:03x}")


# ---------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------

def plan(arrivals, first, last, resets=()):
    """Golden starts {count: window} and drops [(count, frame)]. A reset
    empties the queue and the pipeline, so the drain rule restarts after
    it, and clusters and drops due from the first reset cycle on are lost."""
    spans, begin = [], first
    for count in sorted(resets):
        if count > begin:
            spans.append((begin, count, True))
        begin = max(begin, count + 1)
    spans.append((begin, last - LATENCY - LEAD_IN, False))

    starts, drops = {}, []
    for begin, end, cut in spans:
        part = {count: seeds for count, seeds in arrivals.items() if begin <= count < end}
        part_starts, part_drops = golden.schedule(part, begin, end)
        starts.update(part_starts)
        for frame, number in sorted(part_drops.items()):
            for n in range(number):
                at = 4 * frame + golden.DROP_DELAY + n
                if not cut or at < end:
                    drops.append((at, frame & 0xFFFFFF))
    return starts, drops


def audit(seeds, log, config, resets=(), last=None):
    """The start and request rules on the logged requests, and every
    cluster and drop against the seeds that were requested."""
    problems = []
    arrived = collections.defaultdict(list)
    for serial, seed in enumerate(seeds):
        arrived[seed.count].append(serial)

    def name(serial):
        window = seeds[serial].window
        return f"seed {serial} (frame {window.frame}, p {window.position}, given at {seeds[serial].count})"

    # Requests
    started = {}
    for request in log.requests:
        count = request.count
        if not 0 <= request.serial < len(seeds):
            problems.append(f"count {count}: request {request.word:07x} names no seed given to the engine")
            continue
        if request.repeat:
            problems.append(f"count {count}: second request for {name(request.serial)}")
            continue
        seed = seeds[request.serial]
        if request.word != seed.window.request():
            problems.append(f"count {count}: request {request.word:07x} for {name(request.serial)} "
                            f"differs from its descriptor, {seed.window.request():07x}")
        if count <= seed.count:
            problems.append(f"count {count}: {name(request.serial)} starts before the cycle after its descriptor")
        if count > 4 * seed.window.frame + 8:
            problems.append(f"count {count}: {name(request.serial)} starts after its deadline")
        if any(seed.count < r <= count for r in resets):
            problems.append(f"count {count}: {name(request.serial)} starts after a reset emptied the queue")
        started[request.serial] = count

    # Queue order: no seed starts while an earlier seed in queue order waits
    for serial, count in sorted(started.items(), key=lambda item: item[1]):
        order = (seeds[serial].count, seeds[serial].window.position)
        for given in range(count - 9, count):
            for other in arrived.get(given, []):
                seed = seeds[other]
                if (seed.count, seed.window.position) >= order or count > 4 * seed.window.frame + 8:
                    continue
                if any(seed.count < r <= count for r in resets):
                    continue
                if started.get(other, count + 1) > count:
                    problems.append(f"count {count}: {name(serial)} starts ahead of queued {name(other)}")

    # Clusters, LATENCY cycles after their request unless a reset comes first
    due = {count + LATENCY: serial for serial, count in started.items()
           if not any(count <= r < count + LATENCY for r in resets)}
    for count in sorted(set(due) | set(log.clusters)):
        if count not in due:
            problems.append(f"count {count}: cluster with no request {LATENCY} cycles before, "
                            + describe(log.clusters[count]))
        elif count not in log.clusters:
            problems.append(f"count {count}: no cluster {LATENCY} cycles after the request for {name(due[count])}")
        else:
            want = seeds[due[count]].window.cluster(config)
            if log.clusters[count] != want:
                problems.append(f"count {count}: cluster of {name(due[count])}: want {describe(want)}, "
                                f"have {describe(log.clusters[count])}")

    # Drops, one for every seed that was neither started nor lost to a
    # reset. The at most four drops of a frame are reported one per cycle.
    owed = collections.Counter()
    for serial, seed in enumerate(seeds):
        frame = seed.window.frame
        reported_by = 4 * frame + golden.DROP_DELAY + 4
        if serial in started or any(seed.count < r <= reported_by for r in resets):
            continue
        if last is None or reported_by < last:
            owed[frame & 0xFFFFFF] += 1
    have = collections.Counter(frame for _, frame in log.drops)
    if owed != have:
        problems.append(f"drops by frame: want {sorted(owed.items())[:8]}, have {sorted(have.items())[:8]}")
    return problems


def compare(seeds, log, starts, drops):
    """Exact start and drop cycles against the golden drain."""
    problems = []
    requested = {request.count: request.serial for request in log.requests}
    serial_of = {id(seed.window): serial for serial, seed in enumerate(seeds)}
    for count in sorted(set(requested) | set(starts)):
        want = serial_of.get(id(starts[count])) if count in starts else None
        have = requested.get(count)
        if want != have:
            problems.append(f"count {count}: want start of seed {'none' if want is None else want}, "
                            f"have request for seed {'none' if have is None else have}")
    if drops != log.drops:
        problems.append(f"drops: want {drops[:12]}, have {log.drops[:12]}")
    return problems


def findings(name, arrivals, first, last, config, resets=(), idle_unknown=False, primitives=False):
    starts, drops = plan(arrivals, first, last, resets)
    log = run(name, arrivals, first, last, config, resets, idle_unknown, primitives)
    seeds = seed_list(arrivals, first - LEAD_IN, last)
    return starts, drops, audit(seeds, log, config, resets, last) + compare(seeds, log, starts, drops)


def check(name, arrivals, first, last, config, resets=(), idle_unknown=False, primitives=False):
    starts, drops, problems = findings(name, arrivals, first, last, config, resets, idle_unknown, primitives)
    assert not problems, f"{len(problems)} mismatches:\n" + "\n".join(problems[:20])
    return starts, drops


# ---------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------

def test_table_file_is_current():
    subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_recip.py"), "--check"], check=True)
    values = [int(line, 16) for line in TABLE.read_text().splitlines() if not line.startswith("//")]
    assert values == [golden.reciprocal(m) for m in range(512, 1024)]


def test_normalized_quotient_matches_specification():
    """Every sum the engine can form, at the numerator extremes and around
    zero, through the shifted form the RTL uses."""
    mismatches = []
    for total in range(1, 9 * 8191 + 1):
        for numerator in (-192 * total, 191 * total, -1, 0, 1, 64 * total - 1, 32 * total + 7):
            if golden.mean_time(total, numerator) != golden.mean_time_normalized(total, numerator):
                mismatches.append((total, numerator))
    assert not mismatches, mismatches[:10]


def solve_window(rng, frame, position, total, numerator):
    """A window with the given sum and a numerator as close to the target as
    the slots allow: heavy slots carry the sum, and a slot of 191 and one of
    1 take up the remainder where there is room for them."""
    slots = [None] * 9
    small = [(191, None), (1, None)] if total <= 7 * 8191 + 192 else []
    heavy_total = total - sum(e for e, _ in small)
    heavy = []
    while heavy_total > 0:
        heavy.append(min(8191, heavy_total))
        heavy_total -= heavy[-1]
    relatives = [max(-192, min(191, numerator // total))] * len(heavy)
    rest = numerator - sum(e * r for e, r in zip(heavy, relatives))
    for n, energy in enumerate(heavy):
        step = max(-1, min(1, rest // energy)) if rest >= 0 else -1 if -rest >= energy else 0
        relatives[n] = max(-192, min(191, relatives[n] + step))
        rest = numerator - sum(e * r for e, r in zip(heavy, relatives))
    members = list(zip(heavy, relatives))
    if small:
        middle = max(-192, min(191, round(rest / 191)))
        fine = max(-192, min(191, rest - 191 * middle))
        members += [(191, middle), (1, fine)]
    order = [4] + [j for j in range(9) if j != 4]
    rng.shuffle(order[1:])
    for j, member in zip(order, members):
        slots[j] = member + (rng.random() < 0.5,)
    cut_set, touch = rng.randint(0, 7), rng.randint(0, 0xFFF)
    return golden.Window(frame, position, cut_set, touch, slots, rng.randint(0, 63), rng.randint(0, 0xFF),
                         rng.choice(golden.IMAGES))


def rounding_numerators(total):
    """Numerators just below, at and above a rounding boundary of the
    quotient, plus the extremes."""
    k = total.bit_length() - 1
    m = total >> (k - 9) if k >= 9 else total << (9 - k)
    recip = golden.reciprocal(m)
    result = [-192 * total, 191 * total]
    for quotient in (-37, 5, 100):
        boundary = ((2 * quotient + 1) << (16 + k)) // recip
        result += [boundary - 1, boundary, boundary + 1]
    return [n for n in result if -192 * total <= n <= 191 * total]


@pytest.mark.parametrize("cells", [False, True], ids=["behavioural", "cells"])
def test_rtl_quotient_over_whole_table(cells):
    rng = golden.new_rng(7)
    arrivals = {}
    first = 4 * 500
    count = first
    for m in range(512, 1024):
        for numerator in rounding_numerators(m):
            position = 64 * (count & 3) + rng.randint(0, 63)
            arrivals[count] = [(count & 1, solve_window(rng, count >> 2, position, m, numerator))]
            count += 1
    for total in (73719, 65536, 65535, 4096, 1023, 193, 512):
        for numerator in rounding_numerators(total):
            arrivals[count] = [(0, solve_window(rng, count >> 2, 64 * (count & 3) + 17, total, numerator))]
            count += 1
    config = golden.Config(late_threshold=-3)
    starts, drops = check(f"table_{int(cells)}", arrivals, first, count + 40, config, primitives=cells)
    assert len(starts) == count - first and not drops


# ---------------------------------------------------------------------
# Queue and flags
# ---------------------------------------------------------------------

def band_seeds(rng, count, number):
    """Up to two seeds of one band, positions of two different blocks, in
    either port order."""
    k = count & 3
    positions = sorted(rng.sample(range(64), number))
    ports = [0, 1] if number == 2 else [rng.randint(0, 1)]
    return [(ports[n], golden.random_window(rng, count >> 2, 64 * k + positions[n])) for n in range(number)]


@pytest.mark.parametrize("idle", ["zero", "unknown"])
def test_random_traffic(idle):
    """Between answers the window slots are zero, or unknown in the
    four-state run, which no cluster may depend on. The zero case runs
    once more on the multiplier cells as synthesized."""
    rng = golden.new_rng(11)
    first, last = 4 * 0xFFFFF0, 4 * 0xFFFFF0 + 1200
    arrivals = {}
    for count in range(first, last - 60):
        number = rng.choice([0, 0, 1, 1, 2])
        if number:
            arrivals[count] = band_seeds(rng, count, number)
    config = golden.Config(late_threshold=-5,
                           energy_cut=[rng.randint(0, 30000) for _ in range(8)],
                           narrow_count=[rng.randint(0, 9) for _ in range(8)],
                           narrow_fraction=[rng.randint(0, 127) for _ in range(8)])
    starts, drops = check(f"random_{idle}", arrivals, first, last, config, idle_unknown=idle == "unknown")
    assert len(starts) > 400 and drops
    if idle == "zero":
        starts, drops = check("random_cells", arrivals, first, last, config, primitives=True)
        assert len(starts) > 400 and drops


def test_lone_worst_frame_drains():
    rng = golden.new_rng(12)
    first = 4 * 40
    arrivals = {first + k: band_seeds(rng, first + k, 2) for k in range(4)}
    starts, drops = check("lone", arrivals, first, first + 60, golden.Config())
    assert len(starts) == 8 and not drops


def test_back_to_back_worst_frames():
    rng = golden.new_rng(13)
    first = 4 * 80
    arrivals = {count: band_seeds(rng, count, 2) for count in range(first, first + 40)}
    starts, drops = check("worst", arrivals, first, first + 80, golden.Config())
    assert len(drops) == 36 and len(starts) == 44


# Touch masks, raw times and rows fields that set every bit of their
# field somewhere
TOUCH_MASKS = [0x000, 0xFFF, 0x801, 0x402, 0x2C0, 0x107, 0xA5A, 0x5A5]
RAW_TIMES = [0, 63, 1, 62, 21, 42, 32, 31]
ROWS = [0x00, 0xFF, 0x81, 0x42, 0x24, 0x18, 0xA5, 0x5A]


def flag_window(frame, position, cut_set, slots):
    return golden.Window(frame, position, cut_set, TOUCH_MASKS[cut_set], golden.mapped(slots, 30), RAW_TIMES[cut_set],
                         ROWS[(cut_set + frame) & 7], golden.IMAGES[frame & 1])


def test_flag_boundaries():
    config = golden.Config(late_threshold=16,
                           energy_cut=[500, 0, 1, 73719, 100, 200, 300, 400],
                           narrow_count=[3, 0, 9, 1, 2, 3, 4, 5],
                           narrow_fraction=[40, 0, 127, 64, 1, 2, 3, 4])
    windows = [
        # pattern exactly at the threshold and one below
        [None, (30, 0), None, (29, 0), (500, 10), None, None, None, None],
        # energy cut met exactly: 500
        [None, None, None, None, (470, 0), (30, 0), None, None, None],
        # narrow fraction equality: 64 * 40 = 2560 = 40 * 64
        [None, None, None, None, (40, 0), (24, 0), None, None, None],
        # mean exactly at the late threshold, then one below
        [None, None, None, None, (100, 16), None, None, None, None],
        [None, None, None, None, (100, 15), None, None, None, None],
        # clamps
        [(8191, 191), None, None, None, (8191, 191), None, None, None, (8191, 191)],
        [(8191, -192), None, None, None, (8191, -192), None, None, None, (8191, -192)],
        [None, None, None, None, (1, 127), None, None, None, None],
        [None, None, None, None, (1, -128), None, None, None, None],
        [None, None, None, None, (3, 128), None, None, None, None],
        [None, None, None, None, (3, -129), None, None, None, None],
        # rounding half up on negative times
        [None, None, None, None, (1, -3), (1, -2), None, None, None],
        [None, None, None, None, (1, 3), (1, 2), None, None, None],
        # full window
        [(8191, 10)] * 9,
    ]
    first = 4 * 9000
    arrivals = {}
    count = first
    for n, slots in enumerate(windows):
        for cut_set in range(8):
            arrivals[count] = [(n & 1, flag_window(count >> 2, (7 * n + cut_set) & 0xFF, cut_set, slots))]
            count += 1
    starts, drops = check("flags", arrivals, first, count + 40, config)
    assert len(starts) == len(windows) * 8 and not drops
    zero = golden.Config(late_threshold=-128)
    starts, drops = check("flags_zero", arrivals, first, count + 40, zero)
    assert len(starts) == len(windows) * 8


def test_reset_in_mid_traffic():
    """Seeds queued or in the pipeline at a reset are lost without a record;
    a seed arriving in the first cycle after the reset is taken."""
    rng = golden.new_rng(14)
    first, reset_at, last = 4 * 700, 4 * 700 + 41, 4 * 700 + 120
    resets = set(range(reset_at, reset_at + 3))
    arrivals = {}
    for count in range(first, last - 40):
        if count in resets:
            continue
        if count % 3 != 1 or count == reset_at + 3:
            arrivals[count] = band_seeds(rng, count, 1)
    starts, drops = check("reset", arrivals, first, last, golden.Config(), resets)
    assert not drops and reset_at + 4 in starts
    assert [count for count in starts if count < reset_at < count + LATENCY]


def test_count_jump_empties_queue():
    """Seeds queued at a jump of the capture count may start in the jump
    cycle and never after it, and their later drops are not reported.
    Seeds given in the jump cycle and the next are lost, and from the
    cycle after that the queue serves the new count as after a reset.
    Clusters in the pipeline at the jump keep every field but the frame,
    which is counted from the new count."""
    rng = golden.new_rng(18)
    first, end = 4 * 1200, 4 * 1240
    jump = 4 * 5003 + 1
    last = jump + 160
    old, new = {}, {}
    for count in range(first, end):
        number = 2 if count >= end - 8 else rng.choice([0, 1, 2])
        if number:
            old[count] = band_seeds(rng, count, number)
    for count in range(jump, last - 40):
        number = 2 if count < jump + 2 else rng.choice([0, 1, 2])
        if number:
            new[count] = band_seeds(rng, count, number)
    config = golden.Config()
    log = run("jump", {**old, **new}, first, end, config, then=range(jump, last))

    start = first - LEAD_IN

    def cycle(count):
        return count - start if count < end else end - start + count - jump

    # The old count runs on for one cycle at the jump, then the queue empties
    old_starts, old_drops = golden.schedule(old, first, end + 1)
    new_starts, new_drops = golden.schedule({c: s for c, s in new.items() if c >= jump + 2}, jump + 2,
                                            last - LATENCY - LEAD_IN)
    want = {cycle(count) if count < end else cycle(jump): window for count, window in old_starts.items()}
    want.update({cycle(count): window for count, window in new_starts.items()})
    seeds = seed_list({**old, **new}, start, last)
    have = {cycle(request.count): seeds[request.serial].window for request in log.requests}
    problems = []
    for at in sorted(set(want) | set(have)):
        if want.get(at) is not have.get(at):
            problems.append(f"cycle {at}: want start of {want.get(at) and want[at].position}, "
                            f"have {have.get(at) and have[at].position}")

    # Clusters, the frame masked where the jump lies between start and record
    for at, window in want.items():
        record = log.clusters.get(jump + at + LATENCY - (end - start) if at + LATENCY >= end - start
                                  else start + at + LATENCY)
        expected = window.cluster(config)
        mask = (1 << 61) - 1 if at < cycle(jump) + 1 and at + LATENCY > cycle(jump) else (1 << 85) - 1
        if record is None or (record ^ expected) & mask:
            problems.append(f"cycle {at}: cluster {record and describe(record)}, want {describe(expected)}")
    if len(log.clusters) != len(want):
        problems.append(f"{len(log.clusters)} clusters for {len(want)} starts")

    # Drops of the old count only up to the cycle after the jump
    drops = [(4 * frame + golden.DROP_DELAY + n - start, frame) for frame, number in sorted(old_drops.items())
             for n in range(number)]
    drops = [drop for drop in drops if drop[0] <= cycle(jump) + 1]
    drops += [(cycle(4 * frame + golden.DROP_DELAY + n), frame) for frame, number in sorted(new_drops.items())
              for n in range(number)]
    have_drops = [(cycle(count), frame) for count, frame in log.drops]
    if have_drops != drops:
        problems.append(f"drops: want {drops}, have {have_drops}")
    assert not problems, "\n".join(problems[:20])
    assert old_starts.get(end) is not None and any(c < cycle(jump) for c in want) and new_starts


# ---------------------------------------------------------------------
# Window rows and the row map
# ---------------------------------------------------------------------

def test_answer_follows_tower_numbering():
    """Tile rows against the numbering of both images, and every window
    row in bank row (row + dr) mod 4 with map value dr + 1."""
    rng = golden.new_rng(16)
    for image, (rows_per_band, columns) in golden.TILES.items():
        for position in range(256):
            row = golden.tile_row(position, image)
            assert row == position // columns and row // rows_per_band == position >> 6

            window = golden.random_window(rng, 5, position)
            window.image = image
            answer = window.answer()
            row_map = [(answer >> (300 + 2 * h)) & 3 for h in range(4)]
            assert row_map[(row + 2) % 4] == 3
            for dr in (-1, 0, 1):
                bank_row = (row + dr) % 4
                assert row_map[bank_row] == dr + 1
                for column in range(3):
                    entry = (answer >> (25 * (3 * bank_row + column))) & 0x1FFFFFF
                    slot = window.slots[3 * (dr + 1) + column]
                    want = 0 if slot is None else 1 << 24 | slot[2] << 23 | slot[0] << 10 | (slot[1] & 0x3FF)
                    assert entry == want, (image, position, dr, column)
            assert (answer >> (75 * ((row + 2) % 4))) & ((1 << 75) - 1) == 0


# Window rows other than the seed's slot that hold hits, every subset
HELD_ROWS = [(), (-1,), (0,), (1,), (-1, 0), (-1, 1), (0, 1), (-1, 0, 1)]

ROWS_CONFIG = golden.Config(late_threshold=0,
                            energy_cut=[1000, 2000, 4000, 8000, 12000, 3000, 6000, 500],
                            narrow_count=[2, 3, 4, 5, 6, 3, 4, 9],
                            narrow_fraction=[20, 30, 40, 50, 10, 25, 35, 45])


def rows_window(rng, frame, position, image, held):
    """Hits only in the held window rows, half of them under the pattern
    threshold, so that a row read from the wrong bank row changes the
    pattern, the count or the seed energy."""
    slots = [None] * 9
    for dr in held:
        columns = [c for c in range(3) if rng.random() < 0.6] or [rng.choice([0, 2])]
        for column in columns:
            energy = rng.randint(1, 299) if rng.random() < 0.5 else rng.randint(300, 3000)
            slots[3 * (dr + 1) + column] = (energy, rng.randint(-192, 191), energy >= 300)
    slots[4] = (rng.randint(300, 8191), rng.randint(-192, 191), True)
    return golden.Window(frame, position, rng.randint(0, 7), rng.randint(0, 0xFFF), slots,
                         rng.randint(0, 63), rng.randint(0, 0xFF), image)


def rows_arrivals(rng, first):
    """Seeds on every tile row of both images, so that the seed's bank row
    takes all four values, one per cycle in its own band. Rows beyond the
    tile edge hold no hits."""
    pending = [[] for _ in range(4)]
    for image, (rows_per_band, columns) in golden.TILES.items():
        last_row = 256 // columns - 1
        for row in range(last_row + 1):
            for held in HELD_ROWS:
                if (row == 0 and -1 in held) or (row == last_row and 1 in held):
                    continue
                for _ in range(2):
                    pending[row // rows_per_band].append((columns * row + rng.randrange(columns), image, held))
    arrivals = {}
    count = first
    while any(pending):
        if pending[count & 3]:
            position, image, held = pending[count & 3].pop(0)
            arrivals[count] = [((count >> 2) & 1, rows_window(rng, count >> 2, position, image, held))]
        count += 1
    return arrivals, count


def test_window_rows_in_every_bank_row():
    arrivals, end = rows_arrivals(golden.new_rng(17), 4 * 3000)
    windows = [window for seeds in arrivals.values() for _, window in seeds]
    residues = {(w.image, golden.tile_row(w.position, w.image) % 4) for w in windows}
    assert len(residues) == 8
    starts, drops = check("rows", arrivals, 4 * 3000, end + 40, ROWS_CONFIG)
    assert len(starts) == len(windows) and not drops


# ---------------------------------------------------------------------
# Bench checks
# ---------------------------------------------------------------------

class SwappedRows(golden.Window):
    """A wrong answer, with the map values of bank rows row + a and row + b
    (mod 4) exchanged."""

    def __init__(self, window, pair):
        super().__init__(window.frame, window.position, window.cut_set, window.touch, window.slots,
                         window.raw_time, window.rows, window.image)
        self.pair = pair

    def answer(self):
        word = super().answer()
        row = golden.tile_row(self.position, self.image)
        first, second = (300 + 2 * ((row + offset) % 4) for offset in self.pair)
        values = (word >> first) & 3, (word >> second) & 3
        word &= ~(3 << first | 3 << second)
        return word | values[1] << first | values[0] << second


# The engine takes the window rows from the unused bank row alone, because
# the rows of a window are consecutive. A map whose rows above and below
# are exchanged therefore gives the clusters of the true map.
SWAP_ABOVE_BELOW = ("the engine reads only the unused bank row of the row map, so an answer with the rows "
                    "above and below exchanged gives the same clusters")


@pytest.mark.parametrize("pair", [pytest.param((-1, 1), marks=pytest.mark.xfail(strict=True, reason=SWAP_ABOVE_BELOW)),
                                  (0, 2)])
def test_checks_catch_swapped_row_map(pair):
    """The rows case fails when the answer swaps the map of the rows above
    and below the seed, or of the seed row and the unused bank row."""
    arrivals, end = rows_arrivals(golden.new_rng(17), 4 * 3000)
    wrong = {count: [(port, SwappedRows(window, pair)) for port, window in seeds]
             for count, seeds in arrivals.items()}
    _, _, problems = findings(f"rows_swapped_{pair[0] + 1}{pair[1] + 1}", wrong, 4 * 3000, end + 40, ROWS_CONFIG)
    assert problems and all("cluster of seed" in problem for problem in problems), problems[:5]

def test_checks_catch_bad_logs():
    """Every rule of the audit, and the golden comparison, fails on a log
    that breaks it."""
    rng = golden.new_rng(15)
    first = 4 * 100
    arrivals = {first: [(1, golden.random_window(rng, 100, 9)), (0, golden.random_window(rng, 100, 5))],
                first + 1: [(0, golden.random_window(rng, 100, 70))]}
    seeds = seed_list(arrivals, first, first + 60)
    config = golden.Config()
    starts, drops = plan(arrivals, first, first + 60)
    assert sorted(starts) == [first + 1, first + 2, first + 3] and not drops

    def log_of(requests, clusters=None, dropped=()):
        log = Log()
        log.requests = [Request(count, seeds[serial].window.request() if word is None else word, serial, repeat)
                        for count, serial, word, repeat in requests]
        if clusters is None:
            clusters = {count + LATENCY: serial for count, serial, _, _ in requests}
        log.clusters = {count: seeds[serial].window.cluster(config) for count, serial in clusters.items()}
        log.drops = list(dropped)
        return log

    def problems(log, resets=()):
        return audit(seeds, log, config, resets, first + 60) + compare(seeds, log, starts, drops)

    good = [(first + 1, 0, None, 0), (first + 2, 1, None, 0), (first + 3, 2, None, 0)]
    assert problems(log_of(good)) == []

    word = seeds[2].window.request()
    cases = [
        ("names no seed", [good[0], good[1], (first + 3, -1, word, 0)]),
        ("second request", good + [(first + 4, 2, None, 1)]),
        ("differs from its descriptor", [good[0], good[1], (first + 3, 2, word ^ 0x100, 0)]),
        ("differs from its descriptor", [good[0], good[1], (first + 3, 2, word ^ 0x1, 0)]),
        ("before the cycle after", [(first, 0, None, 0), good[1], good[2]]),
        ("starts ahead of queued", [(first + 1, 1, None, 0), (first + 2, 0, None, 0), good[2]]),
        ("after its deadline", [good[0], good[1], (4 * 100 + 9, 2, None, 0)]),
        ("want start of seed", [good[0], good[1], (first + 4, 2, None, 0)]),
    ]
    for message, requests in cases:
        found = problems(log_of(requests))
        assert any(message in problem for problem in found), (message, found)

    late = {count + LATENCY + 1: serial for count, serial, _, _ in good}
    assert any("no cluster" in problem for problem in problems(log_of(good, late)))
    assert any("with no request" in problem for problem in problems(log_of(good, late)))
    swapped = {first + 1 + LATENCY: 1, first + 2 + LATENCY: 0, first + 3 + LATENCY: 2}
    assert any("cluster of seed" in problem for problem in problems(log_of(good, swapped)))
    assert any("drops by frame" in problem for problem in problems(log_of(good[:2])))
    assert any("drops by frame" in problem for problem in problems(log_of(good, dropped=[(410, 100)])))
    assert any("drops: want" in problem for problem in problems(log_of(good, dropped=[(410, 100)])))
    after_reset = problems(log_of(good), resets={first + 2})
    assert any("after a reset emptied the queue" in problem for problem in after_reset)
