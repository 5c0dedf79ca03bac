#!/usr/bin/env python3
"""Per-layer XOR of two GDS files of one block, and the layers that a metal-only change may alter.

Usage: gds_xor.py --before A.gds --after B.gds --top NAME --layers LYP --out REPORT [--metal LAYER ...]
Exits 1 when a layer outside the metal list differs, or when either file lacks the top cell.
"""
import argparse
import re
import sys

import klayout.db as db

METAL = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def layer_names(path):
    """Names of the kit's layers by GDS number, from its layer properties file."""
    names = {}
    for number, name in re.findall(r"<name>(\d+)\s*/\s*\d+\s+(\S+)", open(path).read()):
        names.setdefault(int(number), name)
    return names


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"{path}: no cell {top}")
    return layout, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the layers' names")
    parser.add_argument("--metal", nargs="*", default=METAL, help="layers that the change may alter")
    args = parser.parse_args()

    names = layer_names(args.layers)
    before, before_top = load(args.before, args.top)
    after, after_top = load(args.after, args.top)
    if before.dbu != after.dbu:
        raise SystemExit(f"database units differ: {before.dbu} and {after.dbu}")

    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    rows = []
    outside = []
    for number, datatype in layers:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        polygons = difference.count()
        name = names.get(number, "unnamed")
        rows.append((number, datatype, name, polygons, area))
        if polygons and name not in args.metal:
            outside.append(f"{number}/{datatype} {name}")

    with open(args.out, "w") as report:
        report.write(f"# per-layer XOR of {args.after} against {args.before}, cell {args.top}\n")
        report.write("# layer datatype name polygons area_um2\n")
        for number, datatype, name, polygons, area in rows:
            report.write(f"{number} {datatype} {name} {polygons} {area:.4f}\n")
        differing = sorted({name for _, _, name, polygons, _ in rows if polygons})
        report.write(f"layers that differ: {', '.join(differing) if differing else 'none'}\n")
        if outside:
            report.write(f"FAIL layers outside the metal list differ: {', '.join(outside)}\n")
        else:
            report.write("PASS only metal and via layers differ\n")
    print(open(args.out).read(), end="")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
