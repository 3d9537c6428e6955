record_b_2: revision B's figures recorded, and every check on rev_b_2
=====================================================================

As for the base (``record_base_2``), revision B's recorded figures were
renewed in runs of a few checks each with ``--record``, and every other check
was run beside them. All runs judged the layout of ``rev_b_2`` as commit
61d6838 builds it (the inputs of d940762), each in a ``--out`` of its own.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - threads, time
     - outcome
   * - audits
     - ``sdc,constrained,exceptions,clocks --record``
     - 4, 13:24 to 15:37, beside the base's audits
     - 4 passed; 4 figures written
   * - figures
     - ``bench,size,placement,routing,slack,power --record``
     - 3, 15:27 to 16:32
     - 6 passed; 20 figures written
   * - other checks
     - every other check, with bench and placement for the goals
     - 9, 17:18 to 18:15, beside CI
     - 22 passed

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2493 s
   PASS  clocks       16 of 16 items passed, 7929 s
   PASS  constrained  19 of 19 items passed, 7929 s
   PASS  exceptions   3 of 3 items passed, 7928 s
   PASS  sdc          23 of 23 items passed, 7933 s
   PASS  frozen       5 of 5 items passed, 634 s
         note: clock_tree: frozen.except allows 46 changes
   PASS  equiv        6 of 6 items passed, 590 s
   PASS  rtl          6 of 6 items passed, 675 s
   PASS  crossings    9 of 9 items passed, 940 s
   PASS  gatesim      24 of 24 items passed, 1950 s
   PASS  mutants      2 of 2 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 2722 s
         note: 197526 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3381 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 18 s
   figures: period_ns=1 setup_slack_ns=0.007149 hold_slack_ns=0.007725 power_mw=246.95

The remaining checks (lock, design, bench, coverage, size, structure, grid,
placement, routing, power, macros, corners, parasitics, electrical) passed too;
antenna, rebuilt and levels are N/A as in ``signoff_b_2``. The frozen check
found no change to the clock tree, pins, pin order or outline, and the goals
hold ``cells_moved`` at 4 against at most 4,117.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_b_2`` (rev_b_1)
     - ``record_b_2`` (rev_b_2)
   * - setup at SS, func
     - +27.2 ps
     - +7.1 ps
   * - hold at FF, at SS
     - +7.3 ps, +18.1 ps
     - +7.7 ps, +22.6 ps
   * - exceptions, excepted endpoints
     - 24, 342
     - 28, 350
   * - port-register skew at SS, clock-pin slew at TT
     - 30.4 ps, 28.4 ps
     - 26.6 ps, 34.0 ps
   * - power at TT, IR drop on VDD and VSS
     - 246.8 mW, 1.32%, 1.07%
     - 247.0 mW, 1.28%, 1.09%
   * - cells at synthesis, cell area
     - 124,589; 32,498.8 um2
     - 124,921; 32,144.8 um2
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path at SS is the base's, from ``cu2_rsp_ready`` to the enable
of ``u_rob_2.u_clock_gate_output2``, with 0.3 ps less slack than on the base.
The clock-pin slew of 34.0 ps is at an arbiter register,
``u_req_arbiter_1.select[7]``, where the base's worst is 27.8 ps. Its cause was
not looked for.

Not run: a whole sign-off run of this layout with or without ``--release``.
The checks above ran in three parts, so no one run saw them all, and the
figures that ``record`` compares were written, not compared.
