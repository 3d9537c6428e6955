rev_b_1: the two ECOs of revision B on the final base layout
============================================================

The flow of commit b8b3aee ran ECO1 and ECO2 on the final layout of
``route_5`` and filled the result and wrote its GDS (``make final-b``), with 4
threads beside a whole sign-off run of the base. Commit d51a437, which changes
only a comment of the ECO stage, ran it all again from the same start and
printed the same figures, line for line. The method is described in the
revision B layout notes (*Saumur-XBAR revision B layout*). ECO1 took 12 minutes
and ECO2 3, most of it detailed routing, and each hold stage half a minute.

.. code-block:: text

   eco: 7 registers renamed
   eco: start, setup 27.3 ps at SS, arbiter loop 197.2 ps
   eco: 24 new flops stitched, with 28 buffers on long serial wires
   eco: 1201 nets to route, 0 cells moved or resized
   eco: detailed route call 1 left 0 violations after 531 s
   eco: routed, setup 7.9 ps at SS, arbiter loop 13.6 ps
   eco: before, hold 7.5 ps at FF
   eco: hold met at FF with 4.0 ps to spare, routed database kept
   eco: 8 new flops stitched, with 14 buffers on long serial wires
   eco: detailed route call 1 left 0 violations after 49 s
   eco: routed, setup 9.6 ps at SS, arbiter loop 10.0 ps
   final: 206731 cells, 32499 um2 of cells, 396 um2 of taps, 37346 um2 of macros
   final: 0 router violations after fill
   final: setup 9.5 ps at SS, hold 17.2 ps at SS

.. list-table::
   :header-rows: 1

   * - figure
     - base (route_5)
     - after ECO1
     - revision B
   * - cells with signal pins
     - 205,878
     - 206,709
     - 206,755
   * - cells added, removed, resized, moved against the base
     -
     - 904, 73, 0, 0
     - 975, 98, 0, 0
   * - nets rerouted against the base
     -
     - 1,948
     - 2,211
   * - setup at SS (flow)
     - +26.9 ps
     - +7.9 ps
     - +9.5 ps
   * - arbiter loop at SS (flow)
     - +197.2 ps
     - +13.6 ps
     - +10.0 ps
   * - hold at FF alone (flow)
     - +7.5 ps
     - +7.5 ps
     - +7.5 ps
   * - scan chains
     - 3,109 or 3,110 flops
     - 3,111 or 3,112 flops
     - 3,111 or 3,112 flops

``make equiv-eco1`` and ``make equiv-b`` pass: the netlist of ECO1 is equal to
the RTL with the first patch, and the final netlist of revision B to the RTL
with both (``EQUIVALENT (exit 0)``, about a minute each). Given ECO1's
synthesized netlist against the RTL of revision B, ``make equiv-rtl`` fails
(``NOT-EQUIVALENT (exit 1)``, a difference at ``cfg_rdata[1]``). ``make scan-shift-b``
passes on the final netlist (``PASS scan shift: 16 chains, 49791 bits compared
at scan_out after 6224 shift cycles``).

Three earlier tries decided the method. The first merged the new netlist
without a repair, and the routed ECO1 missed setup by 265 ps in the loss
counts, whose logic came in at its smallest sizes. The second moved the cuts
between the scan chains to balance them, and the scan_out paths of three chains
missed setup in functional mode by up to 205 ps, because the new chain ends lay
far from the old ones. The third hung most new flops on two clock leaves,
whose arrival grew by about 5 ps, so that hold at FF on one old flop fell to
3.5 ps. The hold stage then repaired with its 4 ps margin and padded 7,220
endpoints.

Sign-off of revision B has not run, so its slacks, the ``frozen`` check and
the goals are unjudged. The slacks above are the flow's own extraction, which
read the base 14.5 ps worse than sign-off.

Rebuild and hand-off views
--------------------------

At commit 3621dfb, ``make final-b`` ran again from the final base layout with 4
threads in 18 minutes 44 seconds, and printed the same ``eco:`` and ``final:``
lines as above. ``make -j 2 views`` then wrote the views of both revisions in
2 minutes 49 seconds, two sessions at a time, and ``make check-pin-order``
passed:

.. code-block:: text

   views: pins north 112, east 2100, south 2148, west 2100
   PASS pin order: 6460 pins in the same order and on the same edges (north 112, east 2100, south 2148, west 2100)

The pin lists and abstracts of the two revisions are equal byte for byte, layers
and pin centres included, and the base's views are equal to those that the view
rules wrote before this change.
With the first two north pins of revision B's list swapped
(``tests/cases/swapped_pins.sh`` on a copy), the check failed with
``FAIL pin order: position 1 is scan_in[0],input,north`` in the base and
``scan_in[1]`` in the copy. Revision B's timing models come from the flow's
layout and extraction and are not signed off.
