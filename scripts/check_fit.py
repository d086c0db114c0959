#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_fit.py  Packed image against the device and the resource bar
# ----------------------------------------------------------------------
import argparse
import re
import sys

# Resource bar of each packed image
BAR = {"TRELLIS_COMB": 62000, "TRELLIS_FF": 62000, "DP16KD": 200}

ROW = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")


def utilisation(text):
    """Rows of the device utilisation section, or an error message."""
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        return None, "no device utilisation section"
    if len(starts) > 1:
        return None, "more than one device utilisation section"
    rows = {}
    for line in lines[starts[0] + 1:]:
        if not line.startswith("Info:\t") and not line.startswith("Info: \t"):
            break
        match = ROW.match(line)
        if match is None:
            return None, f"unparsed utilisation line {line!r}"
        name, used, available = match.group(1), int(match.group(2)), int(match.group(3))
        if name in rows:
            return None, f"{name} listed twice"
        rows[name] = (used, available)
    if not rows:
        return None, "empty device utilisation section"
    return rows, None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a packed image against the device and the bar.")
    parser.add_argument("log", help="nextpnr-ecp5 log of the pack")
    for name, limit in BAR.items():
        parser.add_argument(f"--{name.lower()}", type=int, default=limit, metavar="N",
                            help=f"bar for {name} (default {limit})")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"check_fit: cannot read {arguments.log}: {error}", file=sys.stderr)
        return 1
    rows, error = utilisation(text)
    if error:
        print(f"check_fit: {error} in {arguments.log}", file=sys.stderr)
        return 1

    bar = {name: getattr(arguments, name.lower()) for name in BAR}
    missing = [name for name in bar if name not in rows]
    if missing:
        print(f"check_fit: {', '.join(missing)} missing in {arguments.log}", file=sys.stderr)
        return 1

    over = []
    for name, (used, available) in rows.items():
        limit = bar.get(name)
        shown = f"{limit:>7}" if limit is not None else " " * 7
        percent = 100.0 * used / available if available else 0.0
        print(f"{name:<16} {used:>7} / {available:<7} {percent:6.1f} %  bar {shown}")
        if used > available:
            over.append(f"{name} above the device")
        if limit is not None and used > limit:
            over.append(f"{name} above the bar ({used} > {limit})")

    if over:
        print("does not fit: " + ", ".join(over))
        return 3
    print("fits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
