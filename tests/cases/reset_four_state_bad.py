#!/usr/bin/env python3
"""Plant a fault in a cluster netlist: the flop behind load_ready takes its
own output as data, so that no reset reaches it."""

import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, "scripts/signoff")
import scan_chains  # noqa: E402

netlist, out = sys.argv[1:3]
modules = {}
scan_chains.parse(netlist, modules)
cluster = modules["cluster"]

drivers = {}
for name, (cell, pins) in cluster.instances.items():
    for pin in ("Y", "QN", "Q"):
        for net in pins.get(pin, []):
            drivers[net] = name

net = "load_ready"
while True:
    name = drivers.get(net)
    if name is None:
        sys.exit(f"no driver of {net}")
    cell, pins = cluster.instances[name]
    if re.match(r"^(BUF|HB|INV)", cell):
        net = pins["A"][0]
        continue
    if re.match(r"^(S?DF)", cell):
        break
    sys.exit(f"load_ready comes from {cell} {name}, not a flop")

text = open(netlist).read()
start = re.search(re.escape(name) + r"\s+\(", text)
end = text.index(";", start.end())
body = re.sub(r"\.D\([^)]*\)", lambda match: f".D({pins['QN'][0]} )", text[start.end():end], count=1)
open(out, "w").write(text[:start.end()] + body + text[end:])
print(f"{cell} {name} now takes its own output")
