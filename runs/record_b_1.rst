record_b_1: revision B's figures recorded, and its checks beside them
=====================================================================

Revision B had no row in ``runs/signoff.csv``, so its whole run with
``--release`` could not yet be made: that run compares its figures with the
recorded ones. This record covers the runs that wrote them, on a new machine,
at commit 49159b2, each from a clean work tree of that commit and in a
``--out`` of its own.

The layout was rebuilt first from committed files: ``make final`` rebuilt the
base in 5 minutes (02:09 to 02:14, 8 threads) and printed the figures of
``route_5`` line for line (205,854 cells, 48.3%, 0 router violations, setup
26.9 ps and hold 17.8 ps at SS); ``make final-b`` then made both ECOs in 10
minutes and printed the ``eco:`` and ``final:`` lines of ``rev_b_1``
(206,731 cells, 71 added and 25 removed by the second change, none moved or
resized); ``make -j 5 views`` wrote the views of both revisions in 65 seconds
and the pin-order check passed (6,460 pins, same order and edges).

Revision B's own checks on that layout
--------------------------------------

.. code-block:: text

   clk slow: 8493 port registers, 26.7 ps from the mean at worst (u_rob_3.gen_hold[0].data[198]$_DFF_P_/CLK)
   clk typical: clock pin slew 29.4 ps at u_loss_count.gen_port[1].count[2]$_SDFFE_PP0P_/CLK
   cfg_clk slow: 79 port registers, 11.9 ps from the mean at worst (u_regs.cfg_wdata_in[8]$_DFF_P_/CLK)
   clock report: pass
   PASS utilization: 48.3% (cells 32499, taps 396, macros 37346 of a 145344 um2 core), 46 to 50 allowed
   PASS slvt share: 0.0% (0 of 206731 standard cells, taps and fill not counted), 32 at most
   PASS scan chains: 16 chains, 49791 scan flops, lengths 3111 3112
   PASS scan shift: 16 chains, 49791 bits compared at scan_out after 6224 shift cycles
   PASS reset x: no control output unknown after reset in the RTL of build/rtl_b/files.f and build/rev_b/eco2/flow/6_final.v

Figures of every check but the audits
-------------------------------------

``signoff run signoff/saumur_xbar_b.toml --only
bench,size,placement,routing,slack,power --record -j 3`` ran from 03:05 to
04:19 (74 minutes) and wrote revision B's 20 figures that these checks give:

