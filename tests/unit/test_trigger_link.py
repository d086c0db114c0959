# ============================================================================
# test_trigger_link.py
# Builds and runs the trigger_link unit testbench
# ============================================================================

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "trigger" / "trigger_link"
SOURCE = ROOT / "rtl" / "trigger" / "trigger_link.v"
LIBRARY = [ROOT / "rtl" / "platform" / "lane_io.v", ROOT / "sim" / "primitives" / "ODDRX2F.v",
           ROOT / "sim" / "primitives" / "CLKDIVF.v"]
BENCH = ROOT / "tests" / "unit" / "trigger_link" / "tb_trigger_link.v"


def build(name, source=SOURCE):
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is not installed"
    for path in LIBRARY:
        assert path.exists(), f"{path} is missing"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    command = [iverilog, "-g2005", "-o", str(image), "-s", "tb_trigger_link", str(source)]
    command += [str(path) for path in LIBRARY] + [str(BENCH)]
    subprocess.run(command, check=True, capture_output=True, text=True)
    return image


def run(image, plusargs):
    vvp = shutil.which("vvp")
    assert vvp, "vvp is not installed"
    result = subprocess.run([vvp, "-n", str(image)] + plusargs, capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout


@pytest.mark.parametrize("shift", [0, 1])
@pytest.mark.parametrize("seed", [1, 2])
def test_trigger_link(shift, seed):
    code, output = run(build("main"), [f"+shift={shift}", f"+seed={seed}"])
    assert code == 0, output
    assert "ERROR" not in output, output
    assert "PASS" in output.splitlines(), output


@pytest.mark.parametrize("seed", [1, 2])
def test_trigger_link_shift_loads(seed):
    # Loads that turn the two-bit shift on and off, the pins checked between words as well
    code, output = run(build("main"), ["+loads", f"+seed={seed}"])
    assert code == 0, output
    assert "ERROR" not in output, output
    assert "shift loads: 14 loads, 1 tight" in output, output
    assert "PASS" in output.splitlines(), output


def test_planted_shift_order_is_caught(tmp_path):
    # Swapping the halves of the shifted group must fail the testbench
    text = SOURCE.read_text()
    planted = text.replace("{previous[2*k +: 2], group[4*k + 2 +: 2]}",
                           "{group[4*k + 2 +: 2], previous[2*k +: 2]}")
    assert planted != text
    source = tmp_path / "trigger_link.v"
    source.write_text(planted)
    code, output = run(build("planted", source), ["+shift=1"])
    assert "FAIL" in output and "data bit" in output, output


def test_planted_stopped_frame_clock_is_caught(tmp_path):
    # A frame clock that starts only with words must fail the testbench
    text = SOURCE.read_text()
    planted = text.replace("if (clock_start)\n            clock_hold <= 16'hFF00;",
                           "if (word_valid && !reset)\n            clock_hold <= 16'hFF00;")
    assert planted != text
    source = tmp_path / "trigger_link.v"
    source.write_text(planted)
    code, output = run(build("planted_clock", source), ["+shift=0"])
    assert "FAIL" in output and "frame clock" in output, output


def test_planted_free_running_frame_clock_is_caught(tmp_path):
    # A frame clock that repeats by itself between spaced words must fail
    text = SOURCE.read_text()
    planted = text.replace("clock_hold <= {clock_hold[11:0], 4'd0};",
                           "clock_hold <= {clock_hold[11:0], clock_hold[15:12]};")
    assert planted != text
    source = tmp_path / "trigger_link.v"
    source.write_text(planted)
    code, output = run(build("planted_rotation", source), ["+shift=1"])
    assert "FAIL" in output and "frame clock word between words" in output, output


def test_planted_clock_resuming_mid_word_is_caught(tmp_path):
    # A frame clock that resumes after a clock loss in the middle of a word must fail
    text = SOURCE.read_text()
    planted = text.replace("clock_quiet <= lost_sync || (clock_quiet && (reset || !clock_start));",
                           "clock_quiet <= lost_sync || (clock_quiet && reset);")
    assert planted != text
    source = tmp_path / "trigger_link.v"
    source.write_text(planted)
    code, output = run(build("planted_quiet", source), ["+shift=0"])
    assert "FAIL" in output and "frame clock high time" in output, output
