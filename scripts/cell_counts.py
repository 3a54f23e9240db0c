#!/usr/bin/env python3
"""Cells of a flat netlist by kind and threshold voltage, and the SLVT share against its limit."""
import argparse
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}


def kind_of(cell):
    if not cell.endswith(tuple("_ASAP7_75t" + suffix for suffix in VT_SUFFIX)):
        return "macros"
    name = cell.split("_ASAP7")[0]
    if name.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flops"
    if name.startswith("ICG"):
        return "clock gates"
    if name.startswith(("BUF", "HB")):
        return "buffers"
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def vt_of(cell):
    for suffix, vt in sorted(VT_SUFFIX.items(), key=lambda item: -len(item[0])):
        if cell.endswith("_ASAP7_75t" + suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = re.search(r"\bmodule\s+\\?%s\b(.*?)\bendmodule\b" % re.escape(args.top), text, re.S)
    if not module:
        sys.exit("cell_counts: no module %s in %s" % (args.top, args.netlist))
    cells = [match.group(1) for match in INSTANCE.finditer(module.group(1)) if match.group(1) not in KEYWORDS]
    if not cells:
        sys.exit("cell_counts: no instance found in %s" % args.top)

    kinds = Counter(kind_of(cell) for cell in cells)
    # taps and fillers are left out of the shares
    vts = Counter(vt_of(cell) for cell in cells if vt_of(cell) and kind_of(cell) != "physical")
    standard = sum(vts.values())

    print("%s: %d cells in %s" % (args.top, len(cells), args.netlist))
    for kind in ("flops", "clock gates", "macros", "logic", "buffers", "physical"):
        if kinds[kind] or kind != "physical":
            print("  %-12s %7d" % (kind, kinds[kind]))
    for vt in ("RVT", "LVT", "SLVT", "SRAM"):
        share = 100.0 * vts[vt] / standard if standard else 0.0
        print("  %-12s %7d  %5.1f%% of standard cells" % (vt, vts[vt], share))
    for macro, count in sorted(Counter(cell for cell in cells if kind_of(cell) == "macros").items()):
        print("  macro %s x %d" % (macro, count))

    slvt = 100.0 * vts["SLVT"] / standard if standard else 0.0
    if slvt > args.max_slvt_pct:
        print("cell_counts: FAIL, SLVT is %.1f%% of %d standard cells, above %.0f%%" % (slvt, standard, args.max_slvt_pct))
        sys.exit(1)
    print("cell_counts: SLVT %.1f%% of %d standard cells (limit %.0f%%)" % (slvt, standard, args.max_slvt_pct))


if __name__ == "__main__":
    main()
