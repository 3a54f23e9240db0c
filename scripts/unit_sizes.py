#!/usr/bin/env python3
"""Registers and cells by RTL unit: the register bits that the RTL declares against what synthesis kept."""

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

# Kit cells and macros that the RTL instantiates, as empty modules for elaboration
STUBS = """
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeram7_128x64(input clk, input ce_in, input we_in, input [6:0] addr_in,
  input [63:0] wd_in, input [63:0] w_mask_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram_256x64(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, input [63:0] w_mask_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeram7_256x32(input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [31:0] wd_in, input [31:0] w_mask_in, output [31:0] rd_out); endmodule
"""

FOLDED = {"hpm_clock_gate", "hpm_sram_128x64", "hpm_sram_256x64", "hpm_sram_256x32"}
REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def base_module(name):
    return name.split("$")[0].lstrip("\\")


# RTL registers

def rtl_registers(design, top, work):
    """Register bits declared by each instance of the elaborated RTL, by instance path."""
    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "stubs.sv")
    with open(stubs, "w") as target:
        target.write(STUBS)
    netlist = os.path.join(work, f"{top}_rtl.json")
    files = " ".join([stubs] + design["files"])
    script = (f"read_slang {files} --top {top} --keep-hierarchy --ignore-assertions; hierarchy -top {top}; proc; "
              f"memory_collect; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"elaboration of {top} failed: {(result.stderr or result.stdout).strip()[-400:]}")
    modules = json.load(open(netlist))["modules"]

    bits = {}
    children = {}
    for name, module in modules.items():
        own = 0
        for cell in module["cells"].values():
            kind = cell["type"]
            if kind in REGISTER_TYPES:
                own += int(cell["parameters"]["WIDTH"], 2)
            elif kind in ("$mem", "$mem_v2"):
                own += int(cell["parameters"]["WIDTH"], 2) * int(cell["parameters"]["SIZE"], 2)
        bits[name] = own
        children[name] = [(instance, cell["type"]) for instance, cell in module["cells"].items()
                          if cell["type"] in modules]

    roots = [name for name in modules if base_module(name) == top]
    if len(roots) != 1:
        raise RuntimeError(f"expected one elaborated {top}, found {len(roots)}")
    instances = {}

    def walk(path, module):
        instances[path] = (base_module(module), bits[module])
        for instance, child in children[module]:
            name = instance.lstrip("\\")
            walk(f"{path}.{name}" if path else name, child)

    walk("", roots[0])
    return instances


# Synthesized netlist

def output_pins(libraries):
    outputs = defaultdict(set)
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def module_outputs(path):
    """Output ports of every module in a netlist, for the partition read as a black box."""
    outputs = defaultdict(set)
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*module\s+\\?(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"\s*output\s+(?:\[[^]]+\]\s*)?(.*);", line)
            if module and match:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def read_netlist(path, top, outputs):
    text = open(path).read()
    body = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not body:
        raise RuntimeError(f"no module {top} in {path}")
    cells = []
    for match in INSTANCE.finditer(body.group(1)):
        master, name, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in outputs:
            raise RuntimeError(f"{path}: no pin directions for {master} ({name})")
        driven, loads = [], []
        for pin, nets in CONNECTION.findall(pins):
            found = [net for net in NET.findall(nets) if "'" not in net]
            if pin in outputs[master]:
                driven.extend(found)
            else:
                loads.extend((pin, net) for net in found)
        cells.append((name.lstrip("\\"), master, driven, loads))
    if re.search(r"^\s*assign\b", body.group(1), re.M):
        raise RuntimeError(f"{path}: assign statements are not followed by this count")
    return cells


def kind_of(master, black_boxes):
    if master in black_boxes:
        return "partition"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


def unit_of(name, paths):
    """The deepest RTL instance whose path starts the cell's name."""
    parts = name.split(".")
    for length in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:length])
        if prefix in paths:
            return prefix
    return ""


def attribute(cells, paths, black_boxes):
    """Cells and registers by RTL instance. A logic cell goes to the units of the registers, gates and
    macros that it feeds, split evenly where it feeds several, and to the units that drive it where it feeds
    only ports or partition pins."""
    driver = {}
    loads = defaultdict(list)
    for index, (_name, _master, driven, inputs) in enumerate(cells):
        for net in driven:
            driver[net] = index
        for _pin, net in inputs:
            loads[net].append(index)

    kinds = [kind_of(master, black_boxes) for _name, master, _d, _l in cells]
    owner = [unit_of(name, paths) if kind not in ("logic", "partition") else None
             for (name, _m, _d, _l), kind in zip(cells, kinds)]

    forward = {}

    def sinks(index):
        if index in forward:
            return forward[index]
        forward[index] = frozenset()
        found = set()
        stack = [index]
        seen = {index}
        while stack:
            current = stack.pop()
            for net in cells[current][2]:
                for load in loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if kinds[load] == "logic":
                        if load in forward and forward[load]:
                            found |= forward[load]
                        else:
                            stack.append(load)
                    elif kinds[load] != "partition":
                        found.add(owner[load])
        forward[index] = frozenset(found)
        return forward[index]

    def sources(index):
        found = set()
        stack = [index]
        seen = {index}
        while stack:
            current = stack.pop()
            for _pin, net in cells[current][3]:
                source = driver.get(net)
                if source is None or source in seen:
                    continue
                seen.add(source)
                if kinds[source] == "logic":
                    stack.append(source)
                elif kinds[source] != "partition":
                    found.add(owner[source])
        return found

    totals = defaultdict(lambda: defaultdict(float))
    for index, kind in enumerate(kinds):
        if kind == "partition":
            totals[cells[index][1]]["partitions"] += 1
            continue
        if kind != "logic":
            totals[owner[index]][kind + "s"] += 1
            totals[owner[index]]["cells"] += 1
            continue
        units = sinks(index) or frozenset(sources(index)) or frozenset({""})
        for unit in units:
            totals[unit]["logic"] += 1 / len(units)
            totals[unit]["cells"] += 1 / len(units)
        if len(units) > 1:
            totals["(shared)"]["logic"] += 1
    return totals


