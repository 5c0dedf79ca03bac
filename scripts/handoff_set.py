#!/usr/bin/env python3
"""Gather one revision's hand-off views into a set, with its sign-off verdict, a list of the files and a manifest.

Usage: handoff_set.py --tree DIR --revision NAME --out DIR --rules RCX_RULES [--list REVISIONS]

The mode SDC files are written into the set beforehand. The script exits 1 when the revision's build has no
sign-off report, or a report of another layout, after writing what it has, and before writing anything when a
revision of the list is not at its listed commit.
"""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

import revisions

TOP = "charoite"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
REPORT = "build/signoff/charoite/report.json"

FIGURES = [
    ("period_ns", "clk period", "ns"),
    ("setup_slack_func_SS_ns", "setup slack, func, SS", "ns"),
    ("hold_slack_func_FF_ns", "hold slack, func, FF", "ns"),
    ("setup_slack_shift_SS_ns", "setup slack, shift, SS", "ns"),
    ("hold_slack_shift_FF_ns", "hold slack, shift, FF", "ns"),
    ("setup_slack_ns", "worst setup slack", "ns"),
    ("hold_slack_ns", "worst hold slack", "ns"),
    ("clock_latency_ns", "clk latency at SS", "ns"),
    ("clock_skew_ns", "clock skew", "ns"),
    ("port_skew_ns", "port register skew", "ns"),
    ("power_mw", "power", "mW"),
    ("ir_drop_pct", "worst static IR drop", "%"),
    ("die_width_um", "die width", "um"),
    ("die_height_um", "die height", "um"),
    ("utilisation_pct", "utilisation", "%"),
    ("placed_cells", "placed cells", ""),
    ("router_violations", "router violations", ""),
    ("drc_violations", "DRC violations", ""),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def extraction_models(rules):
    with open(rules) as file:
        return len(re.findall(r"^DensityModel\s+\d+", file.read(), re.M))


def views(tree):
    built = os.path.join(tree, "build", "flow", "views")
    files = [(f"{TOP}.gds", "layout", "GDS of the routed block, memories as empty cells")]
    files.append((f"{TOP}.lef", "abstract", "pins, obstructions by layer and the VDD and VSS pins on M9"))
    for corner in CORNERS:
        files.append((f"{TOP}_{corner}.lib", "timing model", f"{corner} corner, written in a session with {corner} alone"))
    files.append((f"{TOP}.v", "netlist", "routed netlist"))
    files.append((f"{TOP}.spef", "parasitics", "extracted from the routed layout"))
    return [(os.path.join(built, name), name, kind, note) for name, kind, note in files]


def pin_table(tree, path):
    """Every signal pin of the routed DEF with its edge, layer and centre, in um from the die origin."""
    source = os.path.join(tree, "build", "flow", "final.def")
    if not os.path.exists(source):
        return source
    with open(source) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x1, y1, x2, y2 = (int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    rows = []
    for statement in re.split(r";\s*\n", body):
        name = re.search(r"^\s*- (\S+) \+ NET", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if not name or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+)", statement).group(1)
        x, y = (int(value) for value in re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement).groups())
        edge = "west" if x - x1 < units else "east" if x2 - x < units else "south" if y - y1 < units else "north"
        rows.append((name.group(1).replace("\\", ""), direction.lower(), edge, layer, x / units, y / units))
    with open(path, "w") as file:
        file.write(f"# pins of {TOP}, die {(x2 - x1) / units:.3f} by {(y2 - y1) / units:.3f} um, centres in um\n")
        file.write("pin,direction,edge,layer,x,y\n")
        for row in sorted(rows, key=lambda row: (row[2], row[4] if row[2] in ("north", "south") else row[5])):
            file.write(f"{row[0]},{row[1]},{row[2]},{row[3]},{row[4]:.3f},{row[5]:.3f}\n")
    return None


def signoff_summary(tree, set_files):
    """Lines of the sign-off summary, and whether the report belongs to this layout."""
    path = os.path.join(tree, REPORT)
    if not os.path.exists(path):
        return ["verdict: not signed off in this build", f"no sign-off report at {REPORT}"], "missing"
    with open(path) as file:
        report = json.load(file)

    lines = [f"verdict: SIGNOFF {report.get('verdict', 'unknown')} {report.get('name', TOP)}",
             f"report: {REPORT}, sign-off {report.get('version', 'unknown')}"]
    own = True
    layout = {"build/flow/final.def": os.path.join(tree, "build", "flow", "final.def"),
              "build/flow/final.gds": set_files[f"{TOP}.gds"]}
    inputs = report.get("inputs", {})
    for key, local in layout.items():
        recorded = inputs.get(key)
        if recorded is None:
            lines.append(f"layout: the report does not record {key}")
            own = False
        elif recorded != sha256(local):
            lines.append(f"layout: {key} is not the file that the report judged")
            own = False
    if own:
        lines.append("layout: the report judged this build's DEF and GDS")

    checks = report.get("checks", {})
    for status in ("fail", "error", "na"):
        names = [name for name, check in checks.items() if check.get("status") == status]
        if names:
            lines.append(f"{status}: {', '.join(names)}")
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    lines.append(f"passed: {passed} checks")
    if report.get("not_run"):
        lines.append(f"not run: {', '.join(report['not_run'])}")

    lines.append("")
    figures = report.get("figures", {})
    for key, label, unit in FIGURES:
        if key in figures:
            value = figures[key]
            text = f"{value:.6g}" if isinstance(value, float) else str(value)
            lines.append(f"{label}: {text} {unit}".rstrip())
    for item in checks.get("ir", {}).get("items", []):
        lines.append(f"static IR {item['name']}: {item['text']}")
    return lines, "own" if own else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tree", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--list", default="revisions.txt")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "-C", arguments.tree, "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    try:
        named = {row["name"]: row for row in revisions.read_list(arguments.list)}
    except (revisions.ListError, OSError) as error:
        print(f"FAIL handoff {arguments.revision}: {error}")
        return 1
    listed = named.get(arguments.revision)
    if listed and listed["commit"] != commit:
        print(f"FAIL handoff {arguments.revision}: {arguments.tree} is at {commit}, but the list gives {listed['commit']}")
        return 1
    if listed:
        origin = f"named revision: {listed['content']}, signed off by {listed['signoff']}"
    else:
        origin = "not a named revision, so it is named by its commit"
    os.makedirs(arguments.out, exist_ok=True)

    missing = []
    listing = []
    set_files = {}
    for source, name, kind, note in views(arguments.tree):
        if not os.path.exists(source):
            missing.append(source)
            continue
        target = os.path.join(arguments.out, name)
        shutil.copyfile(source, target)
        set_files[name] = target
        listing.append((name, kind, note))
    for mode in MODES:
        name = f"{TOP}.{mode}.sdc"
        if not os.path.exists(os.path.join(arguments.out, name)):
            missing.append(os.path.join(arguments.out, name))
            continue
        listing.append((name, "constraints", f"{mode} mode, with the port budgets resolved on the routed layout"))
    absent = pin_table(arguments.tree, os.path.join(arguments.out, f"{TOP}.pins.csv"))
    if absent:
        missing.append(absent)
    else:
        listing.append((f"{TOP}.pins.csv", "pin table", "every signal pin's edge, layer and centre"))
    if missing:
        for path in missing:
            print(f"FAIL handoff {arguments.revision}: {path} is missing")
        return 1

    models = extraction_models(arguments.rules)
    if models == 1:
        spef_note = (f"One SPEF serves SS, TT and FF. The kit's extraction rules ({os.path.basename(arguments.rules)}) "
                     "hold one model, so no corner has parasitics of its own, and the sign-off timing uses the same "
                     "capacitance at every corner.")
    else:
        spef_note = f"The extraction rules hold {models} models, but the set has one SPEF, of the first model."

    with open(os.path.join(arguments.out, "README.txt"), "w") as file:
        file.write(f"Charoite-JPS hand-off, revision {arguments.revision} (commit {commit})\n\n")
        width = max(len(name) for name, _, _ in listing)
        for name, kind, note in listing:
            file.write(f"{name:<{width}}  {kind}: {note}\n")
        file.write(f"\n{spef_note}\n")
        file.write("In the timing models the clock-to-output arcs leave out the block's 5% derates, which the chip "
                   "applies to them, and the setup arcs carry the derates but no clock uncertainty.\n")

    summary, state = signoff_summary(arguments.tree, set_files)
    with open(os.path.join(arguments.out, "signoff.txt"), "w") as file:
        file.write(f"revision {arguments.revision}, commit {commit}\n{origin}\n")
        file.write("\n".join(summary) + "\n")

    names = sorted(name for name in os.listdir(arguments.out) if name != "MANIFEST")
    with open(os.path.join(arguments.out, "MANIFEST"), "w") as file:
        for name in names:
            path = os.path.join(arguments.out, name)
            file.write(f"{sha256(path)}  {os.path.getsize(path):>11}  {name}\n")

    print(f"handoff {arguments.revision}: {len(names)} files in {arguments.out}, {summary[0]}")
    if state == "missing":
        print(f"FAIL handoff {arguments.revision}: not signed off in this build")
        return 1
    if state == "other":
        print(f"FAIL handoff {arguments.revision}: the sign-off report judged another layout")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
