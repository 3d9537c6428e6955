cells_route_5: cells added after synthesis in route_5
======================================================

The routed layout of route_5, as built at commit 40ab26f, holds 205,854
standard cells, against 124,384 in the synthesis netlist. ``make cell-account``
puts every one of them in one class. A cell whose name is in the synthesis
netlist is kept from synthesis, and is unchanged, resized or swapped for its
scan flip-flop under the same name. Every other cell is added. Clock tree cells
are the buffers reached from ``clk`` and ``cfg_clk`` through buffers and clock
gates. Port buffers are buffers held out of repair on a port's net. Hold cells
carry the repair's ``hold`` names, tie cells their Liberty class, and the
lockup latch is named in the chain list. The rest are classed by the first
database that holds them (placed, clock tree, routed) and the name that each
repair gives its cells. The timing ECO stage copied the routed database, byte
for byte, so it added nothing. The account stops with an error when its classes
do not make the final stage's count. It is written to
``build/cell_account/account.txt``, with a line for each cell in ``cells.tsv``.

Power is an estimate. The workload test of the bench was run on the routed
netlist in the simulator, four-state and without delays, in 94 s, and each
net's toggles were given to every pin on it. The timer then took power at TT
from the final SPEF, 152.7 mW with 68.0 mW in the 24 macros. The whole sign-off
run signoff_5 of the same layout wrote the power
of each instance from its own workload run. Its instances add to 151.0 mW,
68.0 mW of it in the macros, and the limits add 4 mW to each macro, which makes
the 247.0 mW of signoff_4 with 164.0 mW in the macros. Class by class the two
agree within 5% wherever a class takes more than 0.2 mW. The table gives both,
and each class's share of 247.0 mW by the sign-off figure.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - estimate (mW)
     - sign-off (mW)
     - share of 247.0 mW
   * - hold repair, at macro inputs
     - 5,723
     - 497
     - 1.97
     - 1.95
     - 0.8%
   * - hold repair, elsewhere
     - 45,423
     - 2,977
     - 1.62
     - 1.61
     - 0.7%
   * - placement repair, inside timing-driven global placement
     - 18,400
     - 1,375
     - 11.40
     - 10.97
     - 4.4%
   * - placement repair, ``repair_design``
     - 1,174
     - 103
     - 1.45
     - 1.40
     - 0.6%
   * - port buffers, inputs
     - 3,205
     - 309
     - 2.40
     - 2.35
     - 1.0%
   * - port buffers, outputs
     - 3,245
     - 285
     - 3.55
     - 3.50
     - 1.4%
   * - clock tree buffers (``clk`` 3,292, macros 51, ``cfg_clk`` 25, no inverters)
     - 3,368
     - 739
     - 14.16
     - 13.82
     - 5.6%
   * - setup repair (clock tree stage 2,285, routing stage 112)
     - 2,397
     - 197
     - 1.46
     - 1.41
     - 0.6%
   * - design repair, routing stage
     - 79
     - 6
     - 0.12
     - 0.11
     - 0.0%
   * - tie cells
     - 32
     - 1
     - 0.00
     - 0.00
     - 0.0%
   * - scan lockup latch
     - 1
     - 0.2
     - 0.00
     - 0.00
     - 0.0%
   * - **added after synthesis**
     - **83,047**
     - **6,489**
     - **38.15**
     - **37.12**
     - **15.0%**
   * - kept, unchanged
     - 67,286
     - 7,277
     - 11.05
     - 10.72
     - 4.3%
   * - kept, swapped for scan flip-flops
     - 49,759
     - 18,137
     - 32.83
     - 32.67
     - 13.2%
   * - kept, resized
     - 5,762
     - 509
     - 2.61
     - 2.53
     - 1.0%
   * - **final layout**
     - **205,854**
     - **32,413**
     - **84.63**
     - **83.03**
     - **33.6%**

Synthesis cells taken out or rebuilt later number 1,577 (1,367 of them buffers
and inverters), so 83,047 added make a net gain of 81,470. The scan flip-flops
took the place and name of the synthesis flip-flops, so they count as kept, and
the lockup latch is the only scan cell added. The 13,589 taps and 383,816 fill
and decap cells are not in the 205,854. The repair logs agree with the
database: 51,146 hold cells inserted and 51,146 present, 3,368 clock buffers,
1,745 and 79 ``repair_design`` buffers.

Hold cells
----------

Of the 51,146 hold cells, 44,310 lie on paths from registers to registers and
6,836 behind input ports. By what they feed:

.. list-table::
   :header-rows: 1

   * - end
     - cells
   * - scan inputs
     - 34,667
   * - register data inputs
     - 8,933
   * - macro inputs
     - 5,723
   * - logic
     - 1,823

