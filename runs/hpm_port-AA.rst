hpm_port runs Z and AA: the classifier and tracker repairs
==========================================================

Commit 9e85187 repaired three defects found at the ports. A PF with its enable clear now decodes none of
its VFs' BARs and routing IDs, a posted timeout, discard or end of quarantine is taken only while its
reason still holds, and the quarantine after a core reset counts no tick until firmware has written TICK
and QUARANTINE. The repairs add a few gates to the classifier, and a second vector of candidates and three flags to the
tracker. Both runs
use run Y's flow unchanged and were built in the working build with 8 threads on 21 December (run Z 23:38
to 23:41, run AA 00:25 to 00:27, synthesis included).

Run Z is the first layout of the repaired RTL. Sign-off without the bench checks
(``signoff run signoff/hpm_port.toml --only ...``, 23:45 to 23:57) passed 19 checks and failed ``rtl``::

    FAIL  rtl          5 of 6 items passed, 725 s
            fail registers: 15 of 10442 registers' next states differ from the RTL:
            u_downstream.r2_function[0], ... and 10 more

The 15 registers were ``u_classifier.r1_vf_rid_hit[0..3]`` and the R2 registers that read them
(``r2_function``, ``r2_bar``, ``rs_bar``), with the VF BAR bits of ``r1_bar_hit`` undecided. The
equivalence checker proved the synthesized and the placed netlist equal to the RTL (``make equiv-synth
equiv-placed``), and a SAT proof of the netlist's next-state cone of ``r1_vf_rid_hit[0]`` against the RTL's
expression for PF 0 found no difference. The same RTL read by the sign-off command's front end and flattened,
with its registers turned into ports, put PF 0's hit on bit 3 of ``r1_vf_rid_hit``: the R1 compare registers
were unpacked arrays (``logic r1_vf_rid_hit [4]``), whose elements the RTL reading numbers in the opposite
order to the netlist's names. Synthesis with the register policy ``keep`` failed the same way (14
registers), so the mapping, not the synthesis, was at fault. Commit 9ff4162 declares the R1 compare
registers as packed vectors, and run AA, built from it, passed ``rtl`` (6 of 6 items, 56 s in a trial
with ``--only rtl``).

The whole sign-off of run AA in the working build (``signoff run signoff/hpm_port.toml -j 7``, 00:28 to
00:49) ended **SIGNOFF PASS** with 29 checks passed, mutants 30 of 30 and 18 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run Y (release 1.1)
     - Run Z
     - Run AA
   * - Synthesis cells (sign-off's count)
     - 33,274
     - 33,181
     - 33,181
   * - Placed cells (sign-off's count)
     - 37,401
     - 37,412
     - 37,323
   * - Setup SS, hold FF (flow's final report)
     - +34.1, +11.7 ps
     - +26.6, +13.2 ps
     - +21.7, +13.1 ps
   * - Sign-off setup SS, hold FF
     - +41.9, +11.8 ps
     - +34.4, +12.1 ps
     - +32.9, +11.9 ps
   * - Power at TT, static drop
     - 45.29 mW, 0.57%
     - not run (the bench failed before its repair)
     - 45.28 mW, 0.58%

Run AA's worst setup path at SS is 9 ps shorter than run Y's in slack, within the spread of the placer
on a changed netlist. The flow's final report reads 11 ps less than sign-off because it times both
corners in one session.
