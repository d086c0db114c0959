# =====================================================================
# spec_map_bench.py
# Map store stimulus and expected entries
# =====================================================================

import pathlib
import sys
from dataclasses import dataclass, field

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "core"))

import spec_reference as ref  # noqa: E402
import spec_sim as sim  # noqa: E402

BENCH = HERE / "spec_tb_map_store.v"
WIDTH = 503
FIRST_FRAME = 3000
FLUSH_CYCLE = 16
CLEAR_CYCLES = 512
LOAD_CYCLE = 24
READ_LAG = 47
COUNTER_CLEAR_CYCLE = 10
RESET_CYCLES = 8
# The cluster queue reads the status of X = N - 1 37 cycles after the map
# read of N starts (specification section 5.3)
STATUS_LAG = READ_LAG + 10
PRIORITY_MIN = 400
# A halo status record presented up to this many cycles after the map read
# of F starts counts for the codes taken with F (section 4.6)
CODES_TAKEN = 1

# Core-domain configuration addresses in load order (unit interfaces,
# section 2)
SCALARS = {0x004: 28, 0x005: 0, 0x006: 72, 0x007: 16, 0x008: 30, 0x009: 50, 0x00A: 16, 0x00B: 7}


def signed6(value):
    value &= 63
    return value - 64 if value & 32 else value


# ---------------------------------------------------------------------
# Records (unit interfaces, sections 4.1 and 4.3)
# ---------------------------------------------------------------------

def link_hit(frame, index, energy, raw):
    return 1 << 35 | (frame % 128) << 28 | index << 23 | energy << 10 | raw << 4


def halo_hit(frame, row, energy, raw):
    return 1 << 35 | (frame % 128) << 28 | row << 24 | energy << 11 | raw << 5


def link_status(frame, valid, late):
    return (frame % 128) << 28 | int(valid) << 27 | int(late) << 26


def halo_status(frame, code, sent, final):
    return (frame % 128) << 28 | code << 26 | sent << 24 | int(final) << 23


@dataclass
class Record:
    cycle: int
    kind: str
    source: int
    frame: int
    tower: int = 0
    energy: int = 0
    raw: int = 0
    status: tuple = None


@dataclass
class Outcome:
    kept: dict = field(default_factory=dict)
    doubles: list = field(default_factory=lambda: [0] * 8)
    halo_doubles: list = field(default_factory=lambda: [0, 0])
    overruns: int = 0
    reasons: dict = field(default_factory=dict)
    status: dict = field(default_factory=dict)

    early: dict = field(default_factory=dict)

    def early_flags(self, frame, side, by):
        """(early code 2, sent code 2) of the early record of a frame
        presented up to cycle `by`, the latest one if there are several."""
        found = [(cycle, status) for cycle, status in self.early.get((side, frame), []) if cycle <= by]
        if not found:
            return False, False
        code, sent = max(found)[1]
        return code == 2, sent == 2

    def both_ways(self, frame, side, by):
        """Section 4.6: sent 2 for the frame and received 2 for one of
        frames N - 1 to N + 1."""
        return self.early_flags(frame, side, by)[1] and any(
            self.early_flags(other, side, by)[0] for other in (frame - 1, frame, frame + 1))

    def status_word(self, frame, collected=None, by=None):
        """(link valid, link late, halo codes) as the status port shows
        them in the read that collects frame `collected`, a missing record
        reading as invalid and code 3, and a final code 2 as 1 unless the
        collected frame is incomplete in both directions by cycle `by`."""
        valid = late = codes = 0
        for link in range(8):
            record = self.status.get(("link", link, frame))
            if record is not None:
                valid |= record[0] << link
                late |= record[1] << link
        for side in range(2):
            record = self.status.get(("halo", side, frame))
            code = 3 if record is None else record[0]
            if code == 2 and not (collected is not None and self.both_ways(collected, side, by)):
                code = 1
            codes |= code << (2 * side)
        return valid, late, codes

    def band_codes(self, frame, by):
        """band_codes with every band of a frame (unit interfaces, 4.4)."""
        value = 0
        for side in range(2):
            early_before, sent_before = self.early_flags(frame - 1, side, by)
            early_now, sent_now = self.early_flags(frame, side, by)
            value |= (int(early_before) | int(sent_before) << 1 | int(early_now) << 2
                      | int(sent_now) << 3) << (4 * side)
        return value


