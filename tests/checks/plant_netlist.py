#!/usr/bin/env python3
"""Writes a copy of a flat netlist with planted faults for the stops of the layout flow and the netlist checks."""

import argparse
import re
import sys


def written(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def instance_span(text, name):
    match = re.search(r"^ +\w+ +" + re.escape(written(name)) + r" *\(", text, re.M)
    if not match:
        sys.exit(f"plant_netlist: no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


def drop_port(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"plant_netlist: no port {port}")
    ports = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    declaration = re.compile(r"^( *)(input|output)( *\[[^\]]*\])? +" + re.escape(port) + r" *;", re.M)
    if not declaration.search(text):
        sys.exit(f"plant_netlist: no declaration of {port}")
    return declaration.sub(r"\1wire\3 " + port + ";", text, count=1)


def rename_prefix(text, old, new):
    pattern = re.compile(r"^( +\w+ +)" + re.escape(written(old).rstrip()), re.M)
    text, count = pattern.subn(lambda match: match.group(1) + written(new).rstrip(), text)
    if count == 0:
        sys.exit(f"plant_netlist: no instance named {old}*")
    print(f"plant_netlist: {count} instances renamed from {old}* to {new}*")
    return text


def remove_instance(text, name):
    start, end = instance_span(text, name)
    print(f"plant_netlist: instance {name} removed")
    return text[:start] + text[end:]


def open_pin(text, name, pin):
    start, end = instance_span(text, name)
    block = text[start:end]
    match = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not match:
        sys.exit(f"plant_netlist: no pin {pin} on {name}")
    print(f"plant_netlist: {name}/{pin} left open, was {match.group(1).strip()}")
    block = block[:match.start()] + f".{pin}()" + block[match.end():]
    return text[:start] + block + text[end:]


def copy_instance(text, name, new, output):
    """A second instance beside the first, on the same inputs, with its output left open."""
    start, end = instance_span(text, name)
    block = text[start:end].replace(written(name), written(new), 1)
    match = re.search(r"\." + output + r"\(([^()]*)\)", block)
    if not match:
        sys.exit(f"plant_netlist: no pin {output} on {name}")
    block = block[:match.start()] + f".{output}()" + block[match.end():]
    print(f"plant_netlist: {new} added as a copy of {name}, with {output} open")
    return text[:end] + "\n" + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--drop-port", metavar="PORT", help="the port leaves the module and its net stays as a wire")
    parser.add_argument("--rename", nargs=2, metavar=("OLD", "NEW"), help="instances whose names begin with OLD")
    parser.add_argument("--remove", metavar="INSTANCE")
    parser.add_argument("--open-pin", nargs=2, metavar=("INSTANCE", "PIN"))
    parser.add_argument("--copy", nargs=3, metavar=("INSTANCE", "NEW", "OUTPUT"))
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.drop_port:
        text = drop_port(text, args.drop_port)
    if args.rename:
        text = rename_prefix(text, *args.rename)
    if args.remove:
        text = remove_instance(text, args.remove)
    if args.open_pin:
        text = open_pin(text, *args.open_pin)
    if args.copy:
        text = copy_instance(text, *args.copy)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
