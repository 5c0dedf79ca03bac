#!/usr/bin/env python3
"""Power of a sign-off run by unit, memory, clock tree and clock gate, beside an earlier run if one is given."""
import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

FIGURES = [
    ("power_mw", "total", "mW"),
    ("internal_power_mw", "internal", "mW"),
    ("switching_power_mw", "switching", "mW"),
    ("leakage_power_mw", "leakage", "mW"),
    ("clock_power_mw", "clock", "mW"),
    ("sequential_power_mw", "sequential", "mW"),
    ("combinational_power_mw", "combinational", "mW"),
    ("macro_power_mw", "macro", "mW"),
    ("pad_power_mw", "pad", "mW"),
    ("workload_ns", "workload", "ns"),
    ("workload_energy_nj", "workload energy", "nJ"),
]
TOLERANCE = 0.001

BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk", "hclk")
ENABLES = {"fakeregfile": ("ren_in", "wen_in"), "fakeram7": ("ce_in", "we_in")}

TOP_LEVEL = [
    (r"_\d+_", "unnamed synthesized logic"),
    (r"port_(in|out)\d+|scan_out_buffer_\d+", "port buffers"),
    (r"hold\d+", "hold buffers"),
    (r"(rebuffer|load_slew)\d+", "repair buffers (rebuffer, load_slew)"),
    (r"remap\d+", "remapped cells (remap)"),
    (r"patch_.*", "functional ECO cells (patch)"),
    (r"spare_.*", "spare cells"),
    (r"scan_lockup_\d+", "scan lockup latches"),
]
CLOCK_TREE = "clock tree buffers"
PHYSICAL = "fill, taps and end caps"
OTHER = "other top-level cells"
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Failure(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "").replace("/", ".")


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    missing = [key for key, _, _ in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if abs(internal + switching + leakage - total) > TOLERANCE * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            name = plain_name(fields[0])
            if name in instances:
                raise Failure(f"{path}:{number}: instance {name} is listed twice")
            instances[name] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        raise Failure(f"{path} is missing")
    activity = {}
    trailer = []
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            match = ENTRY.match(line)
            if match and not trailer:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line '{line}'")
                if rate < 0 or not 0 <= duty <= 1:
                    raise Failure(f"{path}:{number}: rate or duty out of range in '{line}'")
                activity[plain_name(match.group(1))] = (rate, duty)
            elif line.startswith("foreach ") or trailer:
                trailer.append(line)
            elif line.strip():
                raise Failure(f"{path}:{number}: unparsed line '{line}'")

    # the file ends with the loop that applies the entries, and nothing else
    if not trailer:
        raise Failure(f"{path} ends before the loop that applies the entries")
    text = "\n".join(trailer)
    if any(ENTRY.match(line) for line in trailer):
        raise Failure(f"{path}: activity entries after the loop that applies them")
    if text.count("{") != text.count("}"):
        raise Failure(f"{path}: the closing loop is cut short")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*:\s*([^;]*);'
                       r'|([A-Za-z_]\w*)\s*\(([^)]*)\)\s*;?)')
    root = {"type": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = token.match(text, position)
        if not match:
            raise ValueError(f"unparsed text near '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "args": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip()
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def unit_value(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ValueError(f"unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_macro_liberty(path):
    try:
        root = liberty_groups(path.read_text())
        library = next(group for group in root["groups"] if group["type"] == "library")
        volts = unit_value(library["attributes"]["voltage_unit"], {"v": 1.0, "mv": 1e-3})
        scale, unit = (part.strip() for part in library["attributes"]["capacitive_load_unit"].split(","))
        farads = float(scale) * {"pf": 1e-12, "ff": 1e-15}[unit.lower()]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise Failure(f"{path}: {error}")
    energy_unit = farads * volts ** 2

    cells = {}
    for cell in (group for group in library["groups"] if group["type"] == "cell"):
        clock_pins = {}
        for pin in (group for group in cell["groups"] if group["type"] == "pin"):
            if pin["attributes"].get("clock") != "true":
                continue
            edges = {}
            for power in (group for group in pin["groups"] if group["type"] == "internal_power"):
                for table in power["groups"]:
                    text = table["attributes"].get("values", "")
                    values = {float(value) for value in re.findall(r"[-\d.eE+]+", text)}
                    if len(values) != 1:
                        raise Failure(f"{path}: {cell['args']}/{pin['args']} {table['type']} depends on the slew")
                    edges[table["type"]] = values.pop() * energy_unit
            if set(edges) != {"rise_power", "fall_power"}:
                raise Failure(f"{path}: {cell['args']}/{pin['args']} lacks a rise or fall energy")
            clock_pins[pin["args"]] = (edges["rise_power"], edges["fall_power"])
        if not clock_pins:
            raise Failure(f"{path}: {cell['args']} has no clock pin with an energy")
        cells[cell["args"]] = {"clock_pins": clock_pins}
    if not cells:
        raise Failure(f"{path} holds no cell")
    return cells


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
    ports = {}
    instances = {}
    # escaped names end at white space and hold no semicolon in the layout tool's netlists
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in ("module", "wire"):
            continue
        if words[0] == "endmodule":
            if len(words) > 1:
                raise Failure(f"{path}: more than one module")
            continue
        if words[0] in ("input", "output", "inout"):
            for name in re.sub(r"\[\d+:\d+\]", " ", statement).replace(",", " ").split()[1:]:
                ports[plain_name(name)] = words[0]
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            raise Failure(f"{path}: unparsed statement '{' '.join(words[:4])}'")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            pins[pin] = [plain_name(net.strip()) for net in nets.strip().strip("{}").split(",") if net.strip()]
        rest = re.sub(r"\.(\w+)\s*\(([^()]*)\)", "", match.group(3))
        if rest.replace(",", "").strip():
            raise Failure(f"{path}: unparsed connections of {match.group(2)}: '{rest.strip()[:60]}'")
        instances[plain_name(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise Failure(f"{path} holds no instance")
    return ports, instances


def trace_clock_trees(ports, netlist, memory_cells):
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))

    tree = {}
    registers = {}
    memory_pins = {}
    for port in CLOCK_PORTS:
        if ports.get(port) != "input":
            raise Failure(f"the netlist has no clock input {port}")
        pending = [(port, None, None)]
        seen = set()
        while pending:
            net, driver, gate = pending.pop()
            if net in seen:
                raise Failure(f"clock net {net} of {port} is reached twice, so the tree has a loop")
            seen.add(net)
            for name, pin in loads[net]:
                if name == driver:
                    continue
                cell, pins = netlist[name]
                if BUFFER.match(cell) and pin == "A":
                    tree[name] = {"clock": port, "kind": "buffer", "gate": gate}
                    pending += [(output, name, gate) for output in pins.get("Y", [])]
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    tree[name] = {"clock": port, "kind": "gate", "gate": gate, "registers": 0, "memory_pins": 0}
                    pending += [(output, name, name) for output in pins.get("GCLK", [])]
                elif cell in memory_cells and pin in memory_cells[cell]["clock_pins"]:
                    memory_pins[f"{name}.{pin}"] = {"clock": port, "gate": gate}
                    if gate:
                        tree[gate]["memory_pins"] += 1
                elif pin == "CLK":
                    registers[name] = {"clock": port, "gate": gate}
                    if gate:
                        tree[gate]["registers"] += 1
                else:
                    raise Failure(f"clock net {net} of {port} reaches {name}.{pin} ({cell}), which is no buffer, "
                                  f"clock gate, register or memory clock pin")
    return tree, registers, memory_pins


def categorize(name, tree, physical):
    if physical:
        return PHYSICAL
    if name in tree and tree[name]["kind"] == "buffer":
        return CLOCK_TREE
    if "." in name:
        return name.split(".")[0]
    for pattern, category in TOP_LEVEL:
        if re.fullmatch(pattern, name):
            return category
    return OTHER


def analyse(folder, netlist_path, macro_mw):
    folder = Path(folder)
    if not folder.is_dir():
        raise Failure(f"{folder} is not a sign-off output folder")
    figures = read_report(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    libraries = sorted((folder / "power").glob("macro*.lib"))
    if not libraries:
        raise Failure(f"{folder / 'power'} holds no memory Liberty (macro*.lib)")
    memory_cells = {}
    for path in libraries:
        memory_cells.update(read_macro_liberty(path))
    ports, netlist = read_netlist(Path(netlist_path) if netlist_path else folder / "layout" / "final.v")

    def rate(pin):
        if pin not in activity:
            raise Failure(f"{folder}: no activity for {pin}")
        return activity[pin]

    # every instance of the table in the netlist, unless it has no signal pin and draws nothing
    netlist_cells = {cell for cell, _ in netlist.values()}
    physical = set()
    for name, (cell, *power) in instances.items():
        if name in netlist:
            if netlist[name][0] != cell:
                raise Failure(f"{name} is {cell} in the instance table and {netlist[name][0]} in the netlist")
        elif cell in netlist_cells or any(power):
            raise Failure(f"instance {name} ({cell}) of the instance table is not in the netlist")
        else:
            physical.add(name)
    missing = [name for name in netlist if name not in instances]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power in the instance table, {missing[0]} first")

    tree, registers, memory_pins = trace_clock_trees(ports, netlist, memory_cells)

    units = defaultdict(lambda: [0, 0.0])
    for name, (cell, *power) in instances.items():
        unit = units[categorize(name, tree, name in physical)]
        unit[0] += 1
        unit[1] += power[3] * 1e3

    # sums against sign-off's own figures
    totals = [sum(values[index] for values in instances.values()) * 1e3 for index in range(1, 4)]
    memories = {name: values for name, values in instances.items() if values[0] in memory_cells}
    adders = {}
    for name, values in memories.items():
        adders[name] = macro_mw.get(values[0], 0.0)
    added = sum(adders.values())
    memory_total = sum(values[4] for values in memories.values()) * 1e3
    checks = [
        ("internal power of the instances", totals[0], figures["internal_power_mw"]),
        ("switching power of the instances", totals[1], figures["switching_power_mw"]),
        ("leakage power of the instances", totals[2], figures["leakage_power_mw"]),
        ("units and memory adders", sum(power for _, power in units.values()) + added, figures["power_mw"]),
        ("memory instances and adders", memory_total + added, figures["macro_power_mw"]),
        ("clock, sequential, combinational, macro and pad power", sum(
            figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                     "macro_power_mw", "pad_power_mw")), figures["power_mw"]),
        ("power times workload time", figures["power_mw"] * figures["workload_ns"] * 1e-3,
         figures["workload_energy_nj"]),
    ]
    for label, value, reference in checks:
        if abs(value - reference) > TOLERANCE * abs(reference):
            raise Failure(f"{folder}: {label}: {value:.4f} against sign-off's {reference:.4f}, "
                          f"off by more than {TOLERANCE:.1%}")

    run = {"folder": folder, "figures": figures, "added": added, "checks": checks, "units": dict(units)}

    # memories, with the clock pins' share from the Liberty energy per edge
    run["memories"] = {}
    run["memory_pins"] = {}
    run["enables"] = {}
    for name, (cell, internal, switching, leakage, total) in sorted(memories.items()):
        clock = 0.0
        for pin, (rise, fall) in memory_cells[cell]["clock_pins"].items():
            toggles = rate(f"{name}.{pin}")[0]
            power = toggles * (rise + fall) / 2 * 1e3
            clock += power
            run["memory_pins"][f"{name}.{pin}"] = {
                "cell": cell, "toggles": toggles, "rise": rise, "fall": fall, "power": power}
            if f"{name}.{pin}" not in memory_pins:
                raise Failure(f"memory clock pin {name}.{pin} is on neither clock tree")
        if clock > internal * 1e3 * (1 + TOLERANCE):
            raise Failure(f"{name}: its clock pins come to {clock:.4f} mW, above its internal power "
                          f"{internal * 1e3:.4f} mW")
        run["memories"][name] = {
            "cell": cell, "total": total * 1e3, "clock": clock, "other": (internal + switching) * 1e3 - clock,
            "leakage": leakage * 1e3, "added": adders[name]}
        family = next((family for family in ENABLES if cell.startswith(family)), None)
        if family is None:
            raise Failure(f"{name}: no read and write enables known for {cell}")
        for pin in ENABLES[family]:
            run["enables"][f"{name}.{pin}"] = rate(f"{name}.{pin}")

    # clock tree by clock and by place behind a gate
    tree_parts = defaultdict(lambda: [0, 0.0])
    for name, node in tree.items():
        if node["kind"] == "gate":
            part = "clock gates"
        elif node["gate"]:
            part = "buffers behind gates"
        else:
            part = "ungated buffers"
        tree_parts[(node["clock"], part)][0] += 1
        tree_parts[(node["clock"], part)][1] += instances[name][4] * 1e3
    run["tree"] = dict(tree_parts)

    register_parts = defaultdict(lambda: [0, 0.0])
    ungated_units = defaultdict(lambda: [0, 0.0])
    for name, node in registers.items():
        power = instances[name][4] * 1e3
        part = (node["clock"], "gated" if node["gate"] else "ungated")
        register_parts[part][0] += 1
        register_parts[part][1] += power
        if not node["gate"]:
            unit = ungated_units[(node["clock"], categorize(name, tree, False))]
            unit[0] += 1
            unit[1] += power
    run["registers"] = dict(register_parts)
    run["ungated_units"] = dict(ungated_units)
    clocked = {name for name, (cell, pins) in netlist.items()
               if "CLK" in pins and not BUFFER.match(cell) and cell not in memory_cells}
    run["untraced"] = sorted(clocked - set(registers) - set(tree))

    run["gates"] = {}
    for name, node in sorted(tree.items()):
        if node["kind"] != "gate":
            continue
        root = rate(node["clock"])[0]
        run["gates"][name] = {
            "cell": netlist[name][0], "clock": node["clock"], "registers": node["registers"],
            "memory_pins": node["memory_pins"],
            "enable": rate(f"{name}.ENA")[1], "ratio": rate(f"{name}.GCLK")[0] / root if root else 0.0,
            "power": instances[name][4] * 1e3}

    grouped = defaultdict(list)
    for name, gate in run["gates"].items():
        grouped[categorize(name, tree, False)].append(gate)
    run["gate_units"] = {unit: (len(gates), sum(gate["registers"] for gate in gates),
                                statistics.mean(gate["enable"] for gate in gates) * 100,
                                sum(gate["power"] for gate in gates))
                         for unit, gates in grouped.items()}
    return run


def number(value, decimals):
    if value is None:
        return "absent"
    if isinstance(value, str):
        return value
    return f"{value:,.{decimals}f}"


def difference(before, after, decimals):
    # a change that rounds to nothing is shown as +0 rather than -0
    return round(after - before, decimals) + 0.0


def change(before, after, decimals):
    if isinstance(before, str) or isinstance(after, str):
        return ""
    if before is None or after is None:
        return "n/a"
    return f"{difference(before, after, decimals):+,.{decimals}f}"


def list_table(title, labels, columns, keys, runs):
    """Rows by key; labels give text columns, columns give (header, function, decimals), each per run."""
    header = [label for label, _ in labels]
    for name, _, _ in columns:
        if len(runs) == 1:
            header.append(name)
        else:
            header += [f"{name}, before", f"{name}, after", "change"]
    rows = []
    for key in keys:
        row = [text(key) for _, text in labels]
        for _, value, decimals in columns:
            values = [value(run, key) for run in runs]
            row += [number(one, decimals) for one in values]
            if len(runs) == 2:
                row.append(change(values[0], values[1], decimals))
        rows.append(row)

    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def section(title, text, tables):
    return "\n".join([title, "-" * len(title), "", text, ""] + [table + "\n" for table in tables])


def lookup(table, key, index):
    entry = table.get(key)
    return None if entry is None else entry[index]


def ordered_keys(runs, field, weight):
    keys = set()
    for run in runs:
        keys |= set(run[field])
    return sorted(keys, key=lambda key: (-max(weight(run, key) or 0 for run in runs), str(key)))


def write_document(runs, path):
    if len(runs) == 2:
        opening = (f"The power of {runs[1]['label']} on its workload at TT is set beside that of {runs[0]['label']}, "
                   f"from sign-off's instance table, activity and netlist of each. Figures are in mW unless a column "
                   f"says otherwise.")
    else:
        opening = (f"This is the power of {runs[0]['label']} on its workload at TT, taken from sign-off's instance "
                   f"table, activity and netlist. Figures are in mW unless a column says otherwise.")
    parts = ["Power breakdown", "===============", "",
             "Written by scripts/power_breakdown.py; do not edit by hand.", "", opening, ""]

    keys = [key for key, _, _ in FIGURES]
    figure_units = {key: unit for key, _, unit in FIGURES}
    labels = {key: label for key, label, _ in FIGURES}
    parts.append(section(
        "Sign-off figures",
        "Sign-off adds each memory's fixed power from the limits ([power] macro_mw) to the macro power and to "
        "the total, on top of the instance table's figures.",
        [list_table("Sign-off figures", [("figure", lambda key: f"{labels[key]} ({figure_units[key]})")],
                    [("value", lambda run, key: run["figures"][key], 3)], keys, runs)]))

    unit_keys = ordered_keys(runs, "units", lambda run, key: lookup(run["units"], key, 1))
    unit_rows = unit_keys + ["memory adders", "sum"]

    def unit_value(run, key, index):
        if key == "memory adders":
            return run["added"] if index == 1 else len(run["memories"])
        if key == "sum":
            cells = sum(count for count, _ in run["units"].values())
            return run["added"] + sum(power for _, power in run["units"].values()) if index == 1 else cells
        return lookup(run["units"], key, index)

    parts.append(section(
        "Units",
        "Cells with a hierarchical name are counted in their top-level unit, clock gates and memories included. "
        "Cells named at the top are grouped by connectivity (clock tree buffers) or by name. The memory adders are "
        "sign-off's fixed memory power, and the sum is sign-off's total.",
        [list_table("Power by unit", [("unit", str)],
                    [("cells", lambda run, key: unit_value(run, key, 0), 0),
                     ("power", lambda run, key: unit_value(run, key, 1), 3)], unit_rows, runs)]))

    memory_keys = sorted(set().union(*(run["memories"] for run in runs)))
    pin_keys = sorted(set().union(*(run["memory_pins"] for run in runs)))
    enable_keys = sorted(set().union(*(run["enables"] for run in runs)))

    def memory(field):
        return lambda run, key: run["memories"][key][field] if key in run["memories"] else None

    def memory_pin(field, scale=1.0):
        return lambda run, key: run["memory_pins"][key][field] * scale if key in run["memory_pins"] else None

    def cell_of(key, field):
        return next(run[field][key]["cell"] for run in reversed(runs) if key in run[field])

    clock_sum = [sum(pin["power"] for pin in run["memory_pins"].values()) for run in runs]
    parts.append(section(
        "Memories",
        "The clock pins' share is the pin's toggle rate times the mean of its rise and fall energy per edge in the "
        "memory's Liberty. The rest of the internal and switching power is that of the other pins. The adder is "
        "what sign-off puts on top of the instance table for each memory, so the macro power of the sign-off "
        "figures is the memories' total here plus their adders. The table memory writes only while ce_in and "
        "we_in are both high, so the duty of we_in alone overstates its writes. The clock pins come to "
        f"{', then '.join(f'{value:.3f} mW' for value in clock_sum)}.",
        [list_table("Memory power", [("instance", str), ("cell", lambda key: cell_of(key, "memories"))],
                    [("total", memory("total"), 3), ("clock pins", memory("clock"), 3),
                     ("other pins", memory("other"), 3), ("leakage", memory("leakage"), 3),
                     ("adder", memory("added"), 3)], memory_keys, runs),
         list_table("Memory clock pins", [("pin", str), ("cell", lambda key: cell_of(key, "memory_pins"))],
                    [("toggles (MHz)", memory_pin("toggles", 1e-6), 1),
                     ("rise energy (pJ)", memory_pin("rise", 1e12), 3),
                     ("fall energy (pJ)", memory_pin("fall", 1e12), 3),
                     ("power", memory_pin("power"), 3)], pin_keys, runs),
         list_table("Memory enables over the workload", [("pin", str)],
                    [("duty (%)", lambda run, key: run["enables"][key][1] * 100 if key in run["enables"] else None, 2),
                     ("toggles (MHz)", lambda run, key: run["enables"][key][0] * 1e-6
                      if key in run["enables"] else None, 2)], enable_keys, runs)]))

    tree_keys = [(clock, part) for clock in CLOCK_PORTS
                 for part in ("ungated buffers", "clock gates", "buffers behind gates")]
    tree_keys += [("both", "sum"), ("both", "sign-off's clock power")]

    def tree_value(run, key, index):
        if key[1] == "sum":
            return sum(part[index] for part in run["tree"].values())
        if key[1] == "sign-off's clock power":
            return "" if index == 0 else run["figures"]["clock_power_mw"]
        return (run["tree"].get(key) or [0, 0.0])[index]

    register_keys = [(clock, part) for clock in CLOCK_PORTS for part in ("ungated", "gated")]
    ungated_keys = ordered_keys(runs, "ungated_units", lambda run, key: lookup(run["ungated_units"], key, 1))
    untraced = sorted(set().union(*(run["untraced"] for run in runs)))
    parts.append(section(
        "Clock trees and registers",
        "The trees are traced in the netlist from the clk and hclk ports through buffers and clock gates down to "
        "register and memory clock pins. A register is ungated when its clock pin reaches the port through buffers "
        "alone. Sign-off's own clock power is given for comparison. "
        + (f"Registers on neither tree: {', '.join(untraced)}." if untraced else
           "Every register is on one of the two trees."),
        [list_table("Clock tree", [("clock", lambda key: key[0]), ("part", lambda key: key[1])],
                    [("cells", lambda run, key: tree_value(run, key, 0), 0),
                     ("power", lambda run, key: tree_value(run, key, 1), 3)], tree_keys, runs),
         list_table("Registers", [("clock", lambda key: key[0]), ("clock gate", lambda key: key[1])],
                    [("registers", lambda run, key: lookup(run["registers"], key, 0) or 0, 0),
                     ("power", lambda run, key: lookup(run["registers"], key, 1) or 0.0, 3)], register_keys, runs),
         list_table("Ungated registers by unit", [("clock", lambda key: key[0]), ("unit", lambda key: key[1])],
                    [("registers", lambda run, key: lookup(run["ungated_units"], key, 0), 0),
                     ("power", lambda run, key: lookup(run["ungated_units"], key, 1), 3)], ungated_keys, runs)]))

    gate_keys = sorted(set().union(*(run["gates"] for run in runs)))

    def gate(field, scale=1.0):
        return lambda run, key: run["gates"][key][field] * scale if key in run["gates"] else None

    parts.append(section(
        "Clock gates",
        "The enable duty is the share of the workload in which the gate's ENA pin is high. The clock rate is the "
        "gated clock's toggle rate over that of its clock port.",
        [list_table("Clock gates by unit", [("unit", str)],
                    [("gates", lambda run, key: lookup(run["gate_units"], key, 0), 0),
                     ("registers", lambda run, key: lookup(run["gate_units"], key, 1), 0),
                     ("mean enable duty (%)", lambda run, key: lookup(run["gate_units"], key, 2), 2),
                     ("power", lambda run, key: lookup(run["gate_units"], key, 3), 3)],
                    ordered_keys(runs, "gate_units", lambda run, key: lookup(run["gate_units"], key, 0)), runs),
         list_table("Clock gates", [("instance", str), ("clock", lambda key: next(
            run["gates"][key]["clock"] for run in reversed(runs) if key in run["gates"]))],
                    [("registers", gate("registers"), 0), ("memory clock pins", gate("memory_pins"), 0),
                     ("enable duty (%)", gate("enable", 100), 2),
                     ("clock rate (%)", gate("ratio", 100), 2), ("power", gate("power"), 4)], gate_keys, runs)]))

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(parts).rstrip() + "\n")


def summary(runs):
    def both(function, decimals=3, unit=" mW"):
        values = [function(run) for run in runs]
        if len(values) == 1:
            return f"{values[0]:,.{decimals}f}{unit}"
        return (f"{values[0]:,.{decimals}f} to {values[1]:,.{decimals}f}{unit} "
                f"({difference(values[0], values[1], decimals):+,.{decimals}f})")

    lines = []
    for run, role in zip(runs, ["before", "after"] if len(runs) == 2 else ["run"]):
        lines.append(f"{role}: {run['folder']}")
    lines.append(f"total {both(lambda run: run['figures']['power_mw'])}, instance table "
                 f"{both(lambda run: run['figures']['power_mw'] - run['added'])}, memory adders "
                 f"{both(lambda run: run['added'])}")
    lines.append(f"macro power {both(lambda run: run['figures']['macro_power_mw'])}: memories in the instance table "
                 f"{both(lambda run: sum(memory['total'] for memory in run['memories'].values()))} plus the adders")
    energies = sorted({f"{(pin['rise'] + pin['fall']) / 2 * 1e12:.3f}" for run in runs
                       for pin in run["memory_pins"].values()})
    lines.append(f"memory clock pins {both(lambda run: sum(pin['power'] for pin in run['memory_pins'].values()))} "
                 f"({'/'.join(str(len(run['memory_pins'])) for run in runs)} pins, {', '.join(energies)} pJ an edge), "
                 f"other pins {both(lambda run: sum(memory['other'] for memory in run['memories'].values()))}, "
                 f"leakage {both(lambda run: sum(memory['leakage'] for memory in run['memories'].values()))}")

    lines.append("memory enable duty:")
    for memory in sorted(set().union(*(run["memories"] for run in runs))):
        pins = sorted(key for key in set().union(*(run["enables"] for run in runs)) if key.startswith(memory + "."))
        duties = [f"{pin.rsplit('.', 1)[1]} {both(lambda run: run['enables'].get(pin, (0, 0))[1] * 100, 2, '%')}"
                  for pin in pins]
        lines.append(f"  {memory}: {', '.join(duties)}")

    for clock in CLOCK_PORTS:
        for part in ("ungated buffers", "clock gates", "buffers behind gates"):
            lines.append(f"clock tree {clock} {part}: "
                         f"{both(lambda run: (run['tree'].get((clock, part)) or [0, 0])[0], 0, ' cells')}, "
                         f"{both(lambda run: (run['tree'].get((clock, part)) or [0, 0])[1])}")
    lines.append(f"clock tree total {both(lambda run: sum(power for _, power in run['tree'].values()))}, "
                 f"sign-off's clock power {both(lambda run: run['figures']['clock_power_mw'])}")

    for run, role in zip(runs, ["before", "after"] if len(runs) == 2 else ["run"]):
        gates = run["gates"].values()
        if not gates:
            lines.append(f"clock gates ({role}): none")
            continue
        duties = [gate["enable"] * 100 for gate in gates]
        ratios = [gate["ratio"] * 100 for gate in gates]
        lines.append(f"clock gates ({role}): {len(duties)}, enable duty median {statistics.median(duties):.2f}%, "
                     f"mean {statistics.mean(duties):.2f}%, {min(duties):.2f}% to {max(duties):.2f}%; gated clock "
                     f"rate mean {statistics.mean(ratios):.2f}% of the port's, {min(ratios):.2f}% to "
                     f"{max(ratios):.2f}%")

    lines.append("clock gates by unit (gates, registers behind them, mean enable duty):")
    for key in ordered_keys(runs, "gate_units", lambda run, key: lookup(run["gate_units"], key, 0)):
        lines.append(f"  {key}: {both(lambda run: (run['gate_units'].get(key) or [0] * 4)[0], 0, '')}, "
                     f"{both(lambda run: (run['gate_units'].get(key) or [0] * 4)[1], 0, '')}, "
                     f"{both(lambda run: (run['gate_units'].get(key) or [0] * 4)[2], 2, '%')}")

    for clock in CLOCK_PORTS:
        for part in ("ungated", "gated"):
            lines.append(f"registers on {clock}, {part}: "
                         f"{both(lambda run: (run['registers'].get((clock, part)) or [0, 0])[0], 0, '')}, "
                         f"{both(lambda run: (run['registers'].get((clock, part)) or [0, 0])[1])}")
    lines.append("ungated registers by unit:")
    for key in ordered_keys(runs, "ungated_units", lambda run, key: lookup(run["ungated_units"], key, 1)):
        lines.append(f"  {key[0]} {key[1]}: "
                     f"{both(lambda run: (run['ungated_units'].get(key) or [0, 0])[0], 0, '')}, "
                     f"{both(lambda run: (run['ungated_units'].get(key) or [0, 0])[1])}")

    for run in runs:
        if run["untraced"]:
            lines.append(f"registers on neither tree in {run['folder']}: {', '.join(run['untraced'])}")
    lines.append("units:")
    for key in ordered_keys(runs, "units", lambda run, key: lookup(run["units"], key, 1)):
        lines.append(f"  {key}: {both(lambda run: (run['units'].get(key) or [0, 0])[1])}")
    for run in runs:
        worst = max(abs(value - reference) / abs(reference) for _, value, reference in run["checks"] if reference)
        lines.append(f"PASS {run['folder']}: sums agree with sign-off's figures within {worst:.4%}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder of the design (SIGNOFF_DIR/NAME)")
    parser.add_argument("--netlist", help="netlist of that run (default: its layout/final.v)")
    parser.add_argument("--before", help="sign-off output folder of an earlier run to compare against")
    parser.add_argument("--before-netlist", help="netlist of the earlier run (default: its layout/final.v)")
    parser.add_argument("--limits", default="signoff/charoite.limits.toml",
                        help="limits with the memories' fixed power in [power] macro_mw")
    parser.add_argument("--name", help="what the run is, for the document (default: its folder)")
    parser.add_argument("--before-name", help="what the earlier run is (default: its folder)")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        limits_path = Path(arguments.limits)
        if not limits_path.is_file():
            raise Failure(f"{limits_path} is missing")
        macro_mw = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw", {})
        runs = []
        if arguments.before:
            runs.append(analyse(arguments.before, arguments.before_netlist, macro_mw))
            runs[-1]["label"] = arguments.before_name or f"sign-off run ``{arguments.before}``"
        runs.append(analyse(arguments.folder, arguments.netlist, macro_mw))
        runs[-1]["label"] = arguments.name or f"sign-off run ``{arguments.folder}``"
        write_document(runs, arguments.out)
        print(summary(runs))
    except Failure as failure:
        print(f"FAIL power breakdown: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