class MapBench:
    """Cycle vectors of a steady board timeline with one flush and
    configuration load at the start, and the records placed on it."""

    def __init__(self, image, frames, pattern_threshold=30, seed_thresholds=(50,) * 8,
                 offsets=None, halo_offsets=None, offset_words=None):
        self.tile = ref.TILES[image]
        self.image = image
        self.cycles = 4 * frames
        self.pattern_threshold = pattern_threshold
        self.seed_thresholds = list(seed_thresholds)
        self.records = []
        self.flushes = []
        self.discard = set()
        self.flush(FLUSH_CYCLE, offsets, halo_offsets, offset_words)

    def flush(self, cycle, offsets=None, halo_offsets=None, offset_words=None):
        """A flush at `cycle` whose configuration load carries these
        offsets. Records of frames before its first normal frame and
        records during its clear are discarded."""
        self.flushes.append((cycle, list(offsets or [0] * 256), list(halo_offsets or [0] * 32),
                             dict(offset_words or {})))
        self.discard |= set(range(cycle, cycle + CLEAR_CYCLES + 16))
        self.first_normal = self.frame_at(cycle + CLEAR_CYCLES + 24) + 1

    def flush_at(self, cycle):
        return ([flush for flush in self.flushes if flush[0] <= cycle] or self.flushes)[-1]

    def first_normal_at(self, cycle):
        return self.frame_at(self.flush_at(cycle)[0] + CLEAR_CYCLES + 24) + 1

    # timeline ---------------------------------------------------------

    def frame_at(self, cycle):
        return FIRST_FRAME + cycle // 4

    def cycle_of(self, frame, phase=0):
        return 4 * (frame - FIRST_FRAME) + phase

    def read_cycle(self, frame):
        """Cycle of the map_read_valid strobe of frame."""
        return self.cycle_of(frame + READ_LAG)

    # records ----------------------------------------------------------

    def free(self, cycle, kind, source):
        return not any(r.cycle == cycle and (r.kind == "halo") == (kind == "halo") and r.source == source
                       for r in self.records)

    def hit(self, cycle, link, frame, index, energy, raw):
        assert self.free(cycle, "link", link), (cycle, link)
        self.records.append(Record(cycle, "link", link, frame, index, energy, raw))

    def halo(self, cycle, side, frame, row, energy, raw):
        assert self.free(cycle, "halo", side), (cycle, side)
        self.records.append(Record(cycle, "halo", side, frame, row, energy, raw))

    def status(self, cycle, link, frame, valid, late):
        assert self.free(cycle, "link", link), (cycle, link)
        self.records.append(Record(cycle, "link", link, frame, status=(int(valid), int(late))))

    def halo_status(self, cycle, side, frame, code, sent=0, final=True):
        assert self.free(cycle, "halo", side), (cycle, side)
        self.records.append(Record(cycle, "halo", side, frame, status=(code, sent, final)))

    def codes_taken(self, frame):
        """Last cycle of a record that counts for the codes taken with frame."""
        return self.read_cycle(frame) + CODES_TAKEN

    def status_read_frame(self, cycle):
        return self.frame_at(cycle) - STATUS_LAG

    def place(self, record):
        """(row, column) of a record's tower."""
        if record.kind == "halo":
            return record.tower, (-1 if record.source == 0 else self.tile.columns)
        return self.tile.row_column(8 * record.tower + record.source)

    # configuration load -----------------------------------------------

    def load_words(self, offsets, halo_offsets, offset_words):
        words = [(address, value) for address, value in SCALARS.items()]
        for s in range(8):
            words.append((0x010 + s, self.seed_thresholds[s]))
        words += [(0x018 + s, 500) for s in range(8)]
        words += [(0x020 + s, 3) for s in range(8)]
        words += [(0x028 + s, 40) for s in range(8)]
        words += [(0x100 + p, offset_words.get(0x100 + p, offsets[p] & 0x3FFFF)) for p in range(256)]
        words += [(0x200 + h, offset_words.get(0x200 + h, halo_offsets[h] & 0x3FFFF)) for h in range(32)]
        return sorted(words)

    # vectors ----------------------------------------------------------

    def vectors(self):
        load = {}
        loading = set()
        for cycle, *settings in self.flushes:
            start = cycle + LOAD_CYCLE - FLUSH_CYCLE
            words = self.load_words(*settings)
            load.update({start + 2 + n: word for n, word in enumerate(words)})
            loading |= set(range(start, start + len(words) + 4))
        by_cycle = {}
        for record in self.records:
            by_cycle.setdefault(record.cycle, []).append(record)
        words = []
        for cycle in range(self.cycles):
            frame = self.frame_at(cycle)
            reading = cycle % 4 == 0 and frame - READ_LAG >= FIRST_FRAME
            record_valid = 0
            link_words = [0] * 8
            halo_valid = 0
            halo_words = [0, 0]
            for record in by_cycle.get(cycle, []):
                if record.kind == "link":
                    record_valid |= 1 << record.source
                    link_words[record.source] = link_status(record.frame, *record.status) if record.status \
                        else link_hit(record.frame, record.tower, record.energy, record.raw)
                else:
                    halo_valid |= 1 << record.source
                    halo_words[record.source] = halo_status(record.frame, *record.status) if record.status \
                        else halo_hit(record.frame, record.tower, record.energy, record.raw)
            address, data = load.get(cycle, (0, 0))
            fields = [
                (int(cycle < RESET_CYCLES), 1), (1, 1), (frame, 24),
                (int(any(cycle == flush[0] for flush in self.flushes)), 1), (int(cycle in self.discard), 1),
                (int(cycle > FLUSH_CYCLE + CLEAR_CYCLES), 1), (self.first_normal_at(cycle), 24),
                (int(reading), 1), ((frame - READ_LAG) % (1 << 24), 24),
                (record_valid, 8)]
            fields += [(word, 36) for word in reversed(link_words)]
            fields += [(halo_valid, 2)] + [(word, 36) for word in reversed(halo_words)]
            fields += [(self.status_read_frame(cycle), 24), (int(cycle in loading), 1), (int(cycle in load), 1),
                       (address, 10), (data, 18), (int(cycle == COUNTER_CLEAR_CYCLE), 1)]
            word = 0
            for value, width in fields:
                word = word << width | (value & ((1 << width) - 1))
            words.append(word)
        return words

    # reference --------------------------------------------------------

    def offset_of(self, record):
        _, offsets, halo_offsets, words = self.flush_at(record.cycle)
        if record.kind == "halo":
            tower = 16 * record.source + record.tower
            return signed6(words.get(0x200 + tower, halo_offsets[tower]))
        position = 8 * record.tower + record.source
        return signed6(words.get(0x100 + position, offsets[position]))

    def entry(self, record):
        row, column = self.place(record)
        threshold = self.seed_thresholds[self.tile.cut_set(row)]
        halo = record.kind == "halo"
        return ref.Hit(frame=record.frame, row=row, column=column, energy=record.energy, raw=record.raw,
                       corrected=record.raw + self.offset_of(record),
                       eligible=record.energy >= (PRIORITY_MIN if halo else max(threshold, 1)),
                       pattern=record.energy >= self.pattern_threshold)

    def outcome(self):
        """Map contents and counts by the rules of the specification's
        sections 3.6, 5.1 and 5.2."""
        result = Outcome()
        for record in sorted(self.records, key=lambda r: (r.cycle, r.kind, r.source)):
            if record.status is not None:
                if record.cycle not in self.discard and record.frame >= self.first_normal_at(record.cycle):
                    if record.kind == "halo" and not record.status[2]:
                        result.early.setdefault((record.source, record.frame), []).append(
                            (record.cycle, record.status[:2]))
                    else:
                        result.status[(record.kind, record.source, record.frame)] = record.status
                continue
            key = (record.frame,) + self.place(record)
            if record.cycle in self.discard or record.frame < self.first_normal_at(record.cycle):
                result.reasons[id(record)] = "discarded"
            elif record.cycle >= self.read_cycle(record.frame):
                result.overruns += 1
                result.reasons[id(record)] = "overrun"
            elif key in result.kept:
                if record.kind == "halo":
                    result.halo_doubles[record.source] += 1
                else:
                    result.doubles[record.source] += 1
                result.reasons[id(record)] = "double"
            else:
                result.kept[key] = self.entry(record)
                result.reasons[id(record)] = "kept"
        return result


