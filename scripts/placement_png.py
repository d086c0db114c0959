#!/usr/bin/env python3
# ----------------------------------------------------------------------
# placement_png.py  Small placement picture coloured by unit
# ----------------------------------------------------------------------
import json
import re
import struct
import sys
import zlib

SCALE = 4

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200),
    (245, 130, 48), (145, 30, 180), (70, 240, 240), (240, 50, 230),
    (210, 245, 60), (250, 190, 212), (0, 128, 128), (170, 110, 40),
]
OTHER = (128, 128, 128)


def unit_of(name):
    parts = re.split(r"[.]", name.lstrip("\\"))
    return parts[0] if len(parts) > 1 else "top"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    tiles = {}
    counts = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        tiles.setdefault((int(match.group(1)), int(match.group(2))), {}).setdefault(unit, 0)
        tiles[(int(match.group(1)), int(match.group(2)))][unit] += 1
    if not tiles:
        sys.exit("placement_png: no placed cells found")

    ranked = [unit for unit, _ in sorted(counts.items(), key=lambda item: -item[1])]
    colours = {unit: PALETTE[index] if index < len(PALETTE) else OTHER
               for index, unit in enumerate(ranked)}

    # The grid is taken from the placement, because the I/O columns lie
    # beyond the logic columns
    columns = 1 + max(x for x, _ in tiles)
    rows = 1 + max(y for _, y in tiles)
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for (x, y), units in tiles.items():
        unit = max(units.items(), key=lambda item: item[1])[0]
        colour = colours[unit]
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = colour
    write_png(sys.argv[2], width, height, pixels)

    for unit in ranked[:len(PALETTE)]:
        print(f"{unit:<32} rgb{colours[unit]} {counts[unit]} cells")


if __name__ == "__main__":
    main()
