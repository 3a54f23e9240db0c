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

![Top level after routing, run Y](runs/hpm_top-route.png)

## Status

The figures below hold for commit `4022a2a` (layout and sign-off inputs; later commits touch only documents and records) and name the run that gave each
(`runs/runs.rst` holds every layout run, `runs/signoff.csv` the recorded
sign-off figures). Both levels are laid out to GDS on the frozen RTL. The
partition's whole sign-off run 2 ended **SIGNOFF PASS**. The top's whole run
passed 27 checks and missed two, the slew limit on the nets behind `test_mode` and the top grid's IR drop (`runs/hpm_top-signoff-1.rst`). The design is **not signed off** as a whole: `signoff/pending`
lists every sign-off item that does not pass, with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, partition | 943 ps at SS, hold at FF, both modes, 5% derates | setup +36.9 ps, hold +9.8 ps | partition sign-off run 2 (`runs/hpm_port-signoff-2.rst`) |
| Setup and hold, top against the partition views | as above | setup +67.9 ps, hold +7.9 ps; no router or DRC violation | top sign-off run 1 (`runs/hpm_top-signoff-1.rst`) |
| Flat timing across the hierarchy | as above | setup +42.4 ps at SS, hold +7.6 ps at FF, both modes, every net annotated | `make flat-timing` on both sign-off runs |
| Clock insertion and skew across the hierarchy | 600 ps and 100 ps | 516.6 ps latest clock pin at SS; skew 45.1 ps midway between early and late arrivals (111.0 ps if both 5% derates count as skew) | `make flat-timing` |
| Clock insertion inside a partition | 250 ps of the 600 ps | 203 ps mean arrival at SS, skew 22 ps | partition sign-off run 2 |
| Lookup latency, host input register to QM output register | 10 cycles or fewer | 8 cycles | bench `+test=latency` |
| QM side throughput, each direction | 1000 headers per kcycle | 1000 out, 1000 in | bench `+test=workload` |
| One port alone, each direction | 1000 headers per kcycle | 1000 rx, 1000 tx | bench `+test=one_port` |
| Partition size | about 24,000 cells, ceiling 48,000 | 34,214 at synthesis, 41,306 placed after routing | partition sign-off run 2 |
| Top size | about 16,000 cells, ceiling 32,000 | 18,323 at synthesis, 30,310 placed after routing | top sign-off run 1 |
| Partition outline (fixed at RTL freeze) | 54% starting utilization | core 154.224 x 108 um (54.5% at the floorplan, 58.6% after routing), die 156.384 x 110.16 um | run hpm_port-Q, `make check-layout` |
| Top outline and plain channels | channels 12 um or less | die 743.364 x 359.10 um, channels 11.856 to 11.904 um, spine 116.64 um | run hpm_top-Y, `make check-layout` |
| SLVT share at each level | 28% or less | 0% at both levels | `make check-layout` on both final DEFs |
| Routing layers | partition M1-M6, top M1-M7, power M8-M9 | as specified | `make check-layout`, sign-off routing check |
| Scan chains | at most 1,600 flops, one domain each | 8 x 1,302-1,303 per partition, 7 x 1,313-1,314 and 98 at the top; every chain shifts | `make sim-checks` on both final netlists |
| Unknown control outputs after reset | none | none at either level | `make sim-checks` (four-state run) |
| Static IR drop | 1.0% partition plus 2.0% top | partition 0.57%, top 3.64% on VDD and 3.03% on VSS, a miss | sign-off runs |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | partition 99.6% / 98.7%, 30 of 30 and 18 of 20; top 99.7% / 99.0%, 26 of 30 and 19 of 20 | sign-off runs of both levels |

Closed: the specification (`doc/interface.rst`), the plan and both reviews
(`doc/plan.rst`, `doc/design_review.rst`, rows B1 to B5 from the second
review), the protocol models (`make model`), the RTL, now frozen (commit
ef8637a for the partition; the top's reset and ring-controller changes
followed from sign-off and bench findings, see `doc/design_review.rst`), the
testbench with its reference model (twelve runs, in both simulators), the
flow of both levels to GDS with the hand-off views of the partition (LEF and
one Liberty view per corner, each written in a session of its own from an SDC
without `set_driving_cell`), and the own checks with their planted-fault
twins (`runs/own_checks.rst`, which also lists the rules not yet seen to
fail).

Open:
- The top's slew: 17 pins over 0.32 ns at SS (worst 0.42 ns) on the tree of
  `test_mode`, which the func SDC holds constant so that the flow's repair
  skips it. An ECO on the routed database is next (`signoff/pending`).
- The top grid's static IR drop: 3.64% on VDD and 3.03% on VSS against 2.0%,
  at the joins to the partitions, where the flow's own estimate said 1.2%
  (`signoff/pending`).
- The skew figure: the flat check judges the spread midway between early and
  late arrivals (45.1 ps). Read as the latest late against the earliest early
  arrival, with both derates counted, it is 111.0 ps.
- The partition holds 34,214 cells against the first estimate of 24,000 and
  the top 18,323 against 16,000, both under their ceilings.
- Own checks and assertions not yet seen to fail on a planted input are listed
  in `runs/own_checks.rst`; the bench's survivors and known weaknesses in
  `runs/bench.rst`.

CI took 22 minutes on a clean clone (run of 06:53 in `runs/ci.rst`), a
little over its 20-minute aim, because the top's mutant check runs for about
20 minutes.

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
netlists, and the planted-fault twins. It took about two and a half hours on 15 cores in its parts (the top's sign-off run alone 94 minutes).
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
