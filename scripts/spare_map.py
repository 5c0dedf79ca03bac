#!/usr/bin/env python3
"""Draw a layout's cells from its DEF, with the spare groups and the cells of a functional patch marked.

Usage: spare_map.py FINAL.def OUT.png --lef LEF... [--patch-prefix P...]
"""
import argparse
import os
import re
import subprocess
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("out")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--patch-prefix", action="append", default=[])
parser.add_argument("--pixel-um", type=float, default=0.25)
arguments = parser.parse_args()

sizes = {}
for path in arguments.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))

cells = []
units = 1000
die = None
with open(arguments.layout) as layout:
    inside = False
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) / units for value in re.findall(r"-?\d+", line)]
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
                name = match.group(1).replace("\\", "")
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                width, height = sizes.get(match.group(2), (0, 0))
                if match.group(5) in ("W", "E", "FW", "FE"):
                    width, height = height, width
                cells.append((name, match.group(2), x, y, width, height))
if die is None:
    raise SystemExit(f"{arguments.layout}: no DIEAREA")

scale = arguments.pixel_um
columns = int((die[2] - die[0]) / scale) + 1
rows = int((die[3] - die[1]) / scale) + 1
pixels = bytearray(b"\xff" * (columns * rows * 3))

def paint(x, y, width, height, colour, grow=0):
    left = max(0, int((x - die[0]) / scale) - grow)
    right = min(columns - 1, int((x + width - die[0]) / scale) + grow)
    bottom = max(0, int((y - die[1]) / scale) - grow)
    top = min(rows - 1, int((y + height - die[1]) / scale) + grow)
    for row in range(bottom, top + 1):
        start = ((rows - 1 - row) * columns + left) * 3
        pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

# macros dark, logic light, then the patch in red and the spares in blue, drawn larger to be seen
counts = {"spare": 0, "patch": 0}
for name, master, x, y, width, height in cells:
    paint(x, y, width, height, (90, 90, 90) if master.startswith("fake") else (205, 205, 205))
for name, master, x, y, width, height in cells:
    if any(name.startswith(prefix) for prefix in arguments.patch_prefix):
        paint(x, y, width, height, (220, 30, 30), grow=1)
        counts["patch"] += 1
for name, master, x, y, width, height in cells:
    if name.startswith("spare_"):
        paint(x, y, width, height, (30, 60, 230), grow=2)
        counts["spare"] += 1

with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as image:
    image.write(f"P6 {columns} {rows} 255\n".encode())
    image.write(bytes(pixels))
subprocess.run(["convert", image.name, arguments.out], check=True)
os.unlink(image.name)
print(f"{counts['spare']} spare cells and {counts['patch']} patch cells drawn on {columns} by {rows} pixels")
