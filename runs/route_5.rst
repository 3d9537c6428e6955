route_5: repair buffers at ports kept
=====================================

The flow of commit 3fe3d4e was run again from the clock tree on the placement
of ``route_4``, with repair buffers at ports marked dont-touch in the clock
stage. A query of the final database finds ``cfg_rst_n`` driving one buffer
(``BUFx3``) and no other cell, where the layout of ``signoff_3`` had the port on
the four reset synchronizer flip-flops.

.. code-block:: text

   clock: 4240 ports given a buffer
   clock: setup 2.9 ps at SS, hold 9.1 ps at SS and 5.0 ps at FF
   route: repair round, extracted, setup 27.3 ps at SS, hold 17.9 ps at SS and 7.5 ps at FF
   eco: before, hold 7.5 ps at FF
   eco: hold met at FF with 4.0 ps to spare, routed database kept
   final: 205854 cells, 32413 um2 of cells, 396 um2 of taps, 37346 um2 of macros
   final: utilization 48.3% of a 145344 um2 core
   final: 0 router violations after fill
   final: setup 26.9 ps at SS, hold 17.8 ps at SS

Setup at SS came out 16.5 ps lower than in ``route_4`` by the flow's
extraction, with the same placement. The clock stage's repair and the routes
that follow it differ once one buffer is held, and no path was read to tell the
cause. The sign-off command then ran its electrical and slack checks alone on this
layout (``--only electrical,slack``, 3 cores, 63 minutes). Both pass: every
switching port has a buffer, and setup and hold are met in both modes at SS,
TT and FF, by 41.4 ps of setup and 7.3 ps of hold at the worst.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3742 s
   PASS  slack        42 of 42 items passed, 3753 s
   figures: period_ns=1 setup_slack_ns=0.041449 hold_slack_ns=0.00725
   SIGNOFF PARTIAL saumur_xbar (not signed off)

The other checks have not run on this layout, so it is not signed off.

The pictures below are the final stage's own, drawn from the layout that
``make final`` rebuilt from a clean build folder at commit 7ef78a1 (which
changes no input of the flow since 3fe3d4e), scaled to 600 pixels. That
rebuild printed the same figures as above, line for line: 205,854 cells, 48.3%
utilization, 0 router violations, setup 26.9 ps and hold 17.8 ps at SS.

.. image:: route_5/layout.png

.. image:: route_5/congestion.png
