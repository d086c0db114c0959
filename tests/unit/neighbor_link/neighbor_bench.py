# =====================================================================
# neighbor_bench.py
# Two-board neighbor link testbench runner and checks
# =====================================================================

import fcntl
import os
import pathlib
import random
import shutil
import subprocess
import sys
from fractions import Fraction

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

import neighbor_protocol as protocol  # noqa: E402
import neighbor_reference as ref  # noqa: E402

BUILD = ROOT / "build" / "neighbor" / "unit"
FRAME_BASE = 1000
BIT_NS = Fraction(5, 3)
INPUT_CYCLES = 17
NB_RELEASE = 56
SIDES = (1, 0)          # edge column of board a and board b
SEARCH_TRAININGS = 16

SOURCES = [
    ROOT / "rtl" / "neighbor" / "neighbor_timeline.v",
    ROOT / "rtl" / "neighbor" / "neighbor_whitening.v",
    ROOT / "rtl" / "neighbor" / "neighbor_check.v",
    ROOT / "rtl" / "neighbor" / "neighbor_relay_pass.v",
    ROOT / "rtl" / "neighbor" / "neighbor_relay.v",
    ROOT / "rtl" / "neighbor" / "neighbor_transmit.v",
    ROOT / "rtl" / "neighbor" / "neighbor_receive.v",
    ROOT / "rtl" / "neighbor" / "neighbor_halo_fifo.v",
    ROOT / "rtl" / "neighbor" / "neighbor_link.v",
    ROOT / "rtl" / "platform" / "lane_io.v",
    ROOT / "rtl" / "link" / "board_time_link.v",
    ROOT / "sim" / "primitives" / "DELAYF.v",
    ROOT / "sim" / "primitives" / "IDDRX2F.v",
    ROOT / "sim" / "primitives" / "ODDRX2F.v",
    HERE / "tb_neighbor_link.v",
]


# ---------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------

