# =====================================================================
# test_gray_sync.py
# Staged Gray decode against the direct decode, every value
# =====================================================================

import os
import pathlib
import random
import shutil
import subprocess

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = ROOT / "build" / "common" / "unit"
SOURCE = ROOT / "rtl" / "common" / "gray_sync.v"
BENCH = HERE / "common" / "tb_gray_sync.v"


def build(width):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"tb_gray_sync_{width}.vvp"
    partial = binary.with_name(f"tb_gray_sync_{width}.{os.getpid()}.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-o", str(partial), "-s", "tb_gray_sync",
                             f"-Ptb_gray_sync.WIDTH={width}", str(SOURCE), str(BENCH)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"the bench does not build:\n{result.stdout}{result.stderr}")
    os.replace(partial, binary)
    return binary


def gray(value):
    return value ^ (value >> 1)


def sequence(width):
    """Every Gray value as a counting sequence, then all of them shuffled.

    At 16 bits every value would take over a minute, so the counting runs
    cross each group boundary of the staged decode (bits 4, 8 and 12), the
    top bit and the wrap, and the shuffled part holds 2,048 random values
    and every pattern of each group of four under random other bits."""
    size = 1 << width
    if width <= 11:
        counts = list(range(size))
        shuffled = list(range(size))
    else:
        counts = [count % size for edge in (16, 256, 4096, size // 2, size) for count in range(edge - 64, edge + 64)]
        chooser = random.Random(width)
        shuffled = chooser.sample(range(size), 2048)
        for group in range(0, width, 4):
            for pattern in range(16):
                others = chooser.randrange(size) & ~(15 << group)
                shuffled.append(others | (pattern << group))
    random.Random(width).shuffle(shuffled)
    return [gray(count) for count in counts] + shuffled


def run(width, flip=None):
    binary = build(width)
    values = sequence(width)
    name = f"gray_sync_{width}" + ("" if flip is None else f"_flip_{flip}")
    values_path = BUILD / f"{name}.hex"
    log_path = BUILD / f"{name}.log"
    values_path.write_text("".join(f"{value:x}\n" for value in values))
    if log_path.exists():
        log_path.unlink()
    command = ["vvp", "-n", str(binary), f"+values={values_path}", f"+count={len(values)}", f"+log={log_path}"]
    if flip is not None:
        command.append(f"+flip={flip}")
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not log_path.exists():
        pytest.fail(f"simulation failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    mismatches, checked, ended = [], None, False
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if fields[0] in ("DIRECT", "STAGED"):
            mismatches.append(line)
        elif fields[0] == "CHECKED":
            checked = int(fields[1])
        elif fields[0] == "END":
            ended = True
        else:
            pytest.fail(f"unparsed log line: {line}")
    if not ended or checked is None:
        pytest.fail("the bench log has no END or CHECKED line")
    assert checked == len(values), f"{checked} staged outputs compared for {len(values)} values"
    return mismatches


@pytest.mark.parametrize("width", [1, 4, 5, 11, 16])
def test_staged_decode_one_cycle_behind(width):
    mismatches = run(width)
    assert not mismatches, \
        (f"{len(mismatches)} mismatches (kind, cycle, Gray value, output, expected), first "
         + "; ".join(mismatches[:4]))


def test_compare_reports_a_flipped_bit():
    # bit 0 of the staged output inverted in one cycle must show as exactly
    # that cycle's mismatch
    mismatches = run(5, flip=40)
    assert [line.split()[:2] for line in mismatches] == [["STAGED", "40"]]