# ---------------------------------------------------------------------
# Run and compare
# ---------------------------------------------------------------------

@dataclass
class Observed:
    bands: list = field(default_factory=list)       # (cycle, frame, index, entries)
    codes: dict = field(default_factory=dict)       # (frame, index) -> band_codes
    status: dict = field(default_factory=dict)      # cycle -> (valid, late, codes)
    unknown: list = field(default_factory=list)
    overruns: int = None
    doubles: list = None
    halo_doubles: list = None


def run(bench, name, rtl):
    thresholds = sum(value << (13 * s) for s, value in enumerate(bench.seed_thresholds))
    binary = sim.compile_bench(f"map_spec_{bench.image}", BENCH, rtl, "map", {"IMAGE": bench.image})
    vectors = sim.BUILD / f"{name}.vectors"
    sim.write_vectors(vectors, bench.vectors(), WIDTH)
    lines = sim.run_bench(binary, name, {"vectors": vectors, "cycles": bench.cycles,
                                         "seed_threshold": f"{thresholds:x}",
                                         "pattern_threshold": f"{bench.pattern_threshold:x}",
                                         "priority_min": f"{PRIORITY_MIN:x}"})
    observed = Observed()
    for line in lines:
        fields = line.split()
        if fields[0] == "B" and len(fields) == 7:
            values = [sim.number(f) for f in fields[2:]]
            if None in values:
                if int(fields[1]) > RESET_CYCLES:
                    observed.unknown.append(line[:120])
                continue
            valid, frame, index, codes, entries = values
            if valid:
                observed.bands.append((int(fields[1]), frame, index,
                                       [entries >> (29 * j) & ((1 << 29) - 1) for j in range(72)]))
                observed.codes[(frame, index)] = codes
        elif fields[0] == "S" and len(fields) == 5:
            observed.status[int(fields[1])] = tuple(sim.number(f) for f in fields[2:])
        elif fields[0] == "K" and len(fields) == 4:
            overruns, doubles, halo = (sim.number(f) for f in fields[1:])
            observed.overruns = overruns
            observed.doubles = None if doubles is None else [doubles >> (32 * n) & 0xFFFFFFFF for n in range(8)]
            observed.halo_doubles = None if halo is None else [halo >> (32 * n) & 0xFFFFFFFF for n in range(2)]
        else:
            raise AssertionError(f"unparsed line {line[:120]!r}")
    return observed


