#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 3.0
MACRO_HALO = 1.08
PIN_STRIP = 2.16
MUX_CHANNEL = 14.04
RING_END_SHARE = 0.15
PLAIN_CHANNEL_MAX = 12.0
CHAIN_LIMIT = 1600
SPINE_PORTS = ("up_", "down_", "up_credit", "fifo_credit", "tag_credit")
ORIENT_BY_BANK = {"d0": "FN", "u0": "FN", "d1": "N", "u1": "N"}
PLAIN_FLOPS = {"hpm_port": None, "hpm_top": r"reset_(sync|seen)\."}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pin_direction = {}
        self.block = set()
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.block.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.pin_direction[(macro, pin)] = words[1]


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.units = 1000.0
        section = None
        with open(path) as text:
            statement = ""
            for line in text:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    self.die = [n / self.units for n in numbers[:4]]
                elif stripped.startswith("ROW "):
                    self._row(stripped)
                elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) ", stripped):
                    section = stripped.split()[0]
                elif stripped.startswith("END ") and stripped.split()[1] == section:
                    section = None
                elif section:
                    statement += " " + stripped
                    if stripped.endswith(";"):
                        getattr(self, "_" + section.lower())(statement.strip())
                        statement = ""

    def _row(self, text):
        words = text.split()
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units, y / self.units + 0.27))

    def _components(self, text):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise ValueError(f"unplaced or unread component: {text[:120]}")
        name, master, _, x, y, orient = match.groups()
        self.components[unescape(name)] = (master, float(x) / self.units, float(y) / self.units, orient)

    def _pins(self, text):
        name = unescape(text.split()[1])
        layers = re.findall(r"\+ LAYER (\S+)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        position = (float(placed.group(1)) / self.units, float(placed.group(2)) / self.units) if placed else None
        self.pins[name] = (layers, position)

    def _blockages(self, text):
        match = re.search(r"PLACEMENT (\+ SOFT )?.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            box = [float(n) / self.units for n in match.groups()[1:]]
            self.blockages.append((bool(match.group(1)), box))

    def _nets(self, text):
        name = unescape(text.split()[1])
        self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]

    def _specialnets(self, text):
        self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d|Pad) ", text))


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def area_of(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def box_of(design, lef, name):
    master, x, y, orient = design.components[name]
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def layer_index(layer):
    return LAYER_ORDER.index(layer)


def check_utilization(report, design, lef):
    if not design.rows:
        report.check("inputs", False, "the DEF holds no rows")
        return
    core = [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows)]
    used = sum(area_of(box_of(design, lef, name)) for name in design.components)
    share = 100.0 * used / area_of(core)
    report.check("utilization", abs(share - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{share:.1f}% of the core (cells, taps and macros), target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


def check_keepouts(report, design, lef, macros):
    for name in macros:
        box = box_of(design, lef, name)
        halo = [box[0] - MACRO_HALO + 0.01, box[1] - MACRO_HALO + 0.01, box[2] + MACRO_HALO - 0.01, box[3] + MACRO_HALO - 0.01]
        rows_inside = [row for row in design.rows if overlaps(row, halo)]
        report.check(f"halo {name}", not rows_inside, f"{len(rows_inside)} rows within {MACRO_HALO} um of the macro")
        orient = design.components[name][3]
        if orient == "FN":
            strip = [box[2], box[1], box[2] + MACRO_HALO + PIN_STRIP, box[3]]
        else:
            strip = [box[0] - MACRO_HALO - PIN_STRIP, box[1], box[0], box[3]]
        covered = any(soft and box_covers(blockage, strip) for soft, blockage in design.blockages)
        report.check(f"pin keep-out {name}", covered, f"soft blockage over the pin edge strip {fmt(strip)}")
    cells_in_halo = 0
    halos = [box_of(design, lef, name) for name in macros]
    halos = [[b[0] - MACRO_HALO + 0.01, b[1] - MACRO_HALO + 0.01, b[2] + MACRO_HALO - 0.01, b[3] + MACRO_HALO - 0.01] for b in halos]
    for name, (master, *_rest) in design.components.items():
        if master in lef.block:
            continue
        cell = box_of(design, lef, name)
        if any(overlaps(cell, halo) for halo in halos):
            cells_in_halo += 1
    report.check("halo cells", cells_in_halo == 0, f"{cells_in_halo} cells inside macro halos")


def box_covers(outer, inner):
    return outer[0] <= inner[0] + 0.01 and outer[1] <= inner[1] + 0.01 and outer[2] >= inner[2] - 0.01 and outer[3] >= inner[3] - 0.01


def fmt(box):
    return "(" + " ".join(f"{v:.2f}" for v in box) + ")"


def check_port_pins(report, design):
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    wrong = {"host on south edge": [], "spine on north edge": [], "ring_in at west end": [], "ring_out at east end": []}
    for name, (layers, position) in design.pins.items():
        if position is None:
            continue
        x, y = position
        if name.startswith("host_") and abs(y - y0) > 0.5:
            wrong["host on south edge"].append(name)
        if name.startswith(SPINE_PORTS) and abs(y - y1) > 0.5:
            wrong["spine on north edge"].append(name)
        if name.startswith("ring_in_") and (abs(y - y1) > 0.5 or x > x0 + RING_END_SHARE * width):
            wrong["ring_in at west end"].append(name)
        if name.startswith("ring_out_") and (abs(y - y1) > 0.5 or x < x1 - RING_END_SHARE * width):
            wrong["ring_out at east end"].append(name)
    for rule, names in wrong.items():
        report.check(f"pins {rule}", not names, f"{len(names)} off" + (f", first {names[0]}" if names else ""))
    clock = design.pins.get("core_clk", (None, None))[1]
    report.check("pin core_clk", clock is not None and abs(clock[1] - y1) <= 0.5 and abs(clock[0] - (x0 + x1) / 2) <= 2.0,
                 f"at {clock}, wanted the middle of the north edge")


def check_partition_macros(report, design, lef):
    banks = {}
    for name, (master, x, y, orient) in design.components.items():
        if master == "fakeram7_128x64":
            match = re.search(r"(?:^|[^a-z0-9])(?:[a-z]+_)?([du][01])(?:$|[^a-z0-9])", name)
            if not match:
                report.check(f"bank name {name}", False, "no d0, d1, u0 or u1 in the name")
                continue
            banks[match.group(1)] = name
    report.check("function-table banks", sorted(banks) == ["d0", "d1", "u0", "u1"], f"found {sorted(banks)}")
    for bank, name in banks.items():
        orient = design.components[name][3]
        report.check(f"orientation {name}", orient == ORIENT_BY_BANK[bank], f"{orient}, designed {ORIENT_BY_BANK[bank]}")
    if sorted(banks) == ["d0", "d1", "u0", "u1"]:
        boxes = {bank: box_of(design, lef, name) for bank, name in banks.items()}
        channel = [boxes["d1"][0] - boxes["d0"][2], boxes["u1"][0] - boxes["u0"][2]]
        report.check("bank-mux channel", all(abs(c - MUX_CHANNEL) < 0.5 for c in channel),
                     f"{channel[0]:.2f} and {channel[1]:.2f} um between the pin edges, designed {MUX_CHANNEL}")
        report.check("D banks above U banks", boxes["d0"][1] >= boxes["u0"][3] - 0.01 and boxes["d1"][1] >= boxes["u1"][3] - 0.01,
                     "D row north of U row")
    for name, (master, x, y, orient) in design.components.items():
        if master in ("fakeram_256x64", "fakeram7_256x32"):
            box = box_of(design, lef, name)
            facing = orient == "N" and box[0] > (design.die[0] + design.die[2]) / 2
            report.check(f"orientation {name}", facing, f"{orient} at x {box[0]:.2f}, designed N in the east half with pins facing west")


def clock_source(design, lef, net, depth=0):
    if depth > 32 or net not in design.nets:
        return None
    driver = None
    for inst, pin in design.nets[net]:
        if inst == "PIN":
            return pin
        component = design.components.get(inst)
        if component is None:
            return None
        master = component[0]
        if lef.pin_direction.get((master, pin)) == "OUTPUT":
            driver = (inst, master)
    if driver is None:
        return None
    inst, master = driver
    for pin in ("CLK", "A"):
        if (master, pin) in lef.pin_direction:
            upstream = net_of(design, inst, pin)
            return clock_source(design, lef, upstream, depth + 1)
    return None


def build_pin_index(design):
    index = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            index[(inst, pin)] = net
    return index


def net_of(design, inst, pin):
    return design.pin_index.get((inst, pin))


def through_buffers(design, net, depth=0):
    """The net and the nets behind the buffers and inverters that it drives."""
    reached = [net]
    if depth > 64:
        return reached
    for inst, pin in design.nets.get(net, []):
        if inst != "PIN" and pin == "A" and re.match(r"^(BUF|HB|INV)", design.components[inst][0]):
            output = net_of(design, inst, "Y")
            if output:
                reached += through_buffers(design, output, depth + 1)
    return reached


def chains_of(settings, level):
    """The flow's scan chains of a level, by clock: {clock {numbers}} in the settings."""
    text = settings.get("port_scan_chains" if level == "hpm_port" else "top_scan_chains", "")
    chains = {clock: [int(n) for n in numbers.split()] for clock, numbers in re.findall(r"(\w+) \{([\d ]+)\}", text)}
    if not chains:
        raise ValueError(f"no scan chains for {level} in the settings")
    return chains


def check_scan(report, design, lef, level, chains):
    design.pin_index = build_pin_index(design)
    flops = {name: master for name, (master, *_rest) in design.components.items() if re.match(r"^(DFF|SDF|DHL|DLL)", master)}
    scan = {name for name, master in flops.items() if master.startswith("SDF")}
    allowed = PLAIN_FLOPS[level]
    plain = [name for name in flops if name not in scan and not (allowed and re.search(allowed, name))]
    report.check("scan flops", len(scan) > 0 and not plain,
                 f"{len(scan)} scan flops, {len(plain)} plain flops outside the reset synchronizers" + (f", first {plain[0]}" if plain else ""))

    si_on_net = {}
    for name in scan:
        net = net_of(design, name, "SI")
        if net:
            si_on_net.setdefault(net, []).append(name)
    seen = set()
    for clock, numbers in chains.items():
        for number in numbers:
            net = net_of(design, "PIN", f"scan_in[{number}]")
            chain = []
            ended = False
            while net and len(chain) <= len(scan):
                reached = through_buffers(design, net)
                if ("PIN", f"scan_out[{number}]") in [pin for n in reached for pin in design.nets[n]]:
                    ended = True
                    break
                following = [flop for n in reached for flop in si_on_net.get(n, [])]
                if len(following) != 1:
                    break
                chain.append(following[0])
                net = net_of(design, following[0], "QN")
            domains = {clock_source(design, lef, net_of(design, flop, "CLK")) for flop in chain}
            last = chain[-1] if chain else ""
            report.check(f"chain {number}", ended and 0 < len(chain) <= CHAIN_LIMIT and domains == {clock} and "first_stage" not in last,
                         f"{len(chain)} flops (limit {CHAIN_LIMIT}), {'ends at' if ended else 'does not reach'} scan_out[{number}], "
                         f"clocks {sorted(d or '?' for d in domains)}, last {last or '-'}")
            seen.update(chain)
    report.check("every scan flop on a chain", seen == scan, f"{len(scan - seen)} scan flops on no chain")


def check_layers(report, design, level, settings, limits):
    routing = limits.get("routing", {})
    wanted = routing.get("top_layer")
    match = re.search(rf"{level} (M\d)", settings.get("signal_layers_max", ""))
    flow_layer = match.group(1) if match else None
    report.check("flow routing layers", flow_layer is not None and flow_layer == wanted,
                 f"flow routes signals to {flow_layer}, limit {wanted}")
    pin_layers = {layer for name, (layers, _) in design.pins.items() if name not in ("VDD", "VSS") for layer in layers}
    high = [layer for layer in pin_layers if layer_index(layer) > layer_index(wanted)]
    report.check("signal pin layers", not high, f"pins on {sorted(pin_layers)}")
    supply_top = routing.get("top_supply_layer")
    supply_layers = design.special_layers | {layer for name in ("VDD", "VSS") for layer in design.pins.get(name, ([], None))[0]}
    above = [layer for layer in supply_layers if layer_index(layer) > layer_index(supply_top)]
    report.check("supply layers", not above and supply_top in supply_layers,
                 f"grid on {sorted(supply_layers, key=layer_index)}, limit {supply_top}")
    if level == "hpm_top":
        report.check("top supply on M8 and M9", {"M8", "M9"} <= supply_layers, "top straps")


def check_top(report, design, lef):
    partitions = {name: box_of(design, lef, name) for name, (master, *_r) in design.components.items() if master == "hpm_port"}
    report.check("partitions", sorted(partitions) == [f"u_port{i}" for i in range(8)], f"found {sorted(partitions)}")
    if sorted(partitions) != [f"u_port{i}" for i in range(8)]:
        return
    for index in range(8):
        orient = design.components[f"u_port{index}"][3]
        wanted = "FN" if index < 4 else "FS"
        report.check(f"orientation u_port{index}", orient == wanted, f"{orient}, designed {wanted}")
    for row in (range(0, 4), range(4, 8)):
        boxes = [partitions[f"u_port{i}"] for i in row]
        aligned = all(abs(b[1] - boxes[0][1]) < 0.01 for b in boxes)
        gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(3)]
        report.check(f"row u_port{row[0]}..{row[-1]}", aligned and all(0 < g <= PLAIN_CHANNEL_MAX for g in gaps),
                     "west to east, plain channels " + ", ".join(f"{g:.2f}" for g in gaps) + f" um (limit {PLAIN_CHANNEL_MAX})")
    x0, y0, x1, y1 = design.die
    off = []
    for name, (layers, position) in design.pins.items():
        match = re.match(r"host(\d)_", name)
        if not match or position is None:
            continue
        index = int(match.group(1))
        box = partitions[f"u_port{index}"]
        edge = y0 if index < 4 else y1
        if abs(position[1] - edge) > 0.5 or not box[0] <= position[0] <= box[2]:
            off.append(name)
    report.check("host pins beside their partitions", not off, f"{len(off)} off" + (f", first {off[0]}" if off else ""))
    east = [name for name, (layers, position) in design.pins.items()
            if re.match(r"(qm_|ring_)", name) and position and abs(position[0] - x1) > 0.5]
    report.check("QM and ring pins on the east edge", not east, f"{len(east)} off" + (f", first {east[0]}" if east else ""))
    clock = design.pins.get("core_clk", (None, None))[1]
    between = clock is not None and abs(clock[1] - y0) <= 0.5 and partitions["u_port1"][2] <= clock[0] <= partitions["u_port2"][0]
    report.check("pin core_clk", between, f"at {clock}, wanted the south edge between u_port1 and u_port2")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hpm_port", "hpm_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="the build's platform folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's abstract")
    parser.add_argument("--settings", default="flow/common/settings.tcl")
    parser.add_argument("--limits", default=None)
    args = parser.parse_args()

    report = Report()
    try:
        lefs = sorted(glob.glob(os.path.join(args.kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(args.kit, "lef", f"{name}.lef") for name in ("fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32")]
        lef = Lef(lefs + args.lef)
        design = Def(args.def_file)
        settings = read_settings(args.settings)
        with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as limits_file:
            limits = tomllib.load(limits_file)
        chains = chains_of(settings, args.level)
        missing = sorted({master for master, *_r in design.components.values() if master not in lef.size})
        if missing:
            raise ValueError(f"no LEF size for {missing[:5]}")
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    macros = [name for name, (master, *_r) in design.components.items() if master in lef.block and master != "hpm_port"]
    if args.level == "hpm_port":
        check_utilization(report, design, lef)
        check_keepouts(report, design, lef, macros)
        check_port_pins(report, design)
        check_partition_macros(report, design, lef)
    else:
        check_top(report, design, lef)
    check_scan(report, design, lef, args.level, chains)
    check_layers(report, design, args.level, settings, limits)

    print(f"{report.failed} failed" if report.failed else "all floorplan and scan checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
