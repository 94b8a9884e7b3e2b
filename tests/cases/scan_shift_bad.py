#!/usr/bin/env python3
"""Plant two scan faults in a tile netlist: chain 0 cut at its first flop's
scan input, and the scan enable of chain 1's last flop tied low."""

import json
import re
import sys

netlist, chains_json, out = sys.argv[1:4]
text = open(netlist).read()
chains = json.load(open(chains_json))["chains"]


def rewire(text, instance, pin, value):
    start = re.search(re.escape(instance) + r"\s*\(", text)
    if start is None:
        sys.exit(f"instance {instance} not found")
    end = text.index(";", start.end())
    body = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({value})", text[start.end():end], count=1)
    return text[:start.end()] + body + text[end:]


text = rewire(text, chains[0]["first"] + " ", "SI", "")
text = rewire(text, chains[1]["last"] + " ", "SE", "1'b0")
open(out, "w").write(text)
