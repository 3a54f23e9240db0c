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

![Top level after routing, run AM](runs/hpm_top-route.png)

## Status

Release 1.4 (tag `v1.4`) is signed off. `make signoff` on a clean clone of
commit `22ecb5c`, with `build/` empty, exited 0 on 22 December: SIGNOFF PASS
at both levels with `--record`, every own check and flat timing passed, and
`signoff run --release` then passed at both levels on the same clone
(`runs/release-1.4.rst`). Release 1.4 mends the QM credit assertion of the
completion return, whose registers feed only the check. Synthesis of the
mended RTL gives netlists byte-equal to release 1.3's at both levels, and the
equivalence check proves the mended RTL equal to the final netlists of both
levels, which `make signoff` now runs among its own checks. Its layouts are
runs hpm_port-AA and hpm_top-AM built again, byte-equal to those of releases
1.2 and 1.3, and every recorded figure equals theirs, so the table below holds
for all three. The hand-off views are those of views run 6
(`runs/views.rst`), made from the same layouts; `make views` was not run
again. The tag's commit adds only records and documents to `22ecb5c`.
Releases 1.3 (tag `v1.3`, commit `771da02`), 1.2 (tag `v1.2`, commit
`900634c`), 1.1 (tag `v1.1`, commit `6f882ae`) and 1.0 (tag `v1.0`, commit
`b763cb1`) keep their tags; they were not built again for release 1.4. The
figures below come from the sign-off runs of release 1.2
(`runs/hpm_port-signoff-7.rst`, `runs/hpm_top-signoff-6.rst`), equalled by
those of releases 1.3 and 1.4, and the clone's `make flat-timing` unless a row
names another run; `runs/signoff.csv` holds the recorded figures and
`runs/runs.rst` every layout run.

| Target | Specification | Releases 1.2 to 1.4 (1.1) | Run |
|---|---|---|---|
| Setup at SS, both modes, 5% derates | 943 ps | partition +32.9 ps (+41.9), top +91.7 ps (+59.4), flat +5.3 ps (+41.5) | sign-off runs, `make flat-timing` |
| Hold at FF with 8 ps uncertainty, both modes | met | partition +11.9 ps (+11.8), top +11.7 ps (+13.9), flat +11.7 ps (+10.6) | as above |
| Clock insertion and skew across the hierarchy | 600 ps, 100 ps | 449.0 ps at SS (558.1); skew 66.1, 54.5, 49.0 ps at SS, TT, FF (72.8, 46.9, 41.3) | `make flat-timing` |
| Lookup latency; throughput each side and direction | 10 cycles; 1000 headers per kcycle | 8 cycles; 1000 in every case | bench |
| Partition size | about 24,000, ceiling 48,000 at synthesis | 33,181 at synthesis (33,274), 37,323 placed (37,401) | `runs/hpm_port-AA.rst` |
| Top size | about 16,000, ceiling 32,000 on the synthesis cells as sign-off counts them | 18,323 at synthesis (18,323), 30,254 placed (29,572) | `runs/hpm_top-AM.rst` |
| Whole design size | about 208,000 placed cells | 328,838 placed (328,780), 56 SRAMs | final DEFs, `doc/plan.rst` |
| Outlines | partition 17,200 to 17,230 um2; top 266,950 um2 or less, channels 12 um or less | 156.384 x 110.16 um; 703.35 x 359.10 um, channels 11.856 to 11.904 um (unchanged) | goals check, `make check-layout` |
| SLVT share; routing layers | 28% or less; M1-M6, M1-M7, power M8-M9 | 0%; as specified | `make check-layout` |
| Slew at SS, both modes | 0.32 ns | met at both levels | electrical check |
| Scan chains | 1,600 flops or fewer, one domain each | partition 8 x 1,305-1,306; top 7 x 1,313-1,314 and 98; every chain shifts | `make sim-checks` |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.58% (0.57%), top 1.84% on VDD, 1.76% on VSS (as 1.1) | ir checks |
| Power at TT | none given | partition 45.28 mW (45.29); top 366.6 mW (366.4), of which 362.3 mW are the eight partitions | power checks |
| Coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | partition 99.6% / 98.5%, 30 of 30, 18 of 20; top 99.7% / 98.8%, 28 of 30, 20 of 20 | sign-off runs |

Open:
- Flat setup at SS is +5.3 ps, on a path inside each partition from the
  tracker's write record to its own-header register, where the partition's
  own run reads +32.9 ps at its worst path; the difference between the two
  timings of that path lies in four multi-input cells whose delays the
  flat timer and sign-off's timer give differently; the cause is not shown
  (`runs/release-1.3.rst`, "Flat setup path").
- The partition's static drop reads 0.58% at an SRAM clock buffer whose rail
  end, 4.9 um from its via stack, is not yet fed closer
  (`runs/hpm_port-signoff-6.rst`, "Static drop traced").
- The DRC deck runs on a sample of windows that sign-off draws, and the
  routing check holds clock nets to the LEF's spacing, not to their
  double-spacing rule.
- The whole design is 58% above the requirements' 208,000 placed cells, which
  the structure's registers cannot meet (`doc/plan.rst`, "Planned size").
- `make bench-sim` passes a run in which an RTL assertion failed, because
  the simulator goes on after the failure and the rule reads the run's last
  line; `make bench` and the sign-off command run Verilator, which stops
  (`runs/bench.rst`, weaknesses).
