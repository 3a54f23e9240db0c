#!/usr/bin/env python3
"""Prepares netlists for simulation: drops physical cells and collects the kit's models of the cells that they use.

Each netlist is written to the output folder under the name of its first module."""

import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^ (FILLER|FILLERxp5|TAPCELL|DECAP)\w* \S+ \(\);\n")
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*) +\S+ +\(", re.M)
MODULE = re.compile(r"^module ([A-Za-z_][A-Za-z0-9_]*)", re.M)
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


def kit_models(kit):
    """Cell models of the RVT set by name, and the table primitives of the sequential ones."""
    models = {}
    primitives = {}
    for group in KIT_GROUPS:
        paths = [name for name in os.listdir(kit) if name.startswith(f"asap7sc7p5t_{group}_RVT")]
        if len(paths) != 1:
            sys.exit(f"sim_cells: expected one {group} model file in {kit}, found {len(paths)}")
        with open(os.path.join(kit, paths[0])) as source:
            text = source.read()
        for match in re.finditer(r"^module (\w+) .*?^endmodule\n", text, re.M | re.S):
            models[match.group(1)] = match.group(0)
        # Every file repeats the same primitives, and the sequential one holds them twice.
        for match in re.finditer(r"^primitive (\w+) .*?^endprimitive\n", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return models, primitives


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--own", action="append", default=[], help="file of own models, such as the SRAMs")
    parser.add_argument("--cells", required=True, help="cell model file to write")
    parser.add_argument("--out", required=True, help="folder for the netlist copies")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    defined = set()
    for path in args.own:
        with open(path) as source:
            text = source.read()
        defined.update(MODULE.findall(text))

    used = set()
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlists:
        kept = []
        dropped = 0
        with open(path) as source:
            for line in source:
                if PHYSICAL.match(line):
                    dropped += 1
                    continue
                kept.append(line)
        text = "".join(kept)
        names = MODULE.findall(text)
        if not names:
            sys.exit(f"sim_cells: {path} holds no module")
        defined.update(names)
        used.update(INSTANCE.findall(text))
        target = os.path.join(args.out, f"{names[0]}.v")
        with open(target, "w") as out:
            out.write(text)
        print(f"sim_cells: {target}, {dropped} physical cells dropped")

    kit, primitives = kit_models(args.kit)
    models = []
    missing = []
    for cell in sorted(used - defined):
        rvt = re.sub(r"_ASAP7_75t_[A-Z]+$", "_ASAP7_75t_R", cell)
        if rvt not in kit:
            missing.append(cell)
            continue
        text = kit[rvt]
        if cell != rvt:
            text = text.replace(f"module {rvt} ", f"module {cell} ", 1)
        models.append(text)
    if missing:
        sys.exit(f"sim_cells: no model for {len(missing)} cells: {', '.join(missing[:10])}")

    with open(args.cells, "w") as out:
        out.write(f"// Written by scripts/sim_cells.py from the kit's RVT models in {args.kit}\n")
        out.write("`timescale 1ns/10ps\n")
        body = "".join(models)
        out.write("".join(text for name, text in primitives.items() if re.search(rf"^\s*{name} ", body, re.M)))
        out.write(body)
    print(f"sim_cells: {args.cells}, {len(models)} cell models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