def describe(value):
    if not value >> 28:
        return "absent"
    fields = ref.entry_fields(value)
    return ("E {energy} t {raw} c {corrected} elig {eligible} pat {pattern}".format(**fields))


def compare_frames(bench, observed, outcome, frames):
    """Every entry of every band of `frames`: present bit everywhere, all
    fields where present."""
    problems = []
    seen = {}
    for cycle, frame, index, entries in observed.bands:
        if frame in frames:
            if (frame, index) in seen:
                problems.append(f"frame {frame} band {index} delivered twice")
            seen[(frame, index)] = entries
    for frame in frames:
        for band in range(4):
            entries = seen.get((frame, band))
            if entries is None:
                problems.append(f"frame {frame} band {band} never delivered")
                continue
            for j in range(72):
                place = bench.tile.entry_place(j, band)
                hit = None if place is None else outcome.kept.get((frame,) + place)
                have = entries[j]
                if hit is None:
                    if have >> 28:
                        problems.append(f"frame {frame} band {band} entry {j} {place}: present "
                                        f"({describe(have)}), no hit written")
                elif have != ref.entry_bits(hit):
                    problems.append(f"frame {frame} band {band} entry {j} {place}: want "
                                    f"{describe(ref.entry_bits(hit))}, have {describe(have)}")
    return problems


def compare_counts(observed, outcome):
    problems = []
    if observed.overruns != outcome.overruns:
        problems.append(f"overrun count {observed.overruns}, want {outcome.overruns}")
    if observed.doubles != outcome.doubles:
        problems.append(f"DOUBLE_HIT {observed.doubles}, want {outcome.doubles}")
    if observed.halo_doubles != outcome.halo_doubles:
        problems.append(f"HALO_DOUBLE_HIT {observed.halo_doubles}, want {outcome.halo_doubles}")
    return problems
