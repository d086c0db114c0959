#!/usr/bin/env python3
# =============================================================================
# run_case.py
# Top-level testbench run against the bit-exact model
# =============================================================================

import argparse
import copy
import fcntl
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from corrientes_model import BoardRun, formats  # noqa: E402
from corrientes_model.commands import command_words  # noqa: E402
from corrientes_model.digitizer import Lane, lane_bits, transmitted_words  # noqa: E402
from corrientes_model.neighbor import incoming_superframes  # noqa: E402
from corrientes_model.registers import CONFIG_BY_NAME, register_address  # noqa: E402
from corrientes_model.timing import SLOT_NS  # noqa: E402

# CORRIENTES_TOP_BUILD moves builds and case folders out of the checkout,
# CORRIENTES_TOP_JOBS sets the Verilator compile jobs
BUILD = Path(os.environ.get("CORRIENTES_TOP_BUILD", ROOT / "build" / "top"))
COMPILE_JOBS = os.environ.get("CORRIENTES_TOP_JOBS", "3")
BENCH = ROOT / "sim" / "tb"
PRIMITIVES = ROOT / "sim" / "primitives"
RTL = ROOT / "rtl"
REAL_TOP = RTL / "top" / "corrientes_top.v"

DOMAIN_NUMBERS = {"core": 0, "control": 1, "link_left": 2, "link_right": 3, "rgmii": 4,
                  "rgmii_rx": 5, "rgmii_tx": 6}
BIT_NS = Fraction(5, 3)
CORE_COUNTERS = ("SEED_DROP", "MISSED_RELEASE", "FLUSH_COUNT", "FLUSH_FRAMES", "SYNC_MATCH",
                 "COMMAND_ERROR", "ACCEPT_COUNT", "ACCEPT_DROPPED", "MAP_OVERRUN", "CANDIDATE_FRAMES")


# =============================================================================
# Bench settings
# =============================================================================

@dataclass
class LaneSetting:
    phase_ps: int = 0
    skew_bits: int = 0
    drift_ps_per_ms: int = 0


def default_lanes():
    """Spread static phases over the unit interval, no skew, no drift."""
    return [LaneSetting(phase_ps=(lane * 613 + 101) % 1667) for lane in range(16)]


@dataclass
class BenchSettings:
    digitizer: list = field(default_factory=default_lanes)
    neighbor: list = field(default_factory=lambda: [LaneSetting(phase_ps=420), LaneSetting(phase_ps=1210)])
    ref_drift_ps: int = 0
    ref_drift_period_ns: int = 0
    lead_ns: int = 6000
    tail_ns: int = 400
    command_phase_ps: int = -2000
    command_spread_ps: int = 0

    def as_dict(self):
        return {
            "digitizer": [vars(lane) for lane in self.digitizer],
            "neighbor": [vars(lane) for lane in self.neighbor],
            "ref_drift_ps": self.ref_drift_ps,
            "ref_drift_period_ns": self.ref_drift_period_ns,
            "lead_ns": self.lead_ns,
            "tail_ns": self.tail_ns,
            "command_phase_ps": self.command_phase_ps,
            "command_spread_ps": self.command_spread_ps,
        }

    @classmethod
    def from_dict(cls, values):
        settings = cls()
        if "digitizer" in values:
            settings.digitizer = [LaneSetting(**lane) for lane in values["digitizer"]]
        if "neighbor" in values:
            settings.neighbor = [LaneSetting(**lane) for lane in values["neighbor"]]
        for name in ("ref_drift_ps", "ref_drift_period_ns", "lead_ns", "tail_ns", "command_phase_ps",
                     "command_spread_ps"):
            if name in values:
                setattr(settings, name, int(values[name]))
        return settings

    def board_to_sim_ps(self, board_ps):
        value = 1000 * self.lead_ns + board_ps
        if self.ref_drift_ps and self.ref_drift_period_ns > 0:
            value += self.ref_drift_ps * math.sin(2 * math.pi * board_ps / (1000.0 * self.ref_drift_period_ns))
        return value

    def sim_to_board_ns(self, sim_ps):
        board_ps = sim_ps - 1000 * self.lead_ns
        for _ in range(8):
            board_ps = sim_ps - (self.board_to_sim_ps(board_ps) - board_ps)
        return board_ps / 1000.0


# =============================================================================
# Case input
# =============================================================================

def load_case(source):
    """(stimulus dict, bench settings dict) from a builder, a dict or a JSON file."""
    if hasattr(source, "to_dict"):
        return source.to_dict(), {}
    if isinstance(source, (str, Path)):
        with open(source) as handle:
            source = json.load(handle)
    source = copy.deepcopy(source)
    if "stimulus" in source:
        return source["stimulus"], source.get("bench", {})
    return source, {}


def board_fraction(value):
    """Model times come as ints or floats of exact fractions with small denominators."""
    return Fraction(str(value)).limit_denominator(1000)


def exact_ns(value, what):
    value = Fraction(str(value)) if not isinstance(value, Fraction) else value
    if value.denominator != 1:
        raise ValueError(f"{what} at {value} ns is not a whole ns")
    return int(value)


# =============================================================================
# Bench input files
# =============================================================================

def pack_bits(bits):
    """Bit array, first bit first, to 16-bit hex words."""
    padded = list(bits) + [0] * (-len(bits) % 16)
    lines = []
    for start in range(0, len(padded), 16):
        value = 0
        for bit in padded[start:start + 16]:
            value = (value << 1) | int(bit)
        lines.append(f"{value:04x}")
    return lines


def write_lane(directory, name, bits, start_ps, setting, table):
    words = pack_bits(bits)
    (directory / f"{name}.hex").write_text("\n".join(words) + "\n")
    table.append(f"{name} {start_ps} {setting.phase_ps} {setting.skew_bits} {setting.drift_ps_per_ms} {len(words)}")


