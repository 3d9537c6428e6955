signoff_5: whole sign-off of route_5 with patience 7
====================================================

The whole sign-off command ran on the routed layout of ``route_5`` (flow of
commit 3fe3d4e, the database kept from the clean rebuild of signoff_4) at
commit 40ab26f, in both modes and at SS, TT and FF, with 12 cores and
``--release``, through ``make signoff``. Commit 40ab26f takes the locked
die-area goal, clears the pending list and moves the test inputs to
``tests/cases``; it changes no input of the flow. The run began at 16:26 and
ended at 23:36 (7 hours 10 minutes): 3 minutes for the project's own checks (the views were up to
date) and 7 hours 3 minutes (25,363 s to its last check) for the sign-off command. Other work ran beside it on
the same machine (the revision B ECOs, benches and views, and two CI runs), so
its times are not those of an idle machine.

The project's own checks passed on the layout first:

.. code-block:: text

   clk slow: 8493 port registers, 24.8 ps from the mean at worst (u_rob_3.gen_hold[0].data[198]$_DFF_P_/CLK)
   clk typical: clock pin slew 27.4 ps at u_rsp_ingress_2.gen_entry[1].data[36]$_DFF_P_/CLK
   cfg_clk slow: 79 port registers, 11.3 ps from the mean at worst (u_regs.cfg_wdata_in[8]$_DFF_P_/CLK)
   clock report: pass
   PASS utilization: 48.3% (cells 32413, taps 396, macros 37346 of a 145344 um2 core), 46 to 50 allowed
   PASS slvt share: 0.0% (0 of 205854 standard cells, taps and fill not counted), 32 at most
   PASS scan chains: 16 chains, 49759 scan flops, lengths 3109 3110
   PASS scan shift: 16 chains, 49759 bits compared at scan_out after 6220 shift cycles
   PASS reset x: no control output unknown after reset in the RTL and build/flow/6_final.v

Checks reported
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  size         2 of 2 items passed, 102 s
   PASS  bench        16 of 16 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 160 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 506 s
           note: survivor 15 (all): rtl/xbar_cu_ingress.sv:125: u_cu_ingress_0.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_0.gen_entr
           note: survivor 29 (all): rtl/xbar_cu_ingress.sv:125: u_cu_ingress_7.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_7.gen_entr
   PASS  equiv        6 of 6 items passed, 1079 s
   PASS  grid         7 of 7 items passed, 1152 s
   PASS  placement    4 of 4 items passed, 1262 s
   PASS  rtl          6 of 6 items passed, 1305 s
   PASS  gatesim      24 of 24 items passed, 3906 s
   PASS  lvs          7 of 7 items passed, 4411 s
   PASS  crossings    8 of 8 items passed, 4783 s
   PASS  drc          3 of 3 items passed, 5325 s
           note: the deck ran on 305 of the die's 1521 windows; --seed draws others
   PASS  macros       7 of 7 items passed, 6008 s
   PASS  parasitics   3 of 3 items passed, 6014 s
   PASS  electrical   13 of 13 items passed, 6014 s
   PASS  corners      11 of 11 items passed, 6022 s
   PASS  slack        42 of 42 items passed, 6029 s
   PASS  power        4 of 4 items passed, 7216 s
   PASS  exceptions   3 of 3 items passed, 23266 s
   PASS  clocks       16 of 16 items passed, 23270 s
   PASS  constrained  19 of 19 items passed, 23271 s
         note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 23280 s
   PASS  ir           2 of 2 items passed, 23665 s
   PASS  routing      5 of 5 items passed, 25363 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 227 s
   FAIL  record       21 of 22 items passed, 0 s
         listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL saumur_xbar (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

With ``patience = 7`` the slow-corner constraint audits ran to their end:
both began about 1 hour 40 minutes into the sign-off part and ended 6 hours
28 minutes in, 4 hours 48 minutes each. The constraint checks ``sdc``,
``constrained`` and ``exceptions`` and the clock check pass on the routed
layout. The clock check gives the port registers' skew as 28.9 ps at SS,
23.2 ps at TT and 19.1 ps at FF against 50 ps, and the clock-pin slew as
27.1 ps at TT against 60 ps. Every other check passes as in ``signoff_4``,
with the same figures, and the goals now include the die area (148,656.5 um2
against 148,657).

What failed
-----------

Only the ``record`` check failed, on one item. The figures file
``runs/signoff.csv`` was written by ``--record`` in ``signoff_4``, whose audits
were stopped, so it lacks the four figures that only the audits give. This run
gives them as 24 exceptions, 342 excepted endpoints, 219,430 timed endpoints
and a largest maximum delay of 1.0 ns. Nothing in the layout or the
constraints is at fault. The item stands in ``signoff/pending`` until a run
with ``--only sdc,constrained,exceptions --record`` (about 5 hours, most of it
the audits) renews those figures, and a whole run then judges the record.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func
     - +41.4 ps at SS, +162.7 ps at TT, +231.7 ps at FF
   * - setup slack, shift
     - +630.5 ps at SS, +734.7 ps at TT, +794.4 ps at FF
   * - hold slack, both modes
     - +18.6 ps at SS, +12.6 ps at TT, +7.3 ps at FF
   * - port-register skew, clk
     - 28.9 ps at SS, 23.2 ps at TT, 19.1 ps at FF
   * - static IR drop at TT, supplies ideal at the M9 straps
     - 1.32% (9.21 mV) on VDD, 1.07% (7.48 mV) on VSS
   * - power on the workload
     - 247.0 mW, 164.0 of them in the macros (an estimate)
   * - cells, area
     - 124,384 at synthesis, 205,854 placed, 48.3%; die 148,656.5 um2
   * - wire
     - 2,778,176 um, 2,269,224 vias
