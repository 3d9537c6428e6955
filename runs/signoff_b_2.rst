signoff_b_2: whole sign-off of revision B with --release
========================================================

The whole sign-off command ran with ``--release`` on revision B's layout as
commit eb19213 rebuilds it from committed files on a new machine (15 cores,
47 GB), through ``make signoff-b SIGNOFF_ARGS=--release`` on an empty build
folder, in both modes and at SS, TT and FF, with 12 threads. Commits between
57fb9c5, the commit of the base's release run ``signoff_6``, and eb19213
change only the README, run records and the integration notes, so both runs
judged layouts that eb19213 rebuilds. The run began at 19:07 on 2026-12-22
and ended at 01:40 on 2026-12-23 (6 hours 33 minutes):

- 34 minutes to rebuild the layouts and check them (19:07 to 19:42):
  synthesis and the whole base flow, which printed the figures of ``route_5``
  line for line (205,854 cells, 48.3%, 0 router violations after fill, setup
  26.9 ps and hold 17.8 ps at SS); the first change (synthesis of the patched
  RTL, the change on the base's final database, 897 cells added, 66 removed,
  none moved or resized, the arbiter loop from 197.2 ps at the start to
  13.6 ps after); the second change on top of it (71 added, 25 removed, none
  moved or resized, the loop 10.0 ps after); fill and GDS (206,731 cells,
  48.3%, 0 router violations, setup 9.5 ps and hold 17.2 ps at SS); the
  project's own checks on revision B's layout, and the hand-off views of both
  revisions with the pin-order check;
- 5 hours 58 minutes (21,434 s to its last check) for the sign-off command
  (19:42 to 01:40).

The project's own checks passed on revision B's layout first:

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
   PASS pin order: 6460 pins in the same order and on the same edges (north 112, east 2100, south 2148, west 2100)

Checks reported
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 148 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 250 s
           note: latches that are listed: 1
   PASS  mutants      2 of 2 items passed, 439 s
           note: survivor 16 (all): build/rtl_b/xbar_cu_ingress.sv:125: u_cu_ingress_0.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_0.gen_entry[0].write
   PASS  grid         7 of 7 items passed, 770 s
   PASS  placement    4 of 4 items passed, 910 s
   PASS  equiv        6 of 6 items passed, 1022 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  frozen       5 of 5 items passed, 1155 s
           note: clock_tree: frozen.except allows 46 changes
   PASS  rtl          6 of 6 items passed, 1190 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  lvs          7 of 7 items passed, 1863 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 3039 s
   PASS  macros       7 of 7 items passed, 3847 s
   PASS  drc          3 of 3 items passed, 4442 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: the deck ran on 305 of the die's 1521 windows; --seed draws others
           note: 200761 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  parasitics   3 of 3 items passed, 4934 s
   PASS  electrical   13 of 13 items passed, 4935 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 4945 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        42 of 42 items passed, 4949 s
           note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
   PASS  crossings    8 of 8 items passed, 5200 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  power        4 of 4 items passed, 5691 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 19426 s
           note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 19999 s
   PASS  clocks       16 of 16 items passed, 20002 s
   PASS  constrained  19 of 19 items passed, 20002 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 20009 s
   PASS  routing      5 of 5 items passed, 21434 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 29 s
           note: the project is over 3 GB, so its copies lack 140 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS saumur_xbar_b: 31 passed; not applicable: antenna, rebuilt, levels

The verdict is ``SIGNOFF PASS``: 31 checks passed, none failed, and
``antenna``, ``rebuilt`` and ``levels`` had nothing to judge, with the reasons
above. The pending list was empty, and ``record`` compared all 26 figures with
revision B's row in ``runs/signoff.csv`` and found them within bounds. This
run is revision B's release run.

``rebuilt`` is not applicable because revision B's configuration lists no
view for it to rebuild, where the base's lists one (``signoff_6``). Revision
B's layout was still rebuilt from committed files here: the make target
started from an empty build folder and made the base, both changes, fill and
GDS before the sign-off command ran, as the first part of this record says.
``frozen`` compared the layout with the base's final database and passed; the
goals include ``cells_moved`` and the die area. The mutants check names one
survivor, the CU ingress's write flag of a data beat, as on the base. In the
``drc`` note the deck's unjudged markers in stock-block rules number 200,761,
against 200,753 on the base.

With 12 threads the two slow-corner constraint audits began 1 hour 31 minutes (shift,
21:13) and 1 hour 46 minutes (func, 21:28) into the sign-off part and ended
together about 5 hours 33 minutes in (01:16): about 4 hours 3 minutes (shift)
and 3 hours 48 minutes (func). ``ir`` and ``routing`` waited for them; ``routing`` then
took 24 minutes.

Figures
-------

.. code-block:: text

   figures: bench_req_beats_per_kcycle=1000 bench_rsp_beats_per_kcycle=1000 bench_cycles=4940
   bench_req_latency_cycles=6 bench_rsp_latency_cycles=4 bench_random_req_beats_per_kcycle=730
   bench_random_rsp_beats_per_kcycle=715 bench_drain_beats_per_kcycle=1000
   bench_port_rsp_beats_per_kcycle=999 bench_stream_read_beats_per_kcycle=1000
   bench_stream_write_beats_per_kcycle=1000 synth_cells=1.2459e+05 die_area_um2=1.4866e+05
   core_area_um2=1.4534e+05 cell_area_um2=32499 wire_length_um=2.7903e+06 power_mw=246.79 period_ns=1
   setup_slack_ns=0.027201 hold_slack_ns=0.007268 timed_endpoints=2.1956e+05 exceptions=24
   excepted_endpoints=342 max_delays_ns=1

The figures are those of ``record_b_1``: setup +27.2 ps at SS (+163.7 at TT,
+232.9 at FF), hold +7.3 ps at FF and +18.1 ps at SS, the same in shift mode
but for setup (+630.9 ps at SS), 246.8 mW, 32,499 um2 of cells, 24 exceptions
over 342 endpoints of 219,558 timed. The static IR drop is 1.32% (9.23 mV) on
VDD and 1.07% (7.50 mV) on VSS. The random-traffic figures, which the
specification does not bound, are 730 and 715 beats per 1,000 cycles, as
recorded for revision B, against 764 and 748 on the base; the cause of the
difference was not looked into in this run.
