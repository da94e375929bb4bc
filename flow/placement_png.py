#!/usr/bin/env python3
"""Small PNG of a placed design, one colour per top-level unit."""

import argparse
import json
import re
import struct
import sys
import zlib

import numpy as np

# Unit of a cell, from the first matching prefix of its name
UNITS = (
    ("tones.", (230, 60, 60)),
    ("engine[0].assembler", (255, 160, 0)),
    ("engine[1].assembler", (255, 210, 80)),
    ("engine[2].assembler", (255, 230, 150)),
    ("engine[0].transform", (40, 120, 255)),
    ("engine[1].transform", (90, 170, 255)),
    ("engine[2].transform", (150, 210, 255)),
    ("filter.", (40, 180, 80)),
    ("output_stage.", (170, 60, 220)),
    ("control.", (120, 120, 120)),
)
OTHER = (200, 200, 200)
BACKGROUND = (20, 20, 20)
SCALE = 4


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    cells = [cell for module in design["modules"].values() for cell in module["cells"].items()]
    placed = []
    for name, cell in cells:
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_colour(name)))
    if not placed:
        sys.exit(f"placement_png: no placed cell in {args.routed}")

    width = max(x for x, _, _ in placed) + 2
    height = max(y for _, y, _ in placed) + 2
    image = np.zeros((height * SCALE, width * SCALE, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    for x, y, colour in placed:
        image[y * SCALE:(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE - 1] = colour
    write_png(args.png, image)
    print(f"placement_png: {len(placed)} cells on a {width} x {height} grid")


if __name__ == "__main__":
    main()
