place_3: own synchronizer for the handshake output gates
========================================================

In place_1 and place_2 every worst endpoint was a handshake output, on a path
from the core reset synchronizer through the reset tree of every control
register to the output's reset gate. The RTL now has a second synchronizer of
``rst_n`` that drives only the 24 gates (see the specification, Units), so the
gates no longer wait on that tree. The bench passed unchanged, with coverage.

.. list-table::
   :header-rows: 1

   * - figure
     - place_2
     - place_3
   * - cells at synthesis
     - 124,331
     - 124,408
   * - setup WNS at SS after placement
     - -5.1 ps
     - -7.6 ps
   * - setup WNS at SS at global route
     - +31.3 ps
     - +57.8 ps
   * - worst CU output (``cu7_rsp_valid``) after placement
     - +25 to +67 ps
     - +25.3 ps
   * - global-route overflow
     - 286 tracks
     - 479 tracks, 0.1% of the die above 100%
   * - arbiter loop slack after placement
     - not measured
     - 192 ps to the ingress heads, 233 ps to the space counter, 292 ps to the pointer
   * - densest bin beside arbiters, slot tables, registers
     - 60%, 65%, 58%
     - 58%, 63%, 58%

The worst endpoint after placement is still ``l2c1_rsp_ready``, now on a short
path whose last two buffers are the smallest size (the placement stage repairs
slew and capacitance only, and leaves setup repair to the clock-tree stage):

.. code-block:: text

   u_output_reset_sync.stage2_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   62.8   62.8
   _150035_/Y (NOR2x1_ASAP7_75t_L)                                       118.2  332.2
   rebuffer29012/Y (BUFx2_ASAP7_75t_L)                                    95.3  427.6
   rebuffer16148/Y (BUFx2_ASAP7_75t_L)                                   130.8  558.4
   l2c1_rsp_ready (out)                                                   19.2  577.6
   slack (VIOLATED)                                                              -7.6

The placed netlist was proved equal to the RTL with scan held off, and the
floorplan check, design figures, scan shift and four-state reset runs passed on
it. The early sign-off check (constraints, exceptions and taps in both modes at
every corner) passed on the place_2 layout with the same constraints:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1042 s
   PASS  constrained  19 of 19 items passed, 1044 s
   PASS  sdc          23 of 23 items passed, 1050 s

The overflow rose with the new draw but stays at 0.1% of the die, along the
same horizontal band at mid-height. Detailed routing is judged in the next run.

.. image:: place_3/layout.png

.. image:: place_3/congestion.png
