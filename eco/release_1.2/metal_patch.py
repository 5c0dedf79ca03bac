#!/usr/bin/env python3
"""Metal-only ECO patch: one more term ANDed into an input of a register's next-state gate, from a spare cell.

Usage: metal_patch.py --netlist V --def DEF --lef LEF [--lef LEF ...] --change TOML --out PATCH
"""
import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"outputs": set(), "inputs": set()}
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["outputs" if words[1] == "OUTPUT" else "inputs"].add(pin)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_netlist(path):
    """Cells with their master and pin-to-net map, in the layout's own names (brackets escaped as in DEF)."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)endmodule", text, re.S).group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net:
                connections[pin] = layout_name(net)
        cells[layout_name(name)] = (master, connections)
    return cells


def layout_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def read_def_places(path):
    places = {}
    units = 1000
    with open(path) as layout:
        in_components = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Design:
    def __init__(self, cells, masters):
        self.cells = cells
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            if master not in masters:
                raise SystemExit(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in masters[master]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if pin in self.masters[master]["inputs"]}

    def sequential(self, name):
        return re.match(r"(DFF|SDF|ICG|DLL|DHL|ASYNC)", self.cells[name][0]) is not None

    def cone(self, net, depth):
        """Nets in the combinational fan-in of a net, the net included, down to a depth of gates."""
        found = {net}
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                if item not in self.driver:
                    continue
                cell = self.driver[item][0]
                if self.sequential(cell):
                    continue
                for source in self.inputs(cell).values():
                    if source not in found:
                        found.add(source)
                        following.append(source)
            frontier = following
        return found


def base_name(name):
    return name.split("$", 1)[0].replace("\\", "")


def matching(design, pattern):
    expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
    found = sorted(name for name in design.cells if design.sequential(name) and expression.match(base_name(name)))
    if not found:
        raise SystemExit(f"{pattern} matches no register")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="layout_def", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    change = tomllib.load(open(args.change, "rb"))
    design = Design(read_netlist(args.netlist), read_lef_masters(args.lef))
    places = read_def_places(args.layout_def)
    depth = change["cone_depth"]

    # the register's next-state gate, behind any buffers on its data pin
    registers = matching(design, change["register"])
    if len(registers) != 1:
        raise SystemExit(f"{change['register']} matches {len(registers)} registers")
    register = registers[0]
    net = design.cells[register][1][change["data_pin"]]
    gate = design.driver[net][0]
    while len(design.inputs(gate)) == 1 and not design.sequential(gate):
        net = next(iter(design.inputs(gate).values()))
        gate = design.driver[net][0]
    if design.sequential(gate):
        raise SystemExit(f"{register} takes its data from the register {gate}")

    # The shared signal is the gate input that also enables every held register, taken nearest to the gate:
    # the one whose own cone holds every other such input.
    held = [name for pattern in change["held"] for name in matching(design, pattern)]
    held_cones = [design.cone(design.cells[name][1][change["data_pin"]], depth) for name in held]
    shared = [(pin, source) for pin, source in sorted(design.inputs(gate).items())
              if all(source in cone for cone in held_cones)]
    nearest = [(pin, source) for pin, source in shared
               if all(other in design.cone(source, depth) for _, other in shared)]
    if len(nearest) != 1:
        raise SystemExit(f"{gate}: inputs shared with the held registers {shared}, none or several nearest")
    cut_pin, signal = nearest[0]

    # the term is the output of a named cell
    term_cell = change["term"]
    term_pins = [pin for pin in design.cells[term_cell][1] if pin in design.masters[design.cells[term_cell][0]]["outputs"]]
    if len(term_pins) != 1:
        raise SystemExit(f"{term_cell} has {len(term_pins)} outputs")
    term = design.cells[term_cell][1][term_pins[0]]

    # an unused spare of the unit, nearest to the gate: every input on its group's tie net, no output net
    spare_change = change["spare"]
    gate_place = places[gate]
    candidates = []
    for name, (master, pins) in design.cells.items():
        match = re.match(rf"spare_(\d+)_{spare_change['unit']}_", name)
        if not match or master != spare_change["master"]:
            continue
        tie = f"spare_{match.group(1)}_{spare_change['unit']}_tie_low"
        inputs = design.inputs(name)
        if any(source != tie for source in inputs.values()) or spare_change["output"] in pins:
            continue
        distance = math.dist(places[name], gate_place)
        candidates.append((distance, name, tie))
    if not candidates:
        raise SystemExit(f"no unused {spare_change['master']} spare of {spare_change['unit']}")
    distance, spare, tie = min(candidates)
    unused = [pin for pin in design.inputs(spare) if pin not in (spare_change["signal_pin"], spare_change["term_pin"])]

    new_net = change["net"]
    if new_net in design.driver or new_net in design.loads:
        raise SystemExit(f"net {new_net} exists")
    lines = [
        "# metal-only ECO patch, written by scripts/metal_patch.py from the change and the routed layout's netlist and",
        "# DEF; flow/eco.tcl applies it",
        f"# gate: {gate} ({design.cells[gate][0]}) at {gate_place[0]:.3f} {gate_place[1]:.3f}, next state of {register}",
        f"# signal: {signal}, driven by {design.driver[signal][0]}, also enables {len(held)} held registers",
        f"# term: {term}, output of {term_cell}",
        f"# spare: {spare} ({spare_change['master']}) at {places[spare][0]:.3f} {places[spare][1]:.3f},"
        f" {distance:.1f} um from the gate, of {len(candidates)} unused",
        f"# {' and '.join(unused)} stay on {tie}",
        f"# cut: {gate}/{cut_pin} from {signal}",
        f"net {new_net}",
        f"connect {spare} {spare_change['signal_pin']} {signal}",
        f"connect {spare} {spare_change['term_pin']} {term}",
        f"connect {spare} {spare_change['output']} {new_net}",
        f"connect {gate} {cut_pin} {new_net}",
    ]
    with open(args.out, "w") as patch:
        patch.write("\n".join(lines) + "\n")
    print("\n".join(line[2:] for line in lines[2:8]))


if __name__ == "__main__":
    sys.exit(main())
