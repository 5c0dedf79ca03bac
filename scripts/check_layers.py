#!/usr/bin/env python3
"""Hold a routed DEF to the specification's layers: signals on M1 to M7, and M8 and M9 for the supplies alone.

Usage: check_layers.py DEF TECH_LEF
"""
import re
import sys
from collections import defaultdict

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_USES = {"POWER", "GROUND"}
ROUTE_WORDS = {"ROUTED", "NEW", "FIXED", "COVER"}


def lef_vias(path):
    """Layers of each via that the technology LEF defines."""
    vias = {}
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def sections(path):
    """Statements of each DEF section, as lists of words, up to each semicolon."""
    current = None
    words = []
    with open(path) as file:
        for line in file:
            head = line.split()[:2]
            if head[:1] in (["VIAS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                current = head[0]
                continue
            if head[:1] == ["END"] and head[1:2] == [current]:
                current = None
                continue
            if current is None:
                continue
            words.extend(line.split())
            if words and words[-1] == ";":
                yield current, words
                words = []


def route_layers(words, vias):
    """Layers of the wires and vias of one net statement, with the wire length on each layer in DEF units."""
    layers = set()
    length = defaultdict(float)
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ROUTE_WORDS and index + 1 < len(words):
            layer = words[index + 1]
            layers.add(layer)
            point = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            coordinates = words[index + 1:index + 4]
            previous = point
            x = coordinates[0]
            y = coordinates[1]
            point = (float(x) if x != "*" else previous[0], float(y) if y != "*" else previous[1])
            if previous is not None:
                length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            index += 3
            continue
        if word in vias:
            layers |= vias[word]
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ROUTE_WORDS:
            layer = None
        index += 1
    return layers, length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    def_path, lef_path = sys.argv[1:]
    vias = lef_vias(lef_path)
    faults = []
    routed = 0
    length = defaultdict(float)
    units = 1000.0

    with open(def_path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break

    for section, words in sections(def_path):
        name = words[1] if len(words) > 1 else ""
        if section == "VIAS":
            vias[name] = {words[i + 1] for i, word in enumerate(words[:-1]) if word in ("RECT", "POLYGON")}
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[name] |= set(words[at + 1:at + 4])
            continue
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if section == "PINS":
            layers = {words[i + 1] for i, word in enumerate(words[:-1]) if word == "LAYER"}
            if use not in SUPPLY_USES and not layers <= SIGNAL_LAYERS:
                faults.append(f"pin {name} on {' '.join(sorted(layers - SIGNAL_LAYERS))}")
            continue
        layers, net_length = route_layers(words, vias)
        metals = {layer for layer in layers if re.fullmatch(r"M\d+", layer)}
        if section == "NETS":
            if metals:
                routed += 1
            for layer, value in net_length.items():
                length[layer] += value
            if not metals <= SIGNAL_LAYERS:
                faults.append(f"net {name} on {' '.join(sorted(metals - SIGNAL_LAYERS))}")
        elif use not in SUPPLY_USES and not metals <= SIGNAL_LAYERS:
            faults.append(f"special net {name} ({use.lower()}) on {' '.join(sorted(metals - SIGNAL_LAYERS))}")

    if routed == 0:
        sys.exit(f"FAIL {def_path}: no routed signal net")
    total = sum(length.values())
    for layer in sorted(length, key=lambda name: int(name[1:])):
        print(f"wire_length_{layer}_um {length[layer] / units:.0f} ({100.0 * length[layer] / total:.1f}%)")
    print(f"routed signal nets {routed}")
    for fault in faults[:20]:
        print(f"  {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} layers: {len(faults)} nets or pins off their layers")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
