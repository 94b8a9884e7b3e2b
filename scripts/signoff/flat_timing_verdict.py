#!/usr/bin/env python3
"""One line of verdict from the flat timing sessions' summaries."""

import sys

CORNERS = {"slow": "SS", "fast": "FF"}

rows = []
for path in sys.argv[1:]:
    try:
        fields = open(path).read().split()
    except OSError:
        print(f"FAIL flat_timing: {path} is missing, so a session did not finish")
        sys.exit(1)
    mode, corner = fields[0], CORNERS.get(fields[1], fields[1])
    rows.append({"session": f"{mode} {corner}", "setup": float(fields[3]), "setup_total": float(fields[4]),
                 "hold": float(fields[6]), "hold_total": float(fields[7]),
                 "crossing_setup": float(fields[9]), "crossing_hold": float(fields[10]), "tiles": int(fields[11])})

setup = min(rows, key=lambda row: row["setup"])
hold = min(rows, key=lambda row: row["hold"])
crossing_setup = min(rows, key=lambda row: row["crossing_setup"])
crossing_hold = min(rows, key=lambda row: row["crossing_hold"])
passed = setup["setup"] >= 0 and hold["hold"] >= 0
print(f"{'PASS' if passed else 'FAIL'} flat_timing: setup WNS {setup['setup']:.1f} ps ({setup['session']}, "
      f"TNS {setup['setup_total']:.1f} ps), hold {hold['hold']:.1f} ps ({hold['session']}, "
      f"TNS {hold['hold_total']:.1f} ps), across the tile boundary setup {crossing_setup['crossing_setup']:.1f} ps "
      f"({crossing_setup['session']}) and hold {crossing_hold['crossing_hold']:.1f} ps ({crossing_hold['session']}), "
      f"{rows[0]['tiles']} tiles, {len(rows)} sessions")
sys.exit(0 if passed else 1)
