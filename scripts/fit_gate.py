#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fit_gate.py  Packed images against the bar and the listed misses
# ----------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_fit import BAR, utilisation  # noqa: E402


def read_misses(path):
    """Listed misses as {(image, resource): reason}, or an error message."""
    misses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            return None, f"{path}:{number}: expected image, resource and reason separated by tabs"
        image, resource, reason = (field.strip() for field in fields)
        if resource not in BAR:
            return None, f"{path}:{number}: {resource} has no bar"
        if (image, resource) in misses:
            return None, f"{path}:{number}: {image} {resource} listed twice"
        misses[(image, resource)] = reason
    return misses, None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Compare packed images with the bar and the listed misses.")
    parser.add_argument("--misses", required=True, help="tab-separated list of image, resource, reason")
    parser.add_argument("packs", nargs="+", metavar="IMAGE=LOG", help="nextpnr-ecp5 pack log of each image")
    arguments = parser.parse_args(argv)

    try:
        misses, error = read_misses(arguments.misses)
    except OSError as failure:
        misses, error = None, f"cannot read {arguments.misses}: {failure}"
    if error:
        print(f"fit_gate: {error}", file=sys.stderr)
        return 1

    failures = []
    images = set()
    for item in arguments.packs:
        image, _, log = item.partition("=")
        if not image or not log:
            print(f"fit_gate: {item!r} is not IMAGE=LOG", file=sys.stderr)
            return 1
        images.add(image)
        try:
            rows, error = utilisation(Path(log).read_text())
        except OSError as failure:
            rows, error = None, f"cannot read {log}: {failure}"
        if error:
            print(f"fit_gate: {image}: {error}", file=sys.stderr)
            return 1

        # every bar resource, listed or not
        for resource, limit in BAR.items():
            if resource not in rows:
                print(f"fit_gate: {image}: {resource} missing in {log}", file=sys.stderr)
                return 1
            used, available = rows[resource]
            over = used > limit or used > available
            listed = (image, resource) in misses
            if over and listed:
                state = "listed miss"
            elif over:
                state = "MISS, not listed"
                failures.append(f"{image} {resource} {used} above the bar {limit}")
            elif listed:
                state = "FITS, still listed"
                failures.append(f"{image} {resource} {used} within the bar {limit} but listed as a miss")
            else:
                state = "fits"
            print(f"{image:<8} {resource:<14} {used:>7} / bar {limit:>7}  {state}")

    for image, resource in sorted(misses):
        if image not in images:
            failures.append(f"{image} {resource} listed but no pack log given")

    for failure in failures:
        print(f"fit_gate: {failure}", file=sys.stderr)
    if failures:
        return 1
    listed = sum(1 for key in misses)
    print(f"fit_gate: every resource within the bar or a listed miss ({listed} listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
