# =====================================================================
# test_neighbor_link.py
# Neighbor link unit tests, two boards back to back
# =====================================================================

import pathlib
import random
import shutil
import subprocess
import sys
from fractions import Fraction

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE / "neighbor_link"))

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
    HERE / "neighbor_link" / "tb_neighbor_link.v",
]


# ---------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------

def build():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    for source in SOURCES:
        if not source.exists():
            pytest.fail(f"missing source {source}")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "tb_neighbor_link.vvp"
    newest = max(source.stat().st_mtime for source in SOURCES)
    if not binary.exists() or binary.stat().st_mtime < newest:
        subprocess.run(["iverilog", "-g2005", "-DSIMULATION", "-o", str(binary), "-s", "tb_neighbor_link"]
                       + [str(source) for source in SOURCES], check=True)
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
# Traffic
# ---------------------------------------------------------------------

def test_light_traffic():
    run_and_check(Scenario("light", seed=3, load=(0.3, 0.2)))


def test_overload_codes_and_discards():
    """Bursts beyond the relay rate: codes 1 and 2, and the discard counters."""
    scenario = Scenario("overload", seed=7, load=(1.0, 1.0), priority_share=0.85, end_ns=100000,
                        traffic=(1500, 40000))
    result, report = run_and_check(scenario)
    first, last = result.superframe_range()
    for side in (0, 1):
        frames, counts = result.expected(side, 0, last + 20)
        codes = {code for _, (_, frame_codes) in frames.items() for code in frame_codes}
        assert {1, 2} <= codes, f"side {side}: scenario sent codes {sorted(codes)}"
        normal, urgent = result.discards[side]
        assert (normal, urgent) == (counts["normal"], counts["priority"]), \
            f"side {side}: discards {(normal, urgent)} expected {counts}"


def test_relay_late_and_invalid_frames():
    """A hit in the last slots of its send window and an invalid link frame
    turn the next superframe's codes to 3."""
    window = 28
    extra = []
    for frame in (2200, 2400, 2600):
        slot = ref.slot_last(frame, window)
        assert ref.eligible(slot) > ref.deadline(frame, window)
        extra.append({"slot": slot, "frame": frame, "tower": 3, "energy": 900, "time": 5})
    scenario = Scenario("late", seed=5, load=(0.2, 0.2), extra=(tuple(extra), ()),
                        invalid=((), (2300, 2301)))
    result, _ = run_and_check(scenario)
    frames, counts = result.expected(0, 0, result.superframe_range()[1])
    assert counts["late"] >= 3
    assert result.discards[0][1] >= 3
    for frame in (2200, 2400, 2600):
        superframe = ref.deadline(frame, window) + 1
        assert frames[superframe][1] == [3] * 5
    frames, _ = result.expected(1)
    assert frames[ref.deadline(2300, window) + 1][1] == [3] * 5


def test_first_hit_kept_second_dropped():
    """A second hit of an edge tower in one frame is not relayed."""
    window = 28
    extra = []
    for frame in range(2200, 2300, 10):
        slot = ref.slot_open(frame) + 2
        extra.append({"slot": slot, "frame": frame, "tower": 5, "energy": 700, "time": 1})
        extra.append({"slot": slot + 4, "frame": frame, "tower": 5, "energy": 9, "time": 2})
    scenario = Scenario("double", seed=9, load=(0.2, 0.2), extra=(tuple(extra), ()))
    result, _ = run_and_check(scenario)
    frames, _ = result.expected(0)
    sent = [field for fields, _ in frames.values() for field in fields if field]
    for frame in range(2200, 2300, 10):
        relayed = [field for field in sent if (field >> 24) == 2 and (field >> 6) & 31 == frame % 32
                   and (field >> 11) & 0x1FFF in (700, 9)]
        assert [(field >> 11) & 0x1FFF for field in relayed] == [700]


@pytest.mark.parametrize("pin_offset,core_phase,cable_ab_ps", [(0, 1, 5000), (17, 0, 25000), (39, 1, 0)])
def test_offsets_and_phases(pin_offset, core_phase, cable_ab_ps):
    run_and_check(Scenario(f"offset_{pin_offset}_{core_phase}", seed=pin_offset + 1,
                           pin_offset=(pin_offset, pin_offset), core_phase=core_phase,
                           cable_ab_ps=cable_ab_ps, cable_ba_ps=25000 - cable_ab_ps))


@pytest.mark.parametrize("pin_offset,core_phase", [(0, 0), (1, 0), (2, 0), (3, 0), (4, 1), (5, 1), (17, 0),
                                                   (38, 1), (39, 0)])
