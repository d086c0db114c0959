#!/usr/bin/env python3
# =============================================================================
# fourstate.py
# Four-state run of the top level in Icarus
# =============================================================================

import argparse
import copy
import fcntl
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests" / "top"))

from cases import FIRST_FRAME, shower, start  # noqa: E402
from run_case import (BENCH, BUILD, PRIMITIVES, RTL, BenchSettings, BoardRun, choose_top,  # noqa: E402
                      design_files, exact_ns, load_case, tool_version, write_inputs)

WATCH = HERE / "fourstate_watch.v"
RESET_NS = 300
RESYNC_RUN_NS = 2500
FOURSTATE_BUILD = BUILD / "fourstate"

# =============================================================================
# Checked pins
# =============================================================================

# Reset indices of the watch: 0 power-on reset of the monitor, 1 core,
# 2 link_right, 3 control, 4 rgmii transmit, 5 trigger gearing
RESET_NAMES = ("power_on_reset", "core_reset", "link_right_reset", "control_reset", "rgmii_tx_reset",
               "trig_gear_reset")


@dataclass
class Pin:
    name: str
    reset: int
    reason: str


PINS = [
    Pin("busy_out", 0, "asserted by the monitor's reference-lost flop from power-up"),
    Pin("trig_clk", 0, "clock lane has no reset, held at zero by the reference-lost gate"),
    Pin("trig_data[0]", 0, "held at zero by the reference-lost gate, cleared in core reset"),
    Pin("trig_data[1]", 0, "held at zero by the reference-lost gate, cleared in core reset"),
    Pin("trig_data[2]", 0, "held at zero by the reference-lost gate, cleared in core reset"),
    Pin("trig_data[3]", 0, "held at zero by the reference-lost gate, cleared in core reset"),
    Pin("nb_tx[0]", 2, "neighbor sender in the link_right domain"),
    Pin("nb_tx[1]", 2, "neighbor sender in the link_right domain"),
    Pin("rgmii_txc", 4, "RGMII transmit domain"),
    Pin("rgmii_tx_ctl", 4, "RGMII transmit domain"),
    Pin("rgmii_txd[0]", 4, "RGMII transmit domain"),
    Pin("rgmii_txd[1]", 4, "RGMII transmit domain"),
    Pin("rgmii_txd[2]", 4, "RGMII transmit domain"),
    Pin("rgmii_txd[3]", 4, "RGMII transmit domain"),
    Pin("mdc", 3, "management interface on the control clock"),
    Pin("mdio", 3, "management interface on the control clock, released reads the pull-up"),
    Pin("phy_reset_n", 0, "no domain reset"),
]

# =============================================================================
# Stimulus
# =============================================================================


def stimulus():
    """Barrel image: power-up, first sync, hits while the links search,
    showers and an accept after lock, then a reset of each output domain
    alone and a resync after the core reset."""
    run = start("barrel")
    for frame in range(40, 100, 12):
        run.add_hit(frame, 3, 7, 300, 20)

    shower(run, FIRST_FRAME, 5, 5, 400, 20)
    shower(run, FIRST_FRAME + 2, 11, 9, 650, 41)
    run.add_hit(FIRST_FRAME + 2, 0, 0, 120, 8)
    run.accept(32 * (FIRST_FRAME + 3), FIRST_FRAME)

    # Domain resets 1 us apart from the last release, then a sync late
    # enough for the command receiver after the core reset
    first_ns = int(run.release_ns(FIRST_FRAME + 4)) + 300
    for index, domain in enumerate(("link_right", "control", "rgmii", "core")):
        run.reset(first_ns + 1000 * index, domain, RESET_NS)
    resync = (first_ns + 3000 + RESET_NS + 1000) // 32 + 1
    run.sync(32 * resync, resync)
    run.end_ns = 32 * resync + RESYNC_RUN_NS
    return {"stimulus": run.to_dict(), "bench": BenchSettings().as_dict()}


# =============================================================================
# Build
# =============================================================================

