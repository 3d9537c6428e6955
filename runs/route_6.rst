route_6: the base with the register port reset mend and derated macro checks
============================================================================

The RTL gained one gate in front of the clear of the register port's ``clk``
reset synchronizer, and both SDCs now derate the setup and hold checks of the
macros (55 ps each at a macro input, read in the timer, where 50 ps had been
used). Both change the inputs of every stage, so the base was built again from
synthesis with ``make final`` (8 threads). Synthesis gave 124,415 cells. It
took three tries. The first two each failed on a figure that the specification
or the ECOs need, and the flow was changed before the next.

.. list-table::
   :header-rows: 1

   * - try
     - flow
     - what failed
     - change that followed
   * - 1
     - as in ``route_5`` (density 0.52, one pad buffer on the macro tree while
       its lead is over 65 ps)
     - the macro tree came out 66.3 ps ahead, and its one BUFx2 pad took the
       lead to 0.9 to 6.9 ps. Hold repair then buffered most macro inputs
       (215,160 cells at the end, and the timing ECO stage padded 7,220 more
       before fill)
     - a pad stays only if it brings the lead nearer 60 ps
   * - 2
     - pad taken out again (lead 62.7 to 68.7 ps)
     - the densest 10 um bin beside the slot tables reached 66%, over the 65%
       kept for the ECOs. ECO1 on this layout missed the arbiter loop by
       16.3 ps after routing and by 55.2 ps after its repair, which moved 70
       base cells
     - target density 0.50, and the ECO changes of ``rev_b_2``
   * - 3
     - density 0.50
     - nothing
     - none

Try 2 itself met timing (201,647 cells, setup 31.8 ps at SS by the flow's
extraction). Its ECO1 path ran from a new loss count, clocked on the latest
leaf near it at 441 ps, into an arbiter register clocked at 344 ps.

Try 3, commit d940762, printed:

.. code-block:: text

   place: arbiters, densest 10 um bin at 61%
   place: slot_tables, densest 10 um bin at 62%
   place: registers, densest 10 um bin at 54%
   clock: macros 67.9 ps ahead of the register mean at SS as built
   clock: pad 0 taken out, since it left the macros 53.6 ps off their lead
   clock: macros 64.3 to 70.3 ps ahead of the register mean at SS, 0 pad buffers
   clock: setup 0.2 ps at SS, hold 12.3 ps at SS and 5.5 ps at FF
   route: 3 gcell edges over capacity on the first global route
   route: repair round, extracted, setup 10.1 ps at SS, hold 23.4 ps at SS and 8.0 ps at FF
   eco: hold met at FF with 4.0 ps to spare, routed database kept
   final: 203587 cells, 32076 um2 of cells, 396 um2 of taps, 37346 um2 of macros
   final: utilization 48.0% of a 145344 um2 core
   final: 0 router violations after fill
   final: setup 5.2 ps at SS, hold 23.4 ps at SS

.. list-table::
   :header-rows: 1

   * - figure
     - route_5
     - route_6
   * - cells at synthesis, placed
     - 124,408; 205,854
     - 124,415; 203,587
   * - utilization
     - 48.3%
     - 48.0%
   * - densest bins beside arbiters, slot tables, registers
     - 57%, 64%, 57% (``route_4``)
     - 61%, 62%, 54%
   * - macros ahead of the register mean at SS
     - 44.5 to 55.4 ps
     - 64.3 to 70.3 ps
   * - setup at SS, flow's extraction
     - +26.9 ps
     - +5.2 ps
   * - hold at FF alone, at SS
     - +7.5 ps, +17.8 ps
     - +8.0 ps, +23.4 ps
   * - arbiter loop at SS
     - 197.2 ps
     - 175.7 ps

The worst setup endpoints before fill are the enable of a reorder buffer's
output clock gate (10.1 ps) and its output registers, then a macro data input
(24.9 ps). Setup lost 21.7 ps against ``route_5`` by the flow's extraction. The
macros now take 55 ps of setup where 50 were timed, and they are clocked about
15 ps earlier, which costs the paths into them. No other cause was looked for.
The new reset crossing has 897.5 ps of slack against its bound of one clock
period.

Sign-off has not yet run whole on this layout (see ``record_base_2``).

.. image:: route_6/layout.png

.. image:: route_6/congestion.png
