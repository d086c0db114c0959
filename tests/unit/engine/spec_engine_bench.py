# =====================================================================
# spec_engine_bench.py
# Engine seed stream, window table and expected clusters
# =====================================================================

import pathlib
import sys
from dataclasses import dataclass, field

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "core"))

import spec_reference as ref  # noqa: E402
import spec_sim as sim  # noqa: E402

BENCH = HERE / "spec_tb_engine.v"
WIDTH = 151
RESET_CYCLES = 8
ENGINE_LATENCY = 14
WINDOW_LATENCY = 3


@dataclass
class Seed:
    frame: int
    band: int
    port: int
    row: int
    column: int
    raw: int
    slots: list
    descriptor: int = 0
    answer: int = 0


class EngineBench:
    def __init__(self, tile, group, first_frame, cycles, cuts):
        self.tile = tile
        self.group = group
        self.first_count = 4 * first_frame
        self.jump = None
        self.reset_span = None
        self.cycles = cycles
        self.cuts = cuts
        self.seeds = []

    def count_of(self, cycle):
        if self.jump is not None and cycle >= self.jump[0]:
            return self.jump[1] + cycle - self.jump[0]
        return self.first_count + cycle

    def cycle_of(self, frame, band):
        count = 4 * frame + band
        if self.jump is not None and self.jump[1] <= count < self.jump[1] + self.cycles:
            return self.jump[0] + count - self.jump[1]
        return count - self.first_count

    def start_cycle(self, seed, count):
        """Cycle of a start count in the seed's own run of the count."""
        if self.jump is not None and self.cycle_of(seed.frame, seed.band) >= self.jump[0]:
            return self.jump[0] + count - self.jump[1]
        return count - self.first_count

    def set_jump(self, cycle, count):
        """From `cycle` on the capture count runs on from `count`."""
        self.jump = (cycle, count)

    def positions(self, band):
        columns = range(self.tile.engine_columns * self.group, self.tile.engine_columns * (self.group + 1))
        rows = range(self.tile.band_rows * band, self.tile.band_rows * (band + 1))
        return [(row, column) for row in rows for column in columns]

    def add(self, frame, band, row, column, raw, slots, port=0):
        assert (row, column) in self.positions(band)
        assert slots[4] is not None and slots[4][2] > 0
        for dr in (-1, 1):
            if not self.tile.in_rows(row + dr):
                assert all(slots[3 * (dr + 1) + c] is None for c in range(3))
        seed = Seed(frame, band, port, row, column, raw, slots)
        hit = ref.Hit(frame, row, column, slots[4][2], raw)
        rows = ref.rows_field(self.tile, band)
        seed.descriptor = ref.descriptor(self.tile, hit, rows)
        seed.answer = ref.pack_slots(row, slots)
        key = self.key(seed)
        assert all(self.key(other) != key for other in self.seeds), "window table collision"
        self.seeds.append(seed)
        return seed

    def set_reset(self, first, last):
        """reset is asserted from cycle `first` to `last`."""
        self.reset_span = (first, last)

    def boundary(self):
        """First cycle of the second run of the queue, or None."""
        if self.jump is not None:
            return self.jump[0]
        if self.reset_span is not None:
            return self.reset_span[1] + 1
        return None

    def before_boundary(self, seed):
        boundary = self.boundary()
        return boundary is not None and self.cycle_of(seed.frame, seed.band) < boundary

    def runs(self):
        before = [s for s in self.seeds if self.before_boundary(s)]
        return [before, [s for s in self.seeds if s not in before]]

    @staticmethod
    def key(seed):
        return (seed.frame % 8, ref.split_descriptor(seed.descriptor)["position"])

    # files ------------------------------------------------------------

    def vectors(self):
        by_cycle = {}
        for seed in self.seeds:
            by_cycle.setdefault(self.cycle_of(seed.frame, seed.band), []).append(seed)
        words = []
        last = max((self.cycle_of(seed.frame, seed.band) for seed in self.seeds), default=0)
        self.cycles = max(self.cycles, last + 48)
        for cycle in range(self.cycles):
            valid = 0
            descriptors = 0
            for seed in by_cycle.get(cycle, []):
                assert not valid >> seed.port & 1
                valid |= 1 << seed.port
                descriptors |= seed.descriptor << (61 * seed.port)
            count = self.count_of(cycle)
            reset = cycle < RESET_CYCLES or (self.reset_span is not None
                                             and self.reset_span[0] <= cycle <= self.reset_span[1])
            assert not (reset and valid), "a seed offered in reset"
            word = int(reset) << 150 | valid << 148 | descriptors << 26 \
                | (count // 4 & 0xFFFFFF) << 2 | count % 4
            words.append(word)
        return words

    def windows(self):
        table = [0] * 2048
        for seed in self.seeds:
            frame_bits, position = self.key(seed)
            table[frame_bits << 8 | position] = seed.answer
        return table

    # reference --------------------------------------------------------

    def expected(self):
        """Start count or None (dropped) and cluster word of every seed."""
        starts = {}
        for run in self.runs():
            arrivals = sorted(((4 * s.frame + s.band, s.port), s) for s in run)
            starts.update(ref.drain([(order[0], seed.frame, id(seed)) for order, seed in arrivals]))

        # A jump of the count empties the queue, so no seed captured before
        # it starts after the jump cycle. The documents do not say whether
        # the queue is emptied in the jump cycle itself, which this takes as
        # the last cycle of the old count.
        # A reset clears the queue, so no seed captured before it starts in
        # or after it.
        last = None if self.jump is None else self.jump[0] + 1
        if self.reset_span is not None:
            last = self.reset_span[0]
        for seed in self.seeds:
            start = starts[id(seed)]
            if last is not None and self.before_boundary(seed) and start is not None \
                    and start - self.first_count >= last:
                starts[id(seed)] = None
        clusters = {}
        for seed in self.seeds:
            fields = ref.split_descriptor(seed.descriptor)
            values = ref.cluster_of(seed.slots, seed.slots[4][2], fields["cut_set"], self.cuts)
            clusters[id(seed)] = ref.cluster_word(fields, *values)
        return starts, clusters


@dataclass
class Observed:
    requests: dict = field(default_factory=dict)   # cycle -> window_seed
    clusters: dict = field(default_factory=dict)   # cycle -> value
    drops: list = field(default_factory=list)      # (cycle, frame)
    unknown: list = field(default_factory=list)


def run(bench, name, rtl, idle_unknown=1):
    recip = rtl / "engine" / "recip_table.hex"
    binary = sim.compile_bench("engine_spec", BENCH, rtl, "engine",
                               {"WINDOW_LATENCY": WINDOW_LATENCY, "RECIP_FILE": f'"{recip}"'})
    vectors = sim.BUILD / f"{name}.vectors"
    windows = sim.BUILD / f"{name}.windows"
    words = bench.vectors()
    sim.write_vectors(vectors, words, WIDTH)
    sim.write_vectors(windows, bench.windows(), 308)
    cuts = bench.cuts
    packed = {
        "late": cuts.late_threshold & 0x1FF,
        "energy": sum(v << (17 * s) for s, v in enumerate(cuts.energy_cut)),
        "count": sum(v << (4 * s) for s, v in enumerate(cuts.narrow_count)),
        "fraction": sum(v << (7 * s) for s, v in enumerate(cuts.narrow_fraction)),
    }
    plusargs = {"vectors": vectors, "windows": windows, "cycles": len(words), "idle_unknown": idle_unknown}
    plusargs.update({key: f"{value:x}" for key, value in packed.items()})
    lines = sim.run_bench(binary, name, plusargs)
    observed = Observed()
    for line in lines:
        fields = line.split()
        values = [sim.number(f) for f in fields[2:]]
        cycle = int(fields[1])
        if None in values or values[0] != 1:
            if cycle > RESET_CYCLES:
                observed.unknown.append(line)
            continue
        if fields[0] == "Q" and len(fields) == 4:
            observed.requests[cycle] = values[1]
        elif fields[0] == "K" and len(fields) == 4:
            observed.clusters[cycle] = values[1]
        elif fields[0] == "P" and len(fields) == 4:
            observed.drops.append((cycle, values[1]))
        else:
            raise AssertionError(f"unparsed line {line[:120]!r}")
    return observed


def describe_cluster(value):
    if value is None:
        return "none"
    return ("frame {frame} p {position} sum {sum} pattern {pattern:09b} count {count} mean {mean} "
            "flags {flags:03b} touch {touch:03x}".format(**ref.split_cluster(value)))


def compare(bench, observed, drops=True):
    problems = [f"unknown or stray output: {line[:100]}" for line in observed.unknown[:5]]
    starts, clusters = bench.expected()
    by_key = {bench.key(seed): seed for seed in bench.seeds}
    started = {}
    for cycle, seed_bits in sorted(observed.requests.items()):
        key = (seed_bits >> 22, seed_bits >> 14 & 0xFF)
        seed = by_key.get(key)
        if seed is None:
            problems.append(f"cycle {cycle}: request for unknown seed {seed_bits:07x}")
            continue
        if id(seed) in started:
            problems.append(f"cycle {cycle}: second request for seed of frame {seed.frame} p {key[1]}")
        started[id(seed)] = cycle
        if seed_bits != ref.window_request(seed.descriptor):
            problems.append(f"cycle {cycle}: window_seed {seed_bits:07x}, want "
                            f"{ref.window_request(seed.descriptor):07x}")
    taken = set()
    for seed in bench.seeds:
        want_start = starts[id(seed)]
        cycle = started.get(id(seed))
        label = f"seed frame {seed.frame} band {seed.band} port {seed.port} ({seed.row}, {seed.column})"
        if want_start is None:
            if cycle is not None:
                problems.append(f"{label}: started at count {bench.count_of(cycle)}, should be dropped")
            continue
        if cycle is None:
            problems.append(f"{label}: never started, want count {want_start}")
            continue
        if cycle != bench.start_cycle(seed, want_start):
            problems.append(f"{label}: started in cycle {cycle} (count {bench.count_of(cycle)}), want "
                            f"count {want_start}")
        have = observed.clusters.get(cycle + ENGINE_LATENCY)
        taken.add(cycle + ENGINE_LATENCY)

        # What a reset does to results in the pipeline is not stated
        if bench.reset_span is not None and cycle + ENGINE_LATENCY >= bench.reset_span[0] \
                and bench.before_boundary(seed):
            continue

        # The frame of a flushed seed whose cluster leaves after the jump is
        # not compared, because every frame before the jump is a flush word
        if bench.jump is not None and have is not None and cycle + ENGINE_LATENCY >= bench.jump[0] \
                and bench.before_boundary(seed):
            have = have & ~(0xFFFFFF << 61) | clusters[id(seed)] & 0xFFFFFF << 61
        if have != clusters[id(seed)]:
            problems.append(f"{label}, cycle {cycle + ENGINE_LATENCY}:\n  want "
                            f"{describe_cluster(clusters[id(seed)])}\n  have {describe_cluster(have)}")
    for cycle in sorted(set(observed.clusters) - taken):
        problems.append(f"cycle {cycle}: cluster {describe_cluster(observed.clusters[cycle])} "
                        f"not {ENGINE_LATENCY} cycles after a start")
    want_drops = sorted(seed.frame for seed in bench.seeds if starts[id(seed)] is None)
    have_drops = sorted(frame for _, frame in observed.drops)
    if drops and want_drops != have_drops:
        problems.append(f"drops of frames {have_drops}, want {want_drops}")
    return problems
