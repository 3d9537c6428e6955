Saumur-XBAR revision B layout
=============================

Revision B is the base layout of Saumur-XBAR with the two changes after netlist
freeze made as ECOs: the read-before-write priority of the request arbiters
(ECO1) and the sticky unexpected-response flags (ECO2). Their rules and RTL
patches are given in the specification (*Saumur-XBAR specification*, Changes
planned after netlist freeze). The clock tree, macros, pins, pin order,
outline and power grid of the base stay as they are. ECO1 is made on the final
base layout and saved, and ECO2 is made on the database that ECO1 left.

Start
-----

ECO1 starts from the final base database, ``build/flow/6_final.odb``, with its
filler and decap cells removed. It holds the same cells and wires as
``5_eco.odb``, from which the final stage only adds fill, and it is the layout
that sign-off judged, so the figures of revision B count from the layout that
was signed off. The scan chains of the start are read from its chain list.

The changes land in three places, beside which placement kept room (see
``flow/place.tcl``). The densest 10 um bins below are those that the placement
stage of the base reports, before the clock tree and hold buffers.

.. list-table::
   :header-rows: 1

   * - logic
     - change
     - place in the core
     - densest bin
   * - request arbiters, ``u_req_arbiter_0`` to ``u_req_arbiter_3``
     - ECO1
     - in the centre beside the request muxes
     - 61%
   * - reorder buffers' slot tables and drop counters
     - ECO2
     - beside each reorder tile in the west and east bands
     - 62%
   * - register block ``u_regs``
     - ECO2
     - north centre
     - 54%

The base has 2,836 leaf nets of the clock tree that clock flops, with at most
32 flops on one. Its 16 scan chains hold 3,109 or 3,110 flops. They were cut
in the order of a space-filling curve over the first global placement, so each
chain covers a region of the core, and flops that follow each other in a chain
can lie far apart in the final layout.

Method
------

Each ECO runs the same stage, ``flow/eco_change.tcl``, with its own RTL copy,
netlist and start:

1. The patched RTL is synthesized with the project's synthesis script. Its
   netlist is the ``files.synth`` of the step.
2. ``flow/eco_netlist.py`` gives that netlist the scan of the start layout. The
   layout's merge pairs registers by name and compares the rest by function, and
   a netlist without the scan flops and chains would turn every scan flop back
   into a plain one. New flops become scan flops. Registers are paired by their
   RTL name, because synthesis can name the same register after another kind of
   flop. The seven ``head_write`` registers of ports 1 to 7 are such registers in
   ECO1, and they take the new synthesis's names in the layout before the merge.
   With the old names kept, the equivalence search, which the synthesis's stage
   files guide, found no relation between the registers within 30 minutes.
3. Every cell of the start is locked, and the place-and-route tool's merge adds
   the gates that the old cells do not already carry, places them near their
   pins, repairs setup where the change cost slack and routes the changed nets
   globally. The old cells keep their places.
4. Each new flop is put on an existing clock leaf of its own clock source, with
   at most four new flops on a leaf. No clock buffer is added. The flop is
   first put on the nearest leaf with room, and the setup slack of the paths
   into it and out of it is read on global routes. It then takes the leaf,
   among those within 10 um of the nearest, whose arrival best balances the
   two. The loss counts of ECO1 end deep cones and also feed the arbiter loop,
   whose registers can be clocked early, so neither the latest nor the nearest
   leaf suits them.
5. The new flops are stitched into the existing chains (see Scan).
6. The nets whose pins changed or moved lose their wires and are routed again,
   globally in one incremental session and then in detail. Where a detailed
   route leaves violations, the nets named in them are routed anew.
7. The routed database is extracted and timed at SS. Where setup fails, it is
   repaired with the old cells kept out of the repair, and the changed nets are
   routed again.
8. Hold is timed at FF alone by the base's timing ECO stage, ``flow/eco.tcl``,
   as sign-off times it. Where an endpoint is under its 4 ps margin, only the
   nets of such endpoints are open to the hold repair. Given the whole design,
   the repair raised every endpoint to the level of the worst one that it
   mended, which cost 6,096 buffers for two scan inputs.

After ECO2, the base's final stage (``flow/finish.tcl`` and ``flow/gds.py``)
fills the layout and writes the GDS of revision B.

Scan
----

The cuts between the chains are kept. Moving them would join flops that are
far apart in the final layout, and the first try, which moved each cut by a few
flops, left the scan_out paths of three chains 205 ps short of setup in
functional mode. The new flops are shared out instead, so that the chains stay
within one flop of each other: each chain is first brought up to the shortest
length that the new total allows, and the remaining flops go to distinct
chains. A flop goes to the chains where it adds the least serial wire, between
the two neighbours where that is least. It takes the serial path that led to
the later neighbour and drives that neighbour's serial input itself. A wire
over 20 um gets a buffer at its source, which keeps it off the flop's output
and off the hold buffers of the path. Scan enable comes from the nearest scan
flop.