def write_inputs(directory, board_run, stimulus, bench):
    data = board_run.stimulus
    board = board_run.board
    run_end = data.end + bench.tail_ns
    pin_offset = board.digitizer_pin_offset
    table = []

    # Digitizer lanes, lane events applied as the model applies them
    slot_count = math.ceil((run_end - 4 * pin_offset) / SLOT_NS) + 2
    for link in range(8):
        words = transmitted_words(link, slot_count, data.digitizer.get(link, {}))
        events = data.lane_events.get(link, {})
        for lane in (0, 1):
            received = Lane(lane_bits(words, lane), events.get(lane, []), pin_offset).received
            write_lane(directory, f"dig{2 * link + lane:02d}", received, 4000 * pin_offset,
                       bench.digitizer[2 * link + lane], table)

    # Neighbor lanes
    for side in (0, 1):
        arrivals = incoming_superframes(side, data, board, run_end)
        bits = []
        for index, (arrival, value) in enumerate(arrivals):
            if index and arrival - arrivals[index - 1][0] != 160:
                raise ValueError(f"neighbor {side}: superframes are not back to back at {arrival} ns")
            bits.extend((value >> (95 - position)) & 1 for position in range(96))
        # The simulation resolves 1 ps, so a start on the 1/3 ns grid is rounded
        start = arrivals[0][0] if arrivals else Fraction(0)
        write_lane(directory, f"nb{side}", bits, round(start * 1000), bench.neighbor[side], table)
    (directory / "lanes.cfg").write_text("\n".join(table) + "\n")

    # Commands, by start ref cycle
    lines = [f"{start} {word:08x}" for start, word in command_words(stimulus.get("commands", []))]
    (directory / "commands.txt").write_text("\n".join(lines) + "\n")

    # Clock losses and domain resets, board ns
    lines = [f"{exact_ns(start, 'clock loss')} {exact_ns(start, 'clock loss') + exact_ns(length, 'clock loss')}"
             for start, length in stimulus.get("clock_loss", [])]
    (directory / "clock_loss.txt").write_text("\n".join(lines) + "\n")
    resets = sorted((exact_ns(start, "reset"), DOMAIN_NUMBERS[domain], exact_ns(length, "reset"))
                    for start, domain, length in stimulus.get("resets", []))
    lines = [f"{domain} {start} {start + length}" for start, domain, length in resets]
    (directory / "resets.txt").write_text("\n".join(lines) + "\n")

    # Registers: power-up presets, then timed writes through the write port
    presets = []
    for name, value in stimulus.get("registers", {}).items():
        register = CONFIG_BY_NAME[name]
        values = value if isinstance(value, list) else [value]
        for index, item in enumerate(values):
            if int(item) != register.default:
                presets.append((register_address(name, index), int(item) & 0xFFFFFFFF))
    (directory / "presets.hex").write_text("".join(f"{address:03x}{value:08x}\n" for address, value in presets))
    writes = []
    for time_ns, name, index, value in stimulus.get("register_writes", []):
        values = value if isinstance(value, list) else [value]
        for position, item in enumerate(values):
            address = register_address(name, position if isinstance(value, list) else index)
            writes.append((exact_ns(time_ns, "register write"), address, int(item) & 0xFFFFFFFF))
    writes.sort()
    (directory / "registers.txt").write_text("".join(f"{t} {a:03x} {v:08x}\n" for t, a, v in writes))

    # Host frames, preamble start and the bytes after the SFD
    lines = []
    for start, frame in sorted(stimulus.get("host_in", []), key=lambda item: Fraction(str(item[0]))):
        frame = bytes.fromhex(frame)
        lines.append(f"{exact_ns(start, 'host frame')} {len(frame)} {' '.join(f'{byte:02x}' for byte in frame)}")
    (directory / "host_in.txt").write_text("".join(line + "\n" for line in lines))
    return len(presets), len(writes)


# =============================================================================
# Build
# =============================================================================

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


def strip_comments(text):
    return COMMENT.sub(" ", text)


def module_index():
    index = {}
    for path in sorted(list(RTL.rglob("*.v")) + list(PRIMITIVES.glob("*.v"))):
        for name in MODULE.findall(strip_comments(path.read_text())):
            index.setdefault(name, path)
    return index


def instances(text, names):
    """(module, instance) pairs in one source text."""
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) +
                         r")\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    return pattern.findall(text)


def design_files(top):
    """Files of the top module and everything it instantiates, with instance paths."""
    index = module_index()
    if top not in index:
        raise FileNotFoundError(f"module {top} is not in rtl/")
    files = []
    paths = {}
    queue = [(top, "dut")]
    seen = set()
    while queue:
        module, path = queue.pop(0)
        paths.setdefault(module, path)
        if module in seen:
            continue
        seen.add(module)
        source = index[module]
        if source not in files:
            files.append(source)
        text = strip_comments(source.read_text())
        body = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule\b", text, re.DOTALL)
        for child, instance in instances(body.group(1) if body else text, index):
            if child != module:
                queue.append((child, f"{path}.{instance}"))
    return files, paths


def choose_top():
    if REAL_TOP.exists():
        return "corrientes_top", False
    return "pin_skeleton_top", True


def tool_version(tool):
    result = subprocess.run([tool, "--version" if tool == "verilator" else "-V"], capture_output=True, text=True)
    return (result.stdout + result.stderr).splitlines()[0] if (result.stdout + result.stderr) else tool


@dataclass
class Build:
    command: list
    directory: Path
    top: str
    skeleton: bool
    register_bank: str
    clock_reset: str
    seconds: float
    cached: bool


