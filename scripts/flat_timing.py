#!/usr/bin/env python3
"""Flat timing of the top with the partition linked under each copy, judged against the sign-off limits."""

import argparse
import concurrent.futures
import glob
import gzip
import os
import re
import subprocess
import sys
import time

CORNER_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
CELL_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123"))
THRESHOLD_FLAVOURS = ("RVT", "LVT", "SLVT")

# OpenSTA's clock gate arc carries a when condition, and with the enable or the test input held at 1
# by case analysis it passes no rising edge, so the gated registers would go untimed. The run-time copy
# of the sequential Liberty drops that condition, as sign-off does.
GATE_CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')

# Physical-only cells have no Liberty view and are linked as black boxes.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$")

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


def liberty_copy(kit, corner, srams, folder):
    libraries = []
    os.makedirs(folder, exist_ok=True)
    for flavour in THRESHOLD_FLAVOURS:
        for group, release in CELL_GROUPS:
            found = glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise ValueError(f"expected one {group} {flavour} {corner} library in {kit}, found {len(found)}")
            if group != "SEQ":
                libraries.append(found[0])
                continue
            copy = os.path.join(folder, os.path.basename(found[0]).removesuffix(".gz"))
            with (gzip.open(found[0], "rt") if found[0].endswith(".gz") else open(found[0])) as source:
                lines = source.readlines()
            kept = [line for line in lines if not GATE_CONDITION.match(line)]
            if len(kept) == len(lines):
                raise ValueError(f"no clock gate condition found in {found[0]}")
            with open(copy, "w") as target:
                target.writelines(kept)
            libraries.append(copy)
    for master in srams:
        path = os.path.join(kit, "lib", "NLDM", f"{master}.lib")
        if not os.path.isfile(path):
            raise ValueError(f"no Liberty for {master} in {kit}")
        libraries.append(path)
    return libraries


def run_session(args, mode, sdc, corner, libraries):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    for stale in glob.glob(os.path.join(folder, "*")):
        os.remove(stale)
    environment = dict(os.environ,
                       FLAT_LIBERTY=" ".join(libraries),
                       FLAT_TOP=args.top,
                       FLAT_TOP_NETLIST=args.top_netlist,
                       FLAT_PORT_NETLIST=args.port_netlist,
                       FLAT_TOP_SPEF=args.top_spef.replace("CORNER", corner) if args.top_spef else "",
                       FLAT_PORT_SPEF=args.port_spef.replace("CORNER", corner),
                       FLAT_INSTANCES=" ".join(args.instances),
                       FLAT_SRAMS=" ".join(args.srams),
                       FLAT_SDC=sdc,
                       FLAT_CLOCK=args.clock,
                       FLAT_SUMMARY=os.path.join(folder, "summary.tsv"),
                       FLAT_REPORTS=folder,
                       SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=CORNER_ROLES[corner])
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.abspath(args.script)]
    start = time.time()
    with open(os.path.join(folder, "sta.log"), "w") as log:
        try:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start
    with open(os.path.join(folder, "session.txt"), "w") as record:
        record.write(f"{code} {seconds:.0f}\n")
    return folder, code, seconds


