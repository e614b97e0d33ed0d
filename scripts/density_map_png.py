"""Density tables of scripts/density_map.tcl side by side as one PNG, blue (0%) to red (70% and over)."""
import argparse
import struct
import zlib

STOPS = [(0.0, (20, 30, 120)), (0.35, (40, 160, 80)), (0.7, (230, 210, 40)), (1.0, (200, 30, 30))]


def load(path):
    lines = [line for line in open(path).read().split("\n")[1:] if line.strip()]
    return [[int(value) for value in line.split()] for line in lines]


def colour(value):
    if value < 0:
        return (40, 40, 40)
    t = min(value, 70) / 70.0
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if t <= high:
            f = (t - low) / (high - low)
            return tuple(int(low_colour[k] + (high_colour[k] - low_colour[k]) * f) for k in range(3))
    return STOPS[-1][1]


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--scale", type=int, default=12, help="pixels a bin")
parser.add_argument("tables", nargs="+")
args = parser.parse_args()

maps = [load(path) for path in args.tables]
gap = 16
height = max(len(m) for m in maps) * args.scale
width = sum(len(m[0]) * args.scale for m in maps) + gap * (len(maps) - 1)

rows = []
for y in range(height):
    row = bytearray()
    for index, table in enumerate(maps):
        if index:
            row += bytes((255, 255, 255)) * gap
        line = table[min(y // args.scale, len(table) - 1)]
        for x in range(len(line) * args.scale):
            row += bytes(colour(line[x // args.scale]))
    rows.append(b"\x00" + bytes(row))

header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
open(args.out, "wb").write(png)