def build(image, simulator="verilator", playback=False):
    if playback:
        top, skeleton, files, paths = "tb_playback_top", False, [], {}
    else:
        top, skeleton = choose_top()
        files, paths = design_files(top)
    bench = sorted(BENCH.glob("*.v"))
    primitives = sorted(PRIMITIVES.glob("*.v"))
    sources = bench + [path for path in primitives if path not in files] + files
    register_bank = paths.get("register_bank", "")
    clock_reset = paths.get("clock_reset", "")

    defines = [f"TB_DUT={top}", "SIMULATION"]
    if register_bank:
        defines.append(f"TB_REGISTER_BANK={register_bank}")
    if clock_reset:
        defines.append(f"TB_CLOCK_RESET={clock_reset}")

    digest = hashlib.sha256()
    digest.update(tool_version("verilator" if simulator == "verilator" else "iverilog").encode())
    digest.update(f"{image} {simulator} {' '.join(defines)}".encode())
    for path in sources + sorted(BENCH.glob("*.vh")) + sorted(RTL.rglob("*.hex")):
        digest.update(str(path.relative_to(ROOT)).encode())
        digest.update(path.read_bytes())
    directory = BUILD / "bin" / f"{'barrel' if image == 0 else 'endcap'}-{simulator}-{top}-{digest.hexdigest()[:16]}"
    directory.mkdir(parents=True, exist_ok=True)

    with open(directory / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        marker = directory / "built"
        started = time.monotonic()
        cached = marker.exists()
        relative = [str(path.relative_to(ROOT)) for path in sources]
        if simulator == "verilator":
            command = [str(directory / "sim")]
            if not cached:
                arguments = ["verilator", "--binary", "--timing", "-j", COMPILE_JOBS, "-Wno-fatal", "-Wno-lint",
                             "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "tb_top",
                             f"-GIMAGE={image}", f"+incdir+{BENCH.relative_to(ROOT)}",
                             "-Mdir", str(directory / "obj"), "-o", str(directory / "sim")]
                arguments += [f"+define+{define}" for define in defines] + relative
                result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=3600)
                (directory / "build.log").write_text(result.stdout + result.stderr)
                if result.returncode != 0:
                    raise RuntimeError(f"verilator build failed:\n{(result.stdout + result.stderr)[-4000:]}")
        else:
            command = ["vvp", "-n", str(directory / "sim.vvp")]
            if not cached:
                arguments = ["iverilog", "-g2012", "-Wno-timescale", "-s", "tb_top", "-P", f"tb_top.IMAGE={image}",
                             "-I", str(BENCH.relative_to(ROOT)), "-o", str(directory / "sim.vvp")]
                arguments += [f"-D{define}" for define in defines] + relative
                result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=3600)
                (directory / "build.log").write_text(result.stdout + result.stderr)
                if result.returncode != 0:
                    raise RuntimeError(f"iverilog build failed:\n{(result.stdout + result.stderr)[-4000:]}")
        if not cached:
            marker.write_text(json.dumps({"seconds": time.monotonic() - started, "top": top}))
            shutil.rmtree(directory / "obj", ignore_errors=True)
        seconds = json.loads(marker.read_text())["seconds"]
    prune_builds(directory)
    return Build(command, directory, top, skeleton, register_bank, clock_reset, seconds, cached)


def prune_builds(keep, count=3):
    """Drop all but the newest builds of one image and simulator that nobody holds."""
    prefix = keep.name.rsplit("-", 1)[0] + "-"
    builds = sorted((path for path in keep.parent.glob(prefix + "*") if path != keep),
                    key=lambda path: path.stat().st_mtime, reverse=True)
    for path in builds[count - 1:]:
        try:
            with open(path / "lock", "w") as lock:
                fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
                shutil.rmtree(path, ignore_errors=True)
        except OSError:
            continue


# =============================================================================
# Log parsing
# =============================================================================

LOG_PATTERNS = {
    "trigger.log": [
        ("TA", re.compile(r"^TA (-?\d+) (-?\d+)$")),
        ("TW", re.compile(r"^TW (-?\d+) (-?\d+) ([0-9a-f]{16})$")),
        ("TC", re.compile(r"^TC (-?\d+) (-?\d+) ([0-9a-f]{4}) ([0-9a-f]{16})$")),
        ("TX", re.compile(r"^TX (-?\d+)$")),
    ],
    "busy.log": [
        ("BUSY", re.compile(r"^BUSY (\d+) ([01xz])$")),
    ],
    "neighbor.log": [
        ("NB", re.compile(r"^NB ([01]) (\d+) (-?\d+) ([0-9a-f]{4})$")),
        ("NX", re.compile(r"^NX ([01]) (\d+)$")),
    ],
    "host.log": [
        ("HF", re.compile(r"^HF (\d+) (\d+) ([01]) ?([0-9a-f]*)$")),
    ],
    "bench.log": [
        ("BENCH", re.compile(r"^BENCH .*$")),
        ("REG", re.compile(r"^REG (-?\d+) ([0-9a-f]{3}) ([0-9a-f]{8}) (\d+)$")),
        ("RESET", re.compile(r"^RESET (\d) ([01]) (\d+)$")),
        ("HOST", re.compile(r"^HOST (-?\d+) (\d+) (\d+)$")),
        ("DOMAIN", re.compile(r"^DOMAIN ([0-7]) ([01xz]) (\d+)$")),
        ("COUNTERS", re.compile(r"^COUNTERS ([0-9a-fxz]{8}) ([0-9a-fxz]{64}) ([0-9a-fxz]{64}) ([0-9a-fxz]{64}) "
                                r"([0-9a-fxz]{16}) ([0-9a-fxz]{16}) ([0-9a-fxz]{80}) ([0-9a-fxz]{80})$")),
        ("ERROR", re.compile(r"^ERROR (.*)$")),
        ("END", re.compile(r"^END (\d+)$")),
    ],
}


def parse_logs(directory, problems):
    parsed = {}
    for name, patterns in LOG_PATTERNS.items():
        path = directory / name
        entries = {kind: [] for kind, _ in patterns}
        parsed[name] = entries
        if not path.exists():
            problems.append(f"{name} was not written")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip():
                continue
            for kind, pattern in patterns:
                match = pattern.match(line)
                if match:
                    entries[kind].append(match.groups())
                    break
            else:
                problems.append(f"{name} line {number} not understood: {line[:120]!r}")
    return parsed


# =============================================================================
# Comparison
# =============================================================================

def describe_trigger(word):
    if word is None:
        return "nothing"
    fields = formats.unpack_trigger_word(word)
    flags = [name for name in ("seed_drain", "late_hits", "invalid_link", "incomplete_halo",
                               "missed_release", "flush", "cand_invalid", "cand_incomplete",
                               "cand_duplicate", "class1") if fields[name]]
    text = (f"{word:016x} frame[3:0]={fields['frame']} count={fields['count']} "
            f"flags={','.join(flags) or '-'}")
    if fields["sum"] or fields["position"]:
        text += (f" position={fields['position']} sum={fields['sum']} mean={fields['mean']} "
                 f"pattern={fields['pattern']:09b}")
    return text + ("" if fields["crc_ok"] else " CRC-BAD")


def describe_superframe(value, number):
    """Fields of a lane value after the whitening of superframe number is removed."""
    fields = formats.unpack_superframe(value, number)
    hits = []
    for field_value in fields.hit_fields:
        if field_value:
            hit = formats.unpack_neighbor_hit(field_value)
            hits.append(f"row {hit['row']} {hit['energy']} MeV tag {hit['tag']} t {hit['time']}")
    check = "ok" if fields.check_ok else "bad"
    training = ""
    if formats.is_training(number):
        training = " training ok" if fields.training_ok else " training bad"
    return f"{value:024x} codes={list(fields.codes)} check {check}{training} hits=[{'; '.join(hits)}]"


