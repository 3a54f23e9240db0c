#!/usr/bin/env python3
"""Writes small routed DEFs of both levels, clean and with one planted fault per case, for the layout check."""

import argparse
import os

UNITS = 1000
ROW_HEIGHT = 270
SITE = 54
PARTITION_SIZE = (155952, 110160)
PLAIN_CHANNEL = 11880
ROW_PITCH = 226800

PORT_CASES = {
    "clean": None,
    "outline": "outline",
    "slvt": "SLVT share by count",
    "signal_m7": "signal layers",
    "supply_m8": "supply layers",
    "unparsed": "DEF read",
    "missing": "inputs",
}
TOP_CASES = {
    "clean": None,
    "channel": "channel u_port0 u_port1",
    "spine": "spine channel",
    "slvt_area": "SLVT share by area",
    "signal_m8": "signal layers",
    "no_m9": "top supply on M8 and M9",
}


def header(design, die):
    return [f"VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]


def rows(x, y, count, sites):
    return [f"ROW ROW_{n} asap7sc7p5t {x} {y + n * ROW_HEIGHT} {'N' if n % 2 else 'FS'} DO {sites} BY 1 STEP {SITE} 0 ;"
            for n in range(count)]


def place(cells, x0, y0, width):
    """cells: [(name, master, width in DEF units)], packed row by row from (x0, y0)."""
    placed = []
    x, y = x0, y0
    for name, master, size in cells:
        if x + size > x0 + width:
            x, y = x0, y + ROW_HEIGHT
        placed.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
        x += size
    return placed


def section(name, statements):
    return [f"{name} {len(statements)} ;"] + statements + [f"END {name}"]


def signal_net(name, layers, x, y):
    """A net that climbs through the given routing layers with one via between each pair."""
    parts = []
    for index, layer in enumerate(layers):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        horizontal = layer in ("M2", "M4", "M6", "M8")
        end = f"( {x + 2000} * )" if horizontal else f"( * {y + 2000} )"
        parts.append(f"      {keyword} {layer} ( {x} {y} ) {end}")
        if index + 1 < len(layers):
            below, above = layer[1:], layers[index + 1][1:]
            parts.append(f"      NEW {layer} ( {x} {y} ) VIA{below}{above}")
    return "\n".join([f"    - {name} ( PIN {name} ) + USE SIGNAL"] + parts) + " ;"


def supply_nets(layers, box):
    statements = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        parts = []
        for index, layer in enumerate(layers):
            keyword = "+ ROUTED" if index == 0 else "NEW"
            shape = "FOLLOWPIN" if layer == "M1" else "STRIPE"
            x = box[0] + 2000 + 1000 * index + (500 if net == "VSS" else 0)
            parts.append(f"      {keyword} {layer} 288 + SHAPE {shape} ( {x} {box[1]} ) ( {x} {box[3]} )")
        statements.append("\n".join([f"    - {net} ( * {net} ) + USE {use}"] + parts) + " ;")
    return statements


def port_def(case, lef_sizes):
    core_x, core_y, sites, row_count = 1080, 1080, 301 if case == "outline" else 300, 20
    die = (core_x * 2 + sites * SITE, core_y * 2 + row_count * ROW_HEIGHT)
    flop_count = 150
    cells = []
    for n in range(flop_count):
        flavour = "SL" if case == "slvt" and n < 70 else "R"
        cells.append((f"flop{n}", f"DFFHQNx1_ASAP7_75t_{flavour}"))
    for n in range(48):
        cells.append((f"buffer{n}", f"BUFx2_ASAP7_75t_{'SL' if n < 10 else 'R'}"))
    cells += [(f"filler{n}", "FILLER_ASAP7_75t_R") for n in range(20)]
    cells = [(name, master, round(lef_sizes[master] * UNITS)) for name, master in cells]

    nets = [signal_net("a_in", ["M2", "M3"], 3000, 3000), signal_net("b_in", ["M4", "M5", "M6"], 6000, 2000)]
    if case == "signal_m7":
        nets.append(signal_net("c_out", ["M6", "M7"], 9000, 2000))
    if case == "unparsed":
        nets.append("    - d_out ( PIN d_out ) + USE SIGNAL\n      + ROUTED M2 ( 4000 4000 ) ( 5000 * ) WIDEN ;")
    supply = ["M1", "M5", "M6"] + (["M8"] if case == "supply_m8" else [])
    lines = header("hpm_port", die) + rows(core_x, core_y, row_count, sites)
    lines += section("COMPONENTS", place(cells, core_x, core_y, sites * SITE))
    lines += section("SPECIALNETS", supply_nets(supply, (core_x, core_y, die[0] - core_x, die[1] - core_y)))
    lines += section("NETS", nets)
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def top_def(case, lef_sizes):
    margin = 1080
    east = 80000
    width = margin * 2 + 4 * PARTITION_SIZE[0] + 3 * PLAIN_CHANNEL + east
    height = 359100
    south_y = 10800
    north_y = south_y + ROW_PITCH + (1000 if case == "spine" else 0)
    components = []
    for index in range(8):
        column = index % 4
        x = margin + column * (PARTITION_SIZE[0] + PLAIN_CHANNEL) + (2000 if case == "channel" and index == 1 else 0)
        y = south_y if index < 4 else north_y
        orient = "FN" if index < 4 else "FS"
        components.append(f"    - u_port{index} hpm_port + FIXED ( {x} {y} ) {orient} ;")
    region_x = width - margin - east
    cells = [(f"buffer{n}", "BUFx2_ASAP7_75t_R") for n in range(100)]
    cells += [(f"driver{n}", "BUFx16f_ASAP7_75t_SL") for n in range(20 if case == "slvt_area" else 2)]
    cells = [(name, master, round(lef_sizes[master] * UNITS)) for name, master in cells]
    sites = east // SITE
    components += place(cells, region_x, south_y, sites * SITE)

    signal = ["M2", "M3", "M4", "M5", "M6", "M7"] + (["M8"] if case == "signal_m8" else [])
    nets = [signal_net("qm_in_valid", signal, region_x + 1000, 20000)]
    supply = ["M1", "M5", "M6", "M7"] + ([] if case == "no_m9" else ["M8", "M9"])
    lines = header("hpm_top", (width, height)) + rows(region_x, south_y, 40, sites)
    lines += section("COMPONENTS", components)
    lines += section("SPECIALNETS", supply_nets(supply, (margin, margin, width - margin, height - margin)))
    lines += section("NETS", nets)
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def read_sizes(kit):
    sizes = {}
    for flavour in ("R", "L", "SL"):
        macro = None
        with open(os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1])
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = read_sizes(args.kit)

    for level, cases, writer in (("port", PORT_CASES, port_def), ("top", TOP_CASES, top_def)):
        for case, expected in cases.items():
            folder = os.path.join(args.out, level, case)
            os.makedirs(folder, exist_ok=True)
            target = os.path.join(folder, "design.def")
            if case == "missing":
                if os.path.exists(target):
                    os.remove(target)
            else:
                with open(target, "w") as text:
                    text.write(writer(case, sizes))
            with open(os.path.join(folder, "expected"), "w") as text:
                text.write((expected or "") + "\n")

    with open(os.path.join(args.out, "hpm_port.lef"), "w") as lef:
        lef.write(f"VERSION 5.8 ;\nMACRO hpm_port\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                  f"  SIZE {PARTITION_SIZE[0] / UNITS} BY {PARTITION_SIZE[1] / UNITS} ;\nEND hpm_port\nEND LIBRARY\n")


if __name__ == "__main__":
    main()
