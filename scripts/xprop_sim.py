#!/usr/bin/env python3
"""Run the four-state reset test of the RTL and pass only if no control output was unknown after reset.

Usage: xprop_sim.py --simulator CMD --work DIR SOURCE...
"""
import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("sources", nargs="+")
    options = parser.parse_args()

    missing = [name for name in options.sources if not Path(name).is_file()]
    if missing:
        sys.exit(f"FAIL xprop: missing sources {' '.join(missing)}")
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    log = work / "xprop.log"
    command = shlex.split(options.simulator) + options.sources + ["tb/xprop_tb.sv", "--top", "xprop_tb"]
    with open(log, "w") as output:
        run = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    errors = [line for line in lines if "unknown" in line and "error" in line.lower()]
    print("\n".join(errors[:10]))
    summary = [line for line in lines if line.startswith("xprop: ")]
    print("\n".join(summary))
    if run.returncode != 0 or "xprop: 1 passed, 0 failed" not in summary:
        print(f"FAIL xprop: the simulator ended with {run.returncode}, see {log}")
        return 1
    print("PASS xprop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
