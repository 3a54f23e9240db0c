#!/usr/bin/env python3
"""Holds a routed level to its outline, channels, SLVT share and routing layers."""

import argparse
import glob
import os
import re
import sys

OUTLINE_TOLERANCE = 0.005
PLAIN_CHANNEL = 11.88
SPINE_CHANNEL = 116.64
CHANNEL_TOLERANCE = 0.05
SLVT_LIMIT = 28.0
SIGNAL_TOP = {"hpm_port": "M6", "hpm_top": "M7"}
SUPPLY_TOP = {"hpm_port": "M6", "hpm_top": "M9"}
TOP_ONLY_SUPPLY = ("M8", "M9")
PARTITION = "hpm_port"
ROWS = {"south": [f"u_port{n}" for n in range(4)], "north": [f"u_port{n}" for n in range(4, 8)]}

FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Words that may stand between points and vias in a routing statement
ROUTING_WORDS = {"+", "(", ")", "*", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "MASK", "STYLE", "RECT",
                 "VIRTUAL", "DO", "BY", "STEP", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "RING", "PADRING",
                 "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE",
                 "FILLWIREOPC", "DRCFILL", "N", "S", "E", "W", "FN", "FS", "FE", "FW", "SOURCE", "NETLIST", "DIST",
                 "USER", "TIMING", "TEST", "TAPER"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
TOP_LEVEL = re.compile(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW|TRACKS|GCELLGRID|TECHNOLOGY)\b")
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS"}
READ_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"}


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.layers = []
        self.via_layers = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        macro = via = layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "VIA" and macro is None:
                    via = words[1]
                    self.via_layers[via] = set()
                elif words[0] == "LAYER" and len(words) == 2 and macro is None and via is None:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    self.layers.append(layer)
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via, layer):
                    macro = via = layer = None
                elif via and words[0] == "LAYER":
                    self.via_layers[via].add(words[1])
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))


