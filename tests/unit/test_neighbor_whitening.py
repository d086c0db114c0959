# =====================================================================
# test_neighbor_whitening.py
# Neighbor whitening sequence against the superframe format
# =====================================================================

import pathlib
import random
import shutil
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE / "neighbor_link"))

import neighbor_protocol as protocol  # noqa: E402

BUILD = ROOT / "build" / "neighbor" / "whitening"
SOURCES = [
    ROOT / "rtl" / "neighbor" / "neighbor_whitening.v",
    HERE / "neighbor_link" / "tb_neighbor_whitening.v",
]


def run(numbers):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / "tb_neighbor_whitening.vvp"
    subprocess.run(["iverilog", "-g2005", "-o", str(binary), "-s", "tb_neighbor_whitening"]
                   + [str(source) for source in SOURCES], check=True)
    listing = BUILD / "numbers.hex"
    listing.write_text("".join(f"{number:04x}\n" for number in numbers))
    result = BUILD / "result.txt"
    if result.exists():
        result.unlink()
    subprocess.run(["vvp", "-n", str(binary), f"+numbers={listing}", f"+result={result}",
                    f"+count={len(numbers)}"], check=True, capture_output=True, timeout=600)
    lines = result.read_text().split("\n")
    if "END" not in lines:
        pytest.fail("simulation wrote no complete result")
    sequences = {}
    for line in lines[:lines.index("END")]:
        number, value = line.split()
        sequences[int(number, 16)] = int(value, 16)
    return sequences


def test_neighbor_whitening_sequence():
    rng = random.Random(7)
    numbers = [0, 1, 2, 31, 32, 0x8000, 0xFFFF] + [rng.randrange(1 << 16) for _ in range(64)]
    sequences = run(numbers)
    assert sorted(sequences) == sorted(set(numbers))
    for number in numbers:
        assert sequences[number] == protocol.whitening(number), f"superframe {number:#06x}"
