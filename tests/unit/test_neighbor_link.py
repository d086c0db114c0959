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

import neighbor_reference as ref  # noqa: E402

BUILD = ROOT / "build" / "neighbor" / "unit"
FRAME_BASE = 1000
BIT_NS = Fraction(5, 3)
LINK_NS = Fraction(20, 3)
SEARCH_PERIODS = 103
LOCK_RUN = 8

SOURCES = [
    ROOT / "rtl" / "neighbor" / "neighbor_check.v",
    ROOT / "rtl" / "neighbor" / "neighbor_relay_queue.v",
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

def build(latency):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    for source in SOURCES:
        if not source.exists():
            pytest.fail(f"missing source {source}")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"tb_neighbor_link_{latency}.vvp"
    newest = max(source.stat().st_mtime for source in SOURCES)
    if not binary.exists() or binary.stat().st_mtime < newest:
        subprocess.run(["iverilog", "-g2005", "-DSIMULATION", "-o", str(binary), "-s", "tb_neighbor_link",
                        f"-Ptb_neighbor_link.EDGE_INPUT_LATENCY={latency}"]
                       + [str(source) for source in SOURCES], check=True)
    return binary


class Scenario:
    """Stimulus of both boards. Side 0 is board a, which relays to board b."""

    def __init__(self, name, seed=1, pin_offset=(0, 0), core_phase=0, send_window=28,
                 priority_min=50, latency=23, end_ns=60000, sync_ns=400, load=(0.5, 0.5),
                 priority_share=0.5, bursts=((), ()), input_delay=None, cable_ab_ps=5000,
                 cable_ba_ps=12000, extra_hits=((), ()), quiet=(), quiet_only_a=False,
                 status_override=((), ()), traffic_start=1500, plusargs=()):
        self.name = name
        self.rng = random.Random(seed)
        self.pin_offset = pin_offset
        self.core_phase = core_phase
        self.send_window = send_window
        self.priority_min = priority_min
        self.latency = latency
        self.end_ns = end_ns
        self.sync_ns = sync_ns
        self.cable_ab_ps = cable_ab_ps
        self.cable_ba_ps = cable_ba_ps
        self.plusargs = list(plusargs)
        self.allow_errors = False
        self.errors = []
        # map store delivery, slot end to the start of the presenting cycle
        self.input_delay = input_delay if input_delay is not None else 8 * latency - 8
        self.hits = [[], []]
        self.statuses = [{}, {}]
        self.present = [{}, {}]
        for side in (0, 1):
            first_slot = self.slot_at(side, sync_ns + traffic_start)
            last_slot = self.slot_at(side, end_ns - 3000)
            hits = ref.make_hits(self.rng, first_slot, last_slot, send_window, load[side],
                                 priority_share, bursts[side])
            if side == 0 or not quiet_only_a:
                hits = [hit for hit in hits
                        if not any(self.slot_at(side, low) <= hit["slot"] <= self.slot_at(side, high)
                                   for low, high in quiet)]
            taken = {hit["slot"] for hit in hits}
            for hit in extra_hits[side]:
                hits = [other for other in hits if other["slot"] != hit["slot"]]
                hits.append(dict(hit))
            self.hits[side] = sorted(hits, key=lambda hit: hit["slot"])
            assert len({hit["slot"] for hit in self.hits[side]}) == len(self.hits[side])
            del taken
            first_frame = (5 * first_slot) // 6 - 40
            last_frame = (5 * last_slot) // 6 + 40
            self.statuses[side], self.present[side] = ref.make_statuses(self.rng, first_frame,
                                                                         last_frame)
            for frame, state in status_override[side]:
                if state is None:
                    self.present[side][frame] = False
                    self.statuses[side].pop(frame, None)
                else:
                    self.present[side][frame] = True
                    self.statuses[side][frame] = state

    # the specification's board time of testbench time 0 is 32 FRAME_BASE
    def board(self, side, digitizer_ns):
        return digitizer_ns + 4 * self.pin_offset[side] - 32 * FRAME_BASE

    def slot_at(self, side, testbench_ns):
        digitizer = testbench_ns + 32 * FRAME_BASE - 4 * self.pin_offset[side]
        return int(digitizer * 3 // 80)

    def cycle_of(self, side, slot, extra=0):
        end = self.board(side, Fraction(80 * (slot + 1), 3)) + self.input_delay + extra
        return int(-((-(end - 4 * self.core_phase)) // 8))

    def events(self):
        lines = []
        for side in (0, 1):
            used = set()
            for hit in self.hits[side]:
                cycle = self.cycle_of(side, hit["slot"])
                assert cycle not in used
                used.add(cycle)
                payload = ((hit["frame"] & 0xFFFFFF) << 42) | (hit["row"] << 38) \
                    | (hit["energy"] << 25) | (hit["time"] << 19) | (ref.eligible(hit["slot"]) & 0x7FFFF)
                lines.append((cycle, side, 1, payload))
            used = set()
            for frame, present in self.present[side].items():
                if not present:
                    continue
                cycle = self.cycle_of(side, ref.slot_check(frame, self.send_window))
                assert cycle not in used
                used.add(cycle)
                payload = (int(self.statuses[side].get(frame, False)) << 24) | (frame & 0xFFFFFF)
                lines.append((cycle, side, 2, payload))
        lines.sort()
        return lines

    def run(self):
        binary = build(self.latency)
        work = BUILD / self.name
        work.mkdir(parents=True, exist_ok=True)
        events = work / "events.hex"
        with open(events, "w") as handle:
            for cycle, side, kind, payload in self.events():
                word = ((cycle & 0xFFFFFFFF) << 72) | (side << 71) | (kind << 68) | payload
                handle.write(f"{word:026x}\n")
            handle.write(f"{0xFFFFFFFF << 72:026x}\n")
        result = work / "result.txt"
        if result.exists():
            result.unlink()
        args = ["vvp", "-n", str(binary), f"+events={events}", f"+result={result}",
                f"+pin_offset_a={self.pin_offset[0]}", f"+pin_offset_b={self.pin_offset[1]}",
                f"+core_phase={self.core_phase}", f"+send_window={self.send_window}",
                f"+priority_min={self.priority_min}", f"+end_ns={self.end_ns}",
                f"+sync_ns={self.sync_ns}", f"+frame_base={FRAME_BASE}",
                f"+cable_ab_ps={self.cable_ab_ps}", f"+cable_ba_ps={self.cable_ba_ps}"] + self.plusargs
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
        self.windows = [[], []]
        self.losses = [[], []]
        self.composed = [[], []]
        self.discards = [None, None]
        self.loss_counts = [None, None]
        self.lag = None
        self.release = None
        self.visible = [[], []]
        self.released = [[], []]
        self.late = [[], []]
        self.bits_start_ps = None
        ended = False
        bits = [[], []]
        resets = []
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "B":
                    bits[0].append(fields[1][0])
                    bits[1].append(fields[1][1])
                    resets.append(fields[1][2])
                elif kind == "H":
                    self.halo[int(fields[1])].append((int(fields[2]), int(fields[3], 16)))
                elif kind == "W":
                    self.windows[int(fields[1])].append((int(fields[2]), int(fields[3]), int(fields[4])))
                elif kind == "L":
                    self.losses[int(fields[1])].append(int(fields[2]))
                elif kind == "C":
                    self.composed[int(fields[1])].append((int(fields[2]), int(fields[3])))
                elif kind == "DISCARDS":
                    self.discards[int(fields[1])] = (int(fields[2]), int(fields[3]))
                elif kind == "LOSSES":
                    self.loss_counts[int(fields[1])] = int(fields[2])
                elif kind == "LAG":
                    self.lag = int(fields[1])
                elif kind == "RELEASE":
                    self.release = int(fields[1])
                elif kind == "V":
                    self.visible[int(fields[1])].append((int(fields[2]), int(fields[3])))
                elif kind == "D":
                    self.released[int(fields[1])].append((int(fields[2]), int(fields[3])))
                elif kind == "X":
                    self.late[int(fields[1])].append(int(fields[2]))
                elif kind == "BITS0":
                    self.bits_start_ps = int(fields[1])
                elif kind == "END":
                    ended = True
                else:
                    pytest.fail(f"unparsed result line: {line.strip()}")
        if not ended or self.lag is None or self.release is None or self.bits_start_ps is None:
            pytest.fail("result file incomplete")
        if None in self.discards or None in self.loss_counts:
            pytest.fail("counters missing from the result")
        self.bits = ["".join(side_bits) for side_bits in bits]
        self.link_reset = "".join(resets)
        self.lag_ns = self.lag * LINK_NS

    def expected(self, side, first=None, last=None):
        sc = self.scenario
        first = self.first_superframe() if first is None else first
        last = self.last_superframe() if last is None else last
        return ref.relay(sc.hits[side], sc.statuses[side], sc.send_window, sc.priority_min,
                         first, last)

    def nominal_ns(self, side, superframe):
        """Testbench time at which superframe q should leave the pad of side."""
        sc = self.scenario
        return Fraction(160 * superframe) + self.lag_ns + 4 * sc.pin_offset[side] - 32 * FRAME_BASE

    def first_superframe(self):
        sc = self.scenario
        return (sc.sync_ns + 32 * FRAME_BASE + 1500) // 160 + 1

    def last_superframe(self):
        sc = self.scenario
        return int((sc.end_ns + 32 * FRAME_BASE - 4 * max(sc.pin_offset) - self.lag_ns - 400) // 160)

    def pad_value(self, side, superframe, shift):
        start = Fraction(self.bits_start_ps, 1000)
        index = int((self.nominal_ns(side, superframe) - start) / BIT_NS) + shift
        text = self.bits[side][index:index + 96]
        return int(text, 2) if len(text) == 96 else None

    def sent(self, side, frames):
        """Find every expected superframe on the pad; returns {q: value} and the bit shift."""
        stream = self.bits[side]
        start = Fraction(self.bits_start_ps, 1000)
        common = set(range(-8, 9))
        values = {}
        for superframe, (value, _, _) in frames.items():
            pattern = format(value, "096b")
            nominal = int((self.nominal_ns(side, superframe) - start) / BIT_NS)
            shifts = {shift for shift in range(-8, 9)
                      if nominal + shift >= 0 and stream[nominal + shift:nominal + shift + 96] == pattern}
            if not shifts:
                window = stream[max(nominal - 8, 0):nominal + 104]
                pytest.fail(f"side {side}: superframe {superframe} not found near its time, "
                            f"expected {value:024x}, pad {window}")
            common &= shifts
            values[superframe] = value
        # an idle superframe can match one bit off as well, so the shift is the
        # one that every superframe allows
        if len(common) != 1:
            pytest.fail(f"side {side}: no single start time fits every superframe: {sorted(common)}")
        return values, common.pop()

    def check_sent(self, side, frames=None):
        if frames is None:
            frames, _ = self.expected(side)
        values, shift = self.sent(side, frames)
        # one link cycle of tolerance on the start time
        assert abs(shift) <= 4, f"side {side}: superframes start {shift} bits off nominal"
        return values, shift

    def release_ps(self, receiver, superframe, slot):
        """Testbench time at which the core cycle after the release cycle of a record begins."""
        sc = self.scenario
        half = -(-(sc.pin_offset[receiver] - sc.core_phase) // 2)
        cycle = 20 * superframe + self.release + half + slot - 4 * FRAME_BASE
        return 1000 * (8 * (cycle + 1) + 4 * sc.core_phase)

    def release_slack(self, receiver):
        """Core cycles from each record's arrival at the read side to its release decision."""
        events = sorted([(time_ps, 0, gray) for time_ps, gray in self.visible[receiver]]
                        + [(time_ps, 1, pointer) for time_ps, pointer in self.released[receiver]])
        arrived = {}
        count = 0
        slack = []
        for time_ps, kind, value in events:
            if kind == 1:
                slack.append((time_ps - arrived[value % 16]) // 8000)
                continue
            binary = 0
            for bit in range(4, -1, -1):
                binary |= (((value >> bit) ^ (binary >> (bit + 1))) & 1) << bit
            while count != binary:
                arrived[count % 16] = time_ps
                count = (count + 1) % 32
        return slack

    def window_superframe(self, receiver, time_ps, number):
        sc = self.scenario
        sender = 1 - receiver
        time_ns = Fraction(time_ps, 1000)
        superframe = int((time_ns + 32 * FRAME_BASE - 4 * sc.pin_offset[sender] - self.lag_ns - 160)
                         // 160)
        for candidate in (superframe, superframe + 1, superframe - 1):
            if candidate % 128 == number:
                return candidate
        pytest.fail(f"side {receiver}: window at {time_ps} ps has q {number}, near {superframe}")

    def check_received(self, receiver, values, shift, bad=()):
        """Records of the receiving side against the superframes the other side sent.
        `bad` lists superframes that reach the receiver corrupted."""
        sc = self.scenario
        sender = 1 - receiver
        windows = self.windows[receiver]
        assert windows, f"side {receiver}: receiver never locked"
        halo = list(self.halo[receiver])
        position = 0
        previous = None
        latencies = []
        cable = Fraction((sc.cable_ab_ps if receiver == 1 else sc.cable_ba_ps), 1000)
        for time_ps, number, run in windows:
            superframe = self.window_superframe(receiver, time_ps, number)
            assert superframe not in bad, f"side {receiver}: corrupted superframe {superframe} taken"
            if previous is None:
                assert run == 1, f"side {receiver}: first locked superframe has run {run}"
            elif superframe == previous[0] + 1:
                assert run == min(previous[1] + 1, 15), f"side {receiver}: run {run} after {previous}"
            else:
                # one bad superframe: relock on the eighth good one after it
                lost = [q for q in range(previous[0] + 1, superframe) if q in bad]
                assert lost and superframe == lost[0] + LOCK_RUN and run == 1, \
                    f"side {receiver}: locked superframes jump from {previous} to {superframe}"
            previous = (superframe, run)
            if superframe not in values:
                continue
            expected = ref.halo_records(superframe, values[superframe], run, sc.send_window)
            got = []
            while len(got) < len(expected):
                assert position < len(halo), f"side {receiver}: records of superframe {superframe} missing"
                got.append(halo[position])
                position += 1
            decoded = [ref.record_of(word) for _, word in got]
            assert decoded == expected, (f"side {receiver} superframe {superframe} run {run}: "
                                         f"got {decoded} expected {expected}")
            slots = ref.record_slots(values[superframe])
            seen = [time_ps for time_ps, _ in got]
            due = [self.release_ps(receiver, superframe, slot) for slot in slots]
            assert seen == due, (f"side {receiver} superframe {superframe}: records at {seen} ps, "
                                 f"release points {due} ps")
            last_bit = self.nominal_ns(sender, superframe) + shift * BIT_NS + cable + 95 * BIT_NS
            fifth_status = Fraction(got[4][0], 1000)
            latencies.append(float((fifth_status - last_bit) / 8))
        return latencies


def composition_delays(result, sender):
    """Core cycles between the fixed composition cycle and the composition."""
    sc = result.scenario
    offset = sc.latency - 5 + (sc.pin_offset[sender] - sc.core_phase + 1) // 2
    delays = []
    for time_ps, superframe in result.composed[sender]:
        if superframe < result.first_superframe():
            continue
        nominal = 160 * superframe - 32 * FRAME_BASE + 8 * offset + 4 * sc.core_phase
        delays.append((superframe, float((Fraction(time_ps, 1000) - 16 - nominal) / 8)))
    if not delays:
        pytest.fail(f"side {sender}: no composition logged")
    return delays


def check_compositions(result, sender, skip=()):
    delays = [(q, delay) for q, delay in composition_delays(result, sender) if q not in skip]
    early = [item for item in delays if item[1] < 0]
    assert not early, f"side {sender}: composed before its cycle: {early[:3]}"
    # NB_TX_LAG allows one core cycle of late composition
    late = [item for item in delays if item[1] > 1]
    assert not late, f"side {sender}: composed late: {late[:3]}"
    return max(delay for _, delay in delays)


def check_both(scenario):
    result = scenario.run()
    report = {}
    for sender in (0, 1):
        receiver = 1 - sender
        late = check_compositions(result, sender)
        values, shift = result.check_sent(sender)
        latencies = result.check_received(receiver, values, shift)
        assert not result.losses[receiver], f"side {receiver} lost lock at {result.losses[receiver]}"
        assert result.loss_counts[receiver] == 0
        _, counts = result.expected(sender)
        normal, urgent = result.discards[sender]
        # discards are counted when the hit leaves its queue, so the count
        # can trail the compositions by a few superframes
        assert normal <= counts["normal"] and urgent <= counts["priority"]
        assert normal >= counts["normal"] - 12 and urgent >= counts["priority"] - 12
        slack = result.release_slack(receiver)
        assert slack and min(slack) >= 0
        report[sender] = {"shift_bits": shift, "latency_cycles": max(latencies),
                          "release_slack_cycles": min(slack),
                          "late_compositions": late, "discards": (normal, urgent),
                          "expected_discards": counts}
    print(report)
    return result, report


# ---------------------------------------------------------------------
# Traffic
# ---------------------------------------------------------------------

def test_light_traffic():
    check_both(Scenario("light", seed=3, load=(0.3, 0.2)))


def test_overload_discards():
    bursts = (((1500, 1800, 1.0),), ((1600, 1700, 1.0),))
    scenario = Scenario("overload", seed=7, load=(0.45, 0.45), bursts=bursts, priority_share=0.4)
    _, report = check_both(scenario)
    for side in (0, 1):
        counts = report[side]["expected_discards"]
        assert counts["normal"] > 0, f"side {side}: scenario produced no normal discard"
    assert report[0]["expected_discards"]["priority"] > 0, "scenario produced no priority discard"


def test_saturated_link():
    """Every slot carries an edge hit, the worst case for the queue walk."""
    scenario = Scenario("saturated", seed=11, load=(1.0, 1.0), priority_share=0.6, end_ns=40000)
    check_both(scenario)


@pytest.mark.parametrize("send_window,pin_offset,core_phase,priority_min", [
    (1, (0, 0), 0, 50),
    (6, (7, 7), 1, 1000),
    (28, (39, 39), 1, 8191),
    (17, (20, 30), 0, 200),
    (28, (30, 20), 1, 50),
])
def test_window_offset_and_phase(send_window, pin_offset, core_phase, priority_min):
    name = f"window{send_window}_offset{pin_offset[0]}_{pin_offset[1]}_phase{core_phase}"
    scenario = Scenario(name, seed=send_window + 3 * pin_offset[0], pin_offset=pin_offset,
                        core_phase=core_phase, send_window=send_window,
                        priority_min=priority_min, load=(0.6, 0.4), end_ns=40000)
    check_both(scenario)


@pytest.mark.parametrize("cable_ab_ps,cable_ba_ps", [(0, 25000), (25000, 0)])
def test_cable_bounds(cable_ab_ps, cable_ba_ps):
    scenario = Scenario(f"cable{cable_ab_ps}", seed=5, load=(0.3, 0.3), end_ns=35000,
                        cable_ab_ps=cable_ab_ps, cable_ba_ps=cable_ba_ps)
    check_both(scenario)


@pytest.mark.parametrize("phase", [0.2, 2.9, 4.6, 6.1])
def test_link_clock_phase(phase):
    scenario = Scenario(f"phase{int(phase * 10)}", seed=9, load=(0.3, 0.3), end_ns=35000,
                        plusargs=[f"+link_phase={phase}"])
    check_both(scenario)


def test_release_margin_at_limits():
    """Halo records at the release limits: board b's superframes reach board a
    65 ns late (25 ns of cable, pin offsets 10 ref cycles apart) and board a's
    reach board b 40 ns early. Every record must be in the FIFO at least two
    core cycles before its release cycle."""
    scenario = Scenario("release_limits", seed=31, pin_offset=(20, 30), load=(0.6, 0.6),
                        end_ns=40000, cable_ab_ps=0, cable_ba_ps=25000)
    _, report = check_both(scenario)
    assert report[1]["release_slack_cycles"] >= 2, report


def test_late_record_flagged():
    """A cable longer than the specification's 25 ns: superframes still arrive
    inside the receiver's window, but their records miss the release point.
    Each late record is reported by the testbench assertion, counted as a loss
    and never released. A late record holds up the one behind it for a cycle,
    so at this lag every record of the side is late."""
    scenario = Scenario("late_record", seed=37, pin_offset=(20, 30), load=(0.6, 0.6),
                        end_ns=30000, cable_ab_ps=0, cable_ba_ps=60000)
    scenario.allow_errors = True
    result = scenario.run()
    assert result.late[0], "no late record at 100 ns of arrival lag"
    assert scenario.errors, "the late-record assertion did not fire"
    # the last toggle can still be in the synchronizer when the count is read
    assert result.loss_counts[0] >= len(result.late[0]) - 1
    assert not result.late[1] and result.loss_counts[1] == 0
    first = result.late[0][0]
    released = [time_ps for time_ps, _ in result.halo[0] if time_ps > first]
    assert not released, f"side 0: {len(released)} records released after the first late one"


def test_late_record_holds_status():
    """Halo FIFO alone: records of superframe 4 arrive during their own
    release window. They are dropped and reported, the records of every other
    superframe leave exactly in their slots, and the status records of at
    least the eight following superframes leave with code 3."""
    late_superframe = 4
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "tb_halo_release.vvp"
    sources = [ROOT / "rtl" / "neighbor" / "neighbor_halo_fifo.v", HERE / "neighbor_link" / "tb_halo_release.v"]
    subprocess.run(["iverilog", "-g2012", "-DSIMULATION", "-o", str(binary), "-s", "tb_halo_release",
                    f"-Ptb_halo_release.LATE_SUPERFRAME={late_superframe}"] + [str(path) for path in sources],
                   check=True)
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=300)
    released = {}
    late = []
    errors = 0
    ended = False
    for line in run.stdout.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "R":
            word = int(fields[3], 16)
            record = ref.record_of(word)
            frame = record[1]
            superframe = frame // 5
            slot = record[2] if record[0] else frame % 5
            released.setdefault(superframe, []).append((int(fields[1]), int(fields[2]) - 1, slot, record))
        elif fields[0] == "L":
            late.append(int(fields[1]))
        elif fields[0] == "ERROR":
            errors += 1
        elif fields[0] == "END":
            ended = True
        elif not line.startswith("tests/") and "$finish" not in line:
            pytest.fail(f"unparsed line: {line}")
    assert ended, run.stdout[-2000:]
    assert late_superframe not in released and len(late) == 8 and errors == 8
    codes = {}
    for superframe in range(1, 16):
        if superframe == late_superframe:
            continue
        records = released.get(superframe, [])
        assert len(records) == 8, (superframe, records)
        for window, decision, slot, record in records:
            assert window == superframe and decision == slot, (superframe, window, decision, slot)
        codes[superframe] = {record[2] for _, _, slot, record in records if record[0] == 0}
    for superframe, values in codes.items():
        held = late_superframe < superframe <= late_superframe + 8
        if held:
            assert values == {3}, (superframe, values)
        elif superframe < late_superframe or superframe > late_superframe + 9:
            assert values == {0}, (superframe, values)


# ---------------------------------------------------------------------
# Directed relay cases
# ---------------------------------------------------------------------

def hit(slot, frame, energy, row=3, time=17):
    return {"slot": slot, "frame": frame, "row": row, "energy": energy, "time": time}


def boundary_scenario(name, quiet_b, traffic_start=1500):
    window = 28
    headers = {slot for slot in range(1700, 2000) if slot % 24 == 0}
    extra = []
    # superframe 300: slot 1796 is eligible for it, slot 1797 only for 301
    extra.append(hit(1796, (5 * 1796) // 6, 900, row=1))
    extra.append(hit(1797, (5 * 1797) // 6, 901, row=2))
    # backlog of priority hits of frames 1515 and 1530
    extra += [hit(slot, 1515, 600 + slot % 50, row=slot % 16) for slot in range(1810, 1830)]
    extra += [hit(slot, 1530, 700 + slot % 50, row=slot % 16) for slot in range(1840, 1870)]
    # frame 1500 loses priority hits, frame 1505 normal hits
    extra += [hit(slot, 1500, 800 + slot % 7, row=4) for slot in range(1830, 1834)]
    extra += [hit(slot, 1505, 10 + slot % 7, row=5) for slot in range(1834, 1840)]
    # tag 31 frames behind the newest frame of superframe 316, and tag 0
    extra.append(hit(ref.slot_last(1545, window), 1545, 55, row=9))
    extra.append(hit(1916, (5 * 1916) // 6, 56, row=10))
    extra = [item for item in extra if item["slot"] not in headers]
    statuses = ((1550, None), (1551, False), (1552, True), (1500, True), (1505, True))
    return Scenario(name, seed=1, load=(0.0, 0.0 if quiet_b else 0.3), extra_hits=(extra, ()),
                    status_override=(statuses, ()), quiet=((0, 10 ** 9),),
                    quiet_only_a=not quiet_b, end_ns=40000, send_window=window,
                    traffic_start=traffic_start)


def test_eligibility_and_deadline_boundaries():
    """Hits in the last eligible slot of a superframe and the first one after
    it, at the latest delivery the map store is allowed; a backlog of
    priority hits that makes one frame lose priority hits and another lose
    normal hits at their deadlines; frames without and with an invalid edge
    status; and hits at both ends of the tag range. Board b carries light
    traffic of its own, so that board a does not see a quiet link (see
    test_quiet_link_alignment)."""
    window = 28
    scenario = boundary_scenario("boundaries", quiet_b=False)
    result, _ = check_both(scenario)
    frames, counts = result.expected(0)
    assert counts["normal"] > 0 and counts["priority"] > 0
    codes = {}
    sent_in = {}
    for superframe, (_, frame_codes, chosen) in frames.items():
        first = ref.first_reported(superframe, window)
        for k, code in enumerate(frame_codes):
            codes[first + k] = code
        for item in chosen:
            sent_in[item["slot"]] = superframe
    assert codes[1500] == 2 and codes[1505] == 1
    assert codes[1550] == 3 and codes[1551] == 3 and codes[1552] == 0
    assert sent_in[1796] == 300 and sent_in[1797] == 301
    oldest = ref.slot_last(1545, window)
    assert ref.newest_frame(sent_in[oldest]) - 1545 == 31
    assert ref.newest_frame(sent_in[1916]) == (5 * 1916) // 6


def test_checker_catches_late_input():
    """A map store slower than EDGE_INPUT_LATENCY must show up as a mismatch."""
    headers = {slot for slot in range(1400, 2400) if slot % 24 == 0}
    extra = [hit(6 * q - 4, (5 * (6 * q - 4)) // 6, 900 + q % 7) for q in range(250, 370, 3)]
    extra = [item for item in extra if item["slot"] not in headers]
    scenario = Scenario("late_input", seed=1, load=(0.0, 0.0), extra_hits=(extra, ()),
                        quiet=((0, 10 ** 9),), end_ns=30000, input_delay=8 * 23 + 24)
    result = scenario.run()
    with pytest.raises(pytest.fail.Exception):
        result.check_sent(0)


# ---------------------------------------------------------------------
# Receiver, errors and resets
# ---------------------------------------------------------------------

@pytest.mark.xfail(strict=True, reason="CRC-2 passes on windows shifted by 3 k bits "
                   "of empty superframes, so a quiet link can lock off its alignment")
def test_quiet_link_alignment():
    """The boundary stimulus with board b quiet: b sends only empty
    superframes with status codes. Their check also passes on windows shifted
    by some multiples of three bits, and the receiver of board a locks on one
    of them and decodes a false hit."""
    result = boundary_scenario("quiet", quiet_b=True, traffic_start=6000).run()
    values, shift = result.check_sent(1)
    result.check_received(0, values, shift)


def test_bit_error_loss_and_relock():
    scenario = Scenario("bit_error", seed=13, load=(0.4, 0.3), end_ns=55000,
                        plusargs=["+flip_ns=40000", "+flip_length_ps=2000"])
    result = scenario.run()
    values, shift = result.check_sent(0)
    # the superframe whose bits were on board a's pad while the cable was flipped
    flip = Fraction(40000)
    bad = [q for q in values if result.nominal_ns(0, q) + shift * BIT_NS <= flip
           < result.nominal_ns(0, q) + shift * BIT_NS + 96 * BIT_NS]
    assert len(bad) == 1
    assert len(result.losses[1]) == 1 and result.loss_counts[1] == 1
    result.check_received(1, values, shift, bad=bad)
    values_back, shift_back = result.check_sent(1)
    result.check_received(0, values_back, shift_back)
    assert not result.losses[0]


def test_link_reset_mid_traffic():
    """link_right reset: both lanes send 0, both receivers search again."""
    start, length = 25000, 3000
    scenario = Scenario("link_reset", seed=17, load=(0.3, 0.3), end_ns=60000,
                        plusargs=[f"+link_reset_ns={start}", f"+link_reset_length={length}"])
    result = scenario.run()
    begin = Fraction(result.bits_start_ps, 1000)
    in_reset = [index for index, flag in enumerate(result.link_reset) if flag == "1"]
    assert in_reset, "link reset not seen"
    for side in (0, 1):
        driven = [index for index in in_reset[3:] if result.bits[side][index] != "0"]
        assert not driven, f"side {side}: lane not 0 during reset at bit {driven[0]}"
    # superframes sent wholly outside the reset match the rules
    reset_low = Fraction(start) - 200
    reset_high = Fraction(start + length) + 200
    for sender in (0, 1):
        frames, _ = result.expected(sender)
        keep = {q: item for q, item in frames.items()
                if not reset_low - 160 <= result.nominal_ns(sender, q) <= reset_high}
        values, shift = result.check_sent(sender, keep)
        receiver = 1 - sender
        windows = result.windows[receiver]
        after = [w for w in windows if w[0] > (start + length) * 1000]
        assert after, f"side {receiver}: no lock after the reset"
        # a full search, then eight good superframes
        relock = Fraction(after[0][0], 1000) - (start + length)
        assert relock >= (SEARCH_PERIODS + LOCK_RUN - 2) * 160, f"side {receiver}: relocked early"
        assert relock <= (SEARCH_PERIODS + LOCK_RUN + 3) * 160, f"side {receiver}: relocked late"
        assert all(number >= 0 for _, number, _ in windows)
        split = Result.__new__(Result)
        split.__dict__.update(result.__dict__)
        split.windows = [list(result.windows[0]), list(result.windows[1])]
        split.halo = [list(result.halo[0]), list(result.halo[1])]
        split.windows[receiver] = after
        split.halo[receiver] = [h for h in result.halo[receiver] if h[0] > (start + length) * 1000]
        split.check_received(receiver, values, shift)


def test_discard_drops_records():
    start, length = 30000, 2000
    scenario = Scenario("discard", seed=19, load=(0.4, 0.4), end_ns=40000,
                        plusargs=[f"+discard_ns={start}", f"+discard_length={length}"])
    result = scenario.run()
    for side in (0, 1):
        during = [h for h in result.halo[side] if start * 1000 + 16000 <= h[0] < (start + length) * 1000]
        assert not during, f"side {side}: records while discarding"
        assert any(h[0] >= (start + length + 200) * 1000 for h in result.halo[side]), \
            f"side {side}: no records after the discard"


def test_core_reset_mid_traffic():
    """Core reset: the lanes keep sending superframes with a good check, the
    receivers lose board time and relock after it returns."""
    start, length = 25000, 1000
    scenario = Scenario("core_reset", seed=23, load=(0.3, 0.3), end_ns=60000,
                        quiet=((start - 2500, start + length + 4000),),
                        plusargs=[f"+core_reset_ns={start}", f"+core_reset_length={length}"])
    result = scenario.run()
    for sender in (0, 1):
        frames, _ = result.expected(sender)
        # Superframes due in the outage carry code 3 and no hits, with a good
        # check. The ones due shortly after it are not compared, because the
        # link status taken before the reset is gone.
        offset = scenario.latency - 5 + (scenario.pin_offset[sender] + 1) // 2
        keep = {}
        for q, item in frames.items():
            due = 160 * q - 32 * FRAME_BASE + 8 * offset
            if start - 8 <= due <= start + length + 600:
                keep[q] = (ref.pack(q, (3,) * 5, []), (3,) * 5, [])
            elif due < start - 8 or due > start + length + 2500:
                keep[q] = item
        result.check_sent(sender, keep)
        receiver = 1 - sender
        assert result.losses[receiver], f"side {receiver}: no loss without board time"
        after = [w for w in result.windows[receiver] if w[0] > (start + length) * 1000]
        assert after, f"side {receiver}: no lock after the core reset"
        during = [h for h in result.halo[receiver] if start * 1000 + 16000 <= h[0] < (start + length) * 1000]
        assert not during, f"side {receiver}: records during the core reset"


# ---------------------------------------------------------------------
# Sender without a frame count
# ---------------------------------------------------------------------

def idle_superframe(value):
    codes, fields = ref.unpack(value)
    return codes == [3] * 5 and fields == [0, 0, 0]


def test_idle_without_frame_count():
    """Before the first sync and while the frame count is lost, every
    superframe carries code 3 for all five frames and empty hit slots. The
    count is dropped one core cycle after a composition, so that the last
    superframe composed with the count is still waiting for the
    transmitter."""
    sync_ns = 4000
    probe = Scenario("idle_probe", seed=29, load=(0.6, 0.6), sync_ns=sync_ns, end_ns=30000)
    offset = probe.latency - 5 + (probe.pin_offset[0] - probe.core_phase + 1) // 2
    superframe = (20000 + 32 * FRAME_BASE) // 160
    due = 160 * superframe - 32 * FRAME_BASE + 8 * offset + 4 * probe.core_phase
    fall, length = due + 24, 2000
    scenario = Scenario("idle", seed=29, load=(0.6, 0.6), sync_ns=sync_ns, end_ns=30000,
                        plusargs=[f"+unsync_ns={fall}", f"+unsync_length={length}"])
    result = scenario.run()
    composed = [q for _, q in result.composed[0]]
    assert superframe in composed and superframe + 1 not in composed[composed.index(superframe):][:1], \
        "the count was not dropped right after a composition"

    # before the first sync the lane carries idle superframes on its own grid
    start = Fraction(result.bits_start_ps, 1000)
    stream = result.bits[0][:int((sync_ns - start) / BIT_NS)]
    ones = [index for index, bit in enumerate(stream) if bit == "1"]
    assert ones, "nothing sent before the first sync"
    checked = 0
    for begin in range(ones[0], len(stream) - 96, 96):
        value = int(stream[begin:begin + 96], 2)
        assert idle_superframe(value), f"superframe at bit {begin} before the sync: {value:024x}"
        checked += 1
    assert checked > 10

    # while the count is lost, on the grid kept by the link domain
    before, _ = result.expected(0, last=superframe - 1)
    _, shift = result.check_sent(0, before)
    checked = 0
    for q in range(superframe, superframe + 20):
        sent = result.nominal_ns(0, q) + shift * BIT_NS
        value = result.pad_value(0, q, shift)
        assert value is not None
        if fall + 60 <= sent and sent + 96 * BIT_NS <= fall + length:
            assert idle_superframe(value), f"superframe {q} sent without a frame count: {value:024x}"
            checked += 1
    assert checked >= 10