def build(image):
    top, skeleton = choose_top()
    files, paths = design_files(top)
    if skeleton:
        raise FileNotFoundError("the real top rtl/top/corrientes_top.v does not exist")
    bench = sorted(BENCH.glob("*.v"))
    primitives = sorted(PRIMITIVES.glob("*.v"))
    sources = bench + [path for path in primitives if path not in files] + files + [WATCH]
    defines = [f"TB_DUT={top}", "SIMULATION", f"TB_REGISTER_BANK={paths['register_bank']}",
               f"TB_CLOCK_RESET={paths['clock_reset']}"]

    digest = hashlib.sha256()
    digest.update(tool_version("iverilog").encode())
    digest.update(f"{image} {' '.join(defines)}".encode())
    for path in sources + sorted(BENCH.glob("*.vh")) + sorted(RTL.rglob("*.hex")):
        digest.update(str(path.relative_to(ROOT)).encode())
        digest.update(path.read_bytes())
    directory = FOURSTATE_BUILD / "bin" / f"{image}-{digest.hexdigest()[:16]}"
    directory.mkdir(parents=True, exist_ok=True)

    with open(directory / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        marker = directory / "built"
        if not marker.exists():
            started = time.monotonic()
            arguments = ["iverilog", "-g2012", "-Wno-timescale", "-s", "tb_top", "-s", "fourstate_watch",
                         "-P", f"tb_top.IMAGE={image}", "-I", str(BENCH.relative_to(ROOT)),
                         "-o", str(directory / "sim.vvp")]
            arguments += [f"-D{define}" for define in defines]
            arguments += [str(path.relative_to(ROOT)) for path in sources]
            result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=600)
            (directory / "build.log").write_text(result.stdout + result.stderr)
            if result.returncode != 0:
                raise RuntimeError(f"iverilog build failed:\n{(result.stdout + result.stderr)[-4000:]}")
            marker.write_text(json.dumps({"seconds": time.monotonic() - started}))
    return directory / "sim.vvp"


# =============================================================================
# Log check
# =============================================================================

@dataclass
class PinResult:
    pin: Pin
    start_ps: int = None
    changes: int = 0
    known_ps: int = None
    unknowns: list = field(default_factory=list)
    levels: set = field(default_factory=set)


LINE = re.compile(r"^(RESET (\d) ([01xz]) (\d+)|CHANGE (\S+) (\S+) (\d+)|PLANT (\S+) (\d+) (\d+)|END (\d+))$")


def unknown(level):
    """A 0/1 level from %b, or a strength and value from %v (Pu1, St0, HiZ, StX)."""
    return any(character in "xXzZ" for character in level[-1])


def check_log(path, problems):
    resets = {index: [] for index in range(len(RESET_NAMES))}
    changes = {pin.name: [] for pin in PINS}
    plants = []
    end = None
    if not path.exists():
        problems.append(f"{path.name} is missing")
        return None, plants, resets
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed line in {path.name}: {line[:120]}")
        elif match.group(2) is not None:
            resets[int(match.group(2))].append((int(match.group(4)), match.group(3)))
        elif match.group(5) is not None:
            if match.group(5) not in changes:
                problems.append(f"unknown pin {match.group(5)} in {path.name}")
            else:
                changes[match.group(5)].append((int(match.group(7)), match.group(6)))
        elif match.group(8) is not None:
            plants.append((match.group(8), int(match.group(9)), int(match.group(10))))
        else:
            end = int(match.group(11))
    if end is None:
        problems.append(f"{path.name} has no END line")

    results = []
    for pin in PINS:
        result = PinResult(pin)
        falls = [moment for moment, level in resets[pin.reset] if level == "0"]
        if not falls:
            problems.append(f"{RESET_NAMES[pin.reset]} of {pin.name} never ended")
        else:
            result.start_ps = falls[0]
        history = changes[pin.name]
        if not history:
            problems.append(f"{pin.name} was never sampled")
        result.changes = max(0, len(history) - 1)
        for index, (moment, level) in enumerate(history):
            result.levels.add(level)
            if not unknown(level):
                continue
            following = history[index + 1][0] if index + 1 < len(history) else end
            if result.start_ps is not None and (following is None or following > result.start_ps):
                # an unknown still held when the check starts counts from that instant
                result.unknowns.append((max(moment, result.start_ps), level))
            else:
                result.known_ps = following
        results.append(result)
    return results, plants, resets


# =============================================================================
# Run
# =============================================================================

@dataclass
class Outcome:
    name: str
    passed: bool
    failures: list
    results: list
    plants: list
    resets: dict
    lead_ns: int
    end_ns: int
    seconds: float
    report: str
    directory: Path


def sim_ns(ps):
    return f"{ps / 1000:.3f}" if ps is not None else "-"


