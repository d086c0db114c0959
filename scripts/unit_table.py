#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_table.py  Per-unit cell counts against the allocation
# ----------------------------------------------------------------------
"""Sum the local cell counts of a hierarchical Yosys stat by unit.

The input is the stat output of flow/synth_units.sh. Each module instance
is assigned to a unit by the first instance name below the top level.
LUT positions are LUT4 plus two per CCU2C plus six per DPR16X4, as the
specification's resources section counts them.
"""
import re
import sys

CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]

# Rows of the resource allocation: LUT positions, flip-flops, EBR
UNITS = [
    ("Digitizer link receivers (8)", (7600, 7600, 8), re.compile(r"^(digitizer|left_time|left_timing)\b")),
    ("Neighbor links (2)", (3600, 3000, 4), re.compile(r"^(neighbor|right_time)\b")),
    ("Map builder and map store", (4500, 3500, 82), re.compile(r"^map\b")),
    ("Core, seed test and window path", (26500, 24000, 28), re.compile(r"^cluster_core\b")),
    ("Timing and shape engines (8)", (7200, 8800, 8), re.compile(r"^engines\b")),
    ("Cluster queue, retimer, trigger link", (3000, 3000, 16), re.compile(r"^(queue|trigger)\b")),
    ("Time histograms and scope", (2400, 1800, 36), re.compile(r"^histograms\b")),
    ("Register bus, Ethernet, readout, commands", (5000, 4500, 12),
     re.compile(r"^(registers|host|events|commands|command_lane|status_to_control|"
                r"core_counter_sync|control_reset_to_core|snapshot)")),
    ("Timeline, clocks and top level", (1200, 2000, 0), re.compile(r".*")),
]
RESERVE = (800, 800, 0)


def fail(message):
    print(f"unit_table: {message}", file=sys.stderr)
    sys.exit(1)


def parse(text):
    sections = re.split(r"^=== (.+) ===$", text, flags=re.MULTILINE)
    modules = {}
    for header, body in zip(sections[1::2], sections[2::2]):
        if header == "design hierarchy":
            break
        counts = {cell: 0 for cell in CELLS}
        for count, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", body, flags=re.MULTILINE):
            if cell in counts:
                counts[cell] = int(count)
        modules[header] = counts
    return modules


def unit_of(header):
    path = header.split("$", 1)[1] if "$" in header else ""
    path = path.split(".", 1)[1] if "." in path else ""
    for index, (_, _, pattern) in enumerate(UNITS):
        if pattern is not None and pattern.match(path):
            return index
    return len(UNITS) - 1


def line(name, counts, row):
    positions = counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]
    return (f"{name:<42} {positions:>9,} {row[0]:>7,} {counts['TRELLIS_FF']:>7,} {row[1]:>7,} "
            f"{counts['DP16KD']:>4} {row[2]:>4} {counts['LUT4']:>7,} {counts['CCU2C']:>7,} "
            f"{counts['TRELLIS_DPR16X4']:>7,} {counts['MULT18X18D']:>4}")


def main():
    if len(sys.argv) != 2:
        fail("usage: unit_table.py stat.txt")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(str(error))
    modules = parse(text)
    if "corrientes_top" not in modules:
        fail("no corrientes_top section in the stat output")
    totals = [{cell: 0 for cell in CELLS} for _ in UNITS]
    for header, counts in modules.items():
        unit = unit_of(header)
        for cell in CELLS:
            totals[unit][cell] += counts[cell]

    print(f"{'Unit':<42} {'LUT pos.':>9} {'row':>7} {'FF':>7} {'row':>7} {'EBR':>4} {'row':>4} "
          f"{'LUT4':>7} {'CCU2C':>7} {'DPR16X4':>7} {'MULT':>4}")
    grand = {cell: 0 for cell in CELLS}
    for (name, row, _), counts in zip(UNITS, totals):
        for cell in CELLS:
            grand[cell] += counts[cell]
        print(line(name, counts, row))
    print(f"{'Reserve for the second candidate class':<42} {'':>9} {RESERVE[0]:>7,} {'':>7} "
          f"{RESERVE[1]:>7,} {'':>4} {RESERVE[2]:>4}")
    total_row = tuple(sum(row[index] for _, row, _ in UNITS) + RESERVE[index] for index in range(3))
    print(line("Total", grand, total_row))


if __name__ == "__main__":
    main()
