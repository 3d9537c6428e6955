signoff_2: whole sign-off with the port buffers renamed
========================================================

The layout of ``route_3``'s flow was rebuilt at commit 98872b2 with the port
buffers and their nets named without bus brackets. The flow's figures came out
as in ``route_3`` (setup +29.9 ps at SS, hold +6.2 ps at FF, 0 router
violations), and the whole sign-off command ran on it with 12 cores and
``--record``. The project's own checks passed first: the clock report (port
registers within 22.1 ps of the mean arrival at SS, clock-pin slew 30.0 ps at
TT), the design figures (47.9% utilization, no SLVT cell, 16 chains of 3,109 or
3,110 flip-flops), the scan shift simulation of the routed netlist and the
four-state reset run.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, structure, mutants, placement, equiv, rtl, crossings, gatesim, lvs, drc, grid, electrical, corners, macros
     - pass
   * - parasitics, power, ir
     - pass, and failed only on their stale pending rows
   * - slack
     - open: hold at FF, -5.2 ps on 88 endpoints in both modes; setup at every corner and hold at SS and TT pass
   * - clocks, sdc, constrained, exceptions, routing, goals, faults, record
     - not reported: the run was stopped after 6,157 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4112 s
        note: the deck ran on 305 of the die's 1521 windows; --seed draws others
   OPEN  slack        40 of 42 items passed, 5163 s
        fail hold/func/FF: -0.005181 ns (at least 0), cu0_req_data[244] to u_cu_ingress_0.in_data[244]$_DFF_P_/D; 88 of 106459 endpoints miss
   FAIL  ir           2 of 3 items passed, 6157 s
        fail pending/*: nothing fails under the pending row saumur_xbar:ir: remove the row

Parasitics now cover every net, and power read 246 mW at TT. Static IR drop
was 1.41% on VDD and 1.26% on VSS, with the supplies ideal at the M9 straps.
The deck found no marker beyond the rules that stock blocks break.

The hold misses are CU input ports, such as ``cu0_req_data[244]`` into its
input register through one delay cell. Sign-off times each corner in a session
of its own, and hangs the input budgets on the register nearest the mean clock
arrival at that corner, 222 ps at FF here. The flow times both corners in one
session, where the register nearest the mean of both is about 11 ps later at
FF, so the same paths read +6.2 ps there. A flow session of FF alone read
-4.9 ps on the path above. The fix is the timing ECO stage of ``route_4``,
which times FF alone after routing and repairs what is under 4 ps.

The run was stopped after 6,157 s, while its two last timing sessions ran, to
free memory for the whole run of ``route_4`` that had started beside it, as the
two together left 4 GB free. The clock check, the constraint checks, the
router's own check, the goals, the planted faults and the record did not report
on this layout.
