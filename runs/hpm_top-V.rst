hpm_top-V: internal resets held inactive in scan
================================================

The first whole sign-off run of the top, on the layout of run U (06:12 to 06:50, stopped once its
findings were in), failed two checks:

* ``crossings``: ``core_rst_n reaches u_port0.core_rst_n, which is no flip-flop`` and the spine's registers,
  328 crossings in all. Synthesis had folded the test bypass mux (``test_mode ? reset_in_n :
  fourth_stage_n``) into the logic behind it (``OA222x2 _19718_`` takes the pin and ``test_mode`` on separate
  inputs), so case analysis on ``test_mode`` no longer cut the pin's path. Three further groups had no entry:
  the partitions' ``scan_in`` in func mode, their tied host sideband bits, and the new restart state as a clear
  of the request synchronizer.
* ``slack``: ``hold/func/FF: -0.000455 ns, qm_in_data[124] to u_completion_return.down_data[124]``, two
  endpoints, where the flow read +5.1 ps.

The internal resets are now ORed with ``test_mode`` (commit after e373759), so the pins reach only the
synchronizers' asynchronous-clear stages in every mode, and the crossing list names the other three groups.
Run V is the flow of run U on that netlist (synthesized 06:38), started at 06:38.

::

    6_final slow setup worst 83.9 ps total negative 0.0 ps
    6_final fast hold worst 4.2 ps total negative 0.0 ps

The fast-corner hold is again on the ``qm_in`` port paths into the completion return.
