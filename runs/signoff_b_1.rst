signoff_b_1: logic and timing of revision B, before its whole run
=================================================================

The sign-off command judged the layout of revision B with ``--only
frozen,equiv,slack,electrical,corners`` and 3 threads, at commit a9f47c9, beside
the whole sign-off run of the base. The layout was rebuilt by ``make final-b``
from committed files (the ECO flow of eb9b48d, which later commits leave
unchanged), and the run took 60 minutes. The checks ask what a whole run of
revision B would ask of its logic and timing; the audits of the constraints
and the clock check were left out because they take about 5 hours.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 575 s
   PASS  frozen       5 of 5 items passed, 642 s
         note: clock_tree: frozen.except allows 46 changes
   PASS  electrical   13 of 13 items passed, 3577 s
   PASS  slack        42 of 42 items passed, 3607 s
   PASS  corners      11 of 11 items passed, 3607 s
   SIGNOFF PARTIAL saumur_xbar_b (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff_4)
     - revision B
   * - setup slack, func, SS / TT / FF
     - +41.4 / +162.7 / +231.7 ps
     - +27.2 / +163.7 / +232.9 ps
   * - hold slack, SS / TT / FF
     - +18.6 / +12.6 / +7.3 ps
     - +18.1 / +12.6 / +7.3 ps
   * - setup slack, shift, SS
     - +630.5 ps
     - +630.9 ps
   * - cells added, removed, resized, moved
     -
     - 975, 98, 0, 0
   * - nets rerouted
     -
     - 2,209

The worst setup path at SS now runs from an ingress offer register
(``u_cu_ingress_1.offer_write``) into a loss count
(``u_loss_count.gen_port[3].count[1]``), so the arbiter loop with the first
change keeps 27.2 ps at SS in sign-off, against 10.0 ps by the flow's own
extraction. The frozen check finds no change to the clock tree beyond the
listed new and renamed flip-flops, and none to the pins, pin order or outline.
No base cell moved or was resized, against a goal of at most 4,117.

Not run here: the bench, coverage and mutants (``bench_b_1``), the gate-level
bench, the placement, grid, routing, IR, DRC and LVS checks, the constraint
audits, the clock check, the goals and the faults.
