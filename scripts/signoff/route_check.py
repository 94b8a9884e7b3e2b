#!/usr/bin/env python3
"""Routed slack and router violations of each level against signoff/pending.

A summary line names a mode (func or shift) and a corner (SS or slow, FF or
fast) and gives the setup or hold slack after the word, in ps unless the line
says ns. Setup counts at the slow corner and hold at the fast one. The
router's count follows the word drc, or stands before the word violations on
a line of the router's check; the largest count of the summary is judged:

    func  SS  setup    -93.5 ps  TNS   -2620.0 ps  hold     12.0 ps  TNS       0.0 ps
    func  fast  hold  WNS   -3.1 ps  TNS   -40.2 ps
    drc 0, the router's check of the filled tile

A miss passes only where signoff/pending has a row for that item whose
reason opens with a figure that the measured one does not fall below:
NAME:slack:KIND/MODE/CORNER (setup/func/SS, hold/shift/FF, as sign-off
names its slack items) with a slack in ps, and NAME:routing:router with a
count of violations. NAME is the level, or LEVEL_flow for a row that lists
what the flow's own extraction or router reads and sign-off does not.
"""

import argparse
import re
import sys

MODES = ("func", "shift")
SLOW = ("ss", "slow")
FAST = ("ff", "fast")
CORNER_NAMES = {"setup": "SS", "hold": "FF"}
FIGURE = re.compile(r"^(-?\d[\d,]*(?:\.\d+)?)\s*(ps|ns|violations?)\b")


def read_summary(path):
    slack = {}
    counts = []
    with open(path) as lines:
        for line in lines:
            words = re.findall(r"[a-z]+", line.lower())
            drc_match = re.search(r"\bdrc\b\D*(\d+)", line, re.IGNORECASE)
            check_match = re.search(r"router\b.*?(\d+) violations", line, re.IGNORECASE)
            if drc_match or check_match:
                counts.extend(int(match.group(1)) for match in (drc_match, check_match) if match)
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
    return slack, (max(counts) if counts else None)


def read_pending(path):
    rows = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split(None, 1)
            if fields and not line.startswith("#"):
                rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def row_figure(reason):
    """The figure that a row opens with: a slack in ps or a count."""
    match = FIGURE.match(reason)
    if not match:
        return None
    value = float(match.group(1).replace(",", ""))
    return value * 1000.0 if match.group(2) == "ns" else value


def judge(pending, level, check, item, measured, worse):
    """The key of the row that lists the miss, or the reason that none does."""
    keys = [key for key in (f"{level}_flow:{check}:{item}", f"{level}:{check}:{item}") if key in pending]
    if not keys:
        return None, f"{level} {item} at {measured:g} is not pending"
    for key in keys:
        figure = row_figure(pending[key])
        if figure is None:
            return None, f"row {key} opens with no figure"
        if not worse(measured, figure):
            return key, None
    return None, f"{level} {item} at {measured:g} is worse than row {keys[0]} lists"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=SUMMARY")
    parser.add_argument("--drc-report", action="append", default=[],
                        help="NAME=REPORT, the router's violations, for a summary without a count")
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

        misses = [("slack", f"{kind}/{mode}/{CORNER_NAMES[kind]}", value, lambda measured, figure: measured < figure)
                  for (mode, kind), value in sorted(slack.items()) if value < 0]
        if drc > 0:
            misses.append(("routing", "router", drc, lambda measured, figure: measured > figure))
        for check, item, measured, worse in misses:
            key, failure = judge(pending, level, check, item, measured, worse)
            if key:
                listed.append(key)
            else:
                failures.append(failure)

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