def register_neighbours(cells, black_boxes):
    """Logic cells that drive a register's D pin, and inverters that a register's output drives."""
    kinds = [kind_of(master, black_boxes) for _name, master, _d, _l in cells]
    driver = {}
    for index, (_name, _master, driven, _loads) in enumerate(cells):
        for net in driven:
            driver[net] = index
    register_outputs = {net for (_n, _m, driven, _l), kind in zip(cells, kinds) if kind == "register" for net in driven}
    at_data = {driver[net] for (_n, _m, _d, inputs), kind in zip(cells, kinds) if kind == "register"
               for pin, net in inputs if pin == "D" and net in driver and kinds[driver[net]] == "logic"}
    on_output = {index for index, (_n, master, _d, inputs) in enumerate(cells)
                 if master.startswith("INV") and any(net in register_outputs for _pin, net in inputs)}
    return len(at_data), len(on_output)


# Table

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--black-box", action="append", default=[], help="netlist of a level read as a black box")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    libraries = [path for path in glob.glob(os.path.join(args.kit, "lib", "NLDM", "*_SS_nldm_*.lib*"))
                 if "_SRAM_" not in path]
    libraries += [os.path.join(args.kit, "lib", "NLDM", f"{macro}.lib") for macro in design["macros"]
                  if macro.startswith("fakeram")]
    outputs = output_pins(libraries)
    black_boxes = set()
    for path in args.black_box:
        for module, pins in module_outputs(path).items():
            outputs[module] = pins
            black_boxes.add(module)

    instances = rtl_registers(design, top, args.work)

    # A black-box level is counted on its own, and clock gates, SRAM wrappers and kit cells go with the
    # unit around them.
    boxed = [path for path, (module, _bits) in instances.items() if module in black_boxes]
    kept_paths = {path: value for path, value in instances.items()
                  if value[0] not in FOLDED and not value[0].endswith("_ASAP7_75t_R") and not value[0].startswith("fakeram")
                  and not any(path == box or path.startswith(box + ".") for box in boxed)}
    paths = set(kept_paths)
    cells = read_netlist(args.netlist, top, outputs)
    totals = attribute(cells, paths, black_boxes)

    rows = defaultdict(lambda: defaultdict(float))
    for path, (module, bits) in kept_paths.items():
        row = rows[module]
        row["instances"] += 1
        row["rtl"] += bits
        for key in ("registers", "gates", "macros", "logic", "cells"):
            row[key] += totals[path][key]
    shared = int(totals["(shared)"]["logic"])
    at_data, on_output = register_neighbours(cells, black_boxes)
    notes = sys.stderr if args.rst else sys.stdout
    print(f"{top}: {len(cells)} cells in {args.netlist}, {shared} logic cells feed several units and are split evenly",
          file=notes)
    print(f"{top}: {at_data} logic cells drive a register's D pin, and {on_output} inverters a register's output",
          file=notes)
    header = ("module", "instances", "rtl", "registers", "gates", "macros", "logic", "cells")
    order = sorted(rows, key=lambda module: -rows[module]["cells"])
    sums = defaultdict(float)
    lines = []
    for module in order:
        row = rows[module]
        if not row["rtl"] and not row["cells"]:
            continue
        # More registers than the RTL declares means that names were matched to the wrong unit.
        if row["registers"] > row["rtl"]:
            raise RuntimeError(f"{module}: {row['registers']:.0f} registers in the netlist, {row['rtl']:.0f} bits in the RTL")
        for key in header[1:]:
            sums[key] += row[key]
        lines.append([module] + [row[key] for key in header[1:]])
    for box in sorted(black_boxes):
        count = totals[box]["partitions"]
        lines.append([box, count] + [None] * 5 + [count])
        sums["cells"] += count
        sums["instances"] += count
    lines.append(["total"] + [sums[key] for key in header[1:]])

    def ratio(line):
        return f"{line[7] / line[3]:.2f}" if line[3] else "-"

    if args.rst:
        titles = ("Unit", "Instances", "Register bits in the RTL", "Registers after synthesis", "Clock gates",
                  "Macros", "Other cells", "Cells", "Cells per register")
        print(f".. list-table:: {top} by RTL unit, written by scripts/unit_sizes.py\n   :header-rows: 1\n")
        for number, title in enumerate(titles):
            print(f"   {'*' if number == 0 else ' '} - {title}")
        for line in lines:
            name = line[0] if line[0] == "total" else f"``{line[0]}``"
            values = line[1:]
            print(f"   * - {'Total' if line[0] == 'total' else name}")
            for value in values:
                print("     -" if value is None else f"     - {value:,.0f}")
            print(f"     - {ratio(line)}")
    else:
        print("\t".join(header + ("cells_per_register",)))
        for line in lines:
            print("\t".join([line[0]] + ["-" if value is None else f"{value:.0f}" for value in line[1:]] + [ratio(line)]))
    if round(sums["cells"]) != len(cells):
        print(f"unit_sizes: {sums['cells']:.0f} cells counted against {len(cells)} in the netlist", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"unit_sizes: {error}", file=sys.stderr)
        sys.exit(1)
