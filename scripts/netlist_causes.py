#!/usr/bin/env python3
"""Buffers and inverters of a flat netlist counted by the cause that their names and neighbours show."""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"netlist_causes: no module {top} in {path}")
    body = match.group(1)
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    cells = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        cells[name.strip()] = (master, pins)
    return ports, cells


def is_output(master, pin):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    return pin in OUTPUT_PINS


def base_name(net):
    return re.sub(r"\[\d+\]$", "", net.strip("\\ "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--examples", type=int, default=3)
    parser.add_argument("netlist")
    args = parser.parse_args()
    ports, cells = read_netlist(args.netlist, args.top)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if is_output(master, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def kind(name):
        master = cells[name][0]
        if master.startswith(("SDF", "DFF", "ASYNC")):
            return "flop"
        if master.startswith("INV"):
            return "inverter"
        if master.startswith(("BUF", "HB")):
            return "buffer"
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith("ICG"):
            return "clock gate"
        return "logic"

    # Inverters by what drives them and what they drive
    causes = Counter()
    examples = defaultdict(list)
    for name, (master, pins) in cells.items():
        if not master.startswith("INV"):
            continue
        source = driver.get(pins.get("A", ""))
        if source is None:
            where = "port" if base_name(pins.get("A", "")) in ports else "undriven"
        else:
            where = kind(source[0])
            if where == "flop":
                where = f"flop {source[1]}"
        sinks = Counter()
        for load, pin in loads.get(pins.get("Y", ""), []):
            sinks[kind(load) + (" D" if kind(load) == "flop" and pin == "D" else "")] += 1
        if base_name(pins.get("Y", "")) in ports:
            sinks["port"] += 1
        shape = "+".join(sorted(sinks)) or "nothing"
        others = len(loads.get(pins.get("A", ""), [])) - 1
        key = f"from {where}, into {shape}, {'sole' if others == 0 else 'shared'} reader"
        causes[key] += 1
        if len(examples[key]) < args.examples:
            examples[key].append(name)

    total = sum(causes.values())
    print(f"inverters: {total}")
    for key, count in causes.most_common():
        print(f"  {count:6d}  {key}  e.g. {', '.join(examples[key])}")

    # Buffers by name
    buffers = Counter()
    buffer_examples = defaultdict(list)
    for name, (master, pins) in cells.items():
        if not master.startswith(("BUF", "HB")):
            continue
        plain = name.strip("\\ ")
        label = re.sub(r"[\d_]+$", "", re.sub(r"\d+", "N", plain.split(".")[-1].split("/")[-1]))
        for prefix in ("hold", "rebuffer", "split", "wire", "input", "output", "clkbuf", "clkload", "delay", "max_cap",
                       "max_length", "load_slew", "buffer"):
            if label.startswith(prefix):
                label = prefix
                break
        if plain.endswith("_port_buffer"):
            label = "port buffer (own)"
        buffers[label] += 1
        if len(buffer_examples[label]) < args.examples:
            buffer_examples[label].append(plain)
    print(f"buffers: {sum(buffers.values())}")
    for label, count in buffers.most_common(25):
        print(f"  {count:6d}  {label}  e.g. {', '.join(buffer_examples[label])}")

    # Repair buffers by the fan-out of the tree they belong to
    def is_repeater(name):
        return cells[name][0].startswith(("BUF", "HB", "INV")) and not name.strip("\\ ").split(".")[-1].startswith(
            ("hold", "clkbuf", "input", "output"))

    def sinks_below(net, seen):
        count = 0
        for load, pin in loads.get(net, []):
            if load in seen:
                continue
            if is_repeater(load):
                seen.add(load)
                count += sinks_below(cells[load][1].get("Y", ""), seen)
            else:
                count += 1
        if base_name(net) in ports:
            count += 1
        return count

    roots = {}
    for name, (master, pins) in cells.items():
        plain = name.strip("\\ ").split(".")[-1]
        if not plain.startswith("rebuffer") or not master.startswith(("BUF", "HB", "INV")):
            continue
        net = pins.get("A", "")
        while net in driver and is_repeater(driver[net][0]):
            net = cells[driver[net][0]][1].get("A", "")
        roots.setdefault(net, 0)
        roots[net] += 1
    if roots:
        bands = Counter()
        band_examples = defaultdict(list)
        for net, count in roots.items():
            fanout = sinks_below(net, set())
            band = "fan-out 32 or more" if fanout >= 32 else "fan-out 8 to 31" if fanout >= 8 else "fan-out under 8"
            bands[band] += count
            if len(band_examples[band]) < args.examples:
                band_examples[band].append(f"{net.strip()} ({fanout} sinks, {count} buffers)")
        print(f"repair buffers by the fan-out of their tree: {sum(bands.values())} on {len(roots)} nets")
        for band, count in bands.most_common():
            print(f"  {count:6d}  {band}  e.g. {'; '.join(band_examples[band])}")

    # Hold buffers by the pins at the end of their string
    ends = Counter()
    end_examples = defaultdict(list)
    for name, (master, pins) in cells.items():
        if not name.strip("\\ ").split(".")[-1].startswith("hold") or not master.startswith(("BUF", "HB")):
            continue
        frontier = [pins.get("Y", "")]
        seen = set()
        found = Counter()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if base_name(net) in ports:
                found["port"] += 1
            for load, pin in loads.get(net, []):
                load_master = cells[load][0]
                if load_master.startswith(("BUF", "HB")):
                    frontier.append(cells[load][1].get("Y", ""))
                elif load_master.startswith(("SDF", "DFF")):
                    found[f"flop {pin}"] += 1
                elif load_master.startswith("fakeram"):
                    found["macro"] += 1
                else:
                    found[kind(load)] += 1
        label = "+".join(sorted(found)) or "nothing"
        ends[label] += 1
        if len(end_examples[label]) < args.examples:
            end_examples[label].append(name.strip("\\ "))
    if ends:
        print(f"hold buffers by end pins: {sum(ends.values())}")
        for label, count in ends.most_common(15):
            print(f"  {count:6d}  {label}  e.g. {', '.join(end_examples[label])}")


if __name__ == "__main__":
    main()