Every new flop is clocked by ``clk`` and goes between two ``clk`` flops, so the
lockup latch and the ``cfg_clk`` end of the last chain stay as they are. Each
step writes its chain list, which ``make scan-shift-b`` checks on the final
netlist of revision B.

Make targets
------------

``flow/eco_flow.mk`` holds the stages. Each saves a database in
``BUILD_B`` (``build/rev_b`` by default) and is redone only when the content of
its inputs changes.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make eco1``, ``make eco2``
     - the step's routed and hold-repaired database, ``build/rev_b/ecoN/flow/5_eco.odb``
   * - ``make final-b``
     - fill and GDS of revision B, ``build/rev_b/eco2/flow/6_final.gds``
   * - ``make figures-b``
     - cells added, removed, resized and moved and nets rerouted, for each step and for revision B against the base
   * - ``make equiv-eco1``, ``make equiv-b``
     - the netlist of ECO1 against the RTL with the first patch, and the final netlist against the RTL of revision B
   * - ``make scan-shift-b``
     - shift through the chains of revision B on its final netlist

Results
-------

Figures count cells with signal pins, as sign-off does, so fill, decap and tap
cells are left out. The base has 203,611 such cells (203,587 placed cells and
24 macros). The figures are those of ``make figures-b`` and of the flow's logs
in run ``rev_b_2``.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO1
     - ECO2
     - revision B against the base
   * - new flops
     - 24
     - 8
     - 32
   * - cells added
     - 726
     - 71
     - 793
   * - cells removed
     - 54
     - 21
     - 71
   * - cells resized
     - 37
     - 0
     - 41
   * - cells moved
     - 0
     - 0
     - 4
   * - nets rerouted
     - 1,360
     - 217
     - 1,569
   * - setup at SS, start and end
     - 4.5 ps, 0.3 ps
     - 0.3 ps, 0.2 ps
     - 5.2 ps, 0.1 ps (final stages, with fill)
   * - arbiter loop at SS, start and end
     - 175.7 ps, 11.1 ps
     - 11.1 ps, 11.0 ps
     -
   * - hold at FF alone
     - 7.7 ps
     - 7.7 ps
     -
   * - scan chains
     - 9 of 3,111 and 7 of 3,112 flops
     - 15 of 3,112 and one of 3,111
     -

Slacks are the flow's own extraction at SS (0.63 V, 100 C, 5% derates). The
arbiter loop is the worst setup path into the registers of the four arbiters
and the loss counts. Of ECO1's added cells, 484 come from the merge (the 24
flops and 460 gates), 201 are buffers of its setup repair on global routes,
30 buffer long serial wires, 4 are hold buffers and 7 are the renamed
registers, which the figures count as removed and added. Its merge takes out
47 gates that the new netlist no longer uses, and ECO2's takes out 21. The
cells resized in ECO1 are base cells, and its hold repair reported 38
resizings. Which step resized each of them was not traced.

ECO1 costs the loop 164.6 ps and leaves 11.1 ps. The loss counts are updated
from the grants of all four arbiters, so their next state lies behind the
grant chain, and the worst loop path runs from an ingress offer register into
a loss count. After ECO1 two scan inputs of new flops were 1.8 and 2.4 ps
over hold at FF, under the 4 ps margin, and the hold stage mended them with 4
buffers. After ECO2 hold was 7.7 ps, and the routed database was kept. The
final layout has 204,309 cells at 48.1% utilization and no router violation
after fill.

Both proofs pass. ``make equiv-eco1`` proves the netlist of ECO1 equal to the
RTL with the first patch, and ``make equiv-b`` the final netlist of revision B
equal to the RTL with both, each in about a minute.

``make scan-shift-b`` shifts through all 16 chains of the final netlist and
compares 49,791 bits at the scan outputs. With the scan enable of one flop tied
low (``tests/cases/stuck_scan_enable.sh`` on a copy of the netlist) the same
check fails, which the sign-off's fault check of revision B plants and runs.

Sign-off
--------

Every check of the sign-off command has passed on revision B's layout, in
runs of a few checks each that also renewed its recorded figures (run record
``record_b_2``): among them ``frozen``, which compares the layout with the
base's final one and allows changes to the clock tree only at the listed
flip-flops, and the goal that bounds ``cells_moved`` at 4,117. Sign-off gives
+7.1 ps of setup at SS and +7.7 ps of hold at FF. The whole sign-off run with
``--release`` on this layout (``signoff_b_3``) gave SIGNOFF PASS. The
hand-off views of revision B (``make views-b``, in ``build/rev_b/views``) come
from this layout.
