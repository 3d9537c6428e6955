signoff_4: whole sign-off of route_5
====================================

The whole sign-off command ran on the routed layout of ``route_5`` (flow of
commit 3fe3d4e, rebuilt from a clean build folder at commit 7ef78a1, which
changes no input of the flow), in both modes and at SS, TT and FF, with 12
cores and ``--record``, through ``make signoff``. It took 5 hours 40 minutes: 20 minutes for
the project's own checks and the views, and 5 hours 27 minutes (19,619 s) for
the sign-off command.

The project's own checks ran on the same layout first and passed:

.. code-block:: text

   clk slow: 49690 registers, insertion 342.5 / 366.4 / 391.2 ps (min / mean / max), skew 48.7 ps
   clk slow: 8493 port registers, 24.8 ps from the mean at worst (u_rob_3.gen_hold[0].data[198]$_DFF_P_/CLK)
   clk typical: clock pin slew 27.4 ps at u_rsp_ingress_2.gen_entry[1].data[36]$_DFF_P_/CLK
   cfg_clk slow: 79 port registers, 11.3 ps from the mean at worst (u_regs.cfg_wdata_in[8]$_DFF_P_/CLK)
   clock report: pass
   PASS utilization: 48.3% (cells 32413, taps 396, macros 37346 of a 145344 um2 core), 46 to 50 allowed
   PASS slvt share: 0.0% (0 of 205854 standard cells, taps and fill not counted), 32 at most
   PASS scan chains: 16 chains, 49759 scan flops, lengths 3109 3110
   PASS scan shift: 16 chains, 49759 bits compared at scan_out after 6220 shift cycles
   PASS reset x: no control output unknown after reset in the RTL and build/flow/6_final.v

The hand-off views were made next (``make views``), and the sign-off's
``rebuilt`` check found the pin order equal to the committed one.

Checks reported
---------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  size         2 of 2 items passed, 99 s
   PASS  bench        16 of 16 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 154 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 458 s
   PASS  placement    4 of 4 items passed, 522 s
   PASS  equiv        6 of 6 items passed, 862 s
   PASS  rtl          6 of 6 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 3394 s
   PASS  grid         7 of 7 items passed, 3435 s
   PASS  crossings    8 of 8 items passed, 3948 s
   PASS  lvs          7 of 7 items passed, 4202 s
   PASS  drc          3 of 3 items passed, 4628 s
         note: the deck ran on 305 of the die's 1521 windows; --seed draws others
   PASS  parasitics   3 of 3 items passed, 5268 s
   PASS  electrical   13 of 13 items passed, 5268 s
   PASS  corners      11 of 11 items passed, 5281 s
   PASS  slack        42 of 42 items passed, 5281 s
   PASS  macros       7 of 7 items passed, 6344 s
   PASS  power        4 of 4 items passed, 6348 s

The mutant check names its two survivors, both the CU ingress's write flag of
a buffer entry that holds a data beat (README, Known weaknesses). ``cfg_rst_n``
now has its port buffer: the electrical check passes all 13 items, where it
failed one in ``signoff_3``.

The last checks:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 17144 s
         error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 17144 s
   ERROR constrained  0 of 1 items passed, 17144 s
   ERROR clocks       0 of 1 items passed, 17144 s
         (each with the same error)
   PASS  ir           2 of 2 items passed, 17553 s
   PASS  routing      5 of 5 items passed, 19619 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 198 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL saumur_xbar (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, record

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
   * - static IR drop at TT, supplies ideal at the M9 straps
     - 1.32% (9.21 mV) on VDD, 1.07% (7.48 mV) on VSS, both at L2 port buffers of the south edge
   * - power on the workload
     - 247.0 mW, 164.0 of them in the macros' Liberty figures (an estimate)
   * - router's rules, opens, shorts
     - 0 violations, 0 of 215,293 signal nets open, 0 shorts, no net above M7
   * - DRC deck
     - passes on 305 of 1,521 windows; 200,753 markers in 14 rules that stock blocks break, not judged
   * - cells
     - 124,384 at synthesis, 205,854 placed; 48.3% utilization of a 145,344 um2 core
   * - wire
     - 2,778,176 um, 2,269,224 vias
   * - coverage, mutants
     - 100% of lines and branches; 93.3% of mutants and 100% of control mutants

The routing check runs the router's checker in strips, with two tile sizes,
and leaves out the markers that tile edges make. Its logs show 437 markers
with the first tiling (67 of the 144 of the first strip on the one line
x = 52.992 um) and 114 with the second; its list of violations is empty, and
the check passed all five items. The flow's router check had found no violation after
fill.

What failed
-----------

The four failures are one cause: the slow-corner constraint audits. At this
size each mode's audit is one session that goes port by port over the 6,455
ports twice, at about 1.2 s a port. The two audits began side by side about
1 hour 30 minutes into the sign-off part, and the configuration's
``patience = 3`` gave each 180 minutes. The shift audit had finished its
first pass and begun its second 2 hours 37 minutes in; the func audit was
still in its first pass 2 hours 21 minutes in. Both were stopped at 180
minutes, so the constraint checks and the clock check, which waits for them,
ended in errors and judged nothing.

The fix is ``patience = 7`` in the configuration (7 hours for audits of
about 5), not yet run whole. The four checks stand in ``signoff/pending``
until then. A CI run on a clean clone of 597e6fd, which has this record, passed the
early check's ``sdc``, ``constrained`` and ``exceptions`` on the placed layout
with the same SDC files (exceptions 1175 s, constrained 1178 s, sdc 1188 s), and the clock report above passes on this layout; neither stands in
for the whole run's checks.

With the audits taking about 5 hours after 1.5 hours of other checks, a
whole run of this layout takes about 7 hours, plus 20 minutes to rebuild the
layout on a new machine.
