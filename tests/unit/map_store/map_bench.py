# =====================================================================
# map_bench.py
# Map store stimulus builder and reference
# =====================================================================

import hashlib
import os
import pathlib
import shutil
import subprocess
import sys
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent

sys.path.insert(0, str(ROOT / "model"))

from corrientes_model.geometry import geometry_for  # noqa: E402
from corrientes_model.mapstore import EpochMap, keep_first, map_entry  # noqa: E402

# MAP_STORE_RTL runs the same tests on another copy of rtl/map, for
# example one with a planted fault.
RTL = pathlib.Path(os.environ.get("MAP_STORE_RTL", ROOT / "rtl" / "map")).resolve()
VARIANT = "" if RTL == (ROOT / "rtl" / "map").resolve() else \
    "_" + hashlib.sha1(str(RTL).encode()).hexdigest()[:8]
BUILD = ROOT / "build" / "map" / ("unit" + VARIANT)

SOURCES = [RTL / name for name in ("map_ram.v", "map_banks.v", "map_status.v", "map_codes.v", "map_writer.v", "map_store.v")]
SOURCES.append(HERE / "tb_map_store.v")

CLEAR_CYCLES = 512
PRIORITY_MIN = 400      # cfg_relay_priority_min of tb_map_store.v
FRAMES = 15 << 20

# Core-domain configuration addresses in the loader's order, and the
# offset tables among them
LOAD_ADDRESSES = list(range(0x004, 0x030)) + list(range(0x100, 0x200)) + list(range(0x200, 0x220))
TIME_OFFSET = 0x100
HALO_OFFSET = 0x200


# ---------------------------------------------------------------------
# Record formats (corrientes-l1t Unit Interfaces, sections 4.1 and 4.3)
# ---------------------------------------------------------------------

def link_hit(frame, index, energy, time, superframe_offset=0):
    return ((1 << 35) | ((frame % 128) << 28) | (index << 23) | (energy << 10)
            | (time << 4) | superframe_offset)


def link_status(frame, valid, late):
    return ((frame % 128) << 28) | (int(valid) << 27) | (int(late) << 26)


def halo_hit(frame, row, energy, time):
    return (1 << 35) | ((frame % 128) << 28) | (row << 24) | (energy << 11) | (time << 5)


def halo_status(frame, code):
    """Final status record, the only kind these cases send."""
    return ((frame % 128) << 28) | (code << 26) | (1 << 23)


def signed6(value):
    return value - 64 if value & 32 else value


@dataclass
class Geometry:
    image: int

    @property
    def band_rows(self):
        return 4 if self.image == 0 else 2

    def link_slot(self, link, index):
        """Band, entry number and address low bits of link tower i."""
        return index // 8, 8 * link + index % 8

    def halo_slot(self, side, row):
        return row // self.band_rows, 64 + 4 * side + row % self.band_rows


# ---------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------

@dataclass
class Record:
    cycle: int
    kind: str          # "hit", "status", "halo hit", "halo status"
    source: int        # link or halo side
    frame: int         # full frame number the record belongs to
    word: int
    fields: dict


