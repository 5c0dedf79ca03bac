#!/usr/bin/env python3
"""Outline for the final drop: 50% utilisation with 8% more logic, 1.5:1, sized from a routed base's sign-off figures."""

import argparse
import json
import math
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run on the routed base")
    parser.add_argument("--growth", type=float, default=1.08, help="cell area of the final drop over the base's")
    parser.add_argument("--utilisation", type=float, default=0.50)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--row-height", type=float, default=0.27)
    parser.add_argument("--margin", type=float, default=1.08)
    args = parser.parse_args()

    with open(args.report) as handle:
        figures = json.load(handle)["figures"]
    missing = [name for name in ("cell_area_um2", "macro_area_um2", "core_area_um2") if name not in figures]
    if missing:
        sys.exit(f"{args.report} has no {', '.join(missing)}")
    cell_area = figures["cell_area_um2"]
    macro_area = figures["macro_area_um2"]

    # core at the target utilisation, then snapped up to whole sites and rows
    final_area = args.growth * cell_area + macro_area
    core_area = final_area / args.utilisation
    sites = math.ceil(math.sqrt(core_area * args.aspect) / args.site_width)
    rows = math.ceil(math.sqrt(core_area / args.aspect) / args.row_height)
    core_width = sites * args.site_width
    core_height = rows * args.row_height
    die_width = core_width + 2 * args.margin
    die_height = core_height + 2 * args.margin

    print(f"base: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"utilisation {100 * (cell_area + macro_area) / figures['core_area_um2']:.1f}% of {figures['core_area_um2']:.0f} um2")
    print(f"final drop: {final_area:.1f} um2 at {100 * args.utilisation:.0f}% needs a core of {core_area:.1f} um2")
    print(f"core_sites {sites} core_rows {rows}: core {core_width:.3f} by {core_height:.3f} um, "
          f"ratio {core_width / core_height:.3f}, final drop at {100 * final_area / (core_width * core_height):.1f}%, "
          f"base at {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")
    print(f"die {die_width:.3f} by {die_height:.3f} um, {die_width * die_height:.1f} um2")


if __name__ == "__main__":
    main()
