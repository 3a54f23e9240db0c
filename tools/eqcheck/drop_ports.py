#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top turned into plain wires."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\\?%s\s*(#\s*\(.*?\)\s*)?\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit("drop_ports: no module %s in %s" % (args.top, args.netlist))
    body_end = text.index("endmodule", header.end())
    ports = header.group(2)
    body = text[header.end():body_end]

    for port in args.port:
        # header list
        names = [name.strip() for name in ports.split(",")]
        if port not in names:
            sys.exit("drop_ports: %s is no port of %s" % (port, args.top))
        ports = ",".join(" " + name for name in names if name != port)

        # declaration: the output becomes a wire, declared once
        output = re.compile(r"\boutput\s*(?:wire\s*)?(\[[^\]]*\]\s*)?\\?%s\s*;" % re.escape(port))
        match = output.search(body)
        if not match:
            sys.exit("drop_ports: no output declaration of %s" % port)
        wire = re.compile(r"\bwire\s*(\[[^\]]*\]\s*)?\\?%s\s*;" % re.escape(port))
        if wire.search(body):
            body = body[:match.start()] + body[match.end():]
        else:
            body = body[:match.start()] + "wire %s%s;" % (match.group(1) or "", port) + body[match.end():]

    result = text[:header.start(2)] + ports + text[header.end(2):header.end()] + body + text[body_end:]
    with open(args.copy, "w") as out:
        out.write(result)


if __name__ == "__main__":
    main()