def earlier_session(args, mode, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    try:
        with open(os.path.join(folder, "session.txt")) as record:
            code, seconds = record.read().split()
        return folder, int(code) if code.lstrip("-").isdigit() else code, float(seconds)
    except (OSError, ValueError):
        return folder, "not run", 0.0


def parse_log(path):
    unexpected = []
    black_boxes = set()
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = None
            for pattern in EXPECTED_LOG:
                match = pattern.match(line)
                if match:
                    break
            if not match:
                unexpected.append(line)
            else:
                black_boxes.add(match.group(1))
    return unexpected, black_boxes


SUMMARY_LINES = {
    "instance": re.compile(r"^instance\t(\S+)\t(\S+)\t(\d+)$"),
    "black_box": re.compile(r"^black_box\t(\S+)\t(\d+)$"),
    "spef": re.compile(r"^spef\t(\S+)\t(\S+)$"),
    "derate": re.compile(r"^derate\tcells\t0\.95\t1\.05\tnets\t0\.95\t1\.05\tsrams\t0\.90\t1\.10\t(\d+)$"),
    "slack": re.compile(r"^slack\t(setup|hold)\t(-?[\d.]+(?:e[-+]?\d+)?)\t(-?[\d.]+(?:e[-+]?\d+)?)$"),
    "sinks": re.compile(r"^sinks\t(\d+)\t(\d+)\t(\d+)$"),
    "done": re.compile(r"^done$"),
}


def parse_summary(path):
    found = {key: [] for key in SUMMARY_LINES}
    unparsed = []
    with open(path) as summary:
        for line in summary:
            line = line.rstrip("\n")
            key = line.split("\t")[0]
            match = SUMMARY_LINES[key].match(line) if key in SUMMARY_LINES else None
            if match:
                found[key].append(match.groups())
            else:
                unparsed.append(line)
    return found, unparsed


def parse_annotation(folder):
    """Drivers that are not fully annotated, by kind, and those of them that have loads."""
    counts = {}
    with open(os.path.join(folder, "annotation.rpt")) as report:
        for line in report:
            match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
            if match:
                counts[match.group(2)] = int(match.group(1))
            elif not re.match(r"^ {1,2}\S+$", line.rstrip("\n")):
                raise ValueError(f"annotation.rpt: unparsed line {line.strip()[:120]}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise ValueError("annotation.rpt holds no driver counts")
    loaded = {kind: [] for kind in counts}
    listed = {kind: 0 for kind in counts}
    with open(os.path.join(folder, "unannotated.tsv")) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in counts or not re.match(r"^-?\d+$", fields[2]):
                raise ValueError(f"unannotated.tsv: unparsed line {line.strip()[:120]}")
            if int(fields[2]) < 0:
                raise ValueError(f"unannotated.tsv: driver {fields[1]} not found in the design")
            listed[fields[0]] += 1
            if int(fields[2]) > 0:
                loaded[fields[0]].append(fields[1])
    if listed != counts:
        raise ValueError(f"unannotated.tsv lists {listed}, the report counts {counts}")
    return counts, loaded


def parse_arrivals(path):
    arrivals = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals.append((fields[0], float(fields[1]), float(fields[2])))
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {number} unparsed: {line.strip()[:120]}")
    return arrivals


def judge(verdict, args, mode, corner, folder, code, seconds):
    name = f"{mode} {corner}"
    figures = {}
    verdict.check(f"{name} session", code == 0, f"sta exit {code} after {seconds:.0f} s, log {folder}/sta.log")
    unexpected, boxed = parse_log(os.path.join(folder, "sta.log"))
    verdict.check(f"{name} log", not unexpected,
                  f"{len(unexpected)} unparsed lines" + (f", first: {unexpected[0][:160]}" if unexpected else ""))
    summary_path = os.path.join(folder, "summary.tsv")
    if not os.path.isfile(summary_path):
        verdict.check(f"{name} summary", False, f"no {summary_path}")
        return figures
    found, unparsed = parse_summary(summary_path)
    verdict.check(f"{name} summary", not unparsed and found["done"],
                  ("complete" if found["done"] else "ends early") + f", {len(unparsed)} unparsed lines"
                  + (f", first: {unparsed[0][:160]}" if unparsed else ""))

    instances = {instance: (master, int(children)) for instance, master, children in found["instance"]}
    unlinked = [instance for instance in args.instances
                if instances.get(instance, ("missing", 0))[0] != args.partition or instances.get(instance, ("", 0))[1] == 0]
    verdict.check(f"{name} linked copies", not unlinked and len(instances) == len(args.instances),
                  f"{len(args.instances) - len(unlinked)} of {len(args.instances)} copies linked to {args.partition}"
                  + (f", first unlinked {unlinked[0]} ({instances.get(unlinked[0], ('missing', 0))[0]})" if unlinked else ""))
    unknown = sorted({master for master, _count in found["black_box"] if not PHYSICAL_ONLY.match(master)} |
                     {master for master in boxed if not PHYSICAL_ONLY.match(master)})
    verdict.check(f"{name} unlinked cells", not unknown,
                  f"{len(unknown)} masters without a view" + (f", first {unknown[0]}" if unknown else ""))

    spefs = {scope for scope, _path in found["spef"]}
    top_spef = [path for scope, path in found["spef"] if scope == "top"]
    verdict.check(f"{name} parasitics read", spefs >= set(args.instances) | {"top"} and top_spef and top_spef[0] != "none",
                  f"{len(spefs & set(args.instances))} partition copies, top {top_spef[0] if top_spef else 'not reached'}")
    verdict.check(f"{name} derates", len(found["derate"]) == 1 and int(found["derate"][0][0]) == len(args.srams),
                  "5% on cells and nets, 10% on the SRAM views" if found["derate"] else "not set")
    try:
        counts, loaded = parse_annotation(folder)
        missing = len(loaded["unannotated"]) + len(loaded["partially unannotated"])
        first = (loaded["unannotated"] + loaded["partially unannotated"] + [""])[0]
        verdict.check(f"{name} annotation", missing <= args.unannotated_limit,
                      f"{len(loaded['unannotated'])} unannotated and {len(loaded['partially unannotated'])} partly annotated "
                      f"drivers with loads, limit {args.unannotated_limit}"
                      + (f", first {first}" if first else "")
                      + f" ({counts['unannotated'] + counts['partially unannotated'] - missing} drivers without loads left out)")
        figures["unannotated"] = missing
    except (OSError, ValueError) as error:
        verdict.check(f"{name} annotation", False, str(error))

    slack = {side: (float(worst), float(total)) for side, worst, total in found["slack"]}
    for side in ("setup", "hold"):
        if side in slack:
            worst, total = slack[side]
            figures[side] = worst
            verdict.check(f"{name} {side}", worst >= 0, f"WNS {worst:.1f} ps, TNS {total:.1f} ps, paths in {folder}/{side}.rpt")
        else:
            verdict.check(f"{name} {side}", False, "no slack in the summary")

    if not found["sinks"]:
        verdict.check(f"{name} clock", False, "no clock sinks in the summary")
        return figures
    flops, srams, sram_pins = (int(n) for n in found["sinks"][0])
    try:
        arrivals = parse_arrivals(os.path.join(folder, "arrivals.tsv"))
    except (OSError, ValueError) as error:
        verdict.check(f"{name} clock", False, str(error))
        return figures
    verdict.check(f"{name} clock sinks", flops > 0 and srams == sram_pins == args.srams_per_copy * len(args.instances)
                  and len(arrivals) == flops + sram_pins,
                  f"{flops} flops and {sram_pins} clock pins on {srams} SRAMs of {args.clock}, "
                  f"{args.srams_per_copy * len(args.instances)} SRAMs expected")
    if not arrivals:
        return figures
    latest = max(arrivals, key=lambda sink: sink[2])
    middle = sorted(arrivals, key=lambda sink: (sink[1] + sink[2]) / 2)
    earliest_pin, latest_pin = middle[0], middle[-1]
    skew = (latest_pin[1] + latest_pin[2]) / 2 - (earliest_pin[1] + earliest_pin[2]) / 2
    figures["insertion"] = latest[2]
    figures["skew"] = skew
    verdict.check(f"{name} insertion", latest[2] <= args.insertion_limit,
                  f"{latest[2]:.1f} ps late arrival at {latest[0]}, limit {args.insertion_limit:.0f}")
    late_spread = latest[2] - min(sink[2] for sink in arrivals)
    with_derates = latest[2] - min(sink[1] for sink in arrivals)
    verdict.check(f"{name} skew", skew <= args.skew_limit,
                  f"{skew:.1f} ps between {earliest_pin[0]} and {latest_pin[0]} (midway between early and late), "
                  f"limit {args.skew_limit:.0f}; late arrivals alone spread {late_spread:.1f} ps, and the latest late "
                  f"against the earliest early arrival is {with_derates:.1f} ps")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="hpm_top")
    parser.add_argument("--partition", default="hpm_port")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-spef", default="", help="CORNER stands for the corner's name; empty for none, which fails")
    parser.add_argument("--port-spef", required=True, help="CORNER stands for the corner's name")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--instances", nargs="+", default=[f"u_port{n}" for n in range(8)])
    parser.add_argument("--srams", nargs="+", default=["fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"])
    parser.add_argument("--srams-per-copy", type=int, default=7)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--insertion-limit", type=float, default=600.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge-only", action="store_true", help="judge the sessions of an earlier run in --out again")
    args = parser.parse_args()

    verdict = Verdict()
    modes = []
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        modes.append((mode, path))
    inputs = [args.top_netlist, args.port_netlist] + [path for _mode, path in modes]
    for corner in args.corners:
        inputs.append(args.port_spef.replace("CORNER", corner))
        if args.top_spef:
            inputs.append(args.top_spef.replace("CORNER", corner))
    missing = [path for path in inputs if not os.path.isfile(path)]
    verdict.check("inputs", not missing, f"{len(inputs) - len(missing)} of {len(inputs)} files found"
                  + (f", missing {' '.join(missing)}" if missing else ""))
    verdict.check("top parasitics", bool(args.top_spef), "given" if args.top_spef else "none given, top nets are unannotated")
    if missing:
        print(f"flat timing: {len(verdict.failed)} failed")
        return 1
    try:
        libraries = {corner: liberty_copy(args.kit, corner, args.srams, os.path.join(args.out, "liberty", corner))
                     for corner in args.corners}
    except (OSError, ValueError) as error:
        verdict.check("liberty", False, str(error))
        print(f"flat timing: {len(verdict.failed)} failed")
        return 1

    sessions = [(mode, sdc, corner) for mode, sdc in modes for corner in args.corners]
    if args.judge_only:
        results = [earlier_session(args, mode, corner) for mode, _sdc, corner in sessions]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            runs = [pool.submit(run_session, args, mode, sdc, corner, libraries[corner]) for mode, sdc, corner in sessions]
            results = [run.result() for run in runs]

    table = []
    for (mode, _sdc, corner), (folder, code, seconds) in zip(sessions, results):
        figures = judge(verdict, args, mode, corner, folder, code, seconds)
        table.append((mode, corner, figures, seconds))
    print("mode corner setup_wns_ps hold_wns_ps insertion_ps skew_ps unannotated seconds")
    for mode, corner, figures, seconds in table:
        values = [f"{figures[key]:.1f}" if key in figures else "-" for key in ("setup", "hold", "insertion", "skew")]
        print(mode, corner, *values, figures.get("unannotated", "-"), f"{seconds:.0f}")
    print(f"flat timing: {len(verdict.failed)} failed" if verdict.failed else "flat timing: all checks passed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
