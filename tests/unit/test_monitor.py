# ============================================================================
# test_monitor.py
# Monitor unit testbench against counts rebuilt from its own log
# ============================================================================

import shutil
import subprocess
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "monitor"
SOURCES = [ROOT / "rtl" / "monitor" / "monitor.v", ROOT / "rtl" / "monitor" / "histogram_array.v",
           ROOT / "rtl" / "common" / "gray_sync.v"]
BENCH = ROOT / "tests" / "unit" / "monitor" / "tb_monitor.v"
SATURATED = (1 << 18) - 1


def build(name="main", sources=None):
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    command = [iverilog, "-g2005", "-o", str(image), "-s", "tb_monitor"]
    command += [str(source) for source in (sources or SOURCES)] + [str(BENCH)]
    subprocess.run(command, check=True, capture_output=True, text=True)
    return image


def run(image, plusargs):
    vvp = shutil.which("vvp")
    assert vvp, "vvp is not installed"
    result = subprocess.run([vvp, "-n", str(image)] + plusargs, capture_output=True, text=True, timeout=900)
    output = result.stdout
    assert result.returncode == 0, output[-2000:]
    assert "ERROR" not in output, [line for line in output.splitlines() if "ERROR" in line][:5]
    assert "DONE" in output.splitlines(), output[-2000:]
    lines = [line.split() for line in output.splitlines() if line.strip()]
    checked = [int(line[1]) for line in lines if line[0] == "READS_CHECKED"]
    assert checked and checked[0] > 0, "no register read reached the operand check"
    return lines


def phases(lines):
    """Log lines split at the first page read and at the scope status read."""
    first = next(index for index, line in enumerate(lines) if line[0] == "READ")
    status = next(index for index, line in enumerate(lines) if line[0] == "STATUS_WORD")
    return lines[:first], lines[first:status], lines[status:]


def page_reads(lines, reads="READ"):
    pages = {}
    for line in lines:
        if line[0] == reads:
            pages.setdefault(int(line[1]), {})[int(line[2])] = int(line[3])
    return pages