class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.units = 1000.0
        self.rows = []
        self.components = {}
        self.via_layers = dict(lef.via_layers)
        self.layers_by_use = {"signal": set(), "supply": set()}
        self.signal_nets_by_layer = {}
        self.unparsed = []
        section = None
        statement = ""
        with open(path) as text:
            for number, line in enumerate(text, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                words = stripped.split()
                if section:
                    if words[0] == "END" and len(words) == 2 and words[1] == section:
                        section = None
                    elif section in READ_SECTIONS:
                        statement += " " + stripped
                        if stripped.endswith(";"):
                            getattr(self, "_" + section.lower())(statement.strip(), number)
                            statement = ""
                elif words[0] in READ_SECTIONS | SKIPPED_SECTIONS:
                    section = words[0]
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(n) / self.units for n in re.findall(r"-?\d+", stripped)]
                    self.die = values[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    self.rows.append([x / self.units, y / self.units, (x + count * step) / self.units, y / self.units])
                elif stripped == "END DESIGN" or TOP_LEVEL.match(stripped):
                    continue
                else:
                    self.unparsed.append(f"line {number}: {stripped[:100]}")

    def _vias(self, text, number):
        name = text.split()[1]
        layers = set(re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", text)[0]) if "+ LAYERS" in text else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
        if not layers:
            self.unparsed.append(f"line {number}: via {name} without layers")
        self.via_layers[name] = layers

    def _components(self, text, number):
        match = re.match(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)"
                         r"(?: \+ (?:REGION|SOURCE|WEIGHT|HALO|ROUTEHALO|PROPERTY|MASKSHIFT) [^;]*)? ;$", text)
        if not match:
            self.unparsed.append(f"line {number}: {text[:100]}")
            return
        name, master, _status, x, y, orient = match.groups()
        self.components[name.replace("\\", "")] = (master, float(x) / self.units, float(y) / self.units, orient)

    def _pins(self, text, number):
        if not text.startswith("- "):
            self.unparsed.append(f"line {number}: {text[:100]}")

    def _nets(self, text, number):
        self._routing(text, number, special=False)

    def _specialnets(self, text, number):
        self._routing(text, number, special=True)

    def _routing(self, text, number, special):
        name = text.split()[1]
        use = re.search(r"\+ USE (\w+)", text)
        kind = "supply" if use and use.group(1) in ("POWER", "GROUND") else "signal"
        start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", text)
        if not start:
            return
        used = set()
        words = text[start.start():].rstrip(";").split()
        expect_layer = False
        for word in words:
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                expect_layer = True
            elif expect_layer:
                if word not in self.lef.layers:
                    self.unparsed.append(f"line {number}: net {name}: unknown layer {word}")
                used.add(word)
                expect_layer = False
            elif word in self.via_layers:
                used |= {layer for layer in self.via_layers[word] if layer in self.lef.layers}
            elif word in ROUTING_WORDS or NUMBER.match(word):
                continue
            else:
                self.unparsed.append(f"line {number}: net {name}: unread word {word}")
                return
        self.layers_by_use[kind] |= used
        if kind == "signal":
            for layer in used:
                self.signal_nets_by_layer.setdefault(layer, []).append(name)


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def box_of(design, lef, name):
    master, x, y, orient = design.components[name]
    width, height = lef.size[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def check_outline(report, design, lef, core_size):
    row_height = 0.27
    core = [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows) + row_height]
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("outline", abs(width - core_size[0]) <= OUTLINE_TOLERANCE and abs(height - core_size[1]) <= OUTLINE_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um, frozen {core_size[0]:.3f} x {core_size[1]:.3f}")

    # The 54% is a starting figure, held at the floorplan by check_floorplan.py; the routed share is reported.
    used = sum(lef.size[master][0] * lef.size[master][1] for master, *_rest in design.components.values() if not FILL.match(master))
    share = 100.0 * used / (width * height)
    print(f"FIGURE utilization: {share:.1f}% ({used:.0f} um2 of cells, taps and macros in a core of {width * height:.0f} um2)")
    return share


def check_channels(report, design, lef):
    found = sorted(name for name, (master, *_rest) in design.components.items() if master == PARTITION)
    wanted = sorted(ROWS["south"] + ROWS["north"])
    report.check("partitions", found == wanted, f"{len(found)} copies of {PARTITION}")
    if found != wanted:
        return {}
    boxes = {name: box_of(design, lef, name) for name in wanted}
    figures = {}
    for row, names in ROWS.items():
        for west, east in zip(names, names[1:]):
            gap = boxes[east][0] - boxes[west][2]
            aligned = abs(boxes[east][1] - boxes[west][1]) < 0.01
            figures[f"{west}-{east}"] = gap
            report.check(f"channel {west} {east}", aligned and abs(gap - PLAIN_CHANNEL) <= CHANNEL_TOLERANCE,
                         f"{gap:.3f} um, planned {PLAIN_CHANNEL} +- {CHANNEL_TOLERANCE}" + ("" if aligned else ", rows not aligned"))
    spine = min(boxes[name][1] for name in ROWS["north"]) - max(boxes[name][3] for name in ROWS["south"])
    figures["spine"] = spine
    report.check("spine channel", abs(spine - SPINE_CHANNEL) <= CHANNEL_TOLERANCE,
                 f"{spine:.3f} um, planned {SPINE_CHANNEL} +- {CHANNEL_TOLERANCE}")
    return figures


def check_threshold_share(report, design, lef):
    count = {}
    area = {}
    for master, *_rest in design.components.values():
        match = THRESHOLD.search(master)
        if not match or FILL.match(master) or master.startswith("TAPCELL"):
            continue
        flavour = match.group(1)
        count[flavour] = count.get(flavour, 0) + 1
        area[flavour] = area.get(flavour, 0.0) + lef.size[master][0] * lef.size[master][1]
    cells = sum(count.values())
    total = sum(area.values())
    by_count = 100.0 * count.get("SL", 0) / cells if cells else 100.0
    by_area = 100.0 * area.get("SL", 0.0) / total if total else 100.0
    report.check("SLVT share by count", cells > 0 and by_count <= SLVT_LIMIT,
                 f"{count.get('SL', 0)} of {cells} standard cells, {by_count:.1f}%, limit {SLVT_LIMIT:.0f}%")
    report.check("SLVT share by area", cells > 0 and by_area <= SLVT_LIMIT,
                 f"{area.get('SL', 0.0):.1f} of {total:.1f} um2, {by_area:.1f}%, limit {SLVT_LIMIT:.0f}%")
    return by_count, by_area


def check_layers(report, design, lef, level):
    order = lef.layers
    signal_top = order.index(SIGNAL_TOP[level])
    supply_top = order.index(SUPPLY_TOP[level])
    signal = sorted(design.layers_by_use["signal"], key=order.index)
    supply = sorted(design.layers_by_use["supply"], key=order.index)
    high = [layer for layer in signal if order.index(layer) > signal_top]
    first = design.signal_nets_by_layer[high[0]][0] if high else ""
    report.check("signal layers", bool(signal) and not high,
                 f"signals on {' '.join(signal) or 'nothing'}, limit {SIGNAL_TOP[level]}"
                 + (f", {len(design.signal_nets_by_layer[high[0]])} nets on {high[0]}, first {first}" if high else ""))
    above = [layer for layer in supply if order.index(layer) > supply_top]
    report.check("supply layers", bool(supply) and not above,
                 f"supply on {' '.join(supply) or 'nothing'}, limit {SUPPLY_TOP[level]}")
    if level == "hpm_top":
        report.check("top supply on M8 and M9", set(TOP_ONLY_SUPPLY) <= set(supply), f"supply on {' '.join(supply)}")
    return signal, supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["hpm_port", "hpm_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True, help="the platform folder with lef/")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the partition's abstract")
    parser.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen core outline of the partition in um")
    args = parser.parse_args()

    report = Report()
    try:
        paths = [os.path.join(args.kit, "lef", "asap7_tech_1x_201209.lef")]
        paths += sorted(glob.glob(os.path.join(args.kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        paths += [os.path.join(args.kit, "lef", f"{name}.lef") for name in ("fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32")]
        paths += args.lef
        lef = Lef(paths)
        if not lef.layers:
            raise ValueError("no routing layers in the technology LEF")
        design = Def(args.def_file, lef)
        missing = sorted({master for master, *_rest in design.components.values() if master not in lef.size})
        if missing:
            raise ValueError(f"no LEF size for {len(missing)} masters, first {missing[0]}")
        if not design.rows or not design.components:
            raise ValueError(f"no rows or no components in {args.def_file}")
    except (OSError, ValueError, IndexError) as error:
        report.check("inputs", False, str(error))
        print("layout check: 1 failed")
        return 1
    report.check("DEF read", not design.unparsed,
                 f"{len(design.components)} components, {len(design.unparsed)} unparsed statements"
                 + (f", first {design.unparsed[0]}" if design.unparsed else ""))

    if args.level == "hpm_port" and not args.core_size:
        report.check("inputs", False, "no --core-size for the partition")
    elif args.level == "hpm_port":
        check_outline(report, design, lef, args.core_size)
    else:
        check_channels(report, design, lef)
    check_threshold_share(report, design, lef)
    check_layers(report, design, lef, args.level)

    print(f"layout check {args.level}: {len(report.failed)} failed" if report.failed else f"layout check {args.level}: all checks passed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