def state_at(changes, time_ns):
    state = None
    for moment, value in changes:
        if moment <= time_ns:
            state = value
    return state


def check_time(bench, board_ns, sim_ps, failures, what):
    """The logged simulation time of a bit must map back to its board time."""
    if abs(bench.sim_to_board_ns(sim_ps) - board_ns) > 0.002 and not any(what in item for item in failures):
        failures.append(f"{what} at board time {board_ns} ns logged at simulation {sim_ps} ps, "
                        f"which maps to {bench.sim_to_board_ns(sim_ps):.3f} ns")
    return board_ns


def clock_levels(logs):
    """trig_clk level of every bit that a logged frame slot covers."""
    entries = logs["trigger.log"]
    levels = {}
    slots = [(bit, "ff00") for bit, _, _ in entries["TW"]] + [(bit, clock) for bit, _, clock, _ in entries["TC"]]
    for bit, clock in slots:
        value = int(clock, 16)
        for position in range(16):
            levels[int(bit) + position] = (value >> (15 - position)) & 1
    return levels


def rising_edges(levels, low_ns, high_ns):
    """Bits at which trig_clk rises, for words that lie inside [low_ns, high_ns)."""
    return [bit for bit in sorted(levels) if levels[bit] and levels.get(bit - 1) == 0
            and low_ns <= 2 * bit and 2 * bit + 32 <= high_ns]


def free_clock_windows(result, end_ns):
    """Spans in which the frame clock runs alone with a phase of its own: from
    power-up, and from 1 us after each clock-lost state, to the next load."""
    effects = sorted(board_fraction(epoch["effect_ns"]) for epoch in result["debug"]["epochs"])
    states = result["trigger_state"]
    starts = [Fraction(0)]
    for (_, before), (moment, _) in zip(states, states[1:]):
        if before == "clock_lost":
            starts.append(board_fraction(moment) + 1000)
    windows = []
    for start in starts:
        following = [effect for effect in effects if effect > start]
        windows.append((start, min(following[0] if following else end_ns, end_ns)))
    return windows


def measure_frame_clock(result, logs, end_ns, report):
    """Board time of one rising edge of the free-running frame clock after
    power-up and after each clock loss, as the stimulus field frame_clock_ns."""
    levels = clock_levels(logs)
    phases = []
    failures = []
    for low, high in free_clock_windows(result, end_ns):
        edges = rising_edges(levels, low, high)
        if not edges:
            failures.append(f"no frame clock word seen between {float(low)} and {float(high)} ns, "
                            f"so its phase is unknown")
            phases.append(None)
            continue
        if any((bit - edges[0]) % 16 for bit in edges):
            failures.append(f"frame clock not periodic between {float(low)} and {float(high)} ns")
        phases.append(2 * edges[0])
    report.append("frame clock while unsynchronized, measured: rising edges at "
                  + ", ".join("unknown" if phase is None else f"{phase} + 32 k ns" for phase in phases))
    return phases, failures


def compare_frame_clock(result, logs, end_ns, report):
    """Every rising edge of trig_clk starts a whole 16'hFF00 word whose data is
    the model's word of that bit, or zero where the model has none."""
    levels = clock_levels(logs)
    entries = logs["trigger.log"]
    words = {int(bit): int(word, 16) for bit, _, word in entries["TW"]}
    expected = {int(board_fraction(release) / 2): int(word, 16) for _, release, word in result["trigger"]
                if board_fraction(release) % 2 == 0}

    # Edges near a clock-lost state change are left out, as in the state check
    states = result["trigger_state"]
    changes = [board_fraction(moment) for moment, value in states if value == "clock_lost"]
    changes += [board_fraction(moment) for (_, before), (moment, _) in zip(states, states[1:])
                if before == "clock_lost"]
    edges = rising_edges(levels, 0, end_ns)
    checked = 0
    for bit in edges:
        if any(low - 32 <= 2 * bit < low + 1000 for low in changes):
            continue
        checked += 1
        pattern = [levels.get(bit + position) for position in range(16)]
        if pattern != [1] * 8 + [0] * 8:
            shown = "".join("x" if level is None else str(level) for level in pattern)
            report.append(f"frame clock: {checked} words checked")
            return [f"frame clock word cut: trig_clk from {2 * bit} ns reads {shown}, not 16'hFF00"]
        data = words.get(bit)
        if data is None or data != expected.get(bit, 0):
            report.append(f"frame clock: {checked} words checked")
            seen = "nothing" if data is None else describe_trigger(data) if data else "0"
            return [f"frame clock word at {2 * bit} ns carries {seen}, expected "
                    f"{describe_trigger(expected[bit]) if bit in expected else '0'}"]
    report.append(f"frame clock: {checked} words checked")
    if not checked:
        return ["no frame clock word seen in the run"]
    return []


