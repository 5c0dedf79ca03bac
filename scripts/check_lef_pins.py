#!/usr/bin/env python3
"""Hold the pins of a block's LEF abstract to the pins of its routed DEF: the same names, and on each pin the same
layers and shapes, with direction and use.

Usage: check_lef_pins.py LEF DEF
"""
import re
import sys
from collections import defaultdict

# DEF orientations as functions of a point relative to the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def lef_pins(path, macro=None):
    """Pins of the one macro in a LEF, as name: (direction, use, {(layer, rect in um)})."""
    pins = {}
    name = None
    layer = None
    in_macro = False
    in_port = False
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and (macro is None or words[1] == macro):
                in_macro = True
                continue
            if not in_macro:
                continue
            if words[0] == "END" and len(words) > 1 and name is None and words[1] != "UNITS":
                in_macro = False
                continue
            if words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif name is None:
                continue
            elif words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif words[0] == "USE":
                pins[name]["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port:
                values = [float(value) for value in words[1:5]]
                pins[name]["shapes"].add((layer, tuple(values)))
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "END" and words[1] == name:
                name = None
    return pins


def def_pins(path):
    """Pins of a DEF, as name: (direction, use, {(layer, rect in um)}), measured from the die's lower-left corner."""
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    origin = (int(die.group(1)), int(die.group(2)))
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL {path}: no PINS section")

    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        pins[name] = pin
        ports = []
        current = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and current is None):
                current = {"rects": [], "place": None}
                ports.append(current)
                if word == "LAYER":
                    continue
            elif word == "LAYER":
                # a MASK or SPACING option may follow the layer name
                at = words.index("(", index)
                rect = [int(value) for value in words[at:at + 8] if value not in ("(", ")")]
                current["rects"].append((words[index + 1], rect))
                index = at + 8
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                current["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                current = None
                index += 6
                continue
            index += 1
        for port in ports:
            if port["place"] is None:
                continue
            x0, y0, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (ax, ay, bx, by) in port["rects"]:
                corners = [turn(ax, ay), turn(bx, by)]
                xs = sorted(x0 + x - origin[0] for x, _ in corners)
                ys = sorted(y0 + y - origin[1] for _, y in corners)
                pin["shapes"].add((layer, (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)))
    return pins, units


def rounded(shapes, units):
    return {(layer, tuple(round(value * units) for value in rect)) for layer, rect in shapes}


def describe(shapes, units):
    return ", ".join(f"{layer} ({rect[0] / units:g} {rect[1] / units:g}) ({rect[2] / units:g} {rect[3] / units:g})"
                     for layer, rect in sorted(shapes)[:3]) + (" and more" if len(shapes) > 3 else "")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    lef_path, def_path = sys.argv[1:]
    layout, units = def_pins(def_path)
    abstract = lef_pins(lef_path)
    if not abstract:
        print(f"FAIL lef pins: no pins in {lef_path}")
        return 1

    faults = []
    for name in sorted(set(layout) - set(abstract)):
        faults.append(f"{name} is in the layout and not in the abstract")
    for name in sorted(set(abstract) - set(layout)):
        faults.append(f"{name} is in the abstract and not in the layout")

    layers = defaultdict(int)
    shapes = 0
    for name in sorted(set(layout) & set(abstract)):
        mine, theirs = abstract[name], layout[name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                faults.append(f"{name} has {key} {mine[key]} in the abstract and {theirs[key]} in the layout")
        lef_shapes = rounded(mine["shapes"], units)
        def_shapes = rounded(theirs["shapes"], units)
        if {layer for layer, _ in lef_shapes} != {layer for layer, _ in def_shapes}:
            faults.append(f"{name} is on {sorted({layer for layer, _ in lef_shapes})} in the abstract and on "
                          f"{sorted({layer for layer, _ in def_shapes})} in the layout")
        elif lef_shapes != def_shapes:
            faults.append(f"{name} differs in shape: abstract {describe(lef_shapes - def_shapes, units)}, "
                          f"layout {describe(def_shapes - lef_shapes, units)}")
        for layer, _ in def_shapes:
            layers[layer] += 1
        shapes += len(def_shapes)

    for fault in faults[:20]:
        print(f"miss {fault}")
    if len(faults) > 20:
        print(f"miss and {len(faults) - 20} more")
    verdict = "FAIL" if faults else "PASS"
    spread = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    print(f"{verdict} lef pins: {len(abstract)} pins in the abstract, {len(layout)} in the layout, "
          f"{shapes} shapes ({spread}), {len(faults)} differences")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