class Bench:
    """Cycle vectors of every input, built from a board timeline."""

    def __init__(self, cycles, image=0, reset_cycles=4):
        self.cycles = cycles
        self.image = image
        self.geometry = Geometry(image)
        self.frame = [0] * cycles
        self.phase = [0] * cycles
        self.reset = [1 if c < reset_cycles else 0 for c in range(cycles)]
        self.synced = [0] * cycles
        self.clear = [0] * cycles
        self.discard = [0] * cycles
        self.normal_valid = [0] * cycles
        self.normal_frame = [0] * cycles
        self.read_valid = [0] * cycles
        self.read_frame = [0] * cycles
        self.record_valid = [0] * cycles
        self.records = [[0] * 8 for _ in range(cycles)]
        self.halo_valid = [0] * cycles
        self.halo = [[0, 0] for _ in range(cycles)]
        self.probes = {}
        self.counter_clear = [0] * cycles
        self.config = [None] * cycles          # (address, data) of a bus write
        self.loading = [0] * cycles
        self.dump = [0] * cycles
        self.offsets = [0] * 288
        self.seed_threshold = [0] * 8
        self.pattern_threshold = 0
        self.stimulus = []

    # timeline ---------------------------------------------------------

    def timeline(self, start, first_frame, read_lag=None, first_read=None, synced=1):
        """Frames count on from first_frame at cycle start, four cycles
        each. With read_lag, frame F - read_lag is read in the first cycle
        of frame F, from frame first_read on."""
        for cycle in range(start, self.cycles):
            frame = first_frame + (cycle - start) // 4
            self.frame[cycle] = frame % FRAMES
            self.phase[cycle] = (cycle - start) % 4
            self.synced[cycle] = synced
            self.read_valid[cycle] = 0
            if read_lag is not None and self.phase[cycle] == 0:
                read = frame - read_lag
                if first_read is None or read >= first_read:
                    self.read_valid[cycle] = 1
                    self.read_frame[cycle] = read % FRAMES

    def cycle_of(self, frame, phase=0):
        frame %= FRAMES
        for cycle in range(self.cycles):
            if self.frame[cycle] == frame and self.phase[cycle] == phase:
                return cycle
        raise ValueError(f"frame {frame} is not on the timeline")

    def flush(self, cycle, discard_cycles=CLEAR_CYCLES + 8):
        self.clear[cycle] = 1
        for c in range(cycle, min(self.cycles, cycle + discard_cycles)):
            self.discard[c] = 1

    def set_discard(self, first, last, value=1):
        for c in range(first, min(self.cycles, last + 1)):
            self.discard[c] = value

    def first_normal(self, cycle, frame):
        for c in range(cycle, self.cycles):
            self.normal_valid[c] = 1
            self.normal_frame[c] = frame % FRAMES

    # configuration bus ------------------------------------------------

    def config_write(self, cycle, address, data, loading=True):
        self.config[cycle] = (address, data)
        self.loading[cycle] = int(loading)

    def load_offsets(self, cycle):
        """A load as the loader makes it: loading raised two cycles ahead,
        then every core-domain address in turn. Offsets carry junk above
        their six bits, and the scalars junk of their own."""
        for c in range(cycle - 2, cycle):
            self.loading[c] = 1
        for step, address in enumerate(LOAD_ADDRESSES):
            if address >= TIME_OFFSET:
                value = self.offsets[address - TIME_OFFSET] & 63
                data = value | ((address * 37) & 0xFFF) << 6
            else:
                data = (address * 2654435761) & 0x3FFFF
            self.config_write(cycle + step, address, data)
        return cycle + len(LOAD_ADDRESSES)

    def offset_history(self):
        """Per table index, the (cycle, value) of every write that reaches
        the offset RAMs. A write presented in cycle c is seen by a record
        presented in cycle c + 1 or later."""
        history = {}
        for c in range(self.cycles):
            if self.config[c] is None or not self.loading[c] or self.reset[c] or \
                    (c + 1 < self.cycles and self.reset[c + 1]):
                continue
            address, data = self.config[c]
            if TIME_OFFSET <= address < HALO_OFFSET + 32:
                history.setdefault(address - TIME_OFFSET, []).append((c, data & 63))
        return history

    # records ----------------------------------------------------------

    def _free(self, cycle, kind, source):
        if kind in ("hit", "status"):
            return not (self.record_valid[cycle] >> source) & 1
        return not (self.halo_valid[cycle] >> source) & 1

    def _place(self, cycle, kind, source, frame, word, fields):
        assert self._free(cycle, kind, source), f"{kind} {source} already has a record at {cycle}"
        if kind in ("hit", "status"):
            self.record_valid[cycle] |= 1 << source
            self.records[cycle][source] = word
        else:
            self.halo_valid[cycle] |= 1 << source
            self.halo[cycle][source] = word
        record = Record(cycle, kind, source, frame, word, fields)
        self.stimulus.append(record)
        return record

    def hit(self, cycle, link, frame, index, energy, time, superframe_offset=0):
        return self._place(cycle, "hit", link, frame,
                           link_hit(frame, index, energy, time, superframe_offset),
                           dict(index=index, energy=energy, time=time,
                                superframe_offset=superframe_offset))

    def status(self, cycle, link, frame, valid=True, late=False):
        return self._place(cycle, "status", link, frame, link_status(frame, valid, late),
                           dict(valid=int(valid), late=int(late)))

    def halo_hit(self, cycle, side, frame, row, energy, time):
        return self._place(cycle, "halo hit", side, frame, halo_hit(frame, row, energy, time),
                           dict(row=row, energy=energy, time=time))

    def halo_status(self, cycle, side, frame, code):
        return self._place(cycle, "halo status", side, frame, halo_status(frame, code),
                           dict(code=code))

    def next_free(self, cycle, kind, source):
        while not self._free(cycle, kind, source):
            cycle += 1
        return cycle

    def probe_status(self, cycle, frame):
        """Present frame at the status port from cycle on, as the cluster
        queue does, so that a read of it and the two frames after it
        starts in the next cycle."""
        self.probes[cycle] = frame % FRAMES

    def held_status(self):
        value = 0
        held = []
        for cycle in range(self.cycles):
            value = self.probes.get(cycle, value)
            held.append(value)
        return held

    # files ------------------------------------------------------------

    def write(self, path):
        lines = []
        held = self.held_status()
        for c in range(self.cycles):
            fields = [f"{self.frame[c]:06x}", f"{self.reset[c]:x}",
                      f"{self.synced[c]:x}", f"{self.clear[c]:x}", f"{self.discard[c]:x}",
                      f"{self.normal_valid[c]:x}", f"{self.normal_frame[c]:06x}",
                      f"{self.read_valid[c]:x}", f"{self.read_frame[c]:06x}",
                      f"{self.record_valid[c]:02x}"]
            fields += [f"{word:09x}" for word in self.records[c]]
            fields += [f"{self.halo_valid[c]:x}", f"{self.halo[c][0]:09x}",
                       f"{self.halo[c][1]:09x}", f"{held[c]:06x}",
                       f"{self.counter_clear[c]:x}"]
            address, data = self.config[c] if self.config[c] is not None else (0, 0)
            fields += [f"{int(self.config[c] is not None):x}", f"{address:03x}", f"{data:05x}",
                       f"{self.loading[c]:x}", f"{self.dump[c]:x}"]
            lines.append(" ".join(fields))
        path.write_text("\n".join(lines) + "\n")

    def write_thresholds(self, path):
        values = list(self.seed_threshold) + [self.pattern_threshold]
        path.write_text("".join(f"{value:04x}\n" for value in values))


