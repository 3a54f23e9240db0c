#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, in KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METALS = {f"M{number}": 10 * number for number in range(1, 10)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in reading order")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    # FOREIGN cells take the layout of the same name from the cell GDS; a
    # cell without one keeps its LEF pins and is checked below.
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                continue
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout, first {sorted(empty)[0]}", file=sys.stderr)
        return 1

    # Block pins
    # The DEF's pins land on the pin datatype alone. Copied onto the drawn
    # metal, they join the wires that the level above brings to them.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = layout.layer(number, DRAWN_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    if copied == 0:
        print("merge_gds: the DEF gave no pin shapes", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {args.out}, top cell {top.name}, {len(list(top.called_cells()))} cells, "
          f"{copied} pin shapes copied to the drawn metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
