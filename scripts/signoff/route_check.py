#!/usr/bin/env python3
"""Routed slack and router DRC count of each level against signoff/pending.

A summary line names a mode (func or shift) and a corner (SS or slow, FF or
fast) and gives the setup or hold slack after the word, in ps unless the line
says ns. Setup counts at the slow corner and hold at the fast one. One line
gives the router's DRC count after the word drc:

    func  SS  setup    -93.5 ps  TNS   -2620.0 ps  hold     12.0 ps  TNS       0.0 ps
    func  fast  hold  WNS   -3.1 ps  TNS   -40.2 ps
    drc 0

A miss passes only where signoff/pending has a row for it: LEVEL:slack or
LEVEL:routing, the sign-off command's own, or LEVEL_flow_slack or
LEVEL_flow_routing, the project's rows for a miss of the flow's figures
that sign-off does not share.
"""

import argparse
import re
import sys

MODES = ("func", "shift")
SLOW = ("ss", "slow")
FAST = ("ff", "fast")


def read_summary(path):
    slack = {}
    drc = None
    with open(path) as lines:
        for line in lines:
            words = re.findall(r"[a-z]+", line.lower())
            drc_match = re.search(r"\bdrc\b\D*(\d+)", line, re.IGNORECASE)
            if drc_match:
                drc = int(drc_match.group(1))
                continue
            mode = next((word for word in MODES if word in words), None)
            if mode is None:
                continue
            scale = 1000.0 if "ns" in words else 1.0
            for kind, corners in (("setup", SLOW), ("hold", FAST)):
                if any(word in words for word in SLOW + FAST) and not any(word in words for word in corners):
                    continue
                match = re.search(kind + r"\D*?(-?\d+(?:\.\d+)?)", line, re.IGNORECASE)
                if match:
                    value = float(match.group(1)) * scale
                    slack[(mode, kind)] = min(value, slack.get((mode, kind), value))
    return slack, drc


def pending_key(pending, level, item):
    """The pending row that lists a miss of the flow's own figures: the
    sign-off command's row (LEVEL:slack, LEVEL:routing), or the project's
    own row for the flow alone (LEVEL_flow_slack, LEVEL_flow_routing), where
    sign-off passes what the flow's extraction or router reads as a miss."""
    for key in (f"{level}:{item}", f"{level}_flow_{item}"):
        if key in pending:
            return key
    return None


def read_pending(path):
    keys = set()
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=SUMMARY")
    parser.add_argument("--drc-report", action="append", default=[],
                        help="NAME=REPORT, the router's violations, for a summary without a drc line")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    reports = dict(argument.split("=", 1) for argument in arguments.drc_report)
    failures = []
    figures = []
    listed = []
    for level_argument in arguments.level:
        level, path = level_argument.split("=", 1)
        try:
            slack, drc = read_summary(path)
        except OSError:
            failures.append(f"{level} has no summary {path}")
            continue
        if drc is None and level in reports:
            try:
                with open(reports[level]) as lines:
                    drc = sum(1 for line in lines if line.startswith("violation type:"))
            except OSError:
                pass
        missing = [f"{mode} {kind}" for mode in MODES for kind in ("setup", "hold") if (mode, kind) not in slack]
        if drc is None:
            missing.append("drc")
        if missing:
            failures.append(f"{level} summary lacks " + ", ".join(missing))
            continue
        worst_setup = min(slack[(mode, "setup")] for mode in MODES)
        worst_hold = min(slack[(mode, "hold")] for mode in MODES)
        figures.append(f"{level} setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps, {drc} DRC")
        if worst_setup < 0 or worst_hold < 0:
            key = pending_key(pending, level, "slack")
            if key:
                listed.append(key)
            else:
                failures.append(f"{level} slack negative and not pending")
        if drc > 0:
            key = pending_key(pending, level, "routing")
            if key:
                listed.append(key)
            else:
                failures.append(f"{level} has DRC violations and no pending row")

    detail = "; ".join(figures)
    if listed:
        detail += " (pending: " + ", ".join(listed) + ")"
    if failures:
        print("FAIL route_check: " + "; ".join(failures) + (f" [{detail}]" if figures else ""))
        return 1
    print("PASS route_check: " + detail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
