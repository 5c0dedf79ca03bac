#!/usr/bin/env python3
"""Congestion map of a global route from its guides: for each gcell, the horizontal and vertical wires that the guides
put through it over the tracks that the router may use there, drawn as a picture with the macros outlined.

Usage: congestion_map.py GUIDES FLOORPLAN.def OUT.png [--reserve 0.25] [--m6-reserve 0.10]

Only boxes longer than a gcell along their layer's direction count, as wires. Tracks are the kit's pitches; M2 to
M4 carry none over a macro. Rails and via stacks are not taken off, and the router's
own capacities differ, so the map shows where demand lies and is no overflow count. It prints the share of gcells over 80% and 100% in each direction.
"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# tracks a um of each signal layer, and its direction
TRACKS = {"M2": (7 / 0.270, "H"), "M3": (1 / 0.036, "V"), "M4": (1 / 0.048, "H"), "M5": (1 / 0.048, "V"),
          "M6": (1 / 0.064, "H"), "M7": (1 / 0.064, "V")}
BLOCKED_OVER_MACROS = {"M2", "M3", "M4"}
MACRO_SIZES = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0), "fakeram7_256x32": (8.36, 42.0)}


def read_guides(path):
    boxes = []
    lines = Path(path).read_text().split("\n")
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[4] in TRACKS:
            try:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            except ValueError:
                sys.exit(f"FAIL congestion map: unparsed guide line '{line}'")
        elif len(words) == 5 and re.fullmatch(r"M\d+", words[4]):
            continue
        elif words and words[0] not in ("(", ")") and len(words) != 1:
            sys.exit(f"FAIL congestion map: unparsed guide line '{line}'")
    if not boxes:
        sys.exit(f"FAIL congestion map: {path} holds no guides")
    return boxes


def read_floorplan(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
    macros = []
    for master, x, y, orientation in re.findall(r"^\s*- \S+ (fake\w+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+)",
                                                text, re.M):
        width, height = MACRO_SIZES[master]
        macros.append((int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
    return units, die, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("guides")
    parser.add_argument("floorplan")
    parser.add_argument("out")
    parser.add_argument("--reserve", type=float, default=0.25)
    parser.add_argument("--m6-reserve", type=float, default=0.10)
    args = parser.parse_args()

    boxes = read_guides(args.guides)
    units, die, macros = read_floorplan(args.floorplan)
    if not macros:
        sys.exit(f"FAIL congestion map: {args.floorplan} places no macros")
    sizes = defaultdict(int)
    for x1, y1, x2, y2, _ in boxes:
        sizes[min(x2 - x1, y2 - y1)] += 1
    gcell = max(sizes, key=sizes.get)
    columns = (die[2] + gcell - 1) // gcell
    rows = (die[3] + gcell - 1) // gcell

    usage = {"H": defaultdict(int), "V": defaultdict(int)}
    for x1, y1, x2, y2, layer in boxes:
        direction = TRACKS[layer][1]
        # a box one gcell long is a pin's access or a via, not a wire through the gcell
        if (x2 - x1 if direction == "H" else y2 - y1) <= gcell:
            continue
        for column in range(x1 // gcell, max(x1 // gcell + 1, (x2 + gcell - 1) // gcell)):
            for row in range(y1 // gcell, max(y1 // gcell + 1, (y2 + gcell - 1) // gcell)):
                usage[direction][(column, row)] += 1

    def covered(column, row):
        x, y = column * gcell + gcell // 2, row * gcell + gcell // 2
        return any(mx1 <= x <= mx2 and my1 <= y <= my2 for mx1, my1, mx2, my2 in macros)

    size = gcell / units
    capacity = {}
    for column in range(columns):
        for row in range(rows):
            over_macro = covered(column, row)
            for direction in ("H", "V"):
                tracks = 0.0
                for layer, (per_um, layer_direction) in TRACKS.items():
                    if layer_direction != direction or (over_macro and layer in BLOCKED_OVER_MACROS):
                        continue
                    reserve = args.m6_reserve if layer == "M6" else args.reserve
                    tracks += per_um * size * (1 - reserve)
                capacity[(direction, column, row)] = tracks

    ratio = {}
    for column in range(columns):
        for row in range(rows):
            ratio[(column, row)] = max(usage[direction][(column, row)] / capacity[(direction, column, row)]
                                       for direction in ("H", "V"))
    for direction in ("H", "V"):
        values = [usage[direction][(c, r)] / capacity[(direction, c, r)] for c in range(columns) for r in range(rows)]
        print(f"{direction}: gcells {len(values)}, over 80% {sum(v > 0.8 for v in values)}, "
              f"over 100% {sum(v > 1.0 for v in values)}, mean {sum(values) / len(values):.2f}, "
              f"max {max(values):.2f}")

    # picture: blue to green to yellow to red at 100%, white over it, macros outlined in grey
    scale = 8
    pixels = bytearray()
    for row in reversed(range(rows)):
        line = bytearray()
        for column in range(columns):
            value = ratio[(column, row)]
            if value > 1.0:
                colour = (255, 255, 255)
            elif value > 0.8:
                colour = (230, 40, 30)
            elif value > 0.6:
                colour = (240, 200, 30)
            elif value > 0.4:
                colour = (60, 180, 60)
            else:
                colour = (30, 60, 160)
            if covered(column, row):
                colour = tuple(channel // 2 + 60 for channel in colour)
            line += bytes(colour) * scale
        pixels += bytes(line) * scale
    ppm = Path(args.out).with_suffix(".ppm")
    ppm.write_bytes(f"P6 {columns * scale} {rows * scale} 255\n".encode() + bytes(pixels))
    subprocess.run(["convert", str(ppm), args.out], check=True)
    ppm.unlink()
    print(f"gcell {size:.3f} um, {columns} by {rows}; picture {args.out}")


if __name__ == "__main__":
    main()