# ---------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------

@dataclass
class Expected:
    bands: dict = field(default_factory=dict)       # cycle -> (frame, band, entries)
    status: dict = field(default_factory=dict)      # cycle -> (valid, late, code)
    status_frame: dict = field(default_factory=dict)
    overruns: int = 0
    doubles: list = field(default_factory=list)     # eight links, then two halo sides
    accepted: list = field(default_factory=list)
    dropped: list = field(default_factory=list)     # (record, reason)
    unchecked_bands: set = field(default_factory=set)
    lost_bands: set = field(default_factory=set)


def restore(frame, low):
    return (frame - ((frame - low) % 128)) % FRAMES


def before(a, b):
    """Frame a is older than frame b, modulo the frame wrap."""
    return (a - b) % FRAMES >= FRAMES // 2


def reference(bench):
    """Expected outputs from the unit's stated timing: a record presented in
    cycle w is written at the end of cycle w + 4 unless the read of a frame
    at or after its own started in cycle w + 1 or earlier, band k of a read
    started in cycle t samples the RAMs at the end of cycle t + 5 + k and
    is presented in cycle t + 7 + k, and a status read
    presented in cycle r returns in cycle r + 2 the records written at the
    end of cycle r - 1 or earlier."""
    geometry = bench.geometry
    cycles = bench.cycles
    expected = Expected()

    # Clear windows: (start cycle of clearing, last cycle of clearing)
    clears = []
    for c in range(cycles):
        if bench.clear[c] and not bench.reset[c]:
            clears.append((c + 2, c + 1 + CLEAR_CYCLES))

    def clearing(cycle):
        return any(first <= cycle <= last for first, last in clears)

    # Newest read per cycle, forgotten at every clear start
    newest = [None] * cycles
    current = None
    for c in range(cycles):
        if bench.reset[c]:
            current = None
        elif bench.read_valid[c]:
            current = bench.read_frame[c]
        elif c >= 2 and bench.clear[c - 2]:
            current = None
        newest[c] = current

    # Map writes: (edge cycle, kind, key, value); status writes likewise
    map_events = []
    status_events = []
    overrun_events = []
    double_events = {source: [] for source in range(10)}

    # Entry fields from the model's map write, with the offset that the
    # writer's RAM holds when the record passes its first stage
    model_geometry = geometry_for(geometry.image)
    history = bench.offset_history()

    def offset_at(index, cycle):
        value = 0
        for written, data in history.get(index, []):
            if written <= cycle - 1:
                value = data
        return signed6(value)

    def entry_bits(hit):
        return (1 << 28) | (hit.energy << 15) | (hit.raw_time << 9) \
            | ((hit.corrected_time + 32) << 2) | (int(hit.seed_eligible) << 1) | int(hit.pattern)

    def model_hit(record, frame, cycle):
        if record.kind == "hit":
            position = 8 * record.fields["index"] + record.source
            row, column = model_geometry.row_column(position)
            return map_entry(frame, row, column, record.fields["energy"], record.fields["time"],
                             offset_at(position, cycle),
                             bench.seed_threshold[model_geometry.cut_set(row)],
                             bench.pattern_threshold)
        row = record.fields["row"]
        return map_entry(frame, row, model_geometry.halo_column(record.source),
                         record.fields["energy"], record.fields["time"],
                         offset_at(256 + 16 * record.source + row, cycle), PRIORITY_MIN,
                         bench.pattern_threshold)

    # One hit per tower and frame, by the model's rule. The flush clear
    # starts a new map, as a new epoch does in the model.
    store = EpochMap(epoch=None)
    clears_seen = 0

    for record in sorted(bench.stimulus, key=lambda r: r.cycle):
        w = record.cycle
        while clears_seen < len(clears) and clears[clears_seen][0] <= w + 3:
            store = EpochMap(epoch=None)
            clears_seen += 1
        frame = restore(bench.frame[w], record.frame % 128)
        hit = None
        reason = None
        if any(bench.reset[c] for c in range(w, min(cycles, w + 4))):
            reason = "reset"
        elif bench.discard[w]:
            reason = "discard"
        elif not bench.synced[w]:
            reason = "no frame count"
        elif bench.normal_valid[w] and before(frame, bench.normal_frame[w]):
            reason = "before first normal frame"
        elif clearing(w + 3):
            reason = "clear"
        elif record.kind == "halo hit" and geometry.image == 1 and record.fields["row"] >= 8:
            reason = "no such row"
        elif record.kind in ("hit", "halo hit") and newest[w + 1] is not None \
                and not before(newest[w + 1], frame):
            reason = "overrun"
            overrun_events.append(w + 4)
        elif record.kind in ("hit", "halo hit"):
            hit = model_hit(record, frame, w)
            if not keep_first(store, hit):
                reason = "second hit"
                double_events[record.source + (8 if record.kind == "halo hit" else 0)].append(w + 4)
        if reason is not None:
            expected.dropped.append((record, reason))
            continue
        expected.accepted.append((record, frame))

        edge = w + 4
        if record.kind == "hit":
            band, slot = geometry.link_slot(record.source, record.fields["index"])
            map_events.append((edge, slot, (frame % 128) * 4 + band, frame, entry_bits(hit)))
        elif record.kind == "halo hit":
            band, slot = geometry.halo_slot(record.source, record.fields["row"])
            map_events.append((edge, slot, (frame % 128) * 4 + band, frame, entry_bits(hit)))
        elif record.kind == "status":
            status_events.append((edge, record.source, frame,
                                  (record.fields["valid"], record.fields["late"])))
        else:
            status_events.append((edge, 8 + record.source, frame, record.fields["code"]))

    # Replay the map in edge order with the flush clears
    for first, last in clears:
        for x in range(first, last + 1):
            map_events.append((x + 1, "clear", 511 - (x - first), None, None))
    map_events.sort(key=lambda e: (e[0], 0 if e[1] == "clear" else 1))

    # A reset loses every read still in the band pipeline
    reads = []
    for t in range(cycles):
        if bench.read_valid[t]:
            lost = any(bench.reset[c] for c in range(t, min(cycles, t + 11)))
            for k in range(4):
                reads.append((t + 5 + k, t, k, lost))
    reads.sort()

    memory = {}
    position = 0
    for sample_edge, t, k, lost in reads:
        while position < len(map_events) and map_events[position][0] < sample_edge:
            edge, slot, address, frame, value = map_events[position]
            if slot == "clear":
                for ram in range(72):
                    memory.pop((ram, address), None)
            else:
                memory[(slot, address)] = (frame, value)
            position += 1
        frame = bench.read_frame[t]
        address = (frame % 128) * 4 + k
        entries = []
        for ram in range(72):
            stored = memory.get((ram, address))
            entries.append(stored[1] if stored and stored[0] == frame else None)
        out = t + 7 + k
        if lost:
            expected.lost_bands.add(out)
        elif out <= cycles:
            expected.bands[out] = (frame, k, entries)
            if any(first <= sample_edge <= last + 2 for first, last in clears):
                expected.unchecked_bands.add(out)

    # Status reads. A change of the port frame to X starts a read in the
    # next cycle s, which sees the records landing at the end of cycle
    # s - 1 or earlier, and returns X, X + 1 and X + 2 in cycles s + 2 to
    # s + 4 unless a newer read starts. The slot of X is cleared at the end
    # of the first cycle after s without a record for the table, and
    # records at or up to 127 frames before the newest X are dropped when
    # they land in cycle s + 2 or later (the writer checks them a cycle
    # ahead). A table keeps one record per slot of 64 frames and compares
    # eight frame bits.
    held = bench.held_status()
    starts = {}
    previous = 0
    for c in range(cycles):
        if not bench.reset[c] and held[c] != previous and c + 1 < cycles:
            starts[c + 1] = held[c]
        previous = 0 if bench.reset[c] else held[c]

    clear_starts = {c + 1 for c in range(cycles) if bench.clear[c] and not bench.reset[c]}
    landing = {}
    for edge, source, frame, value in status_events:
        landing.setdefault(edge, []).append((source, frame, value))

    slots = [dict() for _ in range(10)]
    waiting = [False] * 10
    release_slot = None
    released = None
    checked_against = None
    snapshots = {}
    for c in range(cycles):
        if c in starts:
            base = starts[c]
            snapshots[c] = (base, [dict(table) for table in slots])
        busy = clearing(c)
        written = [False] * 10
        for source, frame, value in landing.get(c, []):
            late = checked_against is not None and ((frame - checked_against) % 256 == 0
                                                     or (frame - checked_against) % 256 >= 128)
            if busy or late:
                continue
            slots[source][frame % 64] = (frame % 256, value)
            written[source] = True
        for table in range(10):
            if not busy and not written[table] and waiting[table]:
                slots[table].pop(release_slot, None)
                waiting[table] = False
        if any(c == last for first, last in clears):
            slots = [dict() for _ in range(10)]
        checked_against = released
        if bench.reset[c] or busy:
            waiting = [False] * 10
        elif c in starts:
            waiting = [True] * 10
        if c in starts:
            release_slot = starts[c] % 64
            if not busy:
                released = starts[c]
        if bench.reset[c] or c in clear_starts:
            released = None

    def lookup(tables, frame):
        valid = late = 0
        for link in range(8):
            record = tables[link].get(frame % 64)
            if record and record[0] == frame % 256:
                valid |= record[1][0] << link
                late |= record[1][1] << link
        code = 0
        for side in range(2):
            record = tables[8 + side].get(frame % 64)
            present = record is not None and record[0] == frame % 256
            # Without early records no frame is incomplete in both
            # directions, so a final code 2 reads as 1
            value = record[1] if present else 3
            code |= (1 if value == 2 else value) << (2 * side)
        return valid, late, code

    ordered = sorted(snapshots)
    for index, s in enumerate(ordered):
        base, tables = snapshots[s]
        following = ordered[index + 1] if index + 1 < len(ordered) else cycles + 10
        for step in range(3):
            out = s + 2 + step
            if out < following + 2 and out < cycles and not bench.reset[out - 1]:
                expected.status[out] = lookup(tables, (base + step) % FRAMES)
                expected.status_frame[out] = (base + step) % FRAMES

    # Counters with their clears
    def counted(events):
        count = 0
        events = sorted(events)
        position = 0
        for c in range(cycles):
            while position < len(events) and events[position] == c:
                count += 1
                position += 1
            if bench.counter_clear[c] or bench.reset[c]:
                count = 0
        return count

    expected.overruns = counted(overrun_events)
    expected.doubles = [counted(double_events[source]) for source in range(10)]
    return expected


