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

![Top level after placement, run N](runs/hpm_top-place.png)

## Status

The figures below hold for commit `cedc864` (RTL, flow and bench; no input of the layout runs changed after them) and name the run that gave
each (`runs/runs.rst` holds every layout run). Both levels are placed, and the
partition also has a clock tree, a clean route, a GDS and routed views. The
top has no clock tree or route yet. The partition's first whole sign-off run
passed every check but the gate-level simulation, the netlist structure
(since listed) and the record of figures. The design is **not signed off**:
`signoff/pending` lists every sign-off item that does not pass, with its
reason.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slow corner, at placement | 943 ps, setup uncertainty 28 ps, 5% derates | partition +49.7 ps, top +29.9 ps worst slack (ideal clocks) | layout runs `hpm_port` O, `hpm_top` N |
| Partition after routing | setup and hold met in both modes at every corner | setup +29.3 ps, hold +13.0 ps, no router or DRC violation | partition sign-off run 1 (`runs/hpm_port-signoff-1.rst`) |
| Lookup latency, host input register to QM output register | 10 cycles or fewer | 8 cycles | bench `+test=latency` |
| QM side throughput, each direction | 1000 headers per kcycle | 1000 out, 1000 in | bench `+test=workload` |
| One port alone, each direction | 1000 headers per kcycle | 1000 rx, 1000 tx | bench `+test=one_port` |
| Partition size | about 24,000 cells, ceiling 48,000 | 33,239 cells at synthesis with 24 tracker entries, 39,454 placed after routing | synthesis of 01:18, layout run O |
| Top size | about 16,000 cells, ceiling 32,000 | 18,253 cells at synthesis | synthesis of 00:20 |
| Partition utilization | 54% | 54.5% at floorplan, 58.4% after routing, die 155.95 x 110.16 um | layout run O |
| Plain channels between partitions | 12 um or less | 11.86 to 11.90 um, top die 741.64 x 359.10 um | layout run N |
| SLVT share at each level | 28% or less | 0% at both levels (RVT and LVT) | synthesis |
| Scan chains | eight per partition, at most 1,600 flops each | 1,302 to 1,303 flops per partition chain, 1,312 to 1,313 and 98 at the top | layout runs O and N, own check |
| Clock insertion inside a partition | 250 ps of the 600 ps | 198 ps mean arrival at SS, skew 30 ps | partition sign-off run 1 |
| Clock insertion and skew across the hierarchy | 600 ps and 100 ps | not measured, no top clock tree yet | |
| Routing layers | partition M1-M6, top M1-M7, power M8-M9 | partition routed on M1-M6; top settings checked by the own check | layout run O, own check |
| Static IR drop | 1.0% partition plus 2.0% top | partition 0.57%, top not run | partition sign-off run 1 |

Closed: the specification (`doc/interface.rst`), the plan and its review
(`doc/plan.rst`, `doc/design_review.rst`), the protocol models (`make model`),
the RTL at full size, the self-checking testbench with its reference model
(eleven runs passing in about 34 s, coverage 99.6% of lines and 98.5% of
branches, mutants caught at or above both bars at both levels: 26 of 30 and
18 of 20 at the top, 30 of 30 and 17 of 20 at the partition), constraints by level
and mode, synthesis, equivalence of the placed partition with its RTL, and
placement of both levels within the timing target.

Open: the gate-level simulation of the partition (the `flr_pf` run fails on
the netlist while the RTL passes it, see `runs/hpm_port-signoff-1.rst`), the
top's clock tree, routing, GDS and hand-off views, the whole sign-off run of
the top, flat timing across the hierarchy, the scan shift and four-state
simulations, and the recorded sign-off figures (`runs/signoff.csv`). CI took 22
minutes on a clean clone (run of 03:20 in `runs/ci.rst`), a little over its
20-minute aim, because the top's mutant check runs for about 20 minutes. The own checks that have not yet been seen to fail are listed in
`runs/own_checks.rst`.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the partition's flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the equivalence check of the placed partition against
the RTL, the early sign-off run of each level, the floorplan and scan check,
the scan shift and four-state runs of the placed partition, and the
planted-fault twins of the own checks.

The whole sign-off is

    make signoff

which builds both levels from a clean checkout to GDS, runs `signoff run` whole
on `signoff/hpm_port.toml` and then on `signoff/hpm_top.toml`, and then the
project's own checks on their outputs: flat timing across the hierarchy, the
routed layout checks, the scan shift and four-state runs on the final
netlists, and the planted-fault twins. It takes about three hours on 15 cores.
Other targets:

| Target | What it does |
|---|---|
| `make kit`, `make kit-test` | the build's copy of the ASAP7 platform without the withdrawn `fakeram_256x128`, and the test that synthesis refuses that shape |
| `make bench`, `make bench-sim` | the testbench runs in Verilator and in the four-state simulator |
| `make model` | the Murphi models (needs the Debian package `rumur`; not in CI) |
| `make synth-port`, `make synth-top` | synthesis of each level |
| `make place-port`, `make cts-port`, `make route-port`, `make final-port` | the partition's floorplan, grid, scan, placement, clock tree, routing, final database, GDS and routed views |
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the same for the top, against the routed partition views, with the merged GDS and the bump feed points |
| `make flat-timing` | flat timing of both levels from their sign-off outputs, in both modes at SS and FF |
| `make check-layout` | the partition's frozen outline, plain channels, SLVT share and routing layers of the routed levels |
| `make sim-checks` | scan shift through every chain and the four-state run after reset, at both levels |
| `make checks-fail` | the planted-fault twins of flat timing and the layout checks |
| `make check-floorplan`, `make check-floorplan-top` | the own floorplan and scan check of the placed levels |

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenSTA (`sta`), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Python 3 with the KLayout module (`$PYTHON_EXE`), and the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`, which also says which tool runs each step. `build/` holds
every generated file and may be a link to a cache folder.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model, the SRAM behavioural models and the Murphi models |
| `tb/` | the top-level testbench, and the scan shift and four-state benches (`tb/scan`, `tb/xcheck`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and final scripts of each level |
| `scripts/` | the kit copy, cell counts, the floorplan, layout and flat timing checks, chain tracing and report helpers |
| `tools/` | everything that names a particular tool |
| `designs/`, `signoff/` | design files and sign-off configuration, with the locked limits and the top's bump feed points |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | the runs table, run and sign-off records, the recorded sign-off figures, layout pictures and report excerpts |
| `tests/cases/`, `tests/checks/` | test scenarios written for the project, and the planted-fault inputs of the own checks |
