#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes their lengths for the shift bench."""

import argparse
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INVx\d+|CKINVDCx\d+)_ASAP7_75t_[A-Z]+$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []

    def bits(self, name):
        _, width, low = self.ports[name]
        if low is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(low + width - 1, low - 1, -1)]


def read_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            declare(module, tokens)
        elif tokens[0] == "assign":
            sys.exit(f"{path}: assign statements are not traced")
        elif len(tokens) > 2 and tokens[2] == "(":
            module.instances.append((tokens[0], unescape(tokens[1]), connections(tokens[3:-1])))
    return modules


def declare(module, tokens):
    direction = tokens[0]
    rest = tokens[1:]
    width, low = 1, None
    if rest and rest[0] == "[":
        high, low = int(rest[1]), int(rest[3])
        width = high - low + 1
        rest = rest[5:]
    if direction == "wire":
        return
    for name in rest:
        if name != ",":
            module.ports[unescape(name)] = (direction, width, low)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def connections(tokens):
    pins = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            position += 1
            continue
        pin = tokens[position + 1]
        depth = 0
        start = position + 3
        end = start
        while end < len(tokens):
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        pins[pin] = expression(tokens[start:end])
        position = end + 1
    return pins


def expression(tokens):
    """Returns the bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        for part in split_commas(tokens[1:-1]):
            bits.extend(expression(part))
        return bits
    if "'" in tokens[0]:
        return [f"const:{tokens[0]}"]
    name = unescape(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    return [name]


def split_commas(tokens):
    part = []
    for token in tokens:
        if token == ",":
            yield part
            part = []
        else:
            part.append(token)
    if part:
        yield part


class Level:
    """Loads on each net of one module, with the chains of its sub-blocks."""

    def __init__(self, module, blocks):
        self.module = module
        self.loads = {}
        self.scan_flops = set()
        for cell, name, pins in module.instances:
            if PHYSICAL.match(cell):
                continue
            if SCAN_FLOP.match(cell):
                self.scan_flops.add(name)
                self.add_load(pins.get("SI"), ("flop", name, pins))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                self.add_load(pins.get("A"), ("buffer", name, pins, bool(INVERTER.match(cell))))
            elif cell in blocks:
                block = blocks[cell]
                block_module = block["module"]
                for chain, (length, inverted) in block["chains"].items():
                    port_bits = block_module.bits("scan_in")
                    index = port_bits.index(f"scan_in[{chain}]")
                    self.add_load([pins["scan_in"][index]],
                                  ("block", name, pins, chain, length, inverted, index))

    def add_load(self, bits, load):
        if bits:
            self.loads.setdefault(bits[0], []).append(load)

    def trace(self, chain, scan_out_net):
        """Follows one chain from its scan input. Returns flops and partition chains in order."""
        net = f"scan_in[{chain}]"
        steps = []
        inverted = False
        visited = set()
        while True:
            found = []
            self.next_points(net, inverted, found, 0)
            ends = [point for point in found if point[0] == "end"]
            hops = [point for point in found if point[0] != "end"]
            if net == scan_out_net or any(point[1] == scan_out_net for point in ends):
                end_inverted = next((point[2] for point in ends if point[1] == scan_out_net), inverted)
                if hops:
                    raise ChainError(f"chain {chain}: scan_out[{chain}] taps the chain ahead of {describe(hops[0])}")
                return steps, end_inverted
            if not hops:
                raise ChainError(f"chain {chain}: broken after {len(steps)} steps at net {net} "
                                 f"({describe(steps[-1]) if steps else 'scan input'})")
            if len(hops) > 1:
                raise ChainError(f"chain {chain}: net {net} feeds {len(hops)} scan inputs "
                                 f"({', '.join(describe(hop) for hop in hops[:3])})")
            hop = hops[0]
            key = (hop[0], hop[1][1], hop[1][3] if hop[0] == "block" else None)
            if key in visited:
                raise ChainError(f"chain {chain}: loops back to {describe(hop)}")
            visited.add(key)
            steps.append(hop)
            kind, load, hop_inverted = hop
            if kind == "flop":
                net = load[2]["QN"][0]
                inverted = not hop_inverted
            else:
                _, name, pins, sub_chain, length, sub_inverted, index = load
                net = pins["scan_out"][index]
                inverted = hop_inverted ^ sub_inverted

    def next_points(self, net, inverted, found, depth):
        if depth > 64:
            raise ChainError(f"more than 64 buffers behind net {net}")
        if net.startswith("scan_out["):
            found.append(("end", net, inverted))
        for load in self.loads.get(net, []):
            if load[0] == "buffer":
                output = load[2].get("Y")
                if output:
                    self.next_points(output[0], inverted ^ load[3], found, depth + 1)
            else:
                found.append((load[0], load, inverted))


class ChainError(Exception):
    pass


def describe(hop):
    kind, load = hop[0], hop[1]
    if kind == "flop":
        return f"flop {load[1]}"
    return f"{load[1]} chain {load[3]}"


def lengths(level, chains):
    """Traces every chain and checks that each scan flop is on exactly one."""
    result = {}
    errors = []
    seen = {}
    for chain in chains:
        try:
            steps, inverted = level.trace(chain, f"scan_out[{chain}]")
        except ChainError as error:
            errors.append(str(error))
            continue
        flops = 0
        for kind, load, _ in steps:
            if kind == "flop":
                flops += 1
                if load[1] in seen:
                    errors.append(f"flop {load[1]} is on chains {seen[load[1]]} and {chain}")
                seen[load[1]] = chain
            else:
                flops += load[4]
        first = describe(steps[0]) if steps else "none"
        last = describe(steps[-1]) if steps else "none"
        result[chain] = (flops, inverted, first, last, steps)
    off_chain = sorted(level.scan_flops - set(seen))
    if off_chain and not errors:
        errors.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    return result, errors


def parse_ranges(texts):
    ranges = {}
    for text in texts:
        chains, counts = text.split(":")
        low, _, high = counts.partition("-")
        first, _, last = chains.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            ranges[chain] = (int(low), int(high or low))
    return ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="stitched netlist of the top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a sub-block whose chains pass through its instances")
    parser.add_argument("--block-chains", type=int, default=0, help="chains of each sub-block")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plan", action="append", default=[], metavar="CHAINS:LOW-HIGH",
                        help="flop counts that the plan gives, such as 64-70:1312-1313")
    parser.add_argument("--limit", type=int, default=1600)
    parser.add_argument("--header", help="SystemVerilog header for the shift bench")
    parser.add_argument("--table", help="text table of the chains")
    parser.add_argument("--order", help="every chain's flops in shift order, one a line")
    args = parser.parse_args()

    blocks = {}
    for path in args.block:
        for name, module in read_netlist(path).items():
            level = Level(module, {})
            chains, errors = lengths(level, range(args.block_chains))
            if errors:
                sys.exit("\n".join(f"FAIL {path}: {error}" for error in errors))
            blocks[name] = {"module": module,
                            "chains": {chain: (value[0], value[1]) for chain, value in chains.items()}}

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL {args.netlist}: no module {args.top}")
    for name in list(modules):
        if name != args.top and name in blocks:
            del modules[name]
    level = Level(modules[args.top], blocks)
    chains, errors = lengths(level, range(args.chains))

    plan = parse_ranges(args.plan)
    rows = []
    for chain in range(args.chains):
        if chain not in chains:
            continue
        flops, inverted, first, last, steps = chains[chain]
        note = ""
        if flops > args.limit:
            errors.append(f"chain {chain} holds {flops} flops, over {args.limit}")
        if chain in plan and not plan[chain][0] <= flops <= plan[chain][1]:
            low, high = plan[chain]
            note = f"plan {low}-{high}"
            errors.append(f"chain {chain} holds {flops} flops, the plan {low} to {high}")
        rows.append(f"{chain:5d} {flops:6d} {'yes' if inverted else 'no':>8}  {first}  ->  {last}  {note}")

    table = ["chain  flops inverted  first -> last"] + rows
    for error in errors:
        table.append(f"FAIL {error}")
    table.append(f"{'FAIL' if errors else 'PASS'} {len(chains)} of {args.chains} chains traced, "
                 f"{sum(value[0] for value in chains.values())} flops")
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(table) + "\n")
    print("\n".join(table[-1 - len(errors):]))

    if args.order:
        with open(args.order, "w") as out:
            for chain in sorted(chains):
                for position, (kind, load, _) in enumerate(chains[chain][4]):
                    out.write(f"{chain} {position} {load[1]}" + (f" chain {load[3]}" if kind == "block" else "") + "\n")

    # A failed trace leaves no header, so that no bench runs on old lengths.
    if args.header and errors and os.path.exists(args.header):
        os.remove(args.header)
    if args.header and not errors:
        count = args.chains
        length_list = ", ".join(str(chains[chain][0]) for chain in range(count))
        invert_list = ", ".join(str(int(chains[chain][1])) for chain in range(count))
        with open(args.header, "w") as out:
            out.write(f"// Written by scripts/scan_chains.py from {args.netlist}\n")
            out.write(f"localparam int CHAINS = {count};\n")
            out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{length_list}}};\n")
            out.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{invert_list}}};\n")
            out.write(f"localparam int CHAIN_LONGEST = {max(value[0] for value in chains.values())};\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
