#!/usr/bin/env python3
"""Writes a small two-level design, clean and with one planted fault per case, for the flat timing check."""

import argparse
import os

PORTS = {"core_clk": "I", "din": "I", "dout": "O"}
PINS = {"A": "I", "Y": "O", "CLK": "I", "D": "I", "QN": "O"}
PARTITION_PINS = {"core_clk": "I", "din": "I", "dout": "O"}
COPIES = [f"u_port{n}" for n in range(8)]

# Each case and the rule that must fail on it, none for a case that must pass
CASES = {
    "clean": None,
    "slack": "setup",
    "insertion": "insertion",
    "skew": "skew",
    "skew_slow": "skew",
    "derated_bound": None,
    "unannotated": "annotation",
    "unlinked": "linked copies",
    "missing": "inputs",
    "missing_corner": "figures",
    "missing_mode": "figures",
    "unparsed": "log",
}

# Buffers ahead of the whole tree, and on the branch of one late top flop
CLOCK_DEPTH = {"insertion": 30, "derated_bound": 8}
SKEW_DEPTH = {"skew": 12, "skew_slow": 4, "derated_bound": 2}


def partition(chain):
    cells = [("clock_buffer", "BUFx4_ASAP7_75t_R", {"A": "core_clk", "Y": "clock"}),
             ("first", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock", "D": "din", "QN": "stage0"})]
    for stage in range(chain):
        cells.append((f"chain{stage}", "INVx1_ASAP7_75t_R", {"A": f"stage{stage}", "Y": f"stage{stage + 1}"}))
    cells.append(("second", "DFFHQNx1_ASAP7_75t_R", {"CLK": "clock", "D": f"stage{chain}", "QN": "result"}))
    cells.append(("output_buffer", "BUFx2_ASAP7_75t_R", {"A": "result", "Y": "dout"}))
    return cells


def top(case, partition_name):
    clock_depth = CLOCK_DEPTH.get(case, 0)
    cells = [("clock_root", "BUFx4_ASAP7_75t_R", {"A": "core_clk", "Y": "clock_tap0"})]
    for stage in range(clock_depth):
        cells.append((f"clock_delay{stage}", "BUFx2_ASAP7_75t_R", {"A": f"clock_tap{stage}", "Y": f"clock_tap{stage + 1}"}))
    clock = f"clock_tap{clock_depth}"

    # The top's own flops sit one buffer down, level with the partitions' flops.
    cells.append(("top_clock_buffer", "BUFx4_ASAP7_75t_R", {"A": clock, "Y": "top_clock"}))
    cells.append(("input_flop", "DFFHQNx1_ASAP7_75t_R", {"CLK": "top_clock", "D": "din", "QN": "link0"}))
    for index, copy in enumerate(COPIES):
        master = "chk_prt" if case == "unlinked" and index == 5 else partition_name
        cells.append((copy, master, {"core_clk": clock, "din": f"link{index}", "dout": f"link{index + 1}"}))
    cells.append(("output_flop", "DFFHQNx1_ASAP7_75t_R", {"CLK": "top_clock", "D": f"link{len(COPIES)}", "QN": "dout"}))

    # A toggling flop on a late branch of the tree, so that only the skew is off
    late = "top_clock"
    for stage in range(SKEW_DEPTH.get(case, 0)):
        cells.append((f"skew_delay{stage}", "BUFx2_ASAP7_75t_R", {"A": late, "Y": f"skew_tap{stage}"}))
        late = f"skew_tap{stage}"
    cells.append(("toggle_flop", "DFFHQNx1_ASAP7_75t_R", {"CLK": late, "D": "toggle", "QN": "toggle"}))
    return cells


def verilog(name, cells):
    nets = sorted({net for _inst, _master, pins in cells for net in pins.values()} - set(PORTS))
    lines = [f"module {name} (core_clk, din, dout);", "  input core_clk;", "  input din;", "  output dout;"]
    lines += [f"  wire {net};" for net in nets]
    for instance, master, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} {instance} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(name, cells, skipped=()):
    nets = {}
    for instance, master, pins in cells:
        directions = PARTITION_PINS if instance.startswith("u_port") else PINS
        for pin, net in pins.items():
            nets.setdefault(net, []).append((f"{instance}:{pin}", directions[pin]))
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{name}"', '*DATE "flat_cases"', '*VENDOR "flat_cases"',
             '*PROGRAM "flat_cases"', '*VERSION "1"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} {direction}" for port, direction in PORTS.items()]
    lines.append("")
    for net, connections in sorted(nets.items()):
        if net in skipped:
            continue
        nodes = []
        if net in PORTS:
            nodes.append((net, PORTS[net], "*P"))
        nodes += [(node, direction, "*I") for node, direction in connections]
        lines += [f"*D_NET {net} {0.0005 * len(nodes):.6f}", "*CONN"]
        lines += [f"{kind} {node} {direction}" for node, direction, kind in nodes]
        lines.append("*CAP")
        lines += [f"{number} {node} 0.000500" for number, (node, _d, _k) in enumerate(nodes, 1)]
        lines.append("*RES")
        driver = next((node for node, direction, kind in nodes if (direction == "O") != (kind == "*P")), nodes[0][0])
        loads = [node for node, _d, _k in nodes if node != driver]
        lines += [f"{number} {driver} {load} 5.0" for number, load in enumerate(loads, 1)]
        lines += ["*END", ""]
    return "\n".join(lines) + "\n"


SDC = """create_clock -name core_clk -period PERIOD [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock core_clk -reference_pin [get_pins input_flop/CLK] 250 [get_ports din]
set_output_delay -clock core_clk -reference_pin [get_pins output_flop/CLK] 250 [get_ports dout]
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for case in CASES:
        folder = os.path.join(args.out, case)
        os.makedirs(folder, exist_ok=True)
        port_cells = partition(120 if case == "slack" else 4)
        top_cells = top(case, "chk_port")
        skipped = ("stage1", "stage2") if case == "unannotated" else ()
        files = {
            "port.v": verilog("chk_port", port_cells),
            "top.v": verilog("chk_top", top_cells),
            "func.sdc": SDC.replace("PERIOD", "943") + ('puts "clock tree built"\n' if case == "unparsed" else ""),
            "scan.sdc": SDC.replace("PERIOD", "10000"),
        }
        for corner in ("SS", "TT", "FF"):
            files[f"port_{corner}.spef"] = spef("chk_port", port_cells, skipped)
            files[f"top_{corner}.spef"] = spef("chk_top", top_cells)

        # The missing case loses its slow-corner partition parasitics, the missing_corner case has its typical
        # ones cut off in the middle of a net, and the missing_mode case has no scan constraints.
        if case == "missing":
            del files["port_SS.spef"]
        if case == "missing_corner":
            text = files["port_TT.spef"]
            files["port_TT.spef"] = text[:text.index("*CAP", len(text) // 2)] + "*CAP\n1 u_port\n"
        if case == "missing_mode":
            del files["scan.sdc"]
        for name in os.listdir(folder):
            os.remove(os.path.join(folder, name))
        for name, text in files.items():
            with open(os.path.join(folder, name), "w") as target:
                target.write(text)
        with open(os.path.join(folder, "expected"), "w") as target:
            target.write((CASES[case] or "") + "\n")


if __name__ == "__main__":
    main()
