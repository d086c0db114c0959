#!/usr/bin/env python3
# =============================================================================
# check_flow.py
# Checks device and constraint options of the flow scripts
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DEVICE = "--85k"
PACKAGE = "CABGA381"
SPEED = "8"
LPF = "constraints/corrientes.lpf"
FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--force")

# An option of this form is added only when the named variable is set
GUARDED = re.compile(r"\$\{(\w+):\+(--[\w-]+)\}")


def logical_lines(text):
    """Lines with backslash continuations joined and comments removed."""
    joined = []
    pending = ""
    start = None
    for number, line in enumerate(text.splitlines(), start=1):
        if line.lstrip().startswith("#") and not pending:
            continue
        if start is None:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        joined.append((start, pending + line))
        pending = ""
        start = None
    if pending:
        joined.append((start, pending))
    return joined


def nextpnr_commands(text):
    for number, line in logical_lines(text):
        for match in re.finditer(r"\bnextpnr-ecp5\s+(--.*)", line):
            words = re.split(r"\s*(?:\|\||&&|[|;&>]|$)", match.group(1), maxsplit=1)[0]
            yield number, words


def option_value(words, option):
    match = re.search(r"(?<!\S)" + re.escape(option) + r"(?:\s+|=)(\S+)", words)
    return match.group(1).strip("\"'") if match else None


def check_command(where, words, errors, notes):
    devices = re.findall(r"(?<!\S)--(?:um5g-|um-)?\d+k(?!\S)", words)
    if devices != [DEVICE]:
        errors.append(f"{where}: device options {' '.join(devices) or 'none'}, expected {DEVICE}")
    if option_value(words, "--package") != PACKAGE:
        errors.append(f"{where}: package {option_value(words, '--package')}, expected {PACKAGE}")
    if option_value(words, "--speed") != SPEED:
        errors.append(f"{where}: speed {option_value(words, '--speed')}, expected {SPEED}")

    if "--out-of-context" not in words.split():
        lpf = option_value(words, "--lpf")
        if lpf is None or not lpf.endswith(LPF):
            errors.append(f"{where}: a full-chip run must read {LPF}, found {lpf or 'no --lpf'}")

    guarded = {match.group(2): match.group(1) for match in GUARDED.finditer(words)}
    unguarded = GUARDED.sub(" ", words).split()
    for option in FORBIDDEN:
        if option in unguarded:
            errors.append(f"{where}: {option} is not allowed")
        elif option in guarded:
            notes.append(f"{where}: {option} is added only when {guarded[option]} is set")


def check_unset(variable, files, errors):
    pattern = re.compile(r"(?<![\w$:{])" + re.escape(variable) + r"\s*[:?+]?=")
    for path in files:
        try:
            text = path.read_text()
        except OSError as problem:
            errors.append(f"cannot read {path}: {problem}")
            continue
        for number, line in enumerate(text.splitlines(), start=1):
            if pattern.search(line) or re.search(r"\bexport\s+" + re.escape(variable) + r"\b", line):
                errors.append(f"{shown(path)}:{number}: sets {variable}, which adds a forbidden option")


def shown(path):
    try:
        return path.resolve().relative_to(ROOT).as_posix()
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description="Check device and constraint options of the flow.")
    parser.add_argument("flow", nargs="?", default=str(ROOT / "flow"),
                        help="folder of flow scripts, searched with its subfolders")
    parser.add_argument("--ci", nargs="*",
                        default=[str(ROOT / ".ci" / "run"), str(ROOT / "Makefile")]
                        + [str(p) for p in sorted((ROOT / "mk").glob("*.mk"))],
                        help="files that must never set a guard variable")
    args = parser.parse_args()

    folder = Path(args.flow)
    scripts = sorted(folder.rglob("*.sh"))
    if not scripts:
        print(f"check_flow: no flow scripts under {folder}", file=sys.stderr)
        return 1

    errors, notes, guards = [], [], set()
    full_chip = 0
    commands = 0
    for path in scripts:
        text = path.read_text()
        for number, words in nextpnr_commands(text):
            commands += 1
            if "--out-of-context" not in words.split():
                full_chip += 1
            check_command(f"{shown(path)}:{number}", words, errors, notes)
            guards.update(match.group(1) for match in GUARDED.finditer(words)
                          if match.group(2) in FORBIDDEN)
    if full_chip == 0:
        errors.append(f"no full-chip nextpnr-ecp5 run found under {folder}")
    for variable in sorted(guards):
        check_unset(variable, [Path(name) for name in args.ci], errors)

    for note in notes:
        print(f"check_flow: note: {note}")
    if errors:
        for message in errors:
            print(f"check_flow: error: {message}", file=sys.stderr)
        print(f"check_flow: FAILED with {len(errors)} errors", file=sys.stderr)
        return 1
    print(f"check_flow: {commands} nextpnr-ecp5 runs in {len(scripts)} scripts use "
          f"{DEVICE} {PACKAGE} speed {SPEED}, {full_chip} of them with {LPF}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
