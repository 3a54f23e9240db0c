# Solwezi-HPM

Solwezi-HPM is the multi-host, function-virtualizing port multiplexer of an
eight-host NIC. It sits between the eight PCIe host controllers and the NIC's
queue manager (QM): it classifies each host header to one of that host's SR-IOV
functions, looks the function up and forwards the header to the QM, and in the
other direction stamps device requests with the host's requester ID, checks
their DMA window, remaps MSI-X vectors and tracks read tags until their
completions return. Payload bypasses the block. The process is ASAP7, and the
target is 1.06 GHz (943 ps) at SS, 0.63 V, 100 C.

The design has two levels: the partition `hpm_port` (one host port, with seven
SRAM macros) is hardened once and placed eight times as `u_port0` to `u_port7`
under the top `hpm_top`, which holds the 8:1 arbiter, the completion return,
the spine stages and the register-ring controller.

![Top level after routing, run AJ](runs/hpm_top-route.png)

## Status

Release 1.0 (tag `v1.0`, commit `b763cb1`) is the signed-off release.
Release 1.1 recovers placed cells with the function, the outlines and every
target but power unchanged: the whole design places 327,127 cells against
363,133. It is **not signed off yet**. `make signoff` on a clean clone of its
commit `f023ada` gave SIGNOFF PASS for the partition (28 checks, and 29 with
the release bars in `signoff run --release` on the same clone,
`runs/hpm_port-signoff-5.rst`), and every own check passed, but the machine's
disk filled while the top's whole run was in its DRC check: 26 of its checks
had passed, the DRC check ended in an error and the run stopped without a
verdict. The DRC check then passed on its own on the same clone, so every top
check has passed, but not in one whole run (`runs/hpm_top-signoff-4.rst`). The figures below name the runs that
gave them; every layout run named is byte-equal to the clone's layouts.
`runs/runs.rst` holds every layout run and `runs/signoff.csv` the recorded
sign-off figures (the partition's of release 1.1, the top's of release 1.0).

| Target | Specification | Release 1.1 | Run |
|---|---|---|---|
| Setup, partition and top | 943 ps at SS, both modes, 5% derates | partition +37.1 ps (1.0: +36.9), top against the partition views +51.1 ps (+77.0) | partition sign-off run 5, top run AJ (`--only`) |
| Hold, partition and top | at FF with 8 ps uncertainty, both modes | partition +11.3 ps (1.0: +9.8), top +9.3 ps (+9.2), both modes | partition sign-off run 5, top run AJ (`--only`) |
| Flat timing across the hierarchy | as above | setup +33.2 ps at SS (1.0: +41.6), hold +1.5 ps at FF (+9.2), both modes | `make flat-timing` |
| Clock insertion and skew across the hierarchy | 600 ps and 100 ps | insertion 514.4 ps at SS (1.0: 464.4); skew without derates 68.4, 50.0, 42.7 ps at SS, TT, FF (59.2, 39.5, 33.5) | `make flat-timing` |
| Lookup latency, host input register to QM output register | 10 cycles or fewer | 8 cycles | bench `+test=latency` |
| Throughput, QM side and one port alone, each direction | 1000 headers per kcycle | 1000 in every case | bench `+test=workload`, `+test=one_port` |
| Partition size | about 24,000 cells, ceiling 48,000 at synthesis | 33,274 at synthesis, 37,190 placed | `runs/hpm_port-U.rst` |
| Top size | about 16,000 cells, ceiling 32,000 at synthesis | 18,323 at synthesis, 29,607 placed | `runs/hpm_top-AJ.rst` |
| Whole design size | about 208,000 placed cells | 327,127 placed, 56 SRAM macros (`doc/plan.rst`, "Planned size") | final DEFs |
| Partition outline | die 17,200 to 17,230 um2 | die 156.384 x 110.16 um (17,227 um2) | goals check |
| Top outline and plain channels | die 266,950 um2 or less, channels 12 um or less | 703.35 x 359.10 um (252,573 um2), channels 11.856 to 11.904 um | goals check, `make check-layout` |
| SLVT share at each level | 28% or less | 0% | `make check-layout` |
| Routing layers | partition M1-M6, top M1-M7, power M8-M9 | as specified | `make check-layout`, routing check |
| Slew on every net, both modes | 0.32 ns at SS | met at both levels | electrical check |
| Scan chains | at most 1,600 flops, one domain each | 8 x 1,302-1,303 per partition; 7 x 1,313-1,314 and 98 at the top; every chain shifts | `make sim-checks` |
| Unknown control outputs after reset | none | none | `make sim-checks` |
| Static IR drop | 1.0% partition plus 2.0% top | partition 0.48% (1.0: 0.57%); the top's ir check passed, its figure lost with the run's report (1.0: 1.85%); the flow's own estimate 1.05% and 1.00% | ir checks of the sign-off runs, `make ir-top` |
| Power at TT | none given | partition 45.50 mW (1.0: 45.40), 0.10 mW more in the clock tree; top 368.3 mW by our sum of the power check's report (1.0: 367.7), of which 364.0 mW are the eight partitions at 45.50 mW | power checks of the sign-off runs |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | partition 99.6% / 98.7%, 30 of 30 and 18 of 20; top coverage and mutants passed, with survivors 3, 8 and 16 as in 1.0 | sign-off runs 5 and 4 |

