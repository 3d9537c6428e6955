Saumur-XBAR integration notes
=============================

Saumur-XBAR is hardened flat as one block, 385.56 um square (148,657 um2), and
is placed in the shader-engine top as a hard macro. Its ports and their
protocols are given in the interface specification (*Saumur-XBAR interface*).
These notes give what the top needs beyond them. Figures come from the routed
layouts of runs route_6 (base) and rev_b_2 (revision B) and from the sign-off
runs record_base_2 and record_b_2 on them, which the release runs signoff_7
(base) and signoff_b_3 (revision B) repeated (see ``runs/``).

The block ships as two revisions with the same top module, ports, outline and
pin order. Revision B is the base layout with the two changes after netlist
freeze made as ECOs (*Saumur-XBAR specification*, Changes planned after netlist
freeze). Its layout is described in *Saumur-XBAR revision B layout*.

Views
-----

``make views`` writes the hand-off views of both revisions and then compares
their pin order (``make check-pin-order``). ``make views-base`` and
``make views-b`` write those of one revision alone. Each set is made from that
revision's final layout and the netlist written from it.

.. list-table::
   :header-rows: 1

   * - revision
     - final layout
     - views
   * - base
     - ``build/flow/6_final.odb``, made by ``make final``
     - ``build/views``
   * - B
     - ``build/rev_b/eco2/flow/6_final.odb``, made by ``make final-b``
     - ``build/rev_b/views``

Both folders hold the same files under the same names. Each corner's timing
model is written in a session of its own, because with several corners loaded
the fast model takes the slow corner's clock-to-output delays and hides hold
misses at the top.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``saumur_xbar.gds``
     - layout, merged with the standard cells; the kit has no layout of
       ``fakeram7_64x256``, so its 24 instances stay empty cells, which the
       top fills
   * - ``saumur_xbar.lef``
     - abstract with the signal pins, the supply pins and an obstruction over every layer
   * - ``saumur_xbar_SS.lib``, ``saumur_xbar_TT.lib``, ``saumur_xbar_FF.lib``
     - timing models of functional mode at each corner
   * - ``saumur_xbar.v``
     - netlist without taps, fill and decap cells
   * - ``saumur_xbar_supply.v``
     - the same netlist with supply connections, for LVS at the top
   * - ``saumur_xbar.spef``
     - parasitics of the final layout
   * - ``saumur_xbar_func.sdc``, ``saumur_xbar_shift.sdc``
     - the constraints of each mode as signed off, with every object named
   * - ``saumur_xbar_pins.csv``
     - the pin order, also kept in ``doc/saumur_xbar_pins.csv``

The timing models leave out the input drivers, the clock uncertainty and the
5% on-chip variation derate of the block's constraints, which the top applies
itself. They keep the 10% derate of the macros, which covers their typical-only
view, so every figure that rests on a macro path is an estimate. The
constraints carry port budgets against an inner clock pin at the mean arrival,
so they serve flat timing of the top with the netlist and the parasitics, and
not timing against the models.

Both sets of views come from the layouts that ``make final`` and
``make final-b`` build, those of runs route_6 and rev_b_2. Every sign-off check
has passed on them in the runs record_base_2 and record_b_2, made a few checks
at a time, and the whole sign-off runs with ``--release`` of both passed
(signoff_7 and signoff_b_3). The
timing models and parasitics of both are the flow's own extraction.

Pins
----