def compare_trigger(result, logs, bench, end_ns, report):
    entries = logs["trigger.log"]
    frames = {}
    failures = []
    for bit, sim_ps, word in entries["TW"]:
        frames[int(bit)] = ("TW", 0xFF00, int(word, 16))
        check_time(bench, 2 * int(bit), int(sim_ps), failures, "trigger frame")
    for bit, sim_ps, clock, word in entries["TC"]:
        frames[int(bit)] = ("TC", int(clock, 16), int(word, 16))
        check_time(bench, 2 * int(bit), int(sim_ps), failures, "trigger frame")

    for (bit,) in entries["TX"]:
        if 2 * int(bit) >= 0:
            failures.append(f"trigger pins not 0 or 1 at board time {2 * int(bit)} ns")
            break

    # Every released word, exact to the bit
    expected = {}
    for frame, release, word in result["trigger"]:
        if board_fraction(release) % 2:
            failures.append(f"model release of frame {frame} at {release} ns is off the 2 ns bit grid")
            continue
        expected[int(board_fraction(release) / 2)] = (frame, int(word, 16))
    ordered = sorted(expected)
    for earlier, later in zip(ordered, ordered[1:]):
        if later - earlier < 16:
            failures.append(f"model words overlap at the pins: frame {expected[earlier][0]} from {2 * earlier} ns "
                            f"and frame {expected[later][0]} from {2 * later} ns")
            break
    compared = 0
    misses = []
    for bit in sorted(expected):
        frame, word = expected[bit]
        compared += 1
        seen = frames.get(bit)
        if not (seen is not None and seen[0] == "TW" and seen[2] == word):
            misses.append(bit)
    report.append(f"trigger words: {compared} expected, {compared - len(misses)} matched, "
                  f"{len(misses)} wrong or missing")

    # The first miss, and the first of a frame outside a flush where that differs
    shown = misses[:1]
    normal = [bit for bit in misses if not formats.unpack_trigger_word(expected[bit][1])["flush"]]
    if normal and normal[0] not in shown:
        shown.append(normal[0])
    for number, bit in enumerate(shown):
        frame, word = expected[bit]
        seen = frames.get(bit)
        nearby = [other for other in frames if abs(other - bit) <= 64 and frames[other][0] == "TW"
                  and frames[other][2] == word]
        title = "first mismatching frame" if number == 0 else "first mismatching frame outside a flush"
        detail = [f"{title} {frame}, release {2 * bit} ns", f"  expected {describe_trigger(word)}"]
        if seen is None:
            detail.append("  seen     no frame starting at that bit")
        elif seen[0] == "TC":
            detail.append(f"  seen     clock pattern {seen[1]:04x}, data {describe_trigger(seen[2])}")
        else:
            detail.append(f"  seen     {describe_trigger(seen[2])}")
        if nearby:
            detail.append(f"  the expected word was seen at {', '.join(f'{2 * n} ns' for n in nearby)}")
        failures.append("\n".join(detail))

    # Trigger link state in every frame slot that the model fixes
    states = result["trigger_state"]
    losses = [moment for moment, value in states if value == "clock_lost"]

    # The gearing restart after the PLL relock has no specified length, so the
    # microsecond after the clock-lost state ends is left out like its start.
    losses += [moment for (_, before), (moment, _) in zip(states, states[1:]) if before == "clock_lost"]
    unchecked = 0
    wrong_state = None
    starts = sorted(bit for bit in frames if 0 <= 2 * bit and 2 * bit + 32 <= end_ns)
    for bit in starts:
        kind, clock, word = frames[bit]
        start = 2 * bit
        if bit in expected:
            continue
        before, after = state_at(states, start), state_at(states, start + 31)
        if before != after or before == "running" or any(low <= start < low + 1000 for low in losses):
            unchecked += 1
            continue
        if before == "unsynchronized":
            good = kind == "TW" and word == 0
        else:
            good = kind == "TC" and clock == 0 and word == 0
        if not good and wrong_state is None:
            wrong_state = (start, before, clock, word)
    if wrong_state:
        start, state, clock, word = wrong_state
        failures.append(f"trigger link state wrong at {start} ns: expected {state}, seen clock pattern "
                        f"{clock:04x} and data {describe_trigger(word) if word else '0'}")
    report.append(f"trigger link state: {len(starts)} frame slots seen, {unchecked} at a state change "
                  f"left unchecked")

    # Frame slots must tile the run
    previous = None
    for bit in starts:
        if previous is None and 2 * bit > 32:
            failures.append(f"no trigger frame seen before {2 * bit} ns")
            break
        if previous is not None and 2 * (bit - previous) > 32:
            failures.append(f"no trigger frame seen between {2 * previous + 32} and {2 * bit} ns")
            break
        previous = bit
    if not starts:
        failures.append("no trigger frame seen in the run")
    return failures


def compare_busy(result, logs, bench, end_ns, report):
    failures = []
    changes = []
    for sim_ps, level in logs["busy.log"]["BUSY"]:
        if level not in "01":
            failures.append(f"busy_out is {level} at simulation {int(sim_ps)} ps")
            continue
        changes.append((bench.sim_to_board_ns(int(sim_ps)), int(level)))
    expected = result["busy"]
    tolerance = result["debug"]["busy_tolerance_ns"]
    initial = None
    seen = []
    for moment, level in changes:
        if moment <= 0:
            initial = level
        elif moment < end_ns:
            seen.append((moment, level))
    if initial is None:
        failures.append("busy level at board time 0 unknown")
        return failures
    wanted = [(board_fraction(moment), level, tol) for (moment, level), tol in zip(expected, tolerance)]
    if not wanted or wanted[0][0] != 0:
        failures.append("model busy list does not start at board time 0")
        return failures
    if initial != wanted[0][1]:
        failures.append(f"busy is {initial} at board time 0, model says {wanted[0][1]}")
    wanted = [item for item in wanted[1:] if item[0] < end_ns]
    report.append(f"busy: {len(wanted)} changes expected, {len(seen)} seen")
    for position in range(max(len(wanted), len(seen))):
        if position >= len(wanted):
            failures.append(f"busy change to {seen[position][1]} at {seen[position][0]:.1f} ns is not in the model")
            break
        moment, level, tol = wanted[position]
        if position >= len(seen):
            failures.append(f"busy change to {level} at {float(moment)} ns (within {tol} ns) not seen")
            break
        if seen[position][1] != level or abs(seen[position][0] - float(moment)) > tol:
            failures.append(f"busy change {position + 1}: expected {level} at {float(moment)} ns within {tol} ns, "
                            f"seen {seen[position][1]} at {seen[position][0]:.1f} ns")
            break
    return failures


