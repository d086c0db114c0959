#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pnr_table.py  One table of every placed and routed seed
# ----------------------------------------------------------------------
import re
import sys
from pathlib import Path


def fail(message):
    print(f"pnr_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    text = path.read_text()
    if "Utilization" not in text or "Clocks" not in text or not re.search(r"^Timing (met|not met)$", text, re.M):
        fail(f"{path} is incomplete")
    lut = re.search(r"^\s+LUT4\s+(\d+) /", text, re.M)
    flops = re.search(r"^\s+flip-flops\s+(\d+) /", text, re.M)
    if not lut or not flops:
        fail(f"{path} has no LUT4 or flip-flop line")
    clocks = re.findall(r"^\s+(\S+)\s+([0-9.]+) MHz\s+target\s+([0-9.]+) MHz\s+(met|FAIL)$", text, re.M)
    if not clocks:
        fail(f"{path} has no clock line")
    met = "Timing met" in text.splitlines()
    return int(lut.group(1)), int(flops.group(1)), clocks, met


def main():
    root = Path(sys.argv[1] if len(sys.argv) > 1 else "build/pnr")
    runs = sorted(root.glob("*/seed*"))
    if not runs:
        fail(f"no runs under {root}")
    status = 0
    print("| Image | Seed | LUT4 | Flip-flops | Worst clock (achieved / target MHz) | Timing |")
    print("|---|---|---|---|---|---|")
    for run in runs:
        summary = run / "summary.txt"
        if not summary.exists():
            print(f"| {run.parent.name} | {run.name[4:]} | | | no summary | not met |")
            status = 1
            continue
        lut, flops, clocks, met = read_summary(summary)
        worst = min(clocks, key=lambda clock: float(clock[1]) / float(clock[2]))
        print(f"| {run.parent.name} | {run.name[4:]} | {lut} | {flops} | {worst[0]} {worst[1]} / {worst[2]} |"
              f" {'met' if met else 'not met'} |")
        status = status or (0 if met else 1)
    sys.exit(status)


if __name__ == "__main__":
    main()