- The bench keeps a `qm_in` word through a core reset only in two directed
  trials, never a memory read and never with a pin pulse under 5 cycles.
- Bench survivors and weaknesses are in `runs/bench.rst`.
- The SRAM views are typical-only, so SRAM timing and power are estimates
  (derated 10%), and the SRAM layout is not in the kit.

## Releases

**1.4** (tag `v1.4`) mends the QM credit assertion of the completion
return, which failed a `qm_in` word that the QM raised on a credit as
`qm_in_ready` fell and kept offering through a core reset, as the interface
allows ("Flow control"). The bench's QM can now keep such a word, and the
cases run ends with kept_word_reset, which stopped on the old assertion; the
assertion harness has three more planted inputs. `make equiv-final` proves
the final netlists of both levels equal to the RTL, and `make signoff` runs
it. No netlist, layout or recorded figure changed (`runs/release-1.4.rst`).

**1.3** (tag `v1.3`, commit `771da02`) changes no RTL, constraint, flow script, test or
sign-off setting. The interface specification now states: the function and
BAR of unmatched and D-invalid requests; that unnamed `qm_out` fields are 0;
that completions are never rejected and a rejected MSIX word does not go to
the host; that a PF FLR and FENCE_CLEAR cover all 64 indexes of the PF; when
FLR reads busy; that FLR_DONE is not ordered against `host{h}_tx`; that a tag
credit can precede the read's final header and that the hosts' completion
latency counts the wait for `host{h}_tx_ready`; `qm_in` during a core reset;
that `qm_out_ready` may be 0 for a bounded time; and that the top's offsets
ignore bits 1:0. The plan gives the ring flit's fields and how a partition
takes its port number from the hop count. Figures equal release 1.2's
(`runs/release-1.3.rst`).

**1.2** (tag `v1.2`, commit `900634c`) repairs three defects seen at the ports. A PF with its
enable clear decodes none of its VFs' BARs and routing IDs; a timeout,
discard or end of quarantine is posted only while its reason still holds,
so a read accepted in the last cycle of an FLR's discard step no longer ends
with TIMEOUT at once; and after a core reset the tracker counts no tick until
firmware has written TICK and QUARANTINE, so a completion owed from before
the reset is dropped instead of reaching a new read. The specification states
each rule, and the bench has a case for each defect that fails on release
1.1 (`runs/bench.rst`). The classifier's compare registers are packed
vectors; the top's ECO stage repairs nets over the slew limit; the top's
static crossing entry names the tied bits 158:128 of the host transmit buses
alone. Records: `runs/hpm_port-AA.rst`, `runs/hpm_top-AM.rst`,
`runs/hpm_port-signoff-7.rst`, `runs/hpm_top-signoff-6.rst`.

| Figure | 1.1 | 1.2 | Run |
|---|---|---|---|
| Whole design, placed cells besides taps | 328,780 | 328,838 | AA, AM |
| Partition, placed cells; synthesis cells | 37,401; 33,274 | 37,323; 33,181 | AA |
| Top, placed cells | 29,572 | 30,254 | AM |
| Power at TT, partition and top | 45.29, 366.4 mW | 45.28, 366.6 mW | sign-off runs |
| Setup at SS: partition, top, flat | +41.9, +59.4, +41.5 ps | +32.9, +91.7, +5.3 ps | sign-off runs, flat timing |
| Hold at FF: partition, top, flat | +11.8, +13.9, +10.6 ps | +11.9, +11.7, +11.7 ps | as above |
| Flat insertion at SS | 558.1 ps | 449.0 ps | flat timing |

**1.1** (tag `v1.1`, commit `6f882ae`) changes no RTL and no test. Synthesis of the partition
takes the free register policy with every register kept by name and
polarity; the scan chains are ordered by clock leaf once the tree stands and
shift paths get their own hold repair; the partition's clock leaves are
BUFx6f and its clock nets take double spacing; the partition ends routing
with a hold repair on extracted wires; the top's crosstalk cures are off and
its hold repair runs in two steps. `make signoff` checks every program it
calls before its first stage. Records: `runs/hpm_port-R.rst` to
`runs/hpm_port-Y.rst`, `runs/hpm_top-AC.rst` to `runs/hpm_top-AK.rst`.

| Figure | 1.0 | 1.1 | Run |
|---|---|---|---|
| Whole design, placed cells besides taps | 363,133 | 328,780 | Y, AK |
| Partition, placed cells; synthesis cells | 41,306; 34,214 | 37,401; 33,274 | Y |
| Top, placed cells besides partitions | 32,685 | 29,572 | AK |
| Hold buffers, partition and top | 3,464 and 2,558 | 519 and 1,287 | Y, AK |
| Power at TT, partition and top | 45.40, 367.7 mW | 45.29, 366.4 mW | sign-off runs |
| Setup at SS: partition, top, flat | +36.9, +77.0, +41.6 ps | +41.9, +59.4, +41.5 ps | sign-off runs, flat timing |
| Hold at FF: partition, top, flat | +9.8, +9.2, +9.2 ps | +11.8, +13.9, +10.6 ps | as above |
| Flat insertion at SS | 464.4 ps | 558.1 ps | flat timing |

**1.0** (tag `v1.0`, commit `b763cb1`): signed off by `make signoff` on a
clean clone and `signoff run --release` at both levels on 20 December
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
final netlists, the equivalence of both final netlists with the RTL, the
planted-fault twins and stops, and flat timing at every corner in both
modes). `make views` builds the hand-off views (GDS, LEF,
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
