hpm_port run P
==============

The partition of the frozen RTL (commit ef8637a), whose only change from run O is the discard form of
dropped completions in ``hpm_downstream``. Synthesis gave 34,221 cells (10,419 registers) against 33,239, and
the outline, still sized from the cells at 54%, grew to a core of 154.224 x 108 um. The flow ran unchanged
from the floorplan to the routed views in under two minutes (``make synth-port final-port``, 04:33).

Its final report read setup +35.9 ps at SS and hold +6.0 ps at FF, with no overflow and no router violation.
A sign-off run of the layout and timing groups (``--only logic,layout,decks,timing``, 04:45, 32 minutes)
passed all 21 checks it ran, with setup +41.7 ps and hold +2.8 ps at FF. A hold of 2.8 ps leaves no room for
the 4 to 6 ps that a partition loses in flat timing, which led to run Q.
