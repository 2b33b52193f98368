#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON as a small PNG."""
import json
import re
import struct
import sys
import zlib

SCALE = 4
COLOURS = {
    "logic": (90, 140, 220),
    "ram": (230, 160, 40),
    "io": (220, 60, 60),
    "clock": (60, 180, 80),
    "empty": (255, 255, 255),
}


def kind_of(cell_type):
    if cell_type in ("TRELLIS_SLICE", "TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        return "logic"
    if cell_type.startswith("DP16KD"):
        return "ram"
    if cell_type in ("EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "DCSC", "ECLKBRIDGECS"):
        return "clock"
    return "io"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(routed, output):
    design = json.load(open(routed))
    top = next(m for m in design["modules"].values() if m.get("cells"))
    tiles = {}
    max_x = max_y = 0
    for cell in top["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        max_x, max_y = max(max_x, x), max(max_y, y)
        kind = kind_of(cell["type"])
        count, kinds = tiles.get((x, y), (0, set()))
        tiles[(x, y)] = (count + 1, kinds | {kind})

    width, height = (max_x + 1) * SCALE, (max_y + 1) * SCALE
    pixels = [[COLOURS["empty"]] * width for _ in range(height)]
    for (x, y), (count, kinds) in tiles.items():
        for kind in ("io", "clock", "ram", "logic"):
            if kind in kinds:
                break
        base = COLOURS[kind]
        shade = min(1.0, 0.35 + count / 24.0) if kind == "logic" else 1.0
        colour = tuple(int(255 - (255 - c) * shade) for c in base)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(output, width, height, pixels)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
