#!/usr/bin/env python3
"""Write a functional ECO as data: the changed registers' fan-in cones of the resynthesised netlist, joined to a
routed layout's netlist by register, macro and port names, the layout's cells that the change leaves without a
load, the scan insertion of the new flops and the spare cells. The layout stage flow/eco.tcl reads the result."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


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
                    masters[name] = {"size": (0.0, 0.0), "outputs": set(), "inputs": set(), "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    kind = "outputs" if words[1] == "OUTPUT" else "inputs"
                    masters[name][kind].add(pin)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)endmodule", text, re.S)
    body = module.group(2)
    inputs = set()
    outputs = set()
    for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                connections[pin] = net
        cells[name] = (master, connections)
    return cells, inputs, outputs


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
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places, units


def read_die(path):
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", line)))
                return numbers
    raise SystemExit(f"{path}: no DIEAREA")


class Design:
    def __init__(self, cells, inputs, outputs, masters):
        self.cells = cells
        self.inputs = inputs
        self.outputs = outputs
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            info = masters.get(master)
            if info is None:
                raise SystemExit(f"no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        info = self.masters[master]
        if info["class"].startswith("BLOCK"):
            return "macro"
        if re.match(r"(DFF|SDF|ICG|DLL|DHL)", master):
            return "sequential"
        return "logic"


def base_name(name):
    return name.split("$", 1)[0]


def wildcard(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def matching(cells, pattern):
    expression = wildcard(pattern)
    found = sorted((name for name in cells if expression.match(base_name(name))), key=natural_key)
    if not found:
        raise SystemExit(f"{pattern} matches no register")
    return found


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def like_name(name, pattern, like):
    """Map a matched name onto its reference: the text that * matched is put into the reference's *."""
    match = wildcard(pattern).match(base_name(name))
    groups = re.match("^" + "(.*)".join(re.escape(part) for part in pattern.split("*")) + "$", base_name(name))
    result = like
    for captured in (groups.groups() if groups else []):
        result = result.replace("*", captured, 1)
    return result if match else like


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesised netlist of the new RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist written from the routed layout")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed layout")
    parser.add_argument("--change", required=True, help="the change's registers, references and spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    change = tomllib.load(open(args.change, "rb"))
    prefix = change["prefix"]
    masters = read_lef_masters(args.lef)
    new = Design(*read_netlist(args.netlist), masters)
    old = Design(*read_netlist(args.layout_netlist), masters)
    places, _ = read_def_places(args.layout_def)
    old_by_base = {}
    for name in old.cells:
        old_by_base.setdefault(base_name(name), name)

    scan_map = change["scan"]["map"]
    vt_suffix = change["scan"].get("suffix", "_ASAP7_75t_")

    # registers whose next state changes, and new sequential cells with their references
    changed = []
    for pattern in change["changed"]:
        for name in matching(new.cells, pattern):
            if base_name(name) not in old_by_base:
                raise SystemExit(f"{name} is listed as changed but the layout has no such register")
            changed.append(name)
    created = {}
    for entry in change["new"]:
        for name in matching(new.cells, entry["cells"]):
            if base_name(name) in old_by_base:
                raise SystemExit(f"{name} is listed as new but the layout has it")
            reference = like_name(name, entry["cells"], entry["like"])
            if reference not in old_by_base:
                raise SystemExit(f"reference {reference} of {name} is not in the layout")
            created[name] = {"like": old_by_base[reference], "scan_after": entry.get("scan_after")}
    unlisted = [name for name in new.cells if new.kind(name) == "sequential"
                and base_name(name) not in old_by_base and name not in created]
    if unlisted:
        raise SystemExit(f"new sequential cells not listed: {unlisted[:5]}")

    # port nets of the layout, taken behind their input buffer where there is one
    def port_net(port):
        net = port
        loads = old.loads.get(net, [])
        if len(loads) == 1 and old.cells[loads[0][0]][0].startswith("BUF"):
            buffer = loads[0][0]
            return old.cells[buffer][1]["Y"]
        return net

    # the cones, from each changed or new cell's inputs back to registers, macros and ports
    new_nets = {}
    boundary = {}
    cone = []
    seen = set()

    def net_for(net):
        if net in new_nets or net in boundary:
            return new_nets.get(net, boundary.get(net))
        if net in new.inputs:
            boundary[net] = port_net(net)
            return boundary[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        cell, pin = driver
        if cell in created:
            new_nets[net] = prefix + net
            return new_nets[net]
        if new.kind(cell) in ("sequential", "macro"):
            layout_cell = old_by_base.get(base_name(cell))
            if layout_cell is None:
                raise SystemExit(f"{cell} drives the cone but the layout has no such cell")
            layout_net = old.cells[layout_cell][1].get(pin)
            if layout_net is None:
                raise SystemExit(f"{layout_cell}/{pin} is unconnected in the layout")
            boundary[net] = layout_net
            return layout_net
        new_nets[net] = prefix + net
        if cell not in seen:
            seen.add(cell)
            cone.append(cell)
            for input_pin, input_net in new.cells[cell][1].items():
                if input_pin not in masters[new.cells[cell][0]]["outputs"]:
                    net_for(input_net)
        return new_nets[net]

    targets = []
    for name in changed:
        targets.append((name, "D", new.cells[name][1]["D"]))
    for name in created:
        for pin, net in new.cells[name][1].items():
            if pin not in masters[new.cells[name][0]]["outputs"]:
                targets.append((name, pin, net))
    for name, pin, net in targets:
        net_for(net)

    # connections of the new sequential cells; the root clock and scan enable come from the reference's pins
    lines = []
    connects = []
    cell_lines = {}
    for name in created:
        master = new.cells[name][0]
        kind, vt = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", master).groups()
        created_master = f"{scan_map.get(kind, kind)}{vt_suffix}{vt}"
        # a clock gate drives its flops as its sibling in the built tree does, so it takes the sibling's master
        if kind.startswith("ICG"):
            created_master = old.cells[created[name]["like"]][0]
        cell_lines[name] = created_master
        like_pins = old.cells[created[name]["like"]][1]
        for pin, net in new.cells[name][1].items():
            if pin in masters[master]["outputs"]:
                connects.append((name, pin, new_nets.setdefault(net, prefix + net)))
            elif net in new.inputs and pin in like_pins:
                connects.append((name, pin, like_pins[pin]))
            else:
                connects.append((name, pin, net_for(net)))
        if kind in scan_map and "SE" in like_pins:
            connects.append((name, "SE", like_pins["SE"]))
    for name, pin, net in [(name, "D", new.cells[name][1]["D"]) for name in changed]:
        connects.append((old_by_base[base_name(name)], "D", net_for(net)))
    for cell in cone:
        master, pins = new.cells[cell]
        cell_lines[prefix + cell] = master
        for pin, net in pins.items():
            connects.append((prefix + cell, pin, new_nets[net] if pin in masters[master]["outputs"] else net_for(net)))

    # scan: new flops go into the chain after their reference flop, ahead of the scan input that followed it
    def next_scan_pin(net):
        # the scan path may pass buffers, hold buffers and inverter pairs that repair added
        frontier = [(net, 0)]
        found = []
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if (current, parity) in visited:
                continue
            visited.add((current, parity))
            for cell, pin in old.loads.get(current, []):
                master = old.cells[cell][0]
                at_input = pin == "SI" or (master.startswith("DLL") and pin == "D") or cell.startswith("scan_out_buffer")
                if at_input and parity == 0:
                    found.append((cell, pin))
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    frontier.append((old.cells[cell][1]["Y"], parity))
                elif master.startswith("INV") and pin == "A":
                    frontier.append((old.cells[cell][1]["Y"], 1 - parity))
        return found

    def chain_of(cell):
        steps = 0
        while not cell.startswith("scan_out_buffer"):
            output = "Q" if old.cells[cell][0].startswith("DLL") else "QN"
            following = next_scan_pin(old.cells[cell][1][output])
            if len(following) != 1:
                raise SystemExit(f"{cell} leads to {len(following)} scan inputs")
            cell = following[0][0]
            steps += 1
            if steps > 100000:
                raise SystemExit("scan chain does not end")
        return int(re.search(r"(\d+)$", cell).group(1))

    insertions = defaultdict(list)
    for name, info in created.items():
        if info["scan_after"]:
            insertions[info["scan_after"]].append(name)
    chain_added = defaultdict(int)
    for after, flops in insertions.items():
        after_cell = old_by_base.get(after)
        if after_cell is None:
            raise SystemExit(f"scan reference {after} is not in the layout")
        following = next_scan_pin(old.cells[after_cell][1]["QN"])
        if len(following) != 1 or following[0][1] != "SI":
            raise SystemExit(f"{after} is not followed by one scan flop")
        next_cell = following[0][0]
        previous_net = old.cells[next_cell][1]["SI"]
        for flop in sorted(flops, key=natural_key):
            connects.append((flop, "SI", previous_net))
            previous_net = [net for cell, pin, net in connects if cell == flop and pin == "QN"][0]
        connects.append((next_cell, "SI", previous_net))
        chain_added[chain_of(next_cell)] += len(flops)

    # layout cells left without a load
    removed = set()
    kept_loads = defaultdict(int)
    moved_pins = {(cell, pin) for cell, pin, net in connects if cell in old.cells and not cell.startswith(prefix)}
    for net, loads in old.loads.items():
        kept_loads[net] = sum(1 for load in loads if load not in moved_pins) + (1 if net in old.outputs else 0)
    for cell, pin, net in connects:
        if net in old.driver or net in old.inputs:
            kept_loads[net] += 1
    work = [old.cells[cell][1][pin] for cell, pin in moved_pins if pin in old.cells[cell][1]]
    while work:
        net = work.pop()
        if kept_loads[net] > 0 or net not in old.driver:
            continue
        cell, pin = old.driver[net]
        if cell in removed or old.kind(cell) != "logic":
            continue
        # port buffers stay, whatever they drive
        if any(n in old.inputs or n in old.outputs for n in old.cells[cell][1].values()):
            continue
        outputs = [n for p, n in old.cells[cell][1].items() if p in masters[old.cells[cell][0]]["outputs"]]
        if any(kept_loads[n] > 0 for n in outputs):
            continue
        removed.add(cell)
        for input_pin, input_net in old.cells[cell][1].items():
            if input_pin not in masters[old.cells[cell][0]]["outputs"]:
                kept_loads[input_net] -= 1
                work.append(input_net)
    for cell, pin, net in connects:
        if cell in removed:
            raise SystemExit(f"{cell} is both removed and connected")

    # places: new flops and clock gates beside their references, gates between what they join
    centre = {}
    for name, (x, y, master) in places.items():
        width, height = masters[master]["size"] if master in masters else (0, 0)
        centre[name] = (x + width / 2, y + height / 2)
    position = {}
    for name, info in created.items():
        position[name] = centre[info["like"]]
    neighbours = defaultdict(list)
    by_net = defaultdict(list)
    for cell, pin, net in connects:
        by_net[net].append(cell)
    cone = [prefix + cell for cell in cone]
    for net, net_cells in by_net.items():
        for cell in net_cells:
            if cell in cone:
                neighbours[cell].extend(other for other in net_cells if other != cell)
            for load_cell, load_pin in old.loads.get(net, []):
                if cell in cone and load_cell not in removed:
                    neighbours[cell].append(load_cell)
            if net in old.driver and cell in cone and old.driver[net][0] not in removed:
                neighbours[cell].append(old.driver[net][0])
    for cell in cone:
        anchors = [centre[other] for other in neighbours[cell] if other in centre]
        position[cell] = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors)) \
            if anchors else None
    for _ in range(50):
        for cell in cone:
            points = [position.get(other) or centre.get(other) for other in neighbours[cell]]
            points = [p for p in points if p]
            if points:
                position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for cell in cone:
        if position[cell] is None:
            raise SystemExit(f"{cell} has no placed neighbour")

    # spare groups
    spares = change["spares"]
    die = read_die(args.layout_def)
    spare_cells = []
    unit_cells = defaultdict(list)
    for name, point in centre.items():
        for unit, unit_prefixes in spares["units"].items():
            if any(name.startswith(p) for p in unit_prefixes):
                unit_cells[unit].append(point)
    sites = []
    for unit, count in spares["unit_groups"].items():
        points = sorted(unit_cells[unit])
        if len(points) < count:
            raise SystemExit(f"unit {unit} has too few cells for {count} spare groups")
        for index in range(count):
            chunk = points[index * len(points) // count:(index + 1) * len(points) // count]
            xs = sorted(p[0] for p in chunk)
            ys = sorted(p[1] for p in chunk)
            sites.append((unit, xs[len(xs) // 2], ys[len(ys) // 2]))
    columns, rows = spares["grid"]
    margin = spares["grid_margin"]
    low_x, low_y, high_x, high_y = [value / 1000 for value in die]
    for row in range(rows):
        for column in range(columns):
            x = low_x + margin + (high_x - low_x - 2 * margin) * (column + 0.5) / columns
            y = low_y + margin + (high_y - low_y - 2 * margin) * (row + 0.5) / rows
            sites.append(("core", x, y))
    # Spare flops take the clock of the nearest flop that the clock port reaches through the tree's buffers alone.
    def ungated_clock(net):
        while net not in old.inputs:
            driver = old.driver.get(net)
            if driver is None or not re.match(r"(BUF|INV|CKINV)", old.cells[driver[0]][0]):
                return None
            net = old.cells[driver[0]][1]["A"]
        return net

    clock_port = change["spares"]["clock"]
    clocked = []
    for name, (master, pins) in old.cells.items():
        if master.startswith("SDFH") and name in centre and ungated_clock(pins["CLK"]) == clock_port:
            clocked.append((centre[name], pins["CLK"]))

    def nearest_clock(x, y):
        return min(clocked, key=lambda item: (item[0][0] - x) ** 2 + (item[0][1] - y) ** 2)[1]

    for index, (unit, x, y) in enumerate(sites):
        group = f"spare_{index:02d}_{unit}"
        tie = f"{group}_tie"
        tie_net = f"{group}_tie_low"
        spare_cells.append((tie, spares["tie"], x, y, group, ""))
        for master_index, master in enumerate(spares["cells"]):
            kind = re.match(r"^([A-Z0-9]+?)x", master).group(1).lower()
            clock = nearest_clock(x, y) if re.match(r"(SDF|DFF)", master) else ""
            spare_cells.append((f"{group}_{kind}_{master_index}", master, x, y, group, clock))

    # The layout database keeps the netlist's escaped brackets in instance names, so the patch writes them so too.
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    # the patch
    with open(args.out, "w") as out:
        out.write("# functional ECO patch, written by scripts/eco_patch.py from the resynthesised netlist and the routed\n")
        out.write("# layout's netlist and DEF; flow/eco.tcl applies it\n")
        for cell in sorted(removed, key=natural_key):
            out.write(f"remove {escaped(cell)}\n")
        for net in sorted(set(new_nets.values()), key=natural_key):
            out.write(f"net {net}\n")
        for name in list(created) + cone:
            x, y = position[name]
            out.write(f"cell {escaped(name)} {cell_lines[name]} {x:.3f} {y:.3f}\n")
        for cell, pin, net in connects:
            out.write(f"connect {escaped(cell)} {pin} {net}\n")
        for chain, count in sorted(chain_added.items()):
            out.write(f"chain {chain} {count}\n")
        for name, master, x, y, group, clock in spare_cells:
            out.write(f"spare {group} {name} {master} {x:.3f} {y:.3f} {clock}".rstrip() + "\n")

    print(f"changed registers {len(changed)}, new sequential cells {len(created)}, cone cells {len(cone)}, "
          f"removed {len(removed)}, new nets {len(set(new_nets.values()))}, spare groups {len(sites)}, "
          f"spare cells {len(spare_cells)}, scan insertions {dict(chain_added)}")


if __name__ == "__main__":
    main()
