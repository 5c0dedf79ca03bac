#!/usr/bin/env python3
"""Print the synthesis sources of the design, one a line, in the order design.json gives."""
import json
import sys
from pathlib import Path

design = Path("design.json")
if not design.exists():
    sys.exit("design.json is missing")
files = [name for name in json.loads(design.read_text())["files"] if not name.startswith("rtl/models/")]
missing = [name for name in files if not Path(name).exists()]
if missing:
    sys.exit("missing sources: " + " ".join(missing))
print("\n".join(files))
