hpm_top-W: a 10 ps margin for the hold round on extracted wires
===============================================================

Run V with the margin of the hold round on extracted wires raised from 5 to 10 ps. The round added 173 hold
buffers, and the final report was the same as run V's at the fast corner::

    6_final slow setup worst 83.9 ps total negative 0.0 ps
    6_final fast hold worst 4.3 ps total negative 0.0 ps

The round repairs only the endpoints that miss (the router's option for it), so a margin does not reach an
endpoint at +4 ps. The worst path is ``qm_in_data[60]`` into ``u_completion_return.down_data[60]``, whose
launch counts from the mean-arrival reference pin (``u_arbiter.qm_out_data[134]``, 242.9 ps at FF). Sign-off
times each corner alone, and at the fast corner its reference pin lies later than the one that this
two-corner session picks, which explains the 3 to 5 ps that sign-off read less on these paths in runs T and U.
This led to run X.
