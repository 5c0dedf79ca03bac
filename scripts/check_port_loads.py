#!/usr/bin/env python3
"""Hold every output port to a net that drives that port alone.

The interface description (Charoite-JPS interface, Ports) asks that each output port be driven by a cell whose output
net has no load but the port, so that nothing inside the block waits on the load that the parent puts on the port.
This reads a structural netlist, takes each cell pin's direction from the LEF files given, and fails when an output
port's net also reaches a cell input, another port, or a cell output beside its one driver.

Usage: check_port_loads.py NETLIST LEF [LEF ...]

Prints a line for each output port bit with a load other than the port, 'FAIL' with the count, or 'PASS' with the
number of output port bits read. A statement it can't parse, a cell that no LEF names or a pin without a direction
fails the check.
"""
import re
import sys
from collections import defaultdict

SKIP = {"wire", "reg", "supply0", "supply1", "endmodule"}
NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


class ParseError(Exception):
    pass


def lef_directions(paths):
    """Each macro's pins and their directions."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statement = []
    # an escaped name ends at white space and may hold a semicolon
    for token in re.findall(r"\\\S+|[^\s;]+|;", text):
        if token == ";":
            yield " ".join(statement)
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise ParseError(f"text after the last statement: '{' '.join(statement[:4])}'")


def bits(declaration):
    """The names of a declaration's bits: 'output [3:0] a, b' gives a[3] .. a[0], b[3] .. b[0]."""
    match = re.match(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", declaration, re.S)
    if not match:
        raise ParseError(f"unparsed declaration '{declaration[:60]}'")
    direction, high, low, names = match.groups()
    result = []
    for name in (name.strip() for name in names.split(",")):
        if not re.fullmatch(NAME, name):
            raise ParseError(f"unparsed port name '{name}'")
        if high is None:
            result.append(name)
        else:
            high_bit, low_bit = int(high), int(low)
            step = -1 if high_bit >= low_bit else 1
            result.extend(f"{name}[{index}]" for index in range(high_bit, low_bit + step, step))
    return direction, result


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:]
    if re.fullmatch(NAME + r"(\s*\[\s*\d+\s*\])?", expression):
        return re.sub(r"\s+", "", expression)
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+|1'b[01x]", expression):
        return None
    raise ParseError(f"unparsed connection '{expression}'")


def read_netlist(path, directions):
    with open(path) as file:
        text = file.read()
    ports = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    aliases = []
    module = None
    for statement in statements(text):
        words = statement.split()
        keyword = words[0]
        if keyword == "module":
            if module is not None:
                raise ParseError("more than one module: the check reads a flat netlist")
            module = words[1].split("(")[0]
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout"):
            direction, names = bits(statement)
            for name in names:
                ports[name] = direction
        elif keyword in SKIP:
            continue
        elif keyword == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement)
            if not match:
                raise ParseError(f"unparsed assignment '{statement[:60]}'")
            left, right = net_name(match.group(1)), net_name(match.group(2))
            if left is None:
                raise ParseError(f"assignment to a constant '{statement[:60]}'")
            aliases.append((left, right))
        else:
            match = re.fullmatch(r"(" + NAME + r")\s+(" + NAME + r")\s*\((.*)\)", statement, re.S)
            if not match:
                raise ParseError(f"unparsed statement '{statement[:60]}'")
            master, instance, body = match.groups()
            if master not in directions:
                raise ParseError(f"cell {master} of {instance} is in no LEF given")
            for pin, expression in re.findall(r"\.(" + NAME + r")\s*\(\s*([^()]*?)\s*\)", body):
                if not expression:
                    continue
                direction = directions[master].get(pin)
                if direction is None:
                    # a bus pin is named bit by bit in the LEF
                    found = {value for name, value in directions[master].items() if name.startswith(pin + "[")}
                    if len(found) != 1:
                        raise ParseError(f"pin {pin} of cell {master} has no one direction in the LEF files")
                    direction = found.pop()
                if expression.startswith("{"):
                    if not expression.endswith("}"):
                        raise ParseError(f"unparsed connection '{expression[:60]}'")
                    parts = [part for part in expression[1:-1].split(",")]
                    width = len(parts)
                    nets = [(f"{pin}[{width - 1 - index}]", net_name(part)) for index, part in enumerate(parts)]
                else:
                    nets = [(pin, net_name(expression))]
                for pin_bit, net in nets:
                    if net is None:
                        continue
                    if direction == "OUTPUT":
                        drivers[net].append(f"{instance}/{pin_bit} ({master})")
                    else:
                        loads[net].append(f"{instance}/{pin_bit} ({master})")
    if module is None:
        raise ParseError("no module")
    return ports, drivers, loads, aliases


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__.strip())
    netlist, lefs = sys.argv[1], sys.argv[2:]
    try:
        directions = lef_directions(lefs)
        ports, drivers, loads, aliases = read_netlist(netlist, directions)
    except (OSError, ParseError) as error:
        print(f"FAIL {netlist}: {error}")
        return 1

    # nets joined by assignments are one net
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for left, right in aliases:
        if right is not None and root(left) != root(right):
            parent[root(left)] = root(right)
    members = defaultdict(set)
    for name in set(ports) | set(drivers) | set(loads) | set(parent):
        members[root(name)].add(name)

    outputs = [name for name, direction in ports.items() if direction == "output"]
    if not outputs:
        print(f"FAIL {netlist}: no output ports")
        return 1
    misses = 0
    for port in outputs:
        group = members[root(port)]
        other_ports = sorted(name for name in group if name in ports and name != port)
        group_drivers = [driver for name in sorted(group) for driver in drivers[name]]
        group_loads = [load for name in sorted(group) for load in loads[name]]
        extra = group_loads + [f"port {name} ({ports[name]})" for name in other_ports]
        if len(group_drivers) > 1:
            extra += [f"second driver {driver}" for driver in group_drivers[1:]]
        if not group_drivers and not any(ports[name] == "input" for name in other_ports):
            extra.append("no driver")
        if extra:
            misses += 1
            print(f"miss {port}: driven by {group_drivers[0] if group_drivers else 'nothing'}; other loads: "
                  + ", ".join(extra))
    if misses:
        print(f"FAIL {netlist}: {misses} of {len(outputs)} output port bits drive more than their port")
        return 1
    print(f"PASS {netlist}: each of {len(outputs)} output port bits is driven by a cell that drives that port alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