def build():
    """Compile the testbench once for every worker. The compile runs under a
    file lock into a temporary file that replaces the binary only when it is
    complete, so that test files run side by side never see a half-written one."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    for source in SOURCES:
        if not source.exists():
            pytest.fail(f"missing source {source}")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "tb_neighbor_link.vvp"
    with open(BUILD / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        newest = max(source.stat().st_mtime for source in SOURCES)
        if not binary.exists() or binary.stat().st_mtime < newest:
            partial = BUILD / f"tb_neighbor_link.{os.getpid()}.vvp"
            subprocess.run(["iverilog", "-g2005", "-DSIMULATION", "-o", str(partial), "-s", "tb_neighbor_link"]
                           + [str(source) for source in SOURCES], check=True)
            os.replace(partial, binary)
    return binary


class Scenario:
    """Stimulus of both boards. Side 0 is board a (right edge), side 1 board b."""

    def __init__(self, name, seed=1, pin_offset=(0, 0), core_phase=0, send_window=28,
                 priority_min=50, end_ns=100000, sync_ns=400, load=(0.3, 0.3), priority_share=0.5,
                 cable_ab_ps=5000, cable_ba_ps=12000, traffic=(1500, None), invalid=((), ()),
                 extra=((), ()), stream=None, plusargs=()):
        self.name = name
        self.stream = stream
        self.rng = random.Random(seed)
        self.pin_offset = pin_offset
        self.core_phase = core_phase
        self.send_window = send_window
        self.priority_min = priority_min
        self.end_ns = end_ns
        self.sync_ns = sync_ns
        self.cable_ps = (cable_ab_ps, cable_ba_ps)
        self.plusargs = list(plusargs)
        self.allow_errors = False
        self.hits = [[], []]
        self.statuses = [{}, {}]
        for side in (0, 1):
            start = traffic[0]
            stop = traffic[1] if traffic[1] is not None else end_ns - 3000
            first_slot = self.slot_at(side, sync_ns + start)
            last_slot = self.slot_at(side, stop)
            taken = {hit["slot"] for hit in extra[side]}
            hits = [dict(hit) for hit in extra[side]]
            for slot in range(first_slot, last_slot + 1):
                if slot in taken or self.rng.random() >= load[side]:
                    continue
                hits.append(self.random_hit(side, slot, priority_share))
            self.hits[side] = sorted(hits, key=lambda hit: hit["slot"])
            for frame in range(self.frame_at(side, sync_ns + 600) - 40, self.frame_at(side, end_ns) + 1):
                if self.cycle_of(side, ref.slot_check(frame, send_window)) > self.sync_cycle() + 8:
                    self.statuses[side][frame] = frame not in invalid[side]

    def random_hit(self, side, slot, priority_share):
        window = self.send_window
        frames = [frame for frame in range((5 * slot) // 6 - window - 2, (5 * slot) // 6 + 1)
                  if ref.slot_open(frame) <= slot <= ref.slot_last(frame, window)]
        frame = max(frames) - min(int(self.rng.expovariate(0.25)), len(frames) - 1)
        urgent = self.rng.random() < priority_share
        energy = self.rng.randrange(self.priority_min, 8192) if urgent else self.rng.randrange(1, self.priority_min)
        return {"slot": slot, "frame": frame, "tower": self.rng.randrange(32), "energy": energy,
                "time": self.rng.randrange(64)}

    # testbench time 0 is board time 32 FRAME_BASE
    def board(self, side, digitizer_ns):
        return digitizer_ns + 4 * self.pin_offset[side] - 32 * FRAME_BASE

    def slot_at(self, side, testbench_ns):
        digitizer = testbench_ns + 32 * FRAME_BASE - 4 * self.pin_offset[side]
        return int(digitizer * 3 // 80)

    def frame_at(self, side, testbench_ns):
        return (5 * self.slot_at(side, testbench_ns)) // 6

    def cycle_of(self, side, slot):
        """First core cycle that starts INPUT_CYCLES - 1 cycles or more after the slot end."""
        end = self.board(side, Fraction(80 * (slot + 1), 3)) + 8 * (INPUT_CYCLES - 1)
        return int(-((-(end - 4 * self.core_phase)) // 8))

    def sync_cycle(self):
        return self.sync_ns // 8

    def events(self):
        lines = []
        for side in (0, 1):
            used = set()
            for hit in self.hits[side]:
                cycle = self.cycle_of(side, hit["slot"])
                assert cycle not in used
                used.add(cycle)
                lines.append((cycle, side, ref.hit_record(hit["frame"], hit["tower"], hit["energy"],
                                                           hit["time"], hit["slot"])))
            for frame, valid in sorted(self.statuses[side].items()):
                cycle = self.cycle_of(side, ref.slot_check(frame, self.send_window))
                while cycle in used:
                    cycle += 1
                used.add(cycle)
                lines.append((cycle, side, ref.status_record(frame, valid)))
        lines.sort()
        return lines

    def run(self):
        binary = build()
        work = BUILD / self.name
        work.mkdir(parents=True, exist_ok=True)
        events = work / "events.hex"
        with open(events, "w") as handle:
            for cycle, side, record in self.events():
                word = ((cycle & 0xFFFFFFFF) << 37) | (side << 36) | record
                handle.write(f"{word:018x}\n")
            handle.write(f"{0xFFFFFFFF << 37:018x}\n")
        if self.stream is not None:
            lane = work / "stream.txt"
            lane.write_text("\n".join(self.stream) + "\n")
            self.plusargs.append(f"+stream={lane}")
        result = work / "result.txt"
        if result.exists():
            result.unlink()
        args = ["vvp", "-n", str(binary), f"+events={events}", f"+result={result}",
                f"+pin_offset_a={self.pin_offset[0]}", f"+pin_offset_b={self.pin_offset[1]}",
                f"+core_phase={self.core_phase}", f"+send_window={self.send_window}",
                f"+priority_min={self.priority_min}", f"+end_ns={self.end_ns}",
                f"+sync_ns={self.sync_ns}", f"+frame_base={FRAME_BASE}",
                f"+cable_ab_ps={self.cable_ps[0]}", f"+cable_ba_ps={self.cable_ps[1]}"] + self.plusargs
        run = subprocess.run(args, capture_output=True, text=True, timeout=1800)
        if "FATAL" in run.stdout or run.returncode != 0:
            pytest.fail(f"simulation failed: {run.stdout[-2000:]} {run.stderr[-2000:]}")
        self.errors = [line for line in run.stdout.splitlines() if line.startswith("ERROR")]
        if self.errors and not self.allow_errors:
            pytest.fail(f"simulation reported {len(self.errors)} errors, first: {self.errors[0]}")
        if not result.exists():
            pytest.fail("simulation wrote no result")
        return Result(self, result)


# ---------------------------------------------------------------------
# Result parsing and checks
# ---------------------------------------------------------------------

class Result:
    def __init__(self, scenario, path):
        self.scenario = scenario
        self.halo = [[], []]
        self.states = [[], []]
        self.ends = [[], []]
        self.losses = [[], []]
        self.late = [[], []]
        self.doubles = [[], []]
        self.zeros = [[], []]
        self.composed = [[], []]
        self.discards = [None, None]
        self.loss_counts = [None, None]
        self.double_counts = [None, None]
        self.lag = None
        self.release = None
        self.bits_start_ps = None
        ended = False
        bits = [[], []]
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                values = [int(field) if field.lstrip("-").isdigit() else field for field in fields[1:]]
                if kind == "B":
                    bits[0].append(fields[1][0])
                    bits[1].append(fields[1][1])
                elif kind == "H":
                    self.halo[values[0]].append((values[1], int(fields[3], 16)))
                elif kind == "S":
                    self.states[values[0]].append(tuple(values[1:]))
                elif kind == "T":
                    self.ends[values[0]].append(tuple(values[1:4]))
                elif kind == "L":
                    self.losses[values[0]].append(values[1])
                elif kind == "X":
                    self.late[values[0]].append(values[1])
                elif kind == "D":
                    self.doubles[values[0]].append(values[1])
                elif kind == "Z":
                    self.zeros[values[0]].append(values[1])
                elif kind == "C":
                    self.composed[values[0]].append((values[1], values[2]))
                elif kind == "DISCARDS":
                    self.discards[values[0]] = (values[1], values[2])
                elif kind == "LOSSES":
                    self.loss_counts[values[0]] = values[1]
                elif kind == "DOUBLES":
                    self.double_counts[values[0]] = values[1]
                elif kind == "LAG":
                    self.lag = values[0]
                elif kind == "RELEASE":
                    self.release = values[0]
                elif kind == "BITS0":
                    self.bits_start_ps = values[0]
                elif kind == "END":
                    ended = True
                else:
                    pytest.fail(f"unparsed result line: {line.strip()}")
        if not ended or self.lag is None or self.release is None or self.bits_start_ps is None:
            pytest.fail("result file incomplete")
        if None in self.discards or None in self.loss_counts or None in self.double_counts:
            pytest.fail("counters missing from the result")
        self.bits = ["".join(side_bits) for side_bits in bits]
        self.lag_ns = self.lag * Fraction(20, 3)

    def superframe_range(self):
        sc = self.scenario
        first = (sc.sync_ns + 32 * FRAME_BASE + 2000) // 160
        last = int((sc.end_ns + 32 * FRAME_BASE - 200 * 4 - 1000) // 160)
        return first, last

    def expected(self, side, first=None, last=None):
        sc = self.scenario
        low, high = self.superframe_range()
        return ref.relay(sc.hits[side], sc.statuses[side], sc.send_window, sc.priority_min, SIDES[side],
                         low if first is None else first, high if last is None else last)

    def nominal_ns(self, side, superframe):
        sc = self.scenario
        return Fraction(160 * superframe) + self.lag_ns + 4 * sc.pin_offset[side] - 32 * FRAME_BASE

    def exact_ns(self, side, superframe):
        """Start of bit 88 + ceil(2.4 PIN_OFFSET) of board superframe q."""
        offset = -(-12 * self.scenario.pin_offset[side] // 5)
        return Fraction(160 * superframe) + (4 * self.lag + offset) * BIT_NS - 32 * FRAME_BASE

    def pad_shift(self, side, superframe, value, exact=False):
        """Bit shifts from the nominal start at which the value is on the pad."""
        start = Fraction(self.bits_start_ps, 1000)
        if exact:
            position = (self.exact_ns(side, superframe) - start) / BIT_NS
            nominal = round(position)
            assert abs(position - nominal) < Fraction(1, 100), f"lane bits off the board time grid at {position}"
        else:
            nominal = int((self.nominal_ns(side, superframe) - start) / BIT_NS)
        pattern = format(value, "096b")
        stream = self.bits[side]
        return {shift for shift in range(-8, 9)
                if nominal + shift >= 0 and stream[nominal + shift:nominal + shift + 96] == pattern}

    def check_sent(self, side, frames=None, exact=False):
        """Every expected superframe at one common bit shift, which is returned."""
        if frames is None:
            frames, _ = self.expected(side)
        common = set(range(-8, 9))
        for superframe, (fields, codes) in frames.items():
            value = protocol.superframe_bits(superframe, fields, codes)
            shifts = self.pad_shift(side, superframe, value, exact)
            assert shifts, (f"side {side}: superframe {superframe} not found near its time, "
                            f"expected fields {[hex(f) for f in fields]} codes {codes}")
            common &= shifts
        assert len(common) == 1, f"side {side}: no single start fits every superframe: {sorted(common)}"
        return common.pop()

    def release_ps(self, receiver, superframe, slot):
        sc = self.scenario
        half = -(-(sc.pin_offset[receiver] - sc.core_phase) // 2)
        cycle = 20 * superframe + self.release + half + slot - 4 * FRAME_BASE
        return 1000 * (8 * (cycle + 1) + 4 * sc.core_phase)

    def taken(self, receiver):
        return {number: bool(takes) for _, number, takes in self.ends[receiver]}

    def lock_superframe(self, receiver):
        taken = [number for _, number, takes in self.ends[receiver] if takes]
        return taken[0] if taken else None

    def check_received(self, receiver, first, last, frames=None):
        """Halo records of superframes first..last against the other side's superframes."""
        sender = 1 - receiver
        sc = self.scenario
        if frames is None:
            frames, _ = self.expected(sender, first - 10, last)
        own, _ = self.expected(receiver, first - 10, last)
        sent = {q: codes for q, (_, codes) in own.items()}
        taken = self.taken(receiver)
        for superframe in range(first, last + 1):
            expected = ref.halo_records(superframe, sc.send_window, taken, frames, sent)
            low = self.release_ps(receiver, superframe, 0)
            high = self.release_ps(receiver, superframe, 12)
            got = [(time, word) for time, word in self.halo[receiver] if low <= time <= high]
            want = [(self.release_ps(receiver, superframe, slot), word) for slot, word in expected]
            assert got == want, (f"side {receiver} superframe {superframe}: got "
                                 f"{[(t, hex(w)) for t, w in got]} expected {[(t, hex(w)) for t, w in want]}")


