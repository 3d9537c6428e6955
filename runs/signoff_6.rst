signoff_6: whole sign-off of the base with --release
====================================================

The whole sign-off command ran with ``--release`` on the base's layout as
commit 57fb9c5 rebuilds it from committed files on a new machine (15 cores,
47 GB), through ``make signoff-base SIGNOFF_ARGS=--release``, in both modes and
at SS, TT and FF, with 12 threads. Nothing else ran on the machine beside it.
The run began at 11:44 and ended at 17:52 on 2026-12-22 (6 hours 8 minutes):

- 13 minutes to rebuild the layout: synthesis, floorplan, power grid,
  placement, clock trees, routing, the timing ECO stage, fill and GDS (11:44 to
  11:57), each stage printing the figures of ``route_5`` line for line (124,408
  cells at synthesis; 205,854 cells, 48.3%, 0 router violations after fill,
  setup 26.9 ps and hold 17.8 ps at SS);
- 3 minutes for the project's own checks on the final layout and the hand-off
  views of the base;
- 5 hours 52 minutes (20,888 s to its last check) for the sign-off command (12:00 to 17:52).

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
   PASS reset x: no control output unknown after reset in the RTL of rtl/files.f and build/flow/6_final.v

Checks reported
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  size         2 of 2 items passed, 105 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 165 s
   PASS  structure    7 of 7 items passed, 281 s
           note: latches that are listed: 1
   PASS  mutants      2 of 2 items passed, 498 s
           note: survivor 15 (all): rtl/xbar_cu_ingress.sv:125: u_cu_ingress_0.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_0.gen_entry[0].write
           note: survivor 29 (all): rtl/xbar_cu_ingress.sv:125: u_cu_ingress_7.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_7.gen_entry[4].write
   PASS  equiv        6 of 6 items passed, 815 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 839 s
   PASS  rtl          6 of 6 items passed, 964 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  placement    4 of 4 items passed, 1716 s
   PASS  crossings    8 of 8 items passed, 2301 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  gatesim      24 of 24 items passed, 2522 s
   PASS  macros       7 of 7 items passed, 3820 s
   PASS  drc          3 of 3 items passed, 4036 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: the deck ran on 305 of the die's 1521 windows; --seed draws others
           note: 200753 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  parasitics   3 of 3 items passed, 4969 s
   PASS  electrical   13 of 13 items passed, 4969 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 4976 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        42 of 42 items passed, 4981 s
           note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 5384 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          7 of 7 items passed, 5608 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  exceptions   3 of 3 items passed, 18783 s
   PASS  constrained  19 of 19 items passed, 18787 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 18787 s
   PASS  sdc          23 of 23 items passed, 18797 s
   PASS  ir           2 of 2 items passed, 19194 s
           note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
   PASS  routing      5 of 5 items passed, 20888 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 185 s
           note: the project is over 3 GB, so its copies lack 54 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS saumur_xbar: 31 passed; not applicable: frozen, antenna, levels

The verdict is ``SIGNOFF PASS``: 31 checks passed, none failed, and
``frozen``, ``antenna`` and ``levels`` had nothing to judge, with the reasons
above. The pending list was empty, and ``record`` compared all 26 figures with
``runs/signoff.csv`` and found them within bounds. This run is the base's
release run.

With 12 threads the two slow-corner constraint audits began 1 hour 25 and
1 hour 36 minutes into the sign-off part (when the corners' timing had freed
threads) and ended together about 5 hours 13 minutes in: about 3 hours 48 minutes
(func) and 3 hours 37 minutes (shift); the ``ir`` and ``routing`` checks waited for them. The audits are
the long pole of a whole run.

Figures
-------

.. code-block:: text

   figures: bench_req_beats_per_kcycle=1000 bench_rsp_beats_per_kcycle=999 bench_cycles=4940
   bench_req_latency_cycles=6 bench_rsp_latency_cycles=4 bench_random_req_beats_per_kcycle=764
   bench_random_rsp_beats_per_kcycle=748 bench_drain_beats_per_kcycle=1000
   bench_port_rsp_beats_per_kcycle=999 bench_stream_read_beats_per_kcycle=1000
   bench_stream_write_beats_per_kcycle=1000 synth_cells=1.2438e+05 die_area_um2=1.4866e+05
   core_area_um2=1.4534e+05 cell_area_um2=32413 wire_length_um=2.7782e+06 power_mw=247.04
   period_ns=1 setup_slack_ns=0.041449 hold_slack_ns=0.00725 timed_endpoints=2.1943e+05
   exceptions=24 excepted_endpoints=342 max_delays_ns=1

The figures are those of ``signoff_5`` and ``record_base_1``: setup +41.4 ps
at SS, hold +7.3 ps at FF, 247.0 mW, 32,413 um2 of cells, 24 exceptions over
342 endpoints of 219,430 timed. The layout picture of ``route_5`` stays
current: the layout was rebuilt to the same figures.