Open:
- Release 1.1 is not signed off: the top's whole run must be repeated to a
  verdict, and `signoff run --release` must pass at the top, before the tag
  `v1.1` is cut.
- Power at TT is 0.10 mW higher in the partition and 0.6 mW higher at the top
  than in release 1.0, all of it in the partitions' clock trees, whose buffers
  follow the placement (`runs/hpm_port-signoff-5.rst`); the target was no higher.
- Flat hold at FF is +1.5 ps, on `qm_in_data` paths whose budget counts from
  the mean arrival of every register (`runs/hpm_top-AJ.rst`).
- The sign-off DRC deck runs on a sample of windows that the command draws.
- Bench survivors and weaknesses are listed in `runs/bench.rst`, and the
  equivalence rule's 900 s time-out has not been seen to fire.
- The SRAM views have a typical corner only, so SRAM timing and power are
  estimates (derated 10%), and the SRAM layout is not in the kit.
- The whole design is 57% above the requirements' 208,000 placed cells, a
  figure that the structure's registers cannot meet (`doc/plan.rst`).

## Releases

Release 1.1 is being cut from commit `f023ada`; it is not signed off yet (see Status). It changes no RTL and no
test. Synthesis of the partition takes the free register policy, every
register still kept by name and polarity; the scan chains are ordered by clock
leaf once the tree stands; shift paths get a hold repair of their own; the
partition ends routing with a hold repair on extracted wires; the partition's
spine inputs are budgeted from 25 ps; the static test trees are built once and
held; the top's crosstalk cures are off and its hold repair runs in two steps.
`make signoff` now checks every program it calls before its first stage. The
records are `runs/hpm_port-R.rst` to `runs/hpm_port-U.rst` and
`runs/hpm_top-AC.rst` to `runs/hpm_top-AJ.rst`.

| Figure | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| Whole design, placed cells besides taps | 363,133 | 327,127 | U, AJ |
| Partition, placed cells | 41,306 | 37,190 | U |
| Top, placed cells | 32,685 | 29,607 | AJ |
| Partition, synthesis cells | 34,214 | 33,274 | U |
| Hold buffers, partition and top | 3,464 and 2,558 | 419 and 1,252 | U, AJ |

Release 1.0 (tag `v1.0`, commit `b763cb1`) was signed off by `make signoff`
on a clean clone and `signoff run --release` at both levels on 20 December
(`runs/hpm_port-signoff-4.rst`, `runs/hpm_top-signoff-3.rst`).

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the partition's flow through placement with its stops, the
equivalence check of the placed partition against the RTL, the early sign-off
run of each level, the floorplan and scan check, the scan shift and four-state
runs of the placed partition, and the planted-fault twins of the own checks.

The whole sign-off is

    make signoff

which first checks that every program it calls is installed, then builds both
levels from a clean checkout to GDS, runs `signoff run` whole with `--record`
on each level and the project's own checks beside and after them (the grid
estimate, the routed layout checks, the scan shift and four-state runs on the
final netlists, the planted-fault twins and stops, and flat timing at every
corner in both modes). `make views` builds the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC per mode) and reads each back.
`tools/README.rst` lists every target, the tools that run each step and their
versions.

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, OpenSTA (`sta`), Yosys with `read_slang` (for `scripts/unit_sizes.py`),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with the
KLayout module (`$PYTHON_EXE`), `rumur` and a C compiler for the protocol
models, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Layout settings are in `flow/settings.mk`. `build/` holds
every generated file and may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model, the SRAM behavioural models and the Murphi models |
| `tb/` | the top-level testbench, and the scan shift and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings, and the floorplan, power grid, scan, placement, clock tree, routing, ECO, final and view scripts |
| `scripts/` | the kit copy, cell counts, layout, view and flat timing checks, chain tracing and report helpers |
| `tools/` | everything that names a particular tool |
| `designs/`, `signoff/` | design files and sign-off configuration, with the locked limits and the top's bump feed points |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | the runs table, run and sign-off records, the recorded sign-off figures, layout pictures |
| `tests/` | test scenarios, the planted-fault inputs of the own checks and the assertion harnesses |