def test_first_bit_on_board_grid(pin_offset, core_phase):
    """With the lane bits on the board time grid, superframe q leaves at bit
    88 + ceil(2.4 PIN_OFFSET) of board superframe q. On core_phase 1 the link
    divider starts one edge clock cycle (two lane bits) later, as the core
    divider does on its own edge clock."""
    scenario = Scenario(f"grid_{pin_offset}_{core_phase}", seed=pin_offset + 2, end_ns=20000,
                        pin_offset=(pin_offset, pin_offset), core_phase=core_phase,
                        plusargs=[f"+link_phase={10 * core_phase / 3:.6f}"])
    result = scenario.run()
    for side in (0, 1):
        shift = result.check_sent(side, exact=True)
        assert shift == 0, f"side {side}: superframes leave {shift} lane bits after bit 88 + ceil(2.4 PIN_OFFSET)"


def test_flush_sends_empty_superframes():
    """During a flush the sender drops every record and still sends each
    superframe at its exact bit, empty and with all five codes 3."""
    flush_ns, flush_length = 30000, 8000
    scenario = Scenario("flush", seed=21, load=(0.5, 0.5), end_ns=50000,
                        plusargs=["+link_phase=0", f"+discard_ns={flush_ns}", f"+discard_length={flush_length}"])
    result = scenario.run()
    low = Fraction(flush_ns + 1000)
    high = Fraction(flush_ns + flush_length - 160)
    for side in (0, 1):
        zeros = [time for time in result.zeros[side] if flush_ns * 1000 <= time <= (flush_ns + flush_length) * 1000]
        assert not zeros, f"side {side}: superframes sent as zeros during the flush at {zeros[:3]}"
        numbers = [q for q in range(200, 520) if low <= result.exact_ns(side, q) <= high]
        assert len(numbers) >= 35
        for q in numbers:
            value = protocol.superframe_bits(q, [], [3] * 5)
            assert 0 in result.pad_shift(side, q, value, exact=True), \
                f"side {side}: superframe {q} in the flush is not sent empty with codes 3"


# ---------------------------------------------------------------------
# Receiver on a listed stream (board b's input)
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


def test_idle_stream_never_locks():
    scenario = stream_scenario("stream_idle", {}, 100000)
    result = scenario.run()
    assert 3 not in receiver_states(result) and 2 not in receiver_states(result)
    assert not any(takes for _, _, takes in result.ends[1])