# ---------------------------------------------------------------------
# Build, run and parse
# ---------------------------------------------------------------------

def build(image, sources=None, tag=""):
    sources = sources or SOURCES
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError(f"{tool} is not installed")
    for source in sources:
        if not source.exists():
            raise RuntimeError(f"missing source {source}")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"tb_map_store_{image}{tag}.vvp"
    newest = max(s.stat().st_mtime for s in sources)
    if not binary.exists() or binary.stat().st_mtime < newest:
        subprocess.run(["iverilog", "-g2005", "-o", str(binary), "-s", "tb_map_store",
                        f"-Ptb_map_store.IMAGE={image}"]
                       + [str(s) for s in sources], check=True)
    return binary


@dataclass
class Result:
    bands: dict = field(default_factory=dict)
    status: dict = field(default_factory=dict)
    memory: dict = field(default_factory=dict)   # dump cycle -> {(ram, address): word}
    unknown: list = field(default_factory=list)
    collisions: list = field(default_factory=list)
    live_clears: list = field(default_factory=list)
    end_cycle: int = None
    overruns: int = None
    doubles: list = None


def run(bench, name, sources=None, tag=""):
    binary = build(bench.image, sources, tag)
    vectors = BUILD / f"{name}.vec"
    thresholds = BUILD / f"{name}.thresholds"
    result_path = BUILD / f"{name}.log"
    bench.write(vectors)
    bench.write_thresholds(thresholds)
    if result_path.exists():
        result_path.unlink()
    completed = subprocess.run(["vvp", "-n", str(binary), f"+vectors={vectors}",
                                f"+thresholds={thresholds}", f"+result={result_path}"],
                               capture_output=True, text=True, timeout=1800)
    if completed.returncode != 0 or "FATAL" in completed.stdout:
        raise RuntimeError(f"simulation failed:\n{completed.stdout}\n{completed.stderr}")
    return parse(result_path)