def compare_neighbor(result, logs, bench, report, from_ns=None):
    """from_ns leaves out the superframes sent before it."""
    failures = []
    bits = {0: {}, 1: {}}
    for side, start, sim_ps, value in logs["neighbor.log"]["NB"]:
        check_time(bench, float(int(start) * BIT_NS), int(sim_ps), failures, "neighbor output bit")
        value = int(value, 16)
        for position in range(16):
            bits[int(side)][int(start) + position] = (value >> (15 - position)) & 1
    for side, bit in logs["neighbor.log"]["NX"]:
        failures.append(f"neighbor output {side} not 0 or 1 at bit {bit}")
        break

    def superframe_at(side, start):
        value = 0
        for position in range(96):
            level = bits[side].get(start + position)
            if level is None:
                return None
            value = (value << 1) | level
        return value

    failures += compare_neighbor_idle(result, bits, report)

    send_times = {side: dict((int(q), board_fraction(t)) for q, t in result["debug"]["neighbor_send_ns"][side])
                  for side in ("0", "1")}
    for side in ("0", "1"):
        compared = 0
        wrong = 0
        first = None
        for q, text in result["neighbor_out"][side]:
            q = int(q)
            expected = int(text, 16)
            sent = send_times[side][q]
            if from_ns is not None and sent < from_ns:
                continue
            exact = sent / BIT_NS
            candidates = sorted({math.floor(exact), math.ceil(exact)})
            seen = [superframe_at(int(side), start) for start in candidates]
            if any(value is None for value in seen):
                continue
            compared += 1
            if expected in seen:
                continue
            wrong += 1
            if first is None:
                shift = None
                for offset in range(-200, 201):
                    if superframe_at(int(side), candidates[0] + offset) == expected:
                        shift = offset
                        break
                first = (q, sent, expected, seen[0], shift)
        skipped = "" if from_ns is None else f" from {from_ns} ns"
        report.append(f"neighbor output {side}: {compared} superframes compared{skipped}, {wrong} wrong")
        if first:
            q, sent, expected, seen, shift = first
            text = [f"neighbor output {side}: first mismatching superframe {q}, sent at {float(sent):.3f} ns",
                    f"  expected {describe_superframe(expected, q)}",
                    f"  seen     {describe_superframe(seen, q)}"]
            if shift is not None:
                text.append(f"  the expected superframe was seen {shift} bits ({float(shift * BIT_NS):.2f} ns) away")
            failures.append("\n".join(text))
        if compared == 0 and result["neighbor_out"][side]:
            failures.append(f"neighbor output {side}: no superframe captured to compare")
    return failures


def compare_neighbor_idle(result, bits, report):
    """A side without a frame count sends all zeros, so every whole bit period in
    such a span must read 0."""
    failures = []
    for side in (0, 1):
        checked = 0
        problem = None
        for low, high in result["neighbor_idle"]:
            first = math.ceil(board_fraction(low) / BIT_NS)
            end = math.floor(board_fraction(high) / BIT_NS) - 1
            for position in range(first, end):
                level = bits[side].get(position)
                if level is None or level:
                    what = "not captured" if level is None else "1"
                    problem = (f"neighbor output {side}: bit at {float(position * BIT_NS):.2f} ns is {what} "
                               f"while the board has no frame count (span {float(board_fraction(low)):.1f} to "
                               f"{float(board_fraction(high)):.1f} ns)")
                    break
                checked += 1
            if problem:
                break
        report.append(f"neighbor output {side}: {checked} bits checked zero without a frame count")
        if problem:
            failures.append(problem)
    return failures


def compare_counters(result, logs, report):
    lines = logs["bench.log"]["COUNTERS"]
    if not lines:
        return ["counters not available: the top has no register bank to read them from"]
    status, link_status, late, loss, relay, neighbor, core, double = lines[-1]
    if any(char in "xz" for char in "".join(lines[-1])):
        return [f"counters hold unknown bits: {' '.join(lines[-1])}"]

    def elements(text, count):
        value = int(text, 16)
        return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(count)]

    seen = {"STATUS": int(status, 16), "LINK_STATUS": elements(link_status, 8), "LATE_COUNT": elements(late, 8),
            "LOSS_COUNT": elements(loss, 8), "RELAY_DISCARD": elements(relay, 2),
            "NEIGHBOR_LOSS": elements(neighbor, 2), "DOUBLE_HIT": elements(double, 10)[:8],
            "HALO_DOUBLE_HIT": elements(double, 10)[8:]}
    for name, value in zip(CORE_COUNTERS, elements(core, 10)):
        seen[name] = value
    failures = []
    for name, expected in result["counters"].items():
        if name not in seen:
            failures.append(f"counter {name} not read")
        elif seen[name] != expected:
            failures.append(f"counter {name}: expected {expected}, seen {seen[name]}")
    report.append(f"counters: {len(result['counters'])} compared, {len(failures)} wrong")
    return failures


# A reply or event cut by an rgmii_tx reset ends within this time of the reset
# start, and is sent again whole after it
HOST_CUT_NS = 100
EVENT_PORT = 5001

# A COMMAND write through the host port resets its domains once the protocol
# engine makes it. On an idle engine that is within this time of the end of
# the request at the pins, the time in which a one-word read is answered.
HOST_ACTION_NS = 2000
RGMII_RESET_BIT = 12


def host_resets(stimulus, result):
    """(earliest, latest) start of every rgmii_tx reset: the stimulus resets, and
    COMMAND writes of bit 12 from the bench's register port or the host port."""
    spans = [(Fraction(str(start)), Fraction(str(start)))
             for start, domain, _ in stimulus.get("resets", []) if domain in ("rgmii", "rgmii_tx")]
    writes = result["debug"]["command_writes"]
    for source, allowance in (("bench", 0), ("host", HOST_ACTION_NS)):
        spans += [(board_fraction(moment), board_fraction(moment) + allowance)
                  for moment, value in writes[source] if (value >> RGMII_RESET_BIT) & 1]
    return sorted(spans)


def describe_host(frame):
    if len(frame) < 14:
        return f"{len(frame)} bytes {frame.hex()}"
    kind = int.from_bytes(frame[12:14], "big")
    text = f"{len(frame)} bytes, type {kind:04x}"
    if kind == 0x0800 and len(frame) >= 42 and frame[23] == 17:
        text += f", UDP {int.from_bytes(frame[34:36], 'big')} to {int.from_bytes(frame[36:38], 'big')}, " \
                f"payload {frame[42:-4][:48].hex()}"
    elif kind == 0x0800 and len(frame) >= 42 and frame[23] == 1:
        text += f", ICMP type {frame[34]}, identifier {int.from_bytes(frame[38:40], 'big')}, " \
                f"sequence {int.from_bytes(frame[40:42], 'big')}"
    return text


def host_kind(frame):
    """Event or reply, or None for a frame cut before the byte after its UDP source port."""
    if len(frame) < 37:
        return None
    is_event = (frame[12:14] == b"\x08\x00" and frame[23] == 17
                and int.from_bytes(frame[34:36], "big") == EVENT_PORT)
    return "event" if is_event else "reply"


def check_resends(frames):
    """Every cut frame, but for its last byte, must open the next whole frame of its kind."""
    failures = []
    for position, (moment, good, frame) in enumerate(frames):
        if good:
            continue
        kind = host_kind(frame)
        following = {}
        for _, later_good, later in frames[position + 1:]:
            if later_good:
                following.setdefault(host_kind(later), later)
        candidates = [following.get(kind)] if kind else [following.get("reply"), following.get("event")]
        shown = max(0, len(frame) - 1)
        if not any(later is not None and later[:shown] == frame[:shown] for later in candidates):
            seen = "; ".join(describe_host(later) for later in candidates if later is not None) or "nothing"
            failures.append(f"host frame cut at {moment:.1f} ns after {len(frame)} bytes is not sent again: "
                            f"{describe_host(frame)}, next whole {kind or 'frame'}: {seen}")
    return failures


