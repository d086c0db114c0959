# ============================================================================
# test_cluster_queue.py
# Builds and runs the cluster_queue unit testbench
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "trigger" / "cluster_queue"
SOURCES = [ROOT / "rtl" / "trigger" / "cluster_queue.v", ROOT / "rtl" / "trigger" / "cluster_history.v",
           ROOT / "rtl" / "map" / "map_ram.v"]
BENCH = ROOT / "tests" / "unit" / "cluster_queue" / "tb_cluster_queue.v"

if str(ROOT / "model") not in sys.path:
    sys.path.insert(0, str(ROOT / "model"))

from corrientes_model import formats  # noqa: E402

ENGINE_LATENCY = 12


def build(name, sources=SOURCES, parameters=None):
    iverilog = shutil.which("iverilog")
    assert iverilog, "iverilog is not installed"
    BUILD.mkdir(parents=True, exist_ok=True)
    image = BUILD / f"{name}.vvp"
    command = [iverilog, "-g2005", "-o", str(image), "-s", "tb_cluster_queue"]
    command += [f"-Ptb_cluster_queue.{key}={value}" for key, value in (parameters or {}).items()]
    command += [str(source) for source in sources] + [str(BENCH)]
    subprocess.run(command, check=True, capture_output=True, text=True)
    return image


def run(image, plusargs):
    vvp = shutil.which("vvp")
    assert vvp, "vvp is not installed"
    result = subprocess.run([vvp, "-n", str(image)] + plusargs, capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout


def model_words(output):
    """Expected words rebuilt with the model's trigger word packer."""
    names = ("frame", "count", "seed_drain", "late_hits", "invalid_link", "incomplete_halo",
             "missed_release", "flush", "position", "sum", "mean", "pattern", "cand_invalid",
             "cand_incomplete", "cand_duplicate", "candidate")
    expected = []
    for line in output.splitlines():
        if line.startswith("EXPECT "):
            fields = dict(zip(names, (int(value) for value in line.split()[1:])))
            if not fields.pop("candidate"):
                for name in ("position", "sum", "mean", "pattern", "cand_invalid", "cand_incomplete",
                             "cand_duplicate"):
                    fields[name] = 0
            expected.append(formats.pack_trigger_word(**fields))
    return expected


def released_words(output):
    return [int(line.split()[2], 16) for line in output.splitlines() if line.startswith("WORD ")]


SETTINGS = [
    ("default", ["+seed=1"]),
    ("first_release_cycle", [f"+release={17 + ENGINE_LATENCY}", "+seed=2"]),
    ("one_cycle_early", [f"+release={16 + ENGINE_LATENCY}", "+seed=3"]),
    ("last_release_cycle", [f"+release={80 + ENGINE_LATENCY}", "+seed=4"]),
    ("one_cycle_late", [f"+release={81 + ENGINE_LATENCY}", "+seed=8"]),
    ("all_clusters_candidates", ["+mask=0", "+seed=5"]),
    ("late_and_energy", ["+mask=5", "+seed=6", "+rate=90"]),
    ("frame_wrap", ["+frame=16777100", "+seed=7"]),
    ("history_overload", ["+rate=120", "+seed=9", "+overload=1"]),
    ("drop_last_flagged", ["+droplate=12", "+seed=10"]),
    ("drop_first_unflagged", ["+droplate=13", "+seed=11"]),
    ("drop_earliest_flagged", ["+droplate=-15", "+seed=12"]),
    ("drop_too_early", ["+droplate=-16", "+seed=13"]),
]


@pytest.mark.parametrize("name, plusargs", SETTINGS, ids=[item[0] for item in SETTINGS])
def test_cluster_queue(name, plusargs):
    code, output = run(build("main"), plusargs)
    assert code == 0, output
    assert "ERROR" not in output, output
    assert "PASS" in output.splitlines(), output
    expected = model_words(output)
    released = released_words(output)
    assert len(expected) > 100
    assert released == expected[:len(released)]
    assert len(expected) - len(released) <= 1


def test_planted_tie_break_is_caught(tmp_path):
    # The higher position winning a tie must fail the testbench
    text = SOURCES[0].read_text()
    planted = text.replace("{1'b0, other_sum, ~other_position} - {1'b0, sum, ~position}",
                           "{1'b0, other_sum, other_position} - {1'b0, sum, position}")
    assert planted != text
    source = tmp_path / "cluster_queue.v"
    source.write_text(planted)
    code, output = run(build("planted", [source] + SOURCES[1:]), ["+seed=1"])
    assert "FAIL" in output and "word mismatch" in output, output


@pytest.mark.parametrize("offset, missed", [(17, False), (16, True)])
def test_release_boundary_follows_engine_latency(offset, missed):
    latency = 14
    image = build("latency14", parameters={"ENGINE_LATENCY": latency})
    code, output = run(image, [f"+release={offset + latency}", "+seed=21"])
    assert code == 0 and "PASS" in output.splitlines(), output
    summary = [line for line in output.splitlines() if line.startswith("records ")][0]
    missed_count = int(summary.split("missed ")[1].split(",")[0])
    assert (missed_count > 100) if missed else (missed_count == 0), summary
