# ============================================================================
# test_frame_timeline.py
# Builds and runs the frame_timeline unit testbench
# ============================================================================

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "trigger" / "frame_timeline"
SOURCE = ROOT / "rtl" / "timeline" / "frame_timeline.v"
BENCH = ROOT / "tests" / "unit" / "frame_timeline" / "tb_frame_timeline.v"


def build(name, parameters, source=SOURCE):
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    command = [iverilog, "-g2005", "-o", str(image), "-s", "tb_frame_timeline"]
    command += [f"-Ptb_frame_timeline.{key}={value}" for key, value in parameters.items()]
    command += [str(source), str(BENCH)]
    subprocess.run(command, check=True, capture_output=True, text=True)
    return image


def run(image, plusargs):
    vvp = shutil.which("vvp")
    assert vvp, "vvp is not installed"
    result = subprocess.run([vvp, "-n", str(image)] + plusargs, capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout


SETTINGS = [
    ("default", {}, []),
    ("phase1_odd_offset", {}, ["+phase=1", "+pin_offset=7"]),
    ("edges", {}, ["+pin_offset=39", "+send_window=1", "+map_read=0"]),
    ("wrap", {}, ["+phase=1", "+pin_offset=12", "+send_window=13", "+map_read=255",
                  "+frame=15728500"]),
    ("payload_above_wrap", {}, ["+frame=16777000"]),
    ("short_latency", {"COMMAND_LATENCY": 10}, ["+pin_offset=3"]),
    ("even_serializer", {"SERIALIZER_LATENCY": 4}, ["+phase=1", "+pin_offset=20"]),
]


@pytest.mark.parametrize("name, parameters, plusargs", SETTINGS, ids=[item[0] for item in SETTINGS])
def test_frame_timeline(name, parameters, plusargs):
    code, output = run(build(name, parameters), plusargs)
    assert code == 0, output
    assert "ERROR" not in output, output
    lines = output.strip().splitlines()
    assert "PASS" in lines, output


def check_planted(directory, name, original, planted, plusargs, messages):
    text = SOURCE.read_text()
    assert text.count(original) == 1, f"{name} no longer matches the source"
    source = directory / "frame_timeline.v"
    source.write_text(text.replace(original, planted))
    code, output = run(build(name, {}, source), plusargs)
    assert "PASS" not in output.splitlines() and all(message in output for message in messages), output


def test_planted_release_offset_is_caught(tmp_path):
    # One ref cycle too late on every release must fail the testbench
    check_planted(tmp_path, "planted", "release_base   <= 10'd258", "release_base   <= 10'd259", [],
                  ["FAIL", "release not at close + 1000 ns"])


def test_planted_early_configuration_is_caught(tmp_path):
    # Copying the registers while synchronized must fail the testbench
    check_planted(tmp_path, "planted_configuration",
                  "    always @(posedge clock) begin\n        if (config_update) begin",
                  "    always @(posedge clock) begin\n        if (1'b1) begin", [],
                  ["FAIL", "not at close"])


def test_planted_count_without_wrap_is_caught(tmp_path):
    # A count that runs on past 15 x 2^20 frames must fail the wrap setting
    check_planted(tmp_path, "planted_wrap", "count_step = (next[25:22] == 4'hF) ? 26'd0 : next;",
                  "count_step = next;", ["+frame=15728500"], ["ERROR", "frame count"])