def compare_host(result, stimulus, logs, bench, report):
    """Replies in the model's order with its don't-care bytes, events by payload,
    and a bad FCS only on a frame that an rgmii_tx reset cut, once per reset,
    and that is sent again whole after it."""
    failures = []
    spans = host_resets(stimulus, result)
    used = set()
    replies, events, frames = [], [], []
    cut = 0
    for sim_ps, _, good, text in logs["host.log"]["HF"]:
        moment = bench.sim_to_board_ns(int(sim_ps))
        frame = bytes.fromhex(text)
        frames.append((moment, good == "1", frame))
        if good == "0":
            span = next((number for number, (low, high) in enumerate(spans)
                         if number not in used and low <= moment <= high + HOST_CUT_NS), None)
            if span is not None:
                used.add(span)
                cut += 1
            else:
                failures.append(f"host frame with a bad FCS at {moment:.1f} ns, outside an rgmii_tx reset: "
                                f"{describe_host(frame)}")
            continue
        (events if host_kind(frame) == "event" else replies).append((moment, frame))
    failures += check_resends(frames)

    expected = [(board_fraction(moment), bytes.fromhex(text), set(unknown))
                for moment, text, unknown in result.get("host_out", [])]
    matched = 0
    for index in range(max(len(expected), len(replies))):
        if index >= len(expected):
            failures.append(f"host reply {index + 1} at {replies[index][0]:.1f} ns is not in the model: "
                            f"{describe_host(replies[index][1])}")
            break
        arrived, wanted, unknown = expected[index]
        if index >= len(replies):
            failures.append(f"host reply {index + 1} to the request that ended at {float(arrived)} ns not seen: "
                            f"{describe_host(wanted)}")
            break
        moment, frame = replies[index]
        same = len(frame) == len(wanted) and all(frame[position] == wanted[position]
                                                 for position in range(len(frame)) if position not in unknown)
        if not same:
            failures.append(f"host reply {index + 1} differs\n  expected {describe_host(wanted)}\n"
                            f"  seen     {describe_host(frame)}")
            break
        if moment <= float(arrived):
            failures.append(f"host reply {index + 1} ends at {moment:.1f} ns, before its request ended at "
                            f"{float(arrived)} ns")
            break
        matched += 1

    wanted_events = [bytes.fromhex(text) for text in result.get("events", [])]
    seen_events = [frame[42:42 + int.from_bytes(frame[38:40], "big") - 8] for _, frame in events]
    if seen_events != wanted_events[:len(seen_events)] or len(seen_events) < len(wanted_events):
        failures.append(f"host events: {len(wanted_events)} in the model, {len(seen_events)} seen, first "
                        f"difference at event {next((n for n, (a, b) in enumerate(zip(seen_events, wanted_events)) if a != b), min(len(seen_events), len(wanted_events))) + 1}")
    report.append(f"host replies: {len(expected)} expected, {matched} matched, {len(replies)} seen; events: "
                  f"{len(wanted_events)} expected, {len(seen_events)} seen; {cut} frames cut by an rgmii_tx reset")
    return failures


# =============================================================================
# Playback of the expected outputs
# =============================================================================

PLANTS = ("word", "release", "busy", "superframe", "idle", "cut")


def write_playback(directory, result, end_ns, bench, plant=None):
    """Expected pin activity for the stand-in top, with one planted fault if asked."""
    words = {board_fraction(release): int(word, 16) for _, release, word in result["trigger"]}
    states = result["trigger_state"]
    offset = (min(words) % 32) if words else Fraction(8)
    candidates = sorted(moment for moment, word in words.items() if formats.unpack_trigger_word(word)["sum"])
    target = candidates[0] if candidates else (min(words) if words else None)
    if plant == "word" and target is not None:
        words[target] ^= 1 << 30
    if plant == "release" and target is not None:
        words[target + 4] = words.pop(target)

    # Idle frames follow the grid of the next word, so a sync that shifts
    # the grid shortens one gap instead of overlapping a word
    frames = {}
    starts = sorted(words)
    moment = offset - 32 * math.ceil((bench.lead_ns + offset) / 32)
    while moment < end_ns + bench.tail_ns:
        following = next((start for start in starts if start >= moment), None)
        if following is not None and moment < following < moment + 32:
            moment = following
        lost = state_at(states, moment) == "clock_lost"
        frames[moment] = ("0000" if lost else "ff00", words.get(moment, 0))
        moment += 32

    # A cut fault runs the clock of the slot before the first word into it,
    # as a word that starts inside a clock word would
    if plant == "cut" and starts:
        before = max(moment for moment in frames if moment < starts[0])
        frames[before] = ("fffc", 0)
    lines = [f"F {int(moment / 2)} {clock} {word:016x}" for moment, (clock, word) in sorted(frames.items())]
    busy = [list(change) for change in result["busy"]]
    if plant == "busy" and len(busy) > 1:
        busy[1][0] = board_fraction(busy[1][0]) + 300
    lines += [f"B {round(board_fraction(moment))} {level}" for moment, level in busy]
    sends = {side: dict((int(q), board_fraction(t)) for q, t in result["debug"]["neighbor_send_ns"][side])
             for side in ("0", "1")}
    planted = False
    for side in ("0", "1"):
        superframes = []
        for q, text in result["neighbor_out"][side]:
            value = int(text, 16)
            if plant == "superframe" and not planted:
                value ^= 1 << 90
                planted = True
            superframes.append((round(sends[side][int(q)] / BIT_NS), value))

        # The stand-in drives 0 until its first superframe, so an idle fault is
        # a superframe of one set bit in the middle of the first span
        if plant == "idle" and side == "0" and result["neighbor_idle"]:
            low, high = (board_fraction(moment) for moment in result["neighbor_idle"][0])
            superframes.append((math.floor((low + high) / 2 / BIT_NS) - 48, 1 << 48))
        lines += [f"N {side} {start} {value:024x}" for start, value in sorted(superframes)]
    (directory / "play.txt").write_text("\n".join(lines) + "\n")


