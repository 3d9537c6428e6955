signoff_b_3: whole sign-off of revision B with --release
========================================================

The whole sign-off command ran with ``--release`` on revision B's layout as
commit 12380a4 builds it, through ``make signoff-b SIGNOFF_ARGS=--release``, in
both modes and at SS, TT and FF, with 12 threads, on the 15-core, 47 GB machine
of ``signoff_7``. Nothing else ran on the machine beside it. Commits after
d940762 change only the README, run records and notes, so the layout's inputs
are those of d940762. The build folder held what ``signoff_7`` had built from
an empty folder at f16dc2d: the make target found the base's synthesis and
layout up to date by their inputs' content and kept them, and built all of
revision B, which that folder did not hold. The run began at 02:29 on
2026-12-24 and ended at 08:56 (6 hours 27 minutes):

- 15 minutes to build revision B and check it (02:29 to 02:44): the RTL of
  both changes, synthesis of each, the first change on the base's final
  database (715 cells added, 47 removed, none moved or resized, the arbiter
  loop from 175.7 ps at the start to 11.1 ps after, hold 7.7 ps at FF after
  its timing ECO stage), the second change on top of it (71 added, 21
  removed, none moved or resized, the loop 11.0 ps after, hold met at FF with
  4.0 ps to spare), fill and GDS (204,309 cells, 48.1%, 0 router violations,
  setup 0.1 ps and hold 23.3 ps at SS by the flow's extraction), each step
  printing the figures of ``rev_b_2`` line for line; the project's own checks
  on revision B's layout, and the hand-off views of both revisions with the
  pin-order check;
- 6 hours 12 minutes (22,209 s to its last timed check) for the sign-off
  command (02:44 to 08:56).

The project's own checks passed on revision B's layout first:

.. code-block:: text

   clk typical: clock pin slew 35.8 ps at u_req_arbiter_1.select[7]$_SDFFE_PP0P_/CLK
   clk slow: 8486 port registers, 24.8 ps from the mean at worst (u_rsp_ingress_1.gen_entry[3].data[11]$_DFF_P_/CLK)
   cfg_clk slow: 79 port registers, 5.2 ps from the mean at worst (u_regs.cfg_wdata_in[8]$_DFF_P_/CLK)
   clock report: pass
   PASS utilization: 48.1% (cells 32145, taps 396, macros 37346 of a 145344 um2 core), 46 to 50 allowed
   PASS slvt share: 0.0% (0 of 204309 standard cells, taps and fill not counted), 32 at most
   PASS scan chains: 16 chains, 49791 scan flops, lengths 3111 3112
   PASS scan shift: 16 chains, 49791 bits compared at scan_out after 6224 shift cycles
   PASS reset x: no control output unknown after reset in the RTL of build/rtl_b/files.f and build/rev_b/eco2/flow/6_final.v
   PASS pin order: 6460 pins in the same order and on the same edges (north 112, east 2100, south 2148, west 2100)

Checks reported
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 188 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 326 s
           note: latches that are listed: 1
   PASS  mutants      2 of 2 items passed, 537 s
           note: survivor 17 (all): build/rtl_b/xbar_cu_ingress.sv:125: u_cu_ingress_0.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_0.gen_entry[0].write
   PASS  grid         7 of 7 items passed, 931 s
   PASS  equiv        6 of 6 items passed, 1352 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  frozen       5 of 5 items passed, 1557 s
           note: clock_tree: frozen.except allows 46 changes
   PASS  rtl          6 of 6 items passed, 1587 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       7 of 7 items passed, 2001 s
   PASS  lvs          7 of 7 items passed, 3199 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 3729 s
   PASS  gatesim      24 of 24 items passed, 4490 s
   PASS  drc          3 of 3 items passed, 4837 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: the deck ran on 305 of the die's 1521 windows; --seed draws others
           note: 197526 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 5075 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  crossings    9 of 9 items passed, 5417 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 5890 s
   PASS  electrical   13 of 13 items passed, 5891 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 5908 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        42 of 42 items passed, 5915 s
           note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed, 6372 s
           note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 20866 s
   PASS  clocks       16 of 16 items passed, 20870 s
   PASS  constrained  19 of 19 items passed, 20870 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 20877 s
   PASS  routing      5 of 5 items passed, 22209 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 46 s
           note: the project is over 3 GB, so its copies lack 144 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS saumur_xbar_b: 31 passed; not applicable: antenna, rebuilt, levels

The verdict is ``SIGNOFF PASS``: 31 checks passed, none failed, and
``antenna``, ``rebuilt`` and ``levels`` had nothing to judge, with the reasons
above. The pending list was empty, and ``record`` compared all 26 figures with
revision B's row in ``runs/signoff.csv`` (renewed by ``record_b_2``) and found
them within bounds. This run is revision B's release run on the layout of
``rev_b_2``.

``rebuilt`` is not applicable because revision B's configuration lists no view
for it to rebuild, where the base's lists one (``signoff_7``). ``frozen``
compared the layout with the base's final database and passed (its list of
allowed clock tree changes holds 46); the goals include ``cells_moved`` and the die
area. The mutants check names one survivor, the CU ingress's write flag of a
data beat, as on the base (the path in its note is the build folder's, given
here relative to the project). In the ``drc`` note the deck's unjudged
markers in stock-block rules number 197,526, against 196,926 on the base in
``signoff_7``.

With 12 threads the two slow-corner constraint audits began 1 hour 39 minutes
(shift, 04:23) and 1 hour 49 minutes (func, 04:33) into the sign-off part and
ended at 08:28 and 08:32: 4 hours 5 minutes (shift) and 3 hours 59 minutes
(func). ``exceptions``, ``clocks``, ``constrained``, ``sdc`` and ``routing``
waited for them; ``routing`` then took 22 minutes. ``ir`` passed at 6,372 s,
before the audits ended, where in ``signoff_7`` it passed after them.

Figures
-------

.. code-block:: text

   figures: bench_req_beats_per_kcycle=1000 bench_rsp_beats_per_kcycle=1000
   bench_cycles=4940 bench_req_latency_cycles=6 bench_rsp_latency_cycles=4
   bench_random_req_beats_per_kcycle=730 bench_random_rsp_beats_per_kcycle=715
   bench_drain_beats_per_kcycle=1000 bench_port_rsp_beats_per_kcycle=999
   bench_stream_read_beats_per_kcycle=1000 bench_stream_write_beats_per_kcycle=1000
   synth_cells=1.2492e+05 die_area_um2=1.4866e+05 core_area_um2=1.4534e+05
   cell_area_um2=32145 wire_length_um=2.8024e+06 power_mw=246.95 period_ns=1
   setup_slack_ns=0.007149 hold_slack_ns=0.007725 timed_endpoints=2.1956e+05 exceptions=28
   excepted_endpoints=350 max_delays_ns=1

The figures are those of ``record_b_2``: setup +7.1 ps at SS, hold +7.7 ps at
FF, 246.95 mW, 32,145 um2 of cells, 28 exceptions over 350 endpoints of
about 219,560 timed (the figure is given to five digits). The random-traffic figures, which the specification does not
bound, are 730 and 715 beats per 1,000 cycles, against 764 and 748 on the
base; the cause of the difference was not looked into in this run. The layout
picture of ``route_6`` stays current for the base; revision B's layout differs
from it only at the cells of the two changes.
