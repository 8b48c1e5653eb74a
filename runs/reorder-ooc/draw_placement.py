#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

# LFE5U-85F tile grid, largest X and Y of any bel
GRID_X, GRID_Y = 126, 95
SCALE = 4
BACKGROUND = (24, 24, 28)
BLOCK_RAM = (230, 70, 90)
GROUPS = (                                  # first match wins
    ("engine.step", (250, 190, 60)),
    ("engine.derive", (170, 110, 230)),
    ("engine.bits", (170, 110, 230)),
    ("engine.arrivals", (90, 170, 250)),
    ("engine.pendings", (90, 170, 250)),
    ("engine.", (110, 200, 120)),
    ("", (120, 120, 120)),                  # port registers of the wrapper
)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def png(width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def colour_of(name, kind):
    if kind == "DP16KD":
        return BLOCK_RAM
    for prefix, colour in GROUPS:
        if name.startswith(prefix):
            return colour
    return GROUPS[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="JSON written by nextpnr --write")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    cells = json.loads(args.netlist.read_text())["modules"]["top"]["cells"]
    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None or cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"{args.netlist}: unexpected bel name {bel}")
        x, y = int(match.group(1)), int(match.group(2))
        if tiles.get((x, y)) != BLOCK_RAM:
            tiles[(x, y)] = colour_of(name, cell["type"])
        placed += 1
    if placed == 0:
        sys.exit(f"{args.netlist}: no placed cells")

    width, height = (GRID_X + 1) * SCALE, (GRID_Y + 1) * SCALE
    rows = [bytearray(BACKGROUND * width) for _ in range(height)]
    for (x, y), colour in sorted(tiles.items(), key=lambda item: item[1] == BLOCK_RAM):
        span = 2 * SCALE if colour == BLOCK_RAM else SCALE - 1
        for dy in range(min(span, height - y * SCALE)):
            row = rows[y * SCALE + dy]
            for dx in range(min(span, width - x * SCALE)):
                offset = 3 * (x * SCALE + dx)
                row[offset:offset + 3] = bytes(colour)
    args.output.write_bytes(png(width, height, rows))
    print(f"{args.output}: {placed} cells in {len(tiles)} tiles")


if __name__ == "__main__":
    main()
