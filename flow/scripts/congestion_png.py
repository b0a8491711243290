#!/usr/bin/env python3
"""Global-route overflow map of one level as a PNG, with the macros outlined.

Usage: congestion_png.py REPORT MACROS DIE_WIDTH DIE_HEIGHT OUT.png
MACROS holds one macro box a line (x0 y0 x1 y1, um), as macro_boxes.tcl writes.
"""
import re
import struct
import sys
import zlib

BIN = 10.0
SCALE = 3


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    report, macros, die_width, die_height, out = sys.argv[1:6]
    width = int(float(die_width) / BIN) + 1
    height = int(float(die_height) / BIN) + 1
    overflow = [[0] * width for _ in range(height)]
    text = open(report).read()
    entries = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if not entries and "violation" in text:
        sys.exit("congestion_png: no entry of the report could be read")
    for value, x0, y0, x1, y1 in entries:
        column = min(width - 1, int((float(x0) + float(x1)) / 2 / BIN))
        row = min(height - 1, int((float(y0) + float(y1)) / 2 / BIN))
        overflow[row][column] += int(value)

    # Black ground, grey macros, overflow from yellow to red
    pixels = [[[0, 0, 0] for _ in range(width)] for _ in range(height)]
    for line in open(macros):
        if not line.strip():
            continue
        x0, y0, x1, y1 = (float(v) for v in line.split())
        for row in range(int(y0 / BIN), min(height, int(y1 / BIN) + 1)):
            for column in range(int(x0 / BIN), min(width, int(x1 / BIN) + 1)):
                edge = row in (int(y0 / BIN), int(y1 / BIN)) or column in (int(x0 / BIN), int(x1 / BIN))
                pixels[row][column] = [200, 200, 200] if edge else [60, 60, 60]
    peak = max(max(row) for row in overflow) or 1
    for row in range(height):
        for column in range(width):
            value = overflow[row][column]
            if value:
                level = min(1.0, value / (0.25 * peak))
                pixels[row][column] = [255, int(230 * (1 - level)), 0]

    # PNG rows run from the top, the layout's y from the bottom
    rows = []
    for row in range(height - 1, -1, -1):
        line = sum((pixel * SCALE for pixel in pixels[row]), [])
        rows.extend([line] * SCALE)
    write_png(out, width * SCALE, height * SCALE, rows)
    print(f"congestion_png: {len(entries)} entries, total overflow {sum(map(sum, overflow))}, peak {peak} in a {BIN:.0f} um bin")


if __name__ == "__main__":
    main()
