#!/usr/bin/env python3
"""Grid analysis sources from the bump feeds that the cluster's grid step wrote."""

import sys
import tomllib

feeds, out_dir, supply = sys.argv[1], sys.argv[2], float(sys.argv[3])
sources = tomllib.load(open(feeds, "rb"))["power"]
for net, volts in (("VDD", supply), ("VSS", 0.0)):
    with open(f"{out_dir}/sources_{net}.csv", "w") as out:
        for _, x, y in sources["sources"][net]:
            out.write(f"{x:.3f}, {y:.3f}, 1.0, {volts}\n")