.. code-block:: text

   PASS  size         2 of 2 items passed, 34 s
   PASS  bench        16 of 16 items passed, 75 s
   PASS  placement    4 of 4 items passed, 96 s
   PASS  power        4 of 4 items passed, 2403 s
   PASS  slack        42 of 42 items passed, 2826 s
   PASS  routing      5 of 5 items passed, 3876 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL saumur_xbar_b (not signed off): 6 passed; not applicable: record; ...

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff_5)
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
   * - power on the workload, TT
     - 247.0 mW
     - 246.8 mW (164.0 in the macros, an estimate)
   * - cells at synthesis (sign-off's count), placed
     - 124,384; 205,854
     - 124,589; 206,731
   * - cell area, utilization
     - 32,412.9 um2, 48.3%
     - 32,498.8 um2, 48.3%
   * - wire, vias
     - 2,778,176 um; 2,269,224
     - 2,790,315 um; 2,285,506
   * - bench: request and response beats per 1,000 cycles, latency
     - 1000, 999; 6 and 4 cycles
     - 1000, 1000; 6 and 4 cycles

The worst setup path at SS is the one that ``signoff_b_1`` gave: an ingress
offer register into a loss count of the first change. The routing check
passes with 0 opens, shorts and rule violations on 216,170 signal nets, and
no net above M7.

Two earlier tries of a wider run of the same kind, with all checks but the
audits at 7 and then 4 threads, were stopped by the kernel for want of
memory, 13 and 12 minutes in, while the two recording runs of the audits
(below) ran beside them: the sign-off process of the wider run had grown to
18.5 and 15.5 GB. Before they stopped, they had passed ``size``, ``design``,
``bench``, ``coverage``, ``structure``, ``mutants`` (one survivor, the CU
ingress's write flag of a data beat, as on the base) and ``crossings``, then
``placement`` and ``frozen``. They count for nothing here beyond those lines.

Checks never run on revision B before
-------------------------------------

``--only grid,macros,ir,drc,frozen,placement,bench,goals,faults -j 4``,
without ``--record``, ran from 04:29 to 05:28 to judge the checks that no run
of revision B had reached:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 120 s
   PASS  placement    4 of 4 items passed, 306 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  macros       7 of 7 items passed, 425 s
   PASS  frozen       5 of 5 items passed, 580 s
         note: clock_tree: frozen.except allows 46 changes
   PASS  ir           2 of 2 items passed, 2471 s
         note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
   PASS  drc          3 of 3 items passed, 3920 s
         note: the deck ran on 305 of the die's 1521 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 15 s
   SIGNOFF PARTIAL saumur_xbar_b (not signed off): 9 passed; ...

The goals include ``cells_moved`` (0 against at most 4,117) and the die area
(148,656.5 against 148,657 um2). The static IR drop is 1.32% (9.23 mV) on VDD
and 1.07% (7.50 mV) on VSS, as on the base. The two faults of revision B's
configuration (a stuck scan enable in its netlist, two swapped pins in its pin
order) each made the project's check fail with the message it names.

The constraint audits and the clock check
-----------------------------------------

``--only sdc,constrained,exceptions,clocks --record -j 6`` ran from 03:13 to
05:54 (2 hours 41 minutes), beside the base's recording run
(``record_base_1``), and wrote the four figures that only the audits give:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9650 s
   PASS  clocks       16 of 16 items passed, 9651 s
   PASS  constrained  19 of 19 items passed, 9652 s
         note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 9658 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=2.1956e+05 exceptions=24 excepted_endpoints=342 max_delays_ns=1
   SIGNOFF PARTIAL saumur_xbar_b (not signed off): 4 passed; not applicable: record; ...

Revision B has 128 more timed endpoints than the base (219,558), the same 24
exceptions over the same 342 endpoints. The clock check gives the port
registers' skew from the mean arrival as 30.4 ps at SS, 24.7 ps at TT and
20.4 ps at FF against 50 ps (28.9, 23.2 and 19.1 ps on the base), and the
clock-pin slew at TT as 28.4 ps against 60 ps, at a loss-count flop of the
first change.

The last checks
---------------

``--only gatesim,equiv,rtl,lvs,electrical,corners,parasitics,structure,crossings
-j 4``, without ``--record``, ran from 05:43 to 06:17 and passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 135 s
   PASS  crossings    8 of 8 items passed, 383 s
   PASS  equiv        6 of 6 items passed, 472 s
         note: compared only with scan_en = 0
   PASS  rtl          6 of 6 items passed, 587 s
   PASS  lvs          7 of 7 items passed, 872 s
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  electrical   13 of 13 items passed, 1957 s
   PASS  parasitics   3 of 3 items passed, 1965 s
   PASS  corners      11 of 11 items passed, 1966 s
   PASS  gatesim      24 of 24 items passed, 2057 s

What this shows and what it does not
------------------------------------

Every check of the sign-off command has now passed on revision B's layout as
``make final-b`` rebuilds it at 49159b2, in these five runs of this session
(``lock``, ``rebuilt`` and ``levels`` aside: a work tree outside the
project's folder has no locked copy to compare, revision B's configuration
lists no rebuilt view, and no run here judged ``levels``, which has no
hardened block to judge on the base; ``design``, ``coverage`` and ``mutants`` passed in the wider
try that was stopped, and in CI on a clean clone of 311f830). No whole run of
revision B has been made. The figures are now in ``runs/signoff.csv``, so the
whole run with ``--release`` that revision B's sign-off needs can be made.
