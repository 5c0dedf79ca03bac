#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py [--all] PLACED.def

--all prints every fault of a check rather than its first.
"""
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SETTINGS = "flow/settings.tcl"
LIMITS = "signoff/charoite.limits.toml"
CONFIG = "signoff/charoite.toml"

WEST_PORTS = ("bcast_in", "s_cand_")
EAST_PORTS = ("bcast_out",)
NORTH_PORTS = ("m_jet_",)
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
BAND_PINS = 640


def read_settings():
    script = f"source {SETTINGS}\nforeach name [lsort [info vars]] {{\n" \
             "  if {[array exists $name]} continue\n" \
             "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def layer_index(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else None


class Library:
    """Sizes, classes and pin directions of the masters, and the routing pitches."""

    def __init__(self, paths):
        self.size = {}
        self.cls = {}
        self.pins = defaultdict(dict)
        self.pitch = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = layer = None
        for raw in Path(path).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "PITCH" and layer and macro is None and layer not in self.pitch:
                self.pitch[layer] = float(words[1])
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                self.cls[macro] = words[1]
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin] = words[1]
            elif macro and words[:2] == ["END", pin]:
                pin = None
            elif macro and words[:2] == ["END", macro]:
                macro = None


class Layout:
    """The parts of a DEF that the checks need."""

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.nets = {}
        self.supply_layers = set()
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x1, y1, x2, y2 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        self.die = tuple(value / self.units for value in (x1, y1, x2, y2))
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = map(int, match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.parse_components(self.section(text, "COMPONENTS"))
        self.parse_pins(self.section(text, "PINS"))
        self.parse_nets(self.section(text, "NETS"))
        special = self.section(text, "SPECIALNETS")
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", special))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(body):
        return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]

    @staticmethod
    def name(token):
        return token.replace("\\", "")

    def parse_components(self, body):
        for statement in self.statements(body):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[self.name(words[1])] = (words[2], location)

    def parse_pins(self, body):
        for statement in self.statements(body):
            name = self.name(statement.split()[1])
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            self.directions[name] = direction.group(1) if direction else None
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
            else:
                self.pins[name] = None

    def parse_nets(self, body):
        for statement in self.statements(body):
            name = self.name(statement.split()[1])
            self.nets[name] = [(self.name(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]


class Checks:
    def __init__(self, every=False):
        self.passed = 0
        self.failed = 0
        self.every = every

    def record(self, name, faults, figure=""):
        if faults and self.every:
            self.failed += 1
            for fault in faults:
                print(f"FAIL {name}: {fault}")
        elif faults:
            self.failed += 1
            print(f"FAIL {name}: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        else:
            self.passed += 1
            print(f"pass {name}" + (f": {figure}" if figure else ""))


def main():
    arguments = sys.argv[1:]
    every = "--all" in arguments
    arguments = [argument for argument in arguments if argument != "--all"]
    if len(arguments) != 1:
        sys.exit(__doc__)
    settings = read_settings()
    limits = tomllib.loads(Path(LIMITS).read_text())
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    library = Library(lefs)
    layout = Layout(arguments[0])
    checks = Checks(every)
    macros = {name: value for name, value in layout.components.items() if library.cls.get(value[0]) == "BLOCK"}
    halo = float(settings["macro_halo"])

    def box(name):
        master, (x, y, orientation) = layout.components[name]
        width, height = library.size[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    # outline: 1.5:1, the settings' sites and rows, within the die-area goal
    die_x1, die_y1, die_x2, die_y2 = layout.die
    width, height = die_x2 - die_x1, die_y2 - die_y1
    faults = [] if abs(width / height - 1.5) <= 0.015 else [f"die {width:.3f} by {height:.3f} um is not 1.5:1"]
    margin = float(settings["core_margin"])
    planned = (int(settings["core_sites"]) * float(settings["site_width"]) + 2 * margin,
               int(settings["core_rows"]) * float(settings["row_height"]) + 2 * margin)
    if abs(width - planned[0]) > 1e-3 or abs(height - planned[1]) > 1e-3:
        faults.append(f"die {width:.3f} by {height:.3f} um is not the planned {planned[0]:.3f} by {planned[1]:.3f} um")
    goals = [goal for goal in tomllib.loads(Path(CONFIG).read_text()).get("goal", [])
             if goal.get("figure") == "die_area_um2" and "max" in goal]
    if not goals:
        faults.append(f"{CONFIG} has no die_area_um2 goal")
    for goal in goals:
        if width * height > goal["max"]:
            faults.append(f"die {width * height:.1f} um2 is over the goal of {goal['max']:g} um2")
    checks.record("outline", faults, f"{width:.3f} by {height:.3f} um, {width * height:.1f} um2")

    # utilisation of the core by cells, taps and macros
    core_x1 = min(row[0] for row in layout.rows)
    core_y1 = min(row[1] for row in layout.rows)
    core_x2 = max(row[2] for row in layout.rows)
    core_y2 = max(row[1] for row in layout.rows) + float(settings["row_height"])
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1)
    used = sum(library.size[master][0] * library.size[master][1]
               for master, _ in layout.components.values() if master in library.size)
    utilisation = 100 * used / core_area
    low, high = map(float, settings["utilisation_window"].split())
    faults = [] if low <= utilisation <= high else [f"utilisation {utilisation:.1f}% outside {low:g} to {high:g}%"]
    checks.record("utilisation", faults, f"{utilisation:.1f}% of {core_area:.0f} um2")

    # every component placed
    faults = [name for name, (_, location) in layout.components.items() if location is None]
    checks.record("placed", [f"{name} is not placed" for name in faults], f"{len(layout.components)} components")

    # macros: the table's count, R0 or MY, on the site grid and the M4 track pitch, pins facing the logic
    faults = []
    expected = len(settings["macro_table"].split()) // 5
    if len(macros) != expected:
        faults.append(f"{len(macros)} macros for {expected} in the table")
    site_width = float(settings["site_width"])
    pin_pitch = float(settings["macro_pin_pitch"])
    centre = (die_x1 + die_x2) / 2
    for name, (master, (x, y, orientation)) in sorted(macros.items()):
        if orientation not in ("N", "FN"):
            faults.append(f"{name} stands at {orientation}, not R0 or MY")
        if abs(round((x - core_x1) / site_width) * site_width - (x - core_x1)) > 1e-3 or \
           abs(round(y / pin_pitch) * pin_pitch - y) > 1e-3:
            faults.append(f"{name} at ({x}, {y}) is off the site grid or the M4 track pitch")
        x1, _, x2, _ = box(name)
        facing = "FN" if (x1 + x2) / 2 < centre else "N"
        if orientation != facing:
            faults.append(f"{name} at {orientation} turns its pins away from the centre")
    # each macro at its place in the settings' table, snapped as the floorplan snaps it
    table = settings["macro_table"].split()
    by_master = defaultdict(list)
    for name, (master, _) in macros.items():
        by_master[master].append(name)
    natural = lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    for row in range(0, len(table) - 4, 5):
        master, index, x, y, orientation = table[row:row + 5]
        names = sorted(by_master.get(master, []), key=natural)
        if int(index) >= len(names):
            faults.append(f"no instance {index} of {master}")
            continue
        _, (px, py, porientation) = macros[names[int(index)]]
        x = core_x1 + round((float(x) - core_x1) / site_width) * site_width
        y = round(float(y) / pin_pitch) * pin_pitch
        wanted = {"R0": "N", "MY": "FN"}.get(orientation, orientation)
        if abs(px - x) > 1e-3 or abs(py - y) > 1e-3 or porientation != wanted:
            faults.append(f"{names[int(index)]} stands at ({px}, {py}) {porientation}, not at its place "
                          f"({x:.3f}, {y:.3f}) {wanted}")
    checks.record("macros", faults, f"{len(macros)} at R0 or MY, each at its place")

    # channels between matrix banks and keep-outs round every macro
    faults = []
    channel = float(settings["matrix_channel"])
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = box(first), box(second)
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            # banks side by side face a channel; banks one above the other need only their halos
            both_matrix = macros[first][0] == macros[second][0] == "fakeregfile_64x64"
            least = channel if both_matrix and gap_x >= gap_y else 2 * halo
            if gap < least - 1e-3:
                faults.append(f"{first} and {second} are {gap:.2f} um apart, under {least:g}")
    for name, (master, location) in layout.components.items():
        if name in macros or master not in library.size or location is None:
            continue
        x, y, _ = location
        cell_width, cell_height = library.size[master]
        for macro in macros:
            m = box(macro)
            if x < m[2] + halo and x + cell_width > m[0] - halo and y < m[3] + halo and y + cell_height > m[1] - halo:
                faults.append(f"{name} lies within the halo of {macro}")
    # A macro's supply grid ends at its halo. Where that edge cuts an M9 strap, the core's via stacks on the strap
    # shrink to the piece outside it, and a piece under 0.38 um leaves M8 steps that fail the minimum step and width.
    strap_width = float(settings["m9_width"])
    strap_step = (float(settings["m9_width"]) + float(settings["m9_spacing"]))
    first_strap = core_x1 + float(settings["m9_offset"])
    for name in sorted(macros):
        x1, _, x2, _ = box(name)
        for edge, outward in ((x1 - halo, -1), (x2 + halo, 1)):
            index = round((edge - first_strap) / strap_step)
            for centre in (first_strap + (index + shift) * strap_step for shift in (-1, 0, 1)):
                low, high = centre - strap_width / 2, centre + strap_width / 2
                if low < edge < high:
                    piece = edge - low if outward < 0 else high - edge
                    if piece < 0.38:
                        faults.append(f"the supply grid of {name} ends at x {edge:.3f}, leaving {piece:.3f} um of the "
                                      f"M9 strap at {centre:.2f}")
    checks.record("keep-outs", faults, f"halo {halo:g} um, matrix channels {channel:g} um, M9 straps cleared")

    # pins: side, layer, spacing, broadcast pairs at equal heights inside the band
    faults = []
    slots = defaultdict(list)
    for name, pin in sorted(layout.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if pin is None:
            faults.append(f"{name} has no pin")
            continue
        layer, x, y = pin
        side = "west" if x < die_x1 + 1 else "east" if x > die_x2 - 1 else "south" if y < die_y1 + 1 else "north"
        wanted = "west" if name.startswith(WEST_PORTS) else "east" if name.startswith(EAST_PORTS) \
            else "north" if name.startswith(NORTH_PORTS) else "south"
        if side != wanted:
            faults.append(f"{name} is on the {side} edge, not the {wanted}")
        if layer not in SIDE_LAYERS[side]:
            faults.append(f"{name} is on {layer}, not {' or '.join(sorted(SIDE_LAYERS[side]))}")
        slots[(side, layer)].append(x if side in ("north", "south") else y)
    step = int(settings["track_step"])
    for (side, layer), positions in slots.items():
        positions.sort()
        least = step * library.pitch[layer]
        for low_position, high_position in zip(positions, positions[1:]):
            if high_position - low_position < least - 1e-4:
                faults.append(f"{side} pins on {layer} at {low_position:.3f} and {high_position:.3f} are closer "
                              f"than {step} tracks")
    # each port on its reference layer and edge, in the reference's order along the edge
    reference = Layout(settings["pin_reference"])
    ref_x1, ref_y1, ref_x2, ref_y2 = reference.die

    def edge_of(pin, box):
        _, x, y = pin
        return "west" if x < box[0] + 1 else "east" if x > box[2] - 1 else "south" if y < box[1] + 1 else "north"

    orders = {"current": defaultdict(list), "reference": defaultdict(list)}
    for name, pin in sorted(layout.pins.items()):
        if name in ("VDD", "VSS") or pin is None:
            continue
        wanted = reference.pins.get(name)
        if wanted is None:
            faults.append(f"{name} has no pin in {settings['pin_reference']}")
            continue
        if pin[0] != wanted[0]:
            faults.append(f"{name} is on {pin[0]}, and on {wanted[0]} in {settings['pin_reference']}")
        side = edge_of(pin, layout.die)
        orders["current"][side].append((pin[2] if side in ("west", "east") else pin[1], name))
        reference_side = edge_of(wanted, reference.die)
        orders["reference"][reference_side].append((wanted[2] if reference_side in ("west", "east") else wanted[1], name))
    for side in sorted(set(orders["current"]) | set(orders["reference"])):
        current = [name for _, name in sorted(orders["current"][side])]
        before = [name for _, name in sorted(orders["reference"][side])]
        if current != before:
            first = next((index for index, (a, b) in enumerate(zip(current, before)) if a != b), min(len(current), len(before)))
            faults.append(f"the {side} edge's order differs from the reference at place {first}")
    band = float(settings["band_height"])
    for bit in range(BAND_PINS):
        west = layout.pins.get(f"bcast_in[{bit}]")
        east = layout.pins.get(f"bcast_out[{bit}]")
        if not west or not east:
            faults.append(f"bcast_in[{bit}] or bcast_out[{bit}] has no pin")
            continue
        if west[0] != east[0] or abs(west[2] - east[2]) > 1e-4:
            faults.append(f"bcast_in[{bit}] and bcast_out[{bit}] differ in layer or height")
        if west[2] > die_y1 + band:
            faults.append(f"bcast_in[{bit}] lies above the {band:g} um band")
    checks.record("pins", faults, f"{len(layout.pins)} pins")

    # routing and supply layers
    faults = []
    top_signal = layer_index(limits["routing"]["top_layer"])
    top_supply = layer_index(limits["routing"]["top_supply_layer"])
    low_layer, high_layer = settings["signal_layers"].split("-")
    if layer_index(high_layer) > top_signal:
        faults.append(f"signals are routed up to {high_layer}")
    for name, pin in layout.pins.items():
        if pin and layer_index(pin[0]) and layer_index(pin[0]) > top_signal and name not in ("VDD", "VSS"):
            faults.append(f"{name} is on {pin[0]}")
    for layer in layout.supply_layers:
        if layer_index(layer) is None or layer_index(layer) > top_supply:
            faults.append(f"supply wiring on {layer}")
    for straps in ("M8", "M9"):
        if straps not in layout.supply_layers:
            faults.append(f"no supply straps on {straps}")
    checks.record("layers", faults, f"signals {settings['signal_layers']}, supplies on "
                  f"{', '.join(sorted(layout.supply_layers, key=layer_index))}")

    # threshold mix
    standard = [master for master, _ in layout.components.values()
                if library.cls.get(master) == "CORE" and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    share = 100 * slvt / max(1, len(standard))
    limit = float(settings["slvt_share_limit"])
    checks.record("threshold mix", [] if share <= limit else [f"SLVT {share:.1f}% of cells, over {limit:g}%"],
                  f"SLVT {share:.1f}% of {len(standard)} cells")

    check_chains(layout, library, settings, checks)

    print(f"floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


def check_chains(layout, library, settings, checks):
    """Eight chains from scan_in to scan_out, balanced, one clock per chain or a lockup latch, no first stage last."""
    pins_of = defaultdict(dict)
    for net, members in layout.nets.items():
        for inst, pin in members:
            pins_of[inst][pin] = net

    def direction(inst, pin):
        if inst == "PIN":
            return None
        master = layout.components[inst][0]
        return library.pins[master].get(pin)

    def driver(net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" and layout.directions.get(pin) == "INPUT":
                return (inst, pin)
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def master(inst):
        return layout.components[inst][0]

    def clock_source(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            cell, _ = source
            if cell == "PIN":
                return source[1]
            net = pins_of[cell].get("CLK" if master(cell).startswith("ICG") else "A")
        return None

    def loads(net):
        return [(inst, pin) for inst, pin in layout.nets.get(net, []) if inst != "PIN" and direction(inst, pin) == "INPUT"]

    flops = {inst for inst, (cell, _) in layout.components.items() if cell.startswith("SDFH")}
    faults = []
    lengths = []
    seen = set()
    chains = int(settings["scan_chains"])
    for chain in range(chains):
        net = None
        for name, members in layout.nets.items():
            if ("PIN", f"scan_in[{chain}]") in members:
                net = name
        length = 0
        previous_domain = None
        latch_since = False
        last = None
        ended = False
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            # the next scan input, through any buffers that repair put on the way
            frontier = [net]
            reached = []
            output_reached = False
            while frontier:
                current = frontier.pop()
                if ("PIN", f"scan_out[{chain}]") in layout.nets.get(current, []):
                    output_reached = True
                for inst, pin in loads(current):
                    cell = master(inst)
                    if pin == "SI" or cell.startswith("DLL") and pin == "D":
                        reached.append((inst, pin))
                    elif cell.startswith(("BUF", "INV", "HB")) and pin == "A":
                        frontier.append(pins_of[inst].get("Y"))
            if output_reached and not reached:
                ended = True
                break
            step = reached
            if len(step) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops")
                break
            inst, pin = step[0]
            cell = master(inst)
            if cell.startswith("SDFH"):
                domain = clock_source(inst)
                if previous_domain and domain != previous_domain and not latch_since:
                    faults.append(f"chain {chain} passes from {previous_domain} to {domain} without a lockup latch")
                if inst in seen:
                    faults.append(f"{inst} stands in two chains")
                seen.add(inst)
                previous_domain = domain
                latch_since = False
                last = inst
                length += 1
                net = pins_of[inst].get("QN")
            else:
                latch_since = True
                net = pins_of[inst].get("Q")
        if not ended:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last and "sync_first" in last:
            faults.append(f"chain {chain} ends on the synchroniser stage {last}")
        lengths.append(length)
    # Spare flops hold no state until a metal-only change takes one into use, so they stand in no chain. Only a
    # flop named as a spare, with its data, scan input and scan enable on a tie-low cell, counts as one.
    def tied_low(net):
        source = driver(net) if net else None
        return source is not None and source[0] != "PIN" and master(source[0]).startswith("TIELO")

    spares = {inst for inst in flops - seen if inst.startswith("spare_")
              and all(tied_low(pins_of[inst].get(pin)) for pin in ("D", "SI", "SE"))}
    missing = flops - seen - spares
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and min(lengths) and max(lengths) > 1.1 * min(lengths):
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops")
    unscanned = [inst for inst, (cell, _) in layout.components.items()
                 if cell.startswith(("DFF", "SDFL")) and not cell.startswith("DFFASRHQN")]
    if unscanned:
        faults.append(f"{len(unscanned)} flops without scan, such as {unscanned[0]}")

    # scan_en reaches the scan pins through a buffer tree
    enable_net = next((name for name, members in layout.nets.items() if ("PIN", "scan_en") in members), None)
    direct = [1 for inst, pin in loads(enable_net) if pin == "SE" and master(inst).startswith("SDFH")] \
        if enable_net else []
    if enable_net is None:
        faults.append("scan_en has no net")
    elif len(direct) > 64:
        faults.append(f"scan_en drives {len(direct)} scan pins without buffers")
    figure = f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops" \
        + (f", {len(spares)} spare flops outside them" if spares else "")
    checks.record("scan chains", faults, figure)


if __name__ == "__main__":
    main()
