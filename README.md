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

![Top level after routing, run AB](runs/hpm_top-route.png)

## Status

Both levels are **signed off**. The figures below come from the release run:
`make signoff` on a clean clone of commit `b763cb1` with `build/` empty
(20 December, 16:46 to 19:48), which exited 0. It gave **SIGNOFF PASS** for
the partition (28 checks, `runs/hpm_port-signoff-4.rst`) and for the top (29
checks, `runs/hpm_top-signoff-3.rst`), and every own check in it passed. On
the same clone `signoff run --release` gave SIGNOFF PASS for both levels
with the release bars applied (partition 29 checks, top 30, each with its
record matched). `signoff/pending` lists nothing. Later commits
hold records and documents only. `runs/runs.rst` holds every layout run and
`runs/signoff.csv` the recorded sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup and hold, partition | 943 ps at SS, hold at FF, both modes, 5% derates | setup +36.9 ps, hold +9.8 ps | partition sign-off run 4 |
| Setup and hold, top against the partition views | as above | setup +77.0 ps, hold +9.2 ps; no router violation | top sign-off run 3 |
| Flat timing across the hierarchy | as above | setup +41.6 ps at SS, hold +9.2 ps at FF, both modes, every net annotated | `make flat-timing` in the release run |
| Clock insertion and skew across the hierarchy | 600 ps and 100 ps | insertion 464.4 ps at SS (latest clock pin, late derate); skew without derates, the judged figure, 59.2, 39.5 and 33.5 ps at SS, TT and FF; latest late against earliest early with both derates 100.4 ps at SS, a bound that is not judged | `make flat-timing` in the release run |
| Clock insertion inside a partition | 250 ps of the 600 ps | 203 ps mean arrival at SS, skew 22 ps | partition sign-off run 4 |
| Lookup latency, host input register to QM output register | 10 cycles or fewer | 8 cycles | bench `+test=latency`, sign-off bench check |
| QM side throughput, each direction | 1000 headers per kcycle | 1000 out, 1000 in | bench `+test=workload` |
| One port alone, each direction | 1000 headers per kcycle | 1000 rx, 1000 tx | bench `+test=one_port` |
| Partition size | about 24,000 cells, ceiling 48,000 | 34,214 at synthesis, 41,306 placed after routing | partition sign-off run 4 |
| Top size | about 16,000 cells, ceiling 32,000 | 18,323 at synthesis, 32,685 placed after routing | top sign-off run 3 |
| Whole design size | about 208,000 placed cells | 292,035 at synthesis and 363,133 placed after routing, with 56 SRAM macros; 75% above the requirements' figure, which the plan now derives from the registers each unit needs (`doc/plan.rst`, "Planned size") | `scripts/unit_sizes.py` on the synthesis netlists, and the final DEFs |
| Partition outline (fixed at RTL freeze) | die 17,200 to 17,230 um2 | core 154.224 x 108 um (58.6% after routing), die 156.384 x 110.16 um (17,227 um2) | partition sign-off run 4 (goals check) |
| Top outline and plain channels | die 266,950 um2 or less; channels 12 um or less | die 703.35 x 359.10 um (252,573 um2), east region 40 um, channels 11.856 to 11.904 um, spine 116.64 um | top sign-off run 3 (goals check), `make check-layout` |
| SLVT share at each level | 28% or less | 0% at both levels | `make check-layout` in the release run |
| Routing layers | partition M1-M6, top M1-M7, power M8-M9 | as specified | `make check-layout`, sign-off routing check |
| Slew on every net, both modes | 0.32 ns at SS | met at both levels | sign-off electrical check, both runs |
| Scan chains | at most 1,600 flops, one domain each | 8 x 1,302-1,303 per partition; 7 x 1,313-1,314 and 98 at the top; every chain shifts | `make sim-checks` in the release run |
| Unknown control outputs after reset | none | none at either level | `make sim-checks` (four-state run) |
| Static IR drop | 1.0% partition plus 2.0% top | partition 0.57%; top 1.85% on VDD and 1.76% on VSS (12.9 and 12.3 mV); the flow's own estimate 1.05% and 0.94% | both sign-off runs (ir check); `make ir-top` in the release run |
| Power at TT | none given | partition 45.4 mW, top 367.7 mW with the eight partitions (363.2 mW in the 56 SRAMs) | both sign-off runs |
| Coverage, mutants | 90% lines and branches; 85% of 30 and 70% of 20 mutants | partition 99.6% / 98.7%, 30 of 30 and 18 of 20; top 99.7% / 99.0%, 27 of 30 and 20 of 20 | both sign-off runs (survivors listed in `runs/bench.rst`) |
| Hand-off views | every view built and read back by another tool | 110 read-back checks pass; models within 2.7 ps of flat timing at every corner, hand-off SDC budgets equal to the project SDC's in both modes | `make views`, run 3 (`runs/views.rst`) |

