#!/usr/bin/env python3
"""Small placement picture of a placed gateway netlist (nextpnr --write)."""

import argparse
import json
import re
import struct
import sys
import zlib

# unit colors, first match of the cell name wins
UNITS = [
    ("lane 0", re.compile(r"^lanes\[0\]\."), (230, 25, 75)),
    ("lane 1", re.compile(r"^lanes\[1\]\."), (60, 180, 75)),
    ("lane 2", re.compile(r"^lanes\[2\]\."), (0, 130, 200)),
    ("lane 3", re.compile(r"^lanes\[3\]\."), (245, 130, 48)),
    ("lane 4", re.compile(r"^lanes\[4\]\."), (145, 30, 180)),
    ("lane 5", re.compile(r"^lanes\[5\]\."), (70, 240, 240)),
    ("header unit", re.compile(r"^header\."), (240, 50, 230)),
    ("SDRAM controller", re.compile(r"^sdram\."), (210, 245, 60)),
    ("MACs and parser", re.compile(r"^(rx_a|rx_b|tx_b|parser|desc_fifo|hdr_fifo|release_fifo)\."),
     (250, 190, 212)),
    ("assemblers", re.compile(r"^assembler_[01]\."), (0, 128, 128)),
    ("host port and counters", re.compile(r"^(host|sys_counters|lane_counters|.*counters)\."),
     (170, 110, 40)),
    ("other", re.compile(r""), (128, 128, 128)),
]

BEL = re.compile(r"^X(\d+)/Y(\d+)/")
SCALE = 4


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.search(name):
            return index
    return len(UNITS) - 1


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed netlist written by nextpnr --write")
    parser.add_argument("png")
    # tile grid of the LFE5U-85F
    parser.add_argument("--columns", type=int, default=127)
    parser.add_argument("--rows", type=int, default=96)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"FAIL: expected one flattened module in {args.netlist}, found {len(modules)}")
    cells = next(iter(modules.values())).get("cells", {})

    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"FAIL: cannot parse BEL '{bel}' of {name}")
        x, y = int(match.group(1)), int(match.group(2))
        counts = tiles.setdefault((x, y), [0] * len(UNITS))
        counts[unit_of(name)] += 1
        placed += 1
    if placed == 0:
        sys.exit(f"FAIL: no placed cell in {args.netlist}")

    columns, rows = args.columns, args.rows
    outside = [tile for tile in tiles if tile[0] >= columns or tile[1] >= rows]
    if outside:
        sys.exit(f"FAIL: tile {outside[0]} lies outside the {columns} x {rows} grid")
    fullest = max(sum(c) for c in tiles.values())
    width, height = columns * SCALE, rows * SCALE
    image = [[255] * (3 * width) for _ in range(height)]
    totals = [0] * len(UNITS)
    for (x, y), counts in tiles.items():
        for index, count in enumerate(counts):
            totals[index] += count
        unit = max(range(len(UNITS)), key=lambda i: counts[i])
        # fuller tiles are drawn darker
        shade = 0.35 + 0.65 * sum(counts) / fullest
        color = [int(255 - (255 - c) * shade) for c in UNITS[unit][2]]
        for dy in range(SCALE - 1):
            row = image[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = color
    write_png(args.png, width, height, image)

    print(f"{args.png}: {width} x {height} pixels, {placed} placed cells in {len(tiles)} tiles")
    for (label, _, color), total in zip(UNITS, totals):
        print(f"  {label:24s} #{color[0]:02x}{color[1]:02x}{color[2]:02x} {total:7d} cells")


if __name__ == "__main__":
    main()
