#!/usr/bin/env python3
"""Flat timing of the top with the partition linked under each copy, judged against the sign-off limits."""

import argparse
import concurrent.futures
import glob
import gzip
import math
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

# Lines that sta may print on a good run. Another timer's lines come from --log-patterns, and a group named
# module picks out a master linked as a black box.
EXPECTED_LOG = [
    re.compile(r"^Warning 198: \S+ line \d+, module (?P<module>\S+) not found\. Creating black box for \S+\.$"),
]


class Verdict:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failed.append(name)


def liberty_copy(kit, corner, srams, folder, flavours):
    libraries = []
    os.makedirs(folder, exist_ok=True)
    for flavour in flavours:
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
    command = [args.timer, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.abspath(args.script)]
    start = time.time()
    with open(os.path.join(folder, "session.log"), "w") as log:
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


def parse_log(path, expected):
    unexpected = []
    black_boxes = set()
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = None
            for pattern in expected:
                match = pattern.match(line)
                if match:
                    break
            if not match:
                unexpected.append(line)
            elif "module" in match.groupdict():
                black_boxes.add(match.group("module"))
    return unexpected, black_boxes


SUMMARY_LINES = {
    "instance": re.compile(r"^instance\t(\S+)\t(\S+)\t(\d+)$"),
    "black_box": re.compile(r"^black_box\t(\S+)\t(\d+)$"),
    "spef": re.compile(r"^spef\t(\S+)\t(\S+)$"),
    "derate": re.compile(r"^derate\tcells\t0\.95\t1\.05\tnets\t0\.95\t1\.05\tsrams\t0\.90\t1\.10\t(\d+)$"),
    "slack": re.compile(r"^slack\t(setup|hold)\t(-?[\d.]+(?:e[-+]?\d+)?)\t(-?[\d.]+(?:e[-+]?\d+)?)$"),
    "sinks": re.compile(r"^sinks\t(\d+)\t(\d+)\t(\d+)$"),
    "arrivals": re.compile(r"^arrivals\t(\d+)$"),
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
    """Clock pin, early and late arrival with the derates, and both again without them."""
    arrivals = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError
                values = [float(field) for field in fields[1:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
                arrivals.append((fields[0], *values))
            except ValueError:
                raise ValueError(f"{path} line {number} unparsed: {line.strip()[:120]}")
    return arrivals


def judge(verdict, args, mode, corner, folder, code, seconds):
    name = f"{mode} {corner}"
    figures = {}
    verdict.check(f"{name} session", code == 0, f"timer exit {code} after {seconds:.0f} s, log {folder}/session.log")
    unexpected, boxed = parse_log(os.path.join(folder, "session.log"), args.expected_log)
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

    if not found["sinks"] or not found["arrivals"]:
        verdict.check(f"{name} clock", False, "no clock sinks or arrivals in the summary")
        return figures
    flops, srams, sram_pins = (int(n) for n in found["sinks"][0])
    try:
        arrivals = parse_arrivals(os.path.join(folder, "arrivals.tsv"))
    except (OSError, ValueError) as error:
        verdict.check(f"{name} clock", False, str(error))
        return figures
    verdict.check(f"{name} clock sinks", flops > 0 and srams == sram_pins == args.srams_per_copy * len(args.instances)
                  and len(arrivals) == flops + sram_pins == int(found["arrivals"][0][0]),
                  f"{flops} flops and {sram_pins} clock pins on {srams} SRAMs of {args.clock}, "
                  f"{args.srams_per_copy * len(args.instances)} SRAMs expected, {len(arrivals)} arrivals")
    if not arrivals:
        return figures

    latest = max(arrivals, key=lambda sink: sink[2])
    figures["insertion"] = latest[2]
    figures["nominal insertion"] = max(sink[4] for sink in arrivals)
    verdict.check(f"{name} insertion", latest[2] <= args.insertion_limit,
                  f"{latest[2]:.1f} ps late arrival with the derate at {latest[0]}, limit {args.insertion_limit:.0f}; "
                  f"{figures['nominal insertion']:.1f} ps without it")

    earliest_pin = min(arrivals, key=lambda sink: sink[3])
    latest_pin = max(arrivals, key=lambda sink: sink[4])
    figures["skew"] = latest_pin[4] - earliest_pin[3]
    figures["bound"] = latest[2] - min(sink[1] for sink in arrivals)
    verdict.check(f"{name} skew", figures["skew"] <= args.skew_limit,
                  f"{figures['skew']:.1f} ps between {earliest_pin[0]} and {latest_pin[0]} without derates, "
                  f"limit {args.skew_limit:.0f}; with both derates the latest late against the earliest early "
                  f"arrival is {figures['bound']:.1f} ps, a bound that is not judged")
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
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--required-corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--required-modes", nargs="+", default=["func", "scan"])
    parser.add_argument("--instances", nargs="+", default=[f"u_port{n}" for n in range(8)])
    parser.add_argument("--srams", nargs="+", default=["fakeram7_128x64", "fakeram_256x64", "fakeram7_256x32"])
    parser.add_argument("--srams-per-copy", type=int, default=7)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--flavours", nargs="+", default=list(THRESHOLD_FLAVOURS), choices=THRESHOLD_FLAVOURS,
                        help="threshold flavours whose Liberty is read")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--insertion-limit", type=float, default=600.0)
    parser.add_argument("--skew-limit", type=float, default=100.0)
    parser.add_argument("--unannotated-limit", type=int, default=10)
    parser.add_argument("--timer", default="sta", help="program that runs the Tcl, with sta's command line")
    parser.add_argument("--log-patterns", help="file of further expected log lines, one regular expression a line")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge-only", action="store_true", help="judge the sessions of an earlier run in --out again")
    args = parser.parse_args()

    verdict = Verdict()
    args.expected_log = list(EXPECTED_LOG)
    if args.log_patterns:
        try:
            with open(args.log_patterns) as patterns:
                args.expected_log += [re.compile(line.rstrip("\n")) for line in patterns
                                      if line.strip() and not line.startswith("#")]
        except (OSError, re.error) as error:
            verdict.check("log patterns", False, f"{args.log_patterns}: {error}")
    modes = []
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        modes.append((mode, path))
    repeated = sorted({mode for mode, _path in modes if [name for name, _p in modes].count(mode) > 1})
    verdict.check("modes", not repeated and all(mode for mode, _path in modes),
                  f"{len(modes)} given" + (f", {' '.join(repeated)} more than once" if repeated else ""))

    # Inputs
    # A session whose files are missing is not run, and its mode and corner then lack their figures.
    shared = [args.top_netlist, args.port_netlist]
    needs = {}
    for mode, sdc in modes:
        for corner in args.corners:
            files = shared + [sdc, args.port_spef.replace("CORNER", corner)]
            if args.top_spef:
                files.append(args.top_spef.replace("CORNER", corner))
            needs[(mode, corner)] = [path for path in files if not os.path.isfile(path)]
    inputs = sorted({path for mode, sdc in modes for path in shared + [sdc]}
                    | {spef.replace("CORNER", corner) for spef in (args.port_spef, args.top_spef) if spef
                       for corner in args.corners})
    missing = [path for path in inputs if not os.path.isfile(path)]
    verdict.check("inputs", not missing, f"{len(inputs) - len(missing)} of {len(inputs)} files found"
                  + (f", missing {' '.join(missing)}" if missing else ""))
    verdict.check("top parasitics", bool(args.top_spef), "given" if args.top_spef else "none given, top nets are unannotated")

    libraries = {}
    for corner in args.corners:
        try:
            libraries[corner] = liberty_copy(args.kit, corner, args.srams, os.path.join(args.out, "liberty", corner),
                                             args.flavours)
        except (OSError, ValueError) as error:
            verdict.check(f"liberty {corner}", False, str(error))

    sessions = [(mode, sdc, corner) for mode, sdc in modes for corner in args.corners
                if not needs[(mode, corner)] and corner in libraries]
    if args.judge_only:
        results = [earlier_session(args, mode, corner) for mode, _sdc, corner in sessions]
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            runs = [pool.submit(run_session, args, mode, sdc, corner, libraries[corner]) for mode, sdc, corner in sessions]
            results = [run.result() for run in runs]

    table = {}
    for (mode, _sdc, corner), (folder, code, seconds) in zip(sessions, results):
        table[(mode, corner)] = (judge(verdict, args, mode, corner, folder, code, seconds), seconds)

    # Every mode at every corner must have given all its figures.
    keys = ("setup", "hold", "insertion", "nominal insertion", "skew", "bound")
    lacking = []
    for mode in dict.fromkeys(args.required_modes + [mode for mode, _sdc in modes]):
        for corner in dict.fromkeys(args.required_corners + args.corners):
            figures = table.get((mode, corner), ({}, 0))[0]
            absent = [key for key in keys if key not in figures]
            if (mode, corner) not in table:
                reason = "not given" if (mode, corner) not in needs else (
                    f"not run, missing {needs[(mode, corner)][0]}" if needs[(mode, corner)] else "not run, no Liberty")
                lacking.append(f"{mode} {corner} ({reason})")
            elif absent:
                lacking.append(f"{mode} {corner} (no {', '.join(absent)})")
    verdict.check("figures", not lacking,
                  f"{len(lacking)} modes and corners without their figures: {'; '.join(lacking)}" if lacking else
                  f"every mode at every corner gave its figures ({len(table)} sessions)")

    print("mode corner setup_wns_ps hold_wns_ps insertion_ps nominal_insertion_ps skew_ps derated_bound_ps "
          "unannotated seconds")
    for (mode, corner), (figures, seconds) in table.items():
        values = [f"{figures[key]:.1f}" if key in figures else "-" for key in keys]
        print(mode, corner, *values, figures.get("unannotated", "-"), f"{seconds:.0f}")
    print(f"flat timing: {len(verdict.failed)} failed" if verdict.failed else "flat timing: all checks passed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
