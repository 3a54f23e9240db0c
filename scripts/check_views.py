#!/usr/bin/env python3
"""Reads back the hand-off views of one level, each with a tool other than the one that wrote it."""

import argparse
import array
import collections
import glob
import gzip
import hashlib
import math
import os
import re
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan")
SRAMS = ("fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32")
BLOCKS = {
    "hpm_port": {"fakeram7_128x64": 4, "fakeram_256x64": 1, "fakeram7_256x32": 2},
    "hpm_top": {"hpm_port": 8},
}
PARTITION = "hpm_port"
PARTITION_INSTANCES = [f"u_port{n}" for n in range(8)]
SIGNAL_TOP = {"hpm_port": "M6", "hpm_top": "M7"}
SUPPLY_TOP = {"hpm_port": "M6", "hpm_top": "M9"}
METALS = [f"M{n}" for n in range(1, 10)]
PLAIN_FLOPS = {"hpm_port": None, "hpm_top": re.compile(r"reset_(sync|seen)\.")}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")
RING_END_SHARE = 0.15
EDGE_TOLERANCE = 0.01
OBSTRUCTION_SHARE = 0.95

# Commands that a self-contained SDC may hold
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_load", "set_driving_cell",
    "set_input_transition", "set_input_delay", "set_output_delay", "set_case_analysis", "set_timing_derate",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "group_path", "set_sense",
}

# Lines that sta may print on a good run
EXPECTED_LOG = [
    re.compile(r"^Warning 198: \S+ line \d+, module (\S+) not found\. Creating black box for \S+\.$"),
]


class Verdict:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


class ViewError(Exception):
    pass


def first(items):
    items = sorted(items)
    return f", first {items[0]}" if items else ""


# GDS
# A small stream reader of our own, since the GDS is written by KLayout.

GDS_RECORDS = {"BGNSTR": 0x05, "STRNAME": 0x06, "ENDSTR": 0x07, "BOUNDARY": 0x08, "PATH": 0x09, "SREF": 0x0A,
               "AREF": 0x0B, "TEXT": 0x0C, "LAYER": 0x0D, "DATATYPE": 0x0E, "XY": 0x10, "ENDEL": 0x11, "SNAME": 0x12,
               "COLROW": 0x13, "NODE": 0x15, "TEXTTYPE": 0x16, "STRANS": 0x1A, "ANGLE": 0x1C, "BOX": 0x2D,
               "BOXTYPE": 0x2E, "UNITS": 0x03, "ENDLIB": 0x04}


def gds_real(raw):
    value = int.from_bytes(raw, "big")
    sign = -1 if value >> 63 else 1
    exponent = ((value >> 56) & 0x7F) - 64
    mantissa = value & ((1 << 56) - 1)
    return sign * mantissa / (1 << 56) * 16.0 ** exponent


class GdsCell:
    def __init__(self, name):
        self.name = name
        self.layers = collections.Counter()
        self.refs = []
        self.box = None


