#!/usr/bin/env python3
"""Run every run of the testbench on a named revision's RTL and on this checkout's, record the top's output ports
at every rising edge of clk and hclk, and pass only if the two records are equal.

Usage: check_ports.py --work DIR [--reference NAME] [--name NAME] [--patch FILE] [--jobs N]
"""
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from itertools import zip_longest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import revisions  # noqa: E402

RECORDER = ROOT / "scripts" / "port_recorder.sv"
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

# The bench's evaluation lands in one C++ file of about 12 MB, which takes five minutes to compile with
# optimization and half a minute without, while the slower runs still finish in seconds.
COMPILE = ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
RUN_SECONDS = 300

HEADER = re.compile(r"^ports( [A-Za-z_]\w*:[1-9]\d*)+$")
EDGE = re.compile(r"^(clk|hclk) (\d+)((?: [0-9a-fxzXZ]+)+)$")
OUTPUT = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)\s*,?$")


class CheckError(Exception):
    pass


def read_design(tree):
    path = tree / "design.json"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return json.loads(path.read_text())


def extract_revision(name, tree):
    """The RTL and design.json of a listed revision, from its commit and not from a checkout."""
    rows = revisions.read_list(ROOT / "revisions.txt")
    commit = revisions.lookup(rows, name)["commit"]
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", commit, "rtl", "design.json"],
                             capture_output=True)
    if archive.returncode != 0:
        raise CheckError(f"git archive {commit}: {archive.stderr.decode().strip()}")
    unpack = subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, capture_output=True)
    if unpack.returncode != 0:
        raise CheckError(f"unpacking {name}: {unpack.stderr.decode().strip()}")
    return commit


def copy_checkout(tree, patch):
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    shutil.copy2(ROOT / "design.json", tree / "design.json")
    if patch:
        with open(patch) as text:
            applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(tree)], stdin=text,
                                     capture_output=True, text=True)
        if applied.returncode != 0:
            raise CheckError(f"{patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}")


def rtl_sources(tree, design):
    """The design's files in its own order, then the cell models of rtl/models that it leaves out."""
    files = [tree / name for name in design["files"]]
    listed = {path.resolve() for path in files}
    files += [path for path in sorted((tree / "rtl" / "models").glob("*.sv")) if path.resolve() not in listed]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")
    return files


def top_outputs(files, top):
    """Output ports of the top module, with their widths, in declaration order."""
    start = re.compile(rf"^\s*module\s+{re.escape(top)}\b")
    for path in files:
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines):
            if not start.match(line):
                continue
            ports = []
            for declaration in lines[number + 1:]:
                if declaration.strip() == ");":
                    return ports
                if not re.search(r"\boutput\b", declaration):
                    continue
                found = OUTPUT.search(declaration.strip())
                if not found:
                    raise CheckError(f"{path}: can't read the output declaration '{declaration.strip()}'")
                high, low, name = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((name, width))
            raise CheckError(f"{path}: the port list of {top} has no end")
    raise CheckError(f"no module {top} in the design's files")


