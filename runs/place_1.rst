place_1: first placement on the designed floorplan
===================================================

The first synthesis (synth_1) was placed on the floorplan of the specification:
four queue tiles in a south row under the L2 pins, a strip above them, four
reorder tiles in each of the west and east bands beside their CU pins, and the
ingress buffers, arbiters and muxes in the centre. The core was sized from the
scan netlist's area at 48%, which gave 366.1 um square instead of the 340 um
estimated from the plan's cell count.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core, die
     - 366.12 um square, 370.44 um square
   * - utilization after placement (cells, taps and macros over the core)
     - 48.7%
   * - scan flip-flops, chains
     - 49,759, 15 chains of 3,312 or 3,313 in ``clk`` and one of 77 in ``cfg_clk``
   * - pins per edge, slots
     - west 2,100 in 3,396, east 2,100 in 3,396, south 2,148 in 6,143, north 112 in 2,580
   * - densest 10 um bin beside arbiters, slot tables, registers
     - 58%, 62%, 58% (below the 65% kept for the changes after freeze)
   * - queue and reorder channel density
     - 47 to 55%, 40 to 54%
   * - setup WNS and TNS at SS after placement
     - +65.6 ps, 0
   * - setup WNS at SS at global route
     - +24.9 ps
   * - global-route overflow
     - 182 tracks on 181 gcell edges (M4 77, M6 77, M2 27, M3 1), all with free tracks; 28% usage
   * - arbiter loop slack at SS after placement
     - 208 ps to the space counter, 242 ps to the ingress heads, 272 ps to the round-robin pointer
   * - run time, floorplan to placement
     - 4 min 46 s including synthesis, 8 threads

Lines from the placement log (global route):

.. code-block:: text

   M4             2601006       1064675           40.93%             2 /  0 / 77
   M6             2144638        853230           39.78%             1 /  0 / 77
   Total         16361517       4624581           28.26%             4 /  1 / 182
   Tightest area (74.1, 167.6) (76.4, 169.9) um: 108% of what detailed routing can fill; 0.1% of the die is above 100%.

and the worst setup endpoints at SS, which are the reset gates on the handshake
outputs:

.. code-block:: text

   cu4_rsp_valid (output)                470.00  404.39   65.61 (MET)
   cu3_req_ready (output)                470.00  403.00   67.00 (MET)
   cu7_req_ready (output)                470.00  399.60   70.40 (MET)

The overflow lies on M4 and M6 along the horizontal band at mid-height, where the
request wires of the west and east ports cross to the centre (see the congestion
picture, which is the placement's wire-density estimate). It is small enough for
detailed routing to absorb, and the next run judges it after the clock tree.

The worst paths are the handshake outputs, whose reset gate is driven by the one
core reset synchronizer that also resets every control register. After the clock
tree they are the first paths to watch.

Not checked in this run: hold (no clock tree), the shift mode's timing, and the
global route's effect on setup after repair at that stage.

The pictures of this run were replaced by those of place_2, whose floorplan is
the same.
