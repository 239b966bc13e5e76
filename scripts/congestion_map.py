#!/usr/bin/env python3
"""Congestion map: the global router's overflow report drawn over the die and its macros, as a PNG."""
import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macros' sizes")
parser.add_argument("--report", required=True, help="congestion report of the global router")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--title", default="")
args = parser.parse_args()

# macro sizes and placed macros
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for found in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(2))
        if size:
            sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not die:
    raise SystemExit("congestion_map: no DIEAREA in " + args.def_file)
die_width = int(die.group(3)) / units
die_height = int(die.group(4)) / units
macros = []
for found in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
    if found.group(2) not in sizes:
        continue
    width, height = sizes[found.group(2)]
    if found.group(5) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(found.group(3)) / units, int(found.group(4)) / units
    macros.append((x, y, x + width, y + height))
if not macros:
    raise SystemExit("congestion_map: no macro of the LEF files is placed in " + args.def_file)

# overflow of each gcell edge
edges = []
report = open(args.report).read()
pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                     r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
for found in pattern.finditer(report):
    overflow = int(found.group(3)) - int(found.group(2))
    edges.append((found.group(1), overflow, *map(float, found.group(4, 5, 6, 7))))
if report.count("violation type:") != len(edges):
    raise SystemExit("congestion_map: %d entries of %s not read" % (report.count("violation type:") - len(edges), args.report))

# raster: white core, grey macros, overflow from orange to red
scale = args.width / die_width
width = args.width
height = int(round(die_height * scale))
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(x0, y0, x1, y1, colour):
    for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
        line = pixels[height - 1 - row]
        for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
            line[column] = colour


for box in macros:
    fill(*box, (170, 170, 170))
worst = max([edge[1] for edge in edges], default=1)
for direction, overflow, x0, y0, x1, y1 in edges:
    share = min(1.0, overflow / max(worst, 1))
    fill(x0, y0, x1, y1, (255, int(160 * (1 - share)), 0))
for row in (0, height - 1):
    pixels[row] = [(0, 0, 0)] * width
for line in pixels:
    line[0] = line[-1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.out, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
total = sum(edge[1] for edge in edges)
print("congestion_map: %d edges over capacity, %d tracks of overflow, worst %d, %s" % (len(edges), total, worst, args.out))
