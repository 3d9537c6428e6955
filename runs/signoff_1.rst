signoff_1: first whole sign-off run
===================================

The whole sign-off command ran on the routed layout of commit 00629f2
(route_3), in both modes and at SS, TT and FF, with 4 cores. The project's own
checks ran on the same layout first and passed: the clock report (port registers
within 22.1 ps of the mean arrival at SS, clock-pin slew 28.6 ps at TT), the
design figures (47.9% utilization, no SLVT cell, 16 chains of 3,109 or 3,110
flip-flops), the scan shift simulation of the routed netlist (49,759 bits through
all sixteen chains) and the four-state reset run (25 handshake outputs known on
the RTL and the routed netlist).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, bench, coverage, grid, equiv, rtl, macros, placement, lvs, gatesim, electrical, corners, crossings
     - pass
   * - parasitics
     - fail: 8,364 of 210,403 loaded nets with no or partial parasitics
   * - slack
     - fail: hold, 36 of 42 items pass
   * - power, ir
     - error: the parasitics do not fit the layout
   * - clocks, routing, drc, sdc, constrained, exceptions, goals, record, faults, mutants
     - not reported when the session's time ran out; the run was stopped, so they stand unchecked on this layout

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 5563 s
        fail SS: 8364 of 210403 loaded nets have no or partial parasitics (unrouted or open?): cfg_rdata[16], ...
   FAIL  slack        36 of 42 items passed, 5574 s
        fail hold/func/SS: -0.050016 ns (at least 0), cu2_req_data[18] to u_cu_ingress_2.in_data[18]$_DFF_P_/D; 701 of 106459 endpoints miss
        fail hold/func/FF: -0.038554 ns (at least 0), cu2_req_data[18] to u_cu_ingress_2.in_data[18]$_DFF_P_/D; 1639 of 106459 endpoints miss
   ERROR power        0 of 1 items passed, 6223 s
        error run: the parasitics do not fit the layout (instance cfg_rdata\[16\]_port_buf:Y not found)

Setup passed at every corner in both modes. The three failures have one cause.
The clock-tree stage names each port buffer and the net behind it after the port,
and a bus port's name carries brackets (``cfg_rdata[16]_port_buf``). The netlist
escapes them and the parasitics do not, so the nets at 4,182 ports lost their
wire parasitics, power could not match the instances, and the hold paths from
the CU and L2 inputs were timed with bare pins: in the worst one, the wire from
the port buffer to the input register carries 0.46 fF and no delay, where the
flow's extraction gave the same paths +6.2 ps at FF.

The port buffers and their nets are now named without brackets
(``cfg_rdata_16_port_buf``). That change was made after this run, and the
layout has not been rebuilt or signed off with it. The misses stand in
``signoff/pending``.

The static IR drop, the DRC deck, the router's own check, the clock check and
the goals were not reported on this layout, so the IR target and the drc and
routing checks remain unmeasured by sign-off. The flow's router found no
violation after fill.
