#!/usr/bin/env python3
# ======================================================================
# check_strength.py  Neighbor check against slips and wrong counts
# ======================================================================

import argparse
import json
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from corrientes_model import formats  # noqa: E402

NUMBERS = 1 << 16
BITS = formats.SUPERFRAME_BITS


# ----------------------------------------------------------------------
# Lane bits of an idle stream, bit 95 first
# ----------------------------------------------------------------------

def bit_rows(values):
    return np.array([[(value >> (BITS - 1 - bit)) & 1 for bit in range(BITS)] for value in values],
                    dtype=np.uint8)


def whitening_rows():
    """Unmasked whitening of every superframe number, one row each."""
    numbers = np.arange(NUMBERS, dtype=np.uint32)
    state = np.ones(NUMBERS, dtype=np.uint32)
    for step in range(48):
        bit = (numbers >> (15 - step)) & 1 if step < 16 else 0
        new = ((state >> 16) ^ (state >> 13) ^ bit ^ ((state >> 4) & (state >> 11))
               ^ ((state >> 7) & (state >> 9))) & 1
        state = ((state << 1) | new) & 0x1FFFF
    state |= 0x10000
    rows = np.zeros((NUMBERS, BITS), dtype=np.uint8)
    for bit in range(BITS):
        rows[:, bit] = state >> 16
        state = ((state << 1) | ((state >> 16) ^ (state >> 13)) & 1) & 0x1FFFF
    return rows


def crc_matrix():
    """CRC-2 over bits 95:2 as an affine map: constant and one row per message bit."""
    zero = formats.crc2(0, BITS - 2)
    rows = [[(formats.crc2(1 << (BITS - 3 - bit), BITS - 2) ^ zero) >> shift & 1 for shift in (1, 0)]
            for bit in range(BITS - 2)]
    return np.array([zero >> 1 & 1, zero & 1], dtype=np.uint8), np.array(rows, dtype=np.uint8)


def passes(plain, crc):
    constant, matrix = crc
    check = (plain[:, :BITS - 2].astype(np.int64) @ matrix + constant) & 1
    return np.all(check == plain[:, BITS - 2:], axis=1)


def longest_run(flags):
    best = run = 0
    for flag in flags:
        run = run + 1 if flag else 0
        best = max(best, run)
    return best


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

def figures(offsets):
    white = whitening_rows()
    ordinary = np.arange(NUMBERS) % formats.TRAINING_PERIOD != 0
    crc = crc_matrix()
    idle = bit_rows([formats.plain_superframe(number, (0,) * 5, []) for number in (1,)])[0]
    wire = idle ^ white

    # wrong count, both numbers ordinary
    rates = {}
    runs = {}
    for offset in offsets:
        shifted = np.roll(wire, -offset, axis=0)
        usable = ordinary & np.roll(ordinary, -offset)
        flags = passes(shifted ^ white, crc) & usable
        rates[offset] = float(flags.sum() / usable.sum())
        runs[offset] = longest_run(flags[usable])

    # one-bit slip of the idle stream, repeated or dropped
    stream = wire.reshape(-1)
    slips = {}
    for bits, name in ((1, "repeat"), (-1, "drop")):
        received = np.roll(stream, bits).reshape(NUMBERS, BITS)
        flags = passes(received ^ white, crc) & ordinary
        slips[name] = float(flags.sum() / ordinary.sum())
    return {"count_offsets": len(offsets), "pass_rate_min": min(rates.values()),
            "pass_rate_max": max(rates.values()), "longest_pass_run": max(runs.values()), "slip_pass_rate": slips}


def main():
    parser = argparse.ArgumentParser(description="pass rate of the neighbor check on wrong superframes")
    parser.add_argument("--offsets", type=int, default=400)
    arguments = parser.parse_args()
    offsets = list(range(1, arguments.offsets + 1)) + [1 << power for power in range(9, 16)]
    print(json.dumps(figures(offsets), indent=1))


if __name__ == "__main__":
    main()
