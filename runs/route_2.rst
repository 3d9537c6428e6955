route_2: routed layout of the frozen RTL, first sign-off attempt
=================================================================

This run takes the frozen RTL through the whole flow at commit 36143e2, from a
clean worktree so that every stage used the committed scripts. The macros sit on
the M4 track phase, the back-to-back queue macros abut, and the clock-tree stage
buffers every switching port (4,209 buffers kept out of repair).

.. code-block:: text

   clock: macros 55.2 to 61.5 ps ahead of the register mean at SS
   clock: setup 7.5 ps at SS, hold 12.9 ps at SS and 5.3 ps at FF
   route: 0 gcell edges over capacity on the first global route
   route: 1 gcell edges over the adjusted capacity
   route: every edge over the adjusted capacity has free tracks
   route: first detailed route took 181 s
   route: repair round, extracted, setup 26.6 ps at SS, hold 16.6 ps at SS and 6.3 ps at FF
   final: 201090 cells, 31910 um2 of cells, 396 um2 of taps, 37346 um2 of macros
   final: utilization 47.9% of a 145344 um2 core
   final: 0 router violations after fill

The clock report of the final layout (the project's script):

.. code-block:: text

   clk typical: 49690 registers, insertion 272.2 / 290.0 / 313.2 ps (min / mean / max), skew 40.9 ps
   clk typical: clock pin slew 28.6 ps at u_cu_ingress_6.gen_entry[2].data[17]$_DFF_P_/CLK
   clk slow: 8490 port registers, 21.8 ps from the mean at worst (u_cu_ingress_3.in_data[5]$_DFF_P_/CLK)
   cfg_clk slow: 79 port registers, 3.0 ps from the mean at worst
   clock report: pass

.. list-table::
   :header-rows: 1

   * - figure
     - route_1
     - route_2
   * - router violations after fill
     - 12
     - 0
   * - setup WNS at SS, extracted by the flow
     - +23.4 ps
     - +26.6 ps
   * - hold WNS at FF, extracted by the flow
     - +4.6 ps
     - +6.3 ps
   * - cells, utilization
     - 203,653, 48.0%
     - 201,090, 47.9%

The flow's figures use its own extraction.

A whole sign-off run was started on this layout and stopped once its structure
and RTL checks had shown a fault of the port buffers. The clock-tree stage had
moved each buffered port to a new net and left the logic on the old one, whose
name a netlist gives to the port itself. The netlist that sign-off writes from
the layout then joined port and logic on one name:

.. code-block:: text

   FAIL  structure    4 of 7 items passed, 180 s
        fail loop: 1680 combinational loops not listed under [[allow]] what = "loop"
        fail undriven: 2514 undriven nets and pins not listed under [[allow]] what = "undriven": cfg_req_port_buf.A, ...
        fail drivers: 4194 nets with drivers that can fight not listed under [[allow]] what = "drivers": cfg_ack, ...

The checks that had finished before the stop (size, design, bench, coverage,
placement, grid, macros) passed. The port now keeps its net and the logic moves
behind the buffer (route_3).