def parse(path):
    if not path.exists():
        raise RuntimeError(f"no result file {path}")
    result = Result()
    for line in path.read_text().splitlines():
        fields = line.split()
        kind = fields[0]
        if "x" in line[1:].lower().replace("0x", ""):
            if kind in ("B", "S", "END"):
                result.unknown.append(int(fields[1]) if fields[1].isdigit() else -1)
                continue
        if kind == "B":
            cycle = int(fields[1])
            result.bands[cycle] = (int(fields[2], 16), int(fields[3]),
                                   [int(value, 16) for value in fields[4:]])
            if len(fields) != 4 + 72:
                raise RuntimeError(f"short band line {line!r}")
        elif kind == "S":
            result.status[int(fields[1])] = (int(fields[2], 16), int(fields[3], 16),
                                             int(fields[4], 16))
        elif kind == "M":
            cycle = int(fields[1])
            result.memory.setdefault(cycle, {})[(int(fields[2]), int(fields[3]))] = \
                int(fields[4], 16)
        elif kind == "C":
            result.collisions.append(tuple(int(value) for value in fields[1:]))
        elif kind == "V":
            result.live_clears.append(tuple(int(value) for value in fields[1:]))
        elif kind == "X":
            result.unknown.append(int(fields[1]))
        elif kind == "END":
            if len(fields) != 13:
                raise RuntimeError(f"short END line {line!r}")
            result.end_cycle = int(fields[1])
            result.overruns = int(fields[2])
            result.doubles = [int(value) for value in fields[3:]]
        else:
            raise RuntimeError(f"unparsed line {line!r}")
    if result.end_cycle is None:
        raise RuntimeError("result file has no END line")
    return result


