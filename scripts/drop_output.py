#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into a wire.

Usage: drop_output.py NETLIST PORT > COPY
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{path}: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{path}: no port {port}")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", r"\1wire\2 " + port + ";", text, flags=re.M)
if count != 1:
    sys.exit(f"{path}: the declaration of {port} was not found once")
sys.stdout.write(text)
