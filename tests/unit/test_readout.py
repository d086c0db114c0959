# ============================================================================
# test_readout.py
# Readout unit testbench against the reference events
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "readout"
SOURCES = [ROOT / "rtl" / "readout" / name for name in ("readout.v", "hit_history.v", "event_buffer.v")]
SOURCES.append(ROOT / "rtl" / "common" / "gray_sync.v")
BENCH = ROOT / "tests" / "unit" / "readout" / "tb_readout.v"

sys.path.insert(0, str(ROOT / "tests" / "unit" / "readout"))

import readout_reference as reference  # noqa: E402


def build(name="main", sources=None):
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    command = [iverilog, "-g2005", "-o", str(image), "-s", "tb_readout"]
    command += [str(source) for source in (sources or SOURCES)] + [str(BENCH)]
    subprocess.run(command, check=True, capture_output=True, text=True)
    return image


def run(scenario, name, image=None):
    vvp = shutil.which("vvp")
    assert vvp, "vvp is not installed"
    stimulus = BUILD / f"{name}.txt"
    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus.write_text(scenario.lines())
    result = subprocess.run([vvp, "-n", str(image or build()), f"+stimulus={stimulus}"],
                            capture_output=True, text=True, timeout=900)
    output = result.stdout
    assert result.returncode == 0, output[-3000:]
    assert "ERROR" not in output, [line for line in output.splitlines() if "ERROR" in line][:5]
    assert "DONE" in output.splitlines(), output[-3000:]
    return reference.parse(output)


def compare(events, wanted):
    assert len(events) == len(wanted), (len(events), len(wanted))
    for index, (got, want) in enumerate(zip(events, wanted)):
        assert got == want, f"event {index}\n got  {got.hex()}\n want {want.hex()}"


def busy_flags(accepts):
    return [busy for _, _, busy in accepts]


@pytest.fixture(scope="module")
def image():
    return build()


@pytest.mark.parametrize("readout_frames, prescale, seed", [(2, 4, 1), (0, 1, 2), (3, 3, 3), (5, 0, 4)],
                         ids=["frames2", "frames0_every_map", "frames3", "frames5_taken_as_3"])
def test_event_contents(image, readout_frames, prescale, seed):
    scenario, _ = reference.standard(seed, readout_frames=readout_frames, prescale=prescale)
    events, accepts, highs, _, values = run(scenario, f"contents_{seed}", image)
    wanted, dropped = reference.expected(scenario, busy_flags(accepts))
    assert all(busy == 0 for busy in busy_flags(accepts))
    assert not any(level for _, level in highs)
    compare(events, wanted)
    assert values["DROPPED"] == dropped == 0
    assert sum(1 for event in events if event[4] & 1) >= 1
    assert sum(len(event) for event in events) > 12 * len(events)