Shift paths are repaired in the functional timing because ``scan_en`` is left
free. Of the 49,742 chain links, 30,440 join flip-flops under different clock
gates (a gated and a free-running one, or two gates), and 34,185 of the 34,667
hold cells at scan inputs sit on such links. None sits on the 15,463 links
between flip-flops of one leaf buffer. Flip-flops under different gates share
only the top of the tree, so the 5% derates act on the rest of both clock
paths and reconvergence gives back only the shared part. On the link below
(``report_checks`` at FF on the final layout) the two clocks arrive 11 ps apart,
early against early, and the check sees 35 ps, which three hold buffers cover:

.. code-block:: text

   207.1 ^ u_rsp_alloc.bus_data[675]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   280.2 v u_rsp_ingress_2.gen_entry[2].data[209]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   251.8 ^ u_rsp_ingress_2.gen_entry[2].data[209]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -9.3   clock reconvergence pessimism
    23.0   slack (MET)

Chains stitched so that the flip-flops of each clock gate follow each other,
in curve order within the gate, would keep most links under one gate and
should take out most of these cells.

The repairs also put in more than the final timing needs. For each hold cell,
the hold slack of its ends without it was estimated as the end's slack less the
delay from the chain's driver to the end, at the worse of SS and FF on the
final extraction. By that estimate 23,818 of the 50,452 timed cells are not
needed. 13,181 of them only keep ends within the repairs' 5 ps margin, and
10,637 serve ends that meet hold by 5 ps or more without them. The clock stage
put in 34,298 cells on placement estimates, with a 5 ps margin, and the routing
stage 16,848 with 5 ps and then 3 ps. A delay cell gives 10 to 50 ps at FF
where most ends lacked a few, and no later stage takes a cell out. The margins
in ``flow/clock.tcl`` and ``flow/route.tcl`` thus drive about a quarter of the
count. The timing ECO stage's 4 ps margin drives none, because hold at FF was
met there. Repairing hold once, on extracted wires as the ECO stage does, and
taking out the delay cells whose ends keep hold at SS and FF without them,
would cut the class by up to 47%.

The 6,836 cells behind input ports follow from the port budgets, which let an
input change at the mean clock arrival with no minimum delay, so an input
register clocked after the mean needs delay in front of it. A minimum input
delay of the sending register's clock to output, agreed with the top (see the
integration notes, Clocks and timing at the ports), would take most of them
out.

Macro inputs
------------

5,322 of the 6,360 macro input pins (clock pins included) are driven by a hold
cell, against 5,144 in route_4. The fakeram view asks 50 ps of hold at every
corner, and 8 ps of uncertainty comes on top. On the extracted layout the
macros are clocked 44.5 to 55.4 ps ahead of the ``clk`` register mean at SS
(the clock stage's estimate gave 42 to 47 ps), but only 19.2 to 29.2 ps ahead
at FF, where the tree is faster and the hold time is not. At FF the data must
therefore reach a macro about 33 ps after the register clock, which is about
what a flip-flop's clock to output and a gate or two take. Most macro inputs
thus sit within a few picoseconds of the margin, and the repair gives each one
delay cell of up to 47 ps. If the macros move ahead at FF by half as much as at
SS, as the two trees scale, the planned 60 ps (15.4 ps more at SS by the clock
stage's measure) would make 4,725 of the 5,723 cells unneeded, and 20 ps more
5,078. The worst setup paths of route_5 end at macro inputs (27.3 ps at SS by
the flow), so clocking the macros earlier must be paid for there.

Placement repair and ports
--------------------------

Timing-driven global placement buffered 22,635 cells into the netlist and
``repair_design`` 1,745 more (240 slew violations, 1 capacitance violation and
1,734 nets near their limits, by its log). Of these 24,380, 10,228 buffer nets
of fewer than 16 sinks that span 100 um or more, the buses that cross the die,
and 6,945 nets of 64 sinks or more. ``scan_en`` takes 2,250 cells for its
50,379 pins, the core reset synchronizer 213 for 2,501, and each reorder
buffer's output data enable about 37 for about 790. Later repairs took out
4,806 of them. Little of this can go, because the enable and reset trees are
needed and the long wires follow from the crossbar.

The 6,450 port buffers are 4,240 put in by the clock stage and 2,210
placement repair buffers kept as port buffers. At 536 ports, hold repair put a
delay cell between the port and its buffer. Sign-off's electrical check asks
for a buffer at every switching port, so the class stays, at 3.9% of the power.

Not checked
-----------

Both power figures come from the timer's Liberty tables on workload runs
without delays, so glitches are left out, and the 4 mW added to each macro is
the limits' figure, not a measurement. The sign-off column is read from that
run's instance table (``ACCOUNT_SIGNOFF_POWER``), which the next sign-off run
replaces. The hold cells that the layout could spare are read from the final
timing with each chain taken away alone, without the change in load and wire,
and at SS and FF only, not TT. The scaling of the macros' clock advance from SS
to FF is assumed, not built. A name that a later repair reused after an earlier
one took its cell out would be counted at the earlier stage, which was not
looked for. None of the remedies above was tried.
