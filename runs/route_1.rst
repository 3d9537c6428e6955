route_1: first routed layout, outline frozen at 48%
===================================================

The flow was taken through the clock trees, routing, fill and GDS. A first
routed layout of the frozen RTL on the 366.12 um core filled 51.9% of it, so the
outline was fixed at a 381.24 um core (specification, Floorplan). Three faults
of the floorplan script showed up on the way and were mended before this run or
after it.

Macro pins off the M4 tracks. With the larger core, the reorder tiles moved by
whole rows, and twelve of the sixteen reorder macros came to rest 12 to 36 nm off
the phase of the M4 tracks, which repeat every 48 nm from the die origin. The
router found no access point on their pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_rob_2.u_sram_beat0.u_macro/rd_out[0] (fakeram7_64x256). 6252 pins have none

Macro rows now snap to 2.16 um, a multiple of both the row height and the track
pitch, and the floorplan check holds every macro's y to a multiple of 48 nm. On
the old layout that check fails for the twelve macros; on the new one it passes.

Overflow on the reserve. After repair on global routes, 38 gcell edges along
the horizontal band at mid-height were one track over the adjusted capacity, all
with free tracks left (0.1% of edges, 3% of the die above 100% of what the
reserve leaves). This run went on to detailed routing with a raised overflow
limit. The stage now stops only on an edge with no free track, and counts the
others.

Back-to-back queue macros. Snapping to the site grid left 14 nm between the odd
macro of one queue tile and the even macro of the next, which broke metal
spacing between their obstructions:

.. code-block:: text

   violation type: Metal Spacing   bbox = (97.4560, 2.1600) - (97.4700, 48.9600) on Layer M1
   (the same on M2 to M4, and at x = 192.77 and 288.08)

These twelve markers were the only router violations. The next run places the
two macros in exact abutment.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - macros ahead of the register mean clock arrival at SS
     - 39.3 to 44.1 ps
   * - clk mean register arrival, SS and FF
     - 395.7 ps, 245.9 ps
   * - cells added by the trees and repair
     - 38,965
   * - setup WNS at SS after the clock tree, global route, detailed route (extracted)
     - +0.6 ps, +17.9 ps, +23.4 ps
   * - hold WNS at SS and FF after detailed route and one hold round (extracted)
     - +16.1 ps, +4.6 ps
   * - detailed route time
     - 192 s, and 19 s for the hold round (13,212 nets rerouted)
   * - cells, utilization
     - 203,653, 48.0% of 145,344 um2
   * - router violations after fill
     - 12 (metal spacing between back-to-back macros)

Figures are the flow's own, with its extraction, and not those of sign-off.
