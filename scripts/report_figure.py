#!/usr/bin/env python3
"""Print one figure of a sign-off report.json, or fail."""
import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: report_figure.py REPORT.json FIGURE")
path, name = sys.argv[1], sys.argv[2]
with open(path) as handle:
    report = json.load(handle)
figures = report.get("figures")
if not isinstance(figures, dict) or name not in figures:
    sys.exit(f"report_figure: {path} has no figure {name}")
value = figures[name]
if not isinstance(value, (int, float)):
    sys.exit(f"report_figure: figure {name} in {path} is not a number: {value!r}")
print(value)
