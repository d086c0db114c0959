# =====================================================================
# test_command_rx.py
# Command receiver unit tests on the serial command lane
# =====================================================================

import pathlib
import shutil
import subprocess

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = ROOT / "build" / "links" / "unit"

COMMAND_LATENCY = 18
SYNC, ACCEPT = 1, 2

SOURCES = [
    ROOT / "rtl" / "platform" / "lane_io.v",
    ROOT / "rtl" / "command" / "command_rx.v",
    ROOT / "sim" / "primitives" / "DELAYF.v",
    ROOT / "sim" / "primitives" / "IDDRX1F.v",
    ROOT / "sim" / "primitives" / "IDDRX2F.v",
    ROOT / "sim" / "primitives" / "ODDRX1F.v",
    ROOT / "sim" / "primitives" / "ODDRX2F.v",
    HERE / "command_rx" / "tb_command_rx.v",
]


# ---------------------------------------------------------------------
# Words
# ---------------------------------------------------------------------

def crc4(value, length):
    register = 0xF
    for position in range(length - 1, -1, -1):
        feedback = ((register >> 3) & 1) ^ ((value >> position) & 1)
        register = (register << 1) & 0xF
        if feedback:
            register ^= 0b0011
    return register


def command_word(kind, payload):
    head = (1 << 27) | (kind << 24) | payload
    return (head << 4) | crc4(head, 28)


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
    binary = BUILD / "tb_command_rx.vvp"
    newest = max(s.stat().st_mtime for s in SOURCES)
    if not binary.exists() or binary.stat().st_mtime < newest:
        subprocess.run(["iverilog", "-g2005", "-o", str(binary), "-s", "tb_command_rx"]
                       + [str(s) for s in SOURCES], check=True)
    return binary


def run(name, commands, **settings):
    """commands: [(start ref cycle, word)], the ref cycle counted from board time 0."""
    binary = build()
    words_path = BUILD / f"command_{name}.hex"
    result = BUILD / f"command_{name}.log"
    lines = [f"{start & 0xFFFFFFFF:08x}{word:08x}\n" for start, word in commands]
    lines += ["ffffffff00000000\n"] * (64 - len(lines))
    words_path.write_text("".join(lines))
    if result.exists():
        result.unlink()
    arguments = [f"+words={words_path}", f"+result={result}"]
    arguments += [f"+{key}={value}" for key, value in settings.items()]
    completed = subprocess.run(["vvp", "-n", str(binary)] + arguments,
                               capture_output=True, text=True, timeout=600)
    if completed.returncode != 0 or "FATAL" in completed.stdout:
        pytest.fail(f"simulation failed:\n{completed.stdout}\n{completed.stderr}")
    return parse(result)


def parse(path):
    if not path.exists():
        pytest.fail(f"no result file {path}")
    events, resets, end = [], [], None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "S":
            events.append(("sync", int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] == "A":
            events.append(("accept", int(fields[1]), int(fields[2])))
        elif fields[0] == "R":
            resets.append(int(fields[1]))
        elif fields[0] == "END":
            gray = int(fields[1])
            count = 0
            while gray:
                count ^= gray
                gray >>= 1
            end = count
        else:
            pytest.fail(f"unparsed line {line!r}")
    if end is None:
        pytest.fail("result file has no END line")
    return events, resets, end


def expected_event(start, kind, payload, core_phase):
    """Core cycle of sync_valid or accept_valid for a start bit in ref cycle start."""
    half = start - core_phase
    cycle = half // 2 + COMMAND_LATENCY
    if kind == SYNC:
        return ("sync", cycle, payload, half % 2)
    return ("accept", cycle, payload)


# ---------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------

@pytest.mark.parametrize("advance", [0.5, 2.0, 3.5])
@pytest.mark.parametrize("core_phase", [0, 1])
def test_sync_and_accept_timing(core_phase, advance):
    # Start bits on both samples of a core cycle, words 4 idle bits apart,
    # bits changing 0.5 to 3.5 ns before the sampling edge.
    commands = [
        (200, command_word(SYNC, 0x000050)),
        (301, command_word(ACCEPT, 0x000051)),
        (337, command_word(ACCEPT, 0xABCDEF)),
        (373, command_word(SYNC, 0xFFFFFF)),
        (410, command_word(SYNC, 0x123456)),
    ]
    events, _, errors = run(f"timing_{core_phase}_{advance}", commands, core_phase=core_phase,
                            advance=advance, end_ns=2500)
    want = [expected_event(start, word >> 28 & 7, word >> 4 & 0xFFFFFF, core_phase)
            for start, word in commands]
    assert events == want
    assert errors == 0


@pytest.mark.parametrize("advance", [0.2, 0.85, 1.5])
@pytest.mark.parametrize("core_phase", [0, 1])
def test_failed_words_leave_sampling(core_phase, advance):
    # Bits change 0.2 to 1.5 ns before the sampling edge. Each failing word
    # is followed, 4 idle bits, 1 us or 1.6 us later, by a sync, an accept or
    # a word of unknown type, which must be taken in its own ref cycle.
    rounds = [(250, SYNC), (36, SYNC), (400, 7), (250, 7), (36, ACCEPT), (400, ACCEPT), (400, SYNC),
              (250, ACCEPT)]
    commands, want, errors = [], [], 0
    for number, (gap, kind) in enumerate(rounds):
        bad_start = 200 + 800 * number + number % 3
        commands.append((bad_start, command_word(SYNC, bad_start // 8 + 3) ^ (1 << (number % 4))))
        errors += 1
        start = bad_start + gap
        commands.append((start, command_word(kind, 0x100 + number)))
        if kind == 7:
            errors += 1
        else:
            want.append(expected_event(start, kind, 0x100 + number, core_phase))
    events, _, counted = run(f"failed_{core_phase}_{advance}", commands, core_phase=core_phase,
                             advance=advance, end_ns=27000)
    assert events == want
    assert counted == errors


def test_first_word_after_reset():
    # The reset ends at a core edge. The first word may start 64 bits later.
    events, resets, _ = run("reset", [], end_ns=3000, reset_ns=1000, reset_length=40)
    assert len(resets) == 2
    release = resets[1]
    start = 2 * release + 64
    commands = [(start, command_word(SYNC, 0x0000AA))]
    events, resets, errors = run("reset", commands, end_ns=3000, reset_ns=1000,
                                 reset_length=40)
    assert resets[1] == release
    assert events == [expected_event(start, SYNC, 0xAA, 0)]
    assert errors == 0


def test_reset_mid_word_and_clean_idle():
    # The first release lets the receiver arm, then a second reset cuts a
    # sync in half. A stray 1 after the release restarts the idle count, so
    # a word 64 bits after the release is not taken, and the next one is.
    reset_ns, reset_length = 1000, 40
    _, resets, _ = run("cut_probe", [], end_ns=4000, reset_ns=reset_ns,
                       reset_length=reset_length)
    release = resets[1]
    cut = 2 * release - 40
    stray = 2 * release + 10
    early = 2 * release + 64
    late = early + 32 + 70
    commands = [
        (cut, command_word(SYNC, 0x000100)),
        (stray, 1 << 31),
        (early, command_word(ACCEPT, 0x000101)),
        (late, command_word(ACCEPT, 0x000102)),
    ]
    events, resets, errors = run("cut", commands, end_ns=4000, reset_ns=reset_ns,
                                 reset_length=reset_length)
    assert resets[1] == release
    assert events == [expected_event(late, ACCEPT, 0x102, 0)]
    assert errors == 0
