#!/usr/bin/env python3
"""Writes small stitched netlists, clean and with one broken chain each, for the chain trace of scripts/scan_chains.py."""

import argparse
import os

CHAINS = 4
FLOPS = 6
FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"

# case: (expected failure, chain lengths)
CASES = {
    "clean": (None, [FLOPS] * CHAINS),
    "open_link": ("chain 1: broken after 2 steps", [FLOPS] * CHAINS),
    "loop": ("chain 2: loops back", [FLOPS] * CHAINS),
    "tap": (r"chain 3: scan_out\[3\] taps the chain", [FLOPS] * CHAINS),
    "off_chain": ("1 scan flops are on no chain", [FLOPS] * CHAINS),
    "over_limit": ("chain 0 holds 1601 flops, over 1600", [1601] + [FLOPS] * (CHAINS - 1)),
}


class Netlist:
    def __init__(self):
        self.cells = []
        self.wires = set()

    def flop(self, name, scan_in, output):
        self.wires.update(net for net in (scan_in, output) if not net.startswith("scan_"))
        self.cells.append(f"  {FLOP} {name} (.CLK(clk), .D(d), .SE(scan_en), .SI({scan_in}), .QN({output}));")

    def gate(self, cell, name, source, target):
        self.wires.update(net for net in (source, target) if not net.startswith("scan_"))
        self.cells.append(f"  {cell} {name} (.A({source}), .Y({target}));")

    def text(self):
        lines = ["module chk_chain (clk, d, scan_en, scan_in, scan_out);",
                 "  input clk;", "  input d;", "  input scan_en;",
                 f"  input [{CHAINS - 1}:0] scan_in;", f"  output [{CHAINS - 1}:0] scan_out;"]
        lines += [f"  wire {wire};" for wire in sorted(self.wires)]
        return "\n".join(lines + self.cells + ["endmodule", ""])


def chain(netlist, number, length, fault):
    """One chain: flops in a row, a buffer after the first and an inverter ahead of scan_out."""
    net = f"scan_in[{number}]"
    for position in range(length):
        name = f"c{number}_f{position}"
        output = f"c{number}_q{position}"
        scan_in = net
        if fault == "open_link" and number == 1 and position == 2:
            scan_in = "c1_open"
        if fault == "loop" and number == 2 and position == length - 1:
            output = f"c{number}_q1"
        netlist.flop(name, scan_in, output)
        net = output
        if position == 0:
            netlist.gate(BUFFER, f"c{number}_buffer", net, f"c{number}_buffered")
            net = f"c{number}_buffered"
        if fault == "tap" and number == 3 and position == 2:
            netlist.gate(BUFFER, "c3_tap", net, "scan_out[3]")
    if (fault == "tap" and number == 3) or (fault == "loop" and number == 2):
        return
    netlist.gate(INVERTER, f"c{number}_out", net, f"scan_out[{number}]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for name, (expected, lengths) in CASES.items():
        netlist = Netlist()
        for number, length in enumerate(lengths):
            chain(netlist, number, length, name)
        if name == "off_chain":
            netlist.flop("spare_flop", "d", "spare_q")
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "netlist.v"), "w") as out:
            out.write(netlist.text())
        with open(os.path.join(folder, "expected"), "w") as out:
            out.write((expected or "") + "\n")
    print(f"chain_cases: {len(CASES)} cases in {args.out}")


if __name__ == "__main__":
    main()
