#!/usr/bin/env python3
"""Shift random bits through every scan chain of a netlist and hold each chain to its stitched length.

Usage: scan_shift_sim.py --simulator CMD --netlist V --chains CHAINS.txt --work DIR [MODEL.sv ...]

The chains file has one line a chain, 'chain N flops L ...', as the stitch writes it. The kit ships
cell models for RVT only, so the LVT and SLVT models are made from them under the work folder.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CELL_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
CHAIN_LINE = re.compile(r"^chain (\d+) flops (\d+)\b")
RESULT_LINE = re.compile(r"^chain (\d+) (?:length (\d+) inverted ([01])|broken)$")


def chain_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit(f"FAIL scan shift: unparsed line in {path}: {line}")
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(8)):
        sys.exit(f"FAIL scan shift: {path} lists chains {sorted(lengths)}, not 0 to 7")
    return lengths


def cell_models(work):
    """The kit's models, and copies renamed for the other thresholds without the shared primitives."""
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = []
    for name in CELL_MODELS:
        source = folder / name
        models.append(str(source))
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", source.read_text(), flags=re.S)
        for vt in ("L", "SL"):
            copy = work / name.replace("_RVT_", f"_{vt}VT_")
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}"))
            models.append(str(copy))
    return models


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("models", nargs="*")
    options = parser.parse_args()

    expected = chain_lengths(options.chains)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    cycles = max(expected.values()) + 200
    command = shlex.split(options.simulator) + cell_models(work) + options.models + \
        [options.netlist, "tb/scan_shift_tb.sv", "--top", "scan_shift_tb", f"+cycles={cycles}"]
    log = work / "scan_shift.log"
    with open(log, "w") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        sys.exit(f"FAIL scan shift: the simulator ended with {run.returncode}, see {log}")

    measured = {}
    for line in log.read_text().splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            measured[int(match.group(1))] = int(match.group(2)) if match.group(2) else None
    failed = 0
    for chain in range(8):
        if chain not in measured:
            print(f"FAIL chain {chain}: no result in {log}")
            failed += 1
        elif measured[chain] is None:
            print(f"FAIL chain {chain}: broken, its output never follows its input ({expected[chain]} flops stitched)")
            failed += 1
        elif measured[chain] != expected[chain]:
            print(f"FAIL chain {chain}: shifts through {measured[chain]} flops, {expected[chain]} stitched")
            failed += 1
        else:
            print(f"PASS chain {chain}: {measured[chain]} flops")
    print(f"scan shift: {8 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