# =============================================================================
# Run
# =============================================================================

@dataclass
class Outcome:
    name: str
    passed: bool
    failures: list
    report: str
    build_seconds: float
    sim_seconds: float
    board_us: float
    directory: Path


def run_case(source, name, simulator="verilator", bench=None, timeout=1800, image=None, playback=None,
             neighbor_from_ns=None):
    """Run one case; playback "clean" or a name from PLANTS replays the model instead of the board.
    neighbor_from_ns leaves the superframes sent before it out of the comparison."""
    stimulus, bench_values = load_case(source)
    settings = bench or BenchSettings.from_dict(bench_values)
    directory = BUILD / "cases" / name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    (directory / "stimulus.json").write_text(json.dumps(stimulus, indent=1))
    (directory / "bench.json").write_text(json.dumps(settings.as_dict(), indent=1))

    # Model
    board_run = BoardRun(copy.deepcopy(stimulus))
    result = board_run.run()
    (directory / "result.json").write_text(json.dumps(result, indent=1))
    end_ns = exact_ns(stimulus["end_ns"], "end")
    presets, writes = write_inputs(directory, board_run, stimulus, settings)
    if playback:
        write_playback(directory, result, end_ns, settings, None if playback == "clean" else playback)
        (directory / "registers.txt").write_text("")
        (directory / "resets.txt").write_text("")
        presets = 0

    # Build and simulate
    image_number = {"barrel": 0, "endcap": 1}[stimulus["image"]] if image is None else image
    compiled = build(image_number, simulator, playback=bool(playback))
    plusargs = [f"+case_dir={directory}", f"+lead_ns={settings.lead_ns}", f"+end_ns={end_ns}",
                f"+tail_ns={settings.tail_ns}", f"+ref_drift_ps={settings.ref_drift_ps}",
                f"+ref_drift_period_ns={settings.ref_drift_period_ns}",
                f"+command_phase_ps={settings.command_phase_ps}",
                f"+command_spread_ps={settings.command_spread_ps}",
                f"+CLKDIVF_PHASE={int(stimulus.get('core_phase', 0))}",
                f"+CLKDIVF_ANCHOR_PS={1000 * settings.lead_ns}"]
    if presets:
        plusargs.append(f"+registers={directory / 'presets.hex'}")
    started = time.monotonic()
    problems = []
    try:
        run = subprocess.run(compiled.command + plusargs, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        code = None
        problems.append(f"simulation timed out after {timeout} s")
    sim_seconds = time.monotonic() - started
    (directory / "sim.out").write_text(output)

    # Checks
    if code not in (0, None):
        problems.append(f"simulator exited with code {code}")
    for line in output.splitlines():
        if line.startswith(("ERROR", "%Error", "FATAL")) or "Assertion failed" in line:
            problems.append(f"simulator: {line[:200]}")
    logs = parse_logs(directory, problems)
    for (text,) in logs["bench.log"]["ERROR"]:
        problems.append(f"bench: {text}")
    if not logs["bench.log"]["END"]:
        problems.append("the bench did not reach the end of the run")
    if presets and not compiled.register_bank:
        problems.append(f"{presets} register presets but no register bank in {compiled.top}")

    top = compiled.top + (f" {playback}" if playback else "")
    report = [f"case {name}: {stimulus['image']}, top {top}, {simulator}, core_phase "
              f"{stimulus.get('core_phase', 0)}, {end_ns / 1000:.2f} us of board time"]
    if compiled.skeleton:
        problems.append("the real top rtl/top/corrientes_top.v does not exist, the pin skeleton was simulated")

    # The frame clock's phase at power-up and after a clock loss is the
    # board's own, so the model takes it from the run unless the case fixes it.
    if "frame_clock_ns" not in stimulus:
        phases, unknown = measure_frame_clock(result, logs, end_ns, report)
        problems += unknown
        measured = dict(copy.deepcopy(stimulus), frame_clock_ns=phases)
        result = BoardRun(measured).run()
        (directory / "result.json").write_text(json.dumps(result, indent=1))
    failures = list(problems)
    failures += compare_frame_clock(result, logs, end_ns, report)
    failures += compare_trigger(result, logs, settings, end_ns, report)
    failures += compare_busy(result, logs, settings, end_ns, report)
    failures += compare_neighbor(result, logs, settings, report, neighbor_from_ns)
    if playback:
        report.append("counters: not compared, the playback top has no register bank")
    else:
        failures += compare_counters(result, logs, report)
    if playback:
        report.append("host frames: not compared, the playback top has no host port")
    else:
        failures += compare_host(result, stimulus, logs, settings, report)
    report.append(f"build {compiled.seconds:.1f} s{' (cached)' if compiled.cached else ''}, simulation "
                  f"{sim_seconds:.1f} s, {(end_ns + settings.lead_ns) / 1000 / max(sim_seconds, 1e-9):.2f} "
                  f"board us per second")
    report.append("PASS" if not failures else f"FAIL, {len(failures)} problems:")
    report += [f"- {failure}" for failure in failures]
    text = "\n".join(report)
    (directory / "report.txt").write_text(text + "\n")
    return Outcome(name, not failures, failures, text, compiled.seconds, sim_seconds,
                   (end_ns + settings.lead_ns) / 1000, directory)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run one stimulus on the top-level testbench and the model.")
    parser.add_argument("case", help="case JSON file (a stimulus, or {stimulus, bench})")
    parser.add_argument("--name", help="run name under build/top/cases/ (default: the file name)")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--core-phase", type=int, choices=(0, 1), help="override the stimulus core_phase")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    parser.add_argument("--playback", choices=("clean",) + PLANTS,
                        help="replay the model's outputs instead of the board, optionally with a planted fault")
    arguments = parser.parse_args(argv)
    stimulus, bench_values = load_case(arguments.case)
    name = arguments.name or Path(arguments.case).stem
    if arguments.core_phase is not None:
        stimulus["core_phase"] = arguments.core_phase
        name += f"_phase{arguments.core_phase}"
    if arguments.playback:
        name += f"_playback_{arguments.playback}"
    outcome = run_case({"stimulus": stimulus, "bench": bench_values}, name, arguments.simulator,
                       timeout=arguments.timeout, playback=arguments.playback)
    print(outcome.report)
    return 0 if outcome.passed else 1


if __name__ == "__main__":
    sys.exit(main())
