route_4: placement density lowered for the ECO room, hold timed at FF alone
=============================================================================

Placement at a target density of 0.55 left the densest 10 um bin beside the
slot tables at 66%, one point over the 65% that the specification keeps beside
the arbiters, slot tables and register port for the changes after netlist
freeze. Cells named after reorder buffer 6 took 12% of that bin, and flattened
logic named only by number most of the rest. One site of padding on each of the
1,536 slot-table cells left it at 66%. The target density was lowered to 0.52 instead, and the whole flow
was run again from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.55 (route_3)
     - density 0.52 (route_4)
   * - densest bin beside arbiters, slot tables, registers
     - 57%, 66%, 59%
     - 57%, 64%, 57%
   * - setup at SS after legalization, then at global route
     - -29.8 ps, +21.2 ps
     - -17.6 ps, +43.1 ps
   * - macros ahead of the register mean at SS
     - 55.2 to 61.5 ps
     - 41.8 to 47.4 ps
   * - setup and hold after the clock tree (SS, SS, FF)
     - +7.5, +12.9, +5.3 ps
     - +2.0, +9.1, +5.0 ps
   * - routed, extracted by the flow (SS, SS, FF)
     - +29.9, +15.4, +6.2 ps
     - +43.5, +19.2, +7.7 ps
   * - cells, utilization
     - 200,980, 47.9%
     - 206,654, 48.3%
   * - global-route edges over the reserve, router violations
     - 2 with free tracks, 0
     - 2 with free tracks, 0

.. code-block:: text

   place: slot_tables, densest 10 um bin at 64%
   clock: macros 41.8 to 47.4 ps ahead of the register mean at SS
   route: every edge over the adjusted capacity has free tracks
   route: repair round, extracted, setup 43.5 ps at SS, hold 19.2 ps at SS and 7.7 ps at FF
   final: 206654 cells, 32440 um2 of cells, 396 um2 of taps, 37346 um2 of macros
   final: utilization 48.3% of a 145344 um2 core
   final: 0 router violations after fill

The wider spread costs 5,700 more cells of clock tree and repair, and gains
about 14 ps of routed setup slack. It also moves the macros' clock lead from
55 to 62 ps down to 42 to 47 ps, because the macro tree's trunk has no buffer
left to take out. The specification asks for about 60 ps, so that hold into
the macros needs no delay cells. Neither layout meets that part of the plan:
2,284 of the 6,360 macro inputs are driven by a hold buffer at 0.55 and 5,144
at 0.52. Placement, the clock tree and routing gave byte-identical databases
with 4 and with 8 threads.

The new timing ECO stage then times FF alone on extracted wires, as sign-off
does (see ``signoff_2.rst`` for the miss that called for it). It read +7.7 ps
of hold at FF, over its 4 ps margin, and kept the routed database unchanged.
A first version repaired with the same margin whatever the slack. The repair
then padded 9,274 narrowly met endpoints with 7,208 delay cells and cost 13.6 ps
of setup at SS, so the stage now repairs only below the margin. The final
stage extracts the filled layout and reports +43.4 ps of setup and +17.9 ps of
hold at SS.

.. code-block:: text

   eco: before, hold 7.7 ps at FF
   eco: hold met at FF with 4.0 ps to spare, routed database kept
   final: setup 43.4 ps at SS, hold 17.9 ps at SS

.. image:: route_4/layout.png

.. image:: route_4/congestion.png
