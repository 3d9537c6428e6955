Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, and a second set of cases was worked through the plan later. Each row
gives a case that failed on the plan as first written, its severity, the fix now
in the specification, and the testbench run or flow result that covers it. Runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A registered ``cuN_rsp_ready`` makes the output register repeat a beat, or halves the rate to one beat every two cycles.
     - serious
     - ``cuN_rsp_ready`` pops a three-entry output buffer beside the pins in the same cycle.
     - ``backpressure`` (random ready, no loss or repeat; ready held high, one beat per cycle)
   * - DR2
     - With data entries at the pins and header copies in the centre, a write takes 8 cycles and a 4-entry buffer streams 0.6 to 0.8 beat per cycle.
     - serious
     - The input registers and the whole ingress buffer stand in the centre, with no header copy, and the buffer has 6 entries.
     - ``latency`` (FIGURE req_latency_cycles), ``stream``
   * - DR3
     - At a nearly full queue each freed entry fits a read, so a write that needs three entries is never offered.
     - serious
     - Every packet is granted only with room for three beats.
     - ``credits`` (a write among reads from seven ports is granted within eight grants)
   * - DR4
     - A beat bypasses into staging, or into the output buffer, while an older beat is still being read from a macro, and overtakes it.
     - serious
     - A beat bypasses only when no older beat is in the macros, the holding register or a read in flight.
     - pipeline model, ``credits`` (credits one at a time)
   * - DR5
     - A core reset alone zeroes credits that the L2 never returns, lets stale responses hit reused slots, and leaves stray data beats at a port head.
     - serious
     - ``rst_n`` is shared with the CUs and the L2 channels, the L2 returns its credits after ``l2cM_rsp_ready`` rises, and a data beat where a control beat is due is dropped and counted.
     - ``core_reset``, ``errors`` (stray data beat)
   * - DR6
     - Handshake outputs stay active for two edges into a reset, and ``cfg_ack`` can rise during a core reset or tear a read.
     - serious
     - Handshake outputs are gated by the synchronized reset, which asserts at once. The register port holds off during a core reset, and its ``clk`` half is reset by ``cfg_rst_n`` only.
     - ``core_reset``, ``cfg_reset`` (outputs low during reset, access in the first cycle after)
   * - DR7
     - Only M6 crosses the side-band macros, about 600 tracks a row, against about 1,090 wires needed.
     - serious
     - The buses run north in the tile channels on M5 and M7 and enter the bands through a strip above the queue row, and gap rows between tiles carry pin and request wires.
     - global-route overflow map of the first placed floorplan
   * - DR8
     - With the ingress buffer in a 33 um reorder-tile channel, the tile is 70% full before growth.
     - serious
     - The ingress buffer is in the centre, and the channel is about 40 um wide.
     - placement density map per tile
   * - DR9
     - With addresses at random, head-of-line blocking holds each L2 port near 0.76 beat per cycle.
     - serious
     - No change to the units. The random rate is stated as a measured figure, and the throughput target is measured with every channel offered full load.
     - ``workload``, ``random``
   * - DR10
     - A two-bit counter cannot count four losses.
     - minor
     - The first ECO counts with three bits (see case 2 below for the final rule).
     - first ECO bench run
   * - DR11
     - A two-entry output buffer with a late pop caps release at two thirds of a beat per cycle.
     - minor
     - Three entries popped in the same cycle, with a holding register for macro conflicts.
     - ``backpressure`` (four channels answering one port)
   * - DR12
     - Gated port registers miss the port skew bar.
     - minor
     - Port registers are free-running.
     - clock skew report after the clock tree, sign-off port skew
   * - DR13
     - The cell count exceeds the estimate, and the sizing parameter cannot go below 2.
     - minor
     - The planned size is taken from the first synthesis.
     - first synthesis count in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A register write is forwarded, the core reset asserts before the acknowledge returns, and the write lands in a register held in reset. ``cfg_ack`` still rises after the reset, so the write is reported done but lost.
     - serious
     - The ``cfg_clk`` side discards an acknowledge that returns after a core reset asserted, withdraws the request, and forwards the held access again once the core reset has ended.
     - ``core_reset`` (slot limit written across a core reset reads back as written)
   * - 2
     - The first ECO with one loss count per arbiter either lets a second waiting write lose far more than four times, or, if every grant counts, starves reads while two ports keep writes waiting.
     - serious
     - One three-bit loss count per CU port, cleared when that port's write is granted. While any waiting write of a channel has lost four times, that arbiter grants plain round robin over all requesters, and otherwise grants reads first.
     - message model with the ECO rule enabled, first ECO bench run (two ports with waiting writes)
   * - 3
     - In a full queue drained at one beat per cycle, the read loses every macro conflict, and a delayed free signal makes occupancy alternate between odd and even, settling at 0.8 beat per cycle.
     - serious
     - A holding register before the macros takes the write in a conflict and lets the read go, and the read stalls only while the holding register is full.
     - pipeline model, ``credits`` (queue filled by an L2 stall, then drained at one credit per cycle)
   * - 4
     - A duplicate response to a slot whose beats have arrived but not been released overwrites the stored line, and is neither dropped nor counted.
     - serious
     - A beat is dropped and counted when its slot is not outstanding or that beat has already arrived. The second ECO's flag covers both cases.
     - ``errors`` (duplicate response)

