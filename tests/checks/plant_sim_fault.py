#!/usr/bin/env python3
"""Writes a copy of a netlist with one planted fault for the scan and four-state runs."""

import argparse
import re
import sys


def statements(text):
    """Yields (start, end) of each statement, the semicolon included."""
    start = 0
    for match in re.finditer(";", text):
        yield start, match.end()
        start = match.end()


def instance_span(text, name):
    written = name if re.fullmatch(r"\w+", name) else "\\" + name
    pattern = re.compile(r"^ \w+ " + re.escape(written) + r" +\(", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant_sim_fault: no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end + 1


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not match:
        sys.exit(f"plant_sim_fault: no pin {pin} in {block[:80]}")
    return match.group(1).strip(), match


def skip_link(text, order_path, chain, position):
    """Feeds the flop at position from the one two places ahead, so one flop leaves the chain."""
    flops = {}
    with open(order_path) as order:
        for line in order:
            words = line.split()
            if int(words[0]) == chain and len(words) == 3:
                flops[int(words[1])] = words[2]
    if position < 2 or position not in flops or position - 2 not in flops:
        sys.exit(f"plant_sim_fault: chain {chain} has no flops at {position - 2} and {position}")
    start, end = instance_span(text, flops[position - 2])
    source, _ = pin_net(text[start:end], "QN")
    start, end = instance_span(text, flops[position])
    block = text[start:end]
    old, match = pin_net(block, "SI")
    block = block[:match.start()] + f".SI({source})" + block[match.end():]
    print(f"plant_sim_fault: {flops[position]} takes SI from {flops[position - 2]} ({source}) "
          f"in place of {old}, so {flops[position - 1]} leaves chain {chain}")
    return text[:start] + block + text[end:]


def float_output(text, port):
    """Leaves the input of the cell that drives an output port open."""
    for start, end in statements(text):
        block = text[start:end]
        if re.search(r"\.Y\(" + re.escape(port) + r"\)", block):
            old, match = pin_net(block, "A")
            block = block[:match.start()] + ".A()" + block[match.end():]
            print(f"plant_sim_fault: the driver of {port} has its input {old} left open")
            return text[:start] + block + text[end:]
    sys.exit(f"plant_sim_fault: no buffer drives {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--skip-link", nargs=3, metavar=("ORDER", "CHAIN", "POSITION"),
                        help="chain order from scripts/scan_chains.py --order, chain and flop position")
    parser.add_argument("--float-output", metavar="PORT")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.skip_link:
        text = skip_link(text, args.skip_link[0], int(args.skip_link[1]), int(args.skip_link[2]))
    if args.float_output:
        text = float_output(text, args.float_output)
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
