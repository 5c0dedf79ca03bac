#!/usr/bin/env python3
"""Hold the share of SLVT cells in a netlist to the specification's limit.

Usage: check_slvt.py NETLIST [LIMIT_PCT]
"""
import re
import sys
from collections import Counter

DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
MEMORY = re.compile(r"^(fakeregfile|fakeram7)_\w+$")


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # an escaped name ends at white space and may hold a semicolon
    text = re.sub(r"\\\S+", "ESCAPED", text)
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__.strip())
    netlist = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 28.0
    with open(netlist) as file:
        text = file.read()

    thresholds = Counter()
    memories = 0
    for words in statements(text):
        if words[0] in DECLARATIONS:
            continue
        cell = words[0]
        match = KIT_CELL.match(cell)
        if match:
            thresholds[match.group(1)] += 1
        elif MEMORY.match(cell):
            memories += 1
        else:
            sys.exit(f"FAIL {netlist}: unparsed statement beginning '{' '.join(words[:3])}'")

    cells = sum(thresholds.values())
    if cells == 0:
        sys.exit(f"FAIL {netlist}: no kit cells found")
    share = 100.0 * thresholds["SL"] / cells
    print(f"cells {cells} (memories {memories}): RVT {thresholds['R']}, LVT {thresholds['L']}, SLVT {thresholds['SL']}")
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} slvt_pct {share:.1f} (limit {limit:g})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
