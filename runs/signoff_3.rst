signoff_3: whole sign-off of route_4
====================================

The whole sign-off command ran on the routed layout of ``route_4`` at commit
b8db726 (placement density 0.52, timing ECO stage), in both modes and at SS, TT
and FF, with 12 cores and ``--record``, through ``make signoff``. The project's
own checks ran on the same layout first and passed: the clock report (port
registers within 28.8 ps of the mean arrival at SS and 22.6 ps at TT, clock-pin
slew 27.5 ps at TT), the design figures (48.3% utilization, no SLVT cell,
16 chains of 3,109 or 3,110 flip-flops), the scan shift simulation of the
routed netlist (49,759 bits through all sixteen chains) and the four-state
reset run (25 handshake outputs known on the RTL and the routed netlist).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, design, bench, coverage, structure, mutants, grid, equiv, rtl, placement, gatesim, drc, power, lvs, macros, crossings, ir, parasitics, corners, slack
     - pass
   * - electrical
     - fail: ``cfg_rst_n`` meets logic with no buffer between (12 of 13 items pass)
   * - lock
     - N/A in this checkout; ``signoff lock`` passes in the main checkout
   * - sdc, constrained, exceptions, clocks, routing, goals, faults, record
     - not reported: the constraint audits of the slow corner had not ended when the session's time ran out

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4473 s
   PASS  power        4 of 4 items passed, 4698 s
   PASS  ir           2 of 2 items passed, 6320 s
   PASS  parasitics   3 of 3 items passed, 6702 s
   FAIL  electrical   12 of 13 items passed, 6704 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
   PASS  slack        42 of 42 items passed, 6718 s

Setup is met at every corner in both modes, by 53.6 ps at SS. Hold is met by
7.4 ps at FF and 18.4 ps at SS. The timing ECO stage had read +7.7 ps at FF
alone, 0.3 ps from sign-off, where the route stage's two-corner session had
read the previous layout 11 ps better than sign-off. Static IR drop is 1.23% on
VDD and 1.14% on VSS at TT (247 mW), with the supplies ideal at the M9 straps.
The DRC deck ran on 305 of the die's 1,521 windows and found no marker beyond
the rules that stock blocks break.

The one failure is ``cfg_rst_n``. Placement had put a repair buffer at that
port, and the clock stage, which gives each bare port a buffer, took it for the
port's own and left it. Repair later in the same stage took it out, so the
port reaches the four reset synchronizer flip-flops directly. In the previous
layout the buffer had survived by chance. The clock stage now marks such a
buffer dont-touch. That change is not in this layout, and stands in
``signoff/pending`` until a whole run of the new layout.

The lock check had nothing to compare in this run's checkout. ``signoff
lock`` compares the locked limits in the project's main checkout, and passes.

The slow-corner constraint audits of both modes go port by port, twice, at
about 1.2 s a port. They began 1 hour 51 minutes into the run, took 2 hours
13 minutes for the first pass over the 6,455 ports, and had done 60 ports of
the second when the session's time ran out, about 4 hours 25 minutes into the
run. The constraint, clock, routing, goal, fault and record checks wait for
them, so a whole run of this layout takes about 6.5 hours. The early sign-off
check, which CI runs on each placed netlist, passes the constraint checks
(``sdc``, ``constrained``, ``exceptions``) with the same SDC files.
