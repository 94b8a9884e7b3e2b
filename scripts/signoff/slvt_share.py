#!/usr/bin/env python3
"""SLVT share of the placed cells of the cluster with every tile copy."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")

# Fill and decap cells carry no logic and come in after routing, so they are
# left out of the count; taps and every logic cell stay in.
FILL = re.compile(r"^(FILLER|DECAP)")


def components(path):
    """Master name of every component of a DEF."""
    masters = []
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return masters


def count(masters):
    cells = [master for master in masters if "_ASAP7_75t_" in master and not FILL.match(master)]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return len(cells), slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-master", default="tile")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        cluster_masters = components(arguments.cluster_def)
        tile_masters = components(arguments.tile_def)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share: cannot read the layouts ({error})")
        return 1

    copies = cluster_masters.count(arguments.tile_master)
    cluster_cells, cluster_slvt = count(cluster_masters)
    tile_cells, tile_slvt = count(tile_masters)
    cells = cluster_cells + copies * tile_cells
    slvt = cluster_slvt + copies * tile_slvt
    if copies == 0 or cells == 0:
        print(f"FAIL slvt_share: {copies} tile copies and {cells} cells found")
        return 1

    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% SLVT, {slvt:,} of {cells:,} placed cells "
          f"(cluster {cluster_slvt:,} of {cluster_cells:,}, {copies} tiles of {tile_slvt:,} of {tile_cells:,}), "
          f"limit {arguments.limit_pct:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
