#!/usr/bin/env python3
"""Draws the placed block from scripts/unit_cells.tcl's list: cells coloured by unit, macros outlined."""
import struct
import sys
import zlib

COLOURS = [
    ("u_interp", (214, 39, 40)),
    ("u_mapidx", (255, 127, 14)),
    ("u_solve[0]", (44, 160, 44)),
    ("u_solve[1]", (23, 190, 207)),
    ("u_integ", (31, 119, 180)),
    ("u_seq", (148, 103, 189)),
    ("u_result", (140, 86, 75)),
    ("u_ring", (227, 119, 194)),
    ("u_mbist", (188, 189, 34)),
]
WHITE = (255, 255, 255)
MACRO = (225, 225, 225)
EDGE = (0, 0, 0)
OTHER = (170, 170, 170)
SIZE = 600


def write_png(path, width, height, palette, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        png.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main(cells_path, png_path):
    palette = [WHITE, MACRO, EDGE, OTHER] + [colour for _, colour in COLOURS]
    index = {unit: 4 + number for number, (unit, _) in enumerate(COLOURS)}
    cells = []
    macros = []
    die = None
    with open(cells_path) as listing:
        for line in listing:
            fields = line.split()
            if fields[0] == "die":
                die = [int(value) for value in fields[1:5]]
                continue
            unit = fields[0]
            box = [int(value) for value in fields[1:5]]
            if unit == "macro":
                macros.append(box)
            elif unit != "none":
                cells.append((index.get(unit, 3), box))
    if die is None or not cells or not macros:
        sys.exit(f"unit_png: {cells_path} has no die, cells or macros")

    scale = (SIZE - 1) / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    rows = [[0] * width for _ in range(height)]

    def pixel(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    # Macros
    for box in macros:
        left, top = pixel(box[0], box[3])
        right, bottom = pixel(box[2], box[1])
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                rows[row][column] = 2 if edge else 1

    # Cells
    for colour, box in cells:
        column, row = pixel((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        rows[row][column] = colour

    write_png(png_path, width, height, palette, rows)
    print(f"unit_png: {len(cells)} cells and {len(macros)} macros to {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: unit_png.py CELLS PNG")
    main(sys.argv[1], sys.argv[2])