def build(side, sources, bench, jobs):
    """Build the bench with the recorder bound to the top, unless the same sources were built before."""
    objects = side / "obj"
    includes = [f"-I{ROOT / directory}" for directory in bench["inc"]]
    bench_files = [ROOT / name for name in bench["files"]]
    command = VERILATOR + COMPILE + ["-j", str(jobs), "--top-module", bench["top"], "-Mdir", str(objects), "-o", "bench"] \
        + includes + [str(path) for path in sources + bench_files] + [str(RECORDER)]

    digest = hashlib.sha256(" ".join(command).encode())
    included = [path for directory in bench["inc"] for path in sorted((ROOT / directory).glob("*.sv*"))]
    for path in sources + bench_files + included + [RECORDER]:
        digest.update(path.read_bytes())
    stamp = objects / "sources.sha256"
    binary = objects / "bench"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return f"{side.name}: build reused"

    if objects.exists():
        shutil.rmtree(objects)
    objects.mkdir(parents=True)
    log = side / "build.log"
    (side / "build.cmd").write_text(" ".join(command) + "\n")
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise CheckError(f"{side.name}: the build failed, see {log}\n{tail}")
    stamp.write_text(digest.hexdigest())
    return f"{side.name}: built"


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def run_bench(side, plusargs, period):
    """One run from the project's root, with the period added last as sign-off adds it."""
    name = run_name(plusargs)
    runs = side / "runs"
    trace = runs / f"{name}.trace"
    log = runs / f"{name}.log"
    trace.unlink(missing_ok=True)
    command = [str(side / "obj" / "bench"), "+verilator+seed+1"] + plusargs.split() \
        + [f"+ports_trace={trace}", f"+period_ns={period}"]
    (runs / f"{name}.cmd").write_text(f"cd {ROOT} && {' '.join(command)}\n")
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = f"a time-out after {RUN_SECONDS} s"
    return status


def bench_verdict(log, status):
    """None for a run that ended with BENCH PASS, else the reason."""
    if status != 0:
        return f"the bench ended with {status}"
    if not log.is_file():
        return f"{log} is missing"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    printed = [line for line in lines if line and not line.startswith("- ")]
    for line in printed:
        if line.startswith("BENCH FAIL") or line.startswith("%Error") or line.startswith("%Fatal"):
            return f"the bench printed '{line}'"
    if not printed or printed[-1] != "BENCH PASS":
        return f"the bench's last line is '{printed[-1] if printed else ''}', not BENCH PASS"
    return None


