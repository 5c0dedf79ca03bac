#!/usr/bin/env python3
"""Outline of the compact derivative: the largest 1.5:1 die on whole sites and rows within a die-area bound, and the
utilisation that a routed layout's figures give in it.

The die is the bound's 1.5:1 rectangle, each side less the core margins rounded down to whole sites and rows, so the
die never exceeds the bound. The figures of the routed layout (cell area without taps, macro area) are a sign-off
run's; taps are scaled from that run's count by the number of rows and tap columns.
"""

import argparse
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die-bound", type=float, required=True, help="largest die area, um2")
    parser.add_argument("--aspect", type=float, default=1.5, help="width over height")
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--margin", type=float, default=1.08, help="core to die on every side, um")
    parser.add_argument("--cell-area", type=float, required=True, help="routed cell area without taps, um2")
    parser.add_argument("--placed-cell-area", type=float, required=True, help="placed cell area without taps, um2")
    parser.add_argument("--macro-area", type=float, required=True, help="um2")
    parser.add_argument("--tap-area", type=float, required=True, help="tap area of the reference layout, um2")
    parser.add_argument("--reference-core", type=str, required=True, help="reference core as SITESxROWS")
    parser.add_argument("--tap-distance", type=float, default=25.0)
    args = parser.parse_args()

    if args.die_bound <= 0 or args.aspect <= 0:
        sys.exit("the bound and the aspect must be positive")
    width = math.sqrt(args.die_bound * args.aspect)
    height = width / args.aspect
    sites = math.floor((width - 2 * args.margin) / args.site_width + 1e-9)
    rows = math.floor((height - 2 * args.margin) / args.row_height + 1e-9)
    core_width = sites * args.site_width
    core_height = rows * args.row_height
    die_width = core_width + 2 * args.margin
    die_height = core_height + 2 * args.margin
    die_area = die_width * die_height
    if die_area > args.die_bound:
        sys.exit(f"die {die_area:.1f} um2 exceeds the bound")
    core_area = core_width * core_height

    reference_sites, reference_rows = map(int, args.reference_core.split("x"))
    reference_width = reference_sites * args.site_width
    # taps stand in columns tap_distance apart on every row, with one at each end of a row
    def tap_slots(width_um, row_count):
        return row_count * (math.floor(width_um / args.tap_distance) + 2)
    taps = args.tap_area * tap_slots(core_width, rows) / tap_slots(reference_width, reference_rows)

    print(f"bound {args.die_bound:.0f} um2 at {args.aspect:g}:1 gives {width:.3f} by {height:.3f} um")
    print(f"core_sites {sites} core_rows {rows}: core {core_width:.3f} by {core_height:.3f} um, {core_area:.1f} um2")
    print(f"die {die_width:.3f} by {die_height:.3f} um, {die_area:.1f} um2, ratio {die_width / die_height:.4f}, "
          f"{100 * die_area / args.die_bound:.2f}% of the bound")
    print(f"taps about {taps:.1f} um2")
    for stage, cells in (("placement", args.placed_cell_area), ("routing", args.cell_area)):
        used = cells + taps + args.macro_area
        print(f"after {stage}: cells {cells:.1f} + taps {taps:.1f} + macros {args.macro_area:.1f} = {used:.1f} um2, "
              f"utilisation {100 * used / core_area:.1f}%")


if __name__ == "__main__":
    main()