Review of the changes after netlist freeze
------------------------------------------

The two changes were reviewed as patches, from the requirements, the
specification and the patches alone. No case showed either patch doing other
than the specification says. The rows below are the cases the review reported
and what followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The loss counts are a third register in the arbiter loop (grant, OR over the channels, count update), and the select path gains a 2:1 mux. The 150 ps kept at SS is not shown to cover them.
     - medium
     - The counts are named as loop endpoints and their slack at SS is reported with the select and pointer registers for each ECO step. Synthesis at SS without wires gives 90.7 ps for the worst loop endpoint (157.1 ps in the base) and 179.9 ps for the counts.
     - ECO1 timing run at SS
   * - E2
     - A write of ones to 0x01 is caught by a core reset and performed again after it. A response to a slot from before the reset is dropped in between and sets the flag, and the repeated write clears it.
     - medium
     - None in the RTL, because every register write is repeated after a core reset and a special case for one address would change the register port's handshake. The specification and the interface now state the case, and ``DROPPED_N`` still counts such a drop.
     - not tested
   * - E3
     - The requirements mark a response to a slot that is not outstanding. A repeated beat 0 to an outstanding slot also sets the flag.
     - medium
     - None. A repeated beat is a response that nothing awaits, and it is the drop that the second review's item 4 added. The flag follows ``DROPPED_N`` exactly, as the specification states.
     - ``unexpected_flag`` (duplicate response)
   * - E4
     - The patches hold RTL only, so revision B would be judged by a testbench that has none of the planned runs and expects 0x01 to read zero.
     - medium
     - The testbench and reference model take ``+revision=b``. Revision B has its own design file with the runs ``read_priority`` and ``unexpected_flag``, and 0x01 is expected to read zero only in the base.
     - ``make bench-b``
   * - E5
     - The requirements estimate the first change at about 100 gates and 8 flip-flops. The patch has 24 flip-flops and about 500 gates.
     - low
     - The specification states the size and its reasons (a count per port, a second round-robin chain per arbiter) with the synthesis count, 205 cells and 32 registers for both changes.
     - synthesis of revision B
   * - E6
     - Ports 2 and 5 offer reads with the pointer at port 1, and port 3 begins to offer one cycle later. Port 5 waits for two grants although one requester was waiting when it arrived.
     - low
     - The specification now bounds the wait at one grant to each other port, seven in all, and adds the write lock and stalls.
     - ``read_priority`` (every reader granted while two ports write)
   * - E7
     - The change does not say what each reset does to the counts and the flags.
     - low
     - A core reset clears both. A reset of the register port alone leaves them.
     - ``unexpected_flag`` (core reset clears the flags)
   * - E8
     - The arbiter patch has a capitalized two-line comment.
     - low
     - Reworded in lower case.
     - none needed
