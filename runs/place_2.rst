place_2: sixteen balanced chains with a lockup latch
=====================================================

place_1 stitched 15 chains of 3,312 or 3,313 ``clk`` flip-flops and a sixteenth
of 77 ``cfg_clk`` flip-flops, which kept every chain in one clock domain but
left the chains 3,236 flip-flops apart. The scan target is sixteen chains within
one flip-flop of each other, each in one clock domain or through a lockup latch.
The stitch now splits all 49,759 scan flip-flops into sixteen equal parts and
puts a lockup latch (``scan_lockup_15``, open while ``clk`` is low) between the
last ``clk`` flip-flops and the ``cfg_clk`` flip-flops of the last chain. The
functional constraints bound the latch's path into ``cfg_clk`` like the other
crossings, and the sign-off configuration lists the latch.

.. list-table::
   :header-rows: 1

   * - figure
     - place_1
     - place_2
   * - chain lengths
     - 15 x 3,312 or 3,313, 1 x 77
     - 3,109 or 3,110
   * - setup WNS at SS after placement
     - +65.6 ps
     - -5.1 ps
   * - setup WNS at SS at global route
     - +24.9 ps
     - +31.3 ps
   * - global-route overflow
     - 182 tracks
     - 286 tracks
   * - densest bin beside slot tables
     - 62%
     - 65%

The floorplan check traced sixteen chains of 3,109 or 3,110 flip-flops with one
lockup latch. On a copy of the layout with the latch removed and chain 15 joined
straight across the two clocks, it failed as intended:

.. code-block:: text

   FAIL scan_chains: chain 15 changes from clk to cfg_clk without a lockup latch
   1 floorplan checks failed

The scan shift simulation of the placed netlist shifted a pseudo-random pattern
through every chain and compared all 49,759 bits at ``scan_out`` after 6,220
shift cycles with no mismatch. The four-state reset run found all 25 handshake
outputs known after reset, on the RTL and on the placed netlist.

The placement draw changed with the new chains. The worst endpoint is again a
handshake output behind the core reset gate:

.. code-block:: text

   l2c1_rsp_ready (output)               570.00  575.09   -5.09 (VIOLATED)
   l2c1_req_valid (output)               570.00  564.21    5.79 (MET)

These gate paths start at the one core reset synchronizer, whose output also
resets every control register, and are the first to watch after the clock tree.

The pictures of this run were replaced by those of place_3, whose floorplan and
chains are the same.