def read_gds(path):
    with open(path, "rb") as stream:
        data = stream.read()
    cells = {}
    units = None
    cell = None
    kind = None
    layer = datatype = None
    ref = None
    position = 0
    ended = False
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ViewError(f"bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        position += length
        if record == GDS_RECORDS["UNITS"]:
            units = (gds_real(body[:8]), gds_real(body[8:16]))
        elif record == GDS_RECORDS["STRNAME"]:
            name = body.rstrip(b"\0").decode()
            if name in cells:
                raise ViewError(f"structure {name} defined twice")
            cell = cells[name] = GdsCell(name)
        elif record == GDS_RECORDS["ENDSTR"]:
            cell = None
        elif record in (GDS_RECORDS["BOUNDARY"], GDS_RECORDS["PATH"], GDS_RECORDS["BOX"], GDS_RECORDS["TEXT"],
                        GDS_RECORDS["NODE"]):
            kind, layer, datatype = record, None, None
        elif record in (GDS_RECORDS["SREF"], GDS_RECORDS["AREF"]):
            kind = record
            ref = {"name": None, "reflect": False, "angle": 0.0, "xy": None, "colrow": (1, 1)}
        elif record == GDS_RECORDS["LAYER"]:
            layer = int.from_bytes(body[:2], "big", signed=True)
        elif record in (GDS_RECORDS["DATATYPE"], GDS_RECORDS["TEXTTYPE"], GDS_RECORDS["BOXTYPE"]):
            datatype = int.from_bytes(body[:2], "big", signed=True)
        elif record == GDS_RECORDS["SNAME"]:
            ref["name"] = body.rstrip(b"\0").decode()
        elif record == GDS_RECORDS["STRANS"] and kind in (GDS_RECORDS["SREF"], GDS_RECORDS["AREF"]):
            ref["reflect"] = bool(body[0] & 0x80)
        elif record == GDS_RECORDS["ANGLE"] and kind in (GDS_RECORDS["SREF"], GDS_RECORDS["AREF"]):
            ref["angle"] = gds_real(body[:8])
        elif record == GDS_RECORDS["COLROW"]:
            ref["colrow"] = (int.from_bytes(body[:2], "big"), int.from_bytes(body[2:4], "big"))
        elif record == GDS_RECORDS["XY"]:
            points = array.array("i", body)
            if sys.byteorder == "little":
                points.byteswap()
            if kind in (GDS_RECORDS["SREF"], GDS_RECORDS["AREF"]):
                ref["xy"] = list(points)
            elif kind in (GDS_RECORDS["BOUNDARY"], GDS_RECORDS["PATH"], GDS_RECORDS["BOX"]) and cell is not None:
                xs, ys = points[0::2], points[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
                cell.box = box if cell.box is None else (min(cell.box[0], box[0]), min(cell.box[1], box[1]),
                                                         max(cell.box[2], box[2]), max(cell.box[3], box[3]))
        elif record == GDS_RECORDS["ENDEL"]:
            if cell is None:
                raise ViewError("element outside a structure")
            if kind in (GDS_RECORDS["SREF"], GDS_RECORDS["AREF"]):
                if ref["name"] is None or ref["xy"] is None:
                    raise ViewError(f"reference without a name or position in {cell.name}")
                cell.refs.append(ref)
            elif kind in (GDS_RECORDS["BOUNDARY"], GDS_RECORDS["PATH"], GDS_RECORDS["BOX"]):
                cell.layers[(layer, datatype)] += 1
            kind = None
        elif record == GDS_RECORDS["ENDLIB"]:
            ended = True
            break
    if not ended:
        raise ViewError("no ENDLIB record, the stream is cut short")
    if units is None:
        raise ViewError("no UNITS record")
    return cells, units


def transform(box, ref, x, y):
    corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
    angle = math.radians(ref["angle"])
    cosine, sine = round(math.cos(angle)), round(math.sin(angle))
    moved = []
    for px, py in corners:
        if ref["reflect"]:
            py = -py
        moved.append((px * cosine - py * sine + x, px * sine + py * cosine + y))
    return (min(p[0] for p in moved), min(p[1] for p in moved), max(p[0] for p in moved), max(p[1] for p in moved))


def placements(ref):
    xy = ref["xy"]
    if len(xy) == 2:
        return [(xy[0], xy[1])]
    columns, rows = ref["colrow"]
    step_x = ((xy[2] - xy[0]) / columns, (xy[3] - xy[1]) / columns)
    step_y = ((xy[4] - xy[0]) / rows, (xy[5] - xy[1]) / rows)
    return [(xy[0] + c * step_x[0] + r * step_y[0], xy[1] + c * step_x[1] + r * step_y[1])
            for c in (0, columns - 1) for r in (0, rows - 1)]


def hierarchy_box(cells, name, memo):
    if name in memo:
        return memo[name]
    cell = cells[name]
    boxes = [cell.box] if cell.box else []
    for ref in cell.refs:
        if ref["name"] not in cells:
            continue
        child = hierarchy_box(cells, ref["name"], memo)
        if child:
            boxes += [transform(child, ref, x, y) for x, y in placements(ref)]
    memo[name] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                  max(b[3] for b in boxes)) if boxes else None
    return memo[name]


def called_layers(cells, name, memo):
    if name in memo:
        return memo[name]
    layers = set(cells[name].layers)
    for ref in cells[name].refs:
        if ref["name"] in cells:
            layers |= called_layers(cells, ref["name"], memo)
    memo[name] = layers
    return layers


def metal_numbers(lyt):
    with open(lyt) as text:
        content = text.read()
    found = {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", content)}
    if sorted(found) != METALS:
        raise ViewError(f"{lyt} maps metals {sorted(found)}")
    return found


def signature(cells, name, memo=None):
    """Shapes by layer, box and placements of a structure and of everything below it, by content.

    Children count by their own signature and not by name, because a merge renames the cells
    that two layouts share (KLayout adds a $1 suffix)."""
    memo = {} if memo is None else memo
    if name in memo:
        return memo[name]
    if name not in cells:
        memo[name] = hashlib.sha256(f"undefined {re.sub(r'[$][0-9]+$', '', name)}".encode()).hexdigest()
        return memo[name]
    cell = cells[name]
    placed = sorted((signature(cells, r["name"], memo), tuple(r["xy"]), r["reflect"], r["angle"], r["colrow"])
                    for r in cell.refs)
    digest = hashlib.sha256(repr((sorted(cell.layers.items()), cell.box)).encode())
    for item in placed:
        digest.update(repr(item).encode())
    memo[name] = digest.hexdigest()
    return memo[name]


def check_gds(verdict, args, level, views, die):
    path = views["gds"]
    try:
        cells, units = read_gds(path)
        metals = metal_numbers(args.lyt)
    except (OSError, ViewError, UnicodeDecodeError) as error:
        verdict.check("gds read", False, f"{path}: {error}")
        return None
    undefined = {ref["name"] for cell in cells.values() for ref in cell.refs if ref["name"] not in cells}
    referenced = {ref["name"] for cell in cells.values() for ref in cell.refs}
    tops = sorted(set(cells) - referenced)
    verdict.check("gds read", True, f"{len(cells)} structures, database unit {units[1] * 1e9:g} nm")
    verdict.check("gds top cell", tops == [level], f"top structures {tops[:4]}")
    if tops != [level]:
        return None

    per_um = 1e-6 / units[1]
    box = hierarchy_box(cells, level, {})
    if box is None:
        verdict.check("gds outline", False, "the top structure holds no shapes")
        return None
    outline = [value / per_um for value in box]
    inside = all(-EDGE_TOLERANCE <= outline[i] for i in (0, 1)) and outline[2] <= die[0] + EDGE_TOLERANCE \
        and outline[3] <= die[1] + EDGE_TOLERANCE
    verdict.check("gds outline", inside and outline[2] > 0.99 * die[0] and outline[3] > 0.99 * die[1],
                  "shapes span ({:.3f} {:.3f}) to ({:.3f} {:.3f}) um, die {:.3f} x {:.3f} um".format(*outline, *die))

    present = called_layers(cells, level, {})
    drawn = [name for name, number in metals.items() if any(layer == number[0] for layer, _ in present)]
    highest = SUPPLY_TOP[level]
    verdict.check("gds layers", drawn and drawn[-1] == highest and drawn == METALS[:METALS.index(highest) + 1],
                  f"metals {drawn[0] if drawn else '-'} to {drawn[-1] if drawn else '-'}, top supply layer {highest}")

    # The kit's SRAMs are abstracts without layout, so their cells stay empty or undefined.
    empty = sorted(set(name for name in cells if not cells[name].layers and not cells[name].refs) | undefined)
    verdict.check("gds empty cells", all(name.startswith("fakeram") for name in empty),
                  f"{len(empty)} structures without layout ({', '.join(empty[:4])}), only SRAM abstracts may have none")

    if level != "hpm_top":
        return {"signature": signature(cells, level)}

    copies = [ref for ref in cells[level].refs if ref["name"] == PARTITION]
    arrays = [ref for ref in copies if ref["xy"] and len(ref["xy"]) != 2]
    partition_box = hierarchy_box(cells, PARTITION, {}) if PARTITION in cells else None
    footprints = []
    for ref in copies:
        if partition_box and len(ref["xy"]) == 2:
            footprints.append((transform(partition_box, ref, *ref["xy"]), ref))
    overlapping = [(a[1]["xy"], b[1]["xy"]) for i, a in enumerate(footprints) for b in footprints[i + 1:]
                   if a[0][0] < b[0][2] and b[0][0] < a[0][2] and a[0][1] < b[0][3] and b[0][1] < a[0][3]]
    middle = die[1] * per_um / 2
    south = sorted((f for f in footprints if f[0][3] < middle), key=lambda f: f[0][0])
    north = sorted((f for f in footprints if f[0][1] > middle), key=lambda f: f[0][0])
    # South copies are mirrored about the y axis (FN), north copies about the x axis (FS).
    wrong = [f[1]["xy"] for f in south if not (f[1]["reflect"] and round(f[1]["angle"]) % 360 == 180)]
    wrong += [f[1]["xy"] for f in north if not (f[1]["reflect"] and round(f[1]["angle"]) % 360 == 0)]
    verdict.check("gds copies", len(copies) == 8 and not arrays and len(south) == 4 and len(north) == 4
                  and not overlapping and not wrong,
                  f"{len(copies)} placements of {PARTITION}, {len(south)} in the south row and {len(north)} in the "
                  f"north, {len(overlapping)} overlapping, {len(wrong)} not mirrored as designed")
    rows = [tuple(round(v / per_um, 3) for v in f[0]) for f in south + north]
    return {"partitions": {name: box for name, box in zip(PARTITION_INSTANCES, rows)},
            "partition_signature": signature(cells, PARTITION) if PARTITION in cells else None}


# LEF, in KLayout

def read_lef(tech_lef, path):
    import klayout.db as db
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(tech_lef)]
    config.produce_pin_props = True
    config.pin_property_name = 1
    options.lefdef_config = config
    layout.read(path, options)
    tops = [cell for cell in layout.each_cell() if cell.is_top()]
    if len(tops) != 1:
        raise ViewError(f"{len(tops)} macros in {path}")
    macro = tops[0]
    shapes = collections.defaultdict(list)
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name:
            continue
        for shape in macro.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                shapes[name].append((shape.property(1), db.Region(shape.polygon)))
    return macro.name, layout, macro, shapes


def check_lef(verdict, args, level, views, ports, gds_result):
    import klayout.db as db
    try:
        name, layout, macro, shapes = read_lef(args.tech_lef, views["lef"])
    except (ImportError, RuntimeError, ViewError) as error:
        verdict.check("lef read", False, f"{views['lef']}: {error}")
        return None
    scale = layout.dbu
    outline = shapes.get("OUTLINE", [])
    box = outline[0][1].bbox() if outline else macro.bbox()
    size = (box.width() * scale, box.height() * scale)
    verdict.check("lef read", name == level and box.left == 0 and box.bottom == 0,
                  f"macro {name}, size {size[0]:.3f} x {size[1]:.3f} um")

    pins = collections.defaultdict(list)
    for layer, items in shapes.items():
        if layer.endswith(".PIN"):
            for pin, region in items:
                pins[pin].append((layer[:-4], region.bbox()))
    signals = {pin: found for pin, found in pins.items() if pin not in ("VDD", "VSS")}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    verdict.check("lef pins", not missing and not extra and bool(ports),
                  f"{len(signals)} signal pins against {len(ports)} netlist ports, {len(missing)} missing"
                  + first(missing) + f", {len(extra)} not in the netlist" + first(extra))

    width, height = box.width(), box.height()
    off = []
    for pin, found in signals.items():
        wanted = pin_rule(level, pin, size, gds_result)
        for layer, pin_box in found:
            edge = "S" if pin_box.bottom == 0 else "N" if pin_box.top == height else \
                "W" if pin_box.left == 0 else "E" if pin_box.right == width else "inside"
            centre = ((pin_box.left + pin_box.right) / 2 * scale, (pin_box.bottom + pin_box.top) / 2 * scale)
            layers_wanted = ("M5",) if edge in ("N", "S") else ("M4", "M6")
            if wanted is None or edge != wanted[0] or layer not in layers_wanted or not wanted[1](centre):
                off.append(f"{pin} ({edge} edge, {layer}, x {centre[0]:.1f})")
    verdict.check("lef pin edges", not off and bool(signals),
                  f"{len(signals) - len({o.split()[0] for o in off})} of {len(signals)} pins on their planned edge and layer"
                  + (f", first off {sorted(off)[0]}" if off else ""))

    die = db.Region(box)
    short = []
    highest = SIGNAL_TOP[level]
    for metal in METALS[:METALS.index(highest) + 1]:
        blocked = db.Region()
        for _pin, region in shapes.get(f"{metal}.OBS", []):
            blocked += region
        share = (blocked & die).area() / die.area()
        if share < OBSTRUCTION_SHARE:
            short.append(f"{metal} {100 * share:.1f}%")
    above = sorted({layer.split(".")[0] for layer in shapes if re.match(r"^M\d", layer)
                    and METALS.index(layer.split(".")[0]) > METALS.index(SUPPLY_TOP[level])})
    verdict.check("lef obstructions", not short and not above,
                  f"M1 to {highest} blocked over at least {100 * OBSTRUCTION_SHARE:.0f}% of the die"
                  + (f", short on {', '.join(short)}" if short else "")
                  + (f", shapes above {SUPPLY_TOP[level]} on {', '.join(above)}" if above else ""))

    supply = {pin: sorted({layer for layer, _ in pins.get(pin, [])}) for pin in ("VDD", "VSS")}
    verdict.check("lef supply pins", all(SUPPLY_TOP[level] in layers for layers in supply.values()),
                  f"VDD on {supply['VDD']}, VSS on {supply['VSS']}, wanted on {SUPPLY_TOP[level]}")
    return size


def pin_rule(level, pin, size, gds_result):
    """(edge, test of the pin centre) from the plan's floorplan, or None for a pin that has no place."""
    width = size[0]
    anywhere = lambda centre: True  # noqa: E731
    if level == "hpm_port":
        if pin.startswith("host_"):
            return ("S", anywhere)
        if pin.startswith("ring_in_"):
            return ("N", lambda centre: centre[0] <= RING_END_SHARE * width)
        if pin.startswith("ring_out_"):
            return ("N", lambda centre: centre[0] >= (1 - RING_END_SHARE) * width)
        if pin == "core_clk":
            return ("N", lambda centre: abs(centre[0] - width / 2) <= 2.0)
        return ("N", anywhere)
    partitions = (gds_result or {}).get("partitions")
    match = re.match(r"host(\d)_", pin)
    if match:
        index = int(match.group(1))
        edge = "S" if index < 4 else "N"
        if not partitions:
            return (edge, lambda centre: False)
        box = partitions[f"u_port{index}"]
        return (edge, lambda centre: box[0] <= centre[0] <= box[2])
    if pin == "core_clk":
        if not partitions:
            return ("S", lambda centre: False)
        return ("S", lambda centre: partitions["u_port1"][2] <= centre[0] <= partitions["u_port2"][0])
    return ("E", anywhere)


# sta sessions

def run_sta(args, folder, step, environment):
    os.makedirs(folder, exist_ok=True)
    for stale in ("summary.tsv", "sta.log", "session.txt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    environment = dict(os.environ, CHECK_STEP=step, CHECK_SUMMARY=os.path.join(folder, "summary.tsv"),
                       CHECK_REPORTS=folder, **environment)
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", args.script]
    start = time.time()
    with open(os.path.join(folder, "sta.log"), "w") as log:
        try:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start
    with open(os.path.join(folder, "session.txt"), "w") as record:
        record.write(f"{code} {seconds:.0f}\n")
    return code, seconds


def session(verdict, name, folder, code, seconds, allowed_boxes=PHYSICAL_ONLY):
    """The summary lines of a finished session, or None after a failed check."""
    unexpected = []
    with open(os.path.join(folder, "sta.log")) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = next((m for m in (p.match(line) for p in EXPECTED_LOG) if m), None)
            if not match or not allowed_boxes.match(match.group(1)):
                unexpected.append(line)
    summary = os.path.join(folder, "summary.tsv")
    lines = []
    if os.path.isfile(summary):
        with open(summary) as text:
            lines = [line.rstrip("\n").split("\t") for line in text]
    done = bool(lines) and lines[-1] == ["done"]
    verdict.check(name, code == 0 and not unexpected and done,
                  f"sta exit {code} after {seconds:.0f} s, {len(unexpected)} unexpected log lines"
                  + (f" (first: {unexpected[0][:140]})" if unexpected else "")
                  + ("" if done else ", summary incomplete") + f", log {folder}/sta.log")
    # A session that ended cleanly still has its summary judged, so that every fault is named.
    return lines if code == 0 and done else None


KIT_LIBRARIES = {}
CELL_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))

