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


def placed_cells(path):
    """(name, x, y) of every placed cell, from nextpnr's routed JSON or
    from the placement that scripts/placement_dump.py writes before routing."""
    if path.endswith(".json"):
        design = json.load(open(path))
        module = next(iter(design["modules"].values()))
        for name, cell in module["cells"].items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not match:
                continue
            yield name, int(match.group(1)), int(match.group(2))
    else:
        for number, line in enumerate(open(path), start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "N":
                continue
            if fields[0] != "C" or len(fields) != 6:
                sys.exit(f"placement_png: {path}:{number}: unparsed line")
            yield fields[1], int(fields[3]), int(fields[4])


def main():
    tiles = {}
    counts = {}
    for name, x, y in placed_cells(sys.argv[1]):
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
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
