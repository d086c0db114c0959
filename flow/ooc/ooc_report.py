#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ooc_report.py  Figures of an out-of-context run
# ----------------------------------------------------------------------
import json
import re
import sys
from pathlib import Path

CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")
PACKED = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def fail(message):
    print(f"ooc_report: {message}")
    sys.exit(2)


def synthesis_cells(path):
    if not path.exists():
        fail(f"{path} missing")
    text = path.read_text()
    counts = {}
    for cell in CELLS:
        match = re.search(rf"^\s+(\d+)\s+{cell}\s*$", text, re.MULTILINE)
        counts[cell] = int(match.group(1)) if match else 0
    if counts["TRELLIS_FF"] == 0 or counts["LUT4"] == 0:
        fail(f"no flip-flops or LUTs in {path}, synthesis statistics not understood")
    return counts


def critical_paths(log):
    text = log.read_text(errors="replace")
    reports = re.findall(r"Critical path report for clock '([^']+)' \(posedge -> posedge\):\n(.*?)\n"
                         r"Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing", text, re.DOTALL)
    paths = {}
    for clock, body, logic, routing in reports:
        sources = re.findall(r"Source (\S+)", body)
        sinks = re.findall(r"Sink (\S+)", body)
        paths[clock] = (sources[0] if sources else "?", sinks[-1] if sinks else "?",
                        float(logic), float(routing))
    return paths


def main():
    if "--" not in sys.argv or len(sys.argv) < 5:
        fail("usage: ooc_report.py OUTDIR CLOCK=MHZ... -- SEED...")
    split = sys.argv.index("--")
    out = Path(sys.argv[1])
    targets = {}
    for item in sys.argv[2:split]:
        clock, _, value = item.partition("=")
        targets[clock] = float(value)
    seeds = sys.argv[split + 1:]
    if not targets or not seeds:
        fail("no clocks or no seeds")

    cells = synthesis_cells(out / "utilization.txt")
    print("Synthesis (yosys synth_ecp5 -nowidelut)")
    for cell in CELLS:
        print(f"  {cell:<16} {cells[cell]:>7}")
    print(f"  LUT4 + 2 CCU2C   {cells['LUT4'] + 2 * cells['CCU2C']:>7}")

    print("Place and route (nextpnr-ecp5 --out-of-context)")
    all_met = True
    for seed in seeds:
        report_path = out / f"report_seed{seed}.json"
        log_path = out / f"nextpnr_seed{seed}.log"
        if not report_path.exists() or not log_path.exists():
            fail(f"seed {seed}: report or log missing")
        report = json.loads(report_path.read_text())
        if "fmax" not in report or "utilization" not in report:
            fail(f"seed {seed}: report has no fmax or utilization section")
        used = {bel: entry["used"] for bel, entry in report["utilization"].items()}
        if "TRELLIS_COMB" not in used:
            fail(f"seed {seed}: no TRELLIS_COMB in the utilization section")
        paths = critical_paths(log_path)
        for clock, target in targets.items():
            if clock not in report["fmax"]:
                fail(f"seed {seed}: no timing for clock {clock}")
            achieved = report["fmax"][clock]["achieved"]
            met = achieved >= target
            all_met = all_met and met
            path = paths.get(clock)
            detail = (f"  {path[0]} -> {path[1]}, {path[2]:.2f} ns logic {path[3]:.2f} ns routing"
                      if path else "")
            print(f"  seed {seed:<3} {clock:<12} {achieved:7.2f} MHz (target {target:.0f})  "
                  f"{'met' if met else 'FAIL'}{detail}")
        print(f"  seed {seed:<3} " + "  ".join(f"{bel} {used.get(bel, 0)}" for bel in PACKED))
    print("all targets met on every seed" if all_met else "TARGET MISSED")
    sys.exit(0 if all_met else 1)


if __name__ == "__main__":
    main()
