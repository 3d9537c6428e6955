synth_1: first synthesis
========================

The first synthesis of the full RTL at SS with LVT cells gave 124,331 cells, of
which 49,771 are flip-flops and 620 are clock gates, and 58,797 um2 of area with
the 24 macros (22,379 um2 of standard cells). The plan's estimate was 34,000
flip-flops and 59,000 cells, and the requirements speak of about 50,000 cells.

.. list-table:: Flip-flops by unit
   :header-rows: 1

   * - unit
     - flip-flops
   * - ``xbar_cu_ingress`` (8)
     - 17,224
   * - ``xbar_rob`` (8)
     - 12,408
   * - ``xbar_req_queue`` (4)
     - 10,084
   * - ``xbar_rsp_ingress`` (4)
     - 5,376
   * - ``xbar_rsp_select`` (8)
     - 2,112
   * - ``xbar_rsp_alloc``
     - 1,100
   * - ``xbar_req_mux`` (4)
     - 1,072
   * - ``xbar_regs``
     - 283
   * - ``xbar_req_arbiter`` (4)
     - 104
   * - reset synchronizers
     - 8

The count is above the estimate for three reasons. The queues keep each entry's
11-bit side field in flip-flops beside the macros, which are only as wide as the
beat (5,632 flip-flops). The reorder buffers need a two-entry holding buffer to
sustain one beat per cycle (2,100). And the library's flip-flop has only an
inverted output, so about 25,000 inverters keep register polarity. The sizing
parameter ``QUEUE_STAGE_DEPTH`` stays at 2, the least that sustains one beat per
cycle (a unit test gave 0.5 beat per cycle at 1), so it cannot bring the count
down. The planned size is therefore taken from this netlist, as the design review
foresaw (DR13), and stays within the limits' 1.5 times 100,000. No function was
cut and nothing was added to reach a size.

The worst path at ideal clocks ran from a select register through the reorder
buffer's slot-table lookup to the macro write-data select, which fans out to 259
loads (-149.5 ps). Timing repair in placement recovered it (see place_1).

Not checked here: timing with a layout, which placement gives.
