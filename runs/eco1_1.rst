eco1_1: the layout with the first change alone, by the logic and timing checks
=============================================================================

The revision with the first change alone (read-before-write priority with a
loss count per CU port) has no testbench of its own, so its configuration
(``signoff/saumur_xbar_eco1.toml``) is judged by the logic and timing checks
only, on the saved layout of the first ECO step (``build/rev_b/eco1``) as the
flow of commit 311f830 rebuilds it. The run was made from a clean work tree of
that commit, in a ``--out`` of its own:

``signoff run signoff/saumur_xbar_eco1.toml --only logic,timing -j 10``, from
06:35:50 to 08:52:13 on 2026-12-22 (2 hours 16 minutes), ended in
``SIGNOFF PARTIAL`` with 14 checks passed and none failed:

.. code-block:: text

   PASS  size         39 s
   PASS  structure    86 s
   PASS  crossings    342 s
   PASS  equiv        436 s
   PASS  frozen       515 s
   PASS  rtl          527 s
   PASS  electrical   1158 s
   PASS  parasitics   1161 s
   PASS  slack        1170 s
   PASS  corners      1170 s
   PASS  exceptions   8165 s
   PASS  clocks       8165 s
   PASS  constrained  8166 s
   PASS  sdc          8169 s
   SIGNOFF PARTIAL saumur_xbar_eco1 (not signed off): 14 passed

The equivalence check proved 3,229 outputs, 49,797 registers and 6,360 macro
inputs of the layout's netlist against the RTL with the first patch. The
frozen check found 0 changes to the clock tree, the pins, the pin order and
the outline against the base's final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff_5, record_base_1)
     - first change alone (this run)
     - revision B (record_b_1)
   * - setup slack, func, SS / TT / FF
     - +41.4 / +162.7 / +231.7 ps
     - +26.3 / +165.2 / +233.3 ps
     - +27.2 / +163.7 / +232.9 ps
   * - hold slack, SS / TT / FF
     - +18.6 / +12.6 / +7.3 ps
     - +17.9 / +12.6 / +7.3 ps
     - +18.1 / +12.6 / +7.3 ps
   * - setup slack, shift, SS
     - +630.5 ps
     - +630.5 ps
     - +630.9 ps
   * - port registers' skew from the mean, clk, SS / TT / FF
     - 28.9 / 23.2 / 19.1 ps
     - 30.5 / 24.8 / 20.4 ps
     - 30.4 / 24.7 / 20.4 ps
   * - clock-pin slew at TT
     - 27.1 ps
     - 28.3 ps
     - 28.4 ps
   * - timed endpoints, exceptions, excepted endpoints
     - 219,430, 24, 342
     - 2.1953e+05 as the report rounds it, 24, 342
     - 219,558, 24, 342
   * - cells at synthesis (sign-off's count)
     - 124,384
     - 1.2435e+05 as the report rounds it
     - 124,589

The worst setup path at SS runs from an ingress offer register
(``u_cu_ingress_1.offer_write``) into a slot table of another port
(``u_cu_ingress_3.slot[5]``) and keeps 26.3 ps. Only the end points of that
path were read from the report, not its cells. The arbiter loop, which the
flow's own extraction gave 13.6 ps after the first change (``rev_b_1``), is
not the worst path in sign-off's timing.
The worst hold at FF is 7.3 ps, as on the base, and every figure lies between
the base's and revision B's or within a picosecond of them.

What this shows and what it does not
------------------------------------

The first change alone passes every logic and timing check of the sign-off
command on its saved layout, both modes at SS, TT and FF, with the constraint
audits. The run did not judge the layout, power, DRC and LVS checks, nor the
testbench, and no whole run of this intermediate layout is planned: it is not
shipped. The report of the run stayed in the machine's build folder and is not
kept; the lines and figures above were copied from it.
