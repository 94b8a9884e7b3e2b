#!/usr/bin/env python3
"""Short excerpt of the sign-off command's output, for runs/signoff/.

Writes a title, then for each part (a heading and the output file of one
run of the command) every check's line with at most its first two indented
lines, each cut at 400 characters, and the figures and verdict lines. The
excerpt says in its header that this script wrote it.

    signoff_excerpt.py --title TEXT --part HEADING LOG [--part ...] --out FILE

A log without a verdict line fails: the run did not end.
"""

import argparse
import re
import sys

CHECK = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR) {2,}\S")
KEEP = re.compile(r"^(figures:|SIGNOFF )")
WIDTH = 400
FINDINGS = 2


def excerpt(path):
    lines = []
    findings = None
    verdict = False
    with open(path) as log:
        for raw in log:
            line = raw.rstrip("\n")
            if CHECK.match(line):
                lines.append(line[:WIDTH])
                findings = 0
            elif KEEP.match(line):
                lines.append(line[:WIDTH])
                verdict = verdict or line.startswith("SIGNOFF ")
                findings = None
            elif line.startswith(" ") and findings is not None and findings < FINDINGS:
                lines.append(line[:WIDTH])
                findings += 1
    if not verdict:
        raise ValueError(f"{path} has no verdict line")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--part", action="append", nargs=2, required=True, metavar=("HEADING", "LOG"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = [arguments.title,
            f"(written by scripts/signoff_excerpt.py: each check's line and at most its first {FINDINGS} "
            f"findings, cut at {WIDTH} characters)", ""]
    for number, (heading, path) in enumerate(arguments.part, 1):
        try:
            body = excerpt(path)
        except (OSError, ValueError) as error:
            print(f"signoff_excerpt: {error}", file=sys.stderr)
            return 1
        text += [f"{number}. {heading}"] + body + [""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(text).rstrip("\n") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
