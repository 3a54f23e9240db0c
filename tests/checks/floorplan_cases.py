#!/usr/bin/env python3
"""Writes copies of a placed DEF, clean and with one planted fault each, for the floorplan and scan check."""

import argparse
import os
import re
import sys


class Layout:
    """A DEF as lines, with the statements that the cases edit."""

    def __init__(self, path):
        with open(path) as text:
            self.lines = text.read().split("\n")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:40])).group(1))

    def copy(self):
        other = Layout.__new__(Layout)
        other.lines = list(self.lines)
        other.units = self.units
        return other

    def dbu(self, microns):
        return int(round(microns * self.units))

    def section(self, name):
        start = next(i for i, line in enumerate(self.lines) if line.startswith(name + " "))
        end = next(i for i in range(start, len(self.lines)) if self.lines[i] == "END " + name)
        return start, end

    def component(self, name):
        start, end = self.section("COMPONENTS")
        prefix = f"    - {name} "
        for index in range(start, end):
            if self.lines[index].startswith(prefix):
                return index
        sys.exit(f"floorplan_cases: no component {name}")

    def components_of(self, pattern):
        start, end = self.section("COMPONENTS")
        found = []
        for index in range(start, end):
            match = re.match(r"    - (\S+) (\S+) ", self.lines[index])
            if match and re.match(pattern, match.group(2)):
                found.append(match.group(1))
        return found

    def place(self, name, x=None, y=None, orient=None, master=None, new_name=None):
        index = self.component(name)
        match = re.match(r"(    - )(\S+)( )(\S+)( .*\+ \w+ \( )(-?\d+)( )(-?\d+)( \) )(\S+)( ;.*)", self.lines[index])
        if not match:
            sys.exit(f"floorplan_cases: unplaced component {name}")
        parts = list(match.groups())
        if new_name is not None:
            parts[1] = new_name
        if master is not None:
            parts[3] = master
        if x is not None:
            parts[5] = str(x)
        if y is not None:
            parts[7] = str(y)
        if orient is not None:
            parts[9] = orient
        self.lines[index] = "".join(parts)

    def location(self, name):
        match = re.search(r"\+ \w+ \( (-?\d+) (-?\d+) \) (\S+)", self.lines[self.component(name)])
        return int(match.group(1)), int(match.group(2)), match.group(3)

    def pin_lines(self, name):
        start, end = self.section("PINS")
        first = next((i for i in range(start, end) if self.lines[i].startswith(f"    - {name} + NET ")), None)
        if first is None:
            sys.exit(f"floorplan_cases: no pin {name}")
        last = next(i for i in range(first, end) if self.lines[i].rstrip().endswith(";"))
        return first, last

    def move_pin(self, name, x=None, y=None):
        first, last = self.pin_lines(name)
        for index in range(first, last + 1):
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", self.lines[index])
            if match:
                new_x = x if x is not None else match.group(2)
                new_y = y if y is not None else match.group(3)
                self.lines[index] = self.lines[index][:match.start()] + f"+ {match.group(1)} ( {new_x} {new_y} )" + \
                    self.lines[index][match.end():]
                return
        sys.exit(f"floorplan_cases: pin {name} is not placed")

    def pin_layer(self, name, layer):
        first, last = self.pin_lines(name)
        for index in range(first, last + 1):
            if "+ LAYER " in self.lines[index]:
                self.lines[index] = re.sub(r"\+ LAYER \S+", f"+ LAYER {layer}", self.lines[index])
                return
        sys.exit(f"floorplan_cases: pin {name} has no layer")

    def pins_matching(self, pattern):
        start, end = self.section("PINS")
        return [match.group(1) for line in self.lines[start:end] if (match := re.match(r"    - (\S+) \+ NET ", line))
                and re.match(pattern, match.group(1))]

    def add_row(self, y, x0, sites):
        last = max(i for i, line in enumerate(self.lines) if line.startswith("ROW "))
        site = self.lines[last].split()[2]
        self.lines.insert(last + 1, f"ROW ROW_planted {site} {x0} {y} N DO {sites} BY 1 STEP {self.dbu(0.054)} 0 ;")

    def drop_connection(self, inst, pin):
        start, end = self.section("NETS")
        term = f" ( {inst} {pin} )"
        for index in range(start, end):
            if term in self.lines[index]:
                self.lines[index] = self.lines[index].replace(term, "", 1)
                return
        sys.exit(f"floorplan_cases: no connection {inst} {pin}")

    def net_of(self, inst, pin):
        start, end = self.section("NETS")
        term = f"( {inst} {pin} )"
        name = None
        for index in range(start, end):
            match = re.match(r"    - (\S+) ", self.lines[index])
            if match:
                name = match.group(1)
            if term in self.lines[index]:
                return name
        sys.exit(f"floorplan_cases: no connection {inst} {pin}")

    def supply_layer(self, old, new, every=False):
        start, end = self.section("SPECIALNETS")
        changed = 0
        for index in range(start, end):
            if re.search(rf"(ROUTED|NEW) {old} ", self.lines[index]):
                self.lines[index] = re.sub(rf"(ROUTED|NEW) {old} ", rf"\1 {new} ", self.lines[index])
                changed += 1
                if not every:
                    return
        if not changed:
            sys.exit(f"floorplan_cases: no {old} wire in the supply nets")

    def write(self, path):
        with open(path, "w") as out:
            out.write("\n".join(self.lines))