The pin order lists every signal pin with its edge, layer and centre, edge by
edge clockwise from the north-west corner. Pins lie on the die edge, 2.16 um
outside the core. Revision B keeps the base's pins, so one pin order serves
both. ``make check-pin-order`` fails when the two revisions' lists differ in
the name, direction or edge of any pin or in their order, and names the first
difference.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - ports
   * - north
     - 112
     - M5, M7
     - ``clk``, ``rst_n``, the register port, ``cfg_clk``, ``cfg_rst_n`` and scan
   * - east
     - 2,100
     - M4, M6
     - CU ports 4 to 7 from north to south
   * - south
     - 2,148
     - M5, M7
     - L2 channels 0 to 3 from west to east
   * - west
     - 2,100
     - M4, M6
     - CU ports 0 to 3 from north to south

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps, 1.6 um wide at a
21.6 um pitch. The abstract obstructs every layer up to M9, so the top reaches
the straps from above and routes no signal over the block. Static IR drop inside
the block is counted with the supplies ideal at the straps, and the drop of the
top's grid down to them adds to it within the 3% that each rail is allowed.

Clocks and timing at the ports
------------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion delay, SS (min, mean, max)
     - insertion delay, TT (mean)
   * - ``clk``
     - 1 ns
     - 362.6, 384.6, 410.5 ps
     - 289.2 ps
   * - ``cfg_clk``
     - 10 ns
     - 201.3, 202.6, 207.8 ps
     - 151.4 ps

The port budgets count from the mean clock arrival at the block's registers.
The top gets 500 ps of each cycle at the CU ports, 400 ps at the L2 ports and
4 ns at the register port, in each direction, measured from a clock edge that
reaches the neighbouring units' registers at the block's mean insertion delay.
The top's tree must therefore deliver the neighbours' clocks that much later
than the edge at the block's clock pins. Port registers sit within 24.9 ps of
the mean at SS (clock report of route_6).

``rst_n`` and ``cfg_rst_n`` assert asynchronously and reach only the clear pins
of their reset synchronizers, within 1 ns of the pin. Their release is
synchronized inside the block, so the top needs no timing for it.

Hold inside the block is met by a small margin at FF (see the README's targets
table). Flat timing of a hierarchy has read hold inside a block a few
picoseconds worse than the block alone, so the top should time hold flat with
the netlist and the parasitics.

Scan
----

The sixteen chains run from ``scan_in`` to ``scan_out`` at the bit of the same
number, 3,109 or 3,110 flip-flops each. ``scan_en`` high selects shift, and
both clocks then run at 100 MHz. Each scan flip-flop inverts the data it
shifts, and chain 15 ends on the ``cfg_clk`` flip-flops behind a lockup latch,
so its last stages follow ``cfg_clk`` (specification, Scan).

Revision B
----------

Revision B differs from the base at the register port and in the arbitration
of the request channels. The ports and their timing budgets are the same.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - revision B
   * - register 0x01
     - reserved, reads zero, writes are ignored
     - ``UNEXPECTED``, bit N set when a response beat to CU port N is dropped, cleared by writing one to it
   * - channel arbitration
     - round robin over every port that offers a packet
     - reads ahead of writes, round robin within each, until a write has lost four times
   * - loss counts
     - none
     - one 3-bit count per CU port, from 0 to 4
   * - flip-flops
     - 3,109 or 3,110 in each of the 16 scan chains
     - 32 more (24 in the loss counts, 8 flags), 3,111 or 3,112 in each chain

The rules of ``UNEXPECTED`` are given in the interface specification
(Register port), and the loss counts and the longest wait of a read or a write
under them in its L2 request port section (Arbitration).

The clock tree, macros and pins of the base are kept, and the new flip-flops
hang on existing clock leaves. The clock report of revision B gives the base's
insertion delays within 0.2 ps, and its port registers sit within 24.8 ps of
the mean at SS.

.. list-table::
   :header-rows: 1

   * - slack (flow's extraction)
     - base (route_6)
     - revision B (rev_b_2)
   * - setup at SS
     - +5.2 ps
     - +0.1 ps
   * - arbiter loop at SS
     - +175.7 ps
     - +11.0 ps
   * - hold at FF alone
     - +8.0 ps
     - +7.7 ps

Sign-off reads the base's setup at SS as +7.4 ps and its hold at FF as +7.7 ps
(``record_base_2``). For revision B it gives +7.1 ps at SS and +7.7 ps of
hold at FF (``record_b_2``).
