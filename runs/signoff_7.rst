signoff_7: whole sign-off of the base with --release
====================================================

The whole sign-off command ran with ``--release`` on the base's layout as
commit f16dc2d rebuilds it from committed files on a new machine (15 cores,
47 GB), through ``make signoff-base SIGNOFF_ARGS=--release`` on an empty build
folder, in both modes and at SS, TT and FF, with 12 threads. Nothing else ran
on the machine beside it. The layout's inputs are those of d940762, which the
later commits leave unchanged. The run began at 18:50 on 2026-12-23 and ended
at 01:22 on 2026-12-24 (6 hours 32 minutes):

- 14 minutes to rebuild the layout: synthesis, floorplan, power grid,
  placement, clock trees, routing, the timing ECO stage, fill and GDS (18:50 to
  19:04), each stage printing the figures of ``route_6`` line for line (203,587
  cells, 48.0%, 0 router violations after fill, setup 5.2 ps and hold 23.4 ps
  at SS by the flow's extraction, hold met at FF with 4.0 ps to spare in the
  timing ECO stage);
- 3 minutes for the project's own checks on the final layout and the hand-off
  views of the base (Liberty at SS, TT and FF, each in a timer run of its own);
- 6 hours 15 minutes (22,251 s to its last timed check) for the sign-off
  command (19:07 to 01:22).

The project's own checks passed on the layout first:

.. code-block:: text

   clk typical: clock pin slew 28.8 ps at u_cu_ingress_6.gen_entry[0].data[105]$_DFF_P_/CLK
   clk slow: 8486 port registers, 24.9 ps from the mean at worst (u_rsp_ingress_1.gen_entry[3].data[11]$_DFF_P_/CLK)
   cfg_clk slow: 79 port registers, 5.2 ps from the mean at worst (u_regs.cfg_wdata_in[8]$_DFF_P_/CLK)
   clock report: pass
   PASS utilization: 48.0% (cells 32076, taps 396, macros 37346 of a 145344 um2 core), 46 to 50 allowed
   PASS slvt share: 0.0% (0 of 203587 standard cells, taps and fill not counted), 32 at most
   PASS scan chains: 16 chains, 49759 scan flops, lengths 3109 3110
   PASS scan shift: 16 chains, 49759 bits compared at scan_out after 6220 shift cycles
   PASS reset x: no control output unknown after reset in the RTL of rtl/files.f and build/flow/6_final.v

Checks reported
---------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  design       14 of 14 items passed, 73 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  structure    7 of 7 items passed, 209 s
           note: latches that are listed: 1
   PASS  mutants      2 of 2 items passed, 386 s
           note: survivor 16 (all): rtl/xbar_cu_ingress.sv:125: u_cu_ingress_0.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_0.gen_entry[0].write
   PASS  grid         7 of 7 items passed, 683 s
   PASS  equiv        6 of 6 items passed, 738 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  rtl          6 of 6 items passed, 939 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    9 of 9 items passed, 1216 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 1957 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  placement    4 of 4 items passed, 2105 s
   PASS  macros       7 of 7 items passed, 3669 s
   PASS  drc          3 of 3 items passed, 4302 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: the deck ran on 305 of the die's 1521 windows; --seed draws others
           note: 196926 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 4321 s
   PASS  electrical   13 of 13 items passed, 4804 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 4804 s
   PASS  corners      11 of 11 items passed, 4819 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        42 of 42 items passed, 4820 s
           note: paths that touch fakeram7_64x256 are estimates: the timing views are typical only
   PASS  power        4 of 4 items passed, 5978 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 20228 s
   PASS  clocks       16 of 16 items passed, 20233 s
   PASS  constrained  19 of 19 items passed, 20234 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 20259 s
   PASS  ir           2 of 2 items passed, 20476 s
           note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
   PASS  routing      5 of 5 items passed, 22251 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 241 s
           note: the project is over 3 GB, so its copies lack 54 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS saumur_xbar: 31 passed; not applicable: frozen, antenna, levels

The verdict is ``SIGNOFF PASS``: 31 checks passed, none failed, and
``frozen``, ``antenna`` and ``levels`` had nothing to judge, with the reasons
above. The pending list was empty, and ``record`` compared all 26 figures with
``runs/signoff.csv`` (renewed by ``record_base_2``) and found them within
bounds. This run is the base's release run on the layout of ``route_6``.

With 12 threads the two slow-corner constraint audits began 1 hour 21 and
1 hour 40 minutes into the sign-off part, once the corners' timing had freed
threads, and ended 3 hours 54 minutes (func) and about 3 hours 58 minutes
(shift) later; ``ir`` and ``routing`` waited for them. The audits are the long
pole of a whole run.

Figures
-------

.. code-block:: text

   figures: bench_req_beats_per_kcycle=1000 bench_rsp_beats_per_kcycle=999
   bench_cycles=4940 bench_req_latency_cycles=6 bench_rsp_latency_cycles=4
   bench_random_req_beats_per_kcycle=764 bench_random_rsp_beats_per_kcycle=748
   bench_drain_beats_per_kcycle=1000 bench_port_rsp_beats_per_kcycle=999
   bench_stream_read_beats_per_kcycle=1000
   bench_stream_write_beats_per_kcycle=1000 synth_cells=1.2439e+05
   die_area_um2=1.4866e+05 core_area_um2=1.4534e+05 cell_area_um2=32076
   wire_length_um=2.7925e+06 power_mw=247.24 period_ns=1
   setup_slack_ns=0.007399 hold_slack_ns=0.007725 timed_endpoints=2.1943e+05
   exceptions=28 excepted_endpoints=350 max_delays_ns=1

The figures are those of ``record_base_2``: setup +7.4 ps at SS, hold +7.7 ps
at FF, 247.24 mW, 32,076 um2 of cells, 28 exceptions over 350 endpoints of
219,430 timed. The layout picture of ``route_6`` stays current: the layout was
rebuilt to the same figures.
