rev_b_2: the two ECOs of revision B on the layout of route_6
============================================================

``make final-b`` at commit d940762 ran ECO1 and ECO2 on the final layout of
``route_6`` (4 threads), then filled the result and wrote its GDS. The patches
in ``eco/`` are those of ``rev_b_1``, rebased by two lines onto the new top
file. Two changes to the ECO scripts came out of the tries on the second
layout of ``route_6``, which was later dropped for its ECO room.

- New flops on clock leaves. Each new flop used to take the latest leaf within
  10 um of its nearest one, because new logic ends deep cones. On that layout
  the worst path of ECO1 then ran from a loss count, clocked at 441 ps, into
  an arbiter register clocked at 344 ps. The count's outputs feed the arbiter
  loop as well, so a late leaf costs it. Each new flop now goes on the
  nearest leaf first, the setup slack into it and out of it is read on global
  routes, and it then takes the leaf whose arrival best balances the two. On
  that layout this took the loop from -16.3 ps to -14.6 ps after routing. The
  rest was the base's own clock skew across the arbiter registers, and the
  loop there started from 169.6 ps.
- Hold at FF. After ECO1 two scan inputs of new flops were at 1.8 and 2.4 ps,
  under the stage's 4 ps margin, and the hold repair raised every endpoint to
  the level of the worst one it mended, with 6,096 buffers. Only the nets of
  endpoints under the margin are now open to it.

On the final layout of ``route_6`` (density 0.50), the run printed:

.. code-block:: text

   eco: 7 registers renamed
   eco: start, setup 4.5 ps at SS, arbiter loop 175.7 ps
   eco: 24 new flops stitched, with 30 buffers on long serial wires
   eco: 971 nets to route, 0 cells moved or resized
   eco: routed, setup -8.5 ps at SS, arbiter loop 4.8 ps
   eco: repaired, setup 0.3 ps at SS, arbiter loop 11.1 ps
   eco: before, hold 1.8 ps at FF
   eco: 2 endpoints under the margin
   eco: 217868 cells before, 217872 after, 79 nets rerouted
   eco: after, hold 7.7 ps at FF
   eco: 8 new flops stitched, with 11 buffers on long serial wires
   eco: routed, setup 0.2 ps at SS, arbiter loop 11.0 ps
   eco: hold met at FF with 4.0 ps to spare, routed database kept
   final: 204309 cells, 32145 um2 of cells, 396 um2 of taps, 37346 um2 of macros
   final: utilization 48.1% of a 145344 um2 core
   final: 0 router violations after fill
   final: setup 0.1 ps at SS, hold 23.3 ps at SS

.. list-table::
   :header-rows: 1

   * - figure (``make figures-b``)
     - ECO1
     - ECO2
     - revision B against the base
   * - cells with signal pins at the start
     - 203,611
     - 204,283
     - 203,611
   * - cells added, removed
     - 726, 54
     - 71, 21
     - 793, 71
   * - base cells resized, moved
     - 37, 0
     - 0, 0
     - 41, 4
   * - nets rerouted
     - 1,360
     - 217
     - 1,569
   * - arbiter loop at SS, start and end
     - 175.7 ps, 11.1 ps
     - 11.1 ps, 11.0 ps
     -
   * - hold at FF alone
     - 7.7 ps
     - 7.7 ps
     -

ECO1 resized 37 base cells. Its hold repair, which mended the two scan inputs
with 4 buffers, reported 38 resizings, and which step resized each cell was
not traced. The four moved cells and the resizings are far within the 2% of
instances that may move. The clock tree's cells are untouched, as the sign-off's frozen
check will judge.

Setup at SS after both steps is 0.1 ps by the flow's extraction, and the
worst path is no longer in the arbiter loop (11.0 ps). Sign-off has read the
base's setup 14.5 to 17.7 ps better than the flow on earlier layouts; its own
figures for this layout are in ``record_b_2``.

``make equiv-eco1`` proves the netlist of ECO1 equal to the RTL with the first
patch and ``make equiv-b`` the final netlist of revision B equal to the RTL
with both (eqcheck, EQUIVALENT, exit 0). ``make scan-shift-b`` compares 49,791
bits through the 16 chains, and the four-state reset check passes on revision
B's RTL and final netlist.
