#!/usr/bin/env python3
"""Where a sign-off run's static IR drop peaks, and which cells draw the current there.

Reads the IR check's terminal voltages (ir/NET.voltage.csv) and the power check's instance table
(power/instances.tsv) of a sign-off folder. For each supply net it prints the worst terminal, the cells that draw at
least 1 uW on the same rail within the given distance, and the clock buffers of that rail across the die. With
--before, the same rail and window of an earlier run follow, so a change can be placed. A missing file, a header
other than the expected one or a line that does not parse fails the script.
"""
import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUPPLY_V = 0.7
LISTED_W = 1e-6


class Unparsed(Exception):
    pass


def read_power(folder):
    path = folder / "power" / "instances.tsv"
    power = {}
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Unparsed(f"{path}:1: unexpected header")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = (fields[1], float(fields[5]))
            except (IndexError, ValueError):
                raise Unparsed(f"{path}:{number}: unparsed line")
    return power


def read_terminals(folder, net):
    path = folder / "ir" / f"{net}.voltage.csv"
    terminals = {}
    with open(path) as f:
        rows = csv.reader(f)
        if next(rows, None) != VOLTAGE_HEADER:
            raise Unparsed(f"{path}:1: unexpected header")
        for number, row in enumerate(rows, 2):
            try:
                instance, _, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise Unparsed(f"{path}:{number}: unparsed line")
            drop = SUPPLY_V - volts if net == "VDD" else volts
            name = instance.replace("\\", "")
            if name not in terminals or drop > terminals[name][2]:
                terminals[name] = (x, y, drop)
    if not terminals:
        raise Unparsed(f"{path}: no terminals")
    return terminals


def window(terminals, power, rail, x_center, reach):
    cells = []
    for name, (x, y, drop) in terminals.items():
        if round(y, 3) == rail and abs(x - x_center) <= reach:
            cell, watts = power.get(name, ("?", 0.0))
            cells.append((x, name, cell, watts, drop))
    return sorted(cells)


def rail_clock(terminals, power, rail):
    count, watts = 0, 0.0
    for name, (x, y, drop) in terminals.items():
        if round(y, 3) == rail and name.startswith("clkbuf"):
            count += 1
            watts += power.get(name, ("?", 0.0))[1]
    return count, watts


def report(label, folder, net, rail, x_center, reach, worst_line):
    power = read_power(folder)
    terminals = read_terminals(folder, net)
    if worst_line:
        name, (x, y, drop) = max(terminals.items(), key=lambda item: (item[1][2], power.get(item[0], ("", 0.0))[1]))
        rail, x_center = round(y, 3), x
        print(f"{net} {label}: worst {drop * 1e3:.2f} mV ({drop / SUPPLY_V * 100:.2f}%) at {name} "
              f"({x:.2f}, {y:.2f} um)")
    cells = window(terminals, power, rail, x_center, reach)
    total = sum(cell[3] for cell in cells)
    print(f"{net} {label}: rail y {rail:.2f} um, x {x_center - reach:.1f} to {x_center + reach:.1f} um, "
          f"{total * 1e6:.1f} uW on the rail there")
    for x, name, cell, watts, drop in cells:
        if watts >= LISTED_W:
            print(f"  {x:8.2f} um  {drop * 1e3:6.3f} mV  {watts * 1e6:6.2f} uW  {watts / SUPPLY_V * 1e6:6.2f} uA  "
                  f"{cell}  {name}")
    count, watts = rail_clock(terminals, power, rail)
    print(f"{net} {label}: {count} clock buffers on the whole rail, {watts * 1e6:.1f} uW")
    return rail, x_center


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", type=Path, help="sign-off folder with power/ and ir/")
    parser.add_argument("--before", type=Path, help="an earlier run's sign-off folder")
    parser.add_argument("--reach", type=float, default=6.0, help="um either side of the worst terminal")
    args = parser.parse_args()
    try:
        for net in ("VDD", "VSS"):
            rail, x_center = report("current", args.signoff, net, None, None, args.reach, True)
            if args.before:
                report("before", args.before, net, rail, x_center, args.reach, False)
                report("before", args.before, net, None, None, args.reach, True)
    except (OSError, Unparsed) as error:
        print(f"FAIL ir hotspots: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
