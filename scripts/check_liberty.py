#!/usr/bin/env python3
"""Compare a Liberty model's clock-to-output and setup figures at the stream ports with the block's own timing at
the same corner, as written by port_timing.tcl.

Usage: check_liberty.py LIBERTY FIGURES [--corner CORNER]

Figures agree when they differ by at most 2 ps or 1%, whichever is larger. The model is read at ideal clock and data
edges and at the load that the timing run saw on each output, so that only the model's own error remains: its tables
are computed at their index points and interpolated between them, which leaves the clock-to-output figures within a
picosecond here, while a model of another corner or another layout differs by tens of picoseconds.
"""
import argparse
import bisect
import re
import sys

ABSOLUTE_PS = 2.0
RELATIVE = 0.01
CLOCK = "clk"
STREAM_PORT = re.compile(r"^(m_jet_|s_cand_)")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token != "\\\n":
            yield token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    """Liberty groups and attributes as a tree; complex attributes keep their argument lists."""
    root = Group("root", [])
    stack = [root]
    words = list(tokens(text))
    index = 0
    while index < len(words):
        word = words[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = words[index + 1] if index + 1 < len(words) else ""
        if following == ":":
            value = []
            index += 2
            while words[index] not in (";", "}"):
                value.append(words[index])
                index += 1
            stack[-1].attributes[word] = " ".join(value).strip('"')
            continue
        if following == "(":
            close = words.index(")", index)
            arguments = [item.strip('"') for item in words[index + 2:close] if item != ","]
            index = close + 1
            if index < len(words) and words[index] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[word] = arguments
            continue
        index += 1
    return root


def numbers(argument):
    return [float(item) for item in re.split(r"[,\s]+", argument.strip()) if item]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "", {})
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.get(f"variable_{number}")
            axis = group.attributes.get(f"index_{number}") or template.get(f"index_{number}")
            if variable and axis:
                self.variables.append(variable)
                self.axes.append(numbers(axis[0] if isinstance(axis, list) else axis))
        self.values = [numbers(row) for row in group.attributes["values"]]
        if not self.axes:
            self.values = [[self.values[0][0]]]

    def lookup(self, point):
        """Linear interpolation on each axis, and extrapolation beyond its ends, as a timer does."""
        positions = []
        for variable, axis in zip(self.variables, self.axes):
            value = point[variable]
            if len(axis) == 1:
                positions.append((0, 0, 0.0))
                continue
            upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
            lower = upper - 1
            positions.append((lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])))
        if not positions:
            return self.values[0][0]
        if len(positions) == 1:
            lower, upper, share = positions[0]
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return row[lower] + share * (row[upper] - row[lower])
        (low1, high1, share1), (low2, high2, share2) = positions
        near = self.values[low1][low2] + share2 * (self.values[low1][high2] - self.values[low1][low2])
        far = self.values[high1][low2] + share2 * (self.values[high1][high2] - self.values[high1][low2])
        return near + share1 * (far - near)


def model_figures(path):
    with open(path) as file:
        library = parse(file.read()).children("library")
    if not library:
        sys.exit(f"FAIL {path}: no library group")
    library = library[0]
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.arguments[0]] = {
            key: value for key, value in template.attributes.items() if key.startswith(("variable_", "index_"))}
    cells = library.children("cell")
    if len(cells) != 1:
        sys.exit(f"FAIL {path}: {len(cells)} cells, expected the block alone")

    arcs = {}
    capacitance = {}
    pins = cells[0].children("pin") + [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    for pin in pins:
        name = pin.arguments[0]
        if not STREAM_PORT.match(name):
            continue
        capacitance[name] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            if timing.attributes.get("related_pin") != CLOCK:
                continue
            kind = timing.attributes.get("timing_type")
            # the library's early figures stand in the timing groups that carry an sdf_cond
            side = "early" if "sdf_cond" in timing.attributes else "late"
            if kind == "rising_edge":
                for transition in ("rise", "fall"):
                    tables = timing.children(f"cell_{transition}")
                    if tables:
                        arcs[("output", name, side, transition)] = Table(tables[0], templates)
            elif kind == "setup_rising":
                for transition in ("rise", "fall"):
                    tables = timing.children(f"{transition}_constraint")
                    if tables:
                        arcs[("setup", name, transition)] = Table(tables[0], templates)
    return arcs, capacitance


def timing_figures(path):
    corner = None
    figures = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if line.startswith("# corner"):
                corner = words[2]
                continue
            if not words:
                continue
            if words[0] == "setup":
                figures[("setup", words[1], words[2])] = (None if words[3] == "none" else float(words[3]), None)
            elif words[0] == "output":
                value = None if words[4] == "none" else float(words[4])
                # a load that differs between rise and fall is given as a range; late takes its top end
                load = None
                if words[5] != "none":
                    ends = [float(end) for end in re.findall(r"[0-9.]+(?:[eE][-+]?[0-9]+)?", words[5])]
                    load = max(ends) if words[2] == "late" else min(ends)
                figures[("output", words[1], words[2], words[3])] = (value, load)
    return corner, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("figures")
    parser.add_argument("--corner", help="the corner that the model claims to be, checked against the timing run")
    arguments = parser.parse_args()

    arcs, _ = model_figures(arguments.liberty)
    corner, figures = timing_figures(arguments.figures)
    if not figures:
        print(f"FAIL liberty: no timing figures in {arguments.figures}")
        return 1
    if arguments.corner and corner != arguments.corner:
        print(f"FAIL liberty: the timing run is at {corner}, not {arguments.corner}")
        return 1

    compared = 0
    misses = []
    worst = (0.0, None)
    for key, (own, load) in sorted(figures.items()):
        table = arcs.get(key)
        label = " ".join(key)
        if own is None or table is None:
            if (own is None) != (table is None):
                state = "the model has an arc" if own is None else "the model has no arc"
                misses.append(f"{label}: the timing run {'finds no path' if own is None else 'finds a path'}, {state}")
            continue
        if key[0] == "output" and load is None:
            misses.append(f"{label}: the timing run gives no load for the output")
            continue
        point = {"related_pin_transition": 0.0, "input_net_transition": 0.0, "constrained_pin_transition": 0.0,
                 "total_output_net_capacitance": load}
        model = table.lookup(point)
        difference = model - own
        allowed = max(ABSOLUTE_PS, RELATIVE * abs(own))
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > allowed:
            misses.append(f"{label}: model {model:.1f} ps, timing {own:.1f} ps, off by {difference:+.1f} "
                          f"(allowed {allowed:.1f})")

    for key in sorted(set(arcs) - set(figures)):
        misses.append(f"{' '.join(key)}: the model has an arc that the timing run did not measure")

    for line in misses[:20]:
        print(f"miss {line}")
    if len(misses) > 20:
        print(f"miss and {len(misses) - 20} more")
    verdict = "PASS" if compared and not misses else "FAIL"
    print(f"{verdict} liberty {arguments.liberty} at {corner}: {compared} figures compared, {len(misses)} off, "
          f"worst {worst[0]:+.2f} ps at {worst[1]} (tolerance {ABSOLUTE_PS:g} ps or {RELATIVE:.0%})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
