# =====================================================================
# test_engine_previous.py
# Engine against its previous version on random streams
# =====================================================================

import os
import pathlib
import re
import shutil
import subprocess

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = pathlib.Path(os.environ.get("ENGINE_BUILD", ROOT / "build" / "core" / "engine_unit"))
ENGINE = pathlib.Path(os.environ.get("ENGINE_RTL", ROOT / "rtl" / "engine" / "engine.v"))
PREVIOUS = HERE / "engine" / "engine_previous.v"
BENCH = HERE / "engine" / "engine_compare_tb.v"
TABLE = ROOT / "rtl" / "engine" / "recip_table.hex"

# Rounding bit left out of the late compare, a fault that only a mean one
# below the threshold shows
PLANT = ("{threshold_negated, round_up};", "{threshold_negated, 1'b0};")


def compare(name, engine, seed, cycles, cells=False):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog or vvp is not installed")
    BUILD.mkdir(parents=True, exist_ok=True)
    binary = BUILD / f"compare_{name}.vvp"
    sources = [engine, PREVIOUS, BENCH]
    options = []
    if cells:
        sources.append(ROOT / "sim" / "primitives" / "MULT18X18D.v")
        options.append("-DSYNTHESIS")
    subprocess.run(["iverilog", "-g2005", "-o", str(binary), f'-Pengine_compare_tb.RECIP_FILE="{TABLE}"']
                   + options + [str(s) for s in sources], check=True)
    completed = subprocess.run(["vvp", "-n", str(binary), f"+seed={seed}", f"+cycles={cycles}"],
                               capture_output=True, text=True, timeout=1200)
    summary = re.findall(r"^COMPARE (\d+) cycles (\d+) clusters (\d+) drops (\d+) mismatches$",
                         completed.stdout, re.MULTILINE)
    if len(summary) != 1:
        pytest.fail(f"no COMPARE line in the bench output:\n{completed.stdout[-2000:]}{completed.stderr[-2000:]}")
    compared, clusters, drops, mismatches = (int(field) for field in summary[0])
    assert compared == cycles
    assert clusters > cycles // 4 and drops > cycles // 40, f"{clusters} clusters and {drops} drops are too few"
    first = [line for line in completed.stdout.splitlines() if line.startswith("MISMATCH")][:5]
    return mismatches, first


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_matches_previous_version(seed):
    """Every output of the engine, cycle by cycle, against the engine of
    e209cc7, with random traffic, windows, configuration, count jumps and
    resets."""
    mismatches, first = compare(f"seed{seed}", ENGINE, seed, 30000)
    assert mismatches == 0, f"{mismatches} mismatches, first {first}"


def test_matches_previous_version_on_cells():
    mismatches, first = compare("cells", ENGINE, 4, 10000, cells=True)
    assert mismatches == 0, f"{mismatches} mismatches, first {first}"


def test_comparison_catches_planted_fault(tmp_path):
    text = ENGINE.read_text()
    assert text.count(PLANT[0]) == 1, "the planted fault no longer matches the engine"
    planted = tmp_path / "engine.v"
    planted.write_text(text.replace(*PLANT))
    mismatches, _ = compare("planted", planted, 1, 20000)
    assert mismatches > 0
