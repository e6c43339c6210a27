#!/usr/bin/env python3
"""Congestion map from a global route's congestion report."""
import re
import struct
import sys
import zlib

import numpy

report, png, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
outline = sys.argv[5] if len(sys.argv) > 5 else None
scale = 2.0
grid = numpy.zeros((int(height / scale) + 1, int(width / scale) + 1))

# Sum the overflow of every congested gcell edge onto a grid of 2 um
overflow = None
for line in open(report):
    match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
    if match:
        overflow = int(match.group(3)) / max(int(match.group(1)), 1)
        continue
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match and overflow is not None:
        x1, y1, x2, y2 = (float(value) / scale for value in match.groups())
        grid[int(y1):int(y2) + 1, int(x1):int(x2) + 1] += overflow
        overflow = None

# Grey for none, then yellow to red as the overflow reaches its share of the capacity
level = numpy.clip(grid / 0.5, 0.0, 1.0)[::-1]
red = numpy.where(grid[::-1] > 0, 255, 40).astype(numpy.uint8)
green = numpy.where(grid[::-1] > 0, (220 * (1.0 - level)).astype(numpy.uint8), 40).astype(numpy.uint8)
blue = numpy.full(level.shape, 40, numpy.uint8)
pixels = numpy.dstack([red, green, blue])

# SRAM outlines in grey, from the outline file of flow/congestion.tcl
if outline:
    for line in open(outline):
        fields = line.split()
        if fields[0] != "macro":
            continue
        x1, y1, x2, y2 = (int(float(value) / scale) for value in fields[2:6])
        rows_up = grid.shape[0] - 1
        for x in range(x1, x2 + 1):
            pixels[rows_up - y1, x] = pixels[rows_up - y2, x] = 160
        for y in range(y1, y2 + 1):
            pixels[rows_up - y, x1] = pixels[rows_up - y, x2] = 160
rows = b"".join(b"\x00" + row.tobytes() for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", pixels.shape[1], pixels.shape[0], 8, 2, 0, 0, 0)
with open(png, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"congestion_map: {int((grid > 0).sum())} of {grid.size} cells of {scale} um congested, written to {png}")
