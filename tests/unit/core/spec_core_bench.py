# =====================================================================
# spec_core_bench.py
# Core band stream, expected seeds and window answers
# =====================================================================

import pathlib
from dataclasses import dataclass, field

import spec_reference as ref
import spec_sim as sim

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "spec_tb_core.v"
WIDTH = 2124
RESET_CYCLES = 8
LEAD_CYCLES = 4
DESCRIPTOR_LAG = 4
SWEEP_LAG = 2
WINDOW_LATENCY = 3


@dataclass
class Stream:
    """Frames first to last delivered back to back after the reset, and
    two empty frames after them."""
    hits: ref.Map
    first: int
    last: int
    window: int
    cycle_of_band: dict = field(default_factory=dict)

    @property
    def tile(self):
        return self.hits.tile

    def vectors(self):
        words = []
        for _ in range(RESET_CYCLES):
            words.append(1 << (WIDTH - 1))
        for _ in range(LEAD_CYCLES):
            words.append(0)
        for frame in range(self.first, self.last + 3):
            for band in range(4):
                self.cycle_of_band[(frame, band)] = len(words)
                entries = 0
                for (row, column), entry in self.tile.band_places(band).items():
                    hit = self.hits.at(frame, row, column)
                    if hit is not None:
                        entries |= ref.entry_bits(hit) << (29 * entry)
                words.append(1 << (WIDTH - 2) | ref.band_codes(self.hits, frame) << 2114
                             | (frame & 0xFFFFFF) << 2090 | band << 2088 | entries)
        return words

    def expected(self):
        """{(frame, band): {port: descriptor}} and {(frame, position):
        (seed, answer)} for frames first to last."""
        descriptors = {}
        answers = {}
        for frame in range(self.first, self.last + 1):
            for band in range(4):
                descriptors[(frame, band)] = {}
            for seed in ref.seeds_of(self.hits, frame, self.window):
                band = self.tile.band(seed.row)
                rows = ref.rows_field(self.tile, band, before=frame > self.first, after=True)
                value = ref.descriptor(self.tile, seed, rows)
                ports = descriptors[(frame, band)]
                engine = self.tile.engine(seed.column)
                port = 2 * engine + (1 if 2 * engine in ports else 0)
                assert port // 2 == engine and port not in ports, "three seeds in one engine and band"
                ports[port] = value
                position = self.tile.position(seed.row, seed.column)
                answers[(frame, position)] = (seed, ref.pack_answer(seed, ref.window_hits(
                    self.hits, seed, self.window)))
        return descriptors, answers


class FixedStream:
    """A stream whose vectors were edited after they were built."""

    def __init__(self, stream, words):
        self.stream = stream
        self.words = words
        self.window = stream.window
        self.tile = stream.tile

    def vectors(self):
        return self.words


@dataclass
class Observed:
    control: dict = field(default_factory=dict)       # cycle -> (reset, valid, capture, sweep)
    descriptors: dict = field(default_factory=dict)   # cycle -> {port: value}
    requests: list = field(default_factory=list)      # (cycle, engine, seed, descriptor cycle)
    answers: dict = field(default_factory=dict)       # (cycle, engine) -> value
    missed: list = field(default_factory=list)
    unknown: list = field(default_factory=list)


def run(stream, name, rtl, delay=1):
    binary = sim.compile_bench(f"core_spec_{stream.tile.image}", BENCH, rtl, "core", {"IMAGE": stream.tile.image})
    vectors = sim.BUILD / f"{name}.vectors"
    words = stream.vectors()
    sim.write_vectors(vectors, words, WIDTH)
    lines = sim.run_bench(binary, name, {"vectors": vectors, "cycles": len(words), "window": stream.window,
                                         "delay": delay, "latency": WINDOW_LATENCY})
    observed = Observed()
    for line in lines:
        fields = line.split()
        kind = fields[0]
        if kind == "C" and len(fields) == 8:
            values = [sim.number(f) for f in fields[2:]]
            if None in values and int(fields[1]) > RESET_CYCLES:
                observed.unknown.append(line)
            observed.control[int(fields[1])] = (values[0], values[1], (values[2], values[3]),
                                                (values[4], values[5]))
        elif kind == "D" and len(fields) == 4:
            value = sim.number(fields[3])
            if int(fields[1]) <= RESET_CYCLES:
                continue
            if value is None:
                observed.unknown.append(line)
            observed.descriptors.setdefault(int(fields[1]), {})[int(fields[2])] = value
        elif kind == "R" and len(fields) == 5:
            observed.requests.append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4])))
        elif kind == "A" and len(fields) == 4:
            observed.answers[(int(fields[1]), int(fields[2]))] = sim.number(fields[3])
        elif kind == "M" and len(fields) == 3:
            observed.missed.append((int(fields[1]), int(fields[2])))
        else:
            raise AssertionError(f"unparsed line {line[:120]!r}")
    return observed