def run_and_check(scenario, check_discards=True):
    result = scenario.run()
    first, last = result.superframe_range()
    report = {}
    for sender in (0, 1):
        receiver = 1 - sender
        shift = result.check_sent(sender)
        lock = result.lock_superframe(receiver)
        assert lock is not None, f"side {receiver} never locked"
        result.check_received(receiver, lock + 8, last - 6)
        assert not result.losses[receiver], f"side {receiver} lost lock at {result.losses[receiver]}"
        assert not result.late[receiver], f"side {receiver} late records at {result.late[receiver][:3]}"
        zeros = [time for time in result.zeros[sender] if time > (scenario.sync_ns + 1000) * 1000]
        assert not zeros, f"side {sender}: superframes sent as zeros at {zeros[:3]}"
        _, counts = result.expected(sender, 0, last)
        report[sender] = {"shift": shift, "lock": lock, "discards": result.discards[sender],
                          "expected": counts}
    print(report)
    return result, report


# ---------------------------------------------------------------------


def superframe_at(ns):
    return int((ns + 32 * FRAME_BASE) // 160)


# ---------------------------------------------------------------------
# Listed streams into board b
# ---------------------------------------------------------------------

STREAM_ORIGIN = 200     # superframe q starts at bit 88 + 96 (q - 200) for pin offset 0


def stream_of(superframes, end_ns, shift=lambda q: 0):
    """Lane bits from {q: 96-bit value}; superframe q begins at its nominal bit plus shift(q)."""
    length = int(end_ns * 3 / 5) + 200
    bits = ["0"] * length
    for superframe in sorted(superframes):
        start = 88 + 96 * (superframe - STREAM_ORIGIN) + shift(superframe)
        if 0 <= start and start + 96 <= length:
            bits[start:start + 96] = list(format(superframes[superframe], "096b"))
    return bits


def plain_without_training(superframe, fields, codes):
    """A whitened superframe that keeps its hit slots in a training position."""
    fields = list(fields) + [0] * (3 - len(fields))
    status = 0
    for code in codes:
        status = (status << 2) | code
    value = (((fields[0] << 56) | (fields[1] << 28) | fields[2]) << 12) | (status << 2)
    value |= protocol.crc2(value >> 2, 94)
    return value ^ protocol.whitening(superframe)


def stream_scenario(name, superframes, end_ns, shift=lambda q: 0, **options):
    return Scenario(name, end_ns=end_ns, load=(0.2, 0.2), stream=stream_of(superframes, end_ns, shift),
                    **options)


def receiver_states(result):
    return [state for _, state, _, _ in result.states[1]]


def send_bit_ns(superframe, pin_offset, core_phase, link_phase):
    """First bit of superframe q for link clock edges at board times
    link_phase + 20/3 m (specification section 4.3)."""
    cycle = Fraction(20, 3)
    start = 160 * superframe + 16 + 4 * core_phase
    edge = link_phase + cycle * -((link_phase - start) // cycle)
    return edge + (76 - 2 * core_phase - (-12 * pin_offset // 5)) * BIT_NS
