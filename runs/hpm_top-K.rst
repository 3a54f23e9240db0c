hpm_top-K: tied partition outputs stop the floorplan
====================================================

The top netlist of 00:28 on 20 December (18,246 cells, 9,294 flops, 57 clock gates) was synthesized from the
current RTL with the arbiter's skid register and the new SDC. The layout read it with the views of run
hpm_port-K. The outline followed the smaller partition: 741.64 x 359.10 um, plain channels of 11.88 um.

The floorplan stopped at the flow's check of untimed endpoints (``excerpts/hpm_top-K.txt``)::

    Warning: There are 248 unconstrained endpoints.
      host0_tx_data[128]
      ... 245 more, up to host7_tx_data[158]
    [ERROR FLW-0011] the constraints leave endpoints, outputs or clock pins untimed (check_setup above)

The RTL of the partition now ties host_tx_data[158:128] low, and its timing model wrote those pins without an arc
and without a value, so the top saw 31 untimed outputs per partition. The early sign-off run on the top netlist
failed in the same way, because it reads the same view:

.. code-block:: text

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 248 endpoints are unconstrained: host0_tx_data[128], ...
            fail endpoints/scan: 248 endpoints are unconstrained: host0_tx_data[128], ...

Run L let the flow's check pass such outputs; run M puts the constants into the views, which is what the
sign-off needs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run K
   * - Die
     - 755.46 x 366.66 um
     - 741.64 x 359.10 um
   * - Stage reached
     - placement
     - floorplan, stopped by FLW-0011
