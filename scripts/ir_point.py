#!/usr/bin/env python3
"""Where a static drop peaks, and what the supply rail carries there.

Reads the files of a sign-off run's ir folder (NET.voltage.csv, NET.current.csv
and NET.tcl, which holds each instance's power) and prints the worst terminal,
its instance's power, and, along the rail through that point, the current in
each rail segment and via that crosses a vertical cut at each given x.

Usage: ir_point.py IR_DIR NET [--cut X ...] [--ground]
A missing file, an empty table or an unparsed line stops it with an error.
"""
import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"ir_point: {message}")


def read_rows(path, columns):
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != columns:
            fail(f"{path}: expected a header of {columns} columns")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != columns:
                fail(f"{path} line {number}: {len(row)} fields, expected {columns}")
            rows.append(row)
    if not rows:
        fail(f"{path}: no rows")
    return header, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path)
    parser.add_argument("net")
    parser.add_argument("--cut", type=float, action="append", default=[],
                        help="x of a vertical cut across the rail, in um")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    args = parser.parse_args()

    _, terminals = read_rows(args.ir_dir / f"{args.net}.voltage.csv", 6)
    _, resistors = read_rows(args.ir_dir / f"{args.net}.current.csv", 7)
    script = (args.ir_dir / f"{args.net}.tcl").read_text()
    volts = re.search(r'set ::so::volts "([0-9.]+)"', script)
    watts_list = re.search(r"set ::so::watts \[list (.*?)\]\n", script, re.S)
    if not volts or not watts_list:
        fail(f"{args.ir_dir / (args.net + '.tcl')}: no supply voltage or power list")
    supply = float(volts.group(1))
    watts = dict(re.findall(r'"([^"]+)" "([0-9.eE+-]+)"', watts_list.group(1)))
    reference = 0.0 if args.ground else supply

    def drop(row):
        return abs(float(row[5]) - reference)

    # Fill and tap cells share their neighbours' rail nodes: among equal drops, a cell that draws power wins.
    worst = max(terminals, key=lambda row: (round(drop(row), 7), row[0].replace("\\", "") in watts))
    instance, _, layer, x, y, voltage = worst
    name = instance.replace("\\", "")
    power = watts.get(name)
    print(f"worst terminal: {instance} ({layer}, {x}, {y}), {1000 * drop(worst):.3f} mV, "
          f"{100 * drop(worst) / supply:.3f}% of {supply} V")
    print(f"instance power: {float(power) * 1e6:.2f} uW" if power else "instance power: not in the list")

    rail_y = float(y)
    for cut in args.cut:
        total = 0.0
        crossing = []
        for row in resistors:
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            if abs(y0 - rail_y) > 0.005 or abs(y1 - rail_y) > 0.005:
                continue
            if min(x0, x1) < cut < max(x0, x1):
                current = float(row[6])
                total += current
                crossing.append(f"{row[0]}-{row[3]} {current * 1e6:.2f}")
        if not crossing:
            fail(f"no resistor of the rail at y {rail_y} crosses x {cut}")
        print(f"cut at x {cut}: {total * 1e6:.2f} uA in {len(crossing)} resistors ({', '.join(crossing)})")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
