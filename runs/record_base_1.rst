record_base_1: the base's figures from the constraint audits recorded
====================================================================

The whole run ``signoff_5`` of the base failed only its ``record`` item: the
figures file had been written by ``signoff_4``, whose audits were stopped, so
it lacked the four figures that only the constraint audits give. This run
renews them, on the same layout of ``route_5`` rebuilt on a new machine.

``make final`` rebuilt the base from committed files in 5 minutes and printed
the figures of ``route_5`` line for line. From a clean work tree of commit
49159b2, ``signoff run signoff/saumur_xbar.toml --only
sdc,constrained,exceptions --record -j 6`` then ran from 03:13 to 05:52
(2 hours 39 minutes, 9,553 s): the timing sessions of both modes at SS, TT
and FF first, then the two slow-corner audits side by side from 03:42, about
2 hours 10 minutes each. Three other sign-off runs of revision B shared the
machine (``record_b_1``).

A first try at 3 threads, begun at 02:20, was stopped by hand after 53
minutes: the sign-off command times each mode at its three corners side by
side, one thread each, and the corners of a mode that share the slow corner's
audit wait for it, so at 3 threads the shift audit could only begin once the
func audit had ended, and the two audits of about 5 hours each would have run
one after the other. At 6 threads both began together. ``make signoff`` now
runs the sign-off command with 12 threads by default.

The checks
----------

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9548 s
   PASS  constrained  19 of 19 items passed, 9549 s
         note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n
   PASS  sdc          23 of 23 items passed, 9553 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row saumur_xbar:record: remove the row
         note: 4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=2.1943e+05 exceptions=24 excepted_endpoints=342 max_delays_ns=1
   SIGNOFF FAIL saumur_xbar (not signed off): 3 passed; failed: record; ...

The three constraint checks pass as in ``signoff_5``, and the four figures
are the ones ``signoff_5`` gave: 219,430 timed endpoints, 24 exceptions, 342
excepted endpoints and a largest maximum delay of 1.0 ns. The ``record``
failure is the one that the pending list asked for: its row had nothing left
under it once the figures were written. The row goes from ``signoff/pending``
in the commit that takes the renewed ``runs/signoff.csv``, which leaves no
pending row in the project.

The audits took 2 hours 10 minutes here against 4 hours 48 minutes in
``signoff_5``, on the same layout and constraints. That run shared its machine
with other work. This machine rebuilt the base in 5 minutes, where
the record of ``signoff_4`` gives 20, and CI took 11 minutes on a clean clone
of 311f830 where earlier records give about 22, so the machine accounts for
most of the difference. A whole run on it is therefore expected to take about
half of ``signoff_5``'s 7 hours; that has not been measured.
