route_3: routed layout with the port buffers mended
====================================================

The same flow as route_2 at commit 00629f2, from a clean worktree, with each
buffered port left on its own net and the logic moved behind the buffer. This is
the layout of the whole sign-off run ``signoff_1``.

.. code-block:: text

   clock: 4209 ports given a buffer
   clock: macros 55.2 to 61.5 ps ahead of the register mean at SS
   clock: setup 7.5 ps at SS, hold 12.9 ps at SS and 5.3 ps at FF
   route: 2 gcell edges over the adjusted capacity
   route: every edge over the adjusted capacity has free tracks
   route: first detailed route took 124 s
   route: repair round, extracted, setup 29.9 ps at SS, hold 15.4 ps at SS and 6.2 ps at FF
   final: 200980 cells, 31919 um2 of cells, 396 um2 of taps, 37346 um2 of macros
   final: utilization 47.9% of a 145344 um2 core
   final: 0 router violations after fill

Placement on the frozen outline came to 45.0% utilization, -29.8 ps of setup at
SS before the clock tree (+21.2 ps at global route), and densest 10 um bins of
57% beside the arbiters, 66% beside the slot tables and 59% beside the register
port. The slot-table bin is one point over the 65% kept for the changes after
netlist freeze.

Two gcell edges took one track of the layer reserve each, with free tracks left,
and detailed routing cleared them. The figures above are the flow's own, with its
extraction.

.. image:: route_3/layout.png

.. image:: route_3/congestion.png