def test_quiet_stream_without_training_never_locks():
    """Empty superframes, also in training positions, at every bit offset."""
    end_ns = 520000
    last = (end_ns + 32000) // 160
    superframes = {q: plain_without_training(q, [], [0] * 5) for q in range(200, last)}
    scenario = stream_scenario("stream_quiet", superframes, end_ns, shift=lambda q: (q // 32) % 96)
    result = scenario.run()
    assert 3 not in receiver_states(result) and 2 not in receiver_states(result)
    assert not any(takes for _, _, takes in result.ends[1])


def test_loaded_stream_holding_training_bits_never_locks():
    """Three hits in every superframe whose energies carry 13-bit runs of the
    training pattern, at every bit offset."""
    end_ns = 520000
    last = (end_ns + 32000) // 160
    pieces = [(protocol.TRAINING >> shift) & 0x1FFF for shift in range(0, 44)]
    superframes = {}
    for q in range(200, last):
        fields = [protocol.pack_hit(slot + 1, pieces[(q + 7 * slot) % 44] or 1, 5 * q - 10, 3)
                  for slot in range(3)]
        superframes[q] = plain_without_training(q, fields, [0] * 5)
    scenario = stream_scenario("stream_loaded", superframes, end_ns, shift=lambda q: (q // 32) % 96)
    result = scenario.run()
    assert 3 not in receiver_states(result) and 2 not in receiver_states(result)


def test_training_outside_window_never_locks():
    """A good stream whose training pattern falls outside the receiver's window."""
    end_ns = 300000
    last = (end_ns + 32000) // 160
    superframes = {q: protocol.superframe_bits(q, [], [0] * 5) for q in range(200, last)}
    wrong = list(range(-20, -7)) + list(range(29, 61))
    scenario = stream_scenario("stream_outside", superframes, end_ns,
                               shift=lambda q: wrong[(q // 32) % len(wrong)])
    result = scenario.run()
    assert 3 not in receiver_states(result)


def test_lock_on_training_and_halo_double_hit():
    """The receiver locks at the 17th training superframe of its search; a
    second hit of a halo row in one frame is dropped and counted."""
    end_ns = 110000
    last = (end_ns + 32000) // 160
    frames = {}
    for q in range(200, last):
        fields = []
        if q % 7 == 3 and not protocol.is_training(q):
            fields = [protocol.pack_hit(4, 800, 5 * q - 6, 9), protocol.pack_hit(4, 300, 5 * q - 6, 11)]
        frames[q] = (fields, [0] * 5)
    superframes = {q: protocol.superframe_bits(q, *frames[q]) for q in frames}
    scenario = stream_scenario("stream_lock", superframes, end_ns)
    result = scenario.run()
    search = [time for time, state, _, _ in result.states[1] if state == 1]
    lock = result.lock_superframe(1)
    assert search and lock is not None
    first_training = min(number for time, number, _ in result.ends[1]
                         if time > search[0] and number % 32 == 0)
    assert lock == first_training + 32 * SEARCH_TRAININGS
    taken = [number for _, number, takes in result.ends[1] if takes]
    assert taken == list(range(lock, taken[-1] + 1))
    doubles = [q for q in range(lock, last) if q % 7 == 3 and not protocol.is_training(q)
               and result.release_ps(1, q, 1) < (end_ns - 200) * 1000]
    assert result.double_counts[1] == len(doubles) and doubles
    result.check_received(1, lock + 8, last - 6,
                          frames={q: (fields[:1], codes) for q, (fields, codes) in frames.items()})


# ---------------------------------------------------------------------
# Loss, slip, frame count and relock
# ---------------------------------------------------------------------

def superframe_at(ns):
    return int((ns + 32 * FRAME_BASE) // 160)


@pytest.mark.parametrize("slip_ps", [1667, -1667], ids=["repeat", "drop"])
def test_one_bit_slip_is_caught(slip_ps):
    """A one-bit slip of the lane into board b is seen by the next training
    superframe at the latest, and board b relocks after a new search."""
    slip_ns = 95000
    scenario = Scenario(f"slip_{slip_ps}", seed=13, load=(0.3, 0.3), end_ns=200000,
                        plusargs=[f"+slip_ns={slip_ns}", f"+slip_ps={slip_ps}"])
    result = scenario.run()
    first, last = result.superframe_range()
    lock = result.lock_superframe(1)
    assert lock is not None and lock < superframe_at(slip_ns)
    losses = [time for time in result.losses[1] if time > slip_ns * 1000]
    assert losses, "side 1 did not lose lock after the slip"
    slipped = superframe_at(slip_ns)
    next_training = (slipped // 32 + 1) * 32
    caught = [number for time, number, takes in result.ends[1] if time == losses[0]]
    assert losses[0] <= result.release_ps(1, next_training, 0), "slip not caught by the next training"
    taken_after = [number for _, number, takes in result.ends[1] if takes and slipped < number < next_training + 1]
    relocked = [number for _, number, takes in result.ends[1] if takes and number > next_training]
    assert relocked, "side 1 did not relock"
    assert not result.losses[0] and not result.late[0]
    result.check_received(1, relocked[0] + 8, last - 6)
    result.check_received(0, result.lock_superframe(0) + 8, last - 6)
    print({"slipped": slipped, "caught": caught, "taken_after_slip": len(taken_after),
           "relock": relocked[0]})


@pytest.mark.parametrize("offset", [1, 32])
def test_wrong_frame_count_is_caught(offset):
    """A sender whose superframe count is off: off by 1 its training never lines
    up, off by 32 the check fails within a few superframes of any lock, and no
    frame gets a final code other than 3."""
    end_ns = 300000
    last = (end_ns + 32000) // 160
    superframes = {q: protocol.superframe_bits(q + offset, [], [0] * 5) for q in range(200, last)}
    result = stream_scenario(f"stream_count_{offset}", superframes, end_ns).run()
    runs, run = [], 0
    for _, _, takes in result.ends[1]:
        run = run + 1 if takes else 0
        runs.append(run)
    assert max(runs) < 8, f"wrong count held for {max(runs)} superframes"
    finals = [word for time, word in result.halo[1] if not word >> 35 and (word >> 26) & 3 != 3
              and any(time == result.release_ps(1, q, slot) for q in range(200, last)
                      for slot in range(8, 13))]
    assert not finals, f"final codes other than 3: {[hex(word) for word in finals[:3]]}"
    if offset % 32:
        assert not any(takes for _, _, takes in result.ends[1])


@pytest.mark.parametrize("direction", ["ab", "ba"])
def test_direction_relocks_while_other_is_down(direction):
    """Both directions are cut after lock. One comes back after 2 us and
    relocks by itself while the other stays down to the end of the run."""
    receiver = 1 if direction == "ab" else 0
    other = 1 - receiver
    back = direction
    down = "ba" if direction == "ab" else "ab"
    plusargs = [f"+down_{back}_ns=95000", f"+down_{back}_length=2000",
                f"+down_{down}_ns=95000", f"+down_{down}_length=200000"]
    scenario = Scenario(f"down_{direction}", seed=17, load=(0.3, 0.3), end_ns=200000, plusargs=plusargs)
    result = scenario.run()
    first, last = result.superframe_range()
    assert result.losses[receiver] and result.losses[other]
    relocked = [number for _, number, takes in result.ends[receiver] if takes and number > superframe_at(97000)]
    assert relocked, f"side {receiver} did not relock"
    assert not [number for _, number, takes in result.ends[other] if takes and number > superframe_at(97000)]
    result.check_received(receiver, relocked[0] + 8, last - 6)


def test_failing_check_loses_lock():
    """A superframe whose code bits were changed without its check is not
    taken and costs the lock, although it breaks no other rule."""
    end_ns = 110000
    last = (end_ns + 32000) // 160
    bad = 760
    superframes = {q: protocol.superframe_bits(q, [], [0] * 5) for q in range(200, last)}
    superframes[bad] ^= 1 << 4
    result = stream_scenario("stream_check", superframes, end_ns).run()
    lock = result.lock_superframe(1)
    assert lock is not None and lock < bad
    takes = {number: takes for _, number, takes in result.ends[1]}
    assert takes[bad - 1] and not takes[bad] and not takes[bad + 1]
    assert len(result.losses[1]) == 1


# ---------------------------------------------------------------------
# Halo FIFO alone
# ---------------------------------------------------------------------

@pytest.mark.parametrize("late_superframe", [6, 9])
def test_halo_release_and_late_records(late_superframe):
    """Records leave at their release slot; a superframe written too late is
    dropped and counted, status reads code 3 until the receiver has been out
    of lock and locked again, and a second hit of a row is dropped."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"tb_halo_release_{late_superframe}.vvp"
    sources = [ROOT / "rtl" / "neighbor" / "neighbor_halo_fifo.v", HERE / "neighbor_link" / "tb_halo_release.v"]
    subprocess.run(["iverilog", "-g2012", "-DSIMULATION", "-o", str(binary), "-s", "tb_halo_release",
                    f"-Ptb_halo_release.LATE_SUPERFRAME={late_superframe}"] + [str(path) for path in sources],
                   check=True)
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=300)
    released, late, doubles, errors, ended = {}, [], [], 0, False
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "R":
            word = int(fields[3], 16)
            released.setdefault(int(fields[1]), []).append((int(fields[2]) - 1, word))
        elif fields[0] == "L":
            late.append(int(fields[1]))
        elif fields[0] == "D":
            doubles.append(int(fields[1]))
        elif fields[0] == "ERROR":
            errors += 1
        elif fields[0] == "END":
            ended = True
        elif not line.startswith("tests/") and "$finish" not in line:
            pytest.fail(f"unparsed line: {line}")
    assert ended, run.stdout[-2000:]
    assert late_superframe not in released and len(late) == 13 and errors == 13
    # the rows table is cleared during the first superframes after the reset
    for superframe in range(4, 16):
        if superframe == late_superframe:
            continue
        records = released.get(superframe, [])
        assert [slot for slot, _ in records] == [0, 1] + list(range(3, 13)), (superframe, records)
        held = late_superframe < superframe <= late_superframe + 4
        for slot, word in records:
            if slot < 3:
                assert word >> 35 and (word >> 24) & 15 == slot
            else:
                assert (word >> 28) & 127 == (5 * superframe + slot) % 128
                assert (word >> 26) & 3 == (3 if held else 0), (superframe, slot, hex(word))
                assert (word >> 24) & 3 == 1
    assert sorted(set(doubles) & set(range(4, 16))) == [q for q in range(4, 16) if q != late_superframe]


@pytest.mark.parametrize("pin_offset,core_phase", [(0, 0), (0, 1), (3, 0), (17, 1), (39, 0)])
def test_first_superframes_after_sync(pin_offset, core_phase):
    """The sender takes up the board time at superframe ceil((N + 8) / 5), N
    being the first frame after the sync, and sends that superframe and the
    next ones whole at their exact bit, whitened with their own number."""
    sync_ns = 400
    scenario = Scenario(f"first_{pin_offset}_{core_phase}", seed=pin_offset + 31, end_ns=6000,
                        sync_ns=sync_ns, load=(0.0, 0.0), pin_offset=(pin_offset, pin_offset),
                        core_phase=core_phase, plusargs=[f"+link_phase={10 * core_phase / 3:.6f}"])
    result = scenario.run()
    first_frame = FRAME_BASE + -(-(sync_ns - 4 * core_phase) // 32)
    first = -(-(first_frame + 8) // 5)
    for side in (0, 1):
        frames, _ = result.expected(side, first, first + 4)
        for superframe, (fields, codes) in frames.items():
            value = protocol.superframe_bits(superframe, fields, codes)
            assert 0 in result.pad_shift(side, superframe, value, exact=True), \
                f"side {side}: superframe {superframe} is not sent whole at its bit"
