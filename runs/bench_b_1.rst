bench_b_1: testbench, coverage and mutants of revision B
========================================================

The sign-off command judged revision B's testbench on its RTL (``make rtl-b``,
the frozen RTL with both patches) with ``--only lock,design,bench,coverage,mutants``
and 4 threads, at commit 9e302ff with the first draft of the revision's
configuration, which differs from the one committed in c4900e8 only in its
``[frozen]`` section. It took 9 minutes beside the whole sign-off run of the
base. The lock was not compared, because the run was made outside the project's
usual folder, and it is compared in CI.

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  bench        16 of 16 items passed, 157 s
   PASS  mutants      2 of 2 items passed, 546 s
         note: survivor 16 (all): rtl_b/xbar_cu_ingress.sv:125: u_cu_ingress_0.at_boundary stuck at 1 in 'at_boundary & in_write', in the logic of u_cu_ingress_0.gen_entry[0].write
   SIGNOFF PARTIAL saumur_xbar_b (not signed off): 4 passed

The twelve runs of ``design_b.json`` are the ten base runs without a seed and
the two runs of the changes, each with ``+revision=b``. The seed-2 repeats of
``workload`` and ``random`` pass on revision B in ``make bench-b``, with the
other twelve, in the simulator.

.. list-table::
   :header-rows: 1

   * - figure
     - base (signoff_4)
     - revision B
     - target
   * - request throughput (beats per 1,000 cycles)
     - 1000
     - 1000
     - at least 990
   * - response throughput (beats per 1,000 cycles)
     - 999
     - 1000
     - at least 990
   * - zero-load latency, request and response (cycles)
     - 6 and 4
     - 6 and 4
     - at most 7
   * - lines and branches covered
     - 100% and 100%
     - 100% (625) and 100% (227)
     - at least 90%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26 of 30, 14 of 20

The one survivor is the same kind as the two of the base: the write flag of an
ingress buffer entry that holds a data beat, which nothing reads unless the
entry is a control beat. The response throughput of ``workload`` reads 1000 on
revision B and 999 on the base. The arbitration order differs between them, and
the one-beat difference was not traced further.