# The kit's clock gate arc carries a when condition, which with the enable or the test input held at 1
# passes no rising edge in sta, so the gated registers would go untimed. The sessions read a copy of
# the sequential libraries without it, as sign-off does.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


def kit_libraries(args, corner, block_libs=()):
    if corner not in KIT_LIBRARIES:
        folder = os.path.join(args.out, "liberty", corner)
        os.makedirs(folder, exist_ok=True)
        libraries = []
        for flavour in ("RVT", "LVT", "SLVT"):
            for group, release in CELL_GROUPS:
                found = glob.glob(os.path.join(args.kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib*"))
                if len(found) != 1:
                    raise ViewError(f"{len(found)} {group} {flavour} {corner} libraries in {args.kit}")
                if group != "SEQ":
                    libraries += found
                    continue
                with (gzip.open(found[0], "rt") if found[0].endswith(".gz") else open(found[0])) as source:
                    lines = source.readlines()
                kept = [line for line in lines if not GATE_CONDITION.match(line)]
                if len(kept) == len(lines):
                    raise ViewError(f"no clock gate condition in {found[0]}")
                copy = os.path.join(folder, os.path.basename(found[0]).removesuffix(".gz"))
                with open(copy, "w") as target:
                    target.writelines(kept)
                libraries.append(copy)
        libraries += [os.path.join(args.kit, "lib", "NLDM", f"{master}.lib") for master in SRAMS]
        KIT_LIBRARIES[corner] = libraries
    return KIT_LIBRARIES[corner] + list(block_libs)


def check_netlist(verdict, args, level, views, block_lib):
    folder = os.path.join(args.out, "netlist")
    libs = kit_libraries(args, "SS", [block_lib] if block_lib else [])
    code, seconds = run_sta(args, folder, "netlist", {
        "CHECK_LIBERTY": " ".join(libs), "CHECK_NETLISTS": views["netlist"], "CHECK_TOP": level,
        "CHECK_SPEF": views["spef"]})
    lines = session(verdict, "netlist read", folder, code, seconds)
    if lines is None:
        return None
    ports = {}
    flops = collections.Counter()
    blocks = collections.Counter()
    boxes = collections.Counter()
    plain = []
    annotation = {}
    unannotated = []
    unparsed = []
    for fields in lines:
        kind = fields[0]
        if kind == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif kind == "flop" and len(fields) == 3:
            flops[fields[1]] += int(fields[2])
        elif kind == "block" and len(fields) == 3:
            blocks[fields[1]] += int(fields[2])
        elif kind == "black_box" and len(fields) == 3:
            boxes[fields[1]] += int(fields[2])
        elif kind == "plain_flop" and len(fields) == 2:
            plain.append(fields[1])
        elif kind == "annotation_count" and len(fields) == 3:
            annotation[fields[1]] = int(fields[2])
        elif kind == "unannotated" and len(fields) == 4:
            unannotated.append((fields[1], fields[2], int(fields[3])))
        elif kind in ("cell", "spef", "done"):
            continue
        else:
            unparsed.append("\t".join(fields))
    verdict.check("netlist summary", not unparsed, f"{len(unparsed)} unparsed lines" + first(unparsed))

    unknown = {master for master in boxes if not PHYSICAL_ONLY.match(master)}
    physical = sorted(master for master in boxes if master not in unknown)
    verdict.check("netlist black boxes", not unknown, f"{sum(boxes[m] for m in physical)} physical-only cells without "
                  f"timing ({', '.join(physical)}), {len(unknown)} other masters without a view" + first(unknown))
    verdict.check("netlist blocks", dict(blocks) == BLOCKS[level],
                  f"{dict(sorted(blocks.items()))}, designed {BLOCKS[level]}")

    allowed = PLAIN_FLOPS[level]
    stray = [name for name in plain if not (allowed and allowed.search(name))]
    chains = scan_chains(args.settings, level)
    scan_in = sorted(int(match.group(1)) for match in (re.match(r"^scan_in\[(\d+)\]$", port) for port in ports) if match)
    scan_out = [p for p in ports if p.startswith("scan_out[")]
    verdict.check("netlist scan", not stray and scan_in == list(range(chains)) and len(scan_out) == chains
                  and sum(c for m, c in flops.items() if m.startswith("SDF")) > 0,
                  f"{sum(c for m, c in flops.items() if m.startswith('SDF'))} scan flops, {len(plain) - len(stray)} "
                  f"synchronizer flops off the chains, {len(stray)} other plain flops" + first(stray)
                  + f", {len(scan_in)} scan inputs and {len(scan_out)} scan outputs for {chains} chains")

    loaded = [item for item in unannotated if item[2] > 0]
    complete = set(annotation) == {"unannotated", "partially unannotated"} \
        and sum(annotation.values()) == len(unannotated)
    verdict.check("spef annotation", complete and not loaded,
                  f"{len(loaded)} drivers with loads left without parasitics"
                  + (f", first {loaded[0][1]}" if loaded else "")
                  + f" ({len(unannotated) - len(loaded)} drivers without loads left out)"
                  + ("" if complete else ", annotation report incomplete"))
    return ports


def scan_chains(settings, level):
    with open(settings) as text:
        content = text.read()
    key = "port_scan_chains" if level == "hpm_port" else "top_scan_chains"
    match = re.search(rf"^set {key} \{{(.*)\}}$", content, re.M)
    numbers = [int(n) for n in re.findall(r"\d+", match.group(1))] if match else []
    if not numbers:
        raise ViewError(f"no {key} in {settings}")
    return len(numbers) if level == "hpm_port" else max(numbers) + 1


def check_spef_header(verdict, args, level, views):
    with open(views["spef"], errors="replace") as text:
        head = [next(text, "") for _ in range(40)]
    design = next((line.split()[1].strip('"') for line in head if line.startswith("*DESIGN ")), None)
    with open(args.rules) as rules:
        corners = len(re.findall(r"^DensityModel\s+\d+", rules.read(), re.M))
    verdict.check("spef corners", corners == 1,
                  f"the kit's extraction rules hold {corners} corners, and one SPEF serves every timing corner only "
                  "while there is one")
    verdict.check("spef header", design == level, f"*DESIGN {design}")


def check_liberty(verdict, args, level, views, corner, ports):
    folder = os.path.join(args.out, f"liberty_{corner}")
    code, seconds = run_sta(args, folder, "liberty", {"CHECK_LIBERTY": views[f"lib_{corner}"]})
    lines = session(verdict, f"liberty {corner} read", folder, code, seconds)
    if lines is None:
        return
    cells = [fields for fields in lines if fields[0] == "cell"]
    pins = {fields[1]: fields[2:] for fields in lines if fields[0] == "pin" and len(fields) == 5}
    verdict.check(f"liberty {corner} cell", len(cells) == 1 and cells[0][1] == level
                  and cells[0][2] == f"{level}_{corner}", f"cells {[c[1] for c in cells]} in {[c[2] for c in cells]}")
    signals = {pin: value for pin, value in pins.items() if value[0] in ("input", "output")}
    missing = set(ports) - set(signals)
    extra = set(signals) - set(ports)
    verdict.check(f"liberty {corner} pins", not missing and not extra,
                  f"{len(signals)} pins, {len(missing)} netlist ports missing" + first(missing)
                  + f", {len(extra)} not in the netlist" + first(extra))
    roles = {pin: set(value[2].split(",")) - {""} for pin, value in signals.items()}
    clocks = [pin for pin, found in roles.items() if "max clock tree path" in found]
    verdict.check(f"liberty {corner} clocks", bool(clocks) and all("min clock tree path" in roles[p] for p in clocks),
                  f"insertion arcs on {', '.join(sorted(clocks)) or 'no pin'}")
    silent = [pin for pin, value in signals.items() if value[0] == "output"
              and "Reg Clk to Q" not in roles[pin] and "combinational" not in roles[pin] and value[1] not in ("0", "1")]
    constant = [pin for pin, value in signals.items() if value[0] == "output" and value[1] in ("0", "1")]
    verdict.check(f"liberty {corner} outputs", not silent,
                  f"{len(constant)} constant outputs, {len(silent)} outputs with neither an arc nor a value" + first(silent))
    checked = [pin for pin, found in roles.items() if {"setup", "hold"} <= found]
    unchecked = [pin for pin, value in signals.items() if value[0] == "input" and pin not in checked and pin not in clocks]
    verdict.check(f"liberty {corner} inputs", bool(checked),
                  f"{len(checked)} inputs with setup and hold arcs, {len(unchecked)} without (held constant, "
                  "asynchronous or unread; the model check holds each to the netlist)")


# Port timing, compared between two sessions

def ports_of(lines):
    found = {}
    slack = {}
    arrivals = {}
    unparsed = []
    for fields in lines:
        if fields[0] == "port" and len(fields) == 5:
            found[fields[1]] = (fields[2], fields[3], fields[4])
        elif fields[0] == "slack" and len(fields) == 4:
            slack[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "arrivals" and len(fields) == 6:
            arrivals[fields[1]] = fields[2:]
        elif fields[0] in ("clock_port", "done"):
            continue
        else:
            unparsed.append("\t".join(fields))
    if unparsed:
        raise ViewError(f"{len(unparsed)} unparsed summary lines, first {unparsed[0][:120]}")
    return found, slack, arrivals


def held_ports(sdc):
    """Ports that the SDC holds constant, which have no timing to compare."""
    with open(sdc) as text:
        return set(re.findall(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", text.read(), re.M))


def bounded_ports(sdc):
    """Ports that only a set_max_delay from the port bounds, such as asynchronous resets.

    A Liberty model holds such a bound as a check against the clock, so its slack is not comparable."""
    with open(sdc) as text:
        found = re.findall(r"^\s*set_max_delay\b.*-from\s+\[get_ports\s+\{([^}]+)\}\]", text.read(), re.M)
    return {port for group in found for port in group.split()}


def compare_ports(reference, candidate, tolerance, constant=(), table=None):
    """Worst difference of setup and hold slack over the ports, and the ports constrained on one side only."""
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    lonely = []
    compared = 0
    rows = []
    for port in sorted(set(reference) | set(candidate)):
        if port in constant:
            continue
        if port not in reference or port not in candidate:
            lonely.append(port)
            continue
        for index, side in ((1, "setup"), (2, "hold")):
            a, b = reference[port][index], candidate[port][index]
            if (a == "none") != (b == "none"):
                lonely.append(f"{port} {side}")
            elif a != "none":
                compared += 1
                difference = float(b) - float(a)
                rows.append((abs(difference), port, side, a, b, difference))
                if abs(difference) > abs(worst[side][0]):
                    worst[side] = (difference, port)
    over = [side for side in worst if abs(worst[side][0]) > tolerance]
    if table:
        with open(table, "w") as text:
            text.write("port\tcheck\treference_ps\tcandidate_ps\tdifference_ps\n")
            for _size, port, side, a, b, difference in sorted(rows, reverse=True):
                text.write(f"{port}\t{side}\t{a}\t{b}\t{difference:+.2f}\n")
    return worst, lonely, compared, over


def plain_sdc(source, target, drop):
    with open(source) as text:
        lines = text.read().split("\n")
    kept = [line for line in lines if not any(re.match(pattern, line) for pattern in drop)]
    with open(target, "w") as text:
        text.write("\n".join(kept))
    return target


def check_sdc_file(verdict, views, mode):
    with open(views[f"sdc_{mode}"]) as text:
        joined = re.sub(r"\\\n", " ", text.read())
    commands = [line.strip() for line in joined.split("\n") if line.strip() and not line.lstrip().startswith("#")]
    foreign = sorted({line.split()[0] for line in commands if line.split()[0] not in SDC_COMMANDS})
    verdict.check(f"sdc {mode} self-contained", not foreign and bool(commands),
                  f"{len(commands)} commands, {len(foreign)} that are no SDC constraint" + first(foreign))


def check_sdc(verdict, args, level, views, mode, block_lib):
    path = views[f"sdc_{mode}"]
    check_sdc_file(verdict, views, mode)
    libs = " ".join(kit_libraries(args, "SS", [block_lib] if block_lib else []))
    common = {"CHECK_LIBERTY": libs, "CHECK_NETLISTS": views["netlist"], "CHECK_TOP": level, "CHECK_SPEF": views["spef"]}
    results = {}
    for label, sdc, built in (("project", args.source_sdc[mode], "1"), ("hand-off", path, "0")):
        folder = os.path.join(args.out, f"sdc_{mode}_{label}")
        code, seconds = run_sta(args, folder, "ports", dict(common, CHECK_SDC=os.path.abspath(sdc), CHECK_TREE_BUILT=built))
        lines = session(verdict, f"sdc {mode} {label} session", folder, code, seconds)
        if lines is None:
            return
        try:
            results[label] = ports_of(lines)
        except ViewError as error:
            verdict.check(f"sdc {mode} {label} session", False, str(error))
            return
    (reference, slack_a, _), (candidate, slack_b, _) = results["project"], results["hand-off"]
    worst, lonely, compared, over = compare_ports(reference, candidate, args.sdc_tolerance, held_ports(args.source_sdc[mode]),
                                                  os.path.join(args.out, f"sdc_{mode}_differences.tsv"))
    totals = [abs(float(slack_a[side][i]) - float(slack_b[side][i])) for side in ("setup", "hold") for i in (0, 1)
              if slack_a[side][i] != "none" and slack_b[side][i] != "none"]
    verdict.check(f"sdc {mode} timing", not over and not lonely and len(totals) == 4
                  and max(totals) <= args.sdc_tolerance,
                  f"setup WNS {slack_a['setup'][0]} against {slack_b['setup'][0]} ps, hold WNS {slack_a['hold'][0]} "
                  f"against {slack_b['hold'][0]} ps with the project's SDC; {compared} port slacks, worst setup "
                  f"difference {worst['setup'][0]:+.2f} ps ({worst['setup'][1]}), hold {worst['hold'][0]:+.2f} ps "
                  f"({worst['hold'][1]}), limit {args.sdc_tolerance} ps; {len(lonely)} ports constrained in one only"
                  + first(lonely))


def wrapper(netlist, level, path):
    with open(netlist) as text:
        content = text.read()
    match = re.search(rf"^module {level}\s*\((.*?)\);(.*?)^endmodule", content, re.S | re.M)
    if not match:
        raise ViewError(f"no module {level} in {netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", match.group(2), re.M)
    if not declarations:
        raise ViewError(f"no port declarations in module {level}")
    names = [name for _direction, _width, name in declarations]
    lines = [f"module {level}_model_check ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {level} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")
    return path


def check_model(verdict, args, level, views, corner, block_views):
    folder = os.path.join(args.out, f"model_{corner}")
    os.makedirs(folder, exist_ok=True)
    # Both read the SDC that wrote the model. The model's delay arcs are nominal and take the
    # derates where it is placed, while its check arcs hold the level's own, so the model keeps
    # every derate but those on the SRAMs inside it.
    flat_sdc = plain_sdc(args.source_sdc["func"], os.path.join(folder, "flat.sdc"), [r"^\s*set_driving_cell\b"])
    model_sdc = plain_sdc(args.source_sdc["func"], os.path.join(folder, "model.sdc"),
                          [r"^\s*set_driving_cell\b", r"^\s*set_timing_derate\b.*\bget_lib_cells\b"])
    constant = held_ports(args.source_sdc["func"])
    bounded = bounded_ports(args.source_sdc["func"])

    flat_folder = os.path.join(args.flat_from or args.out, f"model_{corner}", "flat")
    if args.flat_from:
        try:
            with open(os.path.join(flat_folder, "session.txt")) as record:
                code, seconds = record.read().split()
            code, seconds = int(code) if code.lstrip("-").isdigit() else code, float(seconds)
        except (OSError, ValueError) as error:
            verdict.check(f"model {corner} flat session", False, f"no earlier flat session: {error}")
            return None
    else:
        environment = {"CHECK_LIBERTY": " ".join(kit_libraries(args, corner)), "CHECK_SDC": flat_sdc,
                       "CHECK_TREE_BUILT": "0", "CHECK_SPEF": views["spef"]}
        if level == "hpm_top":
            environment.update(CHECK_NETLISTS=f"{block_views['netlist']} {views['netlist']}", CHECK_TOP=level,
                               CHECK_BLOCK_SPEF=block_views["spef"], CHECK_BLOCK_INSTANCES=" ".join(PARTITION_INSTANCES))
        else:
            environment.update(CHECK_NETLISTS=views["netlist"], CHECK_TOP=level)
        code, seconds = run_sta(args, flat_folder, "ports", environment)
    flat = session(verdict, f"model {corner} flat session", flat_folder, code, seconds)

    model_folder = os.path.join(folder, "model")
    os.makedirs(model_folder, exist_ok=True)
    try:
        shell = wrapper(views["netlist"], level, os.path.join(model_folder, "wrapper.v"))
    except (OSError, ViewError) as error:
        verdict.check(f"model {corner} wrapper", False, str(error))
        return None
    code, seconds = run_sta(args, model_folder, "ports", {
        "CHECK_LIBERTY": views[f"lib_{corner}"], "CHECK_NETLISTS": shell, "CHECK_TOP": f"{level}_model_check",
        "CHECK_SDC": model_sdc, "CHECK_TREE_BUILT": "0"})
    model = session(verdict, f"model {corner} model session", model_folder, code, seconds)
    if flat is None or model is None:
        return None
    try:
        flat_ports, flat_slack, arrivals = ports_of(flat)
        model_ports, model_slack, _ = ports_of(model)
    except ViewError as error:
        verdict.check(f"model {corner} ports", False, str(error))
        return None
    worst, lonely, compared, over = compare_ports(flat_ports, model_ports, args.model_tolerance, constant | bounded,
                                                  os.path.join(folder, "differences.tsv"))
    differences = os.path.join(folder, "differences.tsv")
    with open(differences) as text:
        beyond = sum(1 for line in list(text)[1:] if abs(float(line.split("\t")[4])) > args.model_tolerance)
    verdict.check(f"model {corner} ports", not over and not lonely and compared > 0,
                  f"{compared} port slacks of the model against the flat netlist, worst setup difference "
                  f"{worst['setup'][0]:+.2f} ps ({worst['setup'][1]}), hold {worst['hold'][0]:+.2f} ps "
                  f"({worst['hold'][1]}), limit {args.model_tolerance} ps, {beyond} beyond it; {len(lonely)} ports "
                  "constrained in one only" + first(lonely)
                  + (f"; left out, bounded by set_max_delay only: {' '.join(sorted(bounded))}" if bounded else ""))
    print(f"figures {corner} flat setup {flat_slack['setup'][0]} hold {flat_slack['hold'][0]} model setup "
          f"{model_slack['setup'][0]} hold {model_slack['hold'][0]} worst_setup_difference {worst['setup'][0]:+.2f} "
          f"worst_hold_difference {worst['hold'][0]:+.2f} ports {compared}", flush=True)
    for clock, (count, latest, earliest, mean) in sorted(arrivals.items()):
        print(f"figures {corner} clock {clock} registers {count} latest {latest} earliest {earliest} mean {mean}",
              flush=True)
    return worst


# Planted faults
# Each case is a views folder with one bad view, the rest linked to the good ones, and the check
# that must name it.

def gds_records(data):
    position = 0
    while position + 4 <= len(data):
        length = (data[position] << 8) | data[position + 1]
        if length < 4:
            return
        yield position, length, data[position + 2]
        position += length


def gds_layer_to(data, structure, new_layer):
    """The stream with the first shape of a structure moved to another layer."""
    inside = False
    for position, length, record in gds_records(data):
        if record == GDS_RECORDS["STRNAME"]:
            inside = data[position + 4:position + length].rstrip(b"\0").decode() == structure
        elif inside and record == GDS_RECORDS["LAYER"]:
            return data[:position + 4] + new_layer.to_bytes(2, "big") + data[position + 6:]
    raise ViewError(f"no shape in {structure}")


def gds_drop_reference(data, structure, child):
    """The stream without the first reference from a structure to a child."""
    inside = False
    start = None
    name = None
    for position, length, record in gds_records(data):
        if record == GDS_RECORDS["STRNAME"]:
            inside = data[position + 4:position + length].rstrip(b"\0").decode() == structure
        elif inside and record == GDS_RECORDS["SREF"]:
            start = position
        elif inside and start is not None and record == GDS_RECORDS["SNAME"]:
            name = data[position + 4:position + length].rstrip(b"\0").decode()
        elif inside and start is not None and record == GDS_RECORDS["ENDEL"]:
            if name == child:
                return data[:start] + data[position + length:]
            start = name = None
    raise ViewError(f"no reference to {child} in {structure}")


def text_edit(pattern, replacement, count=1, flags=re.M):
    def edit(content):
        changed, made = re.subn(pattern, replacement, content, count=count, flags=flags)
        if not made:
            raise ViewError(f"nothing matches {pattern}")
        return changed
    return edit


def lef_pin_block(name):
    return rf"^  PIN {re.escape(name)}\n(?:.*\n)*?  END {re.escape(name)}\n"


def shift_first_table(pin, group, amount):
    def edit(content):
        start = content.index(f'pin("{pin}")')
        at = content.index(f"timing_type : {group};", start)
        values = content.index("values(", at)
        end = content.index(");", values)
        table = re.sub(r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group(0)) + amount:.2f}", content[values + 7:end])
        return content[:values + 7] + table + content[end:]
    return edit


def swap_scan_flop(content):
    match = re.search(r"^ SDFHx1_ASAP7_75t_R (\S+)\s+\((.*?)\);", content, re.M | re.S)
    if not match:
        raise ViewError("no SDFHx1_ASAP7_75t_R instance")
    pins = re.sub(r"\s*\.(SE|SI)\([^)]*\),?", "", match.group(2)).rstrip(",")
    return content[:match.start()] + f" DFFHQNx1_ASAP7_75t_R {match.group(1)} ({pins});" + content[match.end():]


def drop_loaded_net(content):
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", content, re.M | re.S):
        block = match.group(0)
        if len(re.findall(r"^\*[IP] ", block.split("*CAP")[0], re.M)) >= 2:
            return content[:match.start()] + content[match.end():]
    raise ViewError("no net with loads in the SPEF")


def second_corner(content):
    start = content.index("DensityModel 0")
    end = content.index("END DensityModel 0")
    return content[:end + len("END DensityModel 0")] + "\n" + \
        content[start:end + len("END DensityModel 0")].replace("DensityModel 0", "DensityModel 1") + content[end + len("END DensityModel 0"):]


PLANTED = [
    # name, level, view, edit, checks, expected
    ("gds_cut", "hpm_port", "gds", lambda data: data[:len(data) // 2], "gds", "gds read"),
    ("gds_name", "hpm_port", "gds", lambda data: data.replace(b"hpm_port", b"hpm_porx"), "gds", "gds top cell"),
    ("gds_m7", "hpm_port", "gds", lambda data: gds_layer_to(data, "hpm_port", 70), "gds", "gds layers"),
    ("gds_empty", "hpm_port", "gds", lambda data: data.replace(b"fakeram7_128x64", b"xakeram7_128x64"), "gds", "gds empty cells"),
    ("gds_outline", "hpm_port", "lef", text_edit(r"^  SIZE (\S+) BY", "  SIZE 200.000 BY"), "gds", "gds outline"),
    ("lef_name", "hpm_port", "lef", text_edit(r"^MACRO hpm_port$", "MACRO hpm_porx"), "lef", "lef read"),
    ("lef_pin", "hpm_port", "lef", text_edit(lef_pin_block("host_rx_data[5]"), ""), "lef", "lef pins"),
    ("lef_edge", "hpm_port", "lef", text_edit(r"(^  PIN host_rx_valid\n(?:.*\n)*?\s+LAYER )M5", r"\1M4"), "lef", "lef pin edges"),
    ("lef_obstruction", "hpm_port", "lef", text_edit(r"^\s+LAYER M3 ;\n\s+RECT .*\n", ""), "lef", "lef obstructions"),
    ("lef_supply", "hpm_port", "lef", text_edit(r"(^  PIN VDD\n(?:.*\n)*?\s+LAYER )M6", r"\1M5", count=0), "lef", "lef supply pins"),
    ("lib_cut", "hpm_port", "lib_SS", lambda text: text[:len(text) // 2], "liberty", "liberty SS read"),
    ("lib_corner", "hpm_port", "lib_SS", text_edit(r"^library \(hpm_port_SS\)", "library (hpm_port_FF)"), "liberty", "liberty SS cell"),
    ("lib_pin", "hpm_port", "lib_SS", text_edit(r'pin\("host_rx_valid"\)', 'pin("host_rx_go")'), "liberty", "liberty SS pins"),
    ("lib_clock", "hpm_port", "lib_SS", text_edit(r"max_clock_tree_path", "min_clock_tree_path", count=0), "liberty", "liberty SS clocks"),
    ("lib_constant", "hpm_port", "lib_SS", text_edit(r'^\s*function : "[01]";\n', "", count=0), "liberty", "liberty SS outputs"),
    ("lib_inputs", "hpm_port", "lib_SS", lambda text: text.replace("setup_rising", "recovery_rising").replace("hold_rising", "removal_rising"),
     "liberty", "liberty SS inputs"),
    ("net_cut", "hpm_port", "netlist", lambda text: text[:len(text) // 2], "netlist", "netlist read"),
    ("net_black_box", "hpm_port", "netlist", text_edit(r"^ BUFx2_ASAP7_75t_R ", " BUFx2_ASAP7_75t_Q "), "netlist", "netlist black boxes"),
    ("net_sram", "hpm_port", "netlist", text_edit(r"^ fakeram7_128x64 ", " fakeram_256x128 "), "netlist", "netlist blocks"),
    ("net_scan", "hpm_port", "netlist", swap_scan_flop, "netlist", "netlist scan"),
    ("spef_net", "hpm_port", "spef", drop_loaded_net, "spef", "spef annotation"),
    ("spef_design", "hpm_port", "spef", text_edit(r'^\*DESIGN "hpm_port"', '*DESIGN "hpm_portx"'), "spef", "spef header"),
    ("spef_corners", "hpm_port", "kit:rcx_patterns.rules", second_corner, "spef", "spef corners"),
    ("sdc_source", "hpm_port", "sdc_func", lambda text: text + "source /opt/signoff/sdc.tcl\n", "sdc", "sdc func self-contained"),
    ("sdc_delay", "hpm_port", "sdc_func",
     text_edit(r"^(set_input_delay )470\.0000( -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{host_rx_valid\}\])$", r"\g<1>400.0000\2"),
     "sdc", "sdc func timing"),
    ("sdc_unmatched", "hpm_port", "sdc_func", lambda text: text + "set_load 10 [get_ports no_such_port]\n", "sdc", "sdc func hand-off session"),
    ("model_shift", "hpm_port", "lib_SS", shift_first_table("host_rx_valid", "setup_rising", 20.0), "model", "model SS ports"),
    ("gds_copies", "hpm_top", "gds", lambda data: gds_drop_reference(data, "hpm_top", "hpm_port"), "gds", "gds copies"),
    ("gds_partition", "hpm_top", "block:gds", lambda data: gds_layer_to(data, "hpm_port", 19), "gds", "gds partition cell"),
    ("model_top_shift", "hpm_top", "lib_SS", shift_first_table("qm_in_valid", "setup_rising", 20.0), "model", "model SS ports"),
]


def plant(args):
    good = os.path.abspath(args.views)
    levels = set(args.plant_levels)
    for name, level, key, edit, checks, expected in PLANTED:
        if level not in levels or (args.plant_cases and name not in args.plant_cases):
            continue
        case = os.path.join(os.path.abspath(args.plant), name)
        views = os.path.join(case, "views")
        kit = os.path.abspath(args.kit)
        for folder in (os.path.join(views, "hpm_port"), os.path.join(views, "hpm_top")):
            os.makedirs(folder, exist_ok=True)
        for level_name in ("hpm_port", "hpm_top"):
            for path in view_paths(good, level_name).values():
                link = os.path.join(views, level_name, os.path.basename(path))
                if os.path.lexists(link):
                    os.remove(link)
                os.symlink(path, link)
        if key.startswith("kit:"):
            kit = os.path.join(case, "kit")
            os.makedirs(kit, exist_ok=True)
            for entry in os.listdir(args.kit):
                link = os.path.join(kit, entry)
                if not os.path.lexists(link):
                    os.symlink(os.path.abspath(os.path.join(args.kit, entry)), link)
            source = os.path.join(os.path.abspath(args.kit), key[4:])
            target = os.path.join(kit, key[4:])
        elif key.startswith("block:"):
            source = view_paths(good, PARTITION)[key[6:]]
            target = os.path.join(views, PARTITION, os.path.basename(source))
        else:
            source = view_paths(good, level)[key]
            target = os.path.join(views, level, os.path.basename(source))
        binary = key.endswith("gds")
        with open(source, "rb" if binary else "r") as stream:
            content = stream.read()
        changed = edit(content)
        if changed == content:
            raise ViewError(f"case {name} changed nothing")
        os.remove(target)
        with open(target, "wb" if binary else "w") as stream:
            stream.write(changed)
        with open(os.path.join(case, "expected"), "w") as stream:
            stream.write(expected + "\n")
        command = [args.python, os.path.abspath(__file__), "--level", level, "--views", views, "--kit", kit,
                   "--checks", checks, "--corners", "SS", "--modes", "func", "--out", os.path.join(case, "out")]
        command += ["--constraints", os.path.abspath(args.constraints), "--settings", os.path.abspath(args.settings)]
        if checks == "model":
            command += ["--flat-from", os.path.join(os.path.abspath(args.flat_from), level)]
        with open(os.path.join(case, "run.sh"), "w") as stream:
            stream.write(" ".join(f"'{word}'" for word in command) + "\n")
        print(f"planted {name}: {level} {key}, expected to fail on '{expected}'")
    return 0


def view_paths(folder, level):
    paths = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v", "spef": f"{level}.spef"}
    paths.update({f"lib_{corner}": f"{level}_{corner}.lib" for corner in CORNERS})
    paths.update({f"sdc_{mode}": f"{level}.{mode}.sdc" for mode in MODES})
    return {key: os.path.abspath(os.path.join(folder, level, name)) for key, name in paths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="hpm_port", choices=["hpm_port", "hpm_top"])
    parser.add_argument("--views", required=True, help="folder with one subfolder of views per level")
    parser.add_argument("--kit", required=True, help="the build's platform folder")
    parser.add_argument("--constraints", default="constraints", help="folder of the project's SDC, LEVEL.MODE.sdc")
    parser.add_argument("--checks", default="gds,lef,netlist,spef,liberty,sdc,model")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--flat-from", default="", help="take the flat sessions of the model check from this earlier --out")
    parser.add_argument("--model-tolerance", type=float, default=5.0)
    parser.add_argument("--sdc-tolerance", type=float, default=0.5)
    parser.add_argument("--settings", default="flow/common/settings.tcl")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl"))
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", default="")
    parser.add_argument("--plant", default="", help="write the planted-fault cases into this folder instead of checking")
    parser.add_argument("--plant-levels", nargs="+", default=["hpm_port", "hpm_top"])
    parser.add_argument("--plant-cases", nargs="*", default=[], help="only these cases")
    parser.add_argument("--python", default=sys.executable)
    args = parser.parse_args()
    if not args.out and not args.plant:
        parser.error("--out is required")
    args.source_sdc = {mode: os.path.join(args.constraints, f"{args.level}.{mode}.sdc") for mode in MODES}
    args.tech_lef = os.path.join(args.kit, "lef", "asap7_tech_1x_201209.lef")
    args.lyt = os.path.join(args.kit, "KLayout", "asap7.lyt")
    args.rules = os.path.join(args.kit, "rcx_patterns.rules")
    args.script = os.path.abspath(args.script)
    if args.plant:
        try:
            return plant(args)
        except (OSError, ViewError, ValueError) as error:
            print(f"views-fail: FAIL, cases not planted: {error}")
            return 1
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    checks = set(args.checks.split(","))

    verdict = Verdict()
    level = args.level
    views = view_paths(args.views, level)
    block_views = view_paths(args.views, PARTITION) if level == "hpm_top" else None
    needed = list(views.values()) + [args.tech_lef, args.lyt, args.rules, args.settings]
    needed += [args.source_sdc.get(mode, f"no {mode} SDC given") for mode in args.modes]
    if block_views:
        needed += [block_views[key] for key in ("netlist", "spef", "gds")] + [block_views[f"lib_{c}"] for c in CORNERS]
    missing = [path for path in needed if not os.path.isfile(path)]
    verdict.check("inputs", not missing, f"{len(needed) - len(missing)} of {len(needed)} files found"
                  + (f", missing {' '.join(missing[:3])}" if missing else ""))
    if missing:
        print(f"views {level}: FAIL, {len(verdict.failed)} checks failed")
        return 1
    block_lib = block_views["lib_SS"] if block_views else None

    try:
        with open(views["lef"]) as text:
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text.read(), re.M)
        die = (float(size.group(1)), float(size.group(2)))
    except (OSError, AttributeError, ValueError):
        verdict.check("inputs", False, f"no SIZE in {views['lef']}")
        die = (0.0, 0.0)

    # A step that cannot run fails under its own name.
    def guarded(name, step, *arguments):
        try:
            return step(*arguments)
        except (OSError, ViewError, ValueError, KeyError) as error:
            verdict.check(name, False, f"stopped: {error}")
            return None

    gds_result = guarded("gds read", check_gds, verdict, args, level, views, die) if "gds" in checks else None
    if level == "hpm_top" and "gds" in checks and gds_result is not None:
        try:
            own, _units = read_gds(block_views["gds"])
            expected = signature(own, PARTITION)
        except (OSError, ViewError, KeyError) as error:
            expected = f"unreadable: {error}"
        verdict.check("gds partition cell", gds_result.get("partition_signature") == expected,
                      f"the {PARTITION} structure placed at the top "
                      + ("matches" if gds_result.get("partition_signature") == expected else "differs from")
                      + " the partition's own GDS, shapes by layer and references throughout")

    ports = None
    if checks & {"netlist", "spef", "lef", "liberty"}:
        ports = guarded("netlist read", check_netlist, verdict, args, level, views, block_lib)
    if "spef" in checks:
        guarded("spef header", check_spef_header, verdict, args, level, views)
    if "lef" in checks:
        if ports is None:
            verdict.check("lef pins", False, "no netlist ports to compare with")
        else:
            guarded("lef read", check_lef, verdict, args, level, views, ports, gds_result)
    if "liberty" in checks:
        for corner in args.corners:
            guarded(f"liberty {corner} read", check_liberty, verdict, args, level, views, corner, ports or {})
    if "sdc" in checks:
        for mode in args.modes:
            guarded(f"sdc {mode} timing", check_sdc, verdict, args, level, views, mode, block_lib)
    elif "sdc-file" in checks:
        for mode in args.modes:
            guarded(f"sdc {mode} self-contained", check_sdc_file, verdict, views, mode)
    if "model" in checks:
        for corner in args.corners:
            guarded(f"model {corner} ports", check_model, verdict, args, level, views, corner, block_views)

    if verdict.failed:
        print(f"views {level}: FAIL, {len(verdict.failed)} checks failed, first {verdict.failed[0]}")
        return 1
    print(f"views {level}: PASS, every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
