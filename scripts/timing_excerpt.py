#!/usr/bin/env python3
"""Cuts the worst path of a stage timing report down to a dozen lines for runs/excerpts."""

import argparse
import os
import re
import sys

KEPT_AT_EACH_END = 2


def worst_path(lines):
    paths = []
    start = None
    for i, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            start = i
        match = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match and start is not None:
            paths.append((float(match.group(1)), lines[start:i + 1]))
            start = None
    if not paths:
        raise StopIteration("no path with a slack line")
    return min(paths, key=lambda path: path[0])[1]


def excerpt(lines):
    summary = [line for line in lines[:4] if line.strip()]
    path = worst_path(lines)
    heading = [line for line in path if line.startswith(("Startpoint:", "Endpoint:"))]
    arrival = next(i for i, line in enumerate(path) if line.strip().endswith("data arrival time"))
    table = next(i for i, line in enumerate(path) if line.startswith("-----")) + 1
    stages = [line for line in path[table:arrival] if re.search(r" [v^] \S+ \(\S+\)\s*$", line)]
    if len(stages) > 2 * KEPT_AT_EACH_END:
        skipped = len(stages) - 2 * KEPT_AT_EACH_END
        stages = stages[:KEPT_AT_EACH_END] + [f"    ... {skipped} stages ..."] + stages[-KEPT_AT_EACH_END:]
    required = []
    for label in ("library setup time", "recovery time", "output external delay", "data required time", "slack ("):
        required += [line for line in path[arrival:] if label in line][:1]
    return summary + heading + stages + [path[arrival]] + required


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="a stage's *_timing.rpt from flow/common/reports.tcl")
    parser.add_argument("--run", required=True, help="the run's name in runs/runs.rst, such as hpm_port-K")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.report) as text:
            lines = text.read().splitlines()
        kept = excerpt(lines)
    except (OSError, StopIteration) as error:
        print(f"timing_excerpt: no worst path in {args.report} ({str(error) or 'report cut short'})")
        return 1
    with open(args.out, "w") as out:
        out.write(f"# Run {args.run}: worst path of its {os.path.basename(args.report)}, cut by scripts/timing_excerpt.py\n")
        out.write("\n".join(line.rstrip() for line in kept) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
