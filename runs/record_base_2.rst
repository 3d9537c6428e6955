record_base_2: the base's figures recorded, and every check on route_6
=====================================================================

The layout of ``route_6`` changed every main figure, and the new exceptions of
the register port's reset crossing changed the count of exceptions from 24 to
28, so a whole run with ``--release`` would fail its ``record`` check against
the figures of release 1.0. The figures were renewed first, in runs of a few
checks each with ``--record``, and every other check was run beside them. All
runs judged the layout as commit 61d6838 builds it (the inputs of d940762),
each in a ``--out`` of its own, on a 15-core, 47 GB machine.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - threads, time
     - outcome
   * - audits
     - ``sdc,constrained,exceptions,clocks --record``
     - 4, 13:22 to 15:34, beside revision B's audits
     - 4 passed; 4 figures written
   * - figures
     - ``bench,size,placement,routing,slack,power --record``
     - 3, 14:36 to 15:26
     - 6 passed; 20 figures written
   * - other checks
     - every other check
     - 4, 15:37 to 17:08
     - 19 passed; ``goals`` could not be judged (below)
   * - goals
     - ``bench,placement,goals``
     - 3, 17:18 to 17:20
     - 3 passed

A first try of the other checks at 6 threads, together with the figures'
checks, ran beside the four audits and was killed by the kernel for want of
memory 13 minutes in, when its sign-off process held 16.5 GB. Nothing of it is
counted here. In the run of the other checks, ``goals`` failed with "this run
measured no figure bench_req_beats_per_kcycle" and the like for all five of its
items, because the checks that measure those figures were not in that run. The
run of ``goals`` with them passed all five.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1814 s
   PASS  clocks       16 of 16 items passed, 7895 s
   PASS  constrained  19 of 19 items passed, 7895 s
         note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed, 7894 s
   PASS  sdc          23 of 23 items passed, 7898 s
   PASS  crossings    9 of 9 items passed, 429 s
   PASS  rtl          6 of 6 items passed, 1064 s
   PASS  equiv        6 of 6 items passed, 1070 s
   PASS  gatesim      24 of 24 items passed, 3224 s
   PASS  mutants      2 of 2 items passed, 4053 s
         note: survivor 16 (all): rtl/xbar_cu_ingress.sv:125: u_cu_ingress_0.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_0.gen_entry[0].write
   PASS  lvs          7 of 7 items passed, 2638 s
   PASS  drc          3 of 3 items passed, 5350 s
         note: the deck ran on 305 of the die's 1521 windows; --seed draws others
         note: 196926 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3663 s
   PASS  faults       5 of 5 items passed, 82 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: period_ns=1 setup_slack_ns=0.007399 hold_slack_ns=0.007725 power_mw=247.24

The remaining checks (lock, design, bench, coverage, size, structure, grid,
placement, routing, power, macros, corners, parasitics, electrical, rebuilt)
passed too; antenna, frozen and levels are N/A as in ``signoff_6``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_6`` (route_5)
     - ``record_base_2`` (route_6)
   * - setup at SS, func
     - +41.4 ps
     - +7.4 ps
   * - hold at FF, at SS
     - +7.3 ps, +18.6 ps
     - +7.7 ps, +22.7 ps
   * - exceptions, excepted endpoints
     - 24, 342
     - 28, 350
   * - port-register skew at SS, clock-pin slew at TT
     - 28.9 ps, 27.1 ps
     - 26.5 ps, 27.8 ps
   * - power at TT, IR drop on VDD and VSS
     - 247.0 mW, 1.32%, 1.07%
     - 247.2 mW, 1.28%, 1.09%
   * - cells at synthesis, cell area
     - 124,384; 32,412.9 um2
     - 124,391; 32,075.8 um2
   * - mutants caught, coverage
     - 28 of 30, 20 of 20; 100% lines and branches
     - 29 of 30, 20 of 20; 100% lines and branches

Setup at SS lost 34 ps. The worst path now runs from ``cu2_rsp_ready``, taken
at its 500 ps budget from the mean clock arrival, to the enable of
``u_rob_2.u_clock_gate_output2``. The gate is clocked at 243 ps, high in the
tree, where the register mean is about 387 ps, so the path has 144 ps less than
a register would give it. The gate's setup check is the Liberty's 53 ps. The
macros' derated checks did not set the worst path. Hold at FF is set by scan
inputs, as before. The new reset crossing is bounded by its set_max_delay and
has no removal check, as the constrained check reports for ``rst_n`` and
``cfg_rst_n``.

The own checks on the same layout passed (``make clock-report``, scan shift,
four-state reset, design figures, floorplan check and pin order, see
``route_6``), and eqcheck proved the final netlist equal to the RTL
(``make equiv EQUIV_NETLIST=build/flow/6_final.v``, EQUIVALENT, exit 0).

Not run: a whole sign-off run of this layout with or without ``--release``.
The checks above ran in four parts, so no one run saw them all, and the
figures that ``record`` compares were written, not compared.
