#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_table.py  Per-unit cell counts against the estimates
# ----------------------------------------------------------------------
"""Sum the local cell counts of a hierarchical Yosys stat by unit.

The input is the stat output of flow/synth_units.sh. Each module instance
is assigned to a unit by the first instance name below the top level.
LUT positions are LUT4 plus two per CCU2C; distributed RAM is listed on
its own, because each DPR16X4 also takes LUT positions after packing.
"""
import re
import sys

CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"]

# Units of the requirements' resource table, with their LUT estimates
UNITS = [
    ("Digitizer link receivers (8)", 7200, re.compile(r"^(digitizer|left_time)\b")),
    ("Neighbor links (2)", 2800, re.compile(r"^(neighbor|right_time)\b")),
    ("Map builder and map store", 4000, re.compile(r"^map\b")),
    ("Seed array and window capture", 24000, re.compile(r"^cluster_core\b")),
    ("Timing and shape engines (8)", 6400, re.compile(r"^engines\b")),
    ("Cluster queue, retimer, trigger link", 2600, re.compile(r"^(queue|trigger)\b")),
    ("Time histograms and scope", 2200, None),
    ("Register bus, Ethernet, readout, commands", 4300,
     re.compile(r"^(registers|host|commands|command_lane|status_to_control|core_counter_sync|"
                r"control_reset_to_core|snapshot)")),
    ("Timeline, clocks and top level", 0, re.compile(r".*")),
]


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

    print(f"{'Unit':<42} {'LUT pos.':>9} {'Estimate':>9} {'LUT4':>7} {'CCU2C':>7} "
          f"{'FF':>7} {'DPR16X4':>7} {'EBR':>4} {'MULT':>4}")
    grand = {cell: 0 for cell in CELLS}
    for (name, estimate, _), counts in zip(UNITS, totals):
        positions = counts["LUT4"] + 2 * counts["CCU2C"]
        for cell in CELLS:
            grand[cell] += counts[cell]
        print(f"{name:<42} {positions:>9,} {estimate:>9,} {counts['LUT4']:>7,} {counts['CCU2C']:>7,} "
              f"{counts['TRELLIS_FF']:>7,} {counts['TRELLIS_DPR16X4']:>7,} {counts['DP16KD']:>4} "
              f"{counts['MULT18X18D']:>4}")
    positions = grand["LUT4"] + 2 * grand["CCU2C"]
    print(f"{'Total':<42} {positions:>9,} {53500:>9,} {grand['LUT4']:>7,} {grand['CCU2C']:>7,} "
          f"{grand['TRELLIS_FF']:>7,} {grand['TRELLIS_DPR16X4']:>7,} {grand['DP16KD']:>4} "
          f"{grand['MULT18X18D']:>4}")


if __name__ == "__main__":
    main()