def describe_descriptor(value):
    if value is None:
        return "unknown bits"
    fields = ref.split_descriptor(value)
    return ("frame {frame} p {position} set {cut_set} touch {touch:03x} t {raw} rows {rows:08b}"
            .format(**fields))


def describe_answer(value):
    if value is None:
        return "unknown bits"
    places = value >> 300 & 0xFF
    parts = [f"map {places:08b}"]
    for slot, entry in enumerate(ref.unpack_answer(value)):
        if entry is not None:
            parts.append(f"{slot}:{entry[2]}@{entry[3]}{'p' if entry[1] else ''}")
    stray = [h for h in range(4) if places >> (2 * h) & 3 == 3
             and any(value >> (25 * (3 * h + c)) & ((1 << 25) - 1) for c in range(3))]
    if stray:
        parts.append(f"stray entries in bank rows {stray}")
    return " ".join(parts)


def compare(stream, observed, check_latency=False):
    """Descriptors by capture count, the sweep count, and every window
    answer. Returns (problems, seeds, answers compared)."""
    problems = list(observed.unknown[:5])
    descriptors, answers = stream.expected()

    by_capture = {}
    for cycle, (reset, _, capture, _) in observed.control.items():
        if reset == 0 and capture in descriptors:
            if capture in by_capture:
                problems.append(f"capture count {capture} in cycles {by_capture[capture]} and {cycle}")
            by_capture[capture] = cycle
    seeds = 0
    for key, want in sorted(descriptors.items()):
        seeds += len(want)
        cycle = by_capture.get(key)
        if cycle is None:
            problems.append(f"frame {key[0]} band {key[1]} never shown as the capture count")
            continue
        have = observed.descriptors.get(cycle, {})
        for engine in sorted({port // 2 for port in list(want) + list(have)}):
            wanted = [want.get(2 * engine + b) for b in (0, 1)]
            shown = [have.get(2 * engine + b) for b in (0, 1)]
            # The port of a lone seed is not stated, so either is taken
            if wanted[1] is None and wanted[0] is not None and shown[0] is None:
                shown = shown[::-1]
            if wanted != shown:
                problems.append(f"frame {key[0]} band {key[1]} engine {engine}: want "
                                + ", ".join(describe_descriptor(v) if v is not None else "none" for v in wanted)
                                + "; have "
                                + ", ".join(describe_descriptor(v) if v is not None else "none" for v in shown))
        if check_latency and key[1] == 0:
            wanted = stream.cycle_of_band[(key[0] + 1, 0)] + DESCRIPTOR_LAG
            if cycle != wanted:
                problems.append(f"descriptors of frame {key[0]} band 0 in cycle {cycle}, want {wanted}")
    shown = set(by_capture.values())
    for cycle, have in sorted(observed.descriptors.items()):
        if cycle not in shown and have:
            capture = observed.control.get(cycle, (None, None, None))[2]
            if capture is None or capture[0] in range(stream.first, stream.last + 1):
                problems.append(f"cycle {cycle}: descriptors {sorted(have)} at capture count {capture}")

    # Sweep count two cycles behind the capture count
    for cycle, (reset, _, _, sweep) in sorted(observed.control.items()):
        earlier = observed.control.get(cycle - SWEEP_LAG)
        if earlier is None or cycle < RESET_CYCLES + LEAD_CYCLES + SWEEP_LAG or earlier[0] != 0 or reset != 0:
            continue
        if sweep != earlier[2]:
            problems.append(f"cycle {cycle}: sweep {sweep}, capture two cycles before {earlier[2]}")
            break

    compared = 0
    for cycle, engine, seed_bits, source in observed.requests:
        position = seed_bits >> 14 & 0xFF
        capture = observed.control.get(source, (None, None, (None, None)))[2]
        if (capture[0], position) not in answers:
            continue
        seed, want = answers[(capture[0], position)]
        have = observed.answers.get((cycle, engine))
        compared += 1
        if have != want:
            problems.append(f"cycle {cycle} engine {engine} seed frame {seed.frame} ({seed.row}, {seed.column})"
                            f":\n  want {describe_answer(want)}\n  have {describe_answer(have)}")
    return problems, seeds, compared