Closed: the specification (`doc/interface.rst`, which gives the outcome
wherever table writes, lookups, FLRs, timeouts and ring accesses meet), the
plan and both reviews (`doc/plan.rst`, `doc/design_review.rst`), the protocol
models (`make model`), the RTL, frozen since commit ef8637a for the partition
and since the top's reset and ring-controller changes, the testbench with its
reference model (twelve runs, in both simulators), the flow of both levels to
GDS with a routed-database ECO stage at the top, sign-off of both levels, the
hand-off views and their read-back (`make views`), the integration notes
(`doc/integration.rst`), and the own checks: every rule listed in
`runs/own_checks.rst` has been seen to fail on a planted input except the
equivalence rule's 900 s time-out, which has no variable to shorten it.

Open:
- The sign-off DRC deck runs on a sample of windows that the sign-off command
  draws (39 of 192 in the partition, 512 of 2,556 at the top); the other
  windows were not run.
- The whole design is about 363,000 placed cells against the requirements'
  208,000; both levels are under their ceilings (`doc/plan.rst`).
- Bench survivors and weaknesses are listed in `runs/bench.rst` (top mutants
  3, 8 and 16; partition control mutants 99 and 101; the own-queue step cannot
  see from the ports that the queues filled). The equivalence rule's 900 s
  time-out has not been seen to fire.
- The SRAM views have a typical corner only, so SRAM timing and power are
  estimates (derated 10%), and the SRAM layout is not in the kit.
- The flow's own flat report (`flow/hpm_top/flat.tcl`, not a check) reads
  the partitions' parasitics twice, which may count their wire load twice;
  the judged flat timing (`make flat-timing`) reads each once.
- CI time depends on the cores it is given: 847 s on the CI machine for
  commit b32203e and 955 s on 14 cores here, but 1,578 s on six
  (`runs/ci.rst`).

## Release 1.0

- Release commit: `b763cb1` (tag `v1.0`). `make signoff` ran on a clean
  clone of it and exited 0; both levels SIGNOFF PASS (partition run 4, top
  run 3). Its `--record` left the partition's rows of `runs/signoff.csv`
  unchanged and rewrote the top's (commit ea94567).
- Release runs: `signoff run --release` on the same clone, SIGNOFF PASS for
  the partition (29 checks, 17:30 to 18:19, `runs/hpm_port-signoff-4.rst`)
  and the top (30 checks, 19:01 to 20:43, `runs/hpm_top-signoff-3.rst`).
- Design: `hpm_top` with eight `hpm_port` copies, 703.35 x 359.10 um, 56
  SRAM macros, layout runs hpm_port-Q and hpm_top-AB as rebuilt by the
  release run.
- Views: `make views` builds GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF and an SDC per mode of each level, and reads each back; run 3 on the
  release run's layouts passed (`runs/views.rst`). The integration notes are
  `doc/integration.rst`.