def run(name, image=0, end_ns=None, plant=None, timeout=900):
    source = stimulus()
    data, bench_values = load_case(source)
    settings = BenchSettings.from_dict(bench_values)
    directory = FOURSTATE_BUILD / "cases" / name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)
    (directory / "stimulus.json").write_text(json.dumps(data, indent=1))

    board_run = BoardRun(copy.deepcopy(data))
    board_run.run()
    presets, _ = write_inputs(directory, board_run, data, settings)
    end_ns = exact_ns(data["end_ns"], "end") if end_ns is None else end_ns

    vvp = build(image)
    log = directory / "fourstate.log"
    command = ["vvp", "-n", str(vvp), f"+case_dir={directory}", f"+lead_ns={settings.lead_ns}",
               f"+end_ns={end_ns}", f"+tail_ns={settings.tail_ns}", "+ref_drift_ps=0", "+ref_drift_period_ns=0",
               f"+CLKDIVF_PHASE={int(data.get('core_phase', 0))}", f"+CLKDIVF_ANCHOR_PS={1000 * settings.lead_ns}",
               f"+fourstate_log={log}"]
    if presets:
        command.append(f"+registers={directory / 'presets.hex'}")
    if plant:
        command.append(f"+fourstate_plant={plant}")

    problems = []
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, code = "", None
        problems.append(f"simulation timed out after {timeout} s")
    seconds = time.monotonic() - started
    (directory / "sim.out").write_text(output)
    if code not in (0, None):
        problems.append(f"vvp exited with code {code}")
    for line in output.splitlines():
        if line.startswith("ERROR") or "Assertion failed" in line or re.search(r"\berror\b", line, re.I):
            problems.append(f"simulator: {line[:200]}")
    bench_log = directory / "bench.log"
    bench_text = bench_log.read_text() if bench_log.exists() else ""
    if not re.search(r"^END ", bench_text, re.MULTILINE):
        problems.append("the bench did not reach the end of the run")
    problems += [f"bench: {line[:200]}" for line in bench_text.splitlines() if line.startswith("ERROR")]

    results, plants, resets = check_log(log, problems)
    failures = list(problems)
    for item in results or []:
        for moment, level in item.unknowns:
            failures.append(f"{item.pin.name} is {level} at {sim_ns(moment)} ns simulation time, "
                            f"after {RESET_NAMES[item.pin.reset]} ended at {sim_ns(item.start_ps)} ns")

    lines = [f"four-state run {name}: image {image}, Icarus, lead-in {settings.lead_ns} ns, "
             f"end {end_ns} ns board time, plant {plant or 'none'}"]
    ends = [f"{RESET_NAMES[index]} {sim_ns(next((t for t, level in resets.get(index, []) if level == '0'), None))}"
            for index in range(len(RESET_NAMES))]
    lines.append("first reset ends (ns): " + ", ".join(ends))
    lines.append(f"{'pin':<14} {'checked after':<16} {'from (ns)':>10} {'changes':>8} {'known from (ns)':>18}  "
                 f"{'levels':<9} reason")
    for item in results or []:
        lines.append(f"{item.pin.name:<14} {RESET_NAMES[item.pin.reset]:<16} {sim_ns(item.start_ps):>10} "
                     f"{item.changes:>8} {sim_ns(item.known_ps):>18}  {' '.join(sorted(item.levels)):<9} "
                     f"{item.pin.reason}")
    lines.append(f"simulation {seconds:.1f} s")
    lines.append("PASS" if not failures else f"FAIL, {len(failures)} problems:")
    lines += [f"- {failure}" for failure in failures[:60]]
    if len(failures) > 60:
        lines.append(f"- and {len(failures) - 60} more")
    report = "\n".join(lines)
    (directory / "report.txt").write_text(report + "\n")
    return Outcome(name, not failures, failures, results or [], plants, resets, settings.lead_ns, end_ns,
                   seconds, report, directory)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Four-state run of the top level with an unknown-pin check.")
    parser.add_argument("--name", default="fourstate_barrel")
    parser.add_argument("--end-ns", type=int, help="end of the run in board ns (default: the stimulus end)")
    parser.add_argument("--plant", choices=("pins", "monitor"), help="plant unknowns that the check must catch")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args(argv)
    outcome = run(arguments.name, end_ns=arguments.end_ns, plant=arguments.plant, timeout=arguments.timeout)
    print(outcome.report)
    return 0 if outcome.passed else 1


if __name__ == "__main__":
    sys.exit(main())