def read_trace(path, ports):
    """Yield (kind, time in ps, values) for each edge, after checking the header against the top's outputs."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with open(path) as trace:
        header = trace.readline().rstrip("\n")
        if not HEADER.match(header):
            raise CheckError(f"{path} line 1: no port list")
        recorded = [(name, int(width)) for name, width in (field.split(":") for field in header.split()[1:])]
        if recorded != ports:
            raise CheckError(f"{path}: records {recorded}, but the top's outputs are {ports}")
        digits = [(width + 3) // 4 for _, width in ports]
        ended = False
        for number, line in enumerate(trace, 2):
            line = line.rstrip("\n")
            if ended:
                raise CheckError(f"{path} line {number}: '{line[:80]}' after the end")
            if line == "end":
                ended = True
                continue
            found = EDGE.match(line)
            values = found.group(3).split() if found else []
            if not found or [len(value) for value in values] != digits:
                raise CheckError(f"{path} line {number}: can't read '{line[:80]}'")
            yield found.group(1), int(found.group(2)), values
        if not ended:
            raise CheckError(f"{path}: no end line, so the run did not finish")


def compare(name, reference, candidate, ports, labels):
    """First difference of two traces, and the number of edges of each kind compared."""
    edges = {"clk": 0, "hclk": 0}
    difference = None
    counts = [{"clk": 0, "hclk": 0}, {"clk": 0, "hclk": 0}]
    for before, after in zip_longest(reference, candidate):
        for count, edge in zip(counts, (before, after)):
            if edge:
                count[edge[0]] += 1
        if difference or before is None or after is None:
            continue
        if before[:2] != after[:2]:
            difference = (f"FAIL {name}: edge {sum(edges.values()) + 1} is {before[0]} at {before[1] / 1000:.3f} ns "
                          f"in {labels[0]}, {after[0]} at {after[1] / 1000:.3f} ns in {labels[1]}")
            continue
        for (port, _), value_before, value_after in zip(ports, before[2], after[2]):
            if value_before != value_after:
                difference = (f"FAIL {name}: at {before[1] / 1000:.3f} ns ({before[0]} edge {edges[before[0]] + 1}) "
                              f"{port} is {value_before} in {labels[0]}, {value_after} in {labels[1]}")
                break
        if not difference:
            edges[before[0]] += 1
    failures = [difference] if difference else []
    if counts[0] != counts[1]:
        failures.append(f"FAIL {name}: {labels[0]} has {counts[0]['clk']} clk and {counts[0]['hclk']} hclk edges, "
                        f"{labels[1]} {counts[1]['clk']} and {counts[1]['hclk']}")
    if counts[0]["clk"] == 0 or counts[1]["clk"] == 0:
        failures.append(f"FAIL {name}: a trace holds no clk edge")
    return edges, failures


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference", default="v1.2")
    parser.add_argument("--name", default="current")
    parser.add_argument("--patch")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    work = (ROOT / options.work).resolve()
    reference_side = work / options.reference
    candidate_side = work / options.name
    labels = (options.reference, options.name)
    try:
        design = read_design(ROOT)
        bench = design["bench"]
        plusargs = bench["plusargs"]
        if not plusargs:
            raise CheckError("design.json lists no run of the bench")
        period = design["clocks"][0]["period_ns"]

        commit = extract_revision(options.reference, reference_side / "tree")
        copy_checkout(candidate_side / "tree", options.patch and (ROOT / options.patch))
        print(f"{options.reference}: RTL of commit {commit}")
        print(f"{options.name}: RTL of this checkout" + (f" with {options.patch}" if options.patch else ""))

        sides = (reference_side, candidate_side)
        sources = []
        ports = []
        for side in sides:
            side_design = read_design(side / "tree")
            files = rtl_sources(side / "tree", side_design)
            sources.append(files)
            ports.append(top_outputs(files, side_design["top"]))
            (side / "runs").mkdir(parents=True, exist_ok=True)
        if ports[0] != ports[1]:
            raise CheckError(f"the top's outputs differ: {ports[0]} in {labels[0]}, {ports[1]} in {labels[1]}")

        # two builds side by side, then the runs of both, within the job limit
        build_jobs = max(1, options.jobs // 2)
        with ThreadPoolExecutor(max_workers=2) as pool:
            for message in pool.map(lambda index: build(sides[index], sources[index], bench, build_jobs), (0, 1)):
                print(message)

        tasks = [(side, entry) for side in sides for entry in plusargs]
        with ThreadPoolExecutor(max_workers=options.jobs) as pool:
            statuses = list(pool.map(lambda task: run_bench(task[0], task[1], period), tasks))
        status_of = {(task[0], task[1]): status for task, status in zip(tasks, statuses)}
    except (CheckError, revisions.ListError, OSError, KeyError, ValueError) as error:
        print(f"FAIL ports: {error}")
        return 1

    failed = 0
    total = 0
    for entry in plusargs:
        name = run_name(entry)
        failures = []
        for side, label in zip(sides, labels):
            verdict = bench_verdict(side / "runs" / f"{name}.log", status_of[(side, entry)])
            if verdict:
                failures.append(f"FAIL {name}: {label} did not pass, {verdict}")
        try:
            traces = [read_trace(side / "runs" / f"{name}.trace", ports[0]) for side in sides]
            edges, differences = compare(name, traces[0], traces[1], ports[0], labels)
            failures += differences
        except CheckError as error:
            edges = {"clk": 0, "hclk": 0}
            failures.append(f"FAIL {name}: {error}")
        total += sum(edges.values())
        verdict = "differ" if failures else "equal"
        print(f"run {name}: {edges['clk']} clk and {edges['hclk']} hclk edges compared, {len(ports[0])} ports, {verdict}")
        for line in failures:
            print(line)
        failed += bool(failures)

    if failed:
        print(f"FAIL ports: {failed} of {len(plusargs)} runs differ between {labels[0]} and {labels[1]}")
        return 1
    print(f"PASS ports: {len(plusargs)} runs, {total} edges, {len(ports[0])} output ports equal in {labels[0]} "
          f"and {labels[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
