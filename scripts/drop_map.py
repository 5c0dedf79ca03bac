#!/usr/bin/env python3
"""Draw the static drop of one supply net as a picture, and print the worst drop in a box.

Usage: drop_map.py VOLTAGES.csv NOMINAL_V OUT.png [--box X0 Y0 X1 Y1] [--scale-mv MV]

VOLTAGES.csv is the per-terminal table that the IR-drop analysis writes (instance, terminal, layer, x and y in um,
voltage). The picture takes the worst drop in each 1 um square, from white (no drop) through yellow to red at the
scale's top, which is the worst drop of the file unless --scale-mv is given.
"""
import argparse
import csv
import os
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("nominal", type=float)
parser.add_argument("out")
parser.add_argument("--box", type=float, nargs=4)
parser.add_argument("--scale-mv", type=float)
arguments = parser.parse_args()

squares = {}
width = height = 0
boxed = None
with open(arguments.voltages) as handle:
    rows = csv.reader(handle)
    header = next(rows, None)
    if not header or header[3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"{arguments.voltages}: not a voltage table")
    for row in rows:
        x, y, volts = float(row[3]), float(row[4]), float(row[5])
        # ground rises and supply falls, so the drop is the distance from the rail's own level
        drop = abs(volts - arguments.nominal) if arguments.nominal > 0.1 else volts
        key = (int(x), int(y))
        squares[key] = max(squares.get(key, 0.0), drop)
        width = max(width, key[0] + 1)
        height = max(height, key[1] + 1)
        if arguments.box:
            x0, y0, x1, y1 = arguments.box
            if x0 <= x <= x1 and y0 <= y <= y1 and (boxed is None or drop > boxed[0]):
                boxed = (drop, row[0], x, y)
if not squares:
    sys.exit(f"{arguments.voltages}: no terminals")

worst = max(squares.values())
top = arguments.scale_mv / 1000 if arguments.scale_mv else worst
pixels = []
for row in range(height - 1, -1, -1):
    for column in range(width):
        drop = squares.get((column, row))
        if drop is None:
            pixels.append((200, 200, 200))
            continue
        level = min(drop / top, 1.0) if top > 0 else 0.0
        if level < 0.5:
            pixels.append((255, 255, round(255 * (1 - 2 * level))))
        else:
            pixels.append((255, round(255 * (2 - 2 * level)), 0))

with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as image:
    image.write(f"P6 {width} {height} 255\n".encode())
    image.write(bytes(value for pixel in pixels for value in pixel))
subprocess.run(["convert", image.name, "-scale", "400%", arguments.out], check=True)
os.unlink(image.name)

print(f"worst drop {worst * 1000:.2f} mV, scale top {top * 1000:.2f} mV, {len(squares)} squares")
if arguments.box:
    if boxed is None:
        sys.exit("no terminal in the box")
    print(f"worst in box {boxed[0] * 1000:.2f} mV at {boxed[1]} ({boxed[2]:.3f}, {boxed[3]:.3f})")