# Partition cases
BANK_D0 = "u_function_table.u_d0.u_macro"
BANK_D1 = "u_function_table.u_d1.u_macro"
BANK_U0 = "u_function_table.u_u0.u_macro"
BANK_U1 = "u_function_table.u_u1.u_macro"
REMAP_HIGH = "u_upstream.u_remap.u_high.u_macro"


def port_cases(clean):
    width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "\n".join(clean.lines[:40])).group(1))
    height = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "\n".join(clean.lines[:40])).group(2))
    d0_x, d0_y, _ = clean.location(BANK_D0)
    u0_x, u0_y, _ = clean.location(BANK_U0)
    d1_x, _, _ = clean.location(BANK_D1)
    flop = clean.components_of(r"SDFH")[0]
    chain_flop = clean.components_of(r"SDFH")[100]
    cases = {}

    def case(name, rule):
        layout = clean.copy()
        cases[name] = (rule, layout)
        return layout

    case("clean", None)
    # A row far above the core doubles the core that the rows span.
    case("utilization", "utilization").add_row(2 * height, clean.dbu(1.08), 100)
    case("halo_row", f"halo {BANK_D0}").add_row(d0_y + clean.dbu(5.4), clean.dbu(1.08), 100)
    case("halo_cell", "halo cells").place(flop, x=clean.dbu(d1_x / clean.units - 0.5), y=clean.dbu(60.0))
    case("spine_pin", "pins spine on north edge").move_pin("up_valid", y=0)
    case("ring_in_pin", "pins ring_in at west end").move_pin("ring_in_valid", x=width // 2)
    case("ring_out_pin", "pins ring_out at east end").move_pin("ring_out_valid", x=width // 10)
    case("clock_pin", "pin core_clk").move_pin("core_clk", x=width // 10)
    case("bank_name", "bank name").place(BANK_D0, new_name="u_function_table.u_bank.u_macro")
    case("bank_set", "function-table banks").place(BANK_U1, master="fakeram_256x64")
    case("mux_channel", "bank-mux channel").place(BANK_D1, x=d1_x + clean.dbu(1.08))
    layout = case("bank_rows", "D banks above U banks")
    layout.place(BANK_D0, y=u0_y)
    layout.place(BANK_U0, y=d0_y)
    case("east_orientation", f"orientation {REMAP_HIGH}").place(REMAP_HIGH, orient="FN")
    case("plain_flop", "scan flops").place(flop, master="DFFHQNx1_ASAP7_75t_R")
    case("off_chain", "every scan flop on a chain").drop_connection(chain_flop, "SI")
    case("pin_layer", "signal pin layers").pin_layer("up_valid", "M7")
    case("supply_layer", "supply layers").supply_layer("M6", "M7")
    return cases


# Top cases
def top_cases(clean):
    port1_x, _, _ = clean.location("u_port1")
    flop = clean.components_of(r"SDFH")[0]
    cases = {}

    def case(name, rule):
        layout = clean.copy()
        cases[name] = (rule, layout)
        return layout

    case("clean", None)
    case("partitions", "partitions").place("u_port7", master="fakeram7_128x64")
    case("orientation", "orientation u_port5").place("u_port5", orient="N")
    case("channel", r"row u_port0\.\.3").place("u_port1", x=port1_x + clean.dbu(1.08))
    case("host_pin", "host pins beside their partitions").move_pin("host0_rx_valid", x=port1_x + clean.dbu(20.0))
    case("east_pin", "QM and ring pins on the east edge").move_pin("qm_out_valid", x=port1_x)
    case("clock_pin", "pin core_clk").move_pin("core_clk", x=clean.dbu(20.0))
    case("plain_flop", "scan flops").place(flop, master="DFFHQNx1_ASAP7_75t_R")
    case("no_m8", "top supply on M8 and M9").supply_layer("M8", "M7", every=True)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF of the level")
    parser.add_argument("--level", required=True, choices=["hpm_port", "hpm_top"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clean = Layout(args.def_file)
    cases = port_cases(clean) if args.level == "hpm_port" else top_cases(clean)
    # A missing DEF must fail as well.
    cases["missing"] = ("inputs", None)
    for name, (rule, layout) in cases.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "expected"), "w") as out:
            out.write((rule or "") + "\n")
        if layout is not None:
            layout.write(os.path.join(folder, "design.def"))
    print(f"floorplan_cases: {len(cases)} cases of {args.level} in {args.out}")


if __name__ == "__main__":
    main()