# ---------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------

def compare(bench, result, expected, check_status=True, status_cycles=None):
    """Every mismatch as a line of text."""
    problems = []
    if result.end_cycle != bench.cycles:
        problems.append(f"run ended at cycle {result.end_cycle}, expected {bench.cycles}")
    if result.unknown:
        problems.append(f"unknown output values in cycles {result.unknown[:5]}")
    if result.collisions:
        problems.append(f"write on the address being read (cycle, group, address): "
                        f"{result.collisions[:5]}")
    if result.live_clears:
        problems.append(f"scrub clear of a live slot (cycle, group, address): "
                        f"{result.live_clears[:5]}")

    # An absent entry shows only its present bit, and its other fields are
    # whatever the RAM holds.
    for cycle, (frame, band, entries) in sorted(expected.bands.items()):
        if cycle in expected.unchecked_bands:
            continue
        got = result.bands.get(cycle)
        if got is None:
            problems.append(f"cycle {cycle}: no band, expected frame {frame} band {band}")
            continue
        if got[0] != frame % FRAMES or got[1] != band:
            problems.append(f"cycle {cycle}: band {got[0]}/{got[1]}, expected {frame}/{band}")
        for slot, (want, have) in enumerate(zip(entries, got[2])):
            if want is None and have >> 28:
                problems.append(f"cycle {cycle} frame {frame} band {band} entry {slot}: "
                                f"got {have:08x}, expected absent")
            elif want is not None and want != have:
                problems.append(f"cycle {cycle} frame {frame} band {band} entry {slot}: "
                                f"got {have:08x}, expected {want:08x}")
    extra = sorted(set(result.bands) - set(expected.bands) - expected.lost_bands)
    if extra:
        problems.append(f"bands in unexpected cycles {extra[:5]}")

    if check_status:
        cycles = status_cycles if status_cycles is not None else sorted(expected.status)
        for cycle in cycles:
            want = expected.status.get(cycle)
            have = result.status.get(cycle)
            if want is None or have != want:
                problems.append(f"cycle {cycle}: status of frame {expected.status_frame.get(cycle)} "
                                f"got {have}, expected {want}")

    if result.overruns != expected.overruns:
        problems.append(f"overrun count {result.overruns}, expected {expected.overruns}")
    if result.doubles != expected.doubles:
        problems.append(f"second-hit counts {result.doubles}, expected {expected.doubles}")
    return problems
