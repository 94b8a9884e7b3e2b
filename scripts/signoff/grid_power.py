#!/usr/bin/env python3
"""Peak power per tile and of the cluster's own logic, and the source of each activity, from the grid analyses."""

import argparse
import glob
import os
import re
import sys

LOGIC_GROUPS = ("Sequential", "Combinational", "Clock")


def groups(report):
    totals = {}
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in LOGIC_GROUPS + ("Macro", "Total"):
                totals[fields[0]] = float(fields[4])
    return totals


def coverage(log):
    """How the part's activity was given: gate-level pins from the run, or RTL registers propagated."""
    with open(log) as lines:
        text = lines.read()
    pins = re.search(r"ACTIVITY pins: (\d+) of (\d+) annotated", text)
    if pins:
        return f"gate level, {int(pins.group(1)):,} of {int(pins.group(2)):,} pins from the run"
    registers = re.search(r"ACTIVITY registers: (\d+) of (\d+) flops", text)
    counts = dict(re.findall(r"^(user|saif|vcd|unannotated)\s+(\d+)$", text, re.MULTILINE))
    return (f"RTL, {int(registers.group(1)):,} of {int(registers.group(2)):,} flops and "
            f"{int(counts.get('saif', 0)):,} ports from the run, {int(counts.get('unannotated', 0)):,} pins propagated")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-dir", required=True)
    parser.add_argument("--cluster-dir", required=True)
    parser.add_argument("--macro-pattern", default=r"u_sram$",
                        help="instances of the cluster's given power that the note counts as SRAMs")
    parser.add_argument("--placements", type=int, default=8,
                        help="tile placements that one analysis in the tile folder stands for")
    parser.add_argument("--scale", type=float, required=True)
    arguments = parser.parse_args()

    try:
        rows = []
        for folder in sorted(glob.glob(f"{arguments.tile_dir}/u_tile_*"), key=lambda name: int(name.rsplit("_", 1)[1])):
            power = groups(f"{folder}/power.rpt")["Total"]
            rows.append((os.path.basename(folder), power, coverage(f"{folder}/grid.log")))
        if not rows:
            power = groups(f"{arguments.tile_dir}/power.rpt")["Total"]
            activity = coverage(f"{arguments.tile_dir}/grid.log")
            rows = [(f"u_tile_{index}", power, activity) for index in range(arguments.placements)]
        cluster = groups(f"{arguments.cluster_dir}/power.rpt")
        logic = sum(cluster[group] for group in LOGIC_GROUPS)
        rows.append(("cluster logic", logic, coverage(f"{arguments.cluster_dir}/grid.log")))
        with open(f"{arguments.cluster_dir}/given_power.txt") as given:
            macros = [float(line.split()[1]) for line in given if re.search(arguments.macro_pattern, line.split()[0])]
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"FAIL grid_power: cannot read the power reports ({error})")
        return 1

    print(f"{'part':<14} {'mW':>7}  activity")
    for name, power, activity in rows:
        print(f"{name:<14} {1000 * power:7.1f}  {activity}")
    srams = sum(macros)
    total = sum(row[1] for row in rows) + srams
    print(f"{'SRAMs':<14} {1000 * srams:7.1f} ({len(macros)} given)")
    print(f"{'total':<14} {1000 * total:7.1f}, {1000 * arguments.scale * total:.1f} mW at {arguments.scale:g} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