- Known limits: the SRAM views have a typical corner only, so the SRAM timing
  and power figures are estimates (derated 10%); the DRC deck ran on sampled
  windows; the bench leaves top mutants 3, 8 and 16 and partition control
  mutants 99 and 101 alive, with the reasons in `runs/bench.rst`; the
  equivalence rule's time-out has not been seen to fire; the whole design is
  75% above the requirements' cell figure.

## Building and testing

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels (the top's mutant check first, on cores of its own), the
partition's flow through placement (which stops on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence check of the placed partition against the RTL, the early
sign-off run of each level, the floorplan and scan check, the scan shift and
four-state runs of the placed partition, the planted-fault twins of the own
checks and the planted assertion cases.

The whole sign-off is

    make signoff

which builds both levels from a clean checkout to GDS, runs `signoff run`
whole with `--record` on `signoff/hpm_port.toml` and then on
`signoff/hpm_top.toml`, and the project's own checks beside and after them:
the flow's own grid estimate, the routed layout checks, the scan shift and
four-state runs on the final netlists, the planted-fault twins, the planted
stops of the flow (`make stops-fail`), and flat timing across the hierarchy
at every corner in both modes. On 15 cores the layout of both levels took about 15 minutes and the partition's sign-off run 40.

Other targets:

| Target | What it does |
|---|---|
| `make kit`, `make kit-test` | the build's copy of the ASAP7 platform without the withdrawn `fakeram_256x128`, and the test that synthesis refuses that shape |
| `make bench`, `make bench-sim` | the testbench runs in Verilator and in the four-state simulator |
| `make assertions-fail` | each RTL assertion fired once on a planted input |
| `make model` | the Murphi models (needs the Debian package `rumur`; not in CI) |
| `make synth-port`, `make synth-top` | synthesis of each level |
| `make place-port`, `make cts-port`, `make route-port`, `make final-port` | the partition's floorplan, grid, scan, placement, clock tree, routing, final database, GDS and routed views |
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the same for the top, against the routed partition views, with the routed-database ECO stage, the merged GDS and the bump feed points |
| `make ir-top` | the flow's own estimate of the top grid's static drop, with each partition at the power of its sign-off run |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) and their read-back |
| `make flat-timing` | flat timing of both levels from their sign-off outputs, both modes at SS, TT and FF |
| `make check-layout` | the partition's frozen outline, plain channels, SLVT share and routing layers of the routed levels |
| `make sim-checks` | scan shift through every chain and the four-state run after reset, at both levels |
| `make checks-fail`, `make stops-fail` | the planted-fault twins of flat timing and the layout checks, and the planted stops of the flow, kit test, reports, models and simulations |
| `make check-floorplan`, `make check-floorplan-top` | the own floorplan and scan check of the placed levels |

Required tools: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, OpenSTA (`sta`), Yosys with `read_slang` (for `scripts/unit_sizes.py`),
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python 3 with the
KLayout module (`$PYTHON_EXE`), `rumur` for the protocol models, and the
synthesis, layout, simulation and equivalence tools listed with their versions
in `tools/README.rst`, which also says which tool runs each step. Layout
settings (threads, the partition outline, clock-tree bounds) are in
`flow/settings.mk`. `build/` holds every generated file and may be a link to a
cache folder.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model, the SRAM behavioural models and the Murphi models |
| `tb/` | the top-level testbench, and the scan shift and four-state benches (`tb/scan`, `tb/xcheck`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings, and the floorplan, power grid, scan, placement, clock tree, routing, ECO, final and view scripts of each level |
| `scripts/` | the kit copy, cell counts, the floorplan, layout, view and flat timing checks, chain tracing and report helpers |
| `tools/` | everything that names a particular tool |
| `designs/`, `signoff/` | design files and sign-off configuration, with the locked limits and the top's bump feed points |
| `doc/` | specification, plan, review and integration notes |
| `runs/` | the runs table, run and sign-off records, the recorded sign-off figures, layout pictures and report excerpts |
| `tests/` | test scenarios, the planted-fault inputs of the own checks and the assertion harnesses |