def expected_pages(traffic):
    hits, means, sums = Counter(), Counter(), Counter()
    for line in traffic:
        if line[0] == "HIT":
            link, index, time = int(line[2]), int(line[3]), int(line[4])
            hits[(8 * index + link, time)] += 1
        elif line[0] == "CLUSTER":
            total, mean = int(line[4]), int(line[5])
            means[mean ^ 0x80] += 1
            sums[255 if total >= 16320 else total // 64] += 1
    pages = {}
    for page in range(8):
        pages[page] = {word: hits[(4 * page + word // 64, word % 64)] for word in range(256)}
    pages[64] = {word: means[word] for word in range(256)}
    pages[65] = {word: sums[word] for word in range(256)}
    pages[66] = {word: 0 for word in range(256)}
    return pages


def scope_expected(lines, source, mode, post, level):
    arm = next(int(line[1]) for line in lines if line[0] == "ARM")
    records, accepts = [], []
    for line in lines:
        kind, cycle = line[0], int(line[1]) if len(line) > 1 and line[1].isdigit() else None
        if cycle is None or cycle < arm:
            continue
        if kind == "ACCEPT":
            accepts.append(cycle)
        if kind == "HIT" and int(line[2]) == source:
            link, index, time, energy = (int(item) for item in line[2:6])
            value = (1 << 35) | (9 << 28) | (index << 23) | (energy << 10) | (time << 4) | 3
            records.append((cycle, value, energy >= level))
        elif kind == "STATUS" and int(line[2]) == source:
            records.append((cycle, int(line[3], 16), False))
        elif kind == "CLUSTER" and int(line[2]) + 8 == source:
            position, total, mean, flags, count = (int(item) for item in line[3:8])
            value = (position << 32) | (total << 15) | (mean << 7) | (flags << 4) | count
            records.append((cycle, value, total >= level))
        elif kind == "ACCEPT" and source == 16:
            value = (int(line[2]) << 16) | (int(line[3]) & 0xFFFF)
            records.append((cycle, value, True))
    captured, trigger = [], None
    for cycle, value, above in records:
        captured.append((cycle, value))
        if trigger is None:
            hit = (mode in (0, 3) or (mode == 1 and any(arm <= moment <= cycle for moment in accepts))
                   or (mode == 2 and above))
            if hit:
                trigger = len(captured) - 1
                if post == 0:
                    break
        elif len(captured) - 1 - trigger == post:
            break
    return captured, trigger


@pytest.fixture(scope="module")
def image():
    return build()


SCOPES = [
    ("link_first_record", ["+seed=3", "+source=2", "+mode=0", "+post=20"]),
    ("engine_level", ["+seed=4", "+source=11", "+mode=2", "+post=40", "+level=60000"]),
    ("hit_level", ["+seed=5", "+source=5", "+mode=2", "+post=0", "+level=7000"]),
    ("after_accept", ["+seed=6", "+source=0", "+mode=1", "+post=100"]),
    ("accept_stream", ["+seed=7", "+source=16", "+mode=2", "+post=5"]),
    ("ring_wrap", ["+seed=8", "+source=3", "+mode=1", "+post=1023", "+traffic=9000"]),
]


@pytest.mark.parametrize("name, plusargs", SCOPES, ids=[item[0] for item in SCOPES])
def test_monitor(image, name, plusargs):
    settings = dict(item[1:].split("=") for item in plusargs)
    lines = run(image, plusargs + ["+reset=1"])
    traffic, scope, rest = phases(lines)

    # Histogram increments and engine sums
    pages = page_reads(scope)
    wanted = expected_pages(traffic)
    for page in wanted:
        assert pages[page] == wanted[page], f"page {page}"
    assert sum(wanted[0].values()) > 20 and sum(wanted[64].values()) > 20
    assert [line for line in scope if line[0] == "LOST"][0][1] == "0"

    # Scope
    source, mode = int(settings["source"]), int(settings["mode"])
    post, level = int(settings["post"]), int(settings.get("level", 0))
    captured, trigger = scope_expected(scope, source, mode, post, level)
    status = int(next(line for line in rest if line[0] == "STATUS_WORD")[1])
    setting = int(next(line for line in scope if line[0] == "SETTING")[2])
    assert setting == (post << 16) | mode
    assert trigger is not None and len(captured) > trigger
    assert (status >> 2) & 3 == 3, "capture not done"
    assert (status >> 16) & 1023 == trigger % 1024
    buffer = page_reads(rest)
    words = [buffer[128 + word // 128][2 * (word % 128)] | (buffer[128 + word // 128][2 * (word % 128) + 1] << 32)
             for word in range(1024)]
    offset = None
    for index, (cycle, value) in enumerate(captured[-1024:]):
        word = words[(len(captured) - min(len(captured), 1024) + index) % 1024]
        assert word & ((1 << 40) - 1) == value, f"scope word {index}"
        offset = offset if offset is not None else (word >> 40) - cycle
        assert (word >> 40) - cycle == offset, f"scope cycle {index}"

    # Clear, saturation and a burst on one link
    cleared = page_reads(rest)
    assert all(value == 0 for value in cleared[0].values())
    assert all(value == 0 for value in cleared[64].values()) and all(value == 0 for value in cleared[65].values())
    assert int(next(line for line in rest if line[0] == "CLEARING")[1]) & 1 == 1
    assert int(next(line for line in rest if line[0] == "SATURATED")[1]) == SATURATED
    losses = [int(line[1]) for line in lines if line[0] == "LOST"]
    burst = sum(int(line[2]) for line in rest if line[0] == "BURST")
    assert losses[-1] > 0 and burst + losses[-1] == 40

    # Core reset
    assert int(next(line for line in rest if line[0] == "IN_RESET")[1]) == 0
    assert int(next(line for line in rest if line[0] == "AFTER_RESET")[1]) == 0
    assert int(next(line for line in rest if line[0] == "AFTER_RESET_STATUS")[1]) & 0xC == 0


def test_planted_wrapping_counter_is_caught(tmp_path):
    # A counter that wraps past its top must fail the saturation check
    text = SOURCES[1].read_text()
    planted = text.replace("active && !saturated && (phase[2]", "active && (phase[2]")
    assert planted != text
    source = tmp_path / "histogram_array.v"
    source.write_text(planted)
    lines = run(build("planted", [SOURCES[0], source, SOURCES[2]]), ["+seed=3", "+traffic=500"])
    assert int(next(line for line in lines if line[0] == "SATURATED")[1]) != SATURATED
