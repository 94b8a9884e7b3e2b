#!/usr/bin/env python3
"""Turn the first two-input AND gate of a netlist into an OR gate."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
match = re.search(r"^(\s*)AND2x(\d+)_ASAP7_75t_(L|SL)\s", text, re.MULTILINE)
if match is None:
    sys.exit(f"no AND2 gate in {path}")
start, end = match.span()
changed = f"{match.group(1)}OR2x{match.group(2)}_ASAP7_75t_{match.group(3)} "
open(path, "w").write(text[:start] + changed + text[end:])
print(f"changed: {text[start:end].strip()} -> {changed.strip()}")
