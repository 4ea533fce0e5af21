#!/usr/bin/env python3
# ============================================================================
# placement_png.py  Small placement picture from a routed netlist
# ============================================================================
"""Draws every placed cell of a nextpnr routed JSON netlist as one pixel
block per tile, coloured by the top-level instance it belongs to, and
writes a PNG with a legend strip. Needs no plotting package."""

import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (128, 128, 0), (0, 0, 128),
]
BACKGROUND = (24, 24, 24)
OTHER = (150, 150, 150)
SCALE = 4

# 5x7 digits for the legend, whose numbers the printed list explains
GLYPHS = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11110000010000101110000010000111110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
}


def glyph(character):
    return GLYPHS.get(character, "0" * 35)


def group_of(cell, depth):
    parts = re.split(r"[./]", cell.replace("\\", ""))
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--depth", type=int, default=1)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if not modules:
        sys.exit("placement_png: no module in the netlist")
    top = next(iter(modules.values()))
    placed = []
    for name, cell in top.get("cells", {}).items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), group_of(name, arguments.depth)))
    if not placed:
        sys.exit("placement_png: no placed cell with a NEXTPNR_BEL attribute")

    counts = {}
    for _, _, group in placed:
        counts[group] = counts.get(group, 0) + 1
    named = sorted(counts, key=counts.get, reverse=True)[:len(PALETTE)]
    colour = {group: PALETTE[index] for index, group in enumerate(named)}

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    legend = 9 * (len(named) + 1)
    width, height = columns * SCALE, rows * SCALE + legend
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, group in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour.get(group, OTHER)

    for index, group in enumerate(named + ["other"]):
        top_row = rows * SCALE + 2 + 9 * index
        swatch = colour.get(group, OTHER)
        for dy in range(7):
            for dx in range(7):
                pixels[top_row + dy][2 + dx] = swatch
        for position, character in enumerate(str(index)):
            bits = glyph(character)
            for bit in range(35):
                if bits[bit] == "1":
                    pixel_x = 14 + 6 * position + bit % 5
                    if pixel_x < width:
                        pixels[top_row + bit // 5][pixel_x] = (220, 220, 220)

    write_png(arguments.output, width, height, pixels)
    for index, group in enumerate(named):
        print(f"{index:>2}  {group:<40} {counts[group]:>7} cells")
    print(f"{len(named):>2}  other")
    return 0


if __name__ == "__main__":
    sys.exit(main())
